# Second revision routing trial

set input_db 4_place.odb
source flow/scripts/load.tcl
set block [ord::get_db_block]
set trial $results/eco_trial
file mkdir $trial
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "eco"}]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set band 12.0
set instances_before [llength [$block getInsts]]

# Bits of the named ports, bus bits in ascending order
proc port_bits {name} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    regexp {^([^\\[]+)} [$bterm getName] -> base
    if {$base eq $name} {
      lappend found [$bterm getName]
    }
  }
  return [lsort -dictionary $found]
}

# Move the AXI4 pins to the revision's thirds
# Pins are spread and alternate between M5 and M7 exactly as the floorplan places them.
source flow/pins/pin_order.tcl
set third [expr {$width / 3.0}]
set low 1.0
set moved_pins {}
foreach groups $south_thirds($revision) {
  set pins {}
  foreach group $groups {
    foreach field [dict get $axi_fields $group] {
      lappend pins {*}[port_bits m_axi_$field]
    }
  }
  set step [expr {($third - 2.0) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set layer [lindex {M5 M7} [expr {$index % 2}]]
    set along [expr {$low + ($index + 0.5) * $step}]
    set bterm [$block findBTerm $pin]
    set old_x [[[lindex [$bterm getBPins] 0] getBBox] xMin]
    set pin_width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    place_pin -pin_name $pin -layer $layer -location [list $along 0] -pin_size [list $pin_width 0.2] \
      -force_to_die_boundary -placed_status
    if {[[[lindex [$bterm getBPins] 0] getBBox] xMin] != $old_x} {
      lappend moved_pins $bterm
    }
    incr index
  }
  set low [expr {$low + $third}]
}
utl::info FLW 90 "Revision $revision: moved [llength $moved_pins] AXI4 pins."

# Move each moved pin's port buffer next to it
# The port registers stay in the middle of the band. Only the buffers at the pins follow them,
# and repair_design then puts repeaters on the long register-to-pin wires.
set moved_cells 0
foreach bterm $moved_pins {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set pin_x [[[lindex [$bterm getBPins] 0] getBBox] xMin]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setLocation $pin_x [ord::microns_to_dbu 1.35]
      incr moved_cells
    }
  }
}
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
set added [expr {[llength [$block getInsts]] - $instances_before}]
utl::info FLW 91 "Moved $moved_cells port buffers and added $added cells, [format %.1f \
  [expr {100.0 * ($moved_cells + $added) / $instances_before}]]% of the $instances_before instances."

# Route globally with the same settings as the flow
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
set congestion_report $trial/congestion_$revision.rpt
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -allow_congestion -verbose
write_guides $trial/route_$revision.guide

# Count the nets that cross each third's boundary inside the band
# Guides are whole routing cells, so each line is moved to the nearest cell edge, and a net
# crosses on a layer when one of its guides on that layer spans that edge inside the band. A net
# that only ends in the cell beside the line does not count. The capacity is the layer's tracks
# in the band less the quarter held back for detailed routing.
set guides {}
set guide_file [open $trial/route_$revision.guide]
set net ""
set cell_size ""
foreach line [split [read $guide_file] "\n"] {
  set words [split [string trim $line]]
  if {[llength $words] == 5} {
    lappend guides [list $net {*}$words]
    set height [expr {[lindex $words 3] - [lindex $words 1]}]
    if {$cell_size eq "" || $height < $cell_size} {
      set cell_size $height
    }
  } elseif {[llength $words] == 1 && $words ne "(" && $words ne ")"} {
    set net $words
  }
}
close $guide_file
set band_top [expr {round([ord::microns_to_dbu $band] / double($cell_size)) * $cell_size}]
set lines {}
foreach x [list [ord::microns_to_dbu $third] [ord::microns_to_dbu [expr {2 * $third}]]] {
  lappend lines [expr {round($x / double($cell_size)) * $cell_size}]
}
set crossings {}
foreach guide $guides {
  lassign $guide net x_low y_low x_high y_high layer
  if {$y_high > $band_top} {
    continue
  }
  foreach x $lines {
    if {$x_low < $x && $x_high > $x} {
      dict set crossings $x $layer $net 1
    }
  }
}

# Count the overflowed cells that touch each line inside the band
set markers {}
if {[file exists $congestion_report]} {
  set report [open $congestion_report]
  set text [read $report]
  close $report
  foreach {match x_low y_low x_high y_high} [regexp -all -inline \
      {bbox = \( ?([-0-9.]+), ([-0-9.]+) \) - \( ?([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend markers [list $x_low $y_low $x_high $y_high]
  }
}

set summary [open $trial/band_$revision.txt w]
foreach x $lines {
  set x_um [format %.3f [ord::dbu_to_microns $x]]
  set overflowed 0
  foreach marker $markers {
    lassign $marker x_low y_low x_high y_high
    if {$y_low < $band && $x_low <= $x_um && $x_high >= $x_um} {
      incr overflowed
    }
  }
  set total 0
  set total_capacity 0
  foreach layer {M2 M4 M6} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [llength [lmap y [$grid getGridY] {expr {$y < $band_top ? $y : [continue]}}]]
    set capacity [expr {int($tracks * 0.75)}]
    set nets [expr {[dict exists $crossings $x $layer] ? [dict size [dict get $crossings $x $layer]] : 0}]
    incr total $nets
    incr total_capacity $capacity
    set line "revision $revision, x = $x_um um, $layer: $nets nets cross, $tracks tracks ($capacity after\
      the quarter held back), [format %.0f [expr {100.0 * $nets / max($capacity, 1)}]]% used"
    puts $summary $line
    utl::info FLW 92 $line
  }
  set line "revision $revision, x = $x_um um: $total nets over $total_capacity tracks\
    ([format %.0f [expr {100.0 * $total / max($total_capacity, 1)}]]%), $overflowed overflowed cells in the band"
  puts $summary $line
  utl::info FLW 93 $line
}
puts $summary "overflowed cells over the die: [llength $markers]"
close $summary
utl::info FLW 94 "Overflowed cells over the die: [llength $markers]."
write_db $trial/eco_trial_$revision.odb
