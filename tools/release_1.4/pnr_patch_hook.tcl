# Wiring check of laypnr

# Count opens, dead ends and rings in the routed wiring
proc patch_wiring_faults {} {
  return [check_wiring]
}
