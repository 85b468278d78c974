# PLACEMENT PADDING

# Masters with five or more signal pins, read from the loaded cell LEF.
proc padded_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isCore]} {
        continue
      }
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals >= 5} {
        lappend names [$master getName]
      }
    }
  }
  return [lsort $names]
}

# Call ahead of every legalization: the padding is not kept in the database.
proc apply_padding {} {
  set masters [padded_masters]
  set_placement_padding -masters $masters -left 1 -right 1
  utl::info FLW 902 "One site of padding on [llength $masters] masters."
}
