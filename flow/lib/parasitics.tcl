# SIGN-OFF PARASITICS
# The extraction rules are nominal, and sign-off reads their capacitance times 1.12 at slow
# and 0.88 at fast through the SPEF's C_UNIT. Every stage that repairs on routed wires reads
# its SPEF with the same factors (SIGNOFF_CAP_FACTORS): at nominal capacitance the route ECO
# read setup 0.47 ns better than sign-off on weak drivers into long wires.

proc scaled_spef {source target factor} {
  set input [open $source]
  set output [open $target w]
  set found 0
  while {!$found && [gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+PF} $line whole unit]} {
      set line "*C_UNIT [expr {$unit * $factor}] PF"
      set found 1
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  if {!$found} {
    utl::error FLW 1004 "No C_UNIT in $source."
  }
}

proc read_signoff_spef {source} {
  foreach {corner factor} $::env(SIGNOFF_CAP_FACTORS) {
    set target [file rootname $source]_$corner.spef
    scaled_spef $source $target $factor
    read_spef -corner $corner $target
  }
}
