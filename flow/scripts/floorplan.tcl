# Floorplan stage

source flow/scripts/load.tcl
set block [ord::get_db_block]

# Swap in scan flops
source flow/scripts/scan_swap.tcl

# Bits of the named ports, bus bits in ascending order
proc port_bits {names} {
  set bits {}
  foreach name $names {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      regexp {^([^\\[]+)} [$bterm getName] -> base
      if {$base eq $name} {
        lappend found [$bterm getName]
      }
    }
    if {$found eq ""} {
      utl::error FLW 1 "No port matches $name."
    }
    lappend bits {*}[lsort -dictionary $found]
  }
  return $bits
}

# Spread pins evenly along one edge, alternating over the given layers
# The span runs from low to high coordinate (west to east, south to north).
proc place_edge_pins {pins edge layers low high} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count [llength $pins]
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set width [ord::dbu_to_microns [$tech_layer getWidth]]
    set along [expr {$low + ($index + 0.5) * $step}]
    switch $edge {
      south { set location [list $along [ord::dbu_to_microns [$die yMin]]]; set size [list $width 0.2] }
      north { set location [list $along [ord::dbu_to_microns [$die yMax]]]; set size [list $width 0.2] }
      west  { set location [list [ord::dbu_to_microns [$die xMin]] $along]; set size [list 0.2 $width] }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $along]; set size [list 0.2 $width] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}

# Outline, macros, keep-outs and pins of this level
source flow/$level/floorplan.tcl

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 2 "Ports without a pin: [lrange $unplaced 0 9]"
}

# Insert taps and end caps
# Tap cells double as end caps, so every row segment beside a macro starts and ends on a tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_db $results/2_floorplan.odb
