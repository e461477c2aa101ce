#!/usr/bin/env python3
# Idle and full-load power reports

import argparse
import concurrent.futures
import glob
import json
import os
import re
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import ROOT, THREADS, Tally, guarded, openroad_command, relative, run, tail
from gatesim import cell_models, digest, verilate, write_netlist
import vcd_window

PERIOD_NS = 1.111
SCOPE = "idle_power_tb/bench/dut"
WINDOWS = ["load", "idle"]
CORNERS = ["TT", "SS"]
WINDOW_FIGURES = ["load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns"]
TIME_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
ANNOTATED_LEAST_PCT = 95.0
TOTAL_TOLERANCE = 0.005
SIGNOFF_CONFIG = os.path.join(ROOT, "signoff", "basecaller.toml")
BENCH_SOURCES = [os.path.join(ROOT, "checks", "idle_power_tb.sv"), os.path.join(ROOT, "tb", "basecaller_tb.sv")]
GROUPS = [("Clock", "Clock tree"), ("Sequential", "Registers"), ("Combinational", "Combinational")]
SUMMARY = "power.json"


# Read the stated SRAM powers from the sign-off configuration and its includes
def stated_sram_mw(path=SIGNOFF_CONFIG):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    stated = {}
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        stated.update(stated_sram_mw(os.path.join(ROOT, include)))
    stated.update(config.get("power", {}).get("macro_mw", {}))
    return stated


# Simulate the workload on the netlist and dump its activity
def simulate(tally, netlist, work):
    models = cell_models(tally, netlist, os.path.join(work, "cells"), work)
    if models is None:
        return None
    binary = verilate(tally, "idle_power_tb", BENCH_SOURCES + [netlist] + models, os.path.join(work, "obj"),
                      ["--trace"], work)
    if binary is None:
        return None
    dump = os.path.join(work, "workload.vcd")
    log = os.path.join(work, "workload.log")
    command = [binary, "+test=workload", f"+period_ns={PERIOD_NS}", f"+vcd={dump}"]
    tally.say(f"running the workload on the netlist (log {relative(log)})")
    started = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=3600).returncode
    except subprocess.TimeoutExpired:
        tally.fail("workload", "timed out after 3600 s")
        return None
    tally.say(f"workload ended with status {status} after {time.time() - started:.0f} s")
    text = open(log, errors="replace").read()
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M)}
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    passed = status == 0 and lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text
    if not tally.check(passed, "workload on the netlist",
                       f"BENCH PASS, {figures.get('new_pulses_per_cycle', 0):.4f} new pulses per cycle" if passed else
                       f"status {status}, last line '{lines[-1] if lines else ''}', see {relative(log)}"):
        return None
    missing = [name for name in WINDOW_FIGURES if name not in figures]
    if missing:
        tally.fail("windows", f"the workload printed no {', '.join(missing)}")
        return None
    bench_lines = [f"{os.path.basename(binary)} {' '.join(command[1:3])}"]
    bench_lines += [line for line in lines if line.startswith(("FIGURE ", "bench: window", "BENCH "))]
    return dump, figures, bench_lines


# Cut the load and idle windows out of the dump
def cut_windows(tally, dump, figures, activity):
    match = re.fullmatch(r"(\d+)\s*([a-z]+)", vcd_window.timescale(dump) or "")
    if not match or match.group(2) not in TIME_UNITS:
        tally.fail("windows", f"no timescale found in {relative(dump)}")
        return False
    unit_ns = int(match.group(1)) * TIME_UNITS[match.group(2)]
    windows = [vcd_window.Window(round(figures[f"{name}_start_ns"] / unit_ns), round(figures[f"{name}_end_ns"] / unit_ns),
                                 activity[name]) for name in WINDOWS]
    tally.say(f"cutting {relative(dump)} ({os.path.getsize(dump) / 1e6:.0f} MB) into the load window "
              f"{figures['load_start_ns']:.0f} to {figures['load_end_ns']:.0f} ns and the idle window "
              f"{figures['idle_start_ns']:.0f} to {figures['idle_end_ns']:.0f} ns")
    started = time.time()
    last = vcd_window.cut(dump, windows)
    tally.say(f"cut in {time.time() - started:.0f} s")
    for window, name in zip(windows, WINDOWS):
        if not window.done:
            tally.fail("windows", f"the dump ends at {last * unit_ns:.0f} ns, inside the {name} window")
            return False
    os.remove(dump)
    return True


# Report one window at one corner with openroad
def session(tally, database, spef, vcd, corner, report, log):
    env = {"CHECK_DB": database, "CHECK_VCD": vcd, "CHECK_SCOPE": SCOPE, "CHECK_REPORT": report,
           "CHECK_SPEF": spef or "", "CHECK_CORNER": corner, "CLOCK_PERIOD_PS": f"{1000.0 * PERIOD_NS:g}"}
    label = f"openroad power of {os.path.basename(report)}"
    status = run(tally, openroad_command(os.path.join(ROOT, "checks", "power.tcl"), 1), log, 1800, label, env)
    if status != 0 or not os.path.exists(report + ".units.tsv"):
        for line in tail(log, 8):
            tally.say("  " + line.rstrip())
        tally.fail(label, f"openroad could not report power, see {relative(log)}")
        return None
    text = open(log, errors="replace").read()
    from_file = re.search(r"^vcd\s+(\d+)\s*$", text, re.M)
    without = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if not (from_file and without):
        tally.fail(label, f"no activity annotation in {relative(log)}")
        return None
    groups = json.load(open(report + ".json"))
    units = []
    with open(report + ".units.tsv") as handle:
        next(handle)
        for line in handle:
            unit, master, cells, _, _, _, total = line.rstrip("\n").split("\t")
            units.append({"unit": unit, "master": master, "cells": int(cells), "total_mw": 1e3 * float(total)})
    parasitics = re.search(r"^power_parasitics (\S+)", text, re.M)
    return {"groups": {name: {part: 1e3 * value for part, value in parts.items()} for name, parts in groups.items()},
            "units": units,
            "annotated_pct": 100.0 * int(from_file.group(1)) / max(1, int(from_file.group(1)) + int(without.group(1))),
            "tree": bool(re.search(r"^power_tree 1", text, re.M)),
            "parasitics": parasitics.group(1) if parasitics else "unknown"}


# Sort the cells into units, the clock gates and the rest, with the stated SRAM powers added
def unit_rows(units, stated):
    rows = {}
    for entry in units:
        name = {"top": "rest"}.get(entry["unit"], "gates" if entry["unit"].endswith("_gate") else entry["unit"])
        row = rows.setdefault(name, {"cells": 0, "standard_mw": 0.0, "sram_mw": 0.0})
        row["cells"] += entry["cells"]
        if entry["master"] == "-":
            row["standard_mw"] += entry["total_mw"]
        else:
            row["sram_mw"] += entry["total_mw"] + entry["cells"] * stated[entry["master"]]
    for row in rows.values():
        row["total_mw"] = row["standard_mw"] + row["sram_mw"]
    order = sorted((name for name in rows if name not in ("gates", "rest")), key=lambda name: -rows[name]["total_mw"])
    return {name: rows[name] for name in order + ["gates", "rest"] if name in rows}


def window_span(activity):
    if activity["start_ns"] is None:
        return ""
    return f", {activity['start_ns']:.3f} to {activity['end_ns']:.3f} ns"


# Put one window at one corner into figures and a text report
def write_report(path, window, corner, result, stated, activity, inputs):
    groups = result["groups"]
    units = unit_rows(result["units"], stated)
    sram_stated = sum(entry["cells"] * stated[entry["master"]] for entry in result["units"] if entry["master"] != "-")
    standard = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
    figures = {"standard_cells_mw": standard, "sram_liberty_mw": groups["Macro"]["total"],
               "sram_stated_mw": sram_stated, "sram_mw": groups["Macro"]["total"] + sram_stated,
               "total_mw": groups["Total"]["total"] + sram_stated, "annotated_pct": result["annotated_pct"],
               "parasitics": result["parasitics"], "tree": result["tree"], "report": path}
    for name, label in GROUPS:
        figures[label.lower().replace(" ", "_") + "_mw"] = groups[name]["total"]
    figures["units"] = units

    # Write the groups, then the units
    lines = [f"Power of the {window} window at {corner}", "",
             f"Database    {inputs['database']}",
             f"Parasitics  {inputs['spef'] or 'placement estimates'}",
             f"Activity    {activity['file']}{window_span(activity)}",
             f"            {result['annotated_pct']:.1f}% of the pins annotated",
             f"Clock       clk_core at {PERIOD_NS} ns, {'propagated through the tree' if result['tree'] else 'ideal'}",
             "", f"{'Group':<22}{'Internal':>11}{'Switching':>11}{'Leakage':>11}{'Total':>11}  (mW)"]
    for name, label in GROUPS + [("Macro", "SRAMs, Liberty")]:
        parts = groups[name]
        lines.append(f"{label:<22}{parts['internal']:>11.4f}{parts['switching']:>11.4f}{parts['leakage']:>11.4f}"
                     f"{parts['total']:>11.4f}")
    for label, value in [("SRAMs, stated", sram_stated), ("Standard cells", standard), ("SRAMs", figures["sram_mw"]),
                         ("Total", figures["total_mw"])]:
        lines.append(f"{label:<22}{'':>33}{value:>11.4f}")
    lines += ["", f"{'Unit':<22}{'Cells':>11}{'Standard':>11}{'SRAMs':>11}{'Total':>11}  (mW)"]
    for name, row in units.items():
        lines.append(f"{name:<22}{row['cells']:>11}{row['standard_mw']:>11.4f}{row['sram_mw']:>11.4f}{row['total_mw']:>11.4f}")
    lines += ["", "The SRAM rows add the stated power of each macro of the specification to its Liberty power,",
              "as the sign-off power check does. The SRAM Liberty views are typical only. The gates row holds",
              "the top-level clock gates, and the rest row the clock tree and repair buffers and the top-level logic."]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return figures


# Report every window at every corner, one openroad session on each thread
def report_windows(tally, database, spef, activity, out, work, inputs):
    stated = stated_sram_mw()
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, THREADS)) as pool:
        jobs = {(window, corner): pool.submit(session, tally, database, spef, activity[window]["file"], corner,
                                              os.path.join(work, f"openroad_{window}_{corner.lower()}.rpt"),
                                              os.path.join(work, f"openroad_{window}_{corner.lower()}.log"))
                for window in WINDOWS for corner in CORNERS}
    results = {key: job.result() for key, job in jobs.items()}
    if any(result is None for result in results.values()):
        return None

    reports = {window: {} for window in WINDOWS}
    for (window, corner), result in results.items():
        name = f"{window} {corner}"
        unstated = sorted({entry["master"] for entry in result["units"]} - set(stated) - {"-"})
        if unstated:
            tally.fail(f"{name} SRAMs", f"no stated power for {', '.join(unstated)}")
            return None
        tally.check(result["annotated_pct"] >= ANNOTATED_LEAST_PCT, f"{name} activity",
                    f"{result['annotated_pct']:.1f}% of the pins annotated, at least {ANNOTATED_LEAST_PCT:.0f}%")
        path = os.path.join(out, f"power_{window}_{corner.lower()}.rpt")
        figures = write_report(path, window, corner, result, stated, activity[window], inputs)
        unit_sum = sum(row["total_mw"] for row in figures["units"].values())
        tally.check(abs(unit_sum - figures["total_mw"]) <= TOTAL_TOLERANCE * figures["total_mw"], f"{name} units",
                    f"units add up to {unit_sum:.3f} mW, total {figures['total_mw']:.3f} mW")
        reports[window][corner] = figures
    return reports


# Key of everything that the reports depend on
def input_key(database, spef, netlist, given):
    paths = [database] + [path for path in (spef, netlist) if path]
    if given:
        paths += sorted(given.values())
    else:
        paths += BENCH_SOURCES + sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "workload.*")))
    paths += [os.path.join(ROOT, "checks", name) for name in ("power.py", "power.tcl", "vcd_window.py")]
    return digest(paths)


# Take the reports of a folder while they were made from the same inputs
def reuse(tally, out, key):
    path = os.path.join(out, SUMMARY)
    if not os.path.exists(path):
        return None
    summary = json.load(open(path))
    files = [figures["report"] for corners in summary["reports"].values() for figures in corners.values()]
    files += [window["file"] for window in summary["activity"].values()]
    if summary.get("key") != key or not all(os.path.exists(name) for name in files):
        tally.say(f"the reports in {relative(out)} are not of these inputs, so they are made again")
        return None
    tally.say(f"taking the reports in {relative(out)}, made from these inputs")
    return summary


# Make the activity unless it is given, then the reports of both windows at both corners
def make_reports(tally, database, spef, out, netlist=None, given=None):
    work = os.path.join(out, "work")
    os.makedirs(work, exist_ok=True)
    if os.path.exists(os.path.join(out, SUMMARY)):
        os.remove(os.path.join(out, SUMMARY))
    key = input_key(database, spef, netlist, given)
    inputs = {"database": database, "spef": spef}
    if given:
        activity = {name: {"file": path, "start_ns": None, "end_ns": None} for name, path in given.items()}
        bench_lines = []
        tally.say(f"activity taken from {relative(given['load'])} and {relative(given['idle'])}")
    else:
        if netlist is None:
            netlist = os.path.join(work, "netlist.v")
            if not write_netlist(tally, database, netlist, work):
                return None
        simulated = simulate(tally, netlist, work)
        if simulated is None:
            return None
        dump, figures, bench_lines = simulated
        activity = {name: {"file": os.path.join(out, f"{name}.vcd"), "start_ns": figures[name + "_start_ns"],
                           "end_ns": figures[name + "_end_ns"]} for name in WINDOWS}
        if not cut_windows(tally, dump, figures, {name: activity[name]["file"] for name in WINDOWS}):
            return None
        with open(os.path.join(out, "windows.txt"), "w") as handle:
            handle.write("\n".join(bench_lines) + "\n")

    reports = report_windows(tally, database, spef, activity, out, work, inputs)
    if reports is None:
        return None
    summary = {"key": key, "inputs": inputs, "activity": activity, "bench": bench_lines, "reports": reports}
    with open(os.path.join(out, SUMMARY), "w") as handle:
        json.dump(summary, handle, indent=1)
    return summary


# Idle against full-load standard-cell power at one corner
def idle_ratio(summary, corner):
    idle = summary["reports"]["idle"][corner]["standard_cells_mw"]
    load = summary["reports"]["load"][corner]["standard_cells_mw"]
    return idle, load, 100.0 * idle / load if load > 0 else float("inf")


# Lines for a run record
def summary_lines(summary):
    reports = summary["reports"]
    lines = [f"Database {summary['inputs']['database']}, parasitics {summary['inputs']['spef'] or 'placement estimates'}"]
    lines += [f"Workload {line}" if number == 0 else line for number, line in enumerate(summary["bench"])
              if not line.startswith("FIGURE ")]
    lines += [f"Activity of the {name} window in {os.path.basename(window['file'])}{window_span(window)}"
              for name, window in summary["activity"].items()]
    columns = [(window, corner) for window in WINDOWS for corner in CORNERS]
    heading = "".join(f"{window.capitalize() + ' ' + corner:>12}" for window, corner in columns)
    lines += ["", f"{'Group (mW)':<22}{heading}"]
    for key, label in [("clock_tree_mw", "Clock tree"), ("registers_mw", "Registers"), ("combinational_mw", "Combinational"),
                       ("standard_cells_mw", "Standard cells"), ("sram_liberty_mw", "SRAMs, Liberty"),
                       ("sram_stated_mw", "SRAMs, stated"), ("total_mw", "Total")]:
        lines.append(f"{label:<22}" + "".join(f"{reports[window][corner][key]:>12.3f}" for window, corner in columns))
    lines += ["", f"{'Unit total (mW)':<22}{heading}"]
    for unit in reports["load"]["TT"]["units"]:
        lines.append(f"{unit:<22}" + "".join(f"{reports[window][corner]['units'].get(unit, {}).get('total_mw', 0.0):>12.3f}"
                                             for window, corner in columns))
    lines.append("")
    for corner in CORNERS:
        idle, load, ratio = idle_ratio(summary, corner)
        lines.append(f"Idle ratio at {corner}: {idle:.3f} / {load:.3f} mW of standard-cell power = {ratio:.2f}%")
    return lines


def main():
    global PERIOD_NS
    parser = argparse.ArgumentParser(description="Idle and full-load power reports at TT and SS with their activity")
    parser.add_argument("database", nargs="?", default="build/flow/final.odb")
    parser.add_argument("--spef", help="extracted parasitics; placement estimates without it")
    parser.add_argument("--netlist", help="simulate this netlist instead of writing one from the database")
    parser.add_argument("--out", default="build/flow/power")
    parser.add_argument("--period-ns", type=float, default=PERIOD_NS,
                        help="clock period of the workload and of the constraints, such as 1.111 for the 900 MHz grade")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    # Take the period for the simulation and the constraints alike
    PERIOD_NS = arguments.period_ns

    tally = Tally("power")
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    for name, path in [("database", arguments.database), ("parasitics", arguments.spef), ("netlist", arguments.netlist)]:
        if path and not os.path.exists(path):
            tally.stop(name, f"{path} does not exist")
    summary = make_reports(tally, os.path.abspath(arguments.database), arguments.spef and os.path.abspath(arguments.spef),
                           out, arguments.netlist and os.path.abspath(arguments.netlist))
    if summary is None:
        tally.finish()

    # Print the figures for the run record
    lines = summary_lines(summary)
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    tally.say(f"reports, activity and summary.txt in {relative(out)}")
    print("\n".join(lines), flush=True)
    tally.finish()


if __name__ == "__main__":
    guarded(main, "power")
