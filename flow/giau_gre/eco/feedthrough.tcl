# Scan input feedthroughs into the partitions
#
# Sourced by the routed-repair stage of the top. Flat timing of the top of 8664955 read -25.0 ps
# (SS, func) on the path from scan_in[13], at the west edge, through seven top buffers and about
# 450 ps of buffers and wire, into the first scan flop of tile 3, which this stage, timed on the
# partitions' views, passed. This stage times a port against the mean clock arrival of the top's
# registers and the partitions' clock pins, and flat timing against the mean over every register of
# all levels (551 ps there, from 519 ps on the top's own sign-off of 1c1e5a9), so a port path into a
# partition has about 30 ps less in flat timing than here. The scan inputs' paths are the longest
# of them: each scan input fans out through buffers alone to the partition pin that starts its
# chain, across the die. Each of those buffers moves to SLVT, and a move is taken back if the worst
# hold slack falls below the stage's margin or below what it was.

# Buffers between a port and the partition pins that it reaches through buffers alone
proc feedthrough_buffers {bterm} {
  set buffers {}
  set nets [list [$bterm getNet]]
  set reached 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          set reached 1
        } elseif {[string match BUF* [$master getName]] && $inst ni $buffers} {
          lappend buffers $inst
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return [expr {$reached ? $buffers : {}}]
}

set feedthrough_swapped 0
set feedthrough_kept_back 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach inst [feedthrough_buffers $bterm] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavor]} {
      continue
    }
    set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$faster eq "NULL"} {
      continue
    }
    set hold_before [sta::worst_slack -min]
    set old [$inst getMaster]
    $inst swapMaster $faster
    if {[sta::worst_slack -min] < min($hold_margin, $hold_before)} {
      $inst swapMaster $old
      incr feedthrough_kept_back
    } else {
      incr feedthrough_swapped
    }
  }
}
utl::info FLW 128 "6_eco: $feedthrough_swapped buffers on the scan inputs' feedthroughs to SLVT,\
  $feedthrough_kept_back kept back for hold; worst setup [format %.1f [sta::worst_slack -max]] ps,\
  worst hold [format %.1f [sta::worst_slack -min]] ps."
