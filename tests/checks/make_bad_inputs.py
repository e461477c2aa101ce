#!/usr/bin/env python3
# Bad inputs of the project's own checks

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
BROKEN_CHAIN = 3
FAST_ARC_PORT = "call_data[18]"
FAST_SHIFT_ARC_PORT = "scan_out[5]"
MOVED_PIN = "rec_valid"


# Tie the scan input of the middle flop of one chain low
def broken_chain(arguments):
    entries = [line.split() for line in open(arguments.chains) if line.strip() and not line.startswith("#")]
    chain = [entry for entry in entries if entry[0] == str(BROKEN_CHAIN)]
    name = chain[len(chain) // 2][2].replace("\\", "")
    text = open(arguments.source).read()
    escaped = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name + " "
    start = text.find(" " + escaped)
    assert start >= 0, f"flop {name} not found in {arguments.source}"
    end = text.index(";", start)
    instance = text[start:end]
    broken, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", instance)
    assert count == 1, f"flop {name} has {count} SI connections"
    with open(arguments.output, "w") as handle:
        handle.write(text[:start] + broken + text[end:])
    print(f"make_bad_inputs: tied SI of {name} (chain {BROKEN_CHAIN}, position {len(chain) // 2}) low in {arguments.output}")


# Copy the RTL and leave the egress valid register without reset
def no_reset(arguments):
    os.makedirs(arguments.output, exist_ok=True)
    for name in os.listdir(arguments.source):
        if name.endswith(".sv"):
            shutil.copy(os.path.join(arguments.source, name), arguments.output)
    path = os.path.join(arguments.output, "bc_egress.sv")
    text, count = re.subn(r"^\s*valid_q <= 1'b0;\n", "", open(path).read(), flags=re.M)
    assert count == 1, f"{count} resets of valid_q found in bc_egress.sv"
    with open(path, "w") as handle:
        handle.write(text)
    print(f"make_bad_inputs: {arguments.output} has valid_q in bc_egress.sv without reset")


# Edit a database with one of the Tcl scripts beside this file
def database(arguments, script):
    env = dict(os.environ, BAD_SOURCE=os.path.abspath(arguments.source), BAD_OUTPUT=os.path.abspath(arguments.output))
    command = ["openroad", "-no_init", "-threads", "4", "-exit", os.path.join(HERE, script)]
    log = arguments.output + ".log"
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    prefix = script.replace(".tcl", ":")
    for line in open(log, errors="replace"):
        if line.startswith(prefix):
            print("make_bad_inputs: " + line[len(prefix):].strip())
    if status != 0 or not os.path.exists(arguments.output):
        sys.exit(f"make_bad_inputs: {script} failed with status {status}, see {log}")


# Link the views into a new folder, with one port left out of the LEF and the late SS Liberty
def views_without_port(arguments):
    port = "call_ready"
    for source, target in link_views(arguments, ["basecaller.lef", "basecaller_SS_late.lib"]):
        if source.endswith(".lef"):
            text, count = re.subn(rf"^  PIN {re.escape(port)}\n.*?^  END {re.escape(port)}\n", "",
                                  open(source).read(), flags=re.M | re.S)
        else:
            lines = open(source).read().split("\n")
            start = [line.strip() for line in lines].index(f'pin ("{port}") {{')
            depth = 0
            for end in range(start, len(lines)):
                depth += lines[end].count("{") - lines[end].count("}")
                if depth == 0:
                    break
            text, count = "\n".join(lines[:start] + lines[end + 1:]), 1
        assert count == 1, f"{count} pins {port} removed from {source}"
        with open(target, "w") as handle:
            handle.write(text)
        print(f"make_bad_inputs: {target} has no pin {port}")
    print(f"make_bad_inputs: {arguments.output} links the other views of {arguments.source}")


# Link every view of a folder into a new one, except those named, and return their paths
def link_views(arguments, changed):
    os.makedirs(arguments.output, exist_ok=True)
    for name in os.listdir(arguments.source):
        source = os.path.abspath(os.path.join(arguments.source, name))
        target = os.path.join(arguments.output, name)
        if os.path.lexists(target):
            os.remove(target)
        if os.path.isfile(source) and name not in changed:
            os.symlink(source, target)
    return [(os.path.join(arguments.source, name), os.path.join(arguments.output, name)) for name in changed]


# Make one clock-to-output arc of a late SS view 20 ps too fast
def views_fast_arc(arguments, view, port):
    [(source, target)] = link_views(arguments, [view])
    lines = open(source).read().split("\n")
    start = [line.strip() for line in lines].index(f'pin ("{port}") {{')
    depth = 0
    changed = 0
    for number in range(start, len(lines)):
        depth += lines[number].count("{") - lines[number].count("}")
        if re.match(r"\s*cell_(rise|fall) \(clocked\)", lines[number]):
            row = lines[number + 1]
            numbers = re.findall(r"-?\d+\.\d+", row)
            lines[number + 1] = re.sub(r"-?\d+\.\d+", lambda match: f"{float(match.group(0)) - 20.0:.3f}", row)
            changed += len(numbers)
        if depth == 0:
            break
    assert changed == 18, f"{changed} clock-to-output values of {port} changed in {source}"
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    print(f"make_bad_inputs: {target} has the clock-to-output of {port} 20 ps too fast")
    print(f"make_bad_inputs: {arguments.output} links the other views of {arguments.source}")


# Deliver the func SDC of SS as that of FF
def views_swapped_sdc(arguments):
    [(source, target)] = link_views(arguments, ["basecaller_func_FF.sdc"])
    shutil.copy(os.path.join(arguments.source, "basecaller_func_SS.sdc"), target)
    print(f"make_bad_inputs: {target} is a copy of basecaller_func_SS.sdc")
    print(f"make_bad_inputs: {arguments.output} links the other views of {arguments.source}")


# Move one pin of the pin plan by one slot along its edge
def moved_pin(arguments):
    lines = open(arguments.source).read().split("\n")
    for number, line in enumerate(lines):
        if line.startswith(MOVED_PIN + ","):
            port, edge, layer, x, y = line.split(",")
            lines[number] = f"{port},{edge},{layer},{x},{float(y) + 0.096:.3f}"
            break
    else:
        sys.exit(f"make_bad_inputs: {MOVED_PIN} is not in {arguments.source}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"make_bad_inputs: {arguments.output} has {MOVED_PIN} 0.096 um north of {arguments.source}")


# Give the idle window the activity of the load window
def idle_as_load(arguments):
    shutil.copy(arguments.source, arguments.output)
    print(f"make_bad_inputs: {arguments.output} is a copy of the load activity {arguments.source}")


def main():
    parser = argparse.ArgumentParser(description="Make the bad inputs of the project's own checks")
    parser.add_argument("kind", choices=["broken-chain", "no-reset", "slvt", "narrow-core", "late-clock", "idle-as-load", "views-no-port",
                                                 "views-fast-arc", "views-fast-shift-arc", "views-swapped-sdc",
                                                 "moved-pin"])
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    if os.path.isfile(arguments.output):
        os.remove(arguments.output)
    if arguments.kind == "broken-chain":
        broken_chain(arguments)
    elif arguments.kind == "no-reset":
        no_reset(arguments)
    elif arguments.kind == "slvt":
        database(arguments, "swap_slvt.tcl")
    elif arguments.kind == "narrow-core":
        database(arguments, "narrow_core.tcl")
    elif arguments.kind == "late-clock":
        database(arguments, "delay_clock.tcl")
    elif arguments.kind == "views-no-port":
        views_without_port(arguments)
    elif arguments.kind == "views-fast-arc":
        views_fast_arc(arguments, "basecaller_SS_late.lib", FAST_ARC_PORT)
    elif arguments.kind == "views-fast-shift-arc":
        views_fast_arc(arguments, "basecaller_SS_shift_late.lib", FAST_SHIFT_ARC_PORT)
    elif arguments.kind == "views-swapped-sdc":
        views_swapped_sdc(arguments)
    elif arguments.kind == "moved-pin":
        moved_pin(arguments)
    else:
        idle_as_load(arguments)


if __name__ == "__main__":
    main()
