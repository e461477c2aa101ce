#!/usr/bin/env python3
# Inserted cells by purpose

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import ROOT, THREADS, Tally, guarded, openroad_command, relative, run, tail

SCOPE = "idle_power_tb/bench/dut"
TOTAL_TOLERANCE = 0.005
MODULE_LINE = re.compile(r"^module (\\\S+|\w+)\s*\(")
CELL_LINE = re.compile(r"^ {2}(\\\S+|[A-Za-z_]\w*) +(\\\S+|[A-Za-z_][\w$\[\].]*) *\($")
KEYWORDS = {"wire", "input", "output", "inout", "assign", "reg"}

CLOCK = "clock tree"
HOLD_SCAN = "hold on scan hops"
HOLD_FUNCTIONAL = "hold on functional paths"
HOLD_PORTS = "hold at ports"
REPAIR = "slew, capacitance and fanout repair"
SETUP = "setup repair"
PORTS = "port buffers"
HOLD_CLASSES = [HOLD_SCAN, HOLD_FUNCTIONAL, HOLD_PORTS]
CLASSES = [CLOCK] + HOLD_CLASSES + [REPAIR, SETUP, PORTS]

# Name prefixes that OpenROAD gives each purpose
PREFIXES = [
    (r"hold\d+$", "hold"),
    (r"(rebuffer|split|clone)\d*$", SETUP),
    (r"(wire|load_slew|max_cap|max_length|fanout)\d+$", REPAIR),
    (r"(input|output)\d+$", PORTS),
    (r"(clkbuf_|clkload|delaybuf_|clock_delay_)", CLOCK),
]

# Inserted cells that are neither buffers nor delays, listed under "other"
OTHERS = [
    (r"ANTENNA", "antenna diodes"),
    (r"scan_tie$", "scan swap tie"),
]
TIE_COPY = re.compile(r".+_\d+$")


# Flatten the synthesized netlist into full instance names
def synthesized_names(path):
    modules = {}
    cells = None
    with open(path, errors="replace") as handle:
        for line in handle:
            match = MODULE_LINE.match(line)
            if match:
                cells = modules.setdefault(match.group(1).lstrip("\\"), [])
                continue
            match = CELL_LINE.match(line.rstrip())
            if cells is not None and match and match.group(1) not in KEYWORDS:
                cells.append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    names = []
    stack = [("basecaller", "")]
    while stack:
        module, prefix = stack.pop()
        for master, name in modules.get(module, []):
            if master in modules:
                stack.append((master, prefix + name + "/"))
            else:
                names.append(prefix + name)
    return names


# Sort one hold buffer by where its chain of buffers begins and ends
def hold_class(start, ends):
    start_kind = start.split(":")[0]
    end_kinds = {end.split(":")[0] for end in ends}
    if start_kind == "port" or "port" in end_kinds:
        return HOLD_PORTS
    if start_kind == "flop" and end_kinds == {"scan"}:
        return HOLD_SCAN
    return HOLD_FUNCTIONAL


# Give each inserted cell its class, or None for a name of no known purpose
def classify(row):
    leaf = row["name"].split("/")[-1]
    if row["clock"] == "1":
        return CLOCK, ""
    for pattern, purpose in PREFIXES:
        if re.match(pattern, leaf):
            if purpose == "hold":
                return hold_class(row["start"], row["ends"].split()), ""
            return purpose, ""
    for pattern, purpose in OTHERS:
        if re.match(pattern, leaf):
            return "other", purpose
    if row["type"].startswith("CORE_TIE") and TIE_COPY.match(leaf):
        return "other", "tie copies"
    return None, leaf


def read_rows(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle]


# Cut a name at its first digit, so that the tree's levels and leaves group together
def prefix_of(name):
    return re.match(r"\D*", name.split("/")[-1]).group(0).rstrip("_") or "_N_"


# Sum count, area and power of each class
def summarize(tally, rows, activity):
    sums = {}
    endpoints = {name: set() for name in HOLD_CLASSES}
    unknown = {}
    for row in rows:
        purpose, detail = classify(row)
        if purpose is None:
            unknown.setdefault(prefix_of(detail), []).append(row["name"])
            continue
        label = f"other: {detail}" if purpose == "other" else purpose
        row["class"] = label
        entry = sums.setdefault(label, {"cells": 0, "area_um2": 0.0, "internal_mw": 0.0, "switching_mw": 0.0,
                                        "leakage_mw": 0.0, "total_mw": 0.0, "prefixes": {}})
        entry["cells"] += 1
        entry["area_um2"] += float(row["area_um2"])
        prefix = prefix_of(row["name"])
        entry["prefixes"][prefix] = entry["prefixes"].get(prefix, 0) + 1
        if activity:
            for part in ("internal", "switching", "leakage", "total"):
                entry[f"{part}_mw"] += 1e3 * float(row[f"{part}_w"])
        if purpose in endpoints:
            endpoints[purpose].update(row["served"].split())
    for prefix, names in sorted(unknown.items()):
        tally.fail("unknown purpose", f"{len(names)} inserted cells named {prefix}*, such as {names[0]}")
    for name in HOLD_CLASSES:
        if name in sums:
            sums[name]["endpoints"] = len(endpoints[name])
            pins = {}
            for endpoint in endpoints[name]:
                pin = re.sub(r"\[\d+\]$", "", endpoint.split("/")[-1]) if "/" in endpoint else "port"
                pins[pin] = pins.get(pin, 0) + 1
            sums[name]["endpoint_pins"] = pins
    order = [name for name in CLASSES if name in sums] + sorted(name for name in sums if name not in CLASSES)
    return {name: sums[name] for name in order}


def table_lines(sums, activity, standard_mw):
    heading = f"{'Class':<38}{'Cells':>7}{'Area um2':>11}{'Endpoints':>10}"
    if activity:
        heading += f"{'Internal':>10}{'Switching':>10}{'Leakage':>10}{'Total':>10}{'Share':>8}  (mW)"
    lines = [heading]
    total = {"cells": 0, "area_um2": 0.0, "internal_mw": 0.0, "switching_mw": 0.0, "leakage_mw": 0.0, "total_mw": 0.0}
    for name, entry in sums.items():
        line = f"{name:<38}{entry['cells']:>7}{entry['area_um2']:>11.2f}{entry.get('endpoints', ''):>10}"
        if activity:
            line += "".join(f"{entry[key]:>10.4f}" for key in ("internal_mw", "switching_mw", "leakage_mw", "total_mw"))
            line += f"{100.0 * entry['total_mw'] / standard_mw:>7.2f}%"
        lines.append(line)
        for key in total:
            total[key] += entry[key]
    line = f"{'All inserted cells':<38}{total['cells']:>7}{total['area_um2']:>11.2f}{'':>10}"
    if activity:
        line += "".join(f"{total[key]:>10.4f}" for key in ("internal_mw", "switching_mw", "leakage_mw", "total_mw"))
        line += f"{100.0 * total['total_mw'] / standard_mw:>7.2f}%"
    lines.append(line)
    return lines, total


def main():
    parser = argparse.ArgumentParser(description="Count, area and power of the inserted cells by purpose")
    parser.add_argument("database")
    parser.add_argument("--synth", default="build/flow/synth.v", help="synthesized netlist")
    parser.add_argument("--spef", help="extracted parasitics; placement estimates without it")
    parser.add_argument("--vcd", help="activity of the workload; counts and area only without it")
    parser.add_argument("--corner", default="TT", choices=["SS", "TT", "FF"])
    parser.add_argument("--power-report", help="report of checks/power.py whose standard-cell power must agree")
    parser.add_argument("--out", default="build/checks/cell_purpose")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    tally = Tally("cell_purpose")
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    for name, path in [("database", arguments.database), ("netlist", arguments.synth), ("parasitics", arguments.spef),
                       ("activity", arguments.vcd), ("power report", arguments.power_report)]:
        if path and not os.path.exists(path):
            tally.stop(name, f"{path} does not exist")
    activity = bool(arguments.vcd)
    if arguments.spef and not activity:
        tally.note("parasitics are read only with an activity file")

    # Flatten the synthesized netlist
    names = synthesized_names(arguments.synth)
    if not names:
        tally.stop("netlist", f"no instances found in {arguments.synth}")
    names_path = os.path.join(out, "synthesized_names.txt")
    with open(names_path, "w") as handle:
        handle.write("\n".join(names) + "\n")
    tally.say(f"{len(names)} instances in {relative(os.path.abspath(arguments.synth))}")

    # Trace and measure the inserted cells in openroad
    stem = f"cells_{arguments.corner.lower()}" if activity else "cells"
    cells_path = os.path.join(out, stem + ".tsv")
    log = os.path.join(out, stem + ".log")
    if os.path.exists(cells_path):
        os.remove(cells_path)
    env = {"CHECK_DB": os.path.abspath(arguments.database), "CHECK_SYNTH_NAMES": names_path, "CHECK_OUT": cells_path,
           "CHECK_CORNER": arguments.corner, "CHECK_SPEF": os.path.abspath(arguments.spef) if arguments.spef else "",
           "CHECK_VCD": os.path.abspath(arguments.vcd) if activity else "", "CHECK_SCOPE": SCOPE}
    status = run(tally, openroad_command(os.path.join(ROOT, "checks", "cell_purpose.tcl"), THREADS), log, 3600,
                 "openroad cell tracing", env)
    text = open(log, errors="replace").read() if os.path.exists(log) else ""
    counts = re.search(r"^cell_purpose_cells inserted (\d+) synthesized (\d+) physical (\d+)", text, re.M)
    if status != 0 or not os.path.exists(cells_path) or not counts:
        for line in tail(log, 8):
            tally.say("  " + line.rstrip())
        tally.stop("openroad", f"no cell list from openroad, see {relative(log)}")
    inserted, kept, physical = (int(value) for value in counts.groups())
    tally.say(f"{inserted} inserted cells, {kept} synthesized cells kept, {physical} physical cells left out")
    tally.say(f"{len(names) - kept} synthesized instances are no longer in the database")
    rows = read_rows(cells_path)
    tally.check(len(rows) == inserted, "cell list", f"{len(rows)} rows for {inserted} inserted cells")

    # Take the standard-cell power of the whole block from the same session
    standard_mw = None
    if activity:
        vcd = re.search(r"^vcd\s+(\d+)\s*$", text, re.M)
        without = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
        summed = re.search(r"^cell_purpose_standard_power (\S+) (\S+) (\S+) (\S+)", text, re.M)
        if not (vcd and without and summed and os.path.exists(cells_path + ".power.json")):
            tally.stop("power", f"no activity annotation or power in {relative(log)}")
        annotated = 100.0 * int(vcd.group(1)) / max(1, int(vcd.group(1)) + int(without.group(1)))
        tally.say(f"{annotated:.1f}% of the pins annotated from {relative(os.path.abspath(arguments.vcd))}")
        standard_mw = 1e3 * float(summed.group(4))
        groups = json.load(open(cells_path + ".power.json"))
        reported_mw = 1e3 * (groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"])
        tally.check(abs(standard_mw - reported_mw) <= TOTAL_TOLERANCE * reported_mw, "standard-cell power",
                    f"{standard_mw:.3f} mW summed by cell, {reported_mw:.3f} mW by report_power")
        if arguments.power_report:
            match = re.search(r"^Standard cells\s+(\S+)$", open(arguments.power_report).read(), re.M)
            if not match:
                tally.stop("power report", f"no standard-cell line in {arguments.power_report}")
            tally.check(abs(standard_mw - float(match.group(1))) <= TOTAL_TOLERANCE * float(match.group(1)),
                        "power report", f"{standard_mw:.3f} mW here, {float(match.group(1)):.3f} mW in "
                        f"{arguments.power_report}")

    # Sort the cells into classes and write the table
    sums = summarize(tally, rows, activity)
    lines, total = table_lines(sums, activity, standard_mw)
    title = f"Inserted cells of {arguments.database}"
    if activity:
        title += f" at {arguments.corner}, activity {arguments.vcd}, parasitics {arguments.spef or 'placement estimates'}"
    lines = [title, ""] + lines + [""]
    for name, entry in sums.items():
        lines.append(f"{name}: " + ", ".join(f"{prefix}* {count}" for prefix, count in sorted(entry["prefixes"].items())))
    for name, entry in sums.items():
        if "endpoint_pins" in entry:
            lines.append(f"{name}, endpoints by pin: " +
                         ", ".join(f"{pin} {count}" for pin, count in sorted(entry["endpoint_pins"].items())))
    if activity:
        lines += ["", f"Standard cells of the block {standard_mw:.4f} mW, inserted cells {total['total_mw']:.4f} mW"]
    with open(os.path.join(out, stem + ".txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(out, stem + "_classes.tsv"), "w") as handle:
        handle.write("class\tcells\tarea_um2\tendpoints\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for name, entry in sums.items():
            figures = [entry["cells"], f"{entry['area_um2']:.3f}", entry.get("endpoints", "")]
            figures += [f"{entry[key]:.6f}" if activity else "" for key in
                        ("internal_mw", "switching_mw", "leakage_mw", "total_mw")]
            handle.write("\t".join(str(value) for value in [name] + figures) + "\n")
    summary = {"database": arguments.database, "corner": arguments.corner if activity else None,
               "activity": arguments.vcd, "parasitics": arguments.spef, "standard_cells_mw": standard_mw,
               "classes": sums, "inserted": total}
    with open(os.path.join(out, stem + ".json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    with open(os.path.join(out, stem + "_by_cell.tsv"), "w") as handle:
        handle.write("name\tmaster\tclass\tarea_um2\ttotal_w\n")
        for row in rows:
            handle.write(f"{row['name']}\t{row['master']}\t{row.get('class', 'unknown')}\t{row['area_um2']}\t"
                         f"{row['total_w']}\n")
    print("\n".join(lines), flush=True)
    tally.check(total["cells"] == inserted, "classes", f"{total['cells']} of {inserted} inserted cells in a class")
    tally.say(f"table, class and cell lists in {relative(out)}")
    tally.finish()


if __name__ == "__main__":
    guarded(main, "cell_purpose")
