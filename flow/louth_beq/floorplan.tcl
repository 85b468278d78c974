source $::env(FLOW_LIB_DIR)/units.tcl
source $::env(FLOW_LIB_DIR)/reserved_tracks.tcl
source $::env(FLOW_LIB_DIR)/checks.tcl
source $::env(FLOW_LIB_DIR)/channels.tcl

# ORFS sources this file inside a procedure.
global block core die
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

proc snap_down {value origin step} {
  return [expr {$origin + (($value - $origin) / $step) * $step}]
}

proc snap_up {value origin step} {
  return [snap_down [expr {$value + $step - 1}] $origin $step]
}

# TRACKS
# Metal1 to Metal5 follow the cells' grid, 0.48 um across and 0.42 um along
# the rows, so the Metal5 tracks sit at the LEF pitch from the die origin.
set rule [reserved_track_rule]
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] in {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    odb::dbTrackGrid_destroy $grid
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
if {[dict get $rule offset] != 0 || [dict get $rule pitch] != [um 0.42]} {
  utl::error FLW 941 "Metal5 pitch or offset in the LEF differ from the track grid."
}

# MACROS
proc find_macro {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 942 "Expected one macro matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

proc place_macro_at {inst x y orient} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

set row_height [um 3.78]
set strip [um 30]         ;# south and west strip for port registers and trunk
set channel [um 98]       ;# pin channel between a back-to-back capture pair
set soft_channel [um 120] ;# channel C, which every soft SRAM net enters from its west end
set halo [um 4]

set cap0 [find_macro *capture_mem0*]
set cap1 [find_macro *capture_mem1*]
set cap2 [find_macro *capture_mem2*]
set cap3 [find_macro *capture_mem3*]
set soft0 [find_macro *soft_mem0*]
set soft1 [find_macro *soft_mem1*]
set snap0 [find_macro *snapshot_mem0*]
set snap1 [find_macro *snapshot_mem1*]

set wide_height [[$cap0 getMaster] getHeight]
set wide_width [[$cap0 getMaster] getWidth]
set snap_height [[$snap0 getMaster] getHeight]
set snap_width [[$snap0 getMaster] getWidth]

# Capture column on the west edge, above the south strip. The space left
# over is split between the gap between the pairs, where the sample pins
# enter, and the gap under the snapshots, whose pins face down.
set core_height [expr {[$core yMax] - [$core yMin]}]
set spare [expr {$core_height - $strip - 4 * $wide_height - 2 * $channel - $snap_height}]
set gap [snap_down [expr {$spare / 2}] 0 $row_height]
if {$gap < [um 60]} {
  utl::error FLW 943 "Core is too short for the capture column: gap [to_um $gap] um."
}
set x [$core xMin]
set y [expr {[$core yMin] + $strip}]
place_macro_at $cap0 $x $y MX
set y [snap_up [expr {$y + $wide_height + $channel}] [$core yMin] $row_height]
place_macro_at $cap1 $x $y R0
set y [snap_up [expr {$y + $wide_height + $gap}] [$core yMin] $row_height]
place_macro_at $cap2 $x $y MX
set y [snap_up [expr {$y + $wide_height + $channel}] [$core yMin] $row_height]
place_macro_at $cap3 $x $y R0

# Snapshots flush with the north edge, over the capture column. The two stand two halos
# apart: placed flush, the kit's main deck marked M1.b and NW.b1 all along their shared
# edge, and the halos leave no row between them.
set y [expr {[$core yMax] - $snap_height}]
place_macro_at $snap0 [$core xMin] $y R0
place_macro_at $snap1 [expr {[$core xMin] + $snap_width + 2 * $halo}] $y R0

# Soft pair flush with the east edge, channel C at mid-height
set x [expr {[$core xMax] - $wide_width}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set y [snap_down [expr {$middle - $soft_channel / 2 - $wide_height}] [$core yMin] $row_height]
place_macro_at $soft0 $x $y MX
set y [snap_up [expr {$y + $wide_height + $soft_channel}] [$core yMin] $row_height]
place_macro_at $soft1 $x $y R0

# PIN EDGES ON THE GCELL GRID
# The SRAMs leave no free Metal4 (supply pins and obstructions cover all but about 7% of
# it) and no Metal3, so the global router gets Metal4 blocked over each of them. Each pin
# edge is moved up (down at the core's top) to lie 1 um inside a gcell edge (7.2 um
# from the origin), so that the gcell that holds the pins lies almost wholly outside the
# macro and keeps its capacity.
set gcell [um 7.2]
set pin_inset [um 1]
foreach inst [list $cap0 $cap1 $cap2 $cap3 $snap0 $snap1 $soft0 $soft1] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set edge [$box yMax]
    set target $pin_inset
  } else {
    set edge [$box yMin]
    set target [expr {$gcell - $pin_inset}]
  }
  set shift [expr {(($target - $edge % $gcell) % $gcell + $gcell) % $gcell}]
  if {[$box yMax] + $shift > [$core yMax]} {
    set shift [expr {$shift - $gcell}]
  }
  place_macro_at $inst [$box xMin] [expr {[$box yMin] + $shift}] [$inst getOrient]
}

# Rows narrower than 80 um are dropped, since such a row could fall between
# two straps of one supply, which are 75.6 um apart.
cut_rows -halo_width_x [to_um $halo] -halo_width_y [to_um $halo] -row_min_width 80
check_macros

# PINS
proc bus_bits {pattern} {
  set names {}
  foreach term [$::block getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  return [lsort -dictionary $names]
}

# Spread pins evenly over a stretch of one edge, on that layer's tracks.
proc spread_pins {names edge from to} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  if {$edge in {west east}} {
    set layer Metal3
    set step [um 0.42]
    set size {0.72 0.2}
  } else {
    set layer Metal2
    set step [um 0.48]
    set size {0.2 0.72}
  }
  set pitch [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {int($from + ($index + 0.5) * $pitch) / $step * $step}]
    switch $edge {
      west  { set location [list [$::die xMin] $along] }
      east  { set location [list [$::die xMax] $along] }
      south { set location [list $along [$::die yMin]] }
      north { set location [list $along [$::die yMax]] }
    }
    set location [lmap value $location { to_um $value }]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set samp_pins [concat samp_valid samp_ready [bus_bits samp_data*]]
spread_pins $samp_pins west [expr {[[$cap1 getBBox] yMax] + $halo}] [expr {[[$cap2 getBBox] yMin] - $halo}]

set soft_pins [concat soft_valid soft_ready soft_last [bus_bits soft_data*]]
spread_pins $soft_pins east [[$soft0 getBBox] yMax] [[$soft1 getBBox] yMin]

set ahb_inputs [concat ahb_hsel [bus_bits ahb_haddr*] [bus_bits ahb_htrans*] ahb_hwrite \
  [bus_bits ahb_hsize*] ahb_hready [bus_bits ahb_hwdata*]]
set ahb_outputs [concat ahb_hreadyout ahb_hresp [bus_bits ahb_hrdata*] irq]
set north_from [expr {[[$snap1 getBBox] xMax] + [um 20]}]
set north_to [expr {[[$soft0 getBBox] xMin] - [um 20]}]
spread_pins [concat $ahb_inputs hclk hresetn $ahb_outputs] north $north_from $north_to

# The clock enters at the south-west corner, with the core reset beside it.
set corner [expr {[$core xMin] + [um 10]}]
spread_pins {clk rst_n} south $corner [expr {$corner + [um 20]}]
set test_pins [concat scan_en test_mode [bus_bits scan_in*] [bus_bits scan_out*]]
spread_pins $test_pins south [expr {$corner + [um 40]}] [expr {$corner + [um 400]}]

# FIRM (DEF FIXED) pins are kept by the pin placer that ORFS runs after global placement.
set unplaced {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    if {[$pin getPlacementStatus] eq "NONE"} {
      lappend unplaced [$term getName]
    }
    $pin setPlacementStatus FIRM
  }
}
if {[llength $unplaced]} {
  utl::error FLW 944 "Pins without a place: $unplaced"
}

# PORT STRIP
# A partial blockage, not a fence: the registers next to the pins may sit in
# it, while the bulk of the logic stays out and leaves room for the clock
# trunk repeaters, which would join no fence group.
set strip_um [to_um $strip]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { to_um $value }] \
  core_x1 core_y1 core_x2 core_y2
create_blockage -region [list $core_x1 $core_y1 $core_x2 [expr {$core_y1 + $strip_um}]] -max_density 25
create_blockage -region [list $core_x1 [expr {$core_y1 + $strip_um}] [expr {$core_x1 + $strip_um}] $core_y2] -max_density 25

# CHANNELS
add_channel_blockages

# CONSTRAINTS
check_constraints $::env(REPORTS_DIR)/floorplan_check_setup.rpt
