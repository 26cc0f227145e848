# Gather partition (gre_gather)
kind = "block"
kit = "asap7"
cells = 38000                      # ceiling: twice the planned 19,000

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% rail budget

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 1.5
macro_mw.fakeram7_64x28 = 1.5
macro_mw.fakeram_256x64 = 1.5

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]
