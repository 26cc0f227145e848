# Placement

set input_db 3_pdn.odb
source flow/scripts/load.tcl
set block [ord::get_db_block]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
file mkdir $results/reports

# Write the figures that the floorplan check reads
proc write_place_report {stage} {
  global level results block top_routing_layer
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set macro_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  set supply_layers {}
  foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
  set worst [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]

  # Judge the functional paths apart from scan_en and test_mode
  # Both are free in the flow constraints but switch only in test, at the shift clock.
  set starts [all_registers -clock_pins]
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode}} {
      lappend starts $port
    }
  }
  set path [lindex [find_timing_paths -from $starts -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set functional [get_property $path slack]
  set report [open $results/reports/$stage.json w]
  puts $report "{"
  puts $report "  \"level\": \"$level\","
  puts $report "  \"stage\": \"$stage\","
  puts $report "  \"core_area_um2\": [format %.1f $core_area],"
  puts $report "  \"macro_area_um2\": [format %.1f $macro_area],"
  puts $report "  \"cell_area_um2\": [format %.1f $cell_area],"
  puts $report "  \"utilization_pct\": [format %.2f $utilization],"
  puts $report "  \"max_routing_layer\": \"[[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]\","
  puts $report "  \"supply_pin_layers\": \"[lsort -unique $supply_layers]\","
  puts $report "  \"worst_setup_slack_ps\": [format %.1f $worst],"
  puts $report "  \"worst_functional_setup_slack_ps\": [format %.1f $functional],"
  puts $report "  \"total_negative_slack_ps\": [format %.1f $tns]"
  puts $report "}"
  close $report
  utl::info FLW 40 "$stage: utilization [format %.1f $utilization]%, worst setup slack [format %.1f $worst] ps\
    ([format %.1f $functional] ps without scan_en and test_mode), TNS [format %.1f $tns] ps."
}

# Place globally
# Partitions sit near 52 to 54% utilization, so a target density a little above that spreads
# cells evenly and leaves room for repair.
set density [expr {$level eq "giau_gre" ? 0.55 : 0.62}]
estimate_parasitics -placement
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1

# Stitch the scan chains
source flow/scripts/scan_stitch.tcl

# Buffer the ports
buffer_ports
estimate_parasitics -placement
write_place_report 4_1_gpl
write_db $results/4_1_gpl.odb
write_def $results/4_1_gpl.def
if {[info exists ::env(STOP_AFTER)] && $::env(STOP_AFTER) eq "gpl"} {
  exit
}

# Repair slew, capacitance and fanout
repair_design

# Repair setup by sizing and buffering
# Threshold swaps are left out, because SLVT cells are capped at 32% of the cells.
repair_timing -setup -skip_vt_swap -skip_crit_vt_swap -repair_tns 100

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report and write
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew capacitance fanout}
report_design_area
write_place_report 4_place
write_db $results/4_place.odb
write_def $results/4_place.def

# Draw the placement
set lefs [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef]
foreach ram $rams {
  lappend lefs $platform_dir/lef/$ram.lef
}
if {$level eq "giau_gre"} {
  foreach partition $partitions {
    lappend lefs [file dirname $results]/$partition/views/$partition.lef
  }
}
exec klayout -zz -rd def_file=$results/4_place.def -rd lefs=[join $lefs :] -rd png=$results/4_place.png \
  -r flow/scripts/picture.py >@ stdout
