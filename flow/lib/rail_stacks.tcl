# RAIL VIA STACKS

proc stack_via {block name lower cut upper lower_box cut_boxes upper_box} {
  set tech [[ord::get_db] getTech]
  set via [$block findVia $name]
  if {$via != "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $block $name]
  odb::dbBox_create $via [$tech findLayer $lower] {*}$lower_box
  foreach box $cut_boxes {
    odb::dbBox_create $via [$tech findLayer $cut] {*}$box
  }
  odb::dbBox_create $via [$tech findLayer $upper] {*}$upper_box
  return $via
}

proc rail_stack_vias {block} {
  # two 0.19 um cuts side by side, 0.22 um apart, on the lower vias
  set cut_half [um 0.095]
  set cut_pitch_half [um 0.205]
  set pair [list \
    [list [expr {-$cut_pitch_half - $cut_half}] -$cut_half [expr {-$cut_pitch_half + $cut_half}] $cut_half] \
    [list [expr {$cut_pitch_half - $cut_half}] -$cut_half [expr {$cut_pitch_half + $cut_half}] $cut_half]]
  set pad [list -[um 0.35] -[um 0.15] [um 0.35] [um 0.15]]
  set landing_half [um 0.31]
  set landing [list -$landing_half -$landing_half $landing_half $landing_half]
  set top_cut_half [um 0.21]
  set top_pad_half [um 0.63]

  dict set vias Via1 [stack_via $block rail_via1 Metal1 Via1 Metal2 $pad $pair $pad]
  dict set vias Via2 [stack_via $block rail_via2 Metal2 Via2 Metal3 $pad $pair $pad]
  dict set vias Via3 [stack_via $block rail_via3 Metal3 Via3 Metal4 $pad $pair $pad]
  dict set vias Via4 [stack_via $block rail_via4 Metal4 Via4 Metal5 $pad $pair $landing]
  dict set vias TopVia1 [stack_via $block rail_topvia1 Metal5 TopVia1 TopMetal1 $landing \
    [list [list -$top_cut_half -$top_cut_half $top_cut_half $top_cut_half]] \
    [list -$top_pad_half -$top_pad_half $top_pad_half $top_pad_half]]
  return $vias
}

proc net_shapes {net layer_name kind} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {$kind ne "" && [$box getWireShapeType] ne $kind} {
        continue
      }
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

# DROPPED STRAPS
# pdngen removes every strap that it cannot join to a layer below, and the core
# grid has no connection of its own, so only straps that cross an SRAM's Metal5
# straps survive. The straps between the macro columns are put back here, each a
# copy of its western neighbour with its pin boxes, before the stacks are built.
proc restore_straps {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps [lsort -integer -index 0 [net_shapes $net TopMetal1 STRIPE]]
    if {[llength $straps] < 2} {
      utl::error FLW 1011 "$net_name has [llength $straps] TopMetal1 straps."
    }
    set pitch {}
    foreach strap [lrange $straps 0 end-1] next [lrange $straps 1 end] {
      set gap [expr {[lindex $next 0] - [lindex $strap 0]}]
      if {$pitch eq "" || $gap < $pitch} {
        set pitch $gap
      }
    }
    set pin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
    set swire [odb::dbSWire_create $net ROUTED]
    set layer [$tech findLayer TopMetal1]
    set count 0
    foreach strap [lrange $straps 0 end-1] next [lrange $straps 1 end] {
      lassign $strap x1 y1 x2 y2
      set gap [expr {[lindex $next 0] - $x1}]
      if {$gap % $pitch} {
        utl::error FLW 1012 "$net_name straps at [to_um $x1] and [to_um [lindex $next 0]] um are off the [to_um $pitch] um pitch."
      }
      for {set shift $pitch} {$shift < $gap} {incr shift $pitch} {
        odb::dbSBox_create $swire $layer [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2 STRIPE
        foreach box [$pin getBoxes] {
          if {[$box xMin] == $x1 && [$box xMax] == $x2} {
            odb::dbBox_create $pin [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] \
              [expr {[$box xMax] + $shift}] [$box yMax]
          }
        }
        incr count
      }
    }
    utl::info FLW 1013 "$net_name: restored $count of [expr {[llength $straps] + $count}] straps."
  }
}

# pdngen would stack its vias straight up from the rail, which puts a Metal5
# landing on or next to a reserved track for most rails. Each stack here
# climbs to Metal4 on the rail, jogs on Metal4 to the centre of the nearest
# free band, and lands there on a single-cut TopVia1. Every rail gets one
# stack under every strap of its own net.
proc build_rail_stacks {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set rule [reserved_track_rule]
  set vias [rail_stack_vias $block]
  set metal4 [$tech findLayer Metal4]
  set jog_half_width [um 0.35]
  set pad_half_height [um 0.15]
  set landing_half [um 0.31]
  set longest_jog 0
  set total 0

  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    set straps [net_shapes $net TopMetal1 STRIPE]
    set rails [net_shapes $net Metal1 FOLLOWPIN]
    set count 0
    foreach strap $straps {
      lassign $strap strap_x1 strap_y1 strap_x2 strap_y2
      set x [expr {($strap_x1 + $strap_x2) / 2}]
      foreach rail $rails {
        lassign $rail rail_x1 rail_y1 rail_x2 rail_y2
        if {$x - $jog_half_width < $rail_x1 || $x + $jog_half_width > $rail_x2} {
          continue
        }
        set rail_y [expr {($rail_y1 + $rail_y2) / 2}]
        set land_y [reserved_midway $rule $rail_y]
        if {$land_y - $landing_half < $strap_y1 || $land_y + $landing_half > $strap_y2} {
          continue
        }
        foreach cut {Via1 Via2 Via3} {
          odb::dbSBox_create $swire [dict get $vias $cut] $x $rail_y STRIPE
        }
        odb::dbSBox_create $swire $metal4 \
          [expr {$x - $jog_half_width}] [expr {min($rail_y, $land_y) - $pad_half_height}] \
          [expr {$x + $jog_half_width}] [expr {max($rail_y, $land_y) + $pad_half_height}] STRIPE
        odb::dbSBox_create $swire [dict get $vias Via4] $x $land_y STRIPE
        odb::dbSBox_create $swire [dict get $vias TopVia1] $x $land_y STRIPE
        set longest_jog [expr {max($longest_jog, abs($land_y - $rail_y))}]
        incr count
      }
    }
    utl::info FLW 903 "$net_name: $count rail stacks on [llength $straps] straps and [llength $rails] rails."
    incr total $count
  }
  if {$total == 0} {
    utl::error FLW 904 "No rail stacks were built."
  }
  set dbu [$tech getDbUnitsPerMicron]
  utl::info FLW 905 "Longest Metal4 jog [format %.3f [expr {double($longest_jog) / $dbu}]] um."
}

# RAIL FEEDS
# A rail span without a stack carries the current of every cell along it to the
# next one, and a stack has about 44 ohm against 23 ohm for a strap pitch of rail,
# so one long span can break the Metal1 current limit. No span, from a rail end or
# a stack to the next stack, may be longer than the strap pitch of its net.
proc check_rail_feeds {} {
  set block [ord::get_db_block]
  set errors 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set centres [lsort -integer -unique [lmap strap [net_shapes $net TopMetal1 STRIPE] {
      expr {([lindex $strap 0] + [lindex $strap 2]) / 2}
    }]]
    set pitch [lindex $centres end]
    foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
      set pitch [expr {min($pitch, $right - $left)}]
    }
    set feeds [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[$box getBlockVia] getName] eq "rail_via1"} {
          dict lappend feeds [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
    set longest 0
    foreach rail [net_shapes $net Metal1 FOLLOWPIN] {
      lassign $rail x1 y1 x2 y2
      set rail_y [expr {($y1 + $y2) / 2}]
      set stops [list $x1 $x2]
      if {[dict exists $feeds $rail_y]} {
        foreach x [dict get $feeds $rail_y] {
          if {$x >= $x1 && $x <= $x2} {
            lappend stops $x
          }
        }
      }
      set stops [lsort -integer $stops]
      foreach left [lrange $stops 0 end-1] right [lrange $stops 1 end] {
        set span [expr {$right - $left}]
        set longest [expr {max($longest, $span)}]
        if {$span > $pitch} {
          incr errors
          if {$errors <= 10} {
            utl::warn FLW 909 "$net_name rail at y [to_um $rail_y] um has no stack from x [to_um $left] to [to_um $right] um."
          }
        }
      }
    }
    utl::info FLW 910 "$net_name: longest rail span without a stack [to_um $longest] um, strap pitch [to_um $pitch] um."
  }
  if {$errors} {
    utl::error FLW 919 "$errors rail spans are longer than the strap pitch."
  }
}
