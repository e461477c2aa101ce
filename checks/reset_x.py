#!/usr/bin/env python3
# Four-state reset check

import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import ROOT, Tally, guarded, relative, run, tail

EXPECTED_ITEMS = 5


def main():
    parser = argparse.ArgumentParser(description="Check in Icarus that no control output is unknown after reset")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-dir", help="take each RTL file of the design from this folder instead")
    parser.add_argument("--build", default="build/checks/reset_x")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    tally = Tally("reset_x")
    work = os.path.abspath(arguments.build)
    os.makedirs(work, exist_ok=True)

    # Collect the RTL, the macro and ICG models and the bench
    if not os.path.exists(arguments.design):
        tally.stop("sources", f"{arguments.design} does not exist")
    design = json.load(open(arguments.design))
    files = list(design["files"])
    if arguments.rtl_dir:
        files = [os.path.join(arguments.rtl_dir, os.path.basename(path)) for path in files]
        tally.say(f"RTL taken from {arguments.rtl_dir}")
    models = sorted(glob.glob("tb/models/*.sv")) + ["tb/models/icg_cell.v"]
    sources = files + models + ["checks/reset_x_tb.sv"]
    missing = [path for path in sources if not os.path.exists(path)]
    if missing:
        tally.stop("sources", f"missing: {', '.join(missing)}")
    includes = [f"-I{path}" for path in design.get("inc") or []]
    tally.say(f"{len(files)} RTL files, {len(models)} models")

    # Compile and run in Icarus
    image = os.path.join(work, "reset_x.vvp")
    log = os.path.join(work, "compile.log")
    status = run(tally, ["iverilog", "-g2012", "-o", image, "-s", "reset_x_tb"] + includes + sources,
                 log, 600, "iverilog")
    if status != 0:
        for line in tail(log, 10):
            tally.say("  " + line.rstrip())
        tally.stop("compile", f"iverilog failed, see {relative(log)}")
    log = os.path.join(work, "run.log")
    status = run(tally, ["vvp", "-n", image], log, 600, "vvp")
    if status is None:
        tally.finish()

    # Relay the progress and the verdict of each output
    items = 0
    for line in open(log, errors="replace"):
        line = line.rstrip()
        match = re.match(r"^(PASS|FAIL) ([^:]+): (.*)$", line)
        if match:
            items += 1
            tally.check(match.group(1) == "PASS", match.group(2), match.group(3))
        elif line.startswith("reset_x: "):
            print(line, flush=True)
    if status != 0 or items != EXPECTED_ITEMS:
        for line in tail(log, 8):
            tally.say("  " + line.rstrip())
        tally.fail("simulation", f"status {status}, {items} of {EXPECTED_ITEMS} results, see {relative(log)}")
    tally.finish()


if __name__ == "__main__":
    guarded(main, "reset_x")
