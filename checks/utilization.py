#!/usr/bin/env python3
# Outline and utilization

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import ROOT, Tally, guarded, openroad_command, relative, run, tail

TARGET_PCT = 48.0
TARGET_TOLERANCE_PCT = 0.5
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
LATER_STAGES = ["3_pdn", "3_scan", "4_1_global", "4_place", "5_cts", "5_route", "5_eco", "6_final", "final"]


# Read the outline and the areas of one database
def measure(tally, database, work):
    name = os.path.splitext(os.path.basename(database))[0]
    log = os.path.join(work, f"area_{name}.log")
    status = run(tally, openroad_command(os.path.join(ROOT, "checks", "area.tcl")), log, 600,
                 f"openroad area of {name}", {"CHECK_DB": database})
    boxes = {}
    sums = {}
    for line in open(log, errors="replace"):
        fields = line.split()
        if len(fields) == 6 and fields[0] == "area_box":
            boxes[fields[1]] = [float(value) for value in fields[2:]]
        elif len(fields) == 4 and fields[0] == "area_sum":
            sums[fields[1]] = (float(fields[2]), int(fields[3]))
    if status != 0 or set(boxes) != {"die", "core"} or set(sums) != {"macro", "logic", "physical"}:
        for line in tail(log, 8):
            tally.say("  " + line.rstrip())
        tally.fail(name, f"openroad could not measure {relative(database)}, see {relative(log)}")
        return None
    core = boxes["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    figures = {
        "name": name,
        "die": boxes["die"],
        "core": core,
        "core_area": core_area,
        "macro_area": sums["macro"][0],
        "logic_area": sums["logic"][0],
        "logic_cells": sums["logic"][1],
        "physical_area": sums["physical"][0],
        "utilization": 100.0 * (sums["macro"][0] + sums["logic"][0]) / core_area,
        "with_physical": 100.0 * (sums["macro"][0] + sums["logic"][0] + sums["physical"][0]) / core_area,
    }
    tally.say(f"{name}: core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um ({core_area:.0f} um2), "
              f"macros {figures['macro_area']:.0f} um2, {figures['logic_cells']} cells {figures['logic_area']:.0f} um2, "
              f"taps and other physical cells {figures['physical_area']:.0f} um2")
    return figures


def aspect_item(tally, item, box):
    width = box[2] - box[0]
    height = box[3] - box[1]
    ratio = width / height
    tally.check(abs(ratio / ASPECT - 1.0) <= ASPECT_TOLERANCE, item,
                f"{width:.3f} x {height:.3f} um, {ratio:.4f}:1 east-west, "
                f"target {ASPECT}:1 within {100 * ASPECT_TOLERANCE:.0f}%")


def main():
    parser = argparse.ArgumentParser(description="Outline, aspect ratio and utilization of the floorplan and later stages")
    parser.add_argument("floorplan", nargs="?", default="build/flow/2_floorplan.odb")
    parser.add_argument("--stage", action="append", help="later database to report (default: those built in build/flow)")
    parser.add_argument("--build", default="build/checks/utilization")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    tally = Tally("utilization")
    work = os.path.abspath(arguments.build)
    os.makedirs(work, exist_ok=True)
    if not os.path.exists(arguments.floorplan):
        tally.stop("floorplan", f"{arguments.floorplan} does not exist")
    floorplan = measure(tally, os.path.abspath(arguments.floorplan), work)
    if floorplan is None:
        tally.finish()

    # Judge the outline and the starting utilization
    tally.say("utilization is macros plus standard cells over the core area, taps, fill and decap left out")
    aspect_item(tally, "core aspect", floorplan["core"])
    aspect_item(tally, "die aspect", floorplan["die"])
    tally.check(abs(floorplan["utilization"] - TARGET_PCT) <= TARGET_TOLERANCE_PCT, "starting utilization",
                f"{floorplan['utilization']:.2f}% at {floorplan['name']}, target {TARGET_PCT:.0f}% "
                f"within {TARGET_TOLERANCE_PCT} points ({floorplan['with_physical']:.2f}% with taps)")

    # Report the later stages, each on the outline of the floorplan
    if arguments.stage:
        stages = arguments.stage
    else:
        folder = os.path.dirname(os.path.abspath(arguments.floorplan))
        stages = [os.path.join(folder, f"{name}.odb") for name in LATER_STAGES]
        absent = [name for name, path in zip(LATER_STAGES, stages) if not os.path.exists(path)]
        stages = [path for path in stages if os.path.exists(path)]
        if absent:
            tally.note(f"not built yet, so not reported: {', '.join(absent)}")
    for path in stages:
        if not os.path.exists(path):
            tally.fail(os.path.basename(path), f"{path} does not exist")
            continue
        figures = measure(tally, os.path.abspath(path), work)
        if figures is None:
            continue
        same = figures["die"] == floorplan["die"] and figures["core"] == floorplan["core"]
        growth = figures["utilization"] - floorplan["utilization"]
        tally.check(same, f"outline at {figures['name']}",
                    f"{'die and core as at the floorplan' if same else 'die or core differ from the floorplan'}, "
                    f"utilization {figures['utilization']:.2f}% ({growth:+.2f} points), "
                    f"{figures['with_physical']:.2f}% with taps and other physical cells")
    tally.finish()


if __name__ == "__main__":
    guarded(main, "utilization")
