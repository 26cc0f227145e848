# Reduce tile (gre_tile), placed four times in giau_gre
kind = "block"
kit = "asap7"
cells = 48000                      # ceiling: twice the planned 24,000

[limits]
ir_drop_pct = 1.0                  # the tile's share of the 3% rail budget

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.5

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
