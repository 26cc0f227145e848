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
# Each latency lies midway between the early and the late arrival, in ps. The file holds a Tcl dict
# {corner {count earliest mean latest}} for clk.
set times {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  dict for {corner time} $corners {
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
