# Reduce tile floorplan

set width 98.064
set height 91.26
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0.432 0.27 [expr {$width - 0.432}] [expr {$height - 0.27}]] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set macro_halo 1.0

# Place the accumulator banks
# Banks stand flush with the west and south edges in two facing pairs, bank 0 and 2 mirrored, so
# each pair's pins face a lane channel. Banks 1 and 2 stand back to back without a gap.
set bank_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x128] getWidth]]
set channel 10.0
set left 0.432
set bank_x [list $left [expr {$left + $bank_width + $channel}] [expr {$left + 2 * $bank_width + $channel}] \
  [expr {$left + 3 * $bank_width + 2 * $channel}]]
set bank_orient {MY R0 MY R0}
set banks [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeram_256x128"] {get_full_name $cell}]]
if {[llength $banks] != 4} {
  utl::error FLW 10 "Expected 4 banks, found [llength $banks]."
}
foreach bank $banks x $bank_x orient $bank_orient {
  place_macro -macro_name $bank -location [list $x 0.288] -orientation $orient
}

# Place the pins on the east edge
# Commands and eviction results of each lane sit together, with clock, reset and scan in the middle.
set lane_pins {}
for {set lane 0} {$lane < 4} {incr lane} {
  set low [expr {16 * $lane}]
  for {set bit $low} {$bit < $low + 16} {incr bit} {
    lappend lane_pins "in_data\[$bit\]" "ev_data\[$bit\]"
  }
}
set control_pins [port_bits {in_valid in_evict in_first in_slot in_bank in_weight ev_valid}]
set test_pins [port_bits {clk rst_n scan_en test_mode scan_in scan_out}]
set pins [concat [lrange $lane_pins 0 63] $control_pins $test_pins [lrange $lane_pins 64 end]]
place_edge_pins $pins east {M4} 2.0 [expr {$height - 2.0}]
