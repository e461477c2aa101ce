#!/usr/bin/env python3
# Clock skew of the ACS loop and the port registers

import argparse
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import ROOT, Tally, guarded, openroad_command, relative, run, tail

CORNERS = ["SS", "FF"]
PERIOD_PS = 1111.0
# ACS subtree skew budget by corner, those of the 1 GHz layout, which are
# tighter than the 900 MHz grade needs. SS leaves the loop's logic target of
# 877.3 ps at 1000 ps, FF keeps 15 ps of hold on the shortest loop path with
# SLVT on it (plan, section 1 GHz grade).
LOOP_SKEW_PS = {"SS": 30.0, "FF": 28.9}
PORT_SHARE = 0.05
PORT_LEAST_PS = 30.0
STATES = 64


# Count the metric registers from the width that synthesis is given
def metric_registers(tally):
    config = os.path.join(ROOT, "flow", "config.mk")
    match = re.search(r"METRIC_WIDTH\s+(\d+)", open(config).read()) if os.path.exists(config) else None
    if not match:
        tally.stop("metric width", "flow/config.mk does not set METRIC_WIDTH")
    return STATES * int(match.group(1))


# Read the arrivals of one corner, in ps
def measure(tally, database, spef, corner, work):
    log = os.path.join(work, f"arrivals_{corner.lower()}.log")
    env = {"CHECK_DB": database, "CHECK_CORNER": corner, "CHECK_SPEF": spef or ""}
    status = run(tally, openroad_command(os.path.join(ROOT, "checks", "clock_skew.tcl")), log, 1200,
                 f"openroad arrivals at {corner}", env)
    arrivals = {}
    classes = {}
    tree = None
    parasitics = None
    missing = []
    for line in open(log, errors="replace"):
        fields = line.split()
        if len(fields) == 5 and fields[0] == "skew_pin":
            arrivals[fields[4]] = (float(fields[2]) + float(fields[3])) / 2.0
            classes[fields[4]] = fields[1]
        elif len(fields) == 4 and fields[0] == "skew_tree":
            tree = [int(value) for value in fields[1:]]
        elif len(fields) >= 2 and fields[0] == "skew_parasitics":
            parasitics = " ".join(fields[1:])
        elif len(fields) == 2 and fields[0] == "skew_missing":
            missing.append(fields[1])
    if status != 0 or not arrivals or tree is None:
        for line in tail(log, 8):
            tally.say("  " + line.rstrip())
        tally.fail(f"arrivals at {corner}", f"openroad could not time {relative(database)}, see {relative(log)}")
        return None
    return {"arrivals": arrivals, "classes": classes, "tree": tree, "parasitics": parasitics, "missing": missing}


def main():
    parser = argparse.ArgumentParser(description="Clock skew of the ACS metric registers and the port registers")
    parser.add_argument("database", nargs="?", default="build/flow/5_cts.odb")
    parser.add_argument("--spef", help="extracted parasitics; placement estimates without it")
    parser.add_argument("--build", default="build/checks/clock_skew")
    parser.add_argument("--loop-budget", action="append", default=[], metavar="CORNER=PS",
                        help="replace the loop skew budget of one corner, repeatable")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    # Take the loop budgets, with any replaced on the command line
    loop_budgets = dict(LOOP_SKEW_PS)
    replaced = {}
    for item in arguments.loop_budget:
        corner, _, value = item.partition("=")
        if corner not in CORNERS or not re.fullmatch(r"\d+(\.\d+)?", value):
            parser.error(f"--loop-budget {item}: expected CORNER=PS with CORNER one of {', '.join(CORNERS)}")
        replaced[corner] = float(value)
    loop_budgets.update(replaced)

    tally = Tally("clock_skew")
    for corner, value in replaced.items():
        tally.note(f"loop budget at {corner} set to {value:.1f} ps on the command line, "
                   f"instead of {LOOP_SKEW_PS[corner]:.1f} ps")
    work = os.path.abspath(arguments.build)
    os.makedirs(work, exist_ok=True)
    if not os.path.exists(arguments.database):
        tally.stop("database", f"{arguments.database} does not exist, so there is no clock tree to judge")
    if arguments.spef and not os.path.exists(arguments.spef):
        tally.stop("parasitics", f"{arguments.spef} does not exist")
    database = os.path.abspath(arguments.database)
    spef = os.path.abspath(arguments.spef) if arguments.spef else None
    port_limit = max(PORT_SHARE * PERIOD_PS, PORT_LEAST_PS)
    expected_metrics = metric_registers(tally)
    tally.say(f"{relative(database)} in mode func with the sign-off SDC, propagated clock")

    for position, corner in enumerate(CORNERS):
        result = measure(tally, database, spef, corner, work)
        if result is None:
            continue
        arrivals = result["arrivals"]
        classes = result["classes"]

        # Require a built tree before judging any arrival
        if position == 0:
            buffers, gates, direct = result["tree"]
            tally.note(f"parasitics: {result['parasitics']}"
                       + (" estimates, so the figures are estimates" if result["parasitics"] == "placement" else ""))
            tally.check(buffers > 0 and direct == 0 and not result["missing"], "clock tree",
                        f"{buffers} buffers and {gates} gates below clk_core, {direct} flops on the port net, "
                        f"{len(arrivals)} flops timed, {len(result['missing'])} without a clock pin")
        mean = statistics.mean(arrivals.values())
        tally.say(f"{corner}: mean arrival {mean:.1f} ps over {len(arrivals)} flops, "
                  f"spread {max(arrivals.values()) - min(arrivals.values()):.1f} ps")

        # Judge the spread among the metric registers against the loop budget
        metrics = {name: value for name, value in arrivals.items() if classes[name] == "metric"}
        if len(metrics) != expected_metrics:
            tally.fail(f"ACS metric skew at {corner}", f"{len(metrics)} metric registers found, expected {expected_metrics}")
        else:
            earliest = min(metrics, key=metrics.get)
            latest = max(metrics, key=metrics.get)
            spread = metrics[latest] - metrics[earliest]
            tally.check(spread <= loop_budgets[corner], f"ACS metric skew at {corner}",
                        f"{spread:.1f} ps over {len(metrics)} registers ({metrics[earliest]:.1f} to {metrics[latest]:.1f} ps, "
                        f"latest {latest}), budget {loop_budgets[corner]:.1f} ps")

        # Judge each port register against the mean arrival
        ports = {name: value for name, value in arrivals.items() if classes[name] == "port"}
        if not ports:
            tally.fail(f"port registers at {corner}", "no register is reached from rec_* or call_*")
            continue
        worst = max(ports, key=lambda name: abs(ports[name] - mean))
        offset = ports[worst] - mean
        over = sum(1 for value in ports.values() if abs(value - mean) > port_limit)
        tally.check(abs(offset) <= port_limit, f"port registers at {corner}",
                    f"worst {offset:+.1f} ps from the mean at {worst}, {over} of {len(ports)} over "
                    f"{port_limit:.1f} ps (5% of {PERIOD_PS:.0f} ps, at least {PORT_LEAST_PS:.0f} ps)")
    tally.finish()


if __name__ == "__main__":
    guarded(main, "clock_skew")
