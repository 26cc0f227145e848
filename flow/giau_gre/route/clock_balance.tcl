# Clock balance through the hierarchy
#
# Sourced by the routing stage after the first global route. Every register of all levels must see
# clk within 100 ps of every other and at most 595 ps after the port (the specification's clocking
# section). The tree is built on the placement estimate, which put single branches of the routed
# top up to 22 ps early or late (13.7 ps standard deviation over the top's registers). The
# global-route estimate reads every latency about 53 ps late, but its error from branch to branch
# is 6 ps, so the branches are balanced on it here, against each other, and the overall level stays
# as the tree stage set it.
#
# A branch is a clock gate, a leaf buffer that drives only registers, or a partition's clock pin
# buffer. Each branch with registers outside a window around the common centre is hung on another
# tree net, one whose arrival plus the wire to the branch brings them back inside. The window is
# 70 ps of the global-route estimate wide, about 60 ps of extracted latency.
# A partition's registers are its clock pin's arrival plus their latencies behind the pin, read
# from the routed partition in a session of its own.

set balance_window [expr {[info exists ::env(BALANCE_WINDOW)] ? $::env(BALANCE_WINDOW) : 70}]
set balance_margin 4
set balance_tap_loads 3
set balance_max_distance 60.0
set balance_wire_delay 0.2

# Read each partition's register latencies behind its clock pin
set internal {}
foreach partition $partitions {
  set out $results/balance_$partition.tcl
  exec env LEVEL=$partition RESULTS=[file dirname $results]/$partition LATENCY_OUT=$out CORNERS=$corners \
    THREADS=$::env(THREADS) openroad -threads $::env(THREADS) -exit -no_init flow/giau_gre/route/partition_latency.tcl \
    >@ stdout 2>@ stderr
  set file [open $out]
  dict set internal $partition [read -nonewline $file]
  close $file
}

# Latency of a pin at each corner, midway between early and late, in ps
proc balance_latency {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {[dict size $times] == 0} {
    return {}
  }
  return [dict map {corner time} [lindex [dict values $times] 0] {expr {$time * 1e12}}]
}

# Trace a clock pin up to the port: the cells between them, nearest the pin first
proc balance_path {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    lappend cells $cell
    set net [$input getNet]
  }
  return $cells
}

proc balance_input {cell} {
  set input [$cell findITerm CLK]
  return [expr {$input eq "NULL" ? [$cell findITerm A] : $input}]
}

# Find the branches and the registers behind each
# A top register belongs to the nearest clock gate above it, or else to its leaf buffer, which
# may drive registers only. A partition belongs to its clock pin buffer.
set block [ord::get_db_block]
set branches {}
set branch_sinks {}
dict for {pin times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  set cells [balance_path [sta::sta_to_db_pin $pin]]
  set branch ""
  foreach cell $cells {
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set branch $cell
      break
    }
  }
  if {$branch eq "" && [llength $cells] > 0} {
    set branch [lindex $cells 0]
    foreach iterm [[[$branch findITerm Y] getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([$master isBlock] || [regexp {^(BUF|INV|ICG)} [$master getName]])} {
        set branch ""
      }
    }
  }
  if {$branch ne ""} {
    dict lappend branch_sinks [$branch getName] [list register $pin]
    dict set branches [$branch getName] $branch
  }
}
foreach inst [$block getInsts] {
  set partition [[$inst getMaster] getName]
  if {$partition in $partitions} {
    set buffer [[driver_of [[$inst findITerm clk] getNet]] getInst]
    dict lappend branch_sinks [$buffer getName] [list $partition [get_pins [$inst getName]/clk]]
    dict set branches [$buffer getName] $buffer
  }
}

# Tree nets that a branch can be hung on
# A tree net is driven by a buffer and reached from the clock port through buffers only.
proc balance_tree_nets {} {
  set port_net [[[ord::get_db_block] findBTerm clk] getNet]
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set cells [balance_path [[$driver getInst] findITerm A]]
    set through_buffers 1
    foreach cell $cells {
      if {![string match BUF* [[$cell getMaster] getName]]} {
        set through_buffers 0
      }
    }
    set top [expr {[llength $cells] ? [[[balance_input [lindex $cells end]] getNet] getName] : [[[[$driver getInst] findITerm A] getNet] getName]}]
    if {!$through_buffers || $top ne [$port_net getName]} {
      continue
    }
    # Leave out weak drivers and nets that clock a macro or a partition
    if {![regexp {^BUFx(8|12|16f)_} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set macro_load 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro_load 1
      }
    }
    if {!$macro_load} {
      lappend nets [list $net [concat [list [$driver getInst]] $cells]]
    }
  }
  return $nets
}

# The same cell one threshold flavor faster or slower, or empty
proc balance_flavor {cell direction} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [[$cell getMaster] getName] -> base flavor]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $flavor] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index > 2} {
    return ""
  }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_[lindex $order $index]]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# Hang a clock input on a net, or give a cell a master
proc balance_apply {kind object target} {
  if {$kind eq "tap"} {
    $object disconnect
    $object connect $target
  } else {
    $object swapMaster $target
  }
}

# Each branch's centre, and the range and common centre of all registers, at each corner
# A branch's centre lies midway between its earliest and latest register. The common centre is
# the median of the branches' centres, each counted once for each of its registers.
proc balance_state {} {
  global branch_sinks internal
  sta::worst_slack_cmd max
  set centres {}
  set weighted {}
  set ranges {}
  dict for {name sinks} $branch_sinks {
    set values {}
    set count 0
    foreach sink $sinks {
      lassign $sink kind pin
      if {$kind eq "register"} {
        incr count
      } else {
        incr count [expr {int([lindex [dict get $internal $kind SS] 0])}]
      }
      dict for {corner time} [balance_latency $pin] {
        if {$kind eq "register"} {
          dict lappend values $corner $time $time
        } else {
          lassign [dict get $internal $kind $corner] registers low mean high
          dict lappend values $corner [expr {$time + $low}] [expr {$time + $high}]
        }
      }
    }
    dict for {corner list} $values {
      set low [tcl::mathfunc::min {*}$list]
      set high [tcl::mathfunc::max {*}$list]
      set centre [expr {($low + $high) / 2}]
      dict set centres $name $corner [list $low $high]
      dict lappend weighted $corner [list $centre $count]
      dict lappend ranges $corner $low $high
    }
  }
  set spread {}
  dict for {corner list} $ranges {
    set total 0
    foreach entry [dict get $weighted $corner] {
      incr total [lindex $entry 1]
    }
    set sum 0
    foreach entry [lsort -real -index 0 [dict get $weighted $corner]] {
      incr sum [lindex $entry 1]
      if {2 * $sum >= $total} {
        set median [lindex $entry 0]
        break
      }
    }
    dict set spread $corner [list [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list] $median]
  }
  return [list $centres $spread]
}

proc balance_report {label spread} {
  set text {}
  dict for {corner range} $spread {
    lassign $range low high median
    lappend text "$corner [format %.1f $low] to [format %.1f $high] ps (spread [format %.1f [expr {$high - $low}]], median [format %.1f $median])"
  }
  utl::info FLW 122 "$label: [join $text {, }], global-route estimate."
}

# Balance, pass by pass
# Each pass moves every branch that lies off the centre, routes the moved nets again and reads the
# new arrivals, since a move loads one tree net and unloads another. The pass with the narrowest
# spread at the slow corner is kept, and the passes after it are taken back.
lassign [balance_state] centres spread
balance_report "clock balance before" $spread
set best_spread [expr {[lindex [dict get $spread SS] 1] - [lindex [dict get $spread SS] 0]}]
set best_pass -1
set history {}
for {set pass 0} {$pass < 4} {incr pass} {
  set centre [lindex [dict get $spread SS] 2]
  set taps {}
  foreach tap [balance_tree_nets] {
    lassign $tap net cells
    set driver [lindex $cells 0]
    lassign [$driver getLocation] x y
    lappend taps [list $net $cells [dict get [balance_latency [get_pins [$driver getName]/Y]] SS] $x $y]
  }
  set moves {}
  set added {}
  set low_edge [expr {$centre - $balance_window / 2.0}]
  set high_edge [expr {$centre + $balance_window / 2.0}]
  dict for {name branch} $branches {
    lassign [dict get $centres $name SS] low high
    if {$high - $low > $balance_window} {
      set error [expr {($low + $high) / 2 - $centre}]
    } elseif {$high > $high_edge} {
      set error [expr {$high - $high_edge + $balance_margin}]
    } elseif {$low < $low_edge} {
      set error [expr {$low - $low_edge - $balance_margin}]
    } else {
      continue
    }
    set input [balance_input $branch]
    set now [dict get [balance_latency [get_pins [$branch getName]/[[$input getMTerm] getName]]] SS]
    set wanted [expr {$now - $error}]
    lassign [$branch getLocation] x y
    set best ""
    foreach tap $taps {
      lassign $tap net cells latency tap_x tap_y
      if {$branch in $cells || ([dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $balance_tap_loads)} {
        continue
      }
      set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
      if {$distance > $balance_max_distance} {
        continue
      }
      set miss [expr {abs($latency + $balance_wire_delay * $distance - $wanted)}]
      set cost [expr {$miss + 0.1 * $distance}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_miss $miss
      }
    }
    # Move the branch where a tree net brings it at least halfway, or else make its cell one
    # threshold flavor faster or slower, which moves it by a few picoseconds
    if {$best ne "" && $best ne [$input getNet] && $best_miss <= abs($error) / 2} {
      lappend moves tap $input [$input getNet] $best
      dict incr added [$best getName]
      puts "clock balance move: $name [format %.1f $low] to [format %.1f $high] ps, by [format %.1f [expr {-$error}]] ps\
        from [[$input getNet] getName] to [$best getName], expected miss [format %.1f $best_miss] ps"
      continue
    }
    set master [balance_flavor $branch [expr {$error > 0 ? "faster" : "slower"}]]
    if {$master ne ""} {
      lappend moves cell $branch [$branch getMaster] $master
      puts "clock balance swap: $name [format %.1f $low] to [format %.1f $high] ps, [[$branch getMaster] getName] to [$master getName]"
    }
  }
  if {[llength $moves] == 0} {
    break
  }
  global_route -start_incremental
  foreach {kind object old new} $moves {
    balance_apply $kind $object $new
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  lappend history $moves
  lassign [balance_state] centres spread
  balance_report "clock balance pass $pass, [expr {[llength $moves] / 4}] branches moved" $spread
  set worst [lsort -real -decreasing -index 1 [lmap {name ranges} $centres {list $name [lindex [dict get $ranges SS] 1]}]]
  puts "clock balance latest branches: [lrange $worst 0 5]"
  set worst [lsort -real -index 1 [lmap {name ranges} $centres {list $name [lindex [dict get $ranges SS] 0]}]]
  puts "clock balance earliest branches: [lrange $worst 0 5]"
  set pass_spread [expr {[lindex [dict get $spread SS] 1] - [lindex [dict get $spread SS] 0]}]
  if {$pass_spread < $best_spread} {
    set best_spread $pass_spread
    set best_pass $pass
  }
}

# Take back the passes after the best one
if {[llength $history] - 1 > $best_pass} {
  global_route -start_incremental
  for {set pass [expr {[llength $history] - 1}]} {$pass > $best_pass} {incr pass -1} {
    foreach {kind object old new} [lindex $history $pass] {
      balance_apply $kind $object $old
    }
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  lassign [balance_state] centres spread
}
balance_report "clock balance after, pass $best_pass kept" $spread

# Clear the estimator's record of the edited nets
# Pins moved by odb edits leave their nets marked in the parasitics estimator, and the next repair
# then stops (EST-0104). A placement estimate clears the marks, and the global-route one follows.
estimate_parasitics -placement
estimate_parasitics -global_routing
