# Cell area over core area, with fill, decaps and spacers left out and taps and macros counted

proc core_utilization {block} {
  set dbu [$block getDbUnitsPerMicron]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core [$block getCoreArea]
  if {[$core dx] <= 0 || [$core dy] <= 0} {
    error "[$block getName] has no core area"
  }
  return [expr {$used / (double([$core dx]) * [$core dy] / $dbu / $dbu)}]
}
