# CLOCK TRUNK GUIDES
# The global router keeps a clock net on the clock layers only when no register clock pin
# is on it, and the Liberty marks a clock gate's clock pin as one, so every net into a gate
# is routed on the signal layers. The trunk's guides are therefore rewritten after each
# global route. Each guide below the clock layers is lifted two levels with its box, and
# each pin gcell keeps its own guides under a stack up to the top clock layer, so every
# connection of the old guides holds on the new layers.

proc trunk_guide_walk {net} {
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
    set master [[[$iterm getInst] getMaster] getName]
    set buffer [regexp {^sg13g2_(buf|inv|dlygate)} $master]
    if {!$buffer && ![string match *lgcp* $master]} {
      continue
    }
    set trunk [expr {$trunk || $buffer}]
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [trunk_guide_walk [$output getNet]]} {
        set trunk 1
      }
    }
  }
  set verdict($name) $trunk
  return $trunk
}

# Trunk nets as scripts/rule_check.py finds them: a buffer stage lies somewhere below,
# through clock gates too.
proc trunk_guide_nets {{ports {clk hclk}}} {
  set block [ord::get_db_block]
  array set verdict {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      trunk_guide_walk [$bterm getNet]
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

proc trunk_guide_cell {lines value} {
  return [lsearch -integer -sorted -bisect $lines $value]
}

# Gcells (column, row, box) touched by the pins of a net
proc trunk_pin_gcells {net xs ys} {
  set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  set cells [dict create]
  foreach box $boxes {
    set column_first [trunk_guide_cell $xs [$box xMin]]
    set column_last [trunk_guide_cell $xs [expr {max([$box xMin], [$box xMax] - 1)}]]
    set row_first [trunk_guide_cell $ys [$box yMin]]
    set row_last [trunk_guide_cell $ys [expr {max([$box yMin], [$box yMax] - 1)}]]
    for {set column $column_first} {$column <= $column_last} {incr column} {
      for {set row $row_first} {$row <= $row_last} {incr row} {
        dict set cells "$column $row" 1
      }
    }
  }
  return [dict keys $cells]
}

proc trunk_guides_rewrite {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$block getDieArea]
  lappend xs [$die xMax]
  lappend ys [$die yMax]
  set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set bottom [[$tech findLayer $::env(CLOCK_MIN_LAYER)] getRoutingLevel]
  set top [[$tech findLayer $::env(CLOCK_MAX_LAYER)] getRoutingLevel]
  set lift [expr {$bottom - $low}]
  # Lifting by an even number of levels keeps each guide's preferred direction.
  if {$lift % 2 || $bottom + $lift - 1 > $top} {
    utl::error FLW 1023 "Trunk guides: $::env(MIN_ROUTING_LAYER) cannot be lifted to\
      $::env(CLOCK_MIN_LAYER) with its direction kept."
  }

  # A trunk net without guides is skipped, so that a net that keeps its wire gets no stack.
  set nets {}
  foreach net [trunk_guide_nets] {
    if {[llength [$net getGuides]]} {
      lappend nets $net
    }
  }
  set moved 0
  set stacks 0
  foreach net $nets {
    set pin_cells [trunk_pin_gcells $net $xs $ys]
    set guides [dict create]
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set via [$guide getViaLayer]
      set box [$guide getBox]
      set flags [list [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      set level [$layer getRoutingLevel]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$level < $low || $level >= $bottom} {
        dict set guides [list $level $corners] [list [$via getRoutingLevel] {*}$flags]
        continue
      }
      set via_level [$via getRoutingLevel]
      if {$via_level > 0 && $via_level < $bottom} {
        incr via_level $lift
      }
      dict set guides [list [expr {$level + $lift}] $corners] [list $via_level {*}$flags]
      incr moved
      # The part of the guide in a pin gcell stays where it was.
      foreach cell $pin_cells {
        lassign $cell column row
        set x1 [expr {max([$box xMin], [lindex $xs $column])}]
        set y1 [expr {max([$box yMin], [lindex $ys $row])}]
        set x2 [expr {min([$box xMax], [lindex $xs $column+1])}]
        set y2 [expr {min([$box yMax], [lindex $ys $row+1])}]
        if {$x1 < $x2 && $y1 < $y2} {
          dict set guides [list $level [list $x1 $y1 $x2 $y2]] [list $level {*}$flags]
        }
      }
    }

    foreach cell $pin_cells {
      lassign $cell column row
      set corners [list [lindex $xs $column] [lindex $ys $row] [lindex $xs $column+1] [lindex $ys $row+1]]
      for {set level $low} {$level <= $top} {incr level} {
        set via_level [expr {$level < $top ? $level + 1 : $level - 1}]
        set key [list $level $corners]
        if {![dict exists $guides $key]} {
          dict set guides $key [list $via_level 0 0 1]
          incr stacks
        }
      }
    }

    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    dict for {key value} $guides {
      lassign $key level corners
      lassign $value via_level congested jumper term
      set guide [odb::dbGuide_create $net [$tech findRoutingLayer $level] [$tech findRoutingLayer $via_level] \
                   [odb::new_Rect {*}$corners] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
    }
  }
  utl::info FLW 1024 "Trunk guides: $moved guides of [llength $nets] trunk nets lifted to\
    $::env(CLOCK_MIN_LAYER) and $::env(CLOCK_MAX_LAYER), $stacks stack guides added at pin gcells."
  return $nets
}
