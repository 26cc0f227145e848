# Synthesis with clock gates

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Elaborate and optimize flat
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

# Drop assertions and prints
chformal -remove
delete t:\$print
opt -purge

# Name flops after their registers
splitnets
yosys rename -wire t:*DFF*

# Gate registers that share an enable
# SE is tied low here and joined to scan_en by the scan script. Flops with a
# synchronous reset keep their enable, since a gated clock would block reset.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Map flops, then logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Keep ABC's buffers off SLVT, to hold the SLVT share under 32%
foreach cell $::env(SYNTH_ONLY_DONT_USE) {
  lappend abc_args -dont_use $cell
}
abc {*}$abc_args

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Strip parameters from the blackboxed partitions
# slang lists a blackbox's local parameters and genvars as parameters of
# each instance, which the partition's own netlist does not have.
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
  set cells [tee -q -s result.string dump t:$module]
  set names [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells]
  foreach {line name} $names {
    setparam -unset $name t:$module
  }
}

# Check and report
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

# Write the netlist
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
