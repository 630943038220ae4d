# Stage set-up

# Read the previous stage's database with its timing views and constraints.
proc open_stage {database} {
  source $::env(PLATFORM_TCL)
  source flow/scripts/icg_liberty.tcl
  foreach lib $::env(LIB_FILES) {
    read_liberty [icg_timed_liberty $lib $::env(OBJECTS_DIR)/liberty]
  }
  read_db $::env(RESULTS_DIR)/$database
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
  puts "Stage input: $database"
}

# Round a length in microns up to a multiple of a pitch.
proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# Round a length in microns down to a multiple of a pitch.
proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}
