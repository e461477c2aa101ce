#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import glob
import os
import re
import sys

# Outline frozen at RTL freeze. Removing the synthesis buffers before placement
# takes utilization a little under 48%, and taps, port buffers and repair add
# up to 12 points.
DIE_UM = (270.648, 170.100)
CORE_UM = (1.080, 1.080, 269.568, 169.020)
UTILIZATION_BAND = (45.0, 60.0)
HALO_UM = 2.0
CHANNEL_UM = 10.0
SURVIVOR_ZONE_UM = 50.0
INWARD_UM = 5.0
CHAIN_COUNT = 8
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
PIN_DEPTH_UM = 0.084
PIN_WIDTH_UM = 0.024

# Port sides of the plan's port table
PORT_SIDES = [
    (r"rec_.*", "west"),
    (r"clk_core", "north"),
    (r"rst_n", "east"),
    (r"call_.*", "east"),
    (r"scan_en", "north"),
    (r"scan_in\[\d+\]", "north"),
    (r"scan_out\[\d+\]", "south"),
]

# Macros of the plan's floorplan table: name pattern, orientation, place
MACROS = [
    (r"u_wa_table/.*", "FN", "west edge, south"),
    (r"u_ipd_table/.*", "FN", "west edge, north"),
    (r"u_metric_store/g_bank\\?\[2\\?\]\..*", "FN", "west of the array"),
    (r"u_metric_store/g_bank\\?\[0\\?\]\..*", "N", "east of the array, south"),
    (r"u_metric_store/g_bank\\?\[1\\?\]\..*", "N", "east of the array, north"),
    (r"u_survivor_store/g_bank\\?\[0\\?\]\..*", "FN", "survivor zone, south"),
    (r"u_survivor_store/g_bank\\?\[1\\?\]\..*", "N", "survivor zone, south"),
]

ORIENTATION_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
                     "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class Design:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.rows = []
        self.blockages = []
        self.components = {}
        self.pins = {}
        self.pin_status = {}
        self.pin_shapes = {}
        self.nets = {}
        self.special_layers = {}


def read_def(path):
    design = Design()
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        design.units = int(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design.die = tuple(int(value) for value in match.groups())
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        _, x, y, _, count_x, count_y, step_x, step_y = match.groups()
        design.rows.append((int(x), int(y), int(count_x) * int(step_x), int(count_y), int(step_y)))

    section = section_text(text, "BLOCKAGES")
    for entry in section.split(";"):
        match = re.search(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match:
            design.blockages.append(tuple(int(value) for value in match.groups()))

    section = section_text(text, "COMPONENTS")
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orientation = match.groups()
            design.components[name] = (master, int(x), int(y), orientation)

    section = section_text(text, "PINS")
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        shape = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        design.pins[match.group(1)] = (layer.group(1) if layer else None,
                                       (int(place.group(2)), int(place.group(3))) if place else None)
        design.pin_status[match.group(1)] = place.group(1) if place else None
        design.pin_shapes[match.group(1)] = tuple(int(value) for value in shape.groups()) if shape else None

    section = section_text(text, "NETS")
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if match:
            design.nets[match.group(1)] = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", entry)

    section = section_text(text, "SPECIALNETS")
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if match:
            design.special_layers[match.group(1)] = set(re.findall(r"(?:ROUTED|NEW|\+ RECT|\+ POLYGON)\s+(M\d+|Pad)", entry))
    return design


def section_text(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", open(path).read(), re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print("check_floorplan: %s %s: %s" % ("PASS" if ok else "FAIL", name, detail))


def core_box(design, row_height):
    x1 = min(row[0] for row in design.rows)
    y1 = min(row[1] for row in design.rows)
    x2 = max(row[0] + row[2] for row in design.rows)
    y2 = max(row[1] for row in design.rows) + row_height
    return (x1, y1, x2, y2)


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, x, y, orientation) in design.components.items():
        if master.startswith("fakeram"):
            width, height = sizes[master]
            if orientation in ("W", "E", "FW", "FE"):
                width, height = height, width
            boxes[name] = (x, y, x + round(width * design.units), y + round(height * design.units))
    return boxes


def check_outline(report, design, core):
    units = design.units
    die = (design.die[2] - design.die[0], design.die[3] - design.die[1])
    die_ok = design.die[:2] == (0, 0) and die == tuple(round(size * units) for size in DIE_UM)
    report.check("die outline", die_ok, "%.3f x %.3f um (frozen %.3f x %.3f um)" %
                 (die[0] / units, die[1] / units, *DIE_UM))
    core_ok = core == tuple(round(edge * units) for edge in CORE_UM)
    report.check("core outline", core_ok, "(%.3f %.3f) to (%.3f %.3f) um (frozen (%.3f %.3f) to (%.3f %.3f) um)" %
                 (*(edge / units for edge in core), *CORE_UM))


def check_utilization(report, design, sizes, core):
    area = 0.0
    for master, _, _, _ in design.components.values():
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        area += width * height
    units = design.units
    core_area = (core[2] - core[0]) / units * (core[3] - core[1]) / units
    utilization = 100.0 * area / core_area
    low, high = UTILIZATION_BAND
    report.check("utilization", low <= utilization <= high,
                 "%.1f%% of %.0f um2 (band %.0f to %.0f%%)" % (utilization, core_area, low, high))


def check_keepouts(report, design, boxes, row_height):
    halo = round(HALO_UM * design.units)
    margin = round((HALO_UM - 0.1) * design.units)
    crowded = []
    for name, (x1, y1, x2, y2) in boxes.items():
        for row_x, row_y, row_width, _, _ in design.rows:
            if row_x < x2 + margin and row_x + row_width > x1 - margin and row_y < y2 + margin and row_y + row_height > y1 - margin:
                crowded.append(name)
                break
    report.check("macro halos", not crowded,
                 "rows keep %.1f um from every macro" % HALO_UM if not crowded else "rows inside the halo of " + ", ".join(crowded))

    # Each 64x256 bank needs a blocked channel that starts at its halo
    missing = []
    width = round((CHANNEL_UM - HALO_UM) * design.units)
    for name, (x1, y1, x2, y2) in boxes.items():
        master, _, _, orientation = design.components[name]
        if master != "fakeram7_64x256":
            continue
        found = False
        for bx1, by1, bx2, by2 in design.blockages:
            if orientation == "N":
                beside = abs(bx2 - (x1 - halo)) <= halo
            else:
                beside = abs(bx1 - (x2 + halo)) <= halo
            spans = min(by2, y2) - max(by1, y1) >= 0.9 * (y2 - y1)
            if beside and spans and bx2 - bx1 >= width:
                found = True
        if not found:
            missing.append(name)
    report.check("pin channel blockages", not missing,
                 "every 64x256 bank has a blocked pin channel" if not missing else "no channel at " + ", ".join(missing))


def check_macros(report, design, boxes, core):
    units = design.units
    problems = []
    for pattern, orientation, place in MACROS:
        names = [name for name in boxes if re.fullmatch(pattern, name)]
        if len(names) != 1:
            problems.append("%d macros match %s" % (len(names), pattern))
            continue
        name = names[0]
        actual = design.components[name][3]
        if actual != orientation:
            problems.append("%s in %s, plan %s" % (name, ORIENTATION_NAMES.get(actual, actual), ORIENTATION_NAMES[orientation]))
        x1, y1, x2, y2 = boxes[name]
        inward = round(INWARD_UM * units)
        if actual == "N" and x1 - core[0] < inward:
            problems.append("%s has its pins on the west core edge" % name)
        if actual == "FN" and core[2] - x2 < inward and not name.startswith("u_survivor"):
            problems.append("%s has its pins on the east core edge" % name)
        middle_y = (y1 + y2) / 2
        core_middle_y = (core[1] + core[3]) / 2
        if "south" in place and middle_y > core_middle_y:
            problems.append("%s is not south" % name)
        if "north" in place and middle_y < core_middle_y:
            problems.append("%s is not north" % name)
        if place.startswith("west edge") and x1 - core[0] > round(1.0 * units):
            problems.append("%s is not on the west edge" % name)
        if place.startswith("survivor") and x1 < core[2] - round(SURVIVOR_ZONE_UM * units):
            problems.append("%s is outside the last %.0f um" % (name, SURVIVOR_ZONE_UM))
    for name, (master, _, _, orientation) in design.components.items():
        if master.startswith("fakeram") and orientation not in ("N", "FN"):
            problems.append("%s in %s" % (name, ORIENTATION_NAMES.get(orientation, orientation)))
    report.check("macro orientation and place", not problems,
                 "%d macros as the floorplan table" % len(boxes) if not problems else "; ".join(sorted(set(problems))))


def check_pins(report, design):
    x1, y1, x2, y2 = design.die
    wrong = []
    unplaced = []
    for name, (layer, place) in design.pins.items():
        side = None
        for pattern, expected in PORT_SIDES:
            if re.fullmatch(pattern, name.replace("\\", "")):
                side = expected
                break
        if side is None:
            continue
        if place is None:
            unplaced.append(name)
            continue
        x, y = place
        distances = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
        actual = min(distances, key=distances.get)
        if actual != side:
            wrong.append("%s on %s, plan %s" % (name, actual, side))
    problems = wrong + ["%s unplaced" % name for name in unplaced]
    report.check("pin sides", not problems,
                 "%d ports on their plan edges" % len(design.pins) if not problems else "; ".join(problems[:10]))


def read_pin_plan(path):
    plan = {}
    for line in open(path):
        if line.startswith("#") or line.startswith("port,") or not line.strip():
            continue
        name, edge, layer, x, y = line.strip().split(",")
        plan[name] = (edge, layer, float(x), float(y))
    return plan


# Hold every signal pin to its planned layer, centre, size and fixed status
def check_pin_plan(report, design, plan_path):
    if not os.path.exists(plan_path):
        report.check("pin plan", False, "no pin plan " + plan_path)
        return
    plan = read_pin_plan(plan_path)
    units = design.units
    depth = round(PIN_DEPTH_UM * units)
    width = round(PIN_WIDTH_UM * units)
    problems = []
    for name, (layer, place) in sorted(design.pins.items()):
        bare = name.replace("\\", "")
        if bare in ("VDD", "VSS"):
            continue
        if bare not in plan:
            problems.append("%s is not in the plan" % bare)
            continue
        edge, planned_layer, x, y = plan[bare]
        if place is None:
            problems.append("%s unplaced" % bare)
            continue
        shape = design.pin_shapes.get(name)
        centre = (place[0] + (shape[0] + shape[2]) / 2, place[1] + (shape[1] + shape[3]) / 2) if shape else place
        if layer != planned_layer or centre != (round(x * units), round(y * units)):
            problems.append("%s on %s at (%.3f %.3f), plan %s at (%.3f %.3f)" %
                            (bare, layer, centre[0] / units, centre[1] / units, planned_layer, x, y))
        elif shape is None or sorted((shape[2] - shape[0], shape[3] - shape[1])) != sorted((depth, width)):
            problems.append("%s shape %s" % (bare, shape))
        elif design.pin_status.get(name) != "FIXED":
            problems.append("%s is %s, not fixed" % (bare, design.pin_status.get(name)))
    placed = {name.replace("\\", "") for name in design.pins}
    problems += ["%s of the plan is not in the design" % name for name in sorted(plan) if name not in placed]
    report.check("pin plan", not problems,
                 "%d signal pins at their planned layer and centre" % len(plan) if not problems
                 else "%d pins off the plan: %s" % (len(problems), "; ".join(problems[:6])))


def check_chains(report, design, chain_path):
    if not os.path.exists(chain_path):
        report.check("scan chains", False, "no chain list " + chain_path)
        return
    chains = {}
    for line in open(chain_path):
        if line.startswith("#") or not line.strip():
            continue
        chain, position, instance = line.split()
        chains.setdefault(int(chain), []).append((int(position), instance))
    lengths = [len(chains.get(chain, [])) for chain in range(CHAIN_COUNT)]
    balanced = len(chains) == CHAIN_COUNT and max(lengths) - min(lengths) <= 1
    report.check("scan chain balance", balanced, "%d chains of %s flops" % (len(chains), "/".join(str(length) for length in lengths)))

    flops = {name for name, (master, _, _, _) in design.components.items() if master.startswith("SDF")}
    listed = [instance for chain in chains.values() for _, instance in chain]
    report.check("every flop on a chain", set(listed) == flops and len(listed) == len(flops),
                 "%d scan flops, %d listed" % (len(flops), len(listed)))

    # Follow each chain through the buffers that repair put on its nets
    pin_net = {}
    loads = {}
    for net, terms in design.nets.items():
        for instance, pin in terms:
            pin_net[(instance, pin)] = net
            loads.setdefault(net, []).append((instance, pin))

    def buffered(net):
        reached = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current is None or current in reached:
                continue
            reached.add(current)
            for instance, pin in loads.get(current, []):
                master = design.components.get(instance, ("",))[0]
                if master.startswith(("BUF", "HB")) and pin == "A":
                    pending.append(pin_net.get((instance, "Y")))
        return reached

    broken = []
    for chain, entries in sorted(chains.items()):
        previous = pin_net.get(("PIN", "scan_in[%d]" % chain))
        for _, instance in sorted(entries):
            if pin_net.get((instance, "SI")) not in buffered(previous):
                broken.append("chain %d at %s" % (chain, instance))
                break
            previous = pin_net.get((instance, "QN"))
        else:
            if pin_net.get(("PIN", "scan_out[%d]" % chain)) not in buffered(previous):
                broken.append("chain %d does not reach scan_out[%d]" % (chain, chain))
    report.check("scan chain connections", not broken,
                 "scan_in to scan_out through SI and QN" if not broken else "; ".join(broken))


def check_layers(report, design, settings_path, pdn_path):
    settings = open(settings_path).read()
    problems = []
    for kind in ("signal", "clock"):
        match = re.search(r"set_routing_layers.*-%s\s+(M\d)-(M\d)" % kind, settings)
        if not match:
            problems.append("no %s layer range" % kind)
        elif match.group(1) not in SIGNAL_LAYERS or match.group(2) not in SIGNAL_LAYERS:
            problems.append("%s layers %s-%s" % (kind, match.group(1), match.group(2)))
    pdn = open(pdn_path).read()
    strap_layers = set(re.findall(r"add_pdn_stripe .*-layer\s+(M\d)", pdn))
    for layer in SUPPLY_LAYERS:
        if layer not in strap_layers:
            problems.append("no %s straps in the grid" % layer)
    for net in ("VDD", "VSS"):
        layers = design.special_layers.get(net, set())
        for layer in SUPPLY_LAYERS:
            if layer not in layers:
                problems.append("%s has no %s shapes" % (net, layer))
    for name, (layer, _) in design.pins.items():
        if layer and layer not in SIGNAL_LAYERS and name not in ("VDD", "VSS"):
            problems.append("pin %s on %s" % (name, layer))
    report.check("routing layers", not problems,
                 "signals on M1 to M7, M8 and M9 for supplies" if not problems else "; ".join(problems))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default="build/flow/4_place.def")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--pdn", default="flow/pdn.tcl")
    parser.add_argument("--pin-plan", default="flow/pins.csv")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    arguments = parser.parse_args()

    report = Report()
    if not os.path.exists(arguments.def_path):
        report.check("placed design", False, "no DEF at " + arguments.def_path)
        print("%d passed, %d failed" % (report.passed, report.failed))
        return 1
    print("check_floorplan: reading " + arguments.def_path)
    design = read_def(arguments.def_path)
    sizes = read_sizes(arguments.lef_dir)
    row_height = round(0.27 * design.units)
    core = core_box(design, row_height)
    boxes = macro_boxes(design, sizes)

    check_outline(report, design, core)
    check_utilization(report, design, sizes, core)
    check_keepouts(report, design, boxes, row_height)
    check_macros(report, design, boxes, core)
    check_pins(report, design)
    check_pin_plan(report, design, arguments.pin_plan)
    check_chains(report, design, arguments.chains)
    check_layers(report, design, arguments.settings, arguments.pdn)
    print("%d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
