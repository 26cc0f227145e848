# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en_net [[$block findBTerm scan_en] getNet]

# Find the synchronizer stages
# A first stage takes D, through buffers or inverters at most, from a flop of another clock, and
# a second stage takes it from a first stage. Both keep their plain flop, so no chain passes
# through a crossing. Reset synchronizers use DFFASRHQN and never match DFFHQN.
proc source_flop {flop} {
  set driver [driver_of [[$flop findITerm D] getNet] 1]
  if {$driver ne "" && [[$driver getInst] findITerm CLK] ne "NULL"} {
    return [$driver getInst]
  }
  return ""
}
set flops {}
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set first_stages {}
foreach flop $flops {
  set source [source_flop $flop]
  if {$source ne "" && [clock_port [$source findITerm CLK]] ne [clock_port [$flop findITerm CLK]]} {
    lappend first_stages $flop
  }
}
set synchronizers $first_stages
foreach flop $flops {
  if {[source_flop $flop] in $first_stages} {
    lappend synchronizers $flop
  }
}

# Swap plain flops for scan flops of the same drive and threshold
set swapped 0
foreach inst $flops {
  if {$inst in $synchronizers} {
    continue
  }
  regexp {^DFFHQNx([1-3])_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> drive vt
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  incr swapped
}
utl::info FLW 20 "Swapped $swapped flops for scan flops, kept [llength $synchronizers] synchronizer flops."

# Tie every clock gate's test enable to scan_en
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set tie_net [$enable getNet]
  $enable disconnect
  $enable connect $scan_en_net
  incr gates

  # Remove the tie cell once nothing else reads it
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
}
utl::info FLW 21 "Tied the test enable of $gates clock gates to scan_en."
