#!/usr/bin/env python3
"""Cell count of a synthesized netlist"""

import collections
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def main(netlist, report):
    print(f"cell_report: reading {netlist}")
    text = open(netlist).read()
    cells = collections.Counter(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M))
    cells.pop("module", None)

    # Sort instances by kind
    standard = {name: count for name, count in cells.items() if "_ASAP7_75t_" in name}
    macros = {name: count for name, count in cells.items() if name not in standard}
    flavour = collections.Counter()
    for name, count in standard.items():
        flavour[FLAVOURS[name.rsplit("_", 1)[1]]] += count
    total = sum(standard.values())
    flops = sum(count for name, count in standard.items() if re.match(r"(DFF|ASYNC_DFF|SDF)", name))
    gates = sum(count for name, count in standard.items() if name.startswith("ICG"))
    buffers = sum(count for name, count in standard.items() if re.match(r"(BUF|TIE)", name))
    slvt = 100.0 * flavour["SLVT"] / total if total else 0.0

    # Write the table
    lines = [
        f"netlist            {netlist}",
        f"cells              {total}",
        f"logic_cells        {total - buffers}",
        f"buffers_and_ties   {buffers}",
        f"flops              {flops}",
        f"clock_gates        {gates}",
    ]
    lines += [f"{name.lower() + '_cells':<19}{flavour[name]}" for name in ("LVT", "RVT", "SLVT")]
    lines += [f"slvt_pct           {slvt:.1f}"]
    lines += [f"macro              {name} x{count}" for name, count in sorted(macros.items())]
    with open(report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if slvt > 32.0:
        print(f"cell_report: warning: the SLVT share {slvt:.1f}% is over the 32% limit")


if __name__ == "__main__":
    main(*sys.argv[1:3])
