# SETTINGS
set root [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set corners {slow fast}
set cell_corner [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
set sram_corner [dict create slow slow_1p08V_125C fast fast_1p32V_m55C]
set clk_insertion_limit_ns 2.7
set clk_skew_limit_ns 0.6
# Behind a built tree no net feeds more than a cluster of sinks (8 on this kit).
set leaf_fanout_limit 32

if {![info exists ::env(CLOCK_REPORT_DB)] || ![file exists $::env(CLOCK_REPORT_DB)]} {
  puts "CLOCK ERROR: set CLOCK_REPORT_DB to a database after clock tree synthesis"
  exit 2
}
set sdc_file [expr {[info exists ::env(CLOCK_REPORT_SDC)] ? $::env(CLOCK_REPORT_SDC) : "$root/flow/constraints/louth_beq.func.sdc"}]

# ONE SESSION PER CORNER
# Several corners in one session mix their latencies, so each corner gets its own openroad.
if {![info exists ::env(CLOCK_REPORT_CORNER)]} {
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
  set failed 0
  foreach corner $corners {
    set ::env(CLOCK_REPORT_CORNER) $corner
    set status [catch {exec -ignorestderr openroad -exit -no_init -no_splash -threads $threads [info script] 2>@1} output]
    foreach line [split $output "\n"] {
      if {[regexp {^(FIGURE|CLOCK|  |corner|sinks|utilization|tree)} $line]} {
        puts $line
      }
    }
    if {$status} {
      set failed 1
    }
  }
  unset ::env(CLOCK_REPORT_CORNER)
  puts [expr {$failed ? "CLOCK FAIL" : "CLOCK PASS"}]
  exit $failed
}
set corner $::env(CLOCK_REPORT_CORNER)

# DESIGN AND LIBRARIES
read_db $::env(CLOCK_REPORT_DB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corner $corner].lib
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_[dict get $sram_corner $corner].lib
}
set ::clock_tree_built 1
read_sdc $sdc_file

# PARASITICS
set spef ""
if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
  foreach item $::env(CLOCK_REPORT_SPEF) {
    if {[regexp {^(\w+)=(.*)$} $item -> name path]} {
      if {$name eq $corner} {
        set spef $path
      }
    } else {
      set spef $item
    }
  }
  if {$spef eq "" || ![file exists $spef]} {
    puts "CLOCK ERROR: no SPEF for the $corner corner in '$::env(CLOCK_REPORT_SPEF)'"
    exit 2
  }
  read_spef $spef
  puts "corner $corner: parasitics from $spef"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  # The clock wire RC is the clock stage's own, read from the block's config.mk.
  set stream [open $root/flow/louth_beq/config.mk]
  set config [read $stream]
  close $stream
  set resistance ""
  if {[regexp -line {^export CLOCK_WIRE_RC = (.*)$} $config -> clock_rc]} {
    foreach {name value_r value_c} $clock_rc {
      if {$name eq $corner} {
        set resistance $value_r
        set capacitance $value_c
      }
    }
  }
  if {$resistance eq ""} {
    puts "CLOCK ERROR: no clock wire RC for the $corner corner in flow/louth_beq/config.mk"
    exit 2
  }
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  estimate_parasitics -placement
  puts "corner $corner: parasitics estimated from placement, clock wire $resistance kohm and $capacitance pF a micron"
}

# SINKS
# Register clock pins, clock-gate clock pins and SRAM clock pins, each under the clock it sees.
set sinks [dict create clk {} hclk {}]
set sink_pins [all_registers -edge_triggered -clock_pins]
set gate_pins [dict create]
foreach inst [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*"] {
  set pin [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
  dict set gate_pins [get_full_name $pin] 1
  lappend sink_pins $pin
}
foreach inst [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"] {
  lappend sink_pins [get_pins -of_objects $inst -filter "lib_pin_name == A_CLK"]
}
set seen [dict create]
set orphans {}
foreach pin [concat {*}$sink_pins] {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend orphans $name
    continue
  }
  dict lappend sinks [get_full_name [lindex $clocks 0]] $pin
}
if {[llength $orphans]} {
  puts "CLOCK ERROR: [llength $orphans] clock sinks see no clock or several, for example [lindex $orphans 0]"
  exit 1
}

# TREE
set block [ord::get_db_block]
set widest 0
set widest_net ""
set counted [dict create]
foreach clock {clk hclk} {
  foreach pin [dict get $sinks $clock] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set net_name [$net getName]
    if {[dict exists $counted $net_name]} {
      continue
    }
    dict set counted $net_name 1
    set fanout [llength [$net getITerms]]
    if {$fanout > $widest} {
      set widest $fanout
      set widest_net $net_name
    }
  }
}
set tree_built [expr {$widest <= $leaf_fanout_limit}]
puts "FIGURE clock_tree_built_$corner $tree_built"
if {!$tree_built} {
  puts "tree: the clock tree is not built, $widest_net feeds $widest pins directly"
}

# INSERTION AND SKEW
# Late arrivals of the rising edge, with the SDC's derates. A clock gate drives a balanced
# branch of its own, so its clock pin arrives early by design: gates count for insertion and
# are reported, but skew is taken over the leaves (registers and SRAM clock pins).
set failed [expr {!$tree_built}]
foreach clock {clk hclk} {
  set pins [dict get $sinks $clock]
  if {![llength $pins]} {
    puts "CLOCK ERROR: no sink of $clock found"
    exit 1
  }
  set latest [dict create leaf -1e9 gate -1e9]
  set earliest [dict create leaf 1e9 gate 1e9]
  set count [dict create leaf 0 gate 0]
  set where [dict create]
  foreach pin $pins {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      puts "CLOCK ERROR: no arrival at $name"
      exit 1
    }
    set kind [expr {[dict exists $gate_pins $name] ? "gate" : "leaf"}]
    dict incr count $kind
    if {$arrival > [dict get $latest $kind]} {
      dict set latest $kind $arrival
      dict set where latest_$kind $name
    }
    if {$arrival < [dict get $earliest $kind]} {
      dict set earliest $kind $arrival
      dict set where earliest_$kind $name
    }
  }
  if {![dict get $count leaf]} {
    puts "CLOCK ERROR: $clock has clock gates but no register or SRAM sink"
    exit 1
  }

  set skew [expr {[dict get $latest leaf] - [dict get $earliest leaf]}]
  puts "sinks $clock: [dict get $count leaf] registers and SRAM pins, latest [format %.3f [dict get $latest leaf]] ns\
    at [dict get $where latest_leaf], earliest [format %.3f [dict get $earliest leaf]] ns at [dict get $where earliest_leaf]"
  puts "FIGURE ${clock}_sinks_$corner [dict get $count leaf]"
  puts "FIGURE ${clock}_insertion_max_ns_$corner [format %.3f [dict get $latest leaf]]"
  puts "FIGURE ${clock}_insertion_min_ns_$corner [format %.3f [dict get $earliest leaf]]"
  puts "FIGURE ${clock}_skew_ns_$corner [format %.3f $skew]"
  if {[dict get $count gate]} {
    puts "sinks $clock: [dict get $count gate] clock gates, latest [format %.3f [dict get $latest gate]] ns\
      at [dict get $where latest_gate], earliest [format %.3f [dict get $earliest gate]] ns at [dict get $where earliest_gate]"
    puts "FIGURE ${clock}_gates_$corner [dict get $count gate]"
    puts "FIGURE ${clock}_gate_insertion_min_ns_$corner [format %.3f [dict get $earliest gate]]"
    puts "FIGURE ${clock}_gate_insertion_max_ns_$corner [format %.3f [dict get $latest gate]]"
  }
  set insertion [expr {max([dict get $latest leaf], [dict get $latest gate])}]
  if {$clock eq "clk"} {
    if {$corner eq "slow" && $insertion > $clk_insertion_limit_ns} {
      puts "CLOCK MISS: clk insertion [format %.3f $insertion] ns at the slow corner, limit $clk_insertion_limit_ns ns"
      set failed 1
    }
    if {$skew > $clk_skew_limit_ns} {
      puts "CLOCK MISS: clk skew [format %.3f $skew] ns at the $corner corner, limit $clk_skew_limit_ns ns"
      set failed 1
    }
  }
}

# UTILIZATION
# Fill, decap and antenna cells are left out, as the placement figures do.
if {$corner ne [lindex $corners 0]} {
  exit $failed
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set units [$block getDbUnitsPerMicron]
puts "utilization: cells [format %.0f [expr {$cell_area / $units / $units}]] um2, macros [format %.0f [expr {$macro_area / $units / $units}]] um2, core [format %.0f [expr {$core_area / $units / $units}]] um2"
puts "FIGURE utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"

exit $failed
