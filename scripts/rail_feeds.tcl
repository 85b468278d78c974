source [file dirname [info script]]/../flow/lib/units.tcl
source [file dirname [info script]]/../flow/lib/rail_stacks.tcl
read_db $::env(RAIL_FEEDS_DB)
check_rail_feeds
puts "RAIL FEEDS PASS"
