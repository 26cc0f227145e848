# Gather partition flow constraints

# Clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Give the queue, tag and slot macros a 10% derate, since they have only a
# typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x28]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x28]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Drivers and loads
# Leave the clock port undriven here, because a timing model written from
# this file would count the driver into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]

# Every port, 60% of the period outside
set_input_delay {*}$clk_edge -max 750 [all_inputs -no_clocks]
set_input_delay {*}$clk_edge -min 0 [all_inputs -no_clocks]
set_output_delay {*}$clk_edge -max 750 [all_outputs]
set_output_delay {*}$clk_edge -min 0 [all_outputs]

# Give paths from scan_en and test_mode eight clk cycles, because both change
# only at the 10 ns test clock.
set_multicycle_path -setup 8 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 7 -from [get_ports {scan_en test_mode}]
