# Design load

set level $::env(LEVEL)
set results $::env(RESULTS)
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set lib_dir $platform_dir/lib/NLDM
set partitions {gre_tile gre_gather}
set rams {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_64x28}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Read Liberty for each corner
# Corners carry the names that sign-off uses (SS, FF, TT). A view session loads one corner only.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS FF"}]
define_corners {*}$corners
foreach corner $corners {
  foreach vt {L R SL} {
    foreach file [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                    OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                    SEQ_${vt}VT_${corner}_nldm_220123.lib] {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_$file
    }
  }
  foreach ram $rams {
    read_liberty -corner $corner $lib_dir/$ram.lib
  }
  if {$level eq "giau_gre"} {
    foreach partition $partitions {
      read_liberty -corner $corner [file dirname $results]/$partition/views/${partition}_$corner.lib
    }
  }
}

# Read the netlist or the previous stage
if {[info exists input_db]} {
  read_db $results/$input_db
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach ram $rams {
    read_lef $platform_dir/lef/$ram.lef
  }
  if {$level eq "giau_gre"} {
    foreach partition $partitions {
      read_lef [file dirname $results]/$partition/views/$partition.lef
    }
  }
  read_verilog $results/1_synth.v
  link_design $level
}

# Read constraints and wire parasitics
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/$level/flow.sdc"}]
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# Keep repair off the scan, clock-gate and weak cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}

# Routing layers of this level
set top_routing_layer [expr {$level eq "giau_gre" ? "M7" : "M6"}]

# Trace a clock pin back to its port, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Find the cell output that drives a net, looking through buffers and inverters
proc driver_of {net {through_buffers 0}} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || !$through_buffers
        || ![regexp {^(INV|BUF)} [[[$driver getInst] getMaster] getName]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
