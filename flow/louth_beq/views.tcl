source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# One corner a session. With several loaded, every timing model gets the slow corner's
# clock-to-output, which hides hold at the chip level.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 992 "Views are written one corner a session, CORNERS is '$corner'."
}
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)

read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# The sign-off run's extraction of this database is taken where make found one, so that the
# views time as sign-off does, with its via resistances and its RC scaled by corner. The
# platform's own rules hold one process corner, so each SPEF of theirs differs only in name.
set spef $views/${design}_$corner.spef
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  file copy -force $::env(VIEW_SPEF) $spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
read_spef $spef

# The ports' budgets count from the mean clock arrival, so the SDC comes after the
# parasitics.
set ::clock_tree_built 1
read_sdc $views/$design.views.sdc

# TIMING
set summary [open $views/timing_$corner.txt w]
puts $summary [format "%-5s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns  TNS %10.3f ns" $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $summary
report_checks -path_delay max -group_path_count 5 -digits 3 > $views/paths_max_$corner.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $views/paths_min_$corner.rpt

# TIMING MODEL
# write_timing_model counts the source latency into every arc.
set_clock_latency -source 0 [all_clocks]

# Once timed, the session takes the latency change only in part, and the model's output arcs
# came out 0.18 ns slow at the slow corner. Reading the parasitics again times it afresh.
read_spef $spef
write_timing_model -library_name ${design}_$corner $views/underated_$corner.lib

# DERATE OF THE INPUT CHECKS
# The writer drops every set_timing_derate, global or on instances, library cells or checks,
# so the setup and hold constraints of the inputs are those of an underated block. Each input
# check is timed here with the derates and without, and scripts/model_derate.py adds the
# difference to the model's constraint. The model is written first, because one written
# after these searches had output arcs up to 0.09 ns slow.
proc input_check_slacks {} {
  set slacks {}
  foreach clock [all_clocks] {
    foreach port [all_inputs -no_clocks] {
      foreach {check side} {setup max hold min} {
        foreach edge {rise fall} {
          set worst ""
          foreach path [find_timing_paths -${edge}_from $port -rise_to $clock -path_delay $side \
              -group_path_count 50 -endpoint_path_count 1] {
            # Paths to output ports are the model's combinational arcs, which the chip derates.
            if {[get_property [get_property $path endpoint] is_port]} {
              continue
            }
            # The budget counts from a reference pin inside the block, whose derated arrival
            # is taken off, so that only the paths behind the port count.
            set start [get_property [lindex [get_property $path points] 0] arrival]
            set slack [expr {[get_property $path slack] + ($side eq "max" ? $start : -$start)}]
            if {$worst eq "" || $slack < $worst} {
              set worst $slack
            }
          }
          if {$worst ne ""} {
            dict set slacks [list [get_full_name $port] [get_name $clock] $check $edge] $worst
          }
        }
      }
    }
  }
  return $slacks
}

# Each port is searched against both clocks, and every search across the asynchronous pair
# warns that the two have no common period.
suppress_message STA 1010
set derated [input_check_slacks]
unset_timing_derate
set underated [input_check_slacks]
unsuppress_message STA 1010

if {[lsort [dict keys $derated]] ne [lsort [dict keys $underated]]} {
  utl::error FLW 1019 "The input checks timed with the derates differ from those timed without."
}
set table [open $views/derate_$corner.tsv w]
puts $table [join {port clock check edge derated_ns underated_ns} "\t"]
dict for {key slack} $derated {
  puts $table [join [list {*}$key [format %.6f $slack] [format %.6f [dict get $underated $key]]] "\t"]
}
close $table

# ABSTRACT AND NETLISTS
# Corner-free, so written once, in the typical session.
if {$corner eq "typ"} {
  source $::env(FLOW_LIB_DIR)/reserved_tracks.tcl

  # The reserved Metal5 tracks carry the chip's wires over the block, so their blockages
  # are left out of the abstract and every other shape is written as drawn. A bloated
  # layer would cover the tracks, as the blockages themselves would.
  set rule [reserved_track_rule]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set half [expr {[dict get $rule width] / 2}]
  set tracks {}
  foreach y [reserved_centres $rule [$die yMin] [$die yMax]] {
    dict set tracks [expr {max($y - $half, [$die yMin])}] [expr {min($y + $half, [$die yMax])}]
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq [dict get $rule layer] && [$box xMin] == [$die xMin]
        && [$box xMax] == [$die xMax] && [dict exists $tracks [$box yMin]]
        && [dict get $tracks [$box yMin]] == [$box yMax]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {$removed != [dict size $tracks]} {
    utl::error FLW 993 "Found $removed of [dict size $tracks] reserved track blockages to leave out."
  }
  write_abstract_lef -bloat_factor 0 $views/$design.lef

  set physical [find_physical_only_masters]
  write_verilog -remove_cells $physical $views/$design.v
  write_verilog -include_pwr_gnd -remove_cells $physical $views/${design}_power.v
}
