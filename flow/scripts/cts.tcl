# Clock tree

set input_db 4_place.odb
source flow/scripts/load.tcl
set block [ord::get_db_block]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
file mkdir $results/reports

# Estimate clock wires on M5
# The platform's clock wire estimate of 51 ohm/um is close to M2. The tree is routed on M4 and up,
# and M5 has about 19 ohm/um.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Report each clock's register latencies at every corner
proc report_latency {label} {
  set report {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner [expr {$time * 1e12}]
      }
    }
    dict for {corner values} $times {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      utl::info FLW 60 "$label: $clock at $corner over [llength $values] registers, latency\
        [format %.0f $low] to [format %.0f $high] ps, mean [format %.0f $mean] ps, skew [format %.0f [expr {$high - $low}]] ps."
      dict set report $clock $corner [list $low $mean $high]
    }
  }
  return $report
}

# Take the SRAMs off the clock nets
# The tree builder puts SRAMs on a macro tree of their own, clocked well ahead of the registers.
# They are hung on the register tree once it is built.
set ram_clocks {}
set ram_ports {}
set ram_targets {}
set ram_roots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $rams} {
    set pin [$inst findITerm clk]
    dict set ram_clocks $inst [$pin getNet]
    dict set ram_ports $inst [clock_port $pin]
    $pin disconnect
  }
}
utl::info FLW 61 "Took [dict size $ram_clocks] SRAM clock pins off the clock nets."

# Build the trees
# At the top the partitions are sinks whose Liberty gives their internal latency, so the tree
# builder balances the top's registers to the partitions' registers rather than to their pins.
#
# The tree is built of SLVT buffers. With RVT ones the gather's registers sat at 266 to 342 ps and
# the top's trunk reached the partition pins at 243 to 285 ps, so the top's own registers, balanced
# to the gather's, landed at 567 to 641 ps: over the 595 ps insertion limit through the hierarchy.
# The few hundred tree buffers add little to the SLVT share.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_latency "tree"

# Repair the tree where the level has its own steps for it
foreach hook [lsort [glob -nocomplain flow/$level/cts/*.tcl]] {
  source $hook
}

# Find the tree nets that a clock pin can be moved to
# A tap is a net driven by a clock buffer and reached from the clock port through buffers only,
# so moving a pin between taps never changes which clock or gate drives it.
proc reaches {net root} {
  while {$net ne $root} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}
proc pin_latency {name} {
  set pin [get_pins $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[lindex [dict values [lindex [dict values $times] 0]] 0] * 1e12}]
}
proc net_latency {net} {
  set driver [driver_of $net]
  return [pin_latency [[$driver getInst] getName]/[[$driver getMTerm] getName]]
}
set tree_nets {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]
      && [[[$driver getInst] findITerm A] getNet] ne "NULL"} {
    lappend tree_nets $net
  }
}

# Pick the tap whose latency comes nearest the wanted one, counting 0.2 ps for each um of wire
# Latencies are kept until the next estimate, since reading them is the slow part.
set tap_cache {}
proc nearest_tap {wanted root x y} {
  global tree_nets tap_cache
  if {![dict exists $tap_cache $root]} {
    set taps {}
    foreach candidate $tree_nets {
      if {[reaches $candidate $root]} {
        lassign [[[driver_of $candidate] getInst] getLocation] tap_x tap_y
        lappend taps [list $candidate [net_latency $candidate] $tap_x $tap_y]
      }
    }
    dict set tap_cache $root $taps
  }
  set best ""
  foreach tap [dict get $tap_cache $root] {
    lassign $tap candidate latency tap_x tap_y
    set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
    set error [expr {abs($latency - $wanted) + 0.2 * $distance}]
    if {$best eq "" || $error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  return $best
}

# Give each register its clock gate, or none
proc gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Balance the clock gates
# The tree builder balances gated branches against free ones coarsely, and their registers spread
# by up to 90 ps on a block with a hundred gates. Each gate whose registers' mean latency is more
# than 15 ps off that of the ungated registers of its clock moves to a tap earlier or later by
# most of the difference. Moves load the taps and shift other branches, so several passes run
# and the one with the narrowest spread of register latencies is kept.
proc register_spread {} {
  set spread 0
  dict for {clock corners} [report_latency "gates balanced"] {
    lassign [dict get $corners SS] low mean high
    set spread [expr {max($spread, $high - $low)}]
  }
  return $spread
}
set best_spread [register_spread]
set best_pass -1
set history {}
for {set pass 0} {$pass < 6} {incr pass} {
  set free {}
  set gated {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set gate [gate_of [$inst findITerm CLK]]
      set latency [expr {[dict get $corners SS] * 1e12}]
      if {$gate eq ""} {
        dict lappend free $clock $latency
      } else {
        dict lappend gated $gate $latency
      }
    }
  }
  set moves {}
  dict for {gate latencies} $gated {
    set clock [clock_port [$gate findITerm CLK]]
    if {![dict exists $free $clock]} {
      continue
    }
    set values [dict get $free $clock]
    set target [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set error [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies] - $target}]
    if {abs($error) <= 15} {
      continue
    }
    set input [$gate findITerm CLK]
    set net [$input getNet]
    lassign [$gate getLocation] x y
    set wanted [expr {[pin_latency [$gate getName]/CLK] - 0.7 * $error}]
    set best [nearest_tap $wanted [[$block findBTerm $clock] getNet] $x $y]
    if {$best ne "" && $best ne $net} {
      lappend moves $input $net $best
    }
  }
  if {[llength $moves] == 0} {
    break
  }
  foreach {input old new} $moves {
    $input disconnect
    $input connect $new
  }
  lappend history $moves
  estimate_parasitics -placement
  set tap_cache {}
  set spread [register_spread]
  utl::info FLW 66 "Gate balancing pass $pass: moved [expr {[llength $moves] / 3}] clock gates,\
    register spread [format %.0f $spread] ps at SS."
  if {$spread < $best_spread} {
    set best_spread $spread
    set best_pass $pass
  }
}

# Take back the passes after the best one
for {set pass [expr {[llength $history] - 1}]} {$pass > $best_pass} {incr pass -1} {
  foreach {input old new} [lindex $history $pass] {
    $input disconnect
    $input connect $old
  }
}
if {[llength $history] - 1 > $best_pass} {
  estimate_parasitics -placement
  set tap_cache {}
}
utl::info FLW 67 "Kept gate balancing pass $best_pass, register spread [format %.0f [register_spread]] ps at SS."

# Hang each SRAM on the register tree that it came from, ahead of the registers
# An SRAM input needs 50 ps of hold, so clocking it a little before the registers that feed it
# saves about four hold buffers an input. Its read path, the longest through the macro, gains the
# same. Each SRAM is driven by a buffer of its own from the tap whose arrival, plus that buffer,
# comes nearest the registers' mean latency less the lead.
set ram_lead [expr {[info exists ::env(RAM_CLOCK_LEAD)] ? $::env(RAM_CLOCK_LEAD) : 60}]
set ram_buffer_delay 25
set tap_cache {}
set register_latency [report_latency "registers before the SRAMs"]
dict for {inst net} $ram_clocks {
  set clock [dict get $ram_ports $inst]
  dict set ram_targets $inst [expr {[lindex [dict get $register_latency $clock SS] 1] - $ram_lead}]
  dict set ram_roots $inst [[$block findBTerm $clock] getNet]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set best [nearest_tap [expr {[dict get $ram_targets $inst] - $ram_buffer_delay}] [dict get $ram_roots $inst] $x $y]
  dict set ram_clocks $inst [expr {$best eq "" ? $net : $best}]
}
dict for {inst net} $ram_clocks {
  [$inst findITerm clk] connect $net
}
estimate_parasitics -placement
dict for {inst net} $ram_clocks {
  lassign [[$inst findITerm clk] getAvgXY] found x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list [$inst getName]/clk] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name [$inst getName]_clk_buffer
}
estimate_parasitics -placement

# Move each SRAM's buffer along the tree by what its clock pin shows
# The wire to the SRAM and the load that it adds to the tap come on top of the first estimate.
for {set pass 0} {$pass < 4} {incr pass} {
  sta::worst_slack_cmd max
  set tap_cache {}
  set moved 0
  dict for {inst net} $ram_clocks {
    set error [expr {[pin_latency [$inst getName]/clk] - [dict get $ram_targets $inst]}]
    if {abs($error) <= 15} {
      continue
    }
    set buffer [[driver_of [[$inst findITerm clk] getNet]] getInst]
    lassign [$buffer getLocation] x y
    set best [nearest_tap [expr {[net_latency $net] - $error}] [dict get $ram_roots $inst] $x $y]
    if {$best ne "" && $best ne $net} {
      set input [$buffer findITerm A]
      $input disconnect
      $input connect $best
      dict set ram_clocks $inst $best
      incr moved
    }
  }
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
}
sta::worst_slack_cmd max
dict for {inst net} $ram_clocks {
  set times [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0] rise]
  utl::info FLW 63 "[$inst getName] clocked from [$net getName], latency\
    [dict map {corner time} [lindex [dict values $times] 0] {format %.0f [expr {$time * 1e12}]}] ps."
}

# Delay the tree to its planned latency
# The top's tree reaches the partition pins at about 250 ps, and every register of all levels
# must land at 550 ps (plus or minus 50 ps). A short chain of buffers between the clock port and
# the tree's root adds what a small partition's tree lacks. At the top the tree builder balances
# the top's registers to the partitions' registers, so a chain there brings both towards 550 ps
# when the SLVT trunk is short. The chain is common to every register of the clock, so it adds no
# skew.
if {$level in $partitions} {
  set target_latency [expr {[info exists ::env(PARTITION_LATENCY)] ? $::env(PARTITION_LATENCY) : 300}]
} else {
  # The top aims lower. The insertion limit of 595 ps applies to the late arrival, which the
  # routed top read about 7% above the midway latency balanced here, and its registers spread
  # over about 75 ps, so the mean must stay near 515 ps for the latest register to land inside.
  set target_latency [expr {[info exists ::env(TOP_LATENCY)] ? $::env(TOP_LATENCY) : 515}]
}
set added 0
set mean [lindex [dict get [report_latency "before the root chain"] clk SS] 1]
while {$mean < $target_latency - 30 && $added < 20} {
  set port_net [[$block findBTerm clk] getNet]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$port_net getName] -buffer_name clk_root_delay_$added
  estimate_parasitics -placement
  incr added
  set mean [lindex [dict get [report_latency "root chain of $added"] clk SS] 1]
}
utl::info FLW 64 "Added $added buffers ahead of the tree root, mean latency [format %.0f $mean] ps at SS."

# Give each partition's clock pin a buffer of its own
# The tree builder hung the gather and both north tiles on one leaf net with 53 fF of wire: the
# 155 ps slew at the tiles' clock pins made their own trees 40 ps slower in flat timing. Each pin
# now has a buffer beside it, on the net that the tree gave the pin.
if {$level eq "giau_gre"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $partitions} {
      lassign [[$inst findITerm clk] getAvgXY] found x y
      insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins [list [$inst getName]/clk] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name [$inst getName]_clk_buffer
    }
  }
  estimate_parasitics -placement
}

# Time with the built tree
# The port budgets count from the registers' mean arrival, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc $sdc_file

# Keep scan_en and test_mode out of setup repair
# At the top they are timed as crossings into both clocks through their whole fan-out, which no
# buffering meets, and both are held by case analysis in every sign-off mode. Their hold paths
# stay in, so that shift hold is repaired.
set_false_path -setup -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set latency [report_latency "after the tree"]

# Report where the tree reaches each partition's clock pin
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partitions} {
    utl::info FLW 68 "[$inst getName]/clk reached at [format %.0f [pin_latency [$inst getName]/clk]] ps at SS."
  }
}
report_clock_skew -setup
report_clock_skew -hold

# Repair slew, capacitance and long wires
# At the top, scan and reset nets cross the die from the west edge to the east tiles, and one
# large buffer left 300 ps of wire delay and a 0.9 ns slew at the partition pin, so wires longer
# than 120 um are split.
repair_design -max_wire_length 120

# Repair setup and hold at both corners
# The hold margin covers the step from estimated to extracted parasitics and the few picoseconds
# by which a partition's hold reads worse in flat timing. Hold repair may use the HB delay cells,
# which the general list keeps out for their weak drive. Nearly every scan hop (QN straight to SI)
# misses hold at the fast corner, and one delay cell mends it where two buffers did.
# The top takes 25 ps: its first routed run lost 15 ps of fast-corner hold from the global-route
# estimate to extraction, and flat timing read a port path's hold 8 ps worse than the top's own
# sign-off on the partitions' views, whose port budgets count from a different mean arrival.
# The buffer cap is 40% of the cells: one build of the top needed 4,772 hold buffers here and
# another, from the same scripts with its port registers legalized in another order, 6,227, which
# stopped at a cap of 30% (RSZ-0060). The partitions need far fewer.
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : ($level eq "giau_gre" ? 25 : 10)}]
repair_timing -setup -skip_vt_swap -skip_crit_vt_swap -repair_tns 100
unset_dont_use [get_lib_cells HB*_ASAP7_75t_R]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
set_dont_use [get_lib_cells HB*_ASAP7_75t_R]

# Legalize
# The top leaves out the mirroring pass. On the top its result depended on the session's
# surroundings: the same placed database gave 9,469 mirrored cells run from one folder and 9,470
# from a folder with a longer path or with a longer environment, and every later stage differed
# from there on. Without it, the tree stage wrote the same database byte for byte from both
# folders. The partitions' tree stages came out byte for byte in a clean checkout, so they keep it.
detailed_placement
if {$level ne "giau_gre"} {
  optimize_mirroring
}
check_placement -verbose

# Report and write
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew capacitance fanout}
report_checks -path_delay min -fields {slew capacitance fanout}
report_design_area
set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
set tns [sta::total_negative_slack -max]
utl::info FLW 65 "5_cts: worst setup slack [format %.1f $worst_setup] ps, TNS [format %.1f $tns] ps,\
  worst hold slack [format %.1f $worst_hold] ps."
write_db $results/5_cts.odb
