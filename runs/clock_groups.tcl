# Clock arrival of clk by level, through the hierarchy
#
# Reads the three levels flat, as checks/flat_timing does, and prints the late arrival of clk at
# the registers of the top, of the gather and of the four tiles (earliest, latest, mean, 10th,
# 50th and 90th percentile, in ps), then the clock paths to the latest register of the top and
# of the gather. Clock gates and macros are left out, as in checks/flat_timing. Run from the
# repository's root on the sign-off netlists and parasitics:
#   sta -no_init -no_splash -exit runs/clock_groups.tcl
# GROUPS_DIR names another folder with LEVEL/layout/final.v and LEVEL/parasitics/SS.spef
# (default build/signoff).

set platform /opt/orfs/flow/platforms/asap7
set dir [expr {[info exists ::env(GROUPS_DIR)] ? $::env(GROUPS_DIR) : "build/signoff"}]
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_SS_nldm_2*.lib*]] {
  if {![string match *250407* $file] && ![string match *SRAM* $file]} {
    read_liberty $file
  }
}
foreach file [lsort [glob $platform/lib/NLDM/fakeram*.lib]] {
  read_liberty $file
}
foreach level {gre_tile gre_gather giau_gre} {
  foreach file [list $dir/$level/layout/final.v $dir/$level/parasitics/SS.spef] {
    if {![file exists $file]} {
      puts "clock_groups: error: $file is missing"
      exit 1
    }
  }
  read_verilog $dir/$level/layout/final.v
}
link_design giau_gre
read_spef $dir/giau_gre/parasitics/SS.spef
foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
  read_spef -path $tile $dir/gre_tile/parasitics/SS.spef
}
read_spef -path u_gather $dir/gre_gather/parasitics/SS.spef
set ::clock_tree_built 1
read_sdc constraints/giau_gre/func.sdc
set_propagated_clock [all_clocks]

# Late arrival at each register of clk, grouped by level
set groups {}
set skipped 0
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell] || [string match fakeram* $cell]} {
    continue
  }
  if {"clk" ni [lmap clock [get_property $pin clocks] {get_property $clock name}]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    incr skipped
    continue
  }
  set name [get_full_name $pin]
  set group [expr {[string match u_tile* $name] ? "tiles" : ([string match u_gather/* $name] ? "gather" : "top")}]
  dict lappend groups $group [list $arrival $name]
}
if {$skipped > 0 || [dict size $groups] != 3} {
  puts "clock_groups: error: $skipped registers of clk have no clock edge, [dict size $groups] of 3 groups found"
  exit 1
}
set latest {}
foreach group {top gather tiles} {
  set list [lsort -real -index 0 [dict get $groups $group]]
  set values [lmap item $list {lindex $item 0}]
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  puts [format "clock_groups: %s: %d registers, %.1f to %.1f ps, mean %.1f, p10 %.1f, p50 %.1f, p90 %.1f, latest %s" \
          $group $count [lindex $values 0] [lindex $values end] $mean [lindex $values [expr {$count / 10}]] \
          [lindex $values [expr {$count / 2}]] [lindex $values [expr {$count * 9 / 10}]] [lindex $list end 1]]
  dict set latest $group [lindex $list end 1]
}

# Clock paths to the latest register of the top and of the gather
foreach group {top gather} {
  set inst [get_cells -of_objects [get_pins [dict get $latest $group]]]
  report_checks -to [get_pins -of_objects $inst -filter "direction == input"] -path_delay max \
    -format full_clock_expanded -fields {cap fanout} -digits 1
}
