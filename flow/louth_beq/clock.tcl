# ORFS sources this file inside a procedure.
global block
set block [ord::get_db_block]
set core [$block getCoreArea]

proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc trunk_buffer {name input output x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)] $name]
  [$inst findITerm A] connect $input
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

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked early. Their
# clock pins are taken off clk now and joined to the built register tree (cts_repair.tcl).
set clk_net [[$block findBTerm clk] getNet]
set srams 0
foreach iterm [$clk_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $iterm disconnect
    incr srams
  }
}
utl::info FLW 972 "Clock pins of $srams SRAMs taken off clk."

# CLK TRUNK
# The root buffer sits at the clk pin in the south-west corner. The trunk runs east along
# the middle of the south strip, then north to the tap at the centre of the core, with a
# repeater every CLOCK_TRUNK_SPACING um.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set strip_y [expr {[$core yMin] + [um 15]}]
set start_x [expr {max([$pin_box xMin], [$core xMin] + [um 5])}]
set tap_x [expr {([$core xMin] + [$core xMax]) / 2}]
set tap_y [expr {([$core yMin] + [$core yMax]) / 2}]
set spacing [um $::env(CLOCK_TRUNK_SPACING)]

set sinks [lmap iterm [$clk_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]

set points [list [list $start_x $strip_y]]
set east [expr {$tap_x - $start_x}]
set north [expr {$tap_y - $strip_y}]
set stages [expr {max(1, int(ceil(double($east + $north) / $spacing)))}]
for {set stage 1} {$stage <= $stages} {incr stage} {
  set run [expr {double($east + $north) * $stage / $stages}]
  if {$run <= $east} {
    lappend points [list [expr {$start_x + int($run)}] $strip_y]
  } else {
    lappend points [list $tap_x [expr {$strip_y + int($run - $east)}]]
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

# TAPS
# The registers hang on clk_tap. The clock gates get a tap of their own beside it, after
# CLOCK_GATE_TAP_STAGES buffers, because on one net with the registers the tree builder
# would add a stage of its own to split the two.
set trunk_end $input
set output [clock_net clk_tap]
lappend trunk [trunk_buffer clk_tap_buffer $trunk_end $output $tap_x $tap_y]
set register_pins {}
set gate_pins {}
foreach iterm $sinks {
  if {[string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} {
    lappend gate_pins $iterm
  } else {
    lappend register_pins $iterm
  }
  $iterm connect $output
}
set input $trunk_end
for {set stage 0} {$stage < $::env(CLOCK_GATE_TAP_STAGES)} {incr stage} {
  set output [clock_net [expr {$stage == $::env(CLOCK_GATE_TAP_STAGES) - 1 ? "clk_gate_tap" : "clk_gate_delay_$stage"}]]
  lappend trunk [trunk_buffer clk_gate_tap_buffer_$stage $input $output \
    [expr {$tap_x + [um 10] * ($stage + 1)}] $tap_y]
  set input $output
}

# The gates are few and far apart, so they are grouped by location, west to east, and
# each group of up to CTS_CLUSTER_SIZE gates gets one buffer from clk_gate_tap. A tree
# from the tree builder would be three levels deep and make the gated branches the
# latest sinks of clk.
set gate_tap $input
set ordered [lsort -integer -index 0 [lmap iterm $gate_pins {
  list [[[$iterm getInst] getBBox] xMin] $iterm
}]]
set size $::env(CTS_CLUSTER_SIZE)
for {set first 0} {$first < [llength $ordered]} {incr first $size} {
  set group [lmap item [lrange $ordered $first [expr {$first + $size - 1}]] {lindex $item 1}]
  set x 0
  set y 0
  foreach iterm $group {
    set box [[$iterm getInst] getBBox]
    incr x [expr {[$box xMin] / [llength $group]}]
    incr y [expr {[$box yMin] / [llength $group]}]
  }
  set index [expr {$first / $size}]
  set output [clock_net clk_gate_group_$index]
  lappend trunk [trunk_buffer clk_gate_group_buffer_$index $gate_tap $output $x $y]
  foreach iterm $group {
    $iterm connect $output
  }
}

# Global connection skips cells marked do-not-touch, so the trunk is joined to the
# supplies first.
global_connect
foreach inst $trunk {
  $inst setDoNotTouch 1
}
utl::info FLW 973 "clk trunk of [llength $points] buffers over [format %.0f [to_um [expr {$east + $north}]]] um,\
  [llength $register_pins] registers on clk_tap, [llength $gate_pins] clock gates on clk_gate_tap."

# Root to the last buffer stage on Metal4 and Metal5. The range is kept in the block, and
# the global router gives it to the non-leaf clock nets only, so the leaf nets keep the
# signal layers.
set_routing_layers -clock $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)

# SRAM BANDS
# Metal4 is blocked over the SRAMs for routing, so a clock net cannot cross an SRAM column
# upright, and goes round the column's open end. A tree net of the drain's gated branch
# came out 1,988 um long for 578 um of spread, and its sinks 0.35 ns later than the clock
# stage estimated. The sinks of a gated branch are therefore grouped into bands: one for
# each stretch of an SRAM column between, below or above its SRAMs, and one for the open
# core. Each band gets a buffer and a tree of its own. A column band's buffer sits at the
# column's open side, so that its net runs clear of the SRAMs.
set ::macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getBBox
}]

proc band_of {x y} {
  set column {}
  foreach box $::macros {
    if {$x >= [$box xMin] && $x <= [$box xMax]} {
      lappend column $box
    }
  }
  if {![llength $column]} {
    return open
  }
  set below 0
  foreach box $column {
    if {[$box yMax] <= $y} {
      incr below
    }
  }
  set west [tcl::mathfunc::min {*}[lmap box $column {$box xMin}]]
  set east [tcl::mathfunc::max {*}[lmap box $column {$box xMax}]]
  return [list $west $east $below]
}

set ::band_buffers 0
set ::band_taps 0
proc band_nets {net} {
  set bands [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      utl::error FLW 975 "Clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape."
    }
    dict lappend bands [band_of $x $y] [list $iterm $x $y]
  }
  if {[dict size $bands] < 2} {
    return [list [$net getName]]
  }
  # The clock gate is too weak for the spread of the band buffers, so a trunk buffer beside
  # it drives them.
  set core [$::block getCoreArea]
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found x y
  set tap [clock_net clk_band_tap_$::band_taps]
  set root [odb::dbInst_create $::block [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)] clk_band_root_$::band_taps]
  incr ::band_taps
  [$root findITerm A] connect $net
  [$root findITerm X] connect $tap
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  set nets {}
  dict for {band loads} $bands {
    set y [expr {[tcl::mathop::+ {*}[lmap item $loads {lindex $item 2}]] / [llength $loads]}]
    if {$band eq "open"} {
      set x [expr {[tcl::mathop::+ {*}[lmap item $loads {lindex $item 1}]] / [llength $loads]}]
    } else {
      lassign $band west east
      set x [expr {$west - [$core xMin] > [$core xMax] - $east ? $west - [um 10] : $east + [um 10]}]
    }
    set index $::band_buffers
    set output [clock_net clk_band_$index]
    set master [[ord::get_db] findMaster $::env(CLOCK_BAND_BUFFER)]
    set buffer [odb::dbInst_create $::block $master clk_band_buffer_$index]
    [$buffer findITerm A] connect $tap
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    foreach item $loads {
      [lindex $item 0] connect $output
    }
    lappend nets [$output getName]
    incr ::band_buffers
  }
  return $nets
}

# TREE BUILDER
# With -clk_nets the trunk is kept as built. A gated branch gets a tree only if its net is
# listed, so every clock-gate output or band is named, and hclk gets a tree from its own port.
set tree_nets [list clk_tap hclk]
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets {*}[band_nets $gated]
    }
  }
}
global_connect
utl::info FLW 976 "$::band_buffers band buffers on $::band_taps gated branches."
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
