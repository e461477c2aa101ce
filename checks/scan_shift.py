#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import ROOT, Tally, build_dir, guarded, relative, tail
from gatesim import cell_models, verilate, write_netlist

CHAINS = 8
EXTRA_CYCLES = 20


def read_chains(tally, path):
    if not os.path.exists(path):
        tally.stop("chains", f"chain order {relative(path)} does not exist")
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                tally.stop("chains", f"unreadable line in {relative(path)}: {line.strip()}")
            chain = int(fields[0])
            lengths[chain] = lengths.get(chain, 0) + 1
    if sorted(lengths) != list(range(CHAINS)):
        tally.stop("chains", f"{relative(path)} lists chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    return lengths


# One chain's bit of a two-digit hex sample, x where the digit is unknown
def chain_bit(sample, chain):
    digit = sample[1 - chain // 4]
    if digit in "xXzZ":
        return "x"
    return str((int(digit, 16) >> (chain % 4)) & 1)


# Find the delay and polarity at which a chain gives its input back
def measured_delay(inputs, outputs, longest):
    inverted = inputs.translate(str.maketrans("01", "10"))
    for delay in range(1, longest + 1):
        if outputs[delay:] == inputs[:len(inputs) - delay]:
            return delay, False
        if outputs[delay:] == inverted[:len(inputs) - delay]:
            return delay, True
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a layout netlist")
    parser.add_argument("database", nargs="?", default="build/flow/4_place.odb")
    parser.add_argument("--netlist", help="simulate this netlist instead of writing one from the database")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt")
    parser.add_argument("--build", default="build/checks/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.chdir(ROOT)

    tally = Tally("scan_shift")
    work = os.path.abspath(arguments.build)
    os.makedirs(work, exist_ok=True)
    lengths = read_chains(tally, arguments.chains)
    tally.say(f"{sum(lengths.values())} flops in {CHAINS} chains from {relative(arguments.chains)}")

    # Write the netlist and model its cells
    if arguments.netlist:
        netlist = os.path.abspath(arguments.netlist)
        if not os.path.exists(netlist):
            tally.stop("netlist", f"{arguments.netlist} does not exist")
    else:
        netlist = os.path.join(work, "netlist.v")
        if not write_netlist(tally, os.path.abspath(arguments.database), netlist, work):
            tally.finish()
    models = cell_models(tally, netlist, build_dir("cells"), work)
    if models is None:
        tally.finish()

    # Build and run the shift
    bench = os.path.join(ROOT, "checks", "scan_shift_tb.sv")
    binary = verilate(tally, "scan_shift_tb", [bench, netlist] + models, os.path.join(work, "obj"),
                      ["--x-assign", "unique", "--x-initial", "unique"], work)
    if binary is None:
        tally.finish()
    longest = max(lengths.values())
    cycles = 2 * longest + EXTRA_CYCLES
    log = os.path.join(work, "shift.log")
    command = [binary, f"+cycles={cycles}", f"+seed={arguments.seed}",
               "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"]
    tally.say(f"shifting {cycles} cycles, twice the longest chain and {EXTRA_CYCLES} more, from a random state")
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=900).returncode
    except subprocess.TimeoutExpired:
        tally.stop("simulation", "timed out after 900 s")
    samples = []
    with open(log, errors="replace") as handle:
        for line in handle:
            match = re.match(r"^shift (\d+) ([0-9a-fA-FxXzZ]{2}) ([0-9a-fA-FxXzZ]{2})$", line.strip())
            if match:
                samples.append((match.group(2), match.group(3)))
    if status != 0 or len(samples) != cycles:
        for line in tail(log, 8):
            tally.say("  " + line.rstrip())
        tally.stop("simulation", f"status {status}, {len(samples)} of {cycles} cycles sampled, see {relative(log)}")

    # Compare each output with its input, delayed by the chain length
    for chain in range(CHAINS):
        length = lengths[chain]
        inputs = "".join(chain_bit(scan_in, chain) for scan_in, _ in samples)
        outputs = "".join(chain_bit(scan_out, chain) for _, scan_out in samples)
        if "x" in outputs[length:]:
            tally.fail(f"chain {chain}", f"{length} flops, scan_out[{chain}] is unknown after the chain filled")
            continue
        expect_inverted = length % 2 == 1
        delay, inverted = measured_delay(inputs, outputs, cycles - EXTRA_CYCLES)
        polarity = "inverted" if expect_inverted else "not inverted"
        if delay is None:
            tally.fail(f"chain {chain}", f"{length} flops, scan_out[{chain}] never gives the pattern back")
        elif delay != length or inverted != expect_inverted:
            got = "inverted" if inverted else "not inverted"
            tally.fail(f"chain {chain}", f"{length} flops, pattern back after {delay} cycles {got}, "
                                         f"expected {length} cycles {polarity}")
        else:
            tally.check(True, f"chain {chain}", f"{length} flops, pattern back after exactly {delay} cycles, "
                                                f"{polarity} ({length} inverting stages)")
    tally.finish()


if __name__ == "__main__":
    guarded(main, "scan_shift")
