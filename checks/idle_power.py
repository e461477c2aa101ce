#!/usr/bin/env python3
# Idle against full-load standard-cell power

import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import ROOT, Tally, build_dir, guarded, openroad_command, relative, run, tail
from gatesim import cell_models, verilate, write_netlist
import vcd_window

RATIO_LIMIT_PCT = 15.0
ANNOTATED_LEAST_PCT = 95.0
PERIOD_NS = 1.111
SCOPE = "idle_power_tb/bench/dut"
WINDOW_FIGURES = ["load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns"]
TIME_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


# Simulate the workload on the netlist and dump its activity
def simulate(tally, netlist, work):
    models = cell_models(tally, netlist, build_dir("cells"), work)
    if models is None:
        return None
    sources = [os.path.join(ROOT, "checks", "idle_power_tb.sv"), os.path.join(ROOT, "tb", "basecaller_tb.sv"), netlist]
    binary = verilate(tally, "idle_power_tb", sources + models, os.path.join(work, "obj"), ["--trace"], work)
    if binary is None:
        return None
    dump = os.path.join(work, "workload.vcd")
    log = os.path.join(work, "workload.log")
    command = [binary, "+test=workload", f"+period_ns={PERIOD_NS}", f"+vcd={dump}"]
    tally.say(f"running the workload on the netlist (log {relative(log)})")
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=3600).returncode
    except subprocess.TimeoutExpired:
        tally.fail("workload", "timed out after 3600 s")
        return None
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
    return dump, figures


# Cut the load and idle windows out of the dump
def cut_windows(tally, dump, figures, load_vcd, idle_vcd):
    match = re.fullmatch(r"(\d+)\s*([a-z]+)", vcd_window.timescale(dump) or "")
    if not match or match.group(2) not in TIME_UNITS:
        tally.fail("windows", f"no timescale found in {relative(dump)}")
        return False
    unit_ns = int(match.group(1)) * TIME_UNITS[match.group(2)]
    windows = [
        vcd_window.Window(round(figures["load_start_ns"] / unit_ns), round(figures["load_end_ns"] / unit_ns), load_vcd),
        vcd_window.Window(round(figures["idle_start_ns"] / unit_ns), round(figures["idle_end_ns"] / unit_ns), idle_vcd),
    ]
    tally.say(f"cutting {relative(dump)} ({os.path.getsize(dump) / 1e6:.0f} MB) into the load window "
              f"{figures['load_start_ns']:.0f} to {figures['load_end_ns']:.0f} ns and the idle window "
              f"{figures['idle_start_ns']:.0f} to {figures['idle_end_ns']:.0f} ns")
    started = time.time()
    last = vcd_window.cut(dump, windows)
    tally.say(f"cut in {time.time() - started:.0f} s")
    for window, name in zip(windows, ("load", "idle")):
        if not window.done:
            tally.fail("windows", f"the dump ends at {last * unit_ns:.0f} ns, inside the {name} window")
            return False
    os.remove(dump)
    return True


# Report standard-cell power from one activity file at the typical corner
def power(tally, database, spef, vcd, report, work, name):
    if not os.path.exists(vcd):
        tally.fail(f"{name} power", f"activity file {relative(vcd)} does not exist")
        return None
    log = os.path.join(work, f"power_{name}.log")
    env = {"CHECK_DB": database, "CHECK_VCD": vcd, "CHECK_SCOPE": SCOPE, "CHECK_REPORT": report,
           "CHECK_SPEF": spef or ""}
    status = run(tally, openroad_command(os.path.join(ROOT, "checks", "power.tcl")), log, 1800,
                 f"openroad power of the {name} window", env)
    text = open(log, errors="replace").read()
    if status != 0 or not os.path.exists(report + ".json"):
        for line in tail(log, 8):
            tally.say("  " + line.rstrip())
        tally.fail(f"{name} power", f"openroad could not report power, see {relative(log)}")
        return None
    try:
        groups = json.load(open(report + ".json"))
        total = groups["Total"]["total"]
        macro = groups["Macro"]["total"]
        pad = groups["Pad"]["total"]
    except (ValueError, KeyError) as error:
        tally.fail(f"{name} power", f"{relative(report)}.json has no total, macro or pad power ({error})")
        return None
    cells = total - macro - pad

    # Judge the share of pins that the activity file annotates
    from_file = re.search(r"^vcd\s+(\d+)\s*$", text, re.M)
    without = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    annotated = 0.0
    if from_file and without:
        annotated = 100.0 * int(from_file.group(1)) / max(1, int(from_file.group(1)) + int(without.group(1)))
    tally.check(annotated >= ANNOTATED_LEAST_PCT, f"{name} activity",
                f"{annotated:.1f}% of the pins annotated from {relative(vcd)}, at least {ANNOTATED_LEAST_PCT:.0f}%")
    tree = re.search(r"^power_tree (\d)", text, re.M)
    parasitics = re.search(r"^power_parasitics (\S+)", text, re.M)
    return {"cells_mw": 1e3 * cells, "macro_mw": 1e3 * macro, "total_mw": 1e3 * total,
            "tree": tree and tree.group(1) == "1", "parasitics": parasitics.group(1) if parasitics else "unknown"}


def main():
    parser = argparse.ArgumentParser(description="Idle against full-load standard-cell power at the typical corner")
    parser.add_argument("database", nargs="?", default="build/flow/4_place.odb")
    parser.add_argument("--netlist", help="simulate this netlist instead of writing one from the database")
    parser.add_argument("--spef", help="extracted parasitics; placement estimates without it")
    parser.add_argument("--load-vcd", help="full-load activity; skips the simulation together with --idle-vcd")
    parser.add_argument("--idle-vcd", help="idle activity")
    parser.add_argument("--build", default="build/checks/idle_power")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    tally = Tally("idle_power")
    work = os.path.abspath(arguments.build)
    os.makedirs(work, exist_ok=True)
    if not os.path.exists(arguments.database):
        tally.stop("database", f"{arguments.database} does not exist")
    if arguments.spef and not os.path.exists(arguments.spef):
        tally.stop("parasitics", f"{arguments.spef} does not exist")
    database = os.path.abspath(arguments.database)
    spef = os.path.abspath(arguments.spef) if arguments.spef else None

    # Take the activity files given, or make them from the workload
    if bool(arguments.load_vcd) != bool(arguments.idle_vcd):
        tally.stop("activity", "give both --load-vcd and --idle-vcd, or neither")
    if arguments.load_vcd:
        load_vcd = os.path.abspath(arguments.load_vcd)
        idle_vcd = os.path.abspath(arguments.idle_vcd)
        tally.say(f"activity taken from {relative(load_vcd)} and {relative(idle_vcd)}")
    else:
        if arguments.netlist:
            netlist = os.path.abspath(arguments.netlist)
            if not os.path.exists(netlist):
                tally.stop("netlist", f"{arguments.netlist} does not exist")
        else:
            netlist = os.path.join(work, "netlist.v")
            if not write_netlist(tally, database, netlist, work):
                tally.finish()
        simulated = simulate(tally, netlist, work)
        if simulated is None:
            tally.finish()
        load_vcd = os.path.join(work, "load.vcd")
        idle_vcd = os.path.join(work, "idle.vcd")
        if not cut_windows(tally, simulated[0], simulated[1], load_vcd, idle_vcd):
            tally.finish()

    # Report each window at the typical corner
    load = power(tally, database, spef, load_vcd, os.path.join(work, "power_load.rpt"), work, "load")
    idle = power(tally, database, spef, idle_vcd, os.path.join(work, "power_idle.rpt"), work, "idle")
    if load is None or idle is None:
        tally.finish()
    if load["parasitics"] == "placement":
        tally.note("parasitics are placement estimates, so both powers are estimates")
    if not load["tree"]:
        tally.note("there is no clock tree yet, so the port drives the root net and its switching is not counted")
    tally.note("the SRAM pin loads come from typical-only views, and the macros are left out of both powers")
    tally.say(f"full load: standard cells {load['cells_mw']:.3f} mW (macros {load['macro_mw']:.3f} mW, left out)")
    tally.say(f"idle:      standard cells {idle['cells_mw']:.3f} mW (macros {idle['macro_mw']:.3f} mW, left out)")
    if load["cells_mw"] <= 0:
        tally.stop("idle ratio", "full-load standard-cell power is not positive")
    ratio = 100.0 * idle["cells_mw"] / load["cells_mw"]
    tally.check(ratio <= RATIO_LIMIT_PCT, "idle ratio",
                f"{idle['cells_mw']:.3f} / {load['cells_mw']:.3f} mW = {ratio:.1f}%, limit {RATIO_LIMIT_PCT:.0f}%")
    tally.finish()


if __name__ == "__main__":
    guarded(main, "idle_power")
