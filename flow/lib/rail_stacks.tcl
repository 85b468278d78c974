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
