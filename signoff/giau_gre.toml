include = "signoff/giau_gre.limits.toml"
design = "design.json"

[files]
synth = "build/giau_gre/1_synth.v"
odb = "build/giau_gre/6_final.odb"
gds = "build/giau_gre/6_final.gds"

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
sdc = ["constraints/giau_gre/func.sdc"]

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

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after synthesis, and the clock gates' SE is tied to scan_en then"

[power]
workload = "test=workload"
mode = "func"

# Reset synchronizers, simulated as written
[[mutants.keep]]
module = "gre_reset_sync"
reason = "Its asynchronous assertion is its function. With a mutant select on its reset net the unmutated bench saw cmd_ready fall one fab_clk edge late in test=reset_clk, because the derived reset edge was not simulated as asynchronous; the RTL as written passes."
