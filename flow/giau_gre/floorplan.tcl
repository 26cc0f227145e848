# Top floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# Derive the outline from the partitions
# Partitions are aligned to 0.432 um, a common multiple of the site and of the M3 and M5 track
# pitches, so their pins land on the top's tracks.
# Round the channels down, never up, since no top channel may be wider than 12 um.
proc snap {value} {
  expr {floor($value / 0.432 + 1e-6) * 0.432}
}
set band 12.0
set west_channel 10.0
set channel 12.0
set tile_width [ord::dbu_to_microns [[$db findMaster gre_tile] getWidth]]
set tile_height [ord::dbu_to_microns [[$db findMaster gre_tile] getHeight]]
set gather_width [ord::dbu_to_microns [[$db findMaster gre_gather] getWidth]]
set gather_height [ord::dbu_to_microns [[$db findMaster gre_gather] getHeight]]
set west_x [snap $west_channel]
set gather_x [snap [expr {$west_x + $tile_width + $channel}]]
set east_x [snap [expr {$gather_x + $gather_width + $channel}]]
set width [expr {$east_x + $tile_width}]
set height [expr {$band + 2 * $tile_height + $channel}]
# Keep the north row on the M4 track pitch, or the tiles' M4 clock pins get no access point.
set north_y [expr {floor(($band + $tile_height + $channel) / 0.048 + 1e-6) * 0.048}]
set gather_y [expr {floor(($height - $gather_height) / 0.048) * 0.048}]
utl::info FLW 50 "Die [format %.3f $width] x [format %.3f $height] um, top region [format %.3f $gather_width]\
  x [format %.3f [expr {$gather_y - $channel - $band}]] um."

# Keep the core off the south and west edges
# The M7 straps stop 1 um short of the pins on those edges.
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 1.08 1.08 [expr {$width - 0.216}] [expr {$height - 0.27}]] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set macro_halo 1.0

# Place the partitions
# Tiles 0 and 1 stand in the west column with their pins facing east, tiles 2 and 3 are mirrored
# in the east column, and the gather sits on top of the centre column with its pins facing south.
proc place_block {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 51 "Partition $name not found."
  }
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}
place_block u_tile0 $west_x $band R0
place_block u_tile1 $west_x $north_y R0
place_block u_tile2 $east_x $band MY
place_block u_tile3 $east_x $north_y MY
place_block u_gather $gather_x $gather_y R0

# Place the write queue
# It stands on the band in the west corner of the top region, mirrored so its pins face the evictor.
set write_queue [get_full_name [get_cells -filter "ref_name == fakeram7_64x256"]]
place_macro -macro_name $write_queue -location [list $gather_x $band] -orientation MY

# Place the AXI4 pins on the south edge
source flow/pins/pin_order.tcl
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
set third [expr {$width / 3.0}]
set low 1.0
foreach groups $south_thirds($revision) {
  set pins {}
  foreach group $groups {
    foreach field [dict get $axi_fields $group] {
      lappend pins {*}[port_bits m_axi_$field]
    }
  }
  place_edge_pins $pins south {M5 M7} $low [expr {$low + $third - 2.0}]
  set low [expr {$low + $third}]
}

# Place the command port, clocks, resets and scan on the west edge
set pins [port_bits {scan_in scan_out scan_en test_mode rst_n clk fab_clk fab_rst_n
  cmd_valid cmd_ready cmd_data rsp_valid rsp_ready rsp_data}]
place_edge_pins $pins west {M4 M6} [expr {$band + 1.0}] [expr {$height - 1.0}]

# Gather the W, AR and AW port registers in the middle of the band
# They stand below the top region in both revisions, so the second revision only rewires their
# pin side. The band must stay under 40% density to leave room for its repeaters, which the
# floorplan check measures.
set band_registers {}
foreach group {w ar aw} {
  foreach field [dict get $axi_fields $group] {
    foreach pin [port_bits m_axi_$field] {
      set bterm [$block findBTerm $pin]
      if {[$bterm getIoType] ne "OUTPUT"} {
        continue
      }
      set driver [driver_of [$bterm getNet] 1]
      if {$driver ne "" && [[$driver getInst] findITerm CLK] ne "NULL"} {
        lappend band_registers [$driver getInst]
      }
    }
  }
}
# Sorted by name: the handles' text holds the object's address, which differs from run to run, and
# the group's order steers legalization, so sorting the handles made the placement differ between
# two runs of the same scripts.
set band_registers [lmap name [lsort -unique [lmap inst $band_registers {$inst getName}]] {$block findInst $name}]
set region [odb::dbRegion_create $block band_registers]
odb::dbBox_create $region [ord::microns_to_dbu [expr {$gather_x - $channel}]] [ord::microns_to_dbu 1.08] \
  [ord::microns_to_dbu [expr {$gather_x + $gather_width + $channel}]] [ord::microns_to_dbu $band]
set group [odb::dbGroup_create $region band_registers]
foreach inst $band_registers {
  $group addInst $inst
}
utl::info FLW 52 "Placed [llength $band_registers] W, AR and AW port registers in the band."

# Give every constant load a tie cell of its own
# Synthesis leaves one tie-high and one tie-low cell, and at the top each drove a net across the die,
# to the reset synchronizers' set and data pins and to the buffers of the constant AXI4 outputs:
# sign-off read slews up to 0.87 ns on them (limit 0.32 ns). Each new tie cell is placed beside its
# load, so the buffers that placement adds at the output pins get tie cells next to them.
foreach {cell port} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}
