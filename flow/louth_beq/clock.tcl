# ORFS sources this file inside a procedure.
global block core capture snapshot soft west_edge east_edge mouth middle_taps
set block [ord::get_db_block]
set core [$block getCoreArea]

proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc trunk_buffer {name input output x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)] $name]
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm X] connect $output
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# PORT STRIP
# The south strip's partial blockage kept the logic out of it through placement. The
# legalizer and the tree builder read it as a hard blockage, which pushes the trunk
# repeaters out of the strip and the tree's buffers to the core edges, so it goes now.
source $::env(FLOW_LIB_DIR)/channels.tcl
remove_strip_blockage south

# AREAS
# The SRAM columns cut the standard-cell area into the middle, between the capture column
# and the soft pair, and the gaps of each column. Metal4 is blocked over the SRAMs, so a
# clock net cannot cross a column upright. Every gap gets taps of its own, at the gap's
# open side where the gap is closed at both ends, so that no net of the tree goes round
# an SRAM.
proc macro_boxes {pattern} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend boxes [$inst getBBox]
    }
  }
  if {![llength $boxes]} {
    utl::error FLW 940 "No SRAM matches $pattern."
  }
  return [lsort -integer -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes]
}
set capture [macro_boxes *capture_mem*]
set snapshot [macro_boxes *snapshot_mem*]
set soft [macro_boxes *soft_mem*]
set west_edge [tcl::mathfunc::max {*}[lmap box $capture {$box xMax}]]
set east_edge [tcl::mathfunc::min {*}[lmap box $soft {$box xMin}]]
set mouth [um 15]

# A gap is named by its column and the number of the column's SRAMs below it.
proc gap_of {column x y} {
  set below 0
  foreach box [set ::$column] {
    if {[$box yMax] <= $y} {
      incr below
    }
  }
  return [list $column $below]
}

proc gap_span {column below} {
  set boxes [set ::$column]
  set bottom [expr {$below == 0 ? [$::core yMin] : [[lindex $boxes [expr {$below - 1}]] yMax]}]
  if {$below < [llength $boxes]} {
    set top [[lindex $boxes $below] yMin]
  } elseif {$column eq "capture"} {
    set top [tcl::mathfunc::min {*}[lmap box $::snapshot {$box yMin}]]
  } else {
    set top [$::core yMax]
  }
  return [list $bottom $top]
}

# TAPS
# The middle gets a grid of CLOCK_MIDDLE_TAPS taps. The capture gaps and the soft pair's
# channel are closed at their west or east end and get a tap at their open end. The soft
# pair's open gaps, south and north, get a tap at the centre of their sinks.
lassign $::env(CLOCK_MIDDLE_TAPS) columns rows
set middle_taps {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend middle_taps [list \
      [expr {$west_edge + ($east_edge - $west_edge) * (2 * $column + 1) / (2 * $columns)}] \
      [expr {[$core yMin] + ([$core yMax] - [$core yMin]) * (2 * $row + 1) / (2 * $rows)}]]
  }
}

# Sinks within the mouth of a gap count as the middle's.
proc area_of {x y} {
  if {$x < $::west_edge - $::mouth} {
    return [gap_of capture $x $y]
  }
  if {$x > $::east_edge + $::mouth} {
    return [gap_of soft $x $y]
  }
  set best ""
  set index 0
  foreach tap $::middle_taps {
    set distance [expr {abs($x - [lindex $tap 0]) + abs($y - [lindex $tap 1])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $index]
    }
    incr index
  }
  return [list middle [lindex $best 1]]
}

# An SRAM clock pin lies on the SRAM's edge, and counts as a point just outside it.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    utl::error FLW 975 "Clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape."
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + [um 2] : [$box yMin] - [um 2]}]
  }
  return [list $x $y]
}

proc centre_of {items} {
  set count [llength $items]
  set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / $count}]
  return [list $x $y]
}

proc tap_point {area items} {
  lassign $area column index
  switch $column {
    middle {
      return [lindex $::middle_taps $index]
    }
    capture {
      lassign [gap_span capture $index] bottom top
      return [list [expr {$::west_edge + $::mouth}] [expr {($bottom + $top) / 2}]]
    }
    soft {
      if {$index > 0 && $index < [llength $::soft]} {
        lassign [gap_span soft $index] bottom top
        return [list [expr {$::east_edge - $::mouth}] [expr {($bottom + $top) / 2}]]
      }
      return [centre_of $items]
    }
  }
}

# Halves a group of {iterm x y} items across its longer side until no part holds more
# than the limit, nor spans more than the span (half perimeter, dbu) where one is given.
proc split_group {items limit {span ""}} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $limit && ($span eq "" || $width + $height <= $span)} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_group [lrange $sorted $half end] $limit $span]]
}

# LOCAL TREES
# Below its tap every sink passes the same three stages. The head is a clock gate for a
# gated register, or a head buffer for a free register or an SRAM, whose delay is close to
# the gate's. It drives a local buffer beside it, which drives one leaf buffer for each
# cluster of at most CTS_CLUSTER_SIZE sinks. A head feeds at most CLOCK_HEAD_SINKS sinks
# of one area, so that its sinks fall into at most CTS_CLUSTER_SIZE clusters, and its
# sinks span at most CLOCK_HEAD_SPAN um, so that the local net stays short. The tree
# builder's trees below such heads came out two or three stages deep with fanout left to
# split, so the local trees are placed here. Each head stands at the centre of its sinks.
proc place_cell {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc local_tree {head_net items index} {
  set db [ord::get_db]
  lassign [centre_of $items] x y
  set local [odb::dbInst_create $::block [$db findMaster $::env(CLOCK_LOCAL_BUFFER)] clk_local_buffer_$index]
  [$local findITerm A] connect $head_net
  set local_net [clock_net clk_local_$index]
  [$local findITerm X] connect $local_net
  place_cell $local $x $y
  set cluster 0
  foreach items [split_group $items $::env(CTS_CLUSTER_SIZE)] {
    set leaf [odb::dbInst_create $::block [$db findMaster $::env(CLOCK_LEAF_BUFFER)] clk_leaf_buffer_${index}_$cluster]
    [$leaf findITerm A] connect $local_net
    set leaf_net [clock_net clk_leaf_${index}_$cluster]
    [$leaf findITerm X] connect $leaf_net
    place_cell $leaf {*}[centre_of $items]
    foreach item $items {
      [lindex $item 0] connect $leaf_net
    }
    incr cluster
  }
  return $cluster
}
# A gate whose sinks lie in more than one area, number more than CLOCK_HEAD_SINKS or span
# more than CLOCK_HEAD_SPAN is cloned, one clone a group, each with the gate's own enable
# and test inputs.
set clk_net [[$block findBTerm clk] getNet]
set limit $::env(CLOCK_HEAD_SINKS)
set span [um $::env(CLOCK_HEAD_SPAN)]
set taps [dict create]
set heads 0
set clones 0
set gated 0
set locals 0
set leaves 0
set free_items {}
foreach iterm [$clk_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend free_items [list $iterm {*}[pin_xy $iterm]]
    continue
  }
  set gate_net [[$inst findITerm GCLK] getNet]
  set areas [dict create]
  foreach load [$gate_net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    if {[[[$load getInst] getMaster] getType] ne "CORE" || ![string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
      utl::error FLW 977 "[[$load getInst] getName] behind [$inst getName] is not a register."
    }
    lassign [pin_xy $load] x y
    set area [area_of $x $y]
    if {[lindex $area 0] eq "middle"} {
      set area middle
    }
    dict lappend areas $area [list $load $x $y]
    incr gated
  }
  set first 1
  set groups 0
  dict for {area items} $areas {
    foreach group [split_group $items $limit $span] {
      if {$first} {
        set head $inst
        set first 0
      } else {
        set head [odb::dbInst_create $block [$inst getMaster] clk_gate_clone_$clones]
        foreach name {GATE SCE} {
          [$head findITerm $name] connect [[$inst findITerm $name] getNet]
        }
        set output [clock_net clk_gated_$clones]
        [$head findITerm GCLK] connect $output
        foreach item $group {
          [lindex $item 0] connect $output
        }
        incr clones
      }
      set tap_area [expr {$area eq "middle" ? [area_of {*}[centre_of $group]] : $area}]
      dict lappend taps $tap_area [list $head [llength $group] $group]
      incr leaves [local_tree [[$head findITerm GCLK] getNet] $group $locals]
      incr locals
      incr groups
    }
  }
  if {$groups > 1} {
    set count [tcl::mathop::+ {*}[lmap {area items} $areas {llength $items}]]
    utl::info FLW 1020 "[$inst getName]: $count registers in $groups groups, [expr {$groups - 1}] of them on\
      clones, over [dict size $areas] areas ([join [dict keys $areas] {, }])."
  }
}

set free 0
set free_areas [dict create]
foreach item $free_items {
  dict lappend free_areas [area_of [lindex $item 1] [lindex $item 2]] $item
}
set head_master [[ord::get_db] findMaster $::env(CLOCK_HEAD_BUFFER)]
dict for {area items} $free_areas {
  foreach group [split_group $items $limit $span] {
    set head [odb::dbInst_create $block $head_master clk_head_buffer_$free]
    set output [clock_net clk_head_$free]
    [$head findITerm X] connect $output
    dict lappend taps $area [list $head [llength $group] $group]
    incr leaves [local_tree $output $group $locals]
    incr locals
    incr free
  }
}

# TOP TREE
# The root buffer sits at the clk pin in the south-west corner. The trunk runs east along
# the middle of the south strip, then north to the centre of the middle, with a repeater
# every CLOCK_TRUNK_SPACING um. The centre drives one buffer for each quarter of the core,
# at the centre of its taps, and each quarter drives its tap buffers. A tap buffer drives
# at most CTS_CLUSTER_SIZE heads, so a tap with more heads gets more buffers at the same
# place. Every sink is therefore reached through the same number
# of stages down to its head.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set strip_y [expr {[$core yMin] + [um 15]}]
set start_x [expr {max([$pin_box xMin], [$core xMin] + [um 5])}]
set centre_x [expr {($west_edge + $east_edge) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set spacing [um $::env(CLOCK_TRUNK_SPACING)]

set points [list [list $start_x $strip_y]]
set east [expr {$centre_x - $start_x}]
set north [expr {$centre_y - $strip_y}]
set stages [expr {max(1, int(ceil(double($east + $north) / $spacing)))}]
for {set stage 1} {$stage <= $stages} {incr stage} {
  set run [expr {double($east + $north) * $stage / $stages}]
  if {$run <= $east} {
    lappend points [list [expr {$start_x + int($run)}] $strip_y]
  } else {
    lappend points [list $centre_x [expr {$strip_y + int($run - $east)}]]
  }
}

set input $clk_net
set index 0
set trunk {}
foreach point [lrange $points 0 end-1] {
  set output [clock_net clk_trunk_$index]
  set name [expr {$index == 0 ? "clk_root_buffer" : "clk_trunk_buffer_$index"}]
  lappend trunk [trunk_buffer $name $input $output {*}$point]
  set input $output
  incr index
}
set centre [clock_net clk_centre]
lappend trunk [trunk_buffer clk_centre_buffer $input $centre $centre_x $centre_y]

# Tap buffers, each with its heads
set cluster $::env(CTS_CLUSTER_SIZE)
set tap_buffers {}
set tap_index 0
dict for {area entries} $taps {
  lassign [tap_point $area [concat {*}[lmap entry $entries {lindex $entry 2}]]] x y
  set entries [lsort -integer -decreasing -index 1 $entries]
  for {set first 0} {$first < [llength $entries]} {incr first $cluster} {
    set output [clock_net clk_tap_$tap_index]
    set buffer [trunk_buffer clk_tap_buffer_$tap_index "" $output $x $y]
    foreach entry [lrange $entries $first [expr {$first + $cluster - 1}]] {
      set head [lindex $entry 0]
      set input [expr {[string match sg13g2_*lgcp* [[$head getMaster] getName]] ? "CLK" : "A"}]
      [$head findITerm $input] connect $output
      place_cell $head {*}[centre_of [lindex $entry 2]]
      incr heads
    }
    lappend tap_buffers [list $buffer $x $y]
    lappend trunk $buffer
    incr tap_index
  }
}

# Quarters
set quarters [dict create]
foreach item $tap_buffers {
  lassign $item buffer x y
  set name [expr {$y < $centre_y ? "south" : "north"}][expr {$x < $centre_x ? "west" : "east"}]
  dict lappend quarters $name $item
}
# A quarter with more than CTS_CLUSTER_SIZE tap buffers gets more quarter buffers, each at the
# centre of a west-to-east share of its taps, so the depth of the tree stays the same.
dict for {name items} $quarters {
  set shares [expr {int(ceil(double([llength $items]) / $cluster))}]
  set items [lsort -integer -index 1 $items]
  for {set share 0} {$share < $shares} {incr share} {
    set first [expr {$share * [llength $items] / $shares}]
    set last [expr {($share + 1) * [llength $items] / $shares - 1}]
    set group [lrange $items $first $last]
    set suffix [expr {$share == 0 ? "" : "_$share"}]
    lassign [centre_of $group] x y
    set output [clock_net clk_quarter_$name$suffix]
    lappend trunk [trunk_buffer clk_quarter_buffer_$name$suffix $centre $output $x $y]
    foreach item $group {
      [[lindex $item 0] findITerm A] connect $output
    }
  }
  if {$shares > 1} {
    utl::info FLW 978 "The $name quarter's [llength $items] tap buffers hang from $shares quarter buffers."
  }
}

# Global connection skips cells marked do-not-touch, so the top tree is joined to the
# supplies first.
global_connect
foreach inst $trunk {
  $inst setDoNotTouch 1
}
utl::info FLW 973 "clk top tree: [llength $points] trunk buffers over [format %.0f [to_um [expr {$east + $north}]]] um,\
  [dict size $quarters] quarters, $tap_index tap buffers at [dict size $taps] taps, $heads heads\
  ($free head buffers, $clones gate clones), $leaves leaf buffers, [llength $free_items] free sinks\
  and $gated gated registers."

# Root to the last buffer stage on Metal4 and Metal5. The range is kept in the block, and
# the global router gives it to the non-leaf clock nets only.
set_routing_layers -clock $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)

# TREE BUILDER
# With -clk_nets the tree builder builds the hclk tree only, from its own port, and leaves
# the clk tree as built.
set tree_nets [list hclk]
set ::env(CTS_ARGS) [list \
  -clk_nets [join $tree_nets] \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUF_LIST) \
  -repair_clock_nets \
  -dont_use_dummy_load \
  -apply_ndr none]
# Without -apply_ndr none, repair_timing after the tree can stop with ODB-0445. Dummy loads
# are inverters, which would turn leaf nets into trunk nets that must stay on Metal4 and
# Metal5.
utl::info FLW 974 "Tree builder on [llength $tree_nets] nets."
