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
