include = "signoff/giau_gre_eco.limits.toml"
design = "design.json"

# The second revision changes no logic, so its netlist is checked against the base's synthesis
[files]
synth = "build/giau_gre/1_synth.v"
odb = "build/giau_gre_eco/6_final.odb"
gds = "build/giau_gre_eco/6_final.gds"

# What the ECO may not change
# The clock tree, outline, ports and logic of the routed base stay. Pins and their order change by
# design, and so does the placement of the port cells and repeaters in the pin band.
[frozen]
start = "build/giau_gre/6_final.odb"
keep = ["clock_tree", "outline", "ports", "logic"]
reason = "The second revision moves the AXI4 W group to the west third of the south edge and AR and AW to the east third, on the routed base database."

# Hardened partitions
[[macro]]
name = "gre_tile"
lef = "build/gre_tile/views/gre_tile.lef"
gds = "build/gre_tile/6_final.gds"
lib = { slow = "build/gre_tile/views/gre_tile_SS.lib", typical = "build/gre_tile/views/gre_tile_TT.lib", fast = "build/gre_tile/views/gre_tile_FF.lib" }

[[macro]]
name = "gre_gather"
lef = "build/gre_gather/views/gre_gather.lef"
gds = "build/gre_gather/6_final.gds"
lib = { slow = "build/gre_gather/views/gre_gather_SS.lib", typical = "build/gre_gather/views/gre_gather_TT.lib", fast = "build/gre_gather/views/gre_gather_FF.lib" }

# Write queue, and the memories inside the partitions
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["eco/constraints/giau_gre/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/giau_gre/shift.sdc"]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_if.u_*_fifo.wr_*", "u_cmd_if.u_*_fifo.rd_*", "u_cmd_if.u_*_fifo.u_sync_to_*.d"]
reason = "Gray-coded pointers and reset stop flags of the command and response FIFOs, each through a two-flop gre_sync. Synthesis merges a binary pointer bit that equals a Gray bit into it."

[[crossing]]
scheme = "qualified"
from = ["u_cmd_if.u_*_fifo.storage"]
reason = "FIFO words are written on one clock and read on the other only once the synchronized write pointer shows them"

[[crossing]]
scheme = "reset"
from = ["rst_n", "fab_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous pins, each released through a gre_reset_sync in clk and in fab_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "in test mode gre_reset_sync passes the reset pin straight through, so the tester drives both resets directly and holds them inactive while shifting"

# Registers that synthesis renumbered
[[retimed]]
registers = ["u_axi_port.u_ar_buffer.entry*"]
reason = "Synthesis drops the 11 constant bits (arlen[7:2] and araddr[4:0]) of the AR buffer's two 46-bit entries and names the 35 flops left in each entry by their place among the remaining bits, so the netlist's entry[0][2] holds the RTL's entry[0][13] (araddr[5]). Matched by name, 66 of these flops and the AR output register behind them read as different. What they feed rests on the random runs; the gate-level bench runs pass on this netlist."

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after synthesis, and the clock gates' SE is tied to scan_en then"

[power]
workload = "test=workload"
mode = "func"

# Cells that the ECO adds or moves, as a share of the top's placed cells (at most 12%)
[[goal]]
figure = "eco_cells_added_moved_pct"
value = "100.0 * (cells_added + cells_moved) / placed_cells"
max = 12

# Reset synchronizers, simulated as written
[[mutants.keep]]
module = "gre_reset_sync"
reason = "Its asynchronous assertion is its function. With a mutant select on its reset net the unmutated bench saw cmd_ready fall one fab_clk edge late in test=reset_clk, because the derived reset edge was not simulated as asynchronous; the RTL as written passes."

# Outputs that the interface specification fixes
[[allow]]
what = "constant_output"
names = ["m_axi_arsize", "m_axi_arburst", "m_axi_arlock", "m_axi_arcache", "m_axi_arprot", "m_axi_arqos",
         "m_axi_awid", "m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_awlock", "m_axi_awcache",
         "m_axi_awprot", "m_axi_awqos", "m_axi_wstrb"]
reason = "The interface specification fixes these AXI4 fields: 32-byte beats, INCR bursts, no lock, cache, protection or QoS attributes, one write ID (0), four-beat writes of whole rows and all write strobes set."

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
         "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
         "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]",
         "m_axi_awaddr[5]", "m_axi_awaddr[6]"]
reason = "Reads start on 32-byte beats and last at most four beats, and writes start on 128-byte rows, as the interface specification states, so these address and length bits are always 0."

[[allow]]
what = "constant_output"
names = ["rsp_data[32]", "rsp_data[33]", "rsp_data[34]", "rsp_data[35]", "rsp_data[36]", "rsp_data[37]",
         "rsp_data[38]", "rsp_data[39]", "rsp_data[40]", "rsp_data[41]", "rsp_data[42]", "rsp_data[43]",
         "rsp_data[44]", "rsp_data[45]", "rsp_data[46]", "rsp_data[47]"]
reason = "The response word's bits 47:32 are 0 by the interface specification."

# Inputs that the interface specification ignores
[[allow]]
what = "unread_input"
names = ["m_axi_bid"]
reason = "Every write uses ID 0 and write responses are only counted, so bid is ignored, as the interface specification states."
