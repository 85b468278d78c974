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
