# Simulation models of the ASAP7 cells

import glob
import gzip
import os
import re
import subprocess

from netlist import PLATFORM

# Integrated clock gates have no function in Liberty, so read_liberty drops them.
# This model opens the enable latch while CLK is low, as latch_posedge_precontrol does.
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def liberty_files(corner="TT"):
    found = []
    for vt in ("R", "L", "SL"):
        pattern = os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_*_{vt}VT_{corner}_nldm_*.lib*")
        for path in sorted(glob.glob(pattern)):
            group = os.path.basename(path).split("_")[1]
            if group in ("AO", "OA", "SIMPLE", "INVBUF", "SEQ") and "250407" not in path:
                found.append(path)
    return found


def build(folder):
    """Write the cell models once into folder and return the file's path."""
    os.makedirs(folder, exist_ok=True)
    target = os.path.join(folder, "asap7_cells.v")
    if os.path.exists(target):
        return target

    # Unpack Liberty for Yosys
    plain = []
    gates = set()
    for path in liberty_files():
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        gates.update(re.findall(r"cell\s*\(\s*(ICG\w+)\s*\)", text))
        name = os.path.join(folder, os.path.basename(path).replace(".gz", ""))
        with open(name, "w") as handle:
            handle.write(text)
        plain.append(name)

    # Convert the cell functions
    script = "read_liberty -ignore_miss_func " + " ".join(plain) + f"; write_verilog -noattr {target}.tmp"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    with open(target + ".tmp", "a") as handle:
        for name in sorted(gates):
            handle.write(CLOCK_GATE.format(name=name))
    for name in plain:
        os.remove(name)
    os.rename(target + ".tmp", target)
    return target
