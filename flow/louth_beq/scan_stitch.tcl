# ORFS sources this file inside a procedure.
global block
set block [ord::get_db_block]
set band [um 40]           ;# height of one pass of the serpentine
set clk_chains 7

proc scan_flops_of {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops in passes of one band each, west to east and back, northward or southward.
proc serpentine {flops band direction} {
  set keyed {}
  foreach inst $flops {
    lassign [centre_of $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    if {$direction eq "south"} {
      set row [expr {-$row}]
      set along [expr {-$along}]
    }
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# A chain leaves its stripe's west half going north and returns south through the east
# half, so both of its ends lie near the south edge, where the test pins are.
proc chain_order {flops band} {
  set by_x [lsort -integer -index 0 [lmap inst $flops {list [lindex [centre_of $inst] 0] $inst}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 1}]
  set east [lmap item [lrange $by_x $half end] {lindex $item 1}]
  return [concat [serpentine $west $band north] [serpentine $east $band south]]
}

# A chain must not start or end on a synchronizer's first stage, and its last flop must
# have a reset, so that scan_out is known once reset is asserted.
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc is_first_stage {inst} {
  return [string match *stage1* [$inst getName]]
}

proc fix_ends {chain} {
  if {[is_first_stage [lindex $chain 0]]} {
    set chain [concat [lrange $chain 1 end] [lindex $chain 0]]
  }
  for {set index [expr {[llength $chain] - 1}]} {$index > 0} {incr index -1} {
    set inst [lindex $chain $index]
    if {[has_reset $inst] && ![is_first_stage $inst]} {
      return [concat [lreplace $chain $index $index] [list $inst]]
    }
  }
  utl::error FLW 1014 "No flop in a chain of [llength $chain] has a reset to end it."
}

proc port_net {name} {
  set term [$::block findBTerm $name]
  if {$term eq "NULL"} {
    utl::error FLW 1015 "Port $name is missing."
  }
  return [$term getNet]
}

proc output_net {inst} {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_scan_q]
    $output connect $net
  }
  return $net
}

# A port buffer is placed at its pin and legalized with the clock tree.
proc port_buffer {name input output port} {
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set inst [odb::dbInst_create $::block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  set core [$::block getCoreArea]
  $inst setLocation [expr {max([$core xMin], [$box xMin])}] [$core yMin]
  $inst setPlacementStatus PLACED
}

# Every scan_out is held low by a tie cell until its chain drives it.
proc free_output {name} {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    } else {
      utl::error FLW 1016 "$name is driven by [$inst getName], not by a tie cell."
    }
  }
  return $net
}

# CHAINS
# Chains 0 to 6 split the clk flops into stripes of equal count from west to east. The
# clock gates on their branches take scan_en at SCE and are open while shifting, so every
# flop of a chain is clocked by the same clk edge and no lockup latch is needed.
set clk_flops [lsort -integer -index 0 [lmap inst [scan_flops_of clk] {list [lindex [centre_of $inst] 0] $inst}]]
set clk_flops [lmap item $clk_flops {lindex $item 1}]
set hclk_flops [scan_flops_of hclk]
set total 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr total
  }
}
if {[llength $clk_flops] + [llength $hclk_flops] != $total} {
  utl::error FLW 964 "[llength $clk_flops] clk and [llength $hclk_flops] hclk flops of $total scan flops."
}

set chains {}
set count [llength $clk_flops]
for {set index 0} {$index < $clk_chains} {incr index} {
  set first [expr {$index * $count / $clk_chains}]
  set last [expr {($index + 1) * $count / $clk_chains - 1}]
  lappend chains [chain_order [lrange $clk_flops $first $last] $band]
}

# A stripe of datapath flops can hold no flop with a reset. It then takes the one of a
# neighbouring stripe that lies nearest to its own last flop.
proc end_candidates {chain} {
  set candidates {}
  foreach inst $chain {
    if {[has_reset $inst] && ![is_first_stage $inst]} {
      lappend candidates $inst
    }
  }
  return $candidates
}

for {set index 0} {$index < $clk_chains} {incr index} {
  if {[llength [end_candidates [lindex $chains $index]]]} {
    continue
  }
  lassign [centre_of [lindex [lindex $chains $index] end]] x1 y1
  set best ""
  foreach neighbour [list [expr {$index + 1}] [expr {$index - 1}]] {
    if {$neighbour < 0 || $neighbour >= $clk_chains} {
      continue
    }
    foreach inst [end_candidates [lindex $chains $neighbour]] {
      lassign [centre_of $inst] x2 y2
      set distance [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $inst $neighbour]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 1014 "No flop in chain $index or its neighbours has a reset to end it."
  }
  lassign $best distance inst neighbour
  set donor [lindex $chains $neighbour]
  set position [lsearch -exact $donor $inst]
  lset chains $neighbour [lreplace $donor $position $position]
  lset chains $index [concat [lindex $chains $index] [list $inst]]
  utl::info FLW 1046 "Chain $index ends on [$inst getName] from chain $neighbour,\
    [format %.0f [to_um $distance]] um from its last flop."
}

set chains [lmap chain $chains {fix_ends $chain}]
lappend chains [fix_ends [chain_order $hclk_flops $band]]

# STITCHING
set length 0
set index 0
foreach chain $chains {
  set scan_out [free_output scan_out\[$index\]]
  set previous [odb::dbNet_create $block scan_in_buffered_$index]
  port_buffer scan_in_buffer_$index [port_net scan_in\[$index\]] $previous scan_in\[$index\]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }
  port_buffer scan_out_buffer_$index $previous $scan_out scan_out\[$index\]
  lassign [centre_of [lindex $chain 0]] x1 y1
  foreach inst [lrange $chain 1 end] {
    lassign [centre_of $inst] x2 y2
    incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set x1 $x2
    set y1 $y2
  }
  incr index
}
utl::info FLW 965 "Stitched [llength $chains] chains of [join [lmap chain $chains {llength $chain}] {, }] flops,\
  [format %.0f [to_um $length]] um between neighbours."

# CHAIN LIST
set stream [open $::env(SCAN_CHAIN_FILE) w]
set index 0
foreach chain $chains {
  set clock [expr {$index < $clk_chains ? "clk" : "hclk"}]
  puts $stream "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $chain]"
  foreach inst $chain {
    puts $stream "  [$inst getName]"
  }
  incr index
}
close $stream
