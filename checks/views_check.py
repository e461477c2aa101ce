#!/usr/bin/env python3
# Hand-off views read back

import argparse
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

# Judge the slack sign of a port path only where flat timing puts it more than
# this from zero. The views carry one clock-to-output arc and no clock-path
# derate spread, so their slacks are not expected to equal the flat ones.
SLACK_TOLERANCE_PS = 10.0
THREADS = 2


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


# Take the pin layers of each edge from the pin placement
def edge_layers(tally):
    text = open(os.path.join(ROOT, "flow", "pins.tcl")).read()
    match = re.search(r"place_pins\s+-hor_layers\s+(\S+)\s+-ver_layers\s+(\S+)", text)
    if not match:
        tally.stop("pin layers", "flow/pins.tcl has no place_pins -hor_layers ... -ver_layers ...")
    horizontal, vertical = match.groups()
    return {"west": horizontal, "east": horizontal, "north": vertical, "south": vertical}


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


def check_lef(tally, path, ports, documented, layers, supply_layer):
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
        if used != {layers[expected["edge"]]}:
            wrong.append(f"{name} on {'/'.join(sorted(used)) or 'no layer'}, expected {layers[expected['edge']]}")
    tally.check(not wrong, "LEF pin directions, edges and layers",
                f"{len(wrong)} wrong" + (": " + "; ".join(wrong[:6]) if wrong else
                                         f" of {len(signals)} ({width} x {height} um)"))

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
        values = re.match(r"values\s*\(\s*\"([^\"]*)\"", line)
        if values and timing is not None and stack and stack[-1] in ("cell_rise", "cell_fall"):
            numbers = [float(value) for value in values.group(1).split(",")]
            timing.setdefault("numbers", []).extend(numbers)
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


def check_liberty(tally, path, corner, ports):
    library = parse_liberty(path)
    cell = library["cells"].get("basecaller")
    if cell is None:
        tally.fail(f"Liberty {corner}", f"{relative(path)} has no cell basecaller")
        return None

    # Compare the nominal conditions with the kit's corner
    expected = kit_conditions(corner)
    found = {key: float(library["attributes"].get(key, "nan")) for key in expected}
    tally.check(bool(expected) and all(abs(found[key] - expected[key]) < 1e-6 for key in expected),
                f"Liberty {corner} conditions",
                f"{library['name']}: " + ", ".join(f"{key} {found[key]:g} (kit {expected[key]:g})" for key in expected))

    # Require every port with its clock arcs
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
        elif direction == "input" and not {"setup_rising", "hold_rising"} <= kinds:
            wrong.append(f"{name} without setup and hold to {CLOCK}")
        elif direction == "output" and "rising_edge" not in kinds:
            wrong.append(f"{name} without clock-to-output from {CLOCK}")
    extra = sorted(set(cell) - set(ports) - set(SUPPLIES))
    wrong += [f"{name} not in the netlist" for name in extra]
    tally.check(not wrong, f"Liberty {corner} ports and arcs",
                f"{len(wrong)} wrong of {len(ports)} ports" + (": " + "; ".join(wrong[:6]) if wrong else ""))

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


def check_sdc_budgets(tally, path, mode, ports):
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
    tally.check(not wrong, f"SDC {mode} budgets",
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


# Run one sta step and return its output lines, or None when it did not finish
def sta_step(tally, work, label, env):
    log = os.path.join(work, f"{label}.log")
    command = ["sta", "-no_init", "-threads", str(THREADS), "-exit", os.path.join(ROOT, "checks", "views_check.tcl")]
    status = run(tally, command, log, 1800, f"sta {label}", env)
    lines = open(log, errors="replace").readlines() if os.path.exists(log) else []
    if status != 0 or not any(line.startswith("views_done") for line in lines):
        for line in tail(log, 6):
            tally.say("  " + line.rstrip())
        tally.fail(f"sta {label}", f"did not finish (status {status}), see {relative(log)}")
        return None
    return lines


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


# Write the wrapper's constraints: the specification's clock, drivers, loads
# and budgets. The budgets count from the reference register's clock
# arrival, which the flat run measured, so they are moved by it here.
def write_constraints(tally, path, ports, sdc, late, early):
    clock = clock_of("func")
    entries = budgets(tally, "func")
    hold, setup = [1000.0 * value for value in clock["uncertainty_ns"]]
    lines = [f"create_clock -name {CLOCK} -period {1000.0 * clock['period_ns']:g} [get_ports {CLOCK}]",
             f"set_clock_uncertainty -setup {setup:g} [get_clocks {CLOCK}]",
             f"set_clock_uncertainty -hold {hold:g} [get_clocks {CLOCK}]",
             f"set_propagated_clock [get_clocks {CLOCK}]"]
    for port, value in sdc["case"].items():
        lines.append(f"set_case_analysis {value} [get_ports {{{port}}}]")
    for port, direction in sorted(ports.items()):
        entry = budget_of(entries, port)
        if entry is None:
            continue
        if direction == "input" and entry.get("driver"):
            lines.append(f"set_driving_cell -lib_cell {entry['driver']} -pin Y [get_ports {{{port}}}]")
        if direction == "output" and "load_ff" in entry:
            lines.append(f"set_load {entry['load_ff']:g} [get_ports {{{port}}}]")
        if port == CLOCK or port in sdc["case"]:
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


# Compare the port slacks of the Liberty view with flat timing at one corner
def compare_slacks(tally, corner, flat, model):
    differences = []
    flipped = []
    lost = []
    for key, value in sorted(flat.items()):
        other = model.get(key)
        if (value is None) != (other is None):
            lost.append(f"{key[0]} {key[1]} flat {value}, view {other}")
            continue
        if value is None:
            continue
        differences.append((other - value, key, value, other))
        if abs(value) > SLACK_TOLERANCE_PS and (value < 0) != (other < 0):
            flipped.append(f"{key[0]} {'setup' if key[1] == 'max' else 'hold'} flat {value:+.1f} ps, view {other:+.1f} ps")
    lost += [f"{key[0]} {key[1]} only in the view" for key in model if key not in flat]
    if not differences:
        tally.fail(f"port budgets at {corner}", "no port path was timed")
        return None
    worst = max(differences, key=lambda item: abs(item[0]))
    setup = [item for item in differences if item[1][1] == "max"]
    hold = [item for item in differences if item[1][1] == "min"]
    tally.check(not flipped and not lost, f"port budgets at {corner}",
                f"{len(differences)} port paths, {len(flipped)} with another slack sign beyond "
                f"{SLACK_TOLERANCE_PS:g} ps of zero, {len(lost)} timed on one side only; "
                f"worst difference {worst[0]:+.1f} ps at {worst[1][0]} {'setup' if worst[1][1] == 'max' else 'hold'} "
                f"(flat {worst[2]:+.1f}, view {worst[3]:+.1f})"
                + (": " + "; ".join((flipped + lost)[:4]) if flipped or lost else ""))
    for label, items in (("setup", setup), ("hold", hold)):
        if items:
            low = min(items, key=lambda item: item[0])
            high = max(items, key=lambda item: item[0])
            least = min(items, key=lambda item: item[2])
            tally.say(f"{corner} {label}: view minus flat {low[0]:+.1f} to {high[0]:+.1f} ps; "
                      f"least flat slack {least[2]:+.1f} ps at {least[1][0]} (view {least[3]:+.1f})")
    return worst[0]


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back as an integrator would")
    parser.add_argument("views", nargs="?", default="build/flow/views")
    parser.add_argument("--build", default="build/checks/views")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    tally = Tally("views_check")
    views = os.path.abspath(arguments.views)
    work = os.path.abspath(arguments.build)
    os.makedirs(work, exist_ok=True)
    tally.say(f"views in {views}")

    # Require every view
    files = ["basecaller.gds", "basecaller.lef", "basecaller.v"] + \
        [f"basecaller_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")] + \
        [f"basecaller_{mode}.sdc" for mode in MODES]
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
    size = None
    if "basecaller.lef" not in absent:
        size = check_lef(tally, os.path.join(views, "basecaller.lef"), ports, documented, edge_layers(tally), supply_layer)
    if "basecaller.gds" not in absent:
        check_gds(tally, os.path.join(views, "basecaller.gds"), size, work)

    # Judge each Liberty view and the order of its corners
    slowest = {}
    for corner in CORNERS:
        if f"basecaller_{corner}.lib" not in absent:
            slowest[corner] = check_liberty(tally, os.path.join(views, f"basecaller_{corner}.lib"), corner, ports)
    if len(slowest) == len(CORNERS) and all(slowest.values()):
        tally.check(slowest["SS"] > slowest["TT"] > slowest["FF"], "Liberty corners",
                    "slowest clock-to-output " + ", ".join(f"{corner} {slowest[corner]:.1f} ps" for corner in CORNERS))
    else:
        tally.fail("Liberty corners", "a view has no clock-to-output arc")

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

    # Compare the SDC of each mode with the specification's budgets
    sdcs = {}
    for mode in MODES:
        if f"basecaller_{mode}.sdc" not in absent:
            sdcs[mode] = check_sdc_budgets(tally, os.path.join(views, f"basecaller_{mode}.sdc"), mode, ports)
    if "func" not in sdcs or len(sdcs["func"]["reference"]) != 1:
        tally.stop("SDC func reference", "the func SDC does not count its budgets from one reference register")
    reference = next(iter(sdcs["func"]["reference"]))
    base_env = {"VIEWS_DIR": views, "VIEWS_REFERENCE": reference}

    # Read the shift SDC on the linked netlist
    if "shift" in sdcs:
        lines = sta_step(tally, work, "sdc_shift", dict(base_env, VIEWS_STEP="sdc", VIEWS_CORNER="SS", VIEWS_MODE="shift"))
        if lines is not None:
            check_quiet(tally, lines, "sdc_shift", "SDC shift reads")

    # Time flat and through the Liberty view at each corner
    wrapper = os.path.join(work, "wrapper.v")
    write_wrapper(wrapper, os.path.join(views, "basecaller.v"))
    worst = {}
    for corner in CORNERS:
        lines = sta_step(tally, work, f"flat_{corner}", dict(base_env, VIEWS_STEP="flat", VIEWS_CORNER=corner))
        if lines is None:
            continue
        check_link(tally, lines, corner)
        check_quiet(tally, lines, "spef", f"SPEF {corner} reads")
        check_quiet(tally, lines, "sdc_func", f"SDC func reads at {corner}")
        arrivals = [line.split() for line in lines if line.startswith("views_reference")]
        if not arrivals:
            tally.fail(f"reference arrival at {corner}", "not printed")
            continue
        late, early = float(arrivals[0][1]), float(arrivals[0][2])
        tally.say(f"{corner}: budgets count from {reference}, clock at {late:.1f} ps late, {early:.1f} ps early")
        constraints = os.path.join(work, f"wrapper_{corner}.sdc")
        write_constraints(tally, constraints, ports, sdcs["func"], late, early)
        model = sta_step(tally, work, f"model_{corner}", dict(base_env, VIEWS_STEP="model", VIEWS_CORNER=corner,
                                                              VIEWS_WRAPPER=wrapper, VIEWS_CONSTRAINTS=constraints))
        if model is None:
            continue
        check_quiet(tally, model, "liberty", f"Liberty {corner} reads")
        check_quiet(tally, model, "link", f"wrapper links at {corner}")
        worst[corner] = compare_slacks(tally, corner, slacks(lines), slacks(model))
    if worst:
        corner = max((corner for corner in worst if worst[corner] is not None), key=lambda name: abs(worst[name]), default=None)
        if corner:
            tally.say(f"worst difference of the Liberty views from flat timing: {worst[corner]:+.1f} ps at {corner}, "
                      f"sign tolerance {SLACK_TOLERANCE_PS:g} ps")
    tally.finish()


if __name__ == "__main__":
    guarded(main, "views_check")
