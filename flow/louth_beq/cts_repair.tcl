source $::env(FLOW_LIB_DIR)/units.tcl

# ORFS sources this file inside a procedure.
global block
set block [ord::get_db_block]

proc count_masters {pattern} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Buffers of the clock network, from the ports down through buffers and clock gates.
proc clock_buffers {} {
  set found {}
  set pending [lmap port {clk hclk} {[$::block findBTerm $port] getNet}]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate4sd[0-9]|slgcp|lgcp)_} $master]} {
        continue
      }
      if {[regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} $master]} {
        lappend found $inst
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

proc pin_of {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate4sd[0-9])_} [[$inst getMaster] getName]]
}

# MIXED NETS
# The tree builder leaves a few nets that drive buffers and clock pins together. The
# global router gives the clock layer range only to nets without clock pins, while every
# net that feeds a buffer is part of the trunk and must stay on Metal4 and Metal5, so the
# clock pins of such a net move behind a buffer of their own.
set split 0
set pending [lmap port {clk hclk} {[$block findBTerm $port] getNet}]
set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set buffers {}
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} [[$inst getMaster] getName]]} {
      lappend buffers $inst
    } else {
      lappend pins $iterm
    }
    if {[regexp {^sg13g2_(buf|inv|dlygate4sd[0-9]|slgcp|lgcp)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  if {![llength $buffers] || ![llength $pins]} {
    continue
  }
  set box [[[lindex $pins 0] getInst] getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_LEAF_BUFFER)] clk_split_buffer_$split]
  set leaf [odb::dbNet_create $block clk_split_$split]
  $leaf setSigType CLOCK
  foreach iterm $pins {
    $iterm connect $leaf
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr split
}
utl::info FLW 980 "$split clock nets that fed buffers and clock pins together were split."

# CLOCK FANOUT
# The tree builder left the hclk root driving 32 loads and the capture clock gate's root
# 16, against the kit's fanout limit of 8. Every clock net with more loads than that is
# split: its loads are halved along the longer side of their spread until each group holds
# at most CTS_CLUSTER_SIZE, and each group gets a buffer at the mean of its pins. This runs
# ahead of the leaf balance, which then sees the new stage.
proc split_by_place {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap item $loads {lindex $item 1}]
  set ys [lmap item $loads {lindex $item 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_place [lrange $sorted $half end] $limit]]
}

set limit $::env(CTS_CLUSTER_SIZE)
set fanout_buffers 0
set pending [lmap port {clk hclk} {[$block findBTerm $port] getNet}]
set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv|dlygate4sd[0-9]|slgcp|lgcp)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      utl::error FLW 987 "Clock pin [$inst getName]/[[$iterm getMTerm] getName] has no shape."
    }
    lappend loads [list $iterm $x $y]
  }
  if {[llength $loads] <= $limit} {
    continue
  }
  set groups [split_by_place $loads $limit]
  foreach group $groups {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_FANOUT_BUFFER)] \
      clk_fanout_buffer_$fanout_buffers]
    set branch [odb::dbNet_create $block clk_fanout_$fanout_buffers]
    $branch setSigType CLOCK
    set x 0
    set y 0
    foreach item $group {
      lassign $item iterm pin_x pin_y
      $iterm connect $branch
      incr x [expr {$pin_x / [llength $group]}]
      incr y [expr {$pin_y / [llength $group]}]
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr fanout_buffers
  }
  utl::info FLW 988 "[$net getName]: [llength $loads] loads split into [llength $groups] buffered groups."
  # The net is looked at again, since it may now drive more groups than the limit.
  dict unset seen [$net getName]
  lappend pending $net
}
utl::info FLW 989 "$fanout_buffers buffers added for the clock fanout limit of $limit."
global_connect

# TREE BALANCE
# The register tree, the gated branches and the SRAM pins end within about 0.5 ns of each
# other at the slow corner, more than the tree's share of the skew. The tree is balanced by
# slowing its own drivers, top down, through CLOCK_SLOW_MASTERS. A driver above the leaves
# takes the slowest master that keeps every leaf below it ahead of the latest, so a whole
# early branch moves at once and the next stage restores the slew. A leaf net that still
# arrives more than CLOCK_LEAF_WINDOW ahead of the latest takes the first master that brings
# it into the window. No buffer is added in series, because the old leaf net would become a
# trunk net a few microns long, which the detailed router wires on Metal2 and Metal3.
proc leaf_nets {} {
  set nets [dict create]
  set pins [all_registers -clock clk -edge_triggered -clock_pins]
  foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    lappend pins [get_pins -of_objects $inst -filter "lib_pin_name == A_CLK"]
  }
  # The SRAM clock pins are registers to the timer as well.
  foreach pin [lsort -unique [concat {*}$pins]] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend nets [$net getName] $pin
  }
  return $nets
}

# Nets below clk through buffers and clock gates, by depth, with the nets each feeds.
proc tree_levels {} {
  set levels [dict create]
  set children [dict create]
  set queue [list [list [[$::block findBTerm clk] getNet] 0]]
  set seen [dict create]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    dict lappend levels $depth $net
    dict set children [$net getName] {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate4sd[0-9]|slgcp|lgcp)_} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$depth + 1}]]
          dict lappend children [$net getName] [[$output getNet] getName]
        }
      }
    }
  }
  return [list $levels $children]
}

proc latest_of {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}

proc mean_of {pins} {
  return [mean [lmap pin $pins {get_property $pin arrival_max_rise}]]
}

proc slew_of {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
}

# Swapping a master drops the estimated parasitics of the instance's nets, and the timer
# then sees only pin loads (0.08 to 0.1 ns early on a leaf net). Both nets are estimated
# again before the next arrival is read, which gives the same figure as a full estimate.
proc swap_master {inst master} {
  replace_cell [$inst getName] $master
  foreach name {A X} {
    est::estimate_parasitic_net [sta::find_net [[[$inst findITerm $name] getNet] getName]]
  }
}

proc input_pins {net} {
  return [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    pin_of $iterm
  }]
}

# A net longer than CLOCK_BALANCE_REACH keeps a driver no weaker than CLOCK_LONG_NET_MASTER,
# since a weak driver's delay then rests on a wire that the estimate cannot know well.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set window $::env(CLOCK_LEAF_WINDOW)
set masters $::env(CLOCK_SLOW_MASTERS)
set reach [um $::env(CLOCK_BALANCE_REACH)]
set long_floor [lsearch -exact $masters $::env(CLOCK_LONG_NET_MASTER)]
set guard 0.02
set original [dict create]
for {set pass 1} {$pass <= $::env(CLOCK_LEAF_PASSES)} {incr pass} {
  estimate_parasitics -placement
  set leaves [leaf_nets]
  set latest [tcl::mathfunc::max {*}[lmap {name pins} $leaves {mean_of $pins}]]
  lassign [tree_levels] levels children
  set depths [lsort -integer [dict keys $levels]]

  # Leaf clock pins below each net
  set below [dict create]
  foreach depth [lreverse $depths] {
    foreach net [dict get $levels $depth] {
      set name [$net getName]
      set pins [expr {[dict exists $leaves $name] ? [dict get $leaves $name] : {}}]
      foreach child [dict get $children $name] {
        lappend pins {*}[dict get $below $child]
      }
      dict set below $name $pins
    }
  }

  # One depth at a time, every driver of the depth takes one master slower in each round,
  # so that the timer is updated once a round rather than once a driver.
  set changed 0
  set early 0
  set reached 0
  foreach depth $depths {
    set active {}
    foreach net [dict get $levels $depth] {
      set name [$net getName]
      set pins [dict get $below $name]
      set driver [$net getFirstOutput]
      if {![llength $pins] || $driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set floor [expr {[net_span $net] > $reach ? $long_floor : [llength $masters] - 1}]
      if {[$inst isDoNotTouch] || [lsearch -exact [lrange $masters 0 [expr {$floor - 1}]] [[$inst getMaster] getName]] < 0} {
        continue
      }
      set leaf [dict exists $leaves $name]
      if {$leaf && [mean_of $pins] < $latest - $window} {
        incr early
        lappend active [list $inst $name $pins $pins $::env(CLOCK_SINK_MAX_SLEW) 1 $floor]
      } elseif {!$leaf && [latest_of $pins] <= $latest - 2 * $guard} {
        lappend active [list $inst $name $pins [input_pins $net] $::env(CLOCK_STAGE_MAX_SLEW) 0 $floor]
      }
    }
    while {[llength $active]} {
      set previous [dict create]
      foreach item $active {
        set inst [lindex $item 0]
        set master [[$inst getMaster] getName]
        dict set previous [$inst getName] $master
        if {![dict exists $original [$inst getName]]} {
          dict set original [$inst getName] $master
        }
        swap_master $inst [lindex $masters [expr {[lsearch -exact $masters $master] + 1}]]
      }
      set next {}
      set undo {}
      foreach item $active {
        lassign $item inst name pins slew_pins slew_limit leaf floor
        if {[latest_of $pins] > $latest - $guard || [slew_of $slew_pins] > $slew_limit} {
          lappend undo $inst
          continue
        }
        set master [[$inst getMaster] getName]
        if {$leaf && [mean_of $pins] >= $latest - $window} {
          incr reached
        } elseif {[lsearch -exact $masters $master] < $floor} {
          lappend next $item
        }
      }
      foreach inst $undo {
        swap_master $inst [dict get $previous [$inst getName]]
      }
      incr changed [expr {[llength $active] - [llength $undo]}]
      set active $next
    }
  }
  utl::info FLW 985 "Tree balance pass $pass: latest [format %.3f $latest] ns, $changed steps to slower masters,\
    $early leaf nets early, $reached brought into the window."
  if {!$changed} {
    break
  }
}

set chosen [dict create]
dict for {name master} $original {
  set now [[[$block findInst $name] getMaster] getName]
  if {$now ne $master} {
    dict incr chosen "$master to $now"
  }
}
dict for {change count} $chosen {
  utl::info FLW 1010 "Tree balance: $count drivers from $change."
}

global_connect
# The new clock buffers are legalized before timing repair, which then sees the tree
# where it stays.
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets follow the clock arrival at the registers, so the SDC is read again.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
# Flow only: scan_en is left free, so that repair sees the shift paths from flop to flop
# beside the functional ones and meets their hold across the clock-gate branches. The
# shift mode's own SDC is not read here, and sign-off times each mode with the port held.
unset_case_analysis [get_ports scan_en]
# Flow only: scan_en is static in the functional mode and sign-off times its setup in the
# shift mode at 40 ns, so its setup is not repaired here at the functional period.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# TIMING REPAIR
set buffers_before [count_masters sg13g2_buf_*]
set delays_before [count_masters sg13g2_dlygate*]
repair_timing_helper -setup_margin $::env(CLOCK_SETUP_MARGIN) -hold_margin $::env(CLOCK_HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SUMMARY
set summary [open $::env(REPORTS_DIR)/cts_timing.rpt w]
foreach corner {slow fast} {
  puts $summary [format "%-5s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns  TNS %10.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
puts $summary [format "%-24s %6d" "clock buffers" [llength [clock_buffers]]]
puts $summary [format "%-24s %6d" "delay cells from repair" [expr {[count_masters sg13g2_dlygate*] - $delays_before}]]
puts $summary [format "%-24s %6d" "buffers from repair" [expr {[count_masters sg13g2_buf_*] - $buffers_before}]]
close $summary
set stream [open $::env(REPORTS_DIR)/cts_timing.rpt]
puts [read $stream]
close $stream
