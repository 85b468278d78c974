# SETTINGS
set root [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set cell_corner [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
set sram_corner [dict create slow slow_1p08V_125C fast fast_1p32V_m55C]
set runs {extracted slow extracted fast estimate slow estimate fast}
set detour_count 15
set buffer_pattern {^sg13g2_(buf|inv|dlygate4sd[0-9])_}
set gate_pattern {^sg13g2_s?lgcp_}

proc fail {status message} {
  puts "CLOCK GROUPS ERROR: $message"
  exit $status
}

if {![info exists ::env(CLOCK_GROUPS_DB)] || ![file isfile $::env(CLOCK_GROUPS_DB)]} {
  fail 2 "no database: set CLOCK_GROUPS_DB to a routed database ([expr {[info exists ::env(CLOCK_GROUPS_DB)] ? $::env(CLOCK_GROUPS_DB) : "unset"}])"
}
set spefs [dict create]
if {[info exists ::env(CLOCK_GROUPS_SPEF)]} {
  foreach item $::env(CLOCK_GROUPS_SPEF) {
    if {[regexp {^(slow|fast)=(.+)$} $item -> corner path]} {
      dict set spefs $corner $path
    }
  }
}
foreach corner {slow fast} {
  if {![dict exists $spefs $corner] || ![file isfile [dict get $spefs $corner]]} {
    fail 2 "no SPEF for the $corner corner: set CLOCK_GROUPS_SPEF to \"slow=FILE fast=FILE\"\
      ([expr {[info exists ::env(CLOCK_GROUPS_SPEF)] ? $::env(CLOCK_GROUPS_SPEF) : "unset"}])"
  }
}
set sdc_file [expr {[info exists ::env(CLOCK_GROUPS_SDC)] ? $::env(CLOCK_GROUPS_SDC) : "$root/flow/constraints/louth_beq.func.sdc"}]
set out [file normalize [expr {[info exists ::env(CLOCK_GROUPS_OUT)] ? $::env(CLOCK_GROUPS_OUT) : "$root/build/clock_groups"}]]

# ONE SESSION PER CORNER
# Several corners in one session mix their latencies, so each corner and each kind of
# parasitics gets its own openroad, which writes its tables to the output folder.
if {![info exists ::env(CLOCK_GROUPS_RUN)]} {
  file mkdir $out
  foreach {parasitics corner} $runs {
    set ::env(CLOCK_GROUPS_RUN) "$parasitics $corner"
    file delete $out/sinks_${parasitics}_$corner.tsv $out/nets_${parasitics}_$corner.tsv
    set status [catch {exec -ignorestderr openroad -exit -no_init -no_splash -threads [thread_count] \
      [info script] > $out/session_${parasitics}_$corner.log 2>@1} message]
    set stream [open $out/session_${parasitics}_$corner.log]
    set log [read $stream]
    close $stream
    foreach line [split $log "\n"] {
      if {[regexp {^(CLOCK GROUPS|session)} $line]} {
        puts $line
      }
    }
    if {$status || ![file exists $out/sinks_${parasitics}_$corner.tsv]} {
      fail 1 "the $parasitics $corner session failed, see $out/session_${parasitics}_$corner.log"
    }
  }
  unset ::env(CLOCK_GROUPS_RUN)
} else {
  lassign $::env(CLOCK_GROUPS_RUN) parasitics corner

  # DESIGN AND LIBRARIES
  read_db $::env(CLOCK_GROUPS_DB)
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corner $corner].lib
  foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_[dict get $sram_corner $corner].lib
  }
  set ::clock_tree_built 1
  read_sdc $sdc_file

  # PARASITICS
  # The estimate is the one of scripts/clock_report.tcl without a SPEF, which is the
  # clock stage's own.
  if {$parasitics eq "extracted"} {
    read_spef [dict get $spefs $corner]
    puts "session $parasitics $corner: [dict get $spefs $corner]"
  } else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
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
      fail 2 "no clock wire RC for the $corner corner in flow/louth_beq/config.mk"
    }
    set_wire_rc -clock -resistance $resistance -capacitance $capacitance
    estimate_parasitics -placement
    puts "session $parasitics $corner: placement estimate, clock wire $resistance kohm and $capacitance pF a micron"
  }

  # CLOCK NETS
  # Breadth first from the clk port through buffers, inverters, delay gates and clock gates.
  # Each net keeps its parent, its buffer stages from the port, its clock gate, its band or
  # head and whether a tap lies above it.
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set port [$block findBTerm clk]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail 1 "no sink found: the clk port drives no net"
  }
  set nets [dict create]
  set queue [list [list [$port getNet] - 0 - - 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parent stages gate band tap
    set queue [lrange $queue 1 end]
    set name [$net getName]
    if {[dict exists $nets $name]} {
      continue
    }
    if {[regexp {^clk_(band|head)_[0-9]+$} $name]} {
      set band $name
    }
    if {[regexp {^clk_tap(_[0-9]+)?$} $name]} {
      set tap 1
    }
    dict set nets $name [dict create net $net parent $parent stages $stages gate $gate band $band tap $tap]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp $buffer_pattern $master]} {
        set next_stages [expr {$stages + 1}]
        set next_gate $gate
      } elseif {[regexp $gate_pattern $master]} {
        set next_stages $stages
        set next_gate [string map {\\ ""} [$inst getName]]
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $name $next_stages $next_gate $band $tap]
        }
      }
    }
  }

  # SINKS
  # Register clock pins and SRAM clock pins, and the clock-gate clock pins apart, as
  # scripts/clock_report.tcl takes them.
  set candidates [all_registers -edge_triggered -clock_pins]
  foreach inst [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*"] {
    lappend candidates [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
  }
  foreach inst [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"] {
    lappend candidates [get_pins -of_objects $inst -filter "lib_pin_name == A_CLK"]
  }
  set sinks {}
  set seen [dict create]
  set orphans {}
  foreach pin [concat {*}$candidates] {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_full_name [lindex $clocks 0]] eq "clk"} {
      lappend sinks $pin
    } elseif {[llength $clocks] != 1} {
      lappend orphans $name
    }
  }
  if {![llength $sinks]} {
    fail 1 "no sink found: no register, SRAM or clock-gate clock pin sees clk"
  }
  if {[llength $orphans]} {
    fail 1 "[llength $orphans] clock pins see no clock or several, for example [lindex $orphans 0]"
  }

  set stream [open $out/sinks_${parasitics}_$corner.tsv.part w]
  set leaves 0
  foreach pin $sinks {
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set master [[[$iterm getInst] getMaster] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $nets [$net getName]]} {
      fail 1 "$name sees clk but lies on no net below the clk port"
    }
    set record [dict get $nets [$net getName]]
    if {[string match RM_IHPSG13_* $master]} {
      set kind sram
      set group "SRAM clock pins"
    } elseif {[regexp $gate_pattern $master]} {
      set kind gate
      set group "clock gates"
    } elseif {[dict get $record band] ne "-" && [dict get $record gate] eq "-"} {
      set kind register
      set group "[dict get $record band]"
    } elseif {[dict get $record band] ne "-"} {
      set kind register
      set group "[dict get $record band] of [dict get $record gate]"
    } elseif {[dict get $record gate] ne "-"} {
      set kind register
      set group "branch of [dict get $record gate]"
    } elseif {[dict get $record tap]} {
      set kind register
      set group "register tree"
    } else {
      set kind register
      set group "trunk"
    }
    if {$kind ne "gate"} {
      incr leaves
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      fail 1 "no arrival at $name"
    }
    puts $stream [join [list $name $kind $group [$net getName] [dict get $record stages] [format %.4f $arrival]] "\t"]
  }
  close $stream
  if {!$leaves} {
    fail 1 "no sink found: clk reaches clock gates only"
  }

  # NET TABLE
  # Routed length from the database's wires, against the half perimeter of the pins' box.
  set stream [open $out/nets_${parasitics}_$corner.tsv.part w]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  dict for {name record} $nets {
    set net [dict get $record net]
    set xs {}
    set ys {}
    set loads {}
    set driver "-"
    set driver_master "port"
    set driver_arrival "-"
    set driver_input "-"
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend xs $x
      lappend ys $y
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
        set driver_master [[[$iterm getInst] getMaster] getName]
        set driver_arrival [format %.4f [get_property $pin arrival_max_rise]]
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getName] eq [dict get $record parent]} {
            set driver_input [format %.4f [get_property [sta::find_pin [[$iterm getInst] getName]/[[$input getMTerm] getName]] arrival_max_rise]]
          }
        }
      } elseif {[$iterm isInputSignal]} {
        lappend loads [get_property $pin arrival_max_rise]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    # The segment boxes carry half a width of extension at each end.
    set layers [dict create Metal1 0 Metal2 0 Metal3 0 Metal4 0 Metal5 0 TopMetal1 0 TopMetal2 0]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set box [odb::dbWirePathShape_shape_get $path_shape]
          if {[$box isSegment]} {
            dict incr layers [[$box getTechLayer] getName] \
              [expr {max([$box getDX], [$box getDY]) - min([$box getDX], [$box getDY])}]
          }
        }
      }
    }
    set routed [expr {double([tcl::mathop::+ {*}[dict values $layers]]) / $units}]
    set by_layer [join [lmap layer {Metal2 Metal3 Metal4 Metal5} {
      format %.0f [expr {double([dict get $layers $layer]) / $units}]
    }] /]
    set spread [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
    set earliest [expr {[llength $loads] ? [format %.4f [tcl::mathfunc::min {*}$loads]] : "-"}]
    set latest [expr {[llength $loads] ? [format %.4f [tcl::mathfunc::max {*}$loads]] : "-"}]
    puts $stream [join [list $name [dict get $record parent] [dict get $record stages] [dict get $record gate] \
      [dict get $record band] $driver $driver_master [llength $loads] [format %.1f $routed] [format %.1f $spread] \
      $driver_arrival $earliest $latest $by_layer $driver_input] "\t"]
  }
  close $stream
  file rename -force $out/sinks_${parasitics}_$corner.tsv.part $out/sinks_${parasitics}_$corner.tsv
  file rename -force $out/nets_${parasitics}_$corner.tsv.part $out/nets_${parasitics}_$corner.tsv
  puts "session $parasitics $corner: [llength $sinks] clk sinks, [dict size $nets] clock nets"
  exit 0
}

# TABLES
proc read_table {path} {
  set stream [open $path]
  set rows [lmap line [split [string trimright [read $stream] "\n"] "\n"] {split $line "\t"}]
  close $stream
  return $rows
}

set arrival [dict create]
set kind [dict create]
set group [dict create]
set stages [dict create]
set sink_net [dict create]
foreach {parasitics corner} $runs {
  foreach row [read_table $out/sinks_${parasitics}_$corner.tsv] {
    lassign $row name sink_kind sink_group net sink_stages value
    dict set arrival $name $parasitics.$corner $value
    dict set kind $name $sink_kind
    dict set group $name $sink_group
    dict set stages $name $sink_stages
    dict set sink_net $name $net
  }
}
dict for {name runs_seen} $arrival {
  if {[dict size $runs_seen] != [llength $runs] / 2} {
    fail 1 "$name has no arrival in every session, see the tables in $out"
  }
}
set net_rows [dict create]
foreach {parasitics corner} $runs {
  foreach row [read_table $out/nets_${parasitics}_$corner.tsv] {
    dict set net_rows [lindex $row 0] $parasitics.$corner $row
  }
}
set net_columns {name parent stages gate band driver master fanout routed spread output earliest latest layers input}
proc net_field {name run column} {
  return [lindex [dict get $::net_rows $name $run] [lsearch -exact $::net_columns $column]]
}

set leaves [lmap name [dict keys $kind] {
  if {[dict get $kind $name] eq "gate"} continue
  set name
}]
if {![llength $leaves]} {
  fail 1 "no sink found in $out"
}
proc at {name run} {
  return [dict get $::arrival $name $run]
}
proc extreme {names run which} {
  set best ""
  foreach name $names {
    if {$best eq "" || ($which eq "late" ? [at $name $run] > [at $best $run] : [at $name $run] < [at $best $run])} {
      set best $name
    }
  }
  return $best
}
proc ns {value} {
  return [expr {[string is double -strict $value] ? [format %.3f $value] : $value}]
}
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# SKEW
puts "database $::env(CLOCK_GROUPS_DB)"
puts "slow SPEF [dict get $spefs slow]"
puts "fast SPEF [dict get $spefs fast]"
puts ""
foreach {parasitics corner} $runs {
  set late [extreme $leaves $parasitics.$corner late]
  set early [extreme $leaves $parasitics.$corner early]
  puts "CLOCK GROUPS $parasitics $corner: [llength $leaves] sinks, skew [format %.3f [expr {[at $late $parasitics.$corner] - [at $early $parasitics.$corner]}]] ns,\
    latest [format %.3f [at $late $parasitics.$corner]] at $late ([dict get $group $late]),\
    earliest [format %.3f [at $early $parasitics.$corner]] at $early ([dict get $group $early])"
}

# GROUPS
# Register tree sinks are also grouped by their branch three nets below clk_tap.
proc chain_of {net} {
  set chain {}
  while {$net ne "-"} {
    set chain [linsert $chain 0 $net]
    set net [net_field $net extracted.slow parent]
  }
  return $chain
}
set members [dict create]
set branches [dict create]
foreach name $leaves {
  dict lappend members [dict get $group $name] $name
  if {[dict get $group $name] eq "register tree"} {
    set chain [chain_of [dict get $sink_net $name]]
    set branch [lindex $chain [expr {[lsearch -exact $chain clk_tap] + 3}]]
    dict lappend branches "register tree below [expr {$branch eq "" ? [lindex $chain end] : $branch}]" $name
  }
}

proc group_row {name pins} {
  set depths [lmap pin $pins {dict get $::stages $pin}]
  set row [list $name [llength $pins] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
  foreach {parasitics corner} $::runs {
    set early [at [extreme $pins $parasitics.$corner early] $parasitics.$corner]
    set late [at [extreme $pins $parasitics.$corner late] $parasitics.$corner]
    lappend row [format %.3f $early] [format %.3f $late] [format %.3f [expr {$late - $early}]]
  }
  foreach corner {slow fast} {
    lappend row [format %+.3f [median [lmap pin $pins {expr {[at $pin extracted.$corner] - [at $pin estimate.$corner]}}]]]
  }
  return $row
}

proc print_row {row} {
  set text [list [lindex $row 0] [lindex $row 1] "[lindex $row 2]-[lindex $row 3]"]
  foreach first {4 7 10 13} {
    lappend text [join [lrange $row $first [expr {$first + 2}]] " "]
  }
  puts [format "%-58s %5s %5s  %-19s  %-19s  %-19s  %-19s  %6s %6s" {*}$text {*}[lrange $row 16 17]]
}

set order [lsort -real -decreasing -index 1 [lmap {name pins} $members {
  list $name [at [extreme $pins extracted.slow late] extracted.slow]
}]]
set stream [open $out/groups.tsv w]
puts $stream [join {group sinks stages_min stages_max
  extracted_slow_earliest extracted_slow_latest extracted_slow_spread
  extracted_fast_earliest extracted_fast_latest extracted_fast_spread
  estimate_slow_earliest estimate_slow_latest estimate_slow_spread
  estimate_fast_earliest estimate_fast_latest estimate_fast_spread
  error_slow_median error_fast_median} "\t"]
puts ""
puts "Groups by latest extracted arrival at slow: earliest, latest and spread (ns), error is the median of extracted minus estimate"
puts [format "%-58s %5s %5s  %-19s  %-19s  %-19s  %-19s  %6s %6s" group sinks depth \
  "extracted slow" "extracted fast" "estimate slow" "estimate fast" "slow" "fast"]
foreach item $order {
  set row [group_row [lindex $item 0] [dict get $members [lindex $item 0]]]
  puts $stream [join $row "\t"]
  print_row $row
}
puts ""
puts "Register tree by branch"
foreach item [lsort -real -decreasing -index 1 [lmap {name pins} $branches {
  list $name [at [extreme $pins extracted.slow late] extracted.slow]
}]] {
  set row [group_row [lindex $item 0] [dict get $branches [lindex $item 0]]]
  puts $stream [join $row "\t"]
  print_row $row
}
close $stream

# SKEW BY GROUP
# Groups are taken out one at a time from the late end, and separately from the early end,
# and the skew of the sinks left is read again.
foreach corner {slow fast} {
  foreach {parasitics end} {extracted late extracted early estimate late estimate early} {
    set run $parasitics.$corner
    set ranked [lsort -real [expr {$end eq "late" ? "-decreasing" : "-increasing"}] -index 1 [lmap {name pins} $members {
      list $name [at [extreme $pins $run $end] $run]
    }]]
    set left $leaves
    set steps {}
    foreach item [lrange $ranked 0 5] {
      set late [at [extreme $left $run late] $run]
      set early [at [extreme $left $run early] $run]
      lappend steps [format "%.3f, then %s is taken out" [expr {$late - $early}] [lindex $item 0]]
      set gone [dict create]
      foreach pin [dict get $members [lindex $item 0]] {
        dict set gone $pin 1
      }
      set left [lmap pin $left {
        if {[dict exists $gone $pin]} continue
        set pin
      }]
    }
    set late [at [extreme $left $run late] $run]
    set early [at [extreme $left $run early] $run]
    puts ""
    puts "Skew $parasitics $corner as groups go from the $end end (ns), each line before its group is taken out: [format %.3f [expr {$late - $early}]] after the last"
    foreach step $steps {
      puts "  $step"
    }
  }
}

# CLOCK GATES
set gates [lmap name [dict keys $kind] {
  if {[dict get $kind $name] ne "gate"} continue
  set name
}]
puts ""
puts "Clock-gate clock pins (left out of the skew), arrival (ns)"
puts [format "%-48s %5s %9s %9s %9s %9s" pin depth ext_slow ext_fast est_slow est_fast]
foreach name [lsort -dictionary $gates] {
  puts [format "%-48s %5d %9.3f %9.3f %9.3f %9.3f" $name [dict get $stages $name] \
    [at $name extracted.slow] [at $name extracted.fast] [at $name estimate.slow] [at $name estimate.fast]]
}

# LATEST AND EARLIEST SINKS
foreach corner {slow fast} {
  set run extracted.$corner
  set sorted [lsort -real -index 1 [lmap name $leaves {list $name [at $name $run]}]]
  foreach {title picked} [list latest [lreverse [lrange $sorted end-9 end]] earliest [lrange $sorted 0 9]] {
    puts ""
    puts "Ten $title sinks, extracted $corner, with the estimate (ns)"
    foreach item $picked {
      lassign $item name value
      puts [format "  %8.3f %8.3f  %-56s %s" $value [at $name estimate.$corner] $name [dict get $group $name]]
    }
  }
}

# PATHS
# For each driver on the path from the port: arrival at its input and output, extracted and
# estimated. The error of a stage is split into the wire ahead of the driver and the driver.
proc error_of {name corner column} {
  set extracted [net_field $name extracted.$corner $column]
  set estimate [net_field $name estimate.$corner $column]
  if {![string is double -strict $extracted]} {
    return 0.0
  }
  return [expr {$extracted - $estimate}]
}
# A designed tree has no register tree below clk_tap, so that pick is made only where the
# group exists.
foreach corner {slow fast} {
  set picks [list latest [extreme $leaves extracted.$corner late]]
  if {[dict exists $members "register tree"]} {
    lappend picks "latest register tree" [extreme [dict get $members "register tree"] extracted.$corner late]
  }
  lappend picks earliest [extreme $leaves extracted.$corner early]
  foreach {title sink} $picks {
    puts ""
    puts "Path to the $title sink at $corner, $sink ([dict get $group $sink])"
    puts [format "  %-36s %-20s %6s %7s %7s %-15s %-15s %7s %7s" net driver fanout routed spread \
      "input ext/est" "output ext/est" "wire" "driver"]
    set previous 0.0
    foreach name [chain_of [dict get $sink_net $sink]] {
      set input_error [error_of $name $corner input]
      set output_error [error_of $name $corner output]
      puts [format "  %-36s %-20s %6s %7.0f %7.0f %-15s %-15s %+7.3f %+7.3f" $name [net_field $name extracted.$corner master] \
        [net_field $name extracted.$corner fanout] [net_field $name extracted.$corner routed] [net_field $name extracted.$corner spread] \
        "[ns [net_field $name extracted.$corner input]]/[ns [net_field $name estimate.$corner input]]" \
        "[ns [net_field $name extracted.$corner output]]/[ns [net_field $name estimate.$corner output]]" \
        [expr {$input_error - $previous}] [expr {$output_error - $input_error}]]
      set previous $output_error
    }
    set pin_error [expr {[at $sink extracted.$corner] - [at $sink estimate.$corner]}]
    puts [format "  %-36s %-20s %6s %7s %7s %-15s %-15s %+7.3f" "(clock pin)" "" "" "" "" \
      "[format %.3f [at $sink extracted.$corner]]/[format %.3f [at $sink estimate.$corner]]" "" [expr {$pin_error - $previous}]]
  }
}

# TREE BY DEPTH
# Nets by the buffer stages above them (clock gates not counted), with their drivers, the
# sinks that they feed, their routed wire and the extracted arrival at their loads.
set depths [dict create]
foreach name [dict keys $net_rows] {
  dict lappend depths [net_field $name extracted.slow stages] $name
}
set sinks_at [dict create]
foreach name $leaves {
  dict incr sinks_at [net_field [dict get $sink_net $name] extracted.slow stages]
}
puts ""
puts "Tree by depth: nets, their drivers, sinks fed, routed wire and extracted arrival at their loads"
puts [format "  %5s %5s %6s  %-19s  %-13s  %-13s  %s" depth nets sinks "Metal2/3/4/5 (um)" "slow (ns)" "fast (ns)" drivers]
foreach depth [lsort -integer [dict keys $depths]] {
  set masters [dict create]
  set wire {0 0 0 0}
  set arrivals [dict create slow {} fast {}]
  foreach name [dict get $depths $depth] {
    dict incr masters [string map {sg13g2_ ""} [net_field $name extracted.slow master]]
    set wire [lmap total $wire part [split [net_field $name extracted.slow layers] /] {expr {$total + $part}}]
    foreach corner {slow fast} {
      foreach column {earliest latest} {
        set value [net_field $name extracted.$corner $column]
        if {$value ne "-"} {
          dict lappend arrivals $corner $value
        }
      }
    }
  }
  set spans [lmap corner {slow fast} {
    set values [dict get $arrivals $corner]
    expr {[llength $values] ? "[format %.3f [tcl::mathfunc::min {*}$values]]-[format %.3f [tcl::mathfunc::max {*}$values]]" : "-"}
  }]
  set drivers [join [lmap {master count} [lsort -stride 2 $masters] {list $count $master}] ", "]
  puts [format "  %5d %5d %6d  %-19s  %-13s  %-13s  %s" $depth [llength [dict get $depths $depth]]     [expr {[dict exists $sinks_at $depth] ? [dict get $sinks_at $depth] : 0}] [join $wire /] {*}$spans $drivers]
}

# DETOURS
set detours [lsort -real -decreasing -index 1 [lmap name [dict keys $net_rows] {
  list $name [expr {[net_field $name extracted.slow routed] - [net_field $name extracted.slow spread]}]
}]]
puts ""
puts "The $detour_count clock nets with the largest detour (routed minus spread, um), arrival at the loads (ns)"
puts [format "  %-34s %-20s %6s %7s %7s %7s %5s  %-13s  %-13s  %s" net driver fanout routed spread detour ratio \
  "extracted slow" "extracted fast" "Metal2/3/4/5"]
foreach item [lrange $detours 0 [expr {$detour_count - 1}]] {
  set name [lindex $item 0]
  set routed [net_field $name extracted.slow routed]
  set spread [net_field $name extracted.slow spread]
  puts [format "  %-34s %-20s %6s %7.0f %7.0f %7.0f %5.2f  %s-%s  %s-%s  %s" $name [net_field $name extracted.slow master] \
    [net_field $name extracted.slow fanout] $routed $spread [lindex $item 1] [expr {$spread > 0 ? $routed / $spread : 0}] \
    [ns [net_field $name extracted.slow earliest]] [ns [net_field $name extracted.slow latest]] \
    [ns [net_field $name extracted.fast earliest]] [ns [net_field $name extracted.fast latest]] [net_field $name extracted.slow layers]]
}
puts ""
puts "CLOCK GROUPS DONE: tables in $out"
exit 0
