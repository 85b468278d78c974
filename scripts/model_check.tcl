# SETTINGS
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set corners {slow fast}
set cell_corner [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
set sram_corner [dict create slow slow_1p08V_125C fast fast_1p32V_m55C]
set design louth_beq
# Largest difference between the model's slack and the netlist's on any port (ns). The model
# is a table of the same timer's delays, so only its load interpolation and rounding may differ.
set tolerance_ns 0.010
# Ports by interface, each timed on its own clock only
set groups {
  samp_inputs {clk input {samp_valid samp_data[*]}}
  soft_inputs {clk input {soft_ready}}
  soft_outputs {clk output {soft_valid soft_data[*] soft_last}}
  ahb_inputs {hclk input {ahb_*}}
  ahb_outputs {hclk output {ahb_*}}
}

foreach name {MODEL_CHECK_VIEWS MODEL_CHECK_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "MODEL ERROR: $name is not set"
    exit 2
  }
}
set views $::env(MODEL_CHECK_VIEWS)
set work $::env(MODEL_CHECK_WORK)
set threads [expr {[info exists ::env(MODEL_CHECK_THREADS)] ? $::env(MODEL_CHECK_THREADS) : 1}]
file mkdir $work

# ONE SESSION PER CORNER AND VIEW
if {![info exists ::env(MODEL_CHECK_CORNER)]} {
  set failed 0
  foreach corner $corners {
    foreach view {netlist model} {
      set ::env(MODEL_CHECK_CORNER) $corner
      set ::env(MODEL_CHECK_VIEW) $view
      set table $work/${view}_$corner.tsv
      file delete $table
      set status [catch {exec -ignorestderr sta -no_init -no_splash -threads $threads -exit [info script] 2>@1} output]
      set log [open $work/${view}_$corner.log w]
      puts $log $output
      close $log
      foreach line [split $output "\n"] {
        if {[regexp {^Found \d+ .*drivers} $line]} {
          puts "$corner $view: $line"
        }
      }
      if {$status || ![file exists $table]} {
        puts "MODEL FAIL $corner $view: the session stopped, see $work/${view}_$corner.log"
        foreach line [lrange [split $output "\n"] end-5 end] { puts "  $line" }
        set failed 1
      }
    }
  }
  unset ::env(MODEL_CHECK_CORNER) ::env(MODEL_CHECK_VIEW)
  if {$failed} {
    puts "MODEL FAIL"
    exit 1
  }

  # COMPARISON
  puts [format "%-6s %-13s %-6s %6s %12s %12s %11s" corner group check ports "netlist ns" "model ns" "largest ns"]
  foreach corner $corners {
    foreach view {netlist model} {
      set slacks($view) [dict create]
      set stream [open $work/${view}_$corner.tsv]
      foreach line [split [string trim [read $stream]] "\n"] {
        lassign [split $line "\t"] group check port slack
        dict set slacks($view) [list $group $check $port] $slack
      }
      close $stream
    }
    foreach {group setting} $groups {
      foreach check {setup hold} {
        set compared 0
        set outside 0
        set worst(netlist) ""
        set worst(model) ""
        set largest 0.0
        set untimed {}
        foreach key [lsort -dictionary [dict keys $slacks(netlist)]] {
          lassign $key key_group key_check port
          if {$key_group ne $group || $key_check ne $check} {
            continue
          }
          set netlist [dict get $slacks(netlist) $key]
          if {![dict exists $slacks(model) $key]} {
            puts "MODEL FAIL $corner $check $port: not in the model session"
            set failed 1
            continue
          }
          set model [dict get $slacks(model) $key]
          if {$netlist eq "none" && $model eq "none"} {
            lappend untimed $port
            continue
          }
          if {$netlist eq "none" || $model eq "none"} {
            puts "MODEL FAIL $corner $check $port: netlist $netlist, model $model"
            set failed 1
            continue
          }
          incr compared
          set difference [expr {abs($model - $netlist)}]
          set largest [expr {max($largest, $difference)}]
          foreach view {netlist model} {
            set value [set $view]
            if {$worst($view) eq "" || $value < $worst($view)} {
              set worst($view) $value
            }
          }
          if {$difference > $tolerance_ns} {
            if {[incr outside] <= 5} {
              puts [format "MODEL FAIL %s %s %s: netlist %.3f ns, model %.3f ns, %.3f ns apart" \
                $corner $check $port $netlist $model $difference]
            }
            set failed 1
          }
        }
        if {$compared == 0} {
          puts "MODEL FAIL $corner $check $group: no port path timed"
          set failed 1
          continue
        }
        if {$outside > 5} {
          puts "MODEL FAIL $corner $check $group: [expr {$outside - 5}] more ports outside the tolerance"
        }
        puts [format "%-6s %-13s %-6s %6d %12.3f %12.3f %11.3f" $corner $group $check $compared \
          $worst(netlist) $worst(model) $largest]
        if {[llength $untimed]} {
          puts "  untimed in both views: [join $untimed { }]"
        }
      }
    }
    foreach key [dict keys $slacks(model)] {
      if {![dict exists $slacks(netlist) $key]} {
        puts "MODEL FAIL $corner [lindex $key 1] [lindex $key 2]: not in the netlist session"
        set failed 1
      }
    }
  }
  puts "tolerance $tolerance_ns ns on every port"
  puts [expr {$failed ? "MODEL FAIL" : "MODEL PASS"}]
  exit $failed
}
set corner $::env(MODEL_CHECK_CORNER)
set view $::env(MODEL_CHECK_VIEW)

# DESIGN AND LIBRARIES
if {$view eq "netlist"} {
  read_liberty $platform_lib/sg13g2_stdcell_[dict get $cell_corner $corner].lib
  foreach sram $srams {
    read_liberty $sram_lib/${sram}_[dict get $sram_corner $corner].lib
  }
  read_verilog $views/$design.v
  link_design $design
} else {
  # The model is placed alone in a top of the same ports.
  read_liberty $views/${design}_$corner.lib
  set netlist [open $views/$design.v]
  set declarations {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} {
      break
    }
    if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range port]} {
      lappend declarations [list $direction $range $port]
    }
  }
  close $netlist
  set top $work/model_top_$corner.v
  set stream [open $top w]
  puts $stream "module ${design}_model ([join [lmap item $declarations {lindex $item 2}] {, }]);"
  foreach item $declarations {
    lassign $item direction range port
    puts $stream "  $direction $range $port;"
  }
  puts $stream "  $design block ([join [lmap item $declarations {format ".%s(%s)" [lindex $item 2] [lindex $item 2]}] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $top
  link_design ${design}_model
}

# CONSTRAINTS
# Clocks, derates, loads, mode and port budgets come from the hand-off SDC of the functional
# mode, read alike in both views, as the chip reads it. Its budgets count from reference pins
# inside the block, which the model does not have, so both views count them from the clock
# port instead.
set kept {create_clock set_clock_uncertainty set_propagated_clock set_timing_derate set_load
  set_case_analysis set_input_delay set_output_delay}
set sdc [open $views/$design.func.sdc]
set command ""
while {[gets $sdc line] >= 0} {
  append command [string trimright $line "\\"] " "
  if {[string index $line end] eq "\\" || ![info complete $command]} {
    continue
  }
  regexp {^\s*(\S*)} $command -> first
  if {$first in $kept} {
    regsub {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $command {} command
    if {[string match "*-reference_pin*" $command]} {
      error "reference pin left in: $command"
    }
    uplevel #0 $command
  }
  set command ""
}
close $sdc

# The parasitics come after the port loads, which OpenSTA would otherwise time wrongly.
if {$view eq "netlist"} {
  read_spef $views/${design}_$corner.spef
  report_parasitic_annotation
}

# PORT SLACKS
set table [open $work/${view}_$corner.tsv.part w]
foreach {group setting} $groups {
  lassign $setting clock direction patterns
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] ne $direction} {
      continue
    }
    set name [get_full_name $port]
    foreach {check side} {setup max hold min} {
      set found [expr {$direction eq "input" ? [list -from $port] : [list -to $port]}]
      set slack none
      foreach path [find_timing_paths {*}$found -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
        set other [get_property $path [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]]
        if {$other eq "" || [get_full_name $other] ne $clock} {
          continue
        }
        set value [get_property $path slack]
        if {$slack eq "none" || $value < $slack} {
          set slack $value
        }
      }
      puts $table [join [list $group $check $name $slack] "\t"]
    }
  }
}
close $table
file rename -force $work/${view}_$corner.tsv.part $work/${view}_$corner.tsv
