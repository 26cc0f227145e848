# Giau-GRE functional mode, second revision

# Clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name fab_clk -period 1666.7 [get_ports fab_clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -setup 50 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk fab_clk}]

# Hold scan shift and test mode off in functional use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Give the write queue macro a 10% derate, since it has only a typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set fab_edge [at_mean_arrival fab_clk]

# AXI4 read data
# The second revision gives the controller 650 ps of the cycle on R and B, and 625 ps on W,
# on every pin of each group in both directions.
set axi_r_in [get_ports {m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid}]
set_input_delay {*}$clk_edge -max 650 $axi_r_in
set_input_delay {*}$clk_edge -min 0 $axi_r_in
set_output_delay {*}$clk_edge -max 650 [get_ports m_axi_rready]
set_output_delay {*}$clk_edge -min 0 [get_ports m_axi_rready]

# AXI4 write response
set axi_b_in [get_ports {m_axi_bid* m_axi_bresp* m_axi_bvalid}]
set_input_delay {*}$clk_edge -max 650 $axi_b_in
set_input_delay {*}$clk_edge -min 0 $axi_b_in
set_output_delay {*}$clk_edge -max 650 [get_ports m_axi_bready]
set_output_delay {*}$clk_edge -min 0 [get_ports m_axi_bready]

# AXI4 read and write address
set axi_a_out [get_ports {m_axi_ar* m_axi_aw*} -filter "direction == output"]
set_output_delay {*}$clk_edge -max 550 $axi_a_out
set_output_delay {*}$clk_edge -min 0 $axi_a_out
set_input_delay {*}$clk_edge -max 550 [get_ports {m_axi_arready m_axi_awready}]
set_input_delay {*}$clk_edge -min 0 [get_ports {m_axi_arready m_axi_awready}]

# AXI4 write data
set axi_w_out [get_ports {m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_wvalid}]
set_output_delay {*}$clk_edge -max 625 $axi_w_out
set_output_delay {*}$clk_edge -min 0 $axi_w_out
set_input_delay {*}$clk_edge -max 625 [get_ports m_axi_wready]
set_input_delay {*}$clk_edge -min 0 [get_ports m_axi_wready]

# Command stream
set fab_in [get_ports {cmd_valid cmd_data* rsp_ready}]
set fab_out [get_ports {cmd_ready rsp_valid rsp_data*}]
set_input_delay {*}$fab_edge -max 750 $fab_in
set_input_delay {*}$fab_edge -min 0 $fab_in
set_output_delay {*}$fab_edge -max 750 $fab_out
set_output_delay {*}$fab_edge -min 0 $fab_out

# Scan ports, chain 23 on fab_clk and the others on clk
set scan_in_clk {}
set scan_out_clk {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend scan_in_clk [get_ports "scan_in\[$chain\]"]
  lappend scan_out_clk [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_edge -max 500 $scan_in_clk
set_input_delay {*}$clk_edge -min 0 $scan_in_clk
set_output_delay {*}$clk_edge -max 500 $scan_out_clk
set_output_delay {*}$clk_edge -min 0 $scan_out_clk
set_input_delay {*}$fab_edge -max 500 [get_ports {scan_in[23]}]
set_input_delay {*}$fab_edge -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$fab_edge -max 500 [get_ports {scan_out[23]}]
set_output_delay {*}$fab_edge -min 0 [get_ports {scan_out[23]}]

# Bound both resets to the shorter period and leave out hold, because they
# are asynchronous pins that reach only their synchronizers.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {rst_n fab_rst_n}]

# Bound crossings between the asynchronous clocks to the shorter period,
# because each is a Gray pointer or a held word behind a synchronizer.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fab_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks clk]

# Leave out hold between the asynchronous clocks, which the synchronizers cover.
set_false_path -hold -from [get_clocks clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks clk]
