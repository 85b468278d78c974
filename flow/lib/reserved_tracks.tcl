# RESERVED METAL5 TRACKS

# Every fourth Metal5 track, counted from the die origin, belongs to the chip.
# Tracks, blockages, grid shapes and the rule report all take their numbers
# from this query of the technology LEF (distances in database units).
proc reserved_track_rule {} {
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer Metal5]
  set pitch [$layer getPitch]
  set width [$layer getWidth]
  set long_run [expr {10 * [$tech getDbUnitsPerMicron]}]
  return [dict create \
    layer Metal5 \
    dbu [$tech getDbUnitsPerMicron] \
    pitch $pitch \
    offset [$layer getOffset] \
    period [expr {4 * $pitch}] \
    width $width \
    keepout [reserved_keepout_for $layer $width 0] \
    keepout_wide [reserved_keepout_for $layer $long_run $long_run]]
}

# Distance that a Metal5 shape of this width and run length must keep from a
# reserved centreline, which is half the chip's wire plus the LEF spacing.
proc reserved_keepout_for {layer shape_width run_length} {
  set wire_width [$layer getWidth]
  set spacing [$layer findV55Spacing [expr {max($shape_width, $wire_width)}] $run_length]
  return [expr {$wire_width / 2 + $spacing}]
}

proc reserved_keepout {rule shape_width run_length} {
  set layer [[[ord::get_db] getTech] findLayer [dict get $rule layer]]
  return [reserved_keepout_for $layer $shape_width $run_length]
}

proc reserved_centres {rule y_low y_high} {
  set period [dict get $rule period]
  set offset [dict get $rule offset]
  set first [expr {int(ceil(double($y_low - $offset) / $period))}]
  set centres {}
  for {set y [expr {$offset + $first * $period}]} {$y <= $y_high} {incr y $period} {
    lappend centres $y
  }
  return $centres
}

# Centre of the free band between two reserved tracks, nearest to y.
proc reserved_midway {rule y} {
  set period [dict get $rule period]
  set offset [dict get $rule offset]
  set half [expr {$period / 2}]
  set index [expr {int(floor(double($y - $offset - $half) / $period + 0.5))}]
  return [expr {$offset + $half + $index * $period}]
}

# Each reserved track is blocked as the chip's own wire. The router adds the
# LEF spacing to it, which gives exactly the keep-out of the rule. A blockage
# as wide as the keep-out band would be spaced again, and would cost two of
# the three free tracks in every period.
proc block_reserved_tracks {} {
  set rule [reserved_track_rule]
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer [dict get $rule layer]]
  set die [$block getDieArea]
  set half [expr {[dict get $rule width] / 2}]
  set count 0
  foreach y [reserved_centres $rule [$die yMin] [$die yMax]] {
    set low [expr {max($y - $half, [$die yMin])}]
    set high [expr {min($y + $half, [$die yMax])}]
    odb::dbObstruction_create $block $layer [$die xMin] $low [$die xMax] $high
    incr count
  }
  utl::info FLW 901 "Blocked $count reserved Metal5 tracks."
}
