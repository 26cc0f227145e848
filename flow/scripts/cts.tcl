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
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_R -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_latency "tree"

# Hang each SRAM on the register tree that it came from, ahead of the registers
# An SRAM input needs 50 ps of hold, so clocking it a little before the registers that feed it
# saves about four hold buffers an input. Its read path, the longest through the macro, gains the
# same. The SRAM is driven by a buffer of its own from the tree net whose arrival, plus that
# buffer, comes nearest the registers' mean latency less the lead.
set ram_lead [expr {[info exists ::env(RAM_CLOCK_LEAD)] ? $::env(RAM_CLOCK_LEAD) : 60}]
set ram_buffer_delay 25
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
proc nearest_tap {wanted root} {
  global tree_nets
  set best ""
  foreach candidate $tree_nets {
    if {![reaches $candidate $root]} {
      continue
    }
    set error [expr {abs([net_latency $candidate] - $wanted)}]
    if {$best eq "" || $error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  return $best
}
set register_latency [report_latency "registers before the SRAMs"]
set tree_nets {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]
      && [[[$driver getInst] findITerm A] getNet] ne "NULL"} {
    lappend tree_nets $net
  }
}
dict for {inst net} $ram_clocks {
  set clock [dict get $ram_ports $inst]
  dict set ram_targets $inst [expr {[lindex [dict get $register_latency $clock SS] 1] - $ram_lead}]
  dict set ram_roots $inst $net
  set best [nearest_tap [expr {[dict get $ram_targets $inst] - $ram_buffer_delay}] $net]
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
  set moved 0
  dict for {inst net} $ram_clocks {
    set error [expr {[pin_latency [$inst getName]/clk] - [dict get $ram_targets $inst]}]
    if {abs($error) <= 15} {
      continue
    }
    set best [nearest_tap [expr {[net_latency $net] - $error}] [dict get $ram_roots $inst]]
    if {$best ne "" && $best ne $net} {
      set input [[$block findInst [$inst getName]_clk_buffer] findITerm A]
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
  set pin [get_pins [$inst getName]/clk]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  utl::info FLW 63 "[$inst getName] clocked from [$net getName], latency [dict map {corner time} [lindex [dict values $times] 0] {format %.0f [expr {$time * 1e12}]}] ps."
}

# Delay a partition's tree to its planned latency
# The top's tree reaches the partition pins at about 250 ps, and every register of all levels
# must land at 550 ps (plus or minus 50 ps). A short chain of buffers between the clock port and
# the tree's root adds what a small partition's tree lacks. The chain is common to every register,
# so it adds no skew.
if {$level in $partitions} {
  set target_latency [expr {[info exists ::env(PARTITION_LATENCY)] ? $::env(PARTITION_LATENCY) : 300}]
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
}

# Time with the built tree
# The port budgets count from the registers' mean arrival, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
set latency [report_latency "after the tree"]
report_clock_skew -setup
report_clock_skew -hold

# Repair setup and hold at both corners
# The hold margin covers the step from estimated to extracted parasitics and the few picoseconds
# by which a partition's hold reads worse in flat timing.
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 15}]
repair_design
repair_timing -setup -skip_vt_swap -skip_crit_vt_swap -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30

# Legalize
detailed_placement
optimize_mirroring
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
