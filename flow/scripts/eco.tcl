# Repair on the routed database
#
# Reads the detailed route, extracts it, and mends setup, hold and slew misses by threshold-flavor
# swaps, which move no pin. With nothing to mend, the database is written unchanged. Writes 6_eco.odb for the
# finishing stage, and counts the violations that the router left.

set ::clock_tree_built 1
set eco_script [info script]
# Extraction, in a session of its own
# extract_parasitics drops the router's patches (minimum-area and via-enclosure shapes) from the
# database that it runs on, so the repair session never extracts: a child session reads the
# written database, extracts and writes the SPEF, which the repair session reads.
if {[info exists ::env(EXTRACT_DB)]} {
  set input_db $::env(EXTRACT_DB)
  source flow/scripts/load.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(EXTRACT_SPEF)
  exit
}
set input_db 6_route.odb
source flow/scripts/load.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
file mkdir $results/reports

# Keep scan_en and test_mode out of setup repair, as in the earlier stages
set_false_path -setup -from [get_ports {scan_en test_mode}]

# Margins
# Sign-off's extraction read the tile's worst setup path 7 ps worse than the flow's.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 12}]
# The top keeps 12 ps of hold, since flat timing read a port path of its first routed run 8 ps
# worse than its own sign-off on the partitions' views.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : ($level eq "giau_gre" ? 12 : 2)}]

proc extract {db name} {
  global results corners eco_script
  exec env EXTRACT_DB=$db EXTRACT_SPEF=$results/$name.spef CORNERS=SS \
    openroad -threads [thread_count] -exit -no_init $eco_script >@ stdout 2>@ stderr
  foreach corner $corners {
    read_spef -corner $corner $results/$name.spef
  }
}

# Worst setup and hold slack at each corner, in ps
proc corner_slacks {} {
  global corners
  set figures {}
  foreach name $corners {
    foreach {side key} {max setup min hold} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $name -group_path_count 1 -sort_by_slack] 0]
      set slack [expr {$path eq "" ? 0.0 : [get_property $path slack]}]
      dict set figures ${key}_slack_${name}_ps [format %.1f $slack]
    }
  }
  dict set figures tns_ps [format %.1f [sta::total_negative_slack -max]]
  return $figures
}

# Count the violations in a router report and name their nets
proc drc_nets {report} {
  set count 0
  set nets {}
  if {![file exists $report]} {
    return [list 0 {}]
  }
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[string match "srcs:*" $line]} {
      foreach source [lrange [split $line " "] 1 end] {
        if {[string match "net:*" $source]} {
          lappend nets [string range $source 4 end]
        }
      }
    }
  }
  close $file
  return [list $count [lsort -unique $nets]]
}

extract 6_route.odb 6_eco_before
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
set before [corner_slacks]
# Routing violations stay as the router left them
# A detailed route on this routed database, with only the reported nets' wires removed, made the
# router route every net again over the old wires (close to a million violations on the gather),
# so what the router leaves is passed on to sign-off's DRC and listed there.
lassign [drc_nets $results/reports/6_route_drc.rpt] drc_before drc_net_names
utl::info FLW 90 "6_eco before repair: $before, router violations $drc_before."

# The cells on a set of paths, read before any of them changes
# A swap updates the timing, after which the paths found before it can no longer be read.
proc path_cells {paths} {
  set cells {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL" || $inst eq ""} {
        continue
      }
      if {$inst ni $cells} {
        lappend cells $inst
      }
    }
  }
  return $cells
}

# Pins whose slew comes within the margin of the limit
# The limit is the cell libraries' default maximum transition, which sign-off's electrical check
# applies. The margin covers the step from this stage's extraction to sign-off's, which sets
# resistances on the cuts: the first routed top read 332 ps at sign-off on a pin near the limit.
set slew_limit [expr {[info exists ::env(ECO_SLEW_LIMIT)] ? $::env(ECO_SLEW_LIMIT) : 320}]
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 16}]
proc slew_violators {} {
  global slew_limit slew_margin
  set_max_transition [expr {$slew_limit - $slew_margin}] [current_design]
  with_output_to_variable report {report_check_types -max_slew -violators -digits 2}
  set pins {}
  set section 0
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "max slew*" $line] || [string match "Pin *" $line]
        || [string match -* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      utl::error FLW 87 "6_eco: cannot read the slew report line '$line'."
    }
    dict set pins $pin $slew
  }
  # The design limit goes back to the libraries' own, which leaves every check as it was
  set_max_transition $slew_limit [current_design]
  return $pins
}

# The cell that drives a pin's net
proc slew_driver {name} {
  set pin [get_pins $name]
  if {[get_property $pin direction] ne "output"} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return ""
    }
    set pin $drivers
  }
  return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}

# A level's own repairs on the routed database, before the margins are read
set feedthrough_swapped 0
foreach hook [lsort [glob -nocomplain flow/$level/eco/*.tcl]] {
  source $hook
}

set slew_pins [slew_violators]
utl::info FLW 86 "6_eco: [dict size $slew_pins] pins within $slew_margin ps of the $slew_limit ps slew limit."
set needs_timing [expr {$feedthrough_swapped > 0 || [sta::worst_slack -max] < $setup_margin || [sta::worst_slack -min] < $hold_margin
  || [dict size $slew_pins] > 0}]
if {!$needs_timing} {
  utl::info FLW 91 "6_eco: nothing to mend, the routed database is written unchanged."
  set after $before
  set drc_after $drc_before
  set swapped 0
} else {
  # Repair setup by threshold flavor only
  # A flavor swap keeps the cell's footprint and pins, so no wire changes. repair_timing's swaps
  # go through the global router, which crashed without routes and, given routes, removed the
  # wires of every swapped cell's nets, so the swaps are made here on the database: each cell on
  # a path below the margin moves to SLVT, path by path, worst first, until none is left or no
  # cell on the remaining paths can move. Moves that change a footprint or add cells need new
  # routes, which this stage does not make.
  set swapped 0
  for {set pass 0} {$pass < 20} {incr pass} {
    set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $setup_margin -sort_by_slack]
    if {[llength $paths] == 0} {
      break
    }
    set moved 0
    foreach inst [path_cells $paths] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavor]} {
        continue
      }
      if {[string match SDF* $base] || [string match ICG* $base] || [string match DFF* $base]} {
        continue
      }
      set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if {$faster eq "NULL"} {
        continue
      }
      $inst swapMaster $faster
      incr moved
    }
    incr swapped $moved
    utl::info FLW 93 "6_eco swap pass $pass: [llength $paths] paths below the margin, $moved cells to SLVT,\
      worst setup [format %.1f [sta::worst_slack -max]] ps."
    if {$moved == 0} {
      break
    }
  }

  # Repair hold the same way, towards slower flavors
  # Each cell on a path below the hold margin moves one flavor slower (SLVT to LVT, LVT to RVT),
  # and the move is taken back if the worst setup slack falls below the setup margin or below what
  # it was. A path that no swap mends stays, and sign-off reports it.
  set slower_flavor {SL L L R}
  for {set pass 0} {$pass < 10} {incr pass} {
    set paths [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $hold_margin -sort_by_slack]
    if {[llength $paths] == 0} {
      break
    }
    set moved 0
    foreach inst [path_cells $paths] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base flavor]} {
        continue
      }
      if {[string match SDF* $base] || [string match ICG* $base] || [string match DFF* $base]} {
        continue
      }
      set slower [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get $slower_flavor $flavor]]
      if {$slower eq "NULL"} {
        continue
      }
      set setup_before [sta::worst_slack -max]
      set old [$inst getMaster]
      $inst swapMaster $slower
      if {[sta::worst_slack -max] < min($setup_margin, $setup_before)} {
        $inst swapMaster $old
      } else {
        incr moved
      }
    }
    incr swapped $moved
    utl::info FLW 88 "6_eco hold pass $pass: [llength $paths] paths below the margin, $moved cells slower,\
      worst hold [format %.1f [sta::worst_slack -min]] ps."
    if {$moved == 0} {
      break
    }
  }

  # Repair slew the same way, towards faster flavors
  # The cell that drives each pin near the limit moves one flavor faster (RVT to LVT, LVT to SLVT),
  # and the move is taken back if the worst hold slack falls below the hold margin or below what
  # it was. A hold delay cell qualifies: the one that drove the first routed top's worst slew had
  # 140 ps of hold slack to spare at the fast corner. A pin that no swap mends stays, and sign-off
  # reports it.
  set faster_flavor {R L L SL}
  for {set pass 0} {$pass < 3 && [dict size $slew_pins] > 0} {incr pass} {
    set moved 0
    set drivers {}
    foreach name [dict keys $slew_pins] {
      set inst [slew_driver $name]
      if {$inst ne "" && $inst ni $drivers} {
        lappend drivers $inst
      }
    }
    foreach inst $drivers {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavor]} {
        continue
      }
      if {[string match SDF* $base] || [string match ICG* $base] || [string match DFF* $base]} {
        continue
      }
      set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get $faster_flavor $flavor]]
      if {$faster eq "NULL"} {
        continue
      }
      set hold_before [sta::worst_slack -min]
      set old [$inst getMaster]
      $inst swapMaster $faster
      if {[sta::worst_slack -min] < min($hold_margin, $hold_before)} {
        $inst swapMaster $old
      } else {
        incr moved
        utl::info FLW 84 "6_eco slew: [$inst getName] $master to [$faster getName]."
      }
    }
    incr swapped $moved
    set slew_pins [slew_violators]
    utl::info FLW 85 "6_eco slew pass $pass: $moved cells faster, [dict size $slew_pins] pins still within the margin."
    if {$moved == 0} {
      break
    }
  }
  utl::info FLW 89 "6_eco: $swapped cells changed threshold flavor."

  set drc_after $drc_before

  # Time the result on a fresh extraction of the written database
  write_db $results/6_eco.odb
  extract 6_eco.odb 6_eco_after
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  set after [corner_slacks]
  utl::info FLW 94 "6_eco after repair: $after, router violations $drc_after."
}

# Report and write
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
report_design_area
set report [open $results/reports/6_eco.json w]
puts $report "{\n  \"level\": \"$level\",\n  \"stage\": \"6_eco\","
set lines {}
dict for {key value} $before {
  lappend lines "  \"before_$key\": $value"
}
dict for {key value} $after {
  lappend lines "  \"$key\": $value"
}
lappend lines "  \"drc_before\": $drc_before" "  \"drc\": $drc_after" "  \"swapped_cells\": $swapped" \
  "  \"unrouted_nets\": $unrouted"
puts $report [join $lines ",\n"]
puts $report "}"
close $report
write_db $results/6_eco.odb
if {$unrouted > 0} {
  utl::error FLW 95 "6_eco: $unrouted nets have no route."
}
if {$drc_after > 0} {
  utl::warn FLW 99 "6_eco: $drc_after routing violations remain on nets $drc_net_names,\
    listed in $results/reports/6_route_drc.rpt."
}
utl::info FLW 96 "6_eco: $after, $drc_after routing violations."
