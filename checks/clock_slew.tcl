# Clock-path slew at every clock pin

set level $::env(SLEW_LEVEL)
set corner $::env(SLEW_CORNER)
set sdc $::env(SLEW_SDC)
set platform $::env(FLOW_HOME)/platforms/asap7

proc say {text} {
  puts "clock_slew: $text"
  flush stdout
}

# Read the cells of this corner, the netlist and its parasitics
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_${corner}_nldm_2*.lib*]] {
  if {![string match *250407* $file] && ![string match *SRAM* $file]} {
    read_liberty $file
  }
}
foreach file [lsort [glob $platform/lib/NLDM/fakeram*.lib]] {
  read_liberty $file
}
read_verilog $::env(SLEW_NETLIST)
link_design $level
if {$::env(SLEW_SPEF) eq "none"} {
  say "note: no parasitics, so the slews are those of pin loads alone"
} else {
  read_spef $::env(SLEW_SPEF)
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Take the limit from the constraints
set source [open $sdc]
set text [read $source]
close $source
if {![regexp -line {^\s*set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)[^\n]*-clock_path} $text -> limit]
    && ![regexp -line {^\s*set_max_transition[^\n]*-clock_path\s+(?:-\S+\s+)*?([0-9.]+)} $text -> limit]} {
  say "error: $sdc sets no clock-path slew limit"
  exit 1
}
say "limit $limit ps from $sdc"

# Read the slew at every pin of the clock network
set pins [get_pins -hierarchical *]
set count 0
set over {}
set worst 0.0
set worst_pin ""
foreach pin $pins {
  if {![sta::is_clock $pin]} {
    continue
  }
  incr count
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    lappend over [list $slew [get_full_name $pin]]
  }
}
say [format "%d clock pins, worst slew %.1f ps at %s" $count $worst $worst_pin]
if {$count == 0} {
  say "error: no clock pin found"
  say "FAIL"
  exit 1
}
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
  say [format "over: %.1f ps at %s" {*}$entry]
}
if {[llength $over] > 0} {
  say "[llength $over] pins over $limit ps"
  say "FAIL"
  exit 1
}
say "PASS"
exit 0
