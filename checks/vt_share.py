#!/usr/bin/env python3
# SLVT share of the standard cells

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import ROOT, Tally, guarded, openroad_command, relative, run, tail
from gatesim import INSTANCE_LINE

SLVT_LIMIT_PCT = 25.0
FLAVOR_SUFFIX = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SL": "SLVT"}
PHYSICAL_NAME = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_TYPE = re.compile(r"^(CORE_WELLTAP|CORE_SPACER|ENDCAP|CORE_ANTENNACELL)")


# Count instances by master in a database, with the LEF class of each
def database_counts(tally, database, work):
    log = os.path.join(work, "list_cells.log")
    status = run(tally, openroad_command(os.path.join(ROOT, "checks", "list_cells.tcl")), log, 600,
                 "openroad cell count", {"CHECK_DB": database})
    counts = []
    for line in open(log, errors="replace"):
        fields = line.split()
        if len(fields) == 4 and fields[0] == "cell_count":
            counts.append((fields[1], fields[2], int(fields[3])))
    if status != 0 or not counts:
        for line in tail(log, 8):
            tally.say("  " + line.rstrip())
        tally.stop("cells", f"openroad could not count the cells of {relative(database)}, see {relative(log)}")
    return counts


# Count instances by master in a Verilog netlist. Macros are told apart by name.
def netlist_counts(netlist):
    totals = {}
    with open(netlist, errors="replace") as handle:
        for line in handle:
            match = INSTANCE_LINE.match(line)
            if match and match.group(1) not in ("wire", "input", "output", "assign"):
                totals[match.group(1)] = totals.get(match.group(1), 0) + 1
    return [(name, "BLOCK" if name.startswith("fakeram") else "CORE", count) for name, count in totals.items()]


def flavor(name):
    for suffix, value in FLAVOR_SUFFIX.items():
        if name.endswith(suffix):
            return value
    return None


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a database or netlist")
    parser.add_argument("design", nargs="?", default="build/flow/4_place.odb", help=".odb database or .v netlist")
    parser.add_argument("--build", default="build/checks/vt_share")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    tally = Tally("vt_share")
    work = os.path.abspath(arguments.build)
    os.makedirs(work, exist_ok=True)
    if not os.path.exists(arguments.design):
        tally.stop("input", f"{arguments.design} does not exist")
    if arguments.design.endswith(".v"):
        counts = netlist_counts(arguments.design)
        tally.say(f"{relative(os.path.abspath(arguments.design))}: netlist, cell classes by name")
    else:
        counts = database_counts(tally, os.path.abspath(arguments.design), work)
        tally.say(f"{relative(os.path.abspath(arguments.design))}: database, cell classes from the LEF")

    # Sort the instances into macros, physical cells and logic by flavor
    logic = {"LVT": 0, "RVT": 0, "SLVT": 0}
    physical = {}
    macros = 0
    unknown = {}
    for name, kind, count in counts:
        if kind == "BLOCK":
            macros += count
        elif PHYSICAL_NAME.match(name) or PHYSICAL_TYPE.match(kind):
            physical[name] = physical.get(name, 0) + count
        elif flavor(name):
            logic[flavor(name)] += count
        else:
            unknown[name] = count
    total = sum(logic.values())
    physical_total = sum(physical.values())
    if total == 0:
        tally.stop("cells", "no standard logic cells found")

    for value in ("LVT", "RVT", "SLVT"):
        tally.say(f"{value:4s} {logic[value]:7d} cells, {100.0 * logic[value] / total:5.1f}% of {total} logic cells")
    tally.say(f"left out: {macros} macros and {physical_total} taps, fill and decap cells "
              f"({', '.join(f'{count} {name}' for name, count in sorted(physical.items())) or 'none'})")
    if physical_total:
        tally.note(f"counting those physical cells too would lower the share to "
                   f"{100.0 * logic['SLVT'] / (total + physical_total):.1f}%, so they are left out")

    # Judge the share and the flavor of every cell
    tally.check(not unknown, "flavors", "every standard cell is LVT, RVT or SLVT" if not unknown else
                f"{sum(unknown.values())} cells of no known flavor: {', '.join(sorted(unknown)[:8])}")
    share = 100.0 * logic["SLVT"] / total
    tally.check(share <= SLVT_LIMIT_PCT, "SLVT share",
                f"{share:.2f}% ({logic['SLVT']} of {total} logic cells), limit {SLVT_LIMIT_PCT:.0f}%")
    tally.finish()


if __name__ == "__main__":
    guarded(main, "vt_share")
