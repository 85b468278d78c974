# DATABASE UNITS

proc um {value} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [expr {int(round($value * $dbu))}]
}

proc to_um {value} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [expr {double($value) / $dbu}]
}
