# PLACEMENT PADDING

# Masters with five or more signal pins, read from the loaded cell LEF.
proc padded_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isCore]} {
        continue
      }
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals >= 5} {
        lappend names [$master getName]
      }
    }
  }
  return [lsort $names]
}

# Call ahead of every legalization: the padding is not kept in the database.
proc apply_padding {} {
  set masters [padded_masters]
  set_placement_padding -masters $masters -left 1 -right 1
  utl::info FLW 902 "One site of padding on [llength $masters] masters."
}

# Names of the placed cells, for legalize_new_cells.
proc placed_cells {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set names [$inst getName] 1
    }
  }
  return $names
}

# Legalizes the cells added since placed_cells gave kept, with the padding in force and
# every cell of kept locked, so that the routed cells stay where they are.
proc legalize_new_cells {kept} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $kept [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# MACRO SIDES

# Repair puts a new buffer on its net's Steiner tree, which can lie over a macro or just
# beyond it, and the legalizer then takes the nearest row, which can be on the far side of
# the macro from the loads (an sg13g2_buf_1 into 1,064 um round capture_mem2). Each cell
# not in kept that lies within reach (um) of a macro is moved to the side of its loads
# before legalization, so that the wire round the macro is driven by the cell ahead of it.
proc move_to_load_side {kept reach} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }

  set pending {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $kept [$inst getName]]} {
      lappend pending $inst
    }
  }

  # Chains of new buffers are settled from the loads back, one link a pass.
  set moved 0
  for {set pass 0} {$pass < 8 && [llength $pending] > 0} {incr pass} {
    set waiting {}
    foreach inst $pending {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set near {}
      foreach macro $macros {
        if {$x > [$macro xMin] - $reach && $x < [$macro xMax] + $reach
            && $y > [$macro yMin] - $reach && $y < [$macro yMax] + $reach} {
          lappend near $macro
        }
      }
      if {[llength $near] == 0} {
        continue
      }

      set loads {}
      set unsettled 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          if {[lsearch -exact $pending [$load getInst]] >= 0} {
            set unsettled 1
          }
          lappend loads [lrange [$load getAvgXY] 1 2]
        }
      }
      if {[llength $loads] == 0} {
        continue
      }
      if {$unsettled && $pass < 7} {
        lappend waiting $inst
        continue
      }
      set load_x 0.0
      set load_y 0.0
      foreach point $loads {
        set load_x [expr {$load_x + [lindex $point 0]}]
        set load_y [expr {$load_y + [lindex $point 1]}]
      }
      set load_x [expr {$load_x / [llength $loads]}]
      set load_y [expr {$load_y / [llength $loads]}]

      foreach macro $near {
        set place [load_side_place $box $macro $core $load_x $load_y]
        if {$place ne ""} {
          utl::info FLW 907 "[$inst getName] moved from\
            ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]]) to\
            ([ord::dbu_to_microns [lindex $place 0]], [ord::dbu_to_microns [lindex $place 1]])."
          $inst setLocation {*}$place
          incr moved
          break
        }
      }
    }
    set pending $waiting
  }
  utl::info FLW 906 "$moved new cells moved off macros to the side of their loads."
  return $moved
}

# Lower left corner just outside the edge of macro nearest the point (load_x, load_y), for a
# cell whose nearest edge of the macro is the opposite one, or nothing. The legalizer would
# take the nearest edge, and from a side edge the wire turns only one corner.
proc load_side_place {box macro core load_x load_y} {
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set places [list \
    north [$box xMin] [$macro yMax] \
    south [$box xMin] [expr {[$macro yMin] - $height}] \
    west [expr {[$macro xMin] - $width}] [$box yMin] \
    east [$macro xMax] [$box yMin]]
  set best ""
  set nearest ""
  foreach {side place_x place_y} $places {
    if {$place_x < [$core xMin] || $place_x + $width > [$core xMax]
        || $place_y < [$core yMin] || $place_y + $height > [$core yMax]} {
      continue
    }
    set distance [expr {abs($place_x + $width / 2 - $load_x)
                        + abs($place_y + $height / 2 - $load_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $place_x $place_y]
      set best_side $side
      set best_distance $distance
    }
    set shift [expr {abs($place_x - [$box xMin]) + abs($place_y - [$box yMin])}]
    if {$nearest eq "" || $shift < $nearest_shift} {
      set nearest $side
      set nearest_shift $shift
    }
  }
  set opposite [dict create north south south north west east east west]
  if {$best eq "" || [dict get $opposite $best_side] ne $nearest} {
    return ""
  }
  return $best
}
