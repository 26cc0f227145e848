# Abstract and timing views

set input_db [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "4_place.odb"}]
set views $::env(RESULTS)/views
file mkdir $views

# Write the abstract, then one timing model per corner
# write_timing_model gives every view the slow clock-to-output when several corners are loaded,
# so each corner runs in a session of its own.
if {![info exists ::env(VIEW_CORNER)]} {
  set ::env(CORNERS) SS
  source flow/scripts/load.tcl
  write_abstract_lef -bloat_occupied_layers $views/$level.lef

  # Drop the port drivers from the constraints
  # A model counts the driving cell into every arc, which the parent then counts again.
  set original [open $sdc_file]
  set filtered [open $views/$level.sdc w]
  foreach line [split [read $original] "\n"] {
    if {![string match "*set_driving_cell*" $line]} {
      puts $filtered $line
    }
  }
  close $original
  close $filtered

  foreach corner {SS TT FF} {
    exec env VIEW_CORNER=$corner CORNERS=$corner FLOW_SDC=$views/$level.sdc \
      openroad -threads [thread_count] -exit -no_init [info script] >@ stdout 2>@ stderr
  }
  exit
}

source flow/scripts/load.tcl
estimate_parasitics -placement
if {![string match 4_* $input_db]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$::env(VIEW_CORNER) $views/${level}_$::env(VIEW_CORNER).lib
