# Giau-GRE top level, second revision (giau_gre_eco)
# The specification's limits of the top, in which only the second revision's port budgets differ:
# R and B 0.65 ns and W 0.625 ns on every pin of the group in both directions, all 0.5 ns in the base.
kind = "block"
kit = "asap7"
cells = 22000                      # ceiling: twice the top's own planned 11,000

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% rail budget

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_64x256 = 1.5

# Clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 1.6667
uncertainty_ns = [0.008, 0.050]

# Clocks, scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["fab_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

# AXI4 read data and write response
[[timing.port]]
name = ["m_axi_r*", "m_axi_b*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# AXI4 read and write address
[[timing.port]]
name = ["m_axi_ar*", "m_axi_aw*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# AXI4 write data
[[timing.port]]
name = ["m_axi_w*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# Command stream and its responses
[[timing.port]]
name = ["cmd_*", "rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

# Every port: drive and load
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained graph throughput, percent of one row per 16/LANES cycles
[[goal]]
figure = "bench_throughput_pct"
min = 90

# Outline fixed at RTL freeze: 324.432 x 206.52 um (1.57:1), channels at most 12 um
[[goal]]
figure = "die_area_um2"
min = 67001.3
max = 67002.1

[[goal]]
figure = "die_width_um"
min = 324.43
max = 324.44

[[goal]]
figure = "die_height_um"
min = 206.51
max = 206.53
