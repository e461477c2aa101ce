#!/usr/bin/env python3
# Hand-off views read back

import argparse
import concurrent.futures
import fnmatch
import gzip
import hashlib
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import ROOT, Tally, guarded, relative, run, tail

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
CLOCK = "clk_core"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
EDGE_TOLERANCE_UM = 0.001
BUDGET_TOLERANCE_PS = 0.5
SIDES = ["early", "late"]

# The delivered SDC of a mode and corner must time every port path as the
# sign-off constraints do, within this.
SDC_TOLERANCE_PS = 1.0

# A port slack read through the Liberty views may differ from flat timing by
# this much either way. Most of it is left for the inputs, whose pins the
# views give as lumped loads, so that a top's driver reads a little slow
# there. The derivation and the measured error are in the integration notes,
# section Views.
VIEW_TOLERANCE_PS = 2.0
THREADS = 1
SESSIONS = 3


# Read the port table of the interface specification
def documented_ports(tally):
    path = os.path.join(ROOT, "doc", "interface.rst")
    if not os.path.exists(path):
        tally.stop("interface ports", "doc/interface.rst does not exist")
    ports = {}
    in_table = False
    for line in open(path):
        if line.startswith("Port ") and "Edge" in line:
            in_table = True
            continue
        if in_table:
            match = re.match(r"``(\w+)``\s+(in|out|inout)\s+(\d+)\s+(\w+)\s", line)
            if match:
                name, direction, width, edge = match.groups()
                ports[name] = {"direction": {"in": "input", "out": "output"}.get(direction, direction),
                               "width": int(width), "edge": edge}
            elif ports and line.startswith("===="):
                break
    if not ports:
        tally.stop("interface ports", "no port table found in doc/interface.rst")
    return ports


# Read the pin plan: edge, layer and shape centre of every signal port
def read_pin_plan(tally, path):
    if not os.path.isfile(path):
        tally.stop("pin plan", f"{relative(path)} does not exist")
    plan = {}
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#") or line.startswith("port,"):
            continue
        fields = line.split(",")
        if len(fields) != 5:
            tally.stop("pin plan", f"{relative(path)}: unparsed line '{line}'")
        port, edge, layer, x, y = fields
        plan[port] = {"edge": edge, "layer": layer, "x": float(x), "y": float(y)}
    if not plan:
        tally.stop("pin plan", f"{relative(path)} holds no pin")
    return plan


# Take the pin layer of each edge from the pin plan
def edge_layers(tally, plan):
    layers = {}
    for entry in plan.values():
        layers.setdefault(entry["edge"], set()).add(entry["layer"])
    mixed = {edge: names for edge, names in layers.items() if len(names) != 1}
    if mixed:
        tally.stop("pin layers", f"the pin plan puts one edge on several layers: {mixed}")
    return {edge: next(iter(names)) for edge, names in layers.items()}


# Expand each port of the netlist's top module into bits
def netlist_ports(tally, path):
    ports = {}
    with open(path, errors="replace") as handle:
        if not re.match(r"module\s+basecaller\b", handle.readline()):
            tally.stop("netlist", f"{relative(path)} does not start with module basecaller")
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*(wire|assign|\w+\s+\w+\s*\()", line):
                break
    return ports


def base_name(port):
    return port.split("[")[0]


def parse_lef(path):
    macro = {"pins": {}, "size": None, "name": None}
    pin = None
    layer = None
    for line in open(path, errors="replace"):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro["name"] = words[1]
        elif words[0] == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "rects": []}
            macro["pins"][words[1]] = pin
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["rects"].append((layer, *[float(value) for value in words[1:5]]))
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
            pin = None
        elif words[0] == "OBS":
            pin = None
    return macro


# Name the edge that a pin shape touches
def shape_edge(rect, width, height):
    _, x_low, y_low, x_high, y_high = rect
    edges = []
    if x_low <= EDGE_TOLERANCE_UM:
        edges.append("west")
    if x_high >= width - EDGE_TOLERANCE_UM:
        edges.append("east")
    if y_low <= EDGE_TOLERANCE_UM:
        edges.append("south")
    if y_high >= height - EDGE_TOLERANCE_UM:
        edges.append("north")
    return edges[0] if len(edges) == 1 else "inside" if not edges else "corner"


def check_lef(tally, path, ports, documented, plan, supply_layer):
    layers = edge_layers(tally, plan)
    macro = parse_lef(path)
    if macro["name"] != "basecaller" or macro["size"] is None:
        tally.fail("LEF macro", f"{relative(path)} has macro {macro['name']} with size {macro['size']}")
        return
    width, height = macro["size"]
    pins = macro["pins"]
    signals = {name: pin for name, pin in pins.items() if name not in SUPPLIES}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    tally.check(not missing and not extra, "LEF pins",
                f"{len(signals)} signal pins for {len(ports)} netlist ports"
                + (f", missing {' '.join(missing[:8])}" if missing else "")
                + (f", not in the netlist {' '.join(extra[:8])}" if extra else ""))

    # Judge direction, edge and layer of every signal pin
    wrong = []
    for name in sorted(set(ports) & set(signals)):
        pin = signals[name]
        expected = documented.get(base_name(name))
        if expected is None:
            wrong.append(f"{name} not in the interface table")
            continue
        if pin["direction"] != ports[name]:
            wrong.append(f"{name} {pin['direction']}, netlist {ports[name]}")
        edges = {shape_edge(rect, width, height) for rect in pin["rects"]}
        used = {rect[0] for rect in pin["rects"]}
        if edges != {expected["edge"]}:
            wrong.append(f"{name} on {'/'.join(sorted(edges)) or 'no shape'}, expected {expected['edge']}")
        if used != {layers.get(expected["edge"])}:
            wrong.append(f"{name} on {'/'.join(sorted(used)) or 'no layer'}, expected {layers.get(expected['edge'])}")
    tally.check(not wrong, "LEF pin directions, edges and layers",
                f"{len(wrong)} wrong" + (": " + "; ".join(wrong[:6]) if wrong else
                                         f" of {len(signals)} ({width} x {height} um)"))

    # Compare each signal pin's shape centre and layer with the pin plan
    off = []
    for name in sorted(signals):
        entry = plan.get(name)
        rects = signals[name]["rects"]
        if entry is None:
            off.append(f"{name} not in the plan")
            continue
        if len(rects) != 1:
            off.append(f"{name} has {len(rects)} shapes")
            continue
        layer, x_low, y_low, x_high, y_high = rects[0]
        x, y = (x_low + x_high) / 2, (y_low + y_high) / 2
        if layer != entry["layer"] or abs(x - entry["x"]) > EDGE_TOLERANCE_UM or abs(y - entry["y"]) > EDGE_TOLERANCE_UM:
            off.append(f"{name} at {x:.3f},{y:.3f} on {layer}, plan {entry['x']:.3f},{entry['y']:.3f} on {entry['layer']}")
    unplaced = sorted(set(plan) - set(signals))
    off += [f"{name} planned but not in the LEF" for name in unplaced]
    tally.check(not off, "LEF pins on the pin plan",
                f"{len(off)} of {len(signals)} signal pins off the plan within {EDGE_TOLERANCE_UM} um"
                + (": " + "; ".join(off[:4]) if off else ""))

    # Require each supply on the top supply layer alone
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None:
            tally.fail(f"LEF supply {name}", "no pin")
            continue
        used = sorted({rect[0] for rect in pin["rects"]})
        tally.check(pin["use"] == use and used == [supply_layer], f"LEF supply {name}",
                    f"use {pin['use']}, {len(pin['rects'])} shapes on {' '.join(used) or 'no layer'}, "
                    f"expected {use} on {supply_layer} only")
    return macro["size"]


# Compare the GDS's top cell with the LEF's outline
GDS_SCRIPT = """
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
for cell in layout.top_cells():
    box = cell.dbbox()
    print("gds_top", cell.name, box.left, box.bottom, box.right, box.top)
"""


def check_gds(tally, path, size, work):
    log = os.path.join(work, "gds.log")
    python = os.environ.get("PYTHON_EXE", sys.executable)
    status = run(tally, [python, "-c", GDS_SCRIPT, path], log, 600, "klayout GDS read")
    tops = [line.split()[1:] for line in open(log, errors="replace") if line.startswith("gds_top")] if status == 0 else []
    if not tops:
        tally.fail("GDS top cell", f"no top cell read from {relative(path)}, see {relative(log)}")
        return
    name, *box = tops[0]
    box = [float(value) for value in box]
    expected = [0.0, 0.0, *size] if size else None
    tally.check(len(tops) == 1 and name == "basecaller" and expected is not None
                and all(abs(a - b) <= EDGE_TOLERANCE_UM for a, b in zip(box, expected)), "GDS top cell",
                f"{len(tops)} top cells, {name} spans {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um, "
                f"LEF {size[0] if size else '?'} x {size[1] if size else '?'} um")


# Read the pins and their timing groups from a Liberty file
def parse_liberty(path):
    library = {"name": None, "cells": {}, "attributes": {}}
    stack = []
    cell = None
    pin = None
    bus = None
    timing = None
    for raw in open(path, errors="replace"):
        line = raw.strip()
        group = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{$", line)
        if group:
            kind, name = group.groups()
            stack.append(kind)
            if kind == "library":
                library["name"] = name
            elif kind == "cell":
                cell = library["cells"].setdefault(name, {})
            elif kind == "bus" and cell is not None:
                bus = {"direction": None}
            elif kind == "pin" and cell is not None:
                pin = cell.setdefault(name, {"direction": bus["direction"] if bus else None, "clock": False,
                                             "timing": [], "values": []})
            elif kind == "timing" and pin is not None:
                timing = {}
                pin["timing"].append(timing)
            continue
        if line.startswith("}"):
            kind = stack.pop() if stack else None
            if kind == "pin":
                pin = None
            elif kind == "bus":
                bus = None
            elif kind == "timing":
                timing = None
            elif kind == "cell":
                cell = None
            continue
        attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if attribute:
            key, value = attribute.groups()
            value = value.strip()
            if timing is not None:
                timing[key] = value
            elif pin is not None and key == "direction":
                pin["direction"] = value
            elif pin is not None and key == "clock":
                pin["clock"] = value == "true"
            elif bus is not None and pin is None and key == "direction":
                bus["direction"] = value
            elif cell is None and len(stack) == 1:
                library["attributes"][key] = value
            continue
        if line.startswith("values") and timing is not None and stack and stack[-1] in ("cell_rise", "cell_fall"):
            for row in re.findall(r"\"([^\"]*)\"", line):
                timing.setdefault("numbers", []).extend(float(value) for value in row.split(","))
    return library


# Read the nominal conditions of the kit's own view of a corner
def kit_conditions(corner):
    path = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM",
                        f"asap7sc7p5t_INVBUF_LVT_{corner}_nldm_220122.lib.gz")
    conditions = {}
    with gzip.open(path, "rt", errors="replace") as handle:
        for number, line in enumerate(handle):
            match = re.match(r"\s*(nom_voltage|nom_temperature)\s*:\s*([-\d.]+)", line)
            if match:
                conditions[match.group(1)] = float(match.group(2))
            if len(conditions) == 2 or number > 500:
                break
    return conditions


# Name the Liberty view of a mode, corner and side. The func views carry no mode.
def liberty_name(mode, corner, side):
    return f"basecaller_{corner}_{side}.lib" if mode == "func" else f"basecaller_{corner}_{mode}_{side}.lib"


def check_liberty(tally, path, mode, corner, side, ports, held):
    library = parse_liberty(path)
    label = f"Liberty {corner} {side}" if mode == "func" else f"Liberty {mode} {corner} {side}"
    cell = library["cells"].get("basecaller")
    if cell is None:
        tally.fail(label, f"{relative(path)} has no cell basecaller")
        return None

    # Compare the nominal conditions with the kit's corner
    expected = kit_conditions(corner)
    found = {key: float(library["attributes"].get(key, "nan")) for key in expected}
    tally.check(bool(expected) and all(abs(found[key] - expected[key]) < 1e-6 for key in expected),
                f"{label} conditions",
                f"{library['name']}: " + ", ".join(f"{key} {found[key]:g} (kit {expected[key]:g})" for key in expected))

    # Require every port with its clock arcs. A port that the mode holds by
    # case analysis has none.
    wrong = []
    for name, direction in sorted(ports.items()):
        pin = cell.get(name)
        if pin is None:
            wrong.append(f"{name} missing")
            continue
        if pin["direction"] != direction:
            wrong.append(f"{name} {pin['direction']}, netlist {direction}")
            continue
        kinds = {arc.get("timing_type") for arc in pin["timing"] if arc.get("related_pin") == CLOCK}
        if name == CLOCK:
            if not pin["clock"]:
                wrong.append(f"{name} not marked as the clock")
        elif name in held:
            continue
        elif direction == "input" and not {"setup_rising", "hold_rising"} <= kinds:
            wrong.append(f"{name} without setup and hold to {CLOCK}")
        elif direction == "output" and "rising_edge" not in kinds:
            wrong.append(f"{name} without clock-to-output from {CLOCK}")
    extra = sorted(set(cell) - set(ports) - set(SUPPLIES))
    wrong += [f"{name} not in the netlist" for name in extra]
    tally.check(not wrong, f"{label} ports and arcs",
                f"{len(wrong)} wrong of {len(ports)} ports" + (": " + "; ".join(wrong[:6]) if wrong else
                                                              f", {' '.join(sorted(held)) or 'no port'} held without arcs"))

    # Return the slowest clock-to-output, which must fall from SS to FF
    delays = [number for name, pin in cell.items() for arc in pin["timing"]
              if arc.get("timing_type") == "rising_edge" for number in arc.get("numbers", [])]
    return max(delays) if delays else None


# Read the port budgets of one mode from the specification's tables
def budgets(tally, mode):
    entries = []
    for name in ["basecaller.limits.toml", "basecaller.toml"]:
        path = os.path.join(ROOT, "signoff", name)
        if not os.path.exists(path):
            tally.stop("port budgets", f"signoff/{name} does not exist")
        with open(path, "rb") as handle:
            entries += tomllib.load(handle).get("timing", {}).get("port", [])
    return [entry for entry in entries if mode in entry.get("modes", MODES)]


def budget_of(entries, port):
    for entry in entries:
        if fnmatch.fnmatchcase(port, entry["name"]) or fnmatch.fnmatchcase(base_name(port), entry["name"]):
            return entry
    return None


def clock_of(mode):
    with open(os.path.join(ROOT, "signoff", "basecaller.limits.toml"), "rb") as handle:
        clocks = tomllib.load(handle)["timing"]["clock"]
    for clock in clocks:
        if clock["name"] == CLOCK and mode in clock.get("modes", MODES):
            return clock
    return None


# Read the port delays, drivers, loads and held ports of a written SDC
def parse_sdc(path):
    found = {"input": {}, "output": {}, "driver": {}, "load": {}, "case": {}, "reference": set()}
    for line in open(path, errors="replace"):
        ports = re.findall(r"\[get_ports \{([^}]*)\}\]", line)
        if not ports:
            continue
        port = ports[-1]
        words = line.split()
        if words[0] in ("set_input_delay", "set_output_delay"):
            side = "max" if "-max" in words else "min"
            found[words[0].split("_")[1]].setdefault(port, {})[side] = float(words[1])
            reference = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", line)
            if reference:
                found["reference"].add(reference.group(1))
        elif words[0] == "set_driving_cell":
            found["driver"][port] = words[words.index("-lib_cell") + 1]
        elif words[0] == "set_load":
            found["load"][port] = float(re.match(r"set_load\s+(?:-pin_load\s+)?([-\d.]+)", line).group(1))
        elif words[0] == "set_case_analysis":
            found["case"][port] = words[1]
    return found


def check_sdc_budgets(tally, path, label, mode, ports):
    sdc = parse_sdc(path)
    entries = budgets(tally, mode)
    wrong = []
    for port, direction in sorted(ports.items()):
        if port == CLOCK or port in sdc["case"]:
            continue
        entry = budget_of(entries, port)
        if entry is None:
            wrong.append(f"{port} has no budget in the specification")
            continue
        side = "input" if direction == "input" else "output"
        limits = entry.get(f"{side}_ns")
        delays = sdc[side].get(port, {})
        if limits is None or set(delays) != {"min", "max"}:
            wrong.append(f"{port} {side} delay {delays or 'missing'}, specification {limits}")
        elif any(abs(delays[side_name] - 1000.0 * limit) > BUDGET_TOLERANCE_PS
                 for side_name, limit in zip(["min", "max"], limits)):
            wrong.append(f"{port} {side} delay {delays['min']:g}/{delays['max']:g} ps, specification "
                         f"{1000 * limits[0]:g}/{1000 * limits[1]:g} ps")
        if direction == "input" and sdc["driver"].get(port) != entry.get("driver"):
            wrong.append(f"{port} driver {sdc['driver'].get(port)}, specification {entry.get('driver')}")
        if direction == "output" and abs(sdc["load"].get(port, -1.0) - entry.get("load_ff", -2.0)) > 1e-6:
            wrong.append(f"{port} load {sdc['load'].get(port)}, specification {entry.get('load_ff')}")
    held = " ".join(f"{port}={value}" for port, value in sdc["case"].items())
    tally.check(not wrong, f"SDC {label} budgets",
                f"{len(wrong)} ports differ from the specification's budgets, drivers and loads"
                + (": " + "; ".join(wrong[:6]) if wrong else f", {held or 'no port'} held"))
    return sdc


# Collect the lines that a tool printed between two markers
def section(lines, name):
    inside = False
    collected = []
    closed = False
    for line in lines:
        if line.startswith(f"views_begin {name}"):
            inside = True
        elif line.startswith(f"views_end {name}"):
            closed = inside
            inside = False
        elif inside:
            collected.append(line.rstrip())
    return collected if closed else None


def warnings_in(lines):
    return [line for line in lines if re.match(r"\s*(Warning|Error|\[WARNING|\[ERROR)", line)]


# Run one session of views_check.tcl and return its output lines, or None
# when it did not finish
def session(tally, work, label, tool, env):
    log = os.path.join(work, f"{label}.log")
    command = [tool, "-no_init", "-threads", str(THREADS), "-exit", os.path.join(ROOT, "checks", "views_check.tcl")]
    status = run(tally, command, log, 1800, f"{tool} {label}", env)
    lines = open(log, errors="replace").readlines() if os.path.exists(log) else []
    if status != 0 or not any(line.startswith("views_done") for line in lines):
        for line in tail(log, 6):
            tally.say("  " + line.rstrip())
        tally.fail(f"{tool} {label}", f"did not finish (status {status}), see {relative(log)}")
        return None
    return lines


# Run sessions a few at a time and return their lines by label
def sessions(tally, work, jobs):
    with concurrent.futures.ThreadPoolExecutor(max_workers=SESSIONS) as pool:
        futures = {label: pool.submit(session, tally, work, label, tool, env) for label, tool, env in jobs}
        return {label: future.result() for label, future in futures.items()}


def check_link(tally, lines, label):
    link = section(lines, "link")
    unresolved = [line.split()[1:] for line in lines if line.startswith("views_unresolved")]
    counted = [line.split() for line in lines if line.startswith("views_cells")]
    cells = counted[0][1] if counted else "?"
    problems = (warnings_in(link) if link is not None else ["no link section"]) + \
        [f"{name} ({count} cells) unresolved" for name, count in unresolved]
    tally.check(not problems and bool(counted), f"netlist links at {label}",
                f"{cells} cells, " + (f"{len(problems)} problems: " + "; ".join(problems[:4]) if problems
                                      else "every cell found in the kit's Liberty and the SRAM views"))


def check_quiet(tally, lines, name, item):
    found = section(lines, name)
    if found is None:
        tally.fail(item, f"no {name} section in the output")
        return
    warnings = warnings_in(found)
    tally.check(not warnings, item, f"{len(warnings)} warnings" + (": " + warnings[0].strip() if warnings else ""))


def slacks(lines):
    found = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 4 and fields[0] == "views_slack":
            found[(fields[1], fields[2])] = None if fields[3] == "none" else float(fields[3])
    return found


def check_name(key):
    return "setup" if key == "max" else "hold"


# Pair the port slacks of two timings, or list the paths timed on one side only
def differences(first, second):
    pairs = []
    lost = []
    for key in sorted(set(first) | set(second)):
        one, other = first.get(key), second.get(key)
        if (one is None) != (other is None):
            lost.append(f"{key[0]} {check_name(key[1])} {one} against {other}")
        elif one is not None:
            pairs.append((other - one, key, one, other))
    return pairs, lost


# Compare the port slacks of a delivered SDC with those of the sign-off constraints
def compare_sdc(tally, mode, corner, delivered, signoff):
    pairs, lost = differences(signoff, delivered)
    if not pairs:
        tally.fail(f"SDC {mode} {corner} against sign-off", "no port path was timed")
        return
    worst = max(pairs, key=lambda item: abs(item[0]))
    off = [item for item in pairs if abs(item[0]) > SDC_TOLERANCE_PS]
    tally.check(not off and not lost, f"SDC {mode} {corner} against sign-off",
                f"{len(pairs)} port paths, {len(off)} differ by more than {SDC_TOLERANCE_PS:g} ps, "
                f"{len(lost)} timed on one side only; largest {worst[0]:+.2f} ps at {worst[1][0]} "
                f"{check_name(worst[1][1])} (sign-off {worst[2]:+.1f}, delivered {worst[3]:+.1f})"
                + (": " + "; ".join([f"{item[1][0]} {check_name(item[1][1])} sign-off {item[2]:+.1f}, "
                                     f"delivered {item[3]:+.1f}" for item in off[:4]] + lost[:4])
                   if off or lost else ""))


# Write the wrapper that instantiates the block's Liberty cell alone
def write_wrapper(path, netlist):
    names = []
    declarations = []
    with open(netlist, errors="replace") as handle:
        handle.readline()
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", line)
            if match:
                names.append(match.group(3))
                declarations.append(f"  {match.group(1)} {match.group(2) or ''} {match.group(3)};".replace("  ;", ";"))
            elif re.match(r"\s*wire\b", line):
                break
    with open(path, "w") as handle:
        handle.write(f"module basecaller_wrapper ({', '.join(names)});\n")
        handle.write("\n".join(declarations) + "\n")
        handle.write(f"  basecaller u_block ({', '.join(f'.{name}({name})' for name in names)});\n")
        handle.write("endmodule\n")


# Write the wrapper's constraints of a mode: the specification's clock,
# drivers, loads, budgets and OCV. The budgets count from the reference
# register's clock arrival, which the flat run measured, so they are moved by
# it here. The views already carry the block's OCV, so the block's own cell
# is not derated.
def write_constraints(tally, path, ports, mode, held, late, early):
    clock = clock_of(mode)
    entries = budgets(tally, mode)
    hold, setup = [1000.0 * value for value in clock["uncertainty_ns"]]
    lines = [f"create_clock -name {CLOCK} -period {1000.0 * clock['period_ns']:g} [get_ports {CLOCK}]",
             f"set_clock_uncertainty -setup {setup:g} [get_clocks {CLOCK}]",
             f"set_clock_uncertainty -hold {hold:g} [get_clocks {CLOCK}]",
             f"set_propagated_clock [get_clocks {CLOCK}]",
             "set_timing_derate -early -cell_delay 0.95",
             "set_timing_derate -late -cell_delay 1.05",
             "set_timing_derate -early -net_delay 0.95",
             "set_timing_derate -late -net_delay 1.05",
             "set_timing_derate -early -cell_delay 1.0 [get_lib_cells */basecaller]",
             "set_timing_derate -late -cell_delay 1.0 [get_lib_cells */basecaller]"]
    for port, value in held.items():
        lines.append(f"set_case_analysis {value} [get_ports {{{port}}}]")
    for port, direction in sorted(ports.items()):
        entry = budget_of(entries, port)
        if entry is None:
            continue
        if direction == "input" and entry.get("driver"):
            lines.append(f"set_driving_cell -lib_cell {entry['driver']} -pin Y [get_ports {{{port}}}]")
        if direction == "output" and "load_ff" in entry:
            lines.append(f"set_load {entry['load_ff']:g} [get_ports {{{port}}}]")
        if port == CLOCK or port in held:
            continue
        if direction == "input" and "input_ns" in entry:
            low, high = [1000.0 * value for value in entry["input_ns"]]
            lines.append(f"set_input_delay -clock {CLOCK} -max {high + late:.3f} [get_ports {{{port}}}]")
            lines.append(f"set_input_delay -clock {CLOCK} -min {low + early:.3f} [get_ports {{{port}}}]")
        if direction == "output" and "output_ns" in entry:
            low, high = [1000.0 * value for value in entry["output_ns"]]
            lines.append(f"set_output_delay -clock {CLOCK} -max {high - late:.3f} [get_ports {{{port}}}]")
            lines.append(f"set_output_delay -clock {CLOCK} -min {low - early:.3f} [get_ports {{{port}}}]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Compare the port slacks through the Liberty views of a mode with flat
# timing at one corner, and print the range of each check
def compare_views(tally, mode, corner, flat, model):
    prefix = "" if mode == "func" else f"{mode} "
    pairs, lost = differences(flat, model)
    if not pairs:
        tally.fail(f"{prefix}views against flat timing at {corner}", "no port path was timed")
        return None
    optimistic = [item for item in pairs if item[0] > VIEW_TOLERANCE_PS]
    pessimistic = [item for item in pairs if item[0] < -VIEW_TOLERANCE_PS]
    worst = max(pairs, key=lambda item: abs(item[0]))
    listed = [f"{item[1][0]} {check_name(item[1][1])} flat {item[2]:+.1f}, view {item[3]:+.1f}"
              for item in sorted(optimistic + pessimistic, key=lambda item: -abs(item[0]))[:4]] + lost[:4]
    tally.check(not optimistic and not pessimistic and not lost, f"{prefix}views against flat timing at {corner}",
                f"{len(pairs)} port paths, {len(optimistic)} optimistic and {len(pessimistic)} pessimistic beyond "
                f"{VIEW_TOLERANCE_PS:g} ps, {len(lost)} timed on one side only"
                + (": " + "; ".join(listed) if listed else ""))
    ranges = {}
    for key in ("max", "min"):
        items = [item for item in pairs if item[1][1] == key]
        if items:
            low = min(items, key=lambda item: item[0])
            high = max(items, key=lambda item: item[0])
            far = max(items, key=lambda item: abs(item[0]))
            ranges[check_name(key)] = (low[0], high[0])
            tally.say(f"{prefix}{corner} {check_name(key)}: view minus flat {low[0]:+.2f} to {high[0]:+.2f} ps over "
                      f"{len(items)} ports; farthest {far[0]:+.2f} ps at {far[1][0]} "
                      f"(flat {far[2]:+.1f}, view {far[3]:+.1f})")
    return ranges


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back as an integrator would")
    parser.add_argument("views", nargs="?", default="build/flow/views")
    parser.add_argument("--build", default="build/checks/views")
    parser.add_argument("--pin-plan", default=os.path.join(ROOT, "flow", "pins.csv"))
    parser.add_argument("--corners", default=",".join(CORNERS),
                        help="corners to time, comma-separated, or none to judge the files alone")
    arguments = parser.parse_args()
    timed = [] if arguments.corners == "none" else arguments.corners.split(",")
    if not set(timed) <= set(CORNERS):
        parser.error(f"--corners takes some of {','.join(CORNERS)} or none")
    pin_plan = os.path.abspath(arguments.pin_plan)
    os.chdir(ROOT)

    tally = Tally("views_check")
    views = os.path.abspath(arguments.views)
    work = os.path.abspath(arguments.build)
    os.makedirs(work, exist_ok=True)
    tally.say(f"views in {views}, pin plan {relative(pin_plan)}, timed at {' '.join(timed) or 'no corner'}")

    # Require every view
    files = ["basecaller.gds", "basecaller.lef", "basecaller.v"] + \
        [f"basecaller_{corner}.spef" for corner in CORNERS] + \
        [liberty_name(mode, corner, side) for mode in MODES for corner in CORNERS for side in SIDES] + \
        [f"basecaller_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    absent = [name for name in files if not os.path.isfile(os.path.join(views, name))
              or os.path.getsize(os.path.join(views, name)) == 0]
    tally.check(not absent, "views present", f"{len(files) - len(absent)} of {len(files)}"
                + (", missing " + " ".join(absent) if absent else ""))
    if not os.path.isfile(os.path.join(views, "basecaller.v")):
        tally.stop("netlist", "no netlist to compare the other views with")

    # Compare the netlist's ports with the interface specification
    documented = documented_ports(tally)
    ports = netlist_ports(tally, os.path.join(views, "basecaller.v"))
    expected = {}
    for name, port in documented.items():
        for bit in range(port["width"]):
            expected[name if port["width"] == 1 else f"{name}[{bit}]"] = port["direction"]
    differing = sorted(name for name in set(expected) | set(ports) if expected.get(name) != ports.get(name))
    tally.check(not differing, "netlist ports",
                f"{len(ports)} port bits, {len(differing)} differ from the interface specification"
                + (": " + " ".join(differing[:8]) if differing else ""))

    # Judge the LEF against the netlist and the pin plan
    with open(os.path.join(ROOT, "signoff", "basecaller.limits.toml"), "rb") as handle:
        supply_layer = tomllib.load(handle)["routing"]["top_supply_layer"]
    plan = read_pin_plan(tally, pin_plan)
    size = None
    if "basecaller.lef" not in absent:
        size = check_lef(tally, os.path.join(views, "basecaller.lef"), ports, documented, plan, supply_layer)
    if "basecaller.gds" not in absent:
        check_gds(tally, os.path.join(views, "basecaller.gds"), size, work)

    # Compare the SDC of each mode and corner with the specification's budgets
    sdcs = {}
    for mode in MODES:
        for corner in CORNERS:
            if f"basecaller_{mode}_{corner}.sdc" not in absent:
                sdcs[mode, corner] = check_sdc_budgets(tally, os.path.join(views, f"basecaller_{mode}_{corner}.sdc"),
                                                       f"{mode} {corner}", mode, ports)

    # Hold scan_en by case analysis in func only. The shift constraints hold
    # it at 1 too, but that stops OpenSTA passing the rising clock edge through
    # the open clock gates, so shift is timed flat with scan_en free on its own
    # budget, and the shift views give it setup and hold.
    held = {"func": sdcs[("func", "SS")]["case"] if ("func", "SS") in sdcs else {}, "shift": {}}

    # Judge each Liberty view and the order of its corners
    slowest = {}
    for mode in MODES:
        for corner in CORNERS:
            for side in SIDES:
                name = liberty_name(mode, corner, side)
                if name not in absent:
                    slowest[mode, corner, side] = check_liberty(tally, os.path.join(views, name), mode, corner, side,
                                                                ports, held[mode])
    for mode in MODES:
        prefix = "Liberty" if mode == "func" else f"Liberty {mode}"
        for side in SIDES:
            found = [slowest.get((mode, corner, side)) for corner in CORNERS]
            if all(found):
                tally.check(found[0] > found[1] > found[2], f"{prefix} {side} corners",
                            "slowest clock-to-output " + ", ".join(f"{corner} {value:.1f} ps"
                                                                   for corner, value in zip(CORNERS, found)))
            else:
                tally.fail(f"{prefix} {side} corners", "a view has no clock-to-output arc")

    # Note whether the parasitics differ by corner
    digests = {}
    for corner in CORNERS:
        path = os.path.join(views, f"basecaller_{corner}.spef")
        if os.path.isfile(path):
            digest = hashlib.sha256()
            with open(path, "rb") as handle:
                for line in handle:
                    if not line.startswith(b"*DATE"):
                        digest.update(line)
            digests[corner] = digest.hexdigest()
    if len(set(digests.values())) == 1 and len(digests) == len(CORNERS):
        tally.note("the SPEF of SS, TT and FF is one nominal extraction, because the kit's rules file holds a "
                   "single process corner")
    else:
        tally.note(f"the SPEF differs between corners ({len(set(digests.values()))} different files)")

    # Time the ports flat with each delivered SDC and with the sign-off
    # constraints, on the delivered netlist and SPEF
    jobs = []
    for mode in MODES:
        for corner in timed:
            if (mode, corner) not in sdcs:
                continue
            references = sdcs[mode, corner]["reference"]
            if len(references) != 1:
                tally.fail(f"SDC {mode} {corner} reference",
                           f"the budgets count from {len(references)} reference registers, not one")
                continue
            base = {"VIEWS_DIR": views, "VIEWS_STEP": "flat", "VIEWS_CORNER": corner, "VIEWS_MODE": mode}
            jobs.append((f"delivered_{mode}_{corner}", "openroad",
                         dict(base, VIEWS_SDC="delivered", VIEWS_REFERENCE=next(iter(references)))))
            # Read the sign-off SDC at the specification's period, as sign-off
            # sets it, since the SDC's own default is the flow's 1000 ps
            period_ps = f"{1000.0 * clock_of(mode)['period_ns']:g}"
            jobs.append((f"signoff_{mode}_{corner}", "openroad",
                         dict(base, VIEWS_SDC="signoff", CLOCK_PERIOD_PS=period_ps)))
    flat = sessions(tally, work, jobs)
    for mode in MODES:
        for corner in timed:
            delivered = flat.get(f"delivered_{mode}_{corner}")
            signoff = flat.get(f"signoff_{mode}_{corner}")
            for label, lines in (("delivered", delivered), ("sign-off", signoff)):
                if lines is None:
                    continue
                if mode == "func" and label == "delivered":
                    check_link(tally, lines, corner)
                    check_quiet(tally, lines, "spef", f"SPEF {corner} reads")
                check_quiet(tally, lines, "sdc", f"SDC {mode} {corner} {label} reads")
            if delivered is None or signoff is None:
                if (mode, corner) in sdcs:
                    tally.fail(f"SDC {mode} {corner} against sign-off", "a flat session did not finish")
                continue
            chosen = [line.split()[1] for line in signoff if line.startswith("views_chosen")]
            tally.say(f"{mode} {corner}: delivered budgets count from {next(iter(sdcs[mode, corner]['reference']))}, "
                      f"sign-off chose {' '.join(chosen) or 'nothing'}")
            compare_sdc(tally, mode, corner, slacks(delivered), slacks(signoff))

    # Time the ports through the early and late views of each mode in a
    # wrapper. The func labels carry no mode.
    wrapper = os.path.join(work, "wrapper.v")
    write_wrapper(wrapper, os.path.join(views, "basecaller.v"))
    jobs = []
    for mode in MODES:
        prefix = "" if mode == "func" else f"{mode} "
        for corner in timed:
            lines = flat.get(f"delivered_{mode}_{corner}")
            if lines is None or (mode, corner) not in sdcs:
                tally.fail(f"{prefix}views against flat timing at {corner}", f"no flat timing with the {mode} SDC")
                continue
            arrivals = [line.split() for line in lines if line.startswith("views_reference")]
            if not arrivals:
                tally.fail(f"{prefix}reference arrival at {corner}", "not printed")
                continue
            late, early = float(arrivals[0][1]), float(arrivals[0][2])
            tally.say(f"{prefix}{corner}: budgets count from {arrivals[0][3]}, clock at {late:.1f} ps late, "
                      f"{early:.1f} ps early")
            constraints = os.path.join(work, f"wrapper_{corner}.sdc" if mode == "func" else f"wrapper_{mode}_{corner}.sdc")
            write_constraints(tally, constraints, ports, mode, held[mode], late, early)
            jobs.append((f"model_{corner}" if mode == "func" else f"model_{mode}_{corner}", "sta",
                         {"VIEWS_DIR": views, "VIEWS_STEP": "model", "VIEWS_CORNER": corner, "VIEWS_MODE": mode,
                          "VIEWS_WRAPPER": wrapper, "VIEWS_CONSTRAINTS": constraints}))
    models = sessions(tally, work, jobs)
    ranges = {}
    for mode in MODES:
        prefix = "" if mode == "func" else f"{mode} "
        for corner in timed:
            model = models.get(f"model_{corner}" if mode == "func" else f"model_{mode}_{corner}")
            if model is None:
                continue
            check_quiet(tally, model, "liberty", f"Liberty {prefix}{corner} early and late read")
            check_quiet(tally, model, "link", f"wrapper links at {prefix}{corner}")
            driver = [line.split() for line in model if line.startswith("views_clock_port")]
            if driver:
                tally.say(f"{prefix}{corner}: the driver adds {float(driver[0][1]):.2f} ps late and "
                          f"{float(driver[0][2]):.2f} ps early at the view's clk_core, slew {float(driver[0][3]):.2f} ps")
            ranges[mode, corner] = compare_views(tally, mode, corner, slacks(flat[f"delivered_{mode}_{corner}"]),
                                                 slacks(model))
    for mode in MODES:
        prefix = "" if mode == "func" else f"{mode} "
        for check in ("setup", "hold"):
            found = [f"{corner} {ranges[mode, corner][check][0]:+.2f} to {ranges[mode, corner][check][1]:+.2f}"
                     for corner in timed if ranges.get((mode, corner)) and check in ranges[mode, corner]]
            tally.say(f"{prefix}{check}, view minus flat (ps): {', '.join(found) or 'not timed'}; "
                      f"tolerance {VIEW_TOLERANCE_PS:g} ps")
    tally.finish()


if __name__ == "__main__":
    guarded(main, "views_check")
