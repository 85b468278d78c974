# FLOW CHECKS
# Each check stops the stage with an error, and so stops make.

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set errors 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      utl::warn FLW 911 "Macro $name is [$inst getPlacementStatus], not fixed."
      incr errors
    }
    if {[$inst getOrient] ni {R0 MX}} {
      utl::warn FLW 912 "Macro $name has orientation [$inst getOrient]."
      incr errors
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      utl::warn FLW 913 "Macro $name is off the manufacturing grid."
      incr errors
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::warn FLW 914 "Macro $name lies outside the core."
      incr errors
    }
    foreach other $macros {
      if {$other eq $inst} {
        break
      }
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
          && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        utl::warn FLW 915 "Macros $name and [$other getName] overlap."
        incr errors
      }
    }
  }
  if {[llength $macros] != 8} {
    utl::warn FLW 916 "Found [llength $macros] macros, expected 8."
    incr errors
  }
  if {$errors} {
    utl::error FLW 917 "$errors macro placement errors."
  }
  utl::info FLW 918 "[llength $macros] macros are legal."
}

proc check_supplies {} {
  set block [ord::get_db_block]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 921 "Supply net $net_name is missing."
    }
    check_power_grid -net $net_name \
      -error_file $::env(REPORTS_DIR)/power_grid_$net_name.rpt
  }
  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr floating
        if {$floating <= 10} {
          utl::warn FLW 922 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net."
        }
      }
    }
  }
  if {$floating} {
    utl::error FLW 923 "$floating supply pins are not connected."
  }
  utl::info FLW 924 "VDD and VSS reach every supply pin."
}

# Unconstrained endpoints, unclocked registers, loops and broken generated
# clocks stop the flow. Missing port delays are only reported, since an
# asynchronous port may carry a bound of another kind.
proc check_constraints {report} {
  check_setup -verbose > $report
  sta::with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  }
  if {[regexp -line {^Warning: There (is|are) \d+} $text]} {
    puts $text
    utl::error FLW 931 "check_setup found problems, see $report."
  }
  utl::info FLW 932 "No unconstrained endpoint, unclocked register or loop."
}
