source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB_DIR)/units.tcl
source $::env(FLOW_LIB_DIR)/checks.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# CHECKS
check_constraints $reports/place_check_setup.rpt
check_macros
check_supplies
# check_placement stops with an error on any violation.
check_placement -verbose -report_file_name $reports/place_check_placement.rpt

# TIMING
set summary [open $reports/place_timing.rpt w]
foreach corner {slow fast} {
  puts $summary [format "%-5s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}

puts $summary "\nWorst ten setup paths at the slow corner"
puts $summary [format "%10s  %-60s %s" slack startpoint endpoint]
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1]
set paths [lsort -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $paths]
foreach path [lrange $paths 0 9] {
  puts $summary [format "%10.3f  %-60s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# CELLS
set counts [dict create all 0 buffer 0 tie 0 scan_flop 0 clock_gate 0 macro 0]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    dict incr counts macro
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  dict incr counts all
  switch -glob [$master getName] {
    sg13g2_buf_* -
    sg13g2_dlygate* { dict incr counts buffer }
    sg13g2_tie* { dict incr counts tie }
    sg13g2_sdf* { dict incr counts scan_flop }
    sg13g2_slgcp_* { dict incr counts clock_gate }
  }
  set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
puts $summary "\nCells after placement"
dict for {kind number} $counts {
  puts $summary [format "%-12s %8d" $kind $number]
}
puts $summary [format "%-12s %8d" logic [expr {[dict get $counts all] - [dict get $counts buffer] - [dict get $counts tie]}]]
puts $summary [format "cell area    %10.0f um2" $cell_area]
puts $summary [format "macro area   %10.0f um2" $macro_area]
puts $summary [format "utilization  %10.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "die          %8.2f x %8.2f um" [to_um [$die dx]] [to_um [$die dy]]]
puts $summary [format "core         %8.2f x %8.2f um" [to_um [$core dx]] [to_um [$core dy]]]
close $summary

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > $reports/place_paths_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/place_paths_fast.rpt

set stream [open $reports/place_timing.rpt]
puts [read $stream]
close $stream
