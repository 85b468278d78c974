# SCAN FLOPS
# The flops are swapped here, ahead of the grid: scan_replace fails on this
# kit once the grid exists.
set flops_before [llength [get_cells -quiet -filter "ref_name =~ sg13g2_df*"]]
scan_replace
set remaining [get_cells -quiet -filter "ref_name =~ sg13g2_df*"]
if {[llength $remaining]} {
  utl::error FLW 951 "[llength $remaining] flops have no scan twin, for example [get_full_name [lindex $remaining 0]]."
}
utl::info FLW 952 "Swapped $flops_before flops for scan flops."

# Until the chains are stitched by placement, every scan flop shifts its own
# output and takes scan_en, so no scan pin floats and each is timed.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set looped 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  set scan_select [$inst findITerm SCE]
  if {$scan_data eq "NULL" || $scan_select eq "NULL"
      || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  $scan_select connect $scan_enable
  set output [$inst findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    set output [$inst findITerm Q_N]
  }
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    $scan_data connect [$output getNet]
  } else {
    $scan_data connect $scan_enable
  }
  incr looped
}
utl::info FLW 953 "Scan inputs of $looped flops held until stitching."
