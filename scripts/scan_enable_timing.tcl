# SETTINGS
set root [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set corners {slow fast}
set cell_corner [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
set sram_corner [dict create slow slow_1p08V_125C fast fast_1p32V_m55C]
set check [dict create slow max fast min]
set check_name [dict create max setup min hold]

foreach name {SCAN_ENABLE_DB SCAN_ENABLE_SPEF} {
  if {![info exists ::env($name)]} {
    puts "SCAN ENABLE ERROR: set $name"
    exit 2
  }
}
set sdc_file [expr {[info exists ::env(SCAN_ENABLE_SDC)] ? $::env(SCAN_ENABLE_SDC) : "$root/flow/constraints/louth_beq.shift.sdc"}]

# ONE SESSION PER CORNER
# Several corners in one session mix their delays, so each corner gets its own openroad.
if {![info exists ::env(SCAN_ENABLE_CORNER)]} {
  set failed 0
  foreach corner $corners {
    set ::env(SCAN_ENABLE_CORNER) $corner
    set status [catch {exec -ignorestderr openroad -exit -no_init -no_splash -threads 4 [info script] 2>@1} output]
    foreach line [split $output "\n"] {
      if {[regexp {^(FIGURE|SCAN ENABLE|corner|worst|  )} $line]} {
        puts $line
      }
    }
    if {$status} {
      set failed 1
    }
  }
  puts [expr {$failed ? "SCAN ENABLE FAIL" : "SCAN ENABLE PASS"}]
  exit $failed
}
set corner $::env(SCAN_ENABLE_CORNER)
set kind [dict get $check $corner]

# DESIGN, CONSTRAINTS AND PARASITICS
read_db $::env(SCAN_ENABLE_DB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corner $corner].lib
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_[dict get $sram_corner $corner].lib
}
set ::clock_tree_built 1
read_sdc $sdc_file
set spef ""
foreach item $::env(SCAN_ENABLE_SPEF) {
  if {[regexp {^(\w+)=(.*)$} $item -> name path] && $name eq $corner} {
    set spef $path
  }
}
if {$spef eq "" || ![file exists $spef]} {
  puts "SCAN ENABLE ERROR: no SPEF for the $corner corner in '$::env(SCAN_ENABLE_SPEF)'"
  exit 2
}
read_spef $spef
puts "corner $corner: $sdc_file, parasitics from $spef"

# SCAN-ENABLE PINS
# Every scan flop and clock gate takes scan_en at SCE, through the buffer tree alone.
set enable_pins [get_pins -quiet -hierarchical -filter "lib_pin_name == SCE"]
set reached [dict create]
set block [ord::get_db_block]
set nets [list [[$block findBTerm scan_en] getNet]]
set seen [dict create]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCE"} {
      dict set reached "[$inst getName]/SCE" 1
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
set flops 0
set gates 0
set outside {}
foreach pin $enable_pins {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![dict exists $reached "[$inst getName]/SCE"]} {
    lappend outside [get_full_name $pin]
  }
  if {[string match "sg13g2_*lgcp*" [[$inst getMaster] getName]]} {
    incr gates
  } else {
    incr flops
  }
}
puts "FIGURE scan_enable_pins_$corner [llength $enable_pins]"
puts "corner $corner: $flops scan flops and $gates clock gates take SCE"
if {![llength $enable_pins]} {
  puts "SCAN ENABLE ERROR: no SCE pin found"
  exit 1
}
if {[llength $outside]} {
  puts "SCAN ENABLE ERROR: [llength $outside] SCE pins are not driven from scan_en, for example [lindex $outside 0]"
  exit 1
}

# SLACK AT EVERY PIN
# Setup at the slow corner and hold at the fast one. A pin that no check reaches has an
# infinite slack, which means scan_en is not timed there (held by case analysis, say).
set untimed {}
set worst 1e30
set worst_pin ""
foreach pin $enable_pins {
  set slack [get_property $pin slack_$kind]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    lappend untimed [get_full_name $pin]
    continue
  }
  if {$slack < $worst} {
    set worst $slack
    set worst_pin [get_full_name $pin]
  }
}
set name [dict get $check_name $kind]
if {[llength $untimed]} {
  puts "SCAN ENABLE ERROR: $name of [llength $untimed] of [llength $enable_pins] SCE pins is not timed from scan_en, for example [lindex $untimed 0]"
  exit 1
}
puts "FIGURE scan_enable_${name}_slack_ns [format %.3f $worst]"
puts "worst $name slack at $corner: [format %.3f $worst] ns at $worst_pin"
report_checks -path_delay $kind -from [get_ports scan_en] -to [get_pins $worst_pin] -format full -digits 3 > /dev/stdout
if {$worst < 0} {
  puts "SCAN ENABLE ERROR: $name violated from scan_en to $worst_pin"
  exit 1
}
