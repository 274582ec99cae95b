# Round snapshots of laypnr

# Keep the design of a repair round
proc route_round_save {name} {
  save_snapshot -replace $name
}

# Go back to a kept round
proc route_round_restore {name} {
  restore_snapshot $name
}
