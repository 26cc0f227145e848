#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import glob
import json
import os
import re
import sys

PLATFORM_LEF = "/opt/orfs/flow/platforms/asap7/lef"

# Utilization may drift this many percentage points from its target
UTILIZATION_TOLERANCE = 2.0

# Keep-out around every macro and partition, and the row height, um
MACRO_HALO = 1.0
ROW_HEIGHT = 0.27

# Largest cell density in the top's pin band, percent
BAND_DENSITY_LIMIT = 40.0
BAND_HEIGHT = 12.0

AXI_FIELDS = {
    "ar": ["arid", "araddr", "arlen", "arsize", "arburst", "arlock", "arcache", "arprot", "arqos",
           "arvalid", "arready"],
    "aw": ["awid", "awaddr", "awlen", "awsize", "awburst", "awlock", "awcache", "awprot", "awqos",
           "awvalid", "awready"],
    "w": ["wdata", "wstrb", "wlast", "wvalid", "wready"],
    "r": ["rid", "rdata", "rresp", "rlast", "rvalid", "rready"],
    "b": ["bid", "bresp", "bvalid", "bready"],
}
SOUTH_THIRDS = {
    "base": [["ar", "aw"], ["r", "b"], ["w"]],
    "eco": [["w"], ["r", "b"], ["ar", "aw"]],
}

# Floorplan and scan targets of each level
# Macros are listed by master, west to east, with their DEF orientation (FN is mirrored, MY) and
# the partition edge they must touch.
TARGETS = {
    "gre_tile": {
        "utilization_pct": 52.0,
        "macros": {"fakeram_256x128": [("FN", "south"), ("N", "south"), ("FN", "south"), ("N", "south")]},
        "pin_edges": {"*": "east"},
        "pin_layers": {"east": {"M4"}},
        "routing_layer": "M6",
        "supply_layer": "M6",
        "chains": {"clk": 4},
    },
    "gre_gather": {
        "utilization_pct": 54.0,
        "macros": {"fakeram7_64x256": [("FN", "west"), ("FN", "west")],
                   "fakeram_256x64": [("N", "east")],
                   "fakeram7_64x28": [("N", "east")]},
        "pin_edges": {"*": "south"},
        "pin_layers": {"south": {"M3", "M5"}},
        "routing_layer": "M6",
        "supply_layer": "M6",
        "chains": {"clk": 4},
    },
    "giau_gre": {
        "utilization_pct": None,
        "macros": {"fakeram7_64x256": [("FN", None)]},
        "partitions": {"u_tile0": "N", "u_tile1": "N", "u_tile2": "FN", "u_tile3": "FN", "u_gather": "N"},
        "pin_edges": {"m_axi_*": "south", "*": "west"},
        "pin_layers": {"south": {"M5", "M7"}, "west": {"M4", "M6"}},
        "routing_layer": "M7",
        "supply_layer": "M7",
        "chains": {"clk": 3, "fab_clk": 1},
        "band": True,
    },
}


def read_lefs(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_def(path):
    """Die, components, pins, nets, regions and groups of a DEF file."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    rows = {}
    for name, x, y, count, step in re.findall(r"^ROW (\S+) \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0 ;", text, re.M):
        x, y = float(x) / units, float(y) / units
        rows[name] = (x, y, x + int(count) * float(step) / units, y + ROW_HEIGHT)

    components = {}
    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", rest)
        location = None
        if placed:
            location = (float(placed.group(1)) / units, float(placed.group(2)) / units, placed.group(3))
        components[name] = {"master": master, "location": location}

    pins = {}
    for entry in section("PINS").split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        use = re.search(r"\+ USE (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        box = None
        if layer and placed:
            x, y = float(placed.group(1)), float(placed.group(2))
            x0, y0, x1, y1 = (float(v) for v in layer.groups()[1:])
            box = ((x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units)
        pins[match.group(1)] = {
            "net": match.group(2),
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "box": box,
        }

    nets = {}
    for entry in section("NETS").split(";\n"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
        nets[match.group(1)] = terms

    regions = {}
    for entry in section("REGIONS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        if match:
            regions[match.group(1)] = [float(v) / units for v in match.groups()[1:]]
    groups = {}
    for entry in section("GROUPS").split(";"):
        match = re.search(r"-\s+(\S+)(.*?)\+\s+REGION\s+(\S+)", entry, re.S)
        if match:
            groups[match.group(1)] = {"members": match.group(2).split(), "region": match.group(3)}
    directions = dict(re.findall(r"-\s+(\S+)\s+\+\s+NET\s+\S+\s+\+\s+DIRECTION\s+(\S+)", text))
    return {"die": die, "components": components, "pins": pins, "nets": nets, "regions": regions,
            "groups": groups, "directions": directions, "rows": rows}


def unescape(name):
    return name.replace("\\", "")


class Checker:
    def __init__(self, level, design, masters, report, revision):
        self.level = level
        self.target = TARGETS[level]
        self.design = design
        self.masters = masters
        self.report = report
        self.revision = revision
        self.failures = []

    def fail(self, message):
        self.failures.append(message)
        print("FAIL " + message)

    def passed(self, message):
        print("ok   " + message)

    def cell_box(self, name):
        component = self.design["components"][name]
        width, height = self.masters[component["master"]]["size"]
        x, y, orient = component["location"]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def check_utilization(self):
        target = self.target["utilization_pct"]
        if target is None:
            self.passed("utilization has no target at this level (%.1f%%)" % self.report["utilization_pct"])
            return
        value = self.report["utilization_pct"]
        if abs(value - target) > UTILIZATION_TOLERANCE:
            self.fail("utilization %.1f%%, target %.0f%% +- %.0f" % (value, target, UTILIZATION_TOLERANCE))
        else:
            self.passed("utilization %.1f%% (target %.0f%%)" % (value, target))

    def check_layers(self):
        if self.report["max_routing_layer"] != self.target["routing_layer"]:
            self.fail("routing stops at %s, target %s" % (self.report["max_routing_layer"], self.target["routing_layer"]))
        else:
            self.passed("routing layers up to %s" % self.report["max_routing_layer"])
        supply = {pin["layer"] for pin in self.design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
        supply |= set(self.report["supply_pin_layers"].split())
        if supply != {self.target["supply_layer"]}:
            self.fail("supply pins on %s, target %s only" % (sorted(supply), self.target["supply_layer"]))
        else:
            self.passed("supply pins on %s" % self.target["supply_layer"])

    def edge_of(self, box):
        x0, y0, x1, y1 = self.design["die"]
        edges = []
        if abs(box[1] - y0) < 1e-3:
            edges.append("south")
        if abs(box[3] - y1) < 1e-3:
            edges.append("north")
        if abs(box[0] - x0) < 1e-3:
            edges.append("west")
        if abs(box[2] - x1) < 1e-3:
            edges.append("east")
        return edges

    def check_pins(self):
        bad = 0
        for name, pin in sorted(self.design["pins"].items()):
            if pin["use"] != "SIGNAL":
                continue
            plain = unescape(name)
            edge = next(side for pattern, side in self.target["pin_edges"].items()
                        if re.fullmatch(pattern.replace("*", ".*"), plain))
            if pin["box"] is None or edge not in self.edge_of(pin["box"]):
                self.fail("pin %s is not on the %s edge" % (plain, edge))
                bad += 1
            elif pin["layer"] not in self.target["pin_layers"][edge]:
                self.fail("pin %s on %s, the %s edge takes %s" % (plain, pin["layer"], edge,
                                                                 sorted(self.target["pin_layers"][edge])))
                bad += 1
        if not bad:
            self.passed("every signal pin on its edge and layer")
        if self.level == "giau_gre":
            self.check_pin_order()

    def check_pin_order(self):
        width = self.design["die"][2]
        pins = {unescape(name): pin for name, pin in self.design["pins"].items()}
        previous = -1.0
        bad = 0
        for third, groups in enumerate(SOUTH_THIRDS[self.revision]):
            for group in groups:
                for field in AXI_FIELDS[group]:
                    bits = [name for name in pins if re.fullmatch(r"m_axi_%s(\[\d+\])?" % field, name)]
                    bits.sort(key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)) if "[" in name else 0)
                    for name in bits:
                        x = (pins[name]["box"][0] + pins[name]["box"][2]) / 2
                        if not third * width / 3 <= x <= (third + 1) * width / 3 or x < previous:
                            if not bad:
                                first = "%s at x = %.2f" % (name, x)
                            bad += 1
                        previous = x
        if bad:
            self.fail("%d south pins out of the %s order, first %s" % (bad, self.revision, first))
        else:
            self.passed("south edge in the %s pin order" % self.revision)

    def check_macros(self):
        components = self.design["components"]
        die = self.design["die"]
        for master, expected in self.target["macros"].items():
            found = sorted((name for name, c in components.items() if c["master"] == master),
                           key=lambda name: components[name]["location"][0])
            if len(found) != len(expected):
                self.fail("%d %s, expected %d" % (len(found), master, len(expected)))
                continue
            for name, (orient, edge) in zip(found, expected):
                box = self.cell_box(name)
                actual = components[name]["location"][2]
                # Macros sit on the core edge, which lies at most 1.1 um inside the die
                near = {"south": box[1] - die[1], "north": die[3] - box[3], "west": box[0] - die[0],
                        "east": die[2] - box[2]}
                if actual != orient:
                    self.fail("%s is %s, expected %s" % (unescape(name), actual, orient))
                elif edge and near[edge] > 1.1:
                    self.fail("%s stands %.2f um off the %s edge" % (unescape(name), near[edge], edge))
                else:
                    self.passed("%s %s%s" % (unescape(name), actual, " on the %s edge" % edge if edge else ""))
        for name, orient in self.target.get("partitions", {}).items():
            component = components.get(name)
            if component is None or component["location"] is None:
                self.fail("partition %s is not placed" % name)
            elif component["location"][2] != orient:
                self.fail("partition %s is %s, expected %s" % (name, component["location"][2], orient))
            else:
                self.passed("partition %s %s" % (name, orient))

    def check_keepouts(self):
        blocks = [self.cell_box(name) for name, c in self.design["components"].items()
                  if self.masters[c["master"]]["class"].startswith("BLOCK")]
        halo = MACRO_HALO - 0.01

        def inside(box):
            return any(box[0] < bx1 + halo and box[2] > bx0 - halo and box[1] < by1 + halo and box[3] > by0 - halo
                       for bx0, by0, bx1, by1 in blocks)

        rows = [name for name, box in self.design["rows"].items() if inside(box)]
        if rows:
            self.fail("%d rows inside a macro keep-out, first %s" % (len(rows), rows[0]))
        else:
            self.passed("no row inside the %.1f um keep-out of %d macros" % (MACRO_HALO, len(blocks)))

        # Global placement overlaps freely, so cells are judged once legalized
        if self.report["stage"] == "4_1_gpl":
            return
        cells = [name for name, component in self.design["components"].items()
                 if self.masters[component["master"]]["class"].startswith("CORE")
                 and component["location"] is not None and inside(self.cell_box(name))]
        if cells:
            self.fail("%d cells inside a macro keep-out, first %s" % (len(cells), unescape(cells[0])))
        else:
            self.passed("no cell inside the keep-outs")

    def check_band(self):
        if not self.target.get("band"):
            return
        die = self.design["die"]
        area = 0.0
        for name, component in self.design["components"].items():
            if component["location"] is None or not self.masters[component["master"]]["class"].startswith("CORE"):
                continue
            x0, y0, x1, y1 = self.cell_box(name)
            if y1 <= BAND_HEIGHT:
                area += (x1 - x0) * (y1 - y0)
        density = 100.0 * area / ((die[2] - die[0]) * BAND_HEIGHT)
        if density >= BAND_DENSITY_LIMIT:
            self.fail("pin band density %.1f%%, limit %.0f%%" % (density, BAND_DENSITY_LIMIT))
        else:
            self.passed("pin band density %.1f%%" % density)
        group = self.design["groups"].get("band_registers")
        if group is None:
            self.fail("no band register group")
            return
        x0, y0, x1, y1 = self.design["regions"][group["region"]]
        locations = [self.design["components"][name]["location"] for name in group["members"]]
        outside = [location for location in locations
                   if location is None or not (x0 <= location[0] <= x1 and y0 <= location[1] <= y1)]
        if outside:
            self.fail("%d band registers outside their region" % len(outside))
        else:
            self.passed("%d W, AR and AW registers in the band region" % len(group["members"]))

    def check_chains(self):
        components = self.design["components"]
        nets = self.design["nets"]
        directions = self.design["directions"]
        net_of = {}
        for net, terms in nets.items():
            for term in terms:
                net_of[term] = net

        def drives(term):
            inst, pin = term
            if inst == "PIN":
                return directions.get(pin) == "INPUT"
            return self.masters[components[inst]["master"]]["pins"].get(pin) == "OUTPUT"

        def driver(net):
            return next((term for term in nets.get(net, []) if drives(term)), None)

        def clock_root(inst):
            net = net_of.get((inst, "CLK"))
            for _ in range(64):
                source = driver(net)
                if source is None:
                    return None
                if source[0] == "PIN":
                    return unescape(source[1])
                net = net_of.get((source[0], "CLK"), net_of.get((source[0], "A")))
            return None

        def next_stops(term):
            """Scan inputs and output ports reached from a pin's net, across buffers."""
            net = net_of.get(term)
            for _ in range(64):
                loads = [t for t in nets.get(net, []) if not drives(t)]
                stops = [t for t in loads if t[0] == "PIN" or t[1] == "SI"]
                if stops:
                    return stops
                buffers = [t for t in loads if t[1] == "A" and re.match(r"BUF", components[t[0]]["master"])]
                if not buffers:
                    return []
                net = net_of.get((buffers[0][0], "Y"))
            return []

        scan_flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
        seen = set()
        chains = {}
        ports = [name for name in self.design["pins"] if re.fullmatch(r"scan_in\[\d+\]", unescape(name))]
        for port in sorted(ports, key=lambda name: int(re.search(r"\d+", name).group())):
            index = re.search(r"\d+", port).group()
            stops = next_stops(("PIN", port))
            flops = []
            while len(stops) == 1 and stops[0][0] in scan_flops and stops[0][0] not in flops:
                flops.append(stops[0][0])
                stops = next_stops((stops[0][0], "QN"))
            if not flops:
                continue
            domains = {clock_root(flop) for flop in flops}
            if [unescape(t[1]) for t in stops] != ["scan_out[%s]" % index]:
                self.fail("chain %s does not end on scan_out[%s]" % (index, index))
            if len(domains) != 1:
                self.fail("chain %s mixes clock domains %s" % (index, sorted(d or "?" for d in domains)))
            source = driver(net_of.get((flops[-1], "D")))
            if source and source[0] != "PIN" and (source[0], "CLK") in net_of \
                    and clock_root(source[0]) not in domains:
                self.fail("chain %s ends on a synchronizer's first stage" % index)
            chains[index] = (sorted(d or "?" for d in domains)[0], len(flops))
            seen.update(flops)
        counts = {}
        for domain, _ in chains.values():
            counts[domain] = counts.get(domain, 0) + 1
        if counts != self.target["chains"]:
            self.fail("chains per clock %s, target %s" % (counts, self.target["chains"]))
        else:
            self.passed("chains per clock %s, lengths %s" % (counts, [n for _, n in chains.values()]))
        missing = scan_flops - seen
        if missing:
            self.fail("%d scan flops on no chain, first %s" % (len(missing), unescape(sorted(missing)[0])))
        else:
            self.passed("every one of %d scan flops on a chain" % len(scan_flops))

    def run(self):
        print("check_floorplan: %s" % self.level)
        self.check_utilization()
        self.check_layers()
        self.check_pins()
        self.check_macros()
        self.check_keepouts()
        self.check_band()
        self.check_chains()
        return not self.failures


def check(level, def_path, report_path, revision):
    lefs = glob.glob(os.path.join(PLATFORM_LEF, "*.lef"))
    results = os.path.dirname(os.path.dirname(os.path.abspath(def_path)))
    lefs += glob.glob(os.path.join(results, "*", "views", "*.lef"))
    masters = read_lefs(lefs)
    design = read_def(def_path)
    with open(report_path) as handle:
        report = json.load(handle)
    checker = Checker(level, design, masters, report, revision)
    checker.run()
    return checker


def run_self_test():
    """The bad case must fail on every fault it carries."""
    case = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "check_floorplan_bad")
    print("check_floorplan: self-test on %s" % os.path.normpath(case))
    checker = check("gre_tile", os.path.join(case, "gre_tile.def"), os.path.join(case, "gre_tile.json"), "base")
    with open(os.path.join(case, "expected.txt")) as handle:
        expected = [line.strip() for line in handle if line.strip()]
    missing = [text for text in expected if not any(text in failure for failure in checker.failures)]
    for text in missing:
        print("self-test: no failure reported for '%s'" % text)
    ok = bool(checker.failures) and not missing
    print("check_floorplan: self-test %s (%d faults reported, %d expected)"
          % ("PASS" if ok else "FAIL", len(checker.failures), len(expected)))
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--report")
    parser.add_argument("--revision", default="base", choices=sorted(SOUTH_THIRDS))
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if run_self_test() else 1)
    if not (args.level and args.def_path and args.report):
        parser.error("--level, --def and --report are required")
    ok = not check(args.level, args.def_path, args.report, args.revision).failures
    print("check_floorplan: %s %s" % (args.level, "PASS" if ok else "FAIL"))
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
