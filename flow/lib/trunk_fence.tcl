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

# BOXES
proc box_subtract {box hole} {
  lassign $box x1 y1 x2 y2
  lassign $hole hx1 hy1 hx2 hy2
  if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
    return [list $box]
  }
  set pieces {}
  if {$hy1 > $y1} { lappend pieces [list $x1 $y1 $x2 $hy1] }
  if {$hy2 < $y2} { lappend pieces [list $x1 $hy2 $x2 $y2] }
  set low [expr {max($y1, $hy1)}]
  set high [expr {min($y2, $hy2)}]
  if {$hx1 > $x1} { lappend pieces [list $x1 $low $hx1 $high] }
  if {$hx2 < $x2} { lappend pieces [list $hx2 $low $x2 $high] }
  return $pieces
}

proc box_grow {box margin} {
  lassign $box x1 y1 x2 y2
  return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

proc rect_box {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# Boxes are filed by bin so that each band meets only its neighbours.
proc bin_add {binsName box size} {
  upvar 1 $binsName bins
  lassign $box x1 y1 x2 y2
  for {set i [expr {$x1 / $size}]} {$i <= $x2 / $size} {incr i} {
    for {set j [expr {$y1 / $size}]} {$j <= $y2 / $size} {incr j} {
      lappend bins($i,$j) $box
    }
  }
}

proc bin_near {binsName box size} {
  upvar 1 $binsName bins
  lassign $box x1 y1 x2 y2
  set found {}
  for {set i [expr {$x1 / $size}]} {$i <= $x2 / $size} {incr i} {
    for {set j [expr {$y1 / $size}]} {$j <= $y2 / $size} {incr j} {
      if {[info exists bins($i,$j)]} {
        lappend found {*}$bins($i,$j)
      }
    }
  }
  return [lsort -unique $found]
}

# TRUNK FENCES
# Metal2 and Metal3 rings around the pins of trunk nets, from the pin access reach
# outwards, hold the trunk wire to a via stack next to its pins while the detailed router
# runs. The router widens each pin's guide to its whole gcell on every layer, so the clock
# range of the global route alone does not keep Metal2 and Metal3 off the trunk.
# A ring leaves out every trunk pin window and a clearance around every wire already in
# place, so no routed wire is cut. It does cross the pins of other nets, because a gap at
# each of them let out more than twice as many trunk nets. Such a pin keeps its access
# inside the window or outside the ring.
proc trunk_fence_create {nets {reach_um 1.0} {width_um 0.4} {clearance_um 0.3} {layers {Metal2 Metal3}}} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set reach [um $reach_um]
  set width [um $width_um]
  set clearance [um $clearance_um]
  set size [um 10]
  set die [rect_box [$block getDieArea]]
  set ::trunk_fences {}
  if {![llength $nets]} {
    return
  }

  array set holes {}
  foreach net [trunk_nets] {
    foreach iterm [$net getITerms] {
      bin_add holes [box_grow [rect_box [$iterm getBBox]] $reach] $size
    }
    foreach bterm [$net getBTerms] {
      bin_add holes [box_grow [rect_box [$bterm getBBox]] $reach] $size
    }
  }
  set windows {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lappend windows [box_grow [rect_box [$iterm getBBox]] $reach]
    }
    foreach bterm [$net getBTerms] {
      lappend windows [box_grow [rect_box [$bterm getBBox]] $reach]
    }
  }
  array set fenced {}
  foreach window $windows {
    bin_add fenced [box_grow $window $width] $size
  }

  # Wires near a ring, on their own layers
  foreach name $layers {
    array set wired_$name {}
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
          set shape [$step cget -shape]
          if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            lappend shapes [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
                              [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
          } else {
            set layer [[$shape getTechLayer] getName]
            lappend shapes [list $layer $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          lappend shapes [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] [rect_box $box]]
        } else {
          set layer [[$box getTechLayer] getName]
          lappend shapes [list $layer $layer [rect_box $box]]
        }
      }
    }
    foreach item $shapes {
      lassign $item bottom top box
      if {![llength [bin_near fenced $box $size]]} {
        continue
      }
      foreach name $layers {
        if {$name eq $bottom || $name eq $top} {
          bin_add wired_$name [box_grow $box $clearance] $size
        }
      }
    }
  }

  lassign $die dx1 dy1 dx2 dy2
  set count 0
  foreach name $layers {
    set layer [$tech findLayer $name]
    set bands {}
    foreach window $windows {
      lassign $window x1 y1 x2 y2
      lassign [box_grow $window $width] ox1 oy1 ox2 oy2
      foreach band [list [list $ox1 $oy1 $ox2 $y1] [list $ox1 $y2 $ox2 $oy2] \
                      [list $ox1 $y1 $x1 $y2] [list $x2 $y1 $ox2 $y2]] {
        set pieces [list $band]
        foreach hole [concat [bin_near holes $band $size] [bin_near wired_$name $band $size]] {
          set rest {}
          foreach piece $pieces {
            lappend rest {*}[box_subtract $piece $hole]
          }
          set pieces $rest
        }
        foreach piece $pieces {
          lassign $piece px1 py1 px2 py2
          set px1 [expr {max($px1, $dx1)}]
          set py1 [expr {max($py1, $dy1)}]
          set px2 [expr {min($px2, $dx2)}]
          set py2 [expr {min($py2, $dy2)}]
          if {$px2 > $px1 && $py2 > $py1} {
            lappend bands [list $px1 $py1 $px2 $py2]
          }
        }
      }
    }
    foreach band [lsort -unique $bands] {
      lappend ::trunk_fences [odb::dbObstruction_create $block $layer {*}$band]
    }
  }
  utl::info FLW 1001 "Trunk fences: [llength $::trunk_fences] obstructions on $layers around\
    [llength $windows] pins of [llength $nets] trunk nets."
}

proc trunk_fence_remove {} {
  if {![info exists ::trunk_fences] || ![llength $::trunk_fences]} {
    return
  }
  foreach obstruction $::trunk_fences {
    odb::dbObstruction_destroy $obstruction
  }
  utl::info FLW 1002 "Trunk fences: [llength $::trunk_fences] obstructions removed."
  set ::trunk_fences {}
}

# Only the trunk nets that the router is about to route get fences, so that the wires of
# other nets already routed are not cut.
proc fenced_detailed_route {args} {
  set unrouted {}
  foreach net [trunk_nets] {
    if {[$net getWire] eq "NULL"} {
      lappend unrouted $net
    }
  }
  trunk_fence_create $unrouted
  catch {detailed_route {*}$args} message options
  trunk_fence_remove
  return -options $options $message
}

# TRUNK REROUTE
# A full detailed route inside the fences leaves twice the markers of an open one and
# takes twice the time, so the open route runs first and the trunk nets are routed again
# on their own global guides, inside the fences, with every other wire in place.
proc trunk_reroute {args} {
  set nets [trunk_nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 1003 "Trunk reroute: wires of [llength $nets] trunk nets removed."
  fenced_detailed_route {*}$args
}
