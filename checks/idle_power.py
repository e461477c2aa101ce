#!/usr/bin/env python3
# Idle against full-load standard-cell power

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import ROOT, Tally, guarded, relative
import power

RATIO_LIMIT_PCT = 15.0


def main():
    parser = argparse.ArgumentParser(description="Idle against full-load standard-cell power, from the power reports")
    parser.add_argument("database", nargs="?", default="build/flow/4_place.odb")
    parser.add_argument("--spef", help="extracted parasitics; placement estimates without it")
    parser.add_argument("--netlist", help="simulate this netlist instead of writing one from the database")
    parser.add_argument("--load-vcd", help="full-load activity; skips the simulation together with --idle-vcd")
    parser.add_argument("--idle-vcd", help="idle activity")
    parser.add_argument("--build", default="build/checks/idle_power",
                        help="folder of the power reports, taken as they are when made from the same inputs")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    tally = Tally("idle_power")
    out = os.path.abspath(arguments.build)
    os.makedirs(out, exist_ok=True)
    for name, path in [("database", arguments.database), ("parasitics", arguments.spef), ("netlist", arguments.netlist),
                       ("load activity", arguments.load_vcd), ("idle activity", arguments.idle_vcd)]:
        if path and not os.path.exists(path):
            tally.stop(name, f"{path} does not exist")
    if bool(arguments.load_vcd) != bool(arguments.idle_vcd):
        tally.stop("activity", "give both --load-vcd and --idle-vcd, or neither")
    database = os.path.abspath(arguments.database)
    spef = arguments.spef and os.path.abspath(arguments.spef)
    netlist = arguments.netlist and os.path.abspath(arguments.netlist)
    given = arguments.load_vcd and {"load": os.path.abspath(arguments.load_vcd), "idle": os.path.abspath(arguments.idle_vcd)}

    # Take the reports that make power wrote for these inputs, or make them the same way
    summary = power.reuse(tally, out, power.input_key(database, spef, netlist, given))
    if summary is not None:
        for window, corners in summary["reports"].items():
            for corner, figures in corners.items():
                tally.check(figures["annotated_pct"] >= power.ANNOTATED_LEAST_PCT, f"{window} {corner} activity",
                            f"{figures['annotated_pct']:.1f}% of the pins annotated in {relative(figures['report'])}")
    else:
        summary = power.make_reports(tally, database, spef, out, netlist, given)
    if summary is None:
        tally.finish()
    load = summary["reports"]["load"]["TT"]
    if load["parasitics"] == "placement":
        tally.note("parasitics are placement estimates, so both powers are estimates")
    if not load["tree"]:
        tally.note("there is no clock tree yet, so the port drives the root net and its switching is not counted")
    tally.note("the SRAMs are left out of both powers")

    # Judge the ratio at each corner
    for corner in power.CORNERS:
        idle, full, ratio = power.idle_ratio(summary, corner)
        tally.check(ratio <= RATIO_LIMIT_PCT, f"idle ratio at {corner}",
                    f"{idle:.3f} / {full:.3f} mW = {ratio:.1f}%, limit {RATIO_LIMIT_PCT:.0f}%")
    tally.finish()


if __name__ == "__main__":
    guarded(main, "idle_power")
