# CHANNEL BLOCKAGES
# Partial placement blockages over the SRAM channels, for global placement only. Without
# them the placer fills the capture column's pin channels and gaps with core logic, and
# nets then cross the SRAMs north to south, where no allowed layer runs that way (global
# route overflowed by 3,056; runs/route.rst). They are deleted ahead of detailed
# placement, since legalizing against them moves every cell left inside them.
#
# Each entry: macro pattern pairs bounding the channel, and the density limit in percent.
# The port-strip blockages of the floorplan (25%) are not among these. The west strip's
# is deleted ahead of global placement, the south strip's by the clock stage.

proc channel_macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 945 "No macro matches $pattern for the channel blockages."
}

# Boxes in database units, each {x1 y1 x2 y2 density}.
proc channel_boxes {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [um 4]
  set boxes {}
  # Capture column: the two pin channels, the gap between the pairs and the gap under the
  # snapshots, as wide as the column and its halo.
  set column [channel_macro *capture_mem0*]
  set x1 [$column xMin]
  set x2 [expr {[$column xMax] + $halo}]
  foreach {low high} {*capture_mem0* *capture_mem1* *capture_mem1* *capture_mem2*
                      *capture_mem2* *capture_mem3* *capture_mem3* *snapshot_mem0*} {
    lappend boxes [list $x1 [[channel_macro $low] yMax] $x2 [[channel_macro $high] yMin] 20]
  }
  # Soft pair: channel C between them at 40%, the white space south of soft_mem0 and
  # north of soft_mem1 at 25%.
  set soft0 [channel_macro *soft_mem0*]
  set soft1 [channel_macro *soft_mem1*]
  set x1 [expr {[$soft0 xMin] - $halo}]
  set x2 [$soft0 xMax]
  lappend boxes [list $x1 [$soft0 yMax] $x2 [$soft1 yMin] 40]
  lappend boxes [list $x1 [$core yMin] $x2 [expr {[$soft0 yMin] - $halo}] 25]
  lappend boxes [list $x1 [expr {[$soft1 yMax] + $halo}] $x2 [$core yMax] 25]
  return $boxes
}

proc add_channel_blockages {} {
  foreach box [channel_boxes] {
    lassign $box x1 y1 x2 y2 density
    create_blockage -region [lmap value [list $x1 $y1 $x2 $y2] { to_um $value }] -max_density $density
  }
  utl::info FLW 946 "[llength [channel_boxes]] channel blockages for global placement."
}

# Deletes the blockages whose box and limit match a channel entry, and no other.
proc remove_channel_blockages {} {
  set wanted [channel_boxes]
  set removed 0
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [expr {int(round([$blockage getMaxDensity]))}]]
    if {$key in $wanted} {
      odb::dbBlockage_destroy $blockage
      incr removed
    }
  }
  if {$removed != [llength $wanted]} {
    utl::error FLW 947 "Found $removed of [llength $wanted] channel blockages to delete."
  }
  utl::info FLW 948 "$removed channel blockages deleted ahead of detailed placement."
}

# PORT STRIP
# Box of the floorplan's strip blockage on one side, in database units.
proc strip_box {side} {
  set core [[ord::get_db_block] getCoreArea]
  set strip [um 30]
  switch $side {
    south { return [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $strip}]] }
    west { return [list [$core xMin] [expr {[$core yMin] + $strip}] [expr {[$core xMin] + $strip}] [$core yMax]] }
  }
  utl::error FLW 949 "No port strip on side $side."
}

proc remove_strip_blockage {side} {
  set wanted [strip_box $side]
  set found {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $wanted} {
      lappend found $blockage
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 950 "Found [llength $found] blockages over the $side strip, expected one."
  }
  odb::dbBlockage_destroy [lindex $found 0]
  utl::info FLW 954 "Blockage over the $side strip deleted."
}
