#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Floorplan and scan targets on placed DEF
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

TARGET_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.5
ASPECT_RATIO = 1.5
ASPECT_TOLERANCE = 0.02
HALO_UM = 1.0
MACRO_TRACK_UM = 0.048
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS = ["M8", "M9"]
SCAN_CHAINS = 16

EAST_PREFIXES = ("l2_", "apb_", "scan_")
EAST_PORTS = ("pclk", "presetn", "clk", "rst_n")

# Pins of a fakeram sit on the west edge of its R0 view
PINS_EAST_ORIENTS = ("MY", "R180", "FN", "S")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lef_sizes(platform):
    sizes = {}
    lef_dir = os.path.join(platform, "lef")
    names = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    names += ["fakeram_256x64.lef", "fakeram7_64x28.lef", "fakeram7_64x256.lef"]
    for name in names:
        macro = None
        with open(os.path.join(lef_dir, name)) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "supply_pins": {}, "nets": defaultdict(list),
              "rows": [], "blockages": [], "special_layers": set(), "net_layers": set(),
              "die": None, "units": 1000.0}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                    design["die"] = [n / design["units"] for n in numbers[:4]]
                elif words[0] == "ROW":
                    row = parse_row(words, design["units"])
                    design["rows"].append(row)
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parse_statement(design, section, statement)
            statement = ""
    return design


def parse_row(words, units):
    x, y = float(words[3]) / units, float(words[4]) / units
    count, step = int(words[7]), float(words[11]) / units
    return (x, y, x + count * step)


def parse_statement(design, section, statement):
    units = design["units"]
    if section == "COMPONENTS":
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if match:
            location = None
            if place:
                location = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4))
            design["components"][match.group(1)] = (match.group(2), location)
    elif section == "PINS":
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        if match and use and use.group(1) in ("POWER", "GROUND"):
            design["supply_pins"][match.group(1)] = layer.group(1) if layer else None
        elif match:
            location = None
            if place:
                location = (float(place.group(2)) / units, float(place.group(3)) / units)
            design["pins"][match.group(1)] = (layer.group(1) if layer else None, location)
            design["nets"][match.group(2)].append(("PIN", match.group(1)))
    elif section == "NETS":
        match = re.match(r"\s*-\s+(\S+)", statement)
        if match:
            net = match.group(1)
            for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
                if component != "PIN":
                    design["nets"][net].append((component, pin))
            design["net_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))
    elif section == "BLOCKAGES":
        if "PLACEMENT" in statement:
            kind = "soft" if "SOFT" in statement else "partial" if "PARTIAL" in statement else "hard"
            design["blockages"].append(kind)
    elif section == "SPECIALNETS":
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))


def clean(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failures += 1


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, location) in design["components"].items():
        if master.startswith("fakeram") and location:
            width, height = sizes[master]
            if location[2] in ("R90", "R270", "MXR90", "MYR90", "E", "W", "FE", "FW"):
                width, height = height, width
            x, y, orient = location
            boxes[name] = (master, orient, x, y, x + width, y + height)
    return boxes


def check_outline(checker, design, sizes, floorplan):
    x0, y0, x1, y1 = floorplan["die"]
    ratio = (x1 - x0) / (y1 - y0)
    checker.result("outline", abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE and design["die"] == floorplan["die"],
                   f"{x1 - x0:.3f} x {y1 - y0:.3f} um, ratio {ratio:.3f}")

    # Synthesized cells and macros over the core, as the floorplan sized it
    margin = min((row[0] for row in floorplan["rows"]), default=0.0)
    core = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin)
    cell_area = 0.0
    macro_area = 0.0
    for master, location in floorplan["components"].values():
        width, height = sizes.get(master, (0.0, 0.0))
        if master.startswith("fakeram"):
            macro_area += width * height
        elif not master.startswith("TAPCELL"):
            cell_area += width * height
    utilization = 100.0 * (cell_area + macro_area) / core if core > 0 else 0.0
    checker.result("utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                   f"{utilization:.1f}% of the core at the floorplan "
                   f"({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros, {core:.0f} um2 core)")


def check_macros(checker, design, sizes):
    boxes = macro_boxes(design, sizes)
    x0, y0, x1, y1 = design["die"]
    count = sum(1 for master, _ in design["components"].values() if master.startswith("fakeram"))
    checker.result("macros placed", count == 23 and len(boxes) == 23,
                   f"{len(boxes)} of {count} macros placed, 23 expected")

    problems = []
    for name, (master, orient, bx0, by0, bx1, by1) in boxes.items():
        if bx0 < x0 or by0 < y0 or bx1 > x1 or by1 > y1:
            problems.append(f"{clean(name)} outside the die")
        if abs(by0 / MACRO_TRACK_UM - round(by0 / MACRO_TRACK_UM)) > 1e-6:
            problems.append(f"{clean(name)} off the M4 track pitch at y {by0:.3f}")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            if a[2] < b[4] and b[2] < a[4] and a[3] < b[5] and b[3] < a[5]:
                problems.append(f"{clean(first)} overlaps {clean(second)}")
    checker.result("macro legality", not problems, "; ".join(problems[:4]) or "inside, on track, no overlap")

    problems = []
    lanes = defaultdict(dict)
    for name, (master, orient, bx0, by0, bx1, by1) in boxes.items():
        faces_east = orient in PINS_EAST_ORIENTS
        text = clean(name)
        half = re.search(r"half\[(\d)\]", text)
        lane = re.search(r"lane\[(\d)\]", text)
        if master == "fakeram_256x64" and half:
            key = lane.group(1) if lane else "dirty"
            lanes[key][int(half.group(1))] = (faces_east, bx0, bx1, by0)
        elif not faces_east:
            problems.append(f"{text} pins face west")
    for lane, halves in sorted(lanes.items()):
        if set(halves) != {0, 1}:
            problems.append(f"lane {lane} has halves {sorted(halves)}")
            continue
        east, west = halves[0], halves[1]
        if not east[0] or west[0] or east[2] > west[1] or abs(east[3] - west[3]) > 1e-6:
            problems.append(f"lane {lane} halves do not face across one channel")
    checker.result("macro orientation", not problems and len(lanes) == 9,
                   "; ".join(problems[:4]) or f"{len(lanes)} lane units face their channels, tags and buffer face east")
    return boxes


def check_keepouts(checker, design, sizes, boxes, legal):
    intrusions = []
    for name, (master, location) in design["components"].items():
        if not legal:
            break
        if master.startswith("fakeram") or not location or master not in sizes:
            continue
        width, height = sizes[master]
        cx0, cy0 = location[0], location[1]
        cx1, cy1 = cx0 + width, cy0 + height
        for macro, box in boxes.items():
            if cx0 < box[4] + HALO_UM and box[2] - HALO_UM < cx1 and \
               cy0 < box[5] + HALO_UM and box[3] - HALO_UM < cy1:
                intrusions.append(f"{clean(name)} in the halo of {clean(macro)}")
                break
    rows = 0
    for row in design["rows"]:
        for box in boxes.values():
            if row[0] < box[4] + HALO_UM - 1e-3 and box[2] - HALO_UM + 1e-3 < row[2] and \
               row[1] < box[5] + HALO_UM - 1e-3 and box[3] - HALO_UM + 1e-3 < row[1] + 0.27:
                rows += 1
                break
    soft = design["blockages"].count("soft")
    cells = f"{len(intrusions)} cells" if legal else "cells not judged before legalization"
    checker.result("keep-outs", not intrusions and rows == 0 and boxes and soft >= 2,
                   f"{cells} and {rows} rows within {HALO_UM} um of a macro, "
                   f"{soft} soft row-gap blockages"
                   + (f" ({intrusions[0]})" if intrusions else ""))


def check_pins(checker, design):
    x0, y0, x1, y1 = design["die"]
    wrong = []
    unplaced = [name for name, (layer, location) in design["pins"].items() if not location]
    sides = defaultdict(int)
    for name, (layer, location) in design["pins"].items():
        if not location:
            continue
        x, y = location
        side = "west" if x <= x0 + 0.5 else "east" if x >= x1 - 0.5 else \
               "south" if y <= y0 + 0.5 else "north" if y >= y1 - 0.5 else "inside"
        port = name.split("[")[0]
        if port.startswith("lsu_"):
            expected = "west"
        elif port.startswith(EAST_PREFIXES) or port in EAST_PORTS:
            expected = "east"
        elif port == "tex_in":
            expected = "north"
        elif port == "tex_out":
            expected = "south"
        else:
            expected = "unknown"
        sides[side] += 1
        if side != expected:
            wrong.append(f"{name} on the {side} edge, {expected} expected")
    clock = design["pins"].get("clk", (None, None))[1]
    if clock and abs(clock[1] - (y0 + y1) / 2) > 1.0:
        wrong.append(f"clk at y {clock[1]:.2f}, not the middle of the east edge")
    detail = ", ".join(f"{count} {side}" for side, count in sorted(sides.items()))
    checker.result("pin sides", not wrong and not unplaced and design["pins"],
                   "; ".join(wrong[:3] + [f"{len(unplaced)} unplaced"] * bool(unplaced)) or detail)

    problems = []
    last = None
    width = 0
    for bit in range(544):
        north = design["pins"].get(f"tex_in[{bit}]", (None, None))[1]
        south = design["pins"].get(f"tex_out[{bit}]", (None, None))[1]
        if not north or not south:
            problems.append(f"bit {bit} missing")
            break
        if abs(north[0] - south[0]) > 1e-6:
            problems.append(f"bit {bit} at x {north[0]:.3f} north and {south[0]:.3f} south")
        if last is not None and north[0] <= last:
            problems.append(f"bit {bit} out of order")
        last = north[0]
        width += 1
    checker.result("texture bit order", not problems,
                   "; ".join(problems[:3]) or f"{width} bits, each tex_in straight above its tex_out")


def check_layers(checker, design, flow_dir):
    problems = []
    for name, (layer, location) in design["pins"].items():
        if layer not in SIGNAL_LAYERS:
            problems.append(f"pin {name} on {layer}")
    for layer in design["net_layers"]:
        if layer not in SIGNAL_LAYERS and layer != "M1":
            problems.append(f"signal wire on {layer}")
    for name, layer in design["supply_pins"].items():
        if layer not in POWER_LAYERS:
            problems.append(f"supply pin {name} on {layer}")
    missing = [layer for layer in POWER_LAYERS if layer not in design["special_layers"]]
    if missing:
        problems.append(f"no supply mesh on {', '.join(missing)}")
    settings = []
    for name in ("common.tcl",):
        with open(os.path.join(flow_dir, name)) as script:
            settings += re.findall(r"set_routing_layers\s+-signal\s+(\S+)", script.read())
    if settings != [f"{SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}"]:
        problems.append(f"flow routes signals on {settings or 'unset layers'}")
    checker.result("routing layers", not problems,
                   "; ".join(problems[:3]) or "pins and signals on M2 to M7, supply mesh on M8 and M9")


def check_chains(checker, design):
    flops = {name: master for name, (master, _) in design["components"].items()
             if master.startswith("SDFH")}
    pin_net = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            pin_net[connection] = net
    if not flops:
        checker.result("scan chains", False, "no scan flops")
        return
    driven = [chain for chain in range(SCAN_CHAINS)
              if len(design["nets"].get(pin_net.get(("PIN", f"scan_in[{chain}]")), [])) > 1]
    if not driven:
        print(f"NOTE  {'scan chains':<22} not stitched yet: no scan_in port drives a cell, "
              f"{len(flops)} scan flops wait for the stitch")
        return

    # Follow each chain from scan_in through QN to SI, across buffers and latches
    drivers = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if pin in ("QN", "Q", "Y") or component == "PIN":
                drivers.setdefault(net, []).append((component, pin))
    lengths = []
    seen = set()
    problems = []
    for chain in range(SCAN_CHAINS):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        for _ in range(len(flops) + 100):
            sinks = [(c, p) for c, p in design["nets"].get(net, []) if c != "PIN" or p.startswith("scan_out")]
            nxt = None
            for component, pin in sinks:
                if component == "PIN":
                    nxt = "END"
                    break
                if component in flops and pin == "SI":
                    seen.add(component)
                    length += 1
                    nxt = pin_net.get((component, "QN"))
                    break
                if pin in ("A", "D") and component not in flops:
                    nxt = pin_net.get((component, "Y")) or pin_net.get((component, "Q"))
                    break
            if nxt in (None, "END"):
                break
            net = nxt
        else:
            problems.append(f"chain {chain} does not end")
        if nxt != "END":
            problems.append(f"chain {chain} ends before scan_out")
        lengths.append(length)
    if len(seen) != len(flops):
        problems.append(f"{len(flops) - len(seen)} scan flops on no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"lengths {min(lengths)} to {max(lengths)}")
    checker.result("scan chains", not problems,
                   "; ".join(problems[:3]) or f"{SCAN_CHAINS} chains of {min(lengths)} to {max(lengths)} flops")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hold a placed l1d to its floorplan and scan targets")
    parser.add_argument("--floorplan", default="build/l1d/floorplan/l1d.def")
    parser.add_argument("--placed", default="build/l1d/place/l1d.def")
    parser.add_argument("--flow", default=os.path.join(os.path.dirname(__file__), "..", "flow"))
    # After global placement cells still overlap macro halos, so only the rows
    # and blockages show the keep-outs
    parser.add_argument("--global-placement", action="store_true")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    sizes = read_lef_sizes(platform)
    checker = Checker()
    for path in (args.floorplan, args.placed):
        if not os.path.exists(path):
            checker.result("inputs", False, f"{path} is missing")
            print("FLOORPLAN CHECK FAIL")
            return 1

    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    check_outline(checker, placed, sizes, floorplan)
    boxes = check_macros(checker, placed, sizes)
    check_keepouts(checker, placed, sizes, boxes, not args.global_placement)
    check_pins(checker, placed)
    check_layers(checker, placed, args.flow)
    check_chains(checker, placed)

    print(f"FLOORPLAN CHECK {'PASS' if checker.failures == 0 else 'FAIL'}")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
