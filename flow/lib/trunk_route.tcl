# CLOCK TRUNK
# A clock net is trunk when a buffer stage lies anywhere downstream of it, through
# clock gates too. scripts/rule_check.py walks the tree the same way.

proc trunk_is_buffer {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
}

proc trunk_is_gate {master} {
  return [string match *lgcp* [$master getName]]
}

proc trunk_walk {net} {
  upvar 1 verdict verdict
  set name [$net getName]
  if {[info exists verdict($name)]} {
    return $verdict($name)
  }
  set verdict($name) 0
  set trunk 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set buffer [trunk_is_buffer $master]
    if {!$buffer && ![trunk_is_gate $master]} {
      continue
    }
    set trunk [expr {$trunk || $buffer}]
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        if {[trunk_walk [$output getNet]]} {
          set trunk 1
        }
      }
    }
  }
  set verdict($name) $trunk
  return $trunk
}

proc trunk_nets {{ports {clk hclk}}} {
  set block [ord::get_db_block]
  array set verdict {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      trunk_walk [$bterm getNet]
    }
  }
  set nets {}
  foreach name [lsort [array names verdict]] {
    if {$verdict($name)} {
      lappend nets [$block findNet $name]
    }
  }
  return $nets
}

# GUIDES
proc guides_hold {nets} {
  set held [dict create]
  foreach net $nets {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {[llength $guides]} {
      dict set held [$net getName] $guides
      $net clearGuides
    }
  }
  return $held
}

proc guides_restore {held} {
  set block [ord::get_db_block]
  dict for {name guides} $held {
    set net [$block findNet $name]
    foreach item $guides {
      lassign $item layer via corners congested jumper term
      set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect {*}$corners] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
    }
  }
}

# TRUNK PASS
# The detailed router takes one layer range for every net, the one that set_routing_layers
# -signal leaves in the block, and a guide is only a cost to it. The clock range is the
# global router's alone. The trunk nets are therefore routed in a pass of their own with
# the signal range set to the clock layers, and their pins are reached by via stacks. The
# router routes only nets that have guides, so the guides of every other net are held
# aside for the pass.
proc trunk_route {nets args} {
  if {![llength $nets]} {
    return
  }
  set block [ord::get_db_block]
  set names {}
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set names [$net getName] 1
  }

  set others {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $names [$net getName]]} {
      lappend others $net
    }
  }
  set held [guides_hold $others]
  utl::info FLW 1030 "Trunk pass: [llength $nets] trunk nets on $::env(CLOCK_MIN_LAYER) to $::env(CLOCK_MAX_LAYER),\
    guides of [dict size $held] other nets held aside."

  set_routing_layers -signal $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)
  set failed [catch {detailed_route -via_access_layer $::env(MIN_ROUTING_LAYER) {*}$args} message options]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

  guides_restore $held
  return -options $options $message
}

# FROZEN TRUNK
# A later pass in the signal range would rip up a trunk net that lies in one of its markers
# and route it again on the lower layers. The router leaves a routed net without guides as
# it is, so the guides of the routed trunk nets are held aside while such a pass runs.
# Making them special nets instead stops the router with DRT-0300 at the end of the pass.
proc trunk_freeze {nets} {
  set frozen {}
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      lappend frozen $net
    }
  }
  set ::trunk_frozen_guides [guides_hold $frozen]
  return $frozen
}

proc trunk_release {} {
  guides_restore $::trunk_frozen_guides
  set ::trunk_frozen_guides {}
}

# ROUTE
# On a database with no trunk wire yet (the main detailed route), the open trunk nets go
# through the trunk pass first and every other net is then routed around the frozen trunk.
# On a routed database (the route repair's antenna rounds, the route ECO, the ECO), the
# other open nets are routed first, with every trunk net's guides held aside so that the
# router skips the open ones and keeps the routed ones; the open trunk nets then take the
# trunk pass around them, and a last pass in the signal range, with the whole trunk frozen,
# clears the markers that remain. Routing the open trunk nets first there left markers
# that only the frozen trunk could clear (route record, antenna round of route-12a).
proc route_with_trunk {trunk_iterations args} {
  set block [ord::get_db_block]
  set trunk [trunk_nets]
  set open {}
  set routed 0
  set names [dict create]
  foreach net $trunk {
    dict set names [$net getName] 1
    if {[$net getWire] eq "NULL"} {
      lappend open $net
    } else {
      incr routed
    }
  }
  set report [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]]
  if {[llength $open] && $routed} {
    set others 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && ![dict exists $names [$net getName]] \
          && [$net getWire] eq "NULL" && [llength [$net getGuides]]} {
        incr others
      }
    }
    if {$others} {
      utl::info FLW 1031 "Signal pass: $others open signal nets routed ahead of [llength $open] open trunk nets,\
        $routed routed trunk nets kept."
      set held [guides_hold $trunk]
      set signal_args $args
      lset signal_args [expr {[lsearch -exact $args -output_drc] + 1}] [file rootname $report]_signal.rpt
      set failed [catch {detailed_route {*}$signal_args} message options]
      guides_restore $held
      if {$failed} {
        return -options $options $message
      }
    }
  }
  if {[llength $open]} {
    trunk_route $open -droute_end_iter $trunk_iterations -verbose 1 -output_drc [file rootname $report]_trunk.rpt
  }
  trunk_freeze [trunk_nets]
  set failed [catch {detailed_route {*}$args} message options]
  trunk_release
  return -options $options $message
}

# ANTENNA REPAIR
# After a detailed route in the same session, repair_antennas also takes up the wire of
# nets beside the diodes that it inserts, which it does not in a fresh session (16 trunk
# nets at the clock pins of clock-gate clones on route-13a's route ECO). The routed trunk
# nets that are not in the antenna report are therefore detached from their wire for the
# repair and the diodes' legalization, and attached again after.
proc trunk_repair_antennas {report kept} {
  set violating [dict create]
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^Net: (\S+)} $line whole name]} {
      dict set violating $name 1
    }
  }
  close $stream
  set held {}
  foreach net [trunk_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![dict exists $violating [$net getName]]} {
      $wire detach
      lappend held $net $wire
    }
  }
  utl::info FLW 1045 "Antenna repair: [dict size $violating] nets in violation,\
    [expr {[llength $held] / 2}] routed trunk nets held aside."
  repair_antennas
  legalize_new_cells $kept
  foreach {net wire} $held {
    $wire attach $net
  }
}
