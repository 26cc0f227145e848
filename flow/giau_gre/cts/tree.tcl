# Clock tree repairs of the top
#
# Sourced by the tree stage right after the tree builder, ahead of the gate balancing. Both repairs
# change only the clock nets that the tree builder made.

# Hang the registers of small clock gates on the gate itself
# Under a gate of a few registers the tree builder still builds a tree: on the build of befe092
# each of the top's 64 beat-counter gates drove its four registers through three buffers, which
# put them about 95 ps behind the gate's clock pin (tree stage's database, placement estimate).
# A gate with at most flatten_sinks registers, all within flatten_reach um of it, drives them
# itself, and its buffers are removed; the gate balancing below then places the gate on the tap
# that its registers need.
set flatten_sinks 8
set flatten_reach 25.0
set flattened 0
set flattened_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk eq "NULL"} {
    continue
  }
  set sinks {}
  set buffers {}
  set pending [list $gclk]
  set plain 1
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master]} {
        lappend buffers $load
        set output [[$load findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      } else {
        set plain 0
      }
    }
  }
  if {!$plain || [llength $buffers] == 0 || [llength $sinks] == 0 || [llength $sinks] > $flatten_sinks} {
    continue
  }
  lassign [$inst getLocation] gate_x gate_y
  set near 1
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    if {[ord::dbu_to_microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]] > $flatten_reach} {
      set near 0
    }
  }
  if {!$near} {
    continue
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $gclk
  }
  set outputs {}
  foreach buffer $buffers {
    lappend outputs [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
  }
  foreach output $outputs {
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  incr flattened
  incr flattened_buffers [llength $buffers]
}
utl::info FLW 100 "Hung the registers of $flattened clock gates on the gate, removing $flattened_buffers tree buffers."
estimate_parasitics -placement

# Move tree buffers to the middle of their loads
# The tree builder places each buffer of its upper levels at a branch point of an H-tree drawn over
# the registers' bounding box, and on the top, where the registers lie in the channels and along
# the edges around the partitions, some of those points are far from the buffers that they drive:
# at the build of befe092, two third-level buffers at x = 120 um drove 19 and 15 leaf buffers at
# x = 160 to 218 um, whose registers came 60 to 100 ps after the rest. A tree buffer with two or
# more loads whose centre lies more than relocate_distance um away is moved to that centre, unless a
# macro covers it, and legalized with the other new cells at the end of the stage.
set relocate_distance 20.0
set relocated {}
set relocate_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend relocate_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] || ![regexp {^(clkbuf|delaybuf|wire)} [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] < 2} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $loads]}]
  set centre_y [expr {$sum_y / [llength $loads]}]
  lassign [$inst getLocation] x y
  if {[ord::dbu_to_microns [expr {abs($x - $centre_x) + abs($y - $centre_y)}]] <= $relocate_distance} {
    continue
  }
  set covered 0
  foreach macro $relocate_macros {
    lassign $macro x0 y0 x1 y1
    if {$centre_x >= $x0 && $centre_x <= $x1 && $centre_y >= $y0 && $centre_y <= $y1} {
      set covered 1
    }
  }
  if {$covered} {
    continue
  }
  lappend relocated [list [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]
  $inst setLocation $centre_x $centre_y
}
foreach move $relocated {
  utl::info FLW 101 "Moved tree buffer [lindex $move 0] from ([format %.1f [lindex $move 1]], [format %.1f [lindex $move 2]])\
    to ([format %.1f [lindex $move 3]], [format %.1f [lindex $move 4]]) um, the middle of its loads."
}
estimate_parasitics -placement

# Gather the clk port's loads at its farthest one
# The tree builder hung two trees on the clk port: the partitions' and the clock gates' tree, whose
# root stood 125 um from the port, and the registers' tree behind a chain of delay buffers stacked
# beside the port. Between the port and that root lies the south-west tile, which no horizontal
# clock wire can cross, so on the build of befe092 the global route ran the port's wire 226 um
# round it and read that tree 47 ps later than the placement estimate, which the gate balancing
# had balanced to. With every load of the port's net at the farthest one, that wire is common to
# both trees. A load moves with the delay buffers that follow it one by one within 5 um, so that no
# new long wire opens inside the chain. fab_clk's tree stays beside its port in the west channel.
set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set far ""
foreach iterm [$port_net getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
  if {$far eq "" || $distance > $far_distance} {
    set far [$iterm getInst]
    set far_distance $distance
  }
}
if {$far ne "" && [ord::dbu_to_microns $far_distance] > $relocate_distance} {
  lassign [$far getLocation] far_x far_y
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $far} {
      continue
    }
    set group [list $inst]
    while {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      set next ""
      foreach load [$output getITerms] {
        if {![$load isOutputSignal]} {
          lappend next [$load getInst]
        }
      }
      if {[llength $next] != 1 || ![string match BUF* [[[lindex $next 0] getMaster] getName]]} {
        break
      }
      lassign [$inst getLocation] x y
      lassign [[lindex $next 0] getLocation] next_x next_y
      if {[ord::dbu_to_microns [expr {abs($x - $next_x) + abs($y - $next_y)}]] > 5.0} {
        break
      }
      set inst [lindex $next 0]
      lappend group $inst
    }
    foreach inst $group {
      $inst setLocation $far_x $far_y
    }
    utl::info FLW 102 "Moved [llength $group] clock buffers from the clk port to [$far getName],\
      [format %.1f [ord::dbu_to_microns $far_distance]] um from the port: [lmap inst $group {$inst getName}]."
  }
  estimate_parasitics -placement
  report_latency "port loads gathered"
}

# Take delay buffers out of the registers' chain down to the planned latency
# The tree builder delays the registers' tree to the partitions' registers with a chain of delay
# buffers between the port and the tree's root. With the port's wire now ahead of that chain, the
# top's registers came out at a mean of 566 ps on the build of befe092, against the 515 ps that
# the root chain below aims at (the insertion limit through the hierarchy, see there), which only
# adds buffers. Delay buffers of one load on the way from the port to the ungated registers are
# taken out, the one nearest the port first, while those registers' mean lies more than half a
# buffer's delay above the aim. The mean is that of the ungated registers, since the gate
# balancing below brings the gated ones to it: with the mean of all registers, a build of 0186526
# ended the balancing at 458 ps, and the root chain then delayed the partitions' pins as well.
set trim_target [expr {[info exists ::env(TOP_LATENCY)] ? $::env(TOP_LATENCY) : 515}]
set trim_step 8
set trimmed {}
set chain {}
set ungated {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set path {}
  set gated 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set gated 1
      break
    }
    if {[string match delaybuf* [$cell getName]] && [llength [[[$cell findITerm Y] getNet] getITerms]] == 2} {
      set path [linsert $path 0 $cell]
    }
    set net [[$cell findITerm A] getNet]
  }
  if {!$gated} {
    dict set ungated [$inst getName] 1
    if {[llength $path] > [llength $chain]} {
      set chain $path
    }
  }
}
proc ungated_mean {names} {
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    if {[dict exists $names [[sta::sta_to_db_inst [$pin instance]] getName]]} {
      set sum [expr {$sum + [dict get $corners SS] * 1e12}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}
while {[llength $chain] > 0 && [dict size $ungated] > 0} {
  set mean [ungated_mean $ungated]
  utl::info FLW 104 "Ungated registers' mean latency [format %.0f $mean] ps at SS, [llength $chain] delay buffers left in their chain."
  if {$mean <= $trim_target + $trim_step} {
    break
  }
  set buffer [lindex $chain 0]
  set chain [lrange $chain 1 end]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  lappend trimmed [$buffer getName]
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}
utl::info FLW 103 "Took [llength $trimmed] delay buffers out of the registers' chain: $trimmed."
report_latency "tree repaired"
