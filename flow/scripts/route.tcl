# Routing

# Start again at detailed routing with START_AT=drt
set restart [expr {[info exists ::env(START_AT)] && $::env(START_AT) eq "drt"}]
set input_db [expr {$restart ? "6_1_grt.odb" : "5_cts.odb"}]
set ::clock_tree_built 1
source flow/scripts/load.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_wire_rc -clock -layer M5
file mkdir $results/reports

# Keep scan_en and test_mode out of setup repair, as after the tree
set_false_path -setup -from [get_ports {scan_en test_mode}]

# Write the figures of one stage
proc write_route_report {stage figures} {
  global level results
  set report [open $results/reports/$stage.json w]
  puts $report "{"
  puts $report "  \"level\": \"$level\","
  puts $report "  \"stage\": \"$stage\","
  set lines {}
  dict for {key value} $figures {
    lappend lines "  \"$key\": $value"
  }
  puts $report [join $lines ",\n"]
  puts $report "}"
  close $report
}

# Give the worst setup and hold slack at each corner
proc corner_slacks {} {
  global corners
  set figures {}
  foreach name $corners {
    foreach {side key} {max setup min hold} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $name -group_path_count 1 -sort_by_slack] 0]
      set slack [expr {$path eq "" ? 0.0 : [get_property $path slack]}]
      dict set figures ${key}_slack_${name}_ps [format %.1f $slack]
    }
  }
  dict set figures tns_ps [format %.1f [sta::total_negative_slack -max]]
  return $figures
}

if {!$restart} {
  # Route globally
  # Each layer keeps a quarter of its capacity back for the detailed router. An overflow stops the
  # run, and the congestion report holds the overflowed cells.
  set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
  pin_access
  set congestion_report $results/reports/6_1_grt_congestion.rpt
  if {[catch {global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose} message]} {
    write_db $results/6_1_grt-failed.odb
    utl::error FLW 70 "Global routing overflows ($message). Overflowed cells are in $congestion_report,\
      and the database is in $results/6_1_grt-failed.odb."
  }

  # Time on the global routes
  estimate_parasitics -global_routing
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  set before [corner_slacks]
  utl::info FLW 71 "6_1_grt before repair: $before"

  # Balance the clock through the hierarchy, where the level has a script for it
  if {[file exists flow/$level/route/clock_balance.tcl]} {
    source flow/$level/route/clock_balance.tcl
  }

  # Repair what the routes show, then route the moved nets again
  # Setup is repaired first, then hold at both corners with the same margin and delay cells as
  # after the tree. Setup gets a margin too, because the extracted slack of the routed tile came
  # out up to 13 ps below the global-route estimate. Legalizing the new cells and rerouting the
  # moved nets can cost a few picoseconds, so a round repeats while either slack is negative.
  # The top takes 25 ps of hold, as after its tree (see cts.tcl).
  set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : ($level eq "giau_gre" ? 25 : 10)}]
  set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 20}]
  # Repair slew with a 10% margin, since sign-off's extraction reads a long net's far loads above
  # this estimate: the gather's net2701 read 305 ps here and 335 ps at sign-off (limit 320 ps).
  repair_design -max_wire_length 120 -slew_margin 10
  for {set round 0} {$round < 3} {incr round} {
    repair_timing -setup -setup_margin $setup_margin -skip_vt_swap -skip_crit_vt_swap -repair_tns 100
    unset_dont_use [get_lib_cells HB*_ASAP7_75t_R]
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
    set_dont_use [get_lib_cells HB*_ASAP7_75t_R]
    global_route -start_incremental
    detailed_placement
    check_placement -verbose
    if {[catch {global_route -end_incremental -congestion_report_file $congestion_report} message]} {
      # Route every net again, since the incremental router runs no congestion iterations
      utl::warn FLW 78 "Incremental routing after repair round $round overflows ($message). Routing every net again."
      if {[catch {global_route -congestion_iterations 100 -congestion_report_file $congestion_report} message]} {
        write_db $results/6_1_grt-failed.odb
        utl::error FLW 72 "Global routing overflows after repair ($message). See $congestion_report."
      }
    }
    estimate_parasitics -global_routing
    utl::info FLW 77 "6_1_grt repair round $round: [corner_slacks]"
    if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0} {
      break
    }
  }

  # Report and write the global route
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  report_checks -path_delay max -fields {slew capacitance fanout}
  report_checks -path_delay min -fields {slew capacitance fanout}
  report_design_area
  set figures [corner_slacks]
  dict set figures overflow 0
  write_route_report 6_1_grt $figures
  utl::info FLW 73 "6_1_grt: $figures"
  write_guides $results/route.guide
  write_db $results/6_1_grt.odb
  if {[info exists ::env(STOP_AFTER)] && $::env(STOP_AFTER) eq "grt"} {
    exit
  }
}

# Route in detail
set drc_report $results/reports/6_route_drc.rpt
detailed_route -output_drc $drc_report -output_maze $results/reports/maze.log -drc_report_iter_step 10 -verbose 1

# Count what the router left
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $file
}

# Check antennas
# ASAP7's technology LEF has no antenna rules, so this stays clean unless that changes.
set antenna_nets [check_antennas -report_file $results/reports/6_route_antennas.log]

# Report and write
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  utl::warn FLW 74 "$unrouted nets have no detailed route."
}
report_design_area
report_wire_length -summary -detailed_route
set figures [dict create drc $violations antenna_nets $antenna_nets unrouted_nets $unrouted]
write_route_report 6_route $figures
write_db $results/6_route.odb

# Pass on what the router left
# The stages after this one carry the count, and sign-off's DRC judges the layout, so a violation
# left here stays visible without stopping the run short of a GDS.
if {$violations > 0} {
  utl::warn FLW 75 "Detailed routing left $violations violations, listed in $drc_report."
}
utl::info FLW 76 "6_route: $violations routing violations, $antenna_nets antenna violations."
