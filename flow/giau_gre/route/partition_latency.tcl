# Partition register latencies

# Read the routed partition with its extracted parasitics
set input_db 6_final.odb
set ::clock_tree_built 1
source flow/scripts/load.tcl
foreach corner $corners {
  read_spef -corner $corner $results/6_final.spef
}
set_propagated_clock [all_clocks]

# Write the earliest, mean and latest register latency behind the clock pin
# Each latency is the late arrival, as flat timing reads a register's insertion, in ps. The
# midway latency, which this script wrote before, put the routed tile of b3813a0e's latest register
# at 288.8 ps at SS against its late arrival of 310.6 ps, so the balance saw a tile branch about
# 22 ps earlier than flat timing did. The file holds a Tcl dict {corner {count earliest mean
# latest}} for clk.
set skip [::clock_arrival::macros]
set times {}
sta::worst_slack_cmd max
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] in $skip} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    continue
  }
  set late {}
  dict for {key time} [::clock_arrival::edges $vertex $edge max] {
    lassign $key clock corner
    if {$clock eq "clk"} {
      dict set late $corner [expr {[dict exists $late $corner] ? max($time, [dict get $late $corner]) : $time}]
    }
  }
  dict for {corner time} $late {
    dict lappend times $corner [expr {$time * 1e12}]
  }
}
set ranges {}
dict for {corner values} $times {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set ranges $corner [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
if {[dict size $ranges] == 0} {
  utl::error FLW 120 "No register of $level is reached by clk."
}
set file [open $::env(LATENCY_OUT) w]
puts $file $ranges
close $file
utl::info FLW 121 "$level registers behind clk: [dict map {corner range} $ranges {lmap value $range {format %.1f $value}}]."
