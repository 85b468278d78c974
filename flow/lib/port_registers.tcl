# PORT REGISTERS
# The global placer counts wire straight through an SRAM, while the router must go round the
# open end of the strip, so a port register can end up behind a strip from its pin. The
# registers are therefore placed beside their pins and held there for global placement.

# Registers of the ports that match the patterns, as a list of port and instance pairs.
# An output port has the register that drives it, and an input port every register that
# it reaches in one cycle.
proc port_registers {patterns} {
  set registers {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] ne "output"} {
      continue
    }
    set cells [get_fanin -to $port -startpoints_only -only_cells -flat]
    if {[llength $cells] != 1} {
      utl::error FLW 1040 "[get_full_name $port] is driven from [llength $cells] registers, expected one."
    }
    lappend registers [sta::sta_to_db_port $port] [sta::sta_to_db_inst [lindex $cells 0]]
  }

  set flops [dict create]
  foreach cell [all_registers -cells] {
    dict set flops [sta::sta_to_db_inst $cell] 1
  }
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] ne "input"} {
      continue
    }
    foreach cell [get_fanout -from $port -endpoints_only -only_cells -flat] {
      set inst [sta::sta_to_db_inst $cell]
      if {[dict exists $flops $inst] && $inst ni $registers} {
        lappend registers [sta::sta_to_db_port $port] $inst
      }
    }
  }
  return $registers
}

# Each register goes into the free place nearest its pin in the rows that meet the core
# edge of the pin, with a site of padding on each side. Registers that share a row stand
# side by side from the edge.
proc place_port_registers {patterns} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set registers [port_registers $patterns]
  set filled [dict create]
  foreach {port inst} $registers {
    set pin [$port getBBox]
    if {[$pin xMin] >= [$core xMax]} {
      set side east
    } elseif {[$pin xMax] <= [$core xMin]} {
      set side west
    } else {
      utl::error FLW 1041 "[$port getName] is not on the east or west edge."
    }

    set width [expr {[[$inst getMaster] getWidth] + 2 * $site}]
    set best ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {($side eq "east" && [$box xMax] != [$core xMax]) || ($side eq "west" && [$box xMin] != [$core xMin])} {
        continue
      }
      set used [expr {[dict exists $filled [$row getName]] ? [dict get $filled [$row getName]] : 0}]
      if {$used + $width > [$box dx]} {
        continue
      }
      if {$side eq "east"} {
        set x [expr {[$box xMax] - $used - $width + $site}]
      } else {
        set x [expr {[$box xMin] + $used + $site}]
      }
      set distance [expr {abs($x + $width / 2 - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $row
        set best_x $x
        set best_distance $distance
        set best_used [expr {$used + $width}]
      }
    }

    $inst setOrient [$best getOrient]
    $inst setLocation $best_x [[$best getBBox] yMin]
    $inst setPlacementStatus FIRM
    dict set filled [$best getName] $best_used
  }
  utl::info FLW 1042 "[expr {[llength $registers] / 2}] port registers held beside their pins."
}

# Ahead of detailed placement the registers become ordinary placed cells again, so that
# legalization and the later stages can move them.
proc release_port_registers {patterns} {
  set registers [port_registers $patterns]
  foreach {port inst} $registers {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      utl::error FLW 1043 "Register [$inst getName] of [$port getName] is [$inst getPlacementStatus], not held."
    }
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 1044 "[expr {[llength $registers] / 2}] port registers released."
}

# CHANNEL REGISTERS
# Registers of the units named by the patterns are held in the channel between two SRAMs
# for global placement, east to west from the held port registers. Each goes into the row
# nearest the held registers that it reaches in one cycle, with free sites beside it for
# the logic between them. The channel's placement blockage keeps the placer's own cells
# there below its limit, so that a unit whose registers are left free spreads round the
# SRAMs (the drain's FIFO reached from y = 344 to 1,172 um on run route-13a, and its read
# mux went round soft_mem1's west end).
proc place_channel_registers {patterns low high spacing} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set gap [expr {round($spacing * [$block getDbUnitsPerMicron])}]
  set y1 [[channel_macro $low] yMax]
  set y2 [[channel_macro $high] yMin]
  set x1 [tcl::mathfunc::max [[channel_macro $low] xMin] [[channel_macro $high] xMin]]

  # Free edge of each row in the channel: west of any cell already held there.
  set rows {}
  set edge [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y1 || [$box yMax] > $y2 || [$box xMax] != [$core xMax]} {
      continue
    }
    lappend rows $row
    dict set edge [$row getName] [$box xMax]
  }
  if {![llength $rows]} {
    utl::error FLW 1045 "No row between $low and $high reaches the east core edge."
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    foreach row $rows {
      set rbox [$row getBBox]
      if {[$box yMin] < [$rbox yMax] && [$box yMax] > [$rbox yMin]} {
        dict set edge [$row getName] [tcl::mathfunc::min [dict get $edge [$row getName]] [$box xMin]]
      }
    }
  }

  set held 0
  set registers [dict create]
  foreach register [all_registers -cells] {
    set inst [sta::sta_to_db_inst $register]
    dict set registers [$inst getName] [list $inst $register]
  }
  foreach cell [lsort -dictionary [dict keys $registers]] {
    lassign [dict get $registers $cell] inst register
    if {[$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    set wanted 0
    foreach pattern $patterns {
      if {[string match $pattern $cell]} {
        set wanted 1
      }
    }
    if {!$wanted} {
      continue
    }
    # Target height: the held registers that this one reaches in one cycle, else the middle.
    set ys {}
    foreach end [get_fanout -from [get_pins -of_objects $register -filter "direction == output"] -endpoints_only -only_cells -flat] {
      set other [sta::sta_to_db_inst $end]
      if {$other ne $inst && [$other getPlacementStatus] eq "FIRM"} {
        set box [$other getBBox]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    set target [expr {[llength $ys] ? [tcl::mathfunc::round [expr ([join $ys +]) / double([llength $ys])]] : ($y1 + $y2) / 2}]

    set width [expr {[[$inst getMaster] getWidth] + 2 * $site}]
    set best ""
    foreach row $rows {
      set box [$row getBBox]
      set x [expr {[dict get $edge [$row getName]] - $width - $gap}]
      set x [expr {$x - ($x - [$box xMin]) % $site}]
      if {$x < $x1} {
        continue
      }
      set distance [expr {abs([$box yCenter] - $target) + ([$core xMax] - $x)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $row
        set best_x $x
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 1046 "The channel between $low and $high is full at $cell."
    }
    $inst setOrient [$best getOrient]
    $inst setLocation [expr {$best_x + $site}] [[$best getBBox] yMin]
    $inst setPlacementStatus FIRM
    dict set edge [$best getName] $best_x
    incr held
  }
  utl::info FLW 1047 "$held registers of $patterns held between $low and $high."
  return $held
}

proc release_channel_registers {patterns} {
  set released 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $inst setPlacementStatus PLACED
        incr released
        break
      }
    }
  }
  utl::info FLW 1048 "$released channel registers released."
}
