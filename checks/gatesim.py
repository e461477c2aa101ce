# Gate-level simulation of a layout netlist

import glob
import hashlib
import os
import re

from checklib import ROOT, THREADS, openroad_command, relative, run, tail

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBERTY_DIR = os.path.join(PLATFORM, "lib", "NLDM")
LIBERTY_GROUPS = ["AO_211120.lib.gz", "INVBUF_220122.lib.gz", "OA_211120.lib.gz",
                  "SIMPLE_211120.lib.gz", "SEQ_220123.lib"]
FLAVORS = ["LVT", "RVT", "SLVT"]
MACRO_MODELS = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "fakeram*.sv")))
ICG_MODEL = os.path.join(ROOT, "tb", "models", "icg_cell.v")
ICG_NAME = "ICGx1_ASAP7_75t_L"
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MODULE = re.compile(r"^module\b.*?^endmodule\b", re.M | re.S)
PORT_LINE = re.compile(r"^\s*(?:input|output|inout|wire)\s+(?:\[[^]]*\]\s*)?(\S+?)\s*;\s*$")
INSTANCE_LINE = re.compile(r"^ ([A-Za-z_][A-Za-z0-9_]*) (?:\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*) +\(")


def digest(paths, extra=""):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(path.encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


# Trace a cell's ports and none of its own signals. A power tool matches a dump
# to the netlist by instance pins, and the cell internals would only add size.
def trace_ports_only(module):
    if ");" not in module:
        return module
    header_end = module.index(");") + 2
    header = module[:header_end]
    ports = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", header.split("(", 1)[1]))
    lines = module[header_end:].split("\n")
    position = 0
    if not re.search(r"\b(input|output|inout)\b", header):
        while position < len(lines):
            match = PORT_LINE.match(lines[position])
            if lines[position].strip() and not (match and match.group(1) in ports):
                break
            position += 1
    body = lines[:position] + ["  /* verilator tracing_off */"] + lines[position:]
    text = header + "\n".join(body)
    return text[:text.rindex("endmodule")] + "/* verilator tracing_on */\nendmodule" + text[text.rindex("endmodule") + 9:]


def stamp_matches(stamp, value):
    return os.path.exists(stamp) and open(stamp).read().strip() == value


# Write the netlist of a database with openroad
def write_netlist(tally, database, netlist, log_dir):
    if not os.path.exists(database):
        tally.fail("netlist", f"database {relative(database)} does not exist")
        return False
    log = os.path.join(log_dir, "write_netlist.log")
    env = {"CHECK_DB": database, "CHECK_NETLIST": netlist}
    status = run(tally, openroad_command(os.path.join(ROOT, "checks", "write_netlist.tcl")), log, 600,
                 "write_verilog", env)
    if status != 0 or not os.path.exists(netlist):
        tally.fail("netlist", f"openroad did not write {relative(netlist)}, see {relative(log)}")
        return False
    tally.say(f"wrote {relative(netlist)} from {relative(database)}")
    return True


def netlist_masters(netlist):
    masters = set()
    with open(netlist, errors="replace") as handle:
        for line in handle:
            match = INSTANCE_LINE.match(line)
            if match and match.group(1) not in ("wire", "input", "output", "assign"):
                masters.add(match.group(1))
    return masters


# Model every cell of the netlist from the kit's Liberty, the project's
# macro models and its ICG model
def cell_models(tally, netlist, model_dir, log_dir):
    os.makedirs(model_dir, exist_ok=True)
    liberty_files = [os.path.join(LIBERTY_DIR, f"asap7sc7p5t_{group.split('_')[0]}_{flavor}_TT_nldm_{group.split('_', 1)[1]}")
                     for flavor in FLAVORS for group in LIBERTY_GROUPS]
    missing = [path for path in liberty_files if not os.path.exists(path)]
    if missing:
        tally.fail("cell models", f"kit Liberty missing: {', '.join(missing)}")
        return None

    # Read the cell functions once. Yosys skips the ICGs, which have no function.
    liberty_models = os.path.join(model_dir, "liberty_cells.v")
    stamp = liberty_models + ".sha256"
    value = digest(liberty_files)
    if not (os.path.exists(liberty_models) and stamp_matches(stamp, value)):
        commands = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty_files)
        log = os.path.join(log_dir, "liberty_cells.log")
        status = run(tally, ["yosys", "-q", "-p", f"{commands} write_verilog -noattr {liberty_models}"], log, 600,
                     "yosys read_liberty")
        if status != 0:
            tally.fail("cell models", f"yosys could not read the kit Liberty, see {relative(log)}")
            return None
        text = open(liberty_models).read()
        with open(liberty_models, "w") as handle:
            handle.write(MODULE.sub(lambda match: trace_ports_only(match.group(0)), text))
        with open(stamp, "w") as handle:
            handle.write(value + "\n")
    modelled = set(re.findall(r"^module (\S+)\(", open(liberty_models).read(), re.M))

    # Name the macros after their models
    for path in MACRO_MODELS:
        modelled.update(re.findall(r"^module (\w+)", open(path).read(), re.M))

    # Copy the ICG model under each ICG name, and give physical cells an empty module
    masters = netlist_masters(netlist)
    icg_text = open(ICG_MODEL).read()
    extra = []
    for master in sorted(masters - modelled):
        if master.startswith("ICG"):
            extra.append(icg_text.replace(ICG_NAME, master))
        elif PHYSICAL_CELL.match(master):
            extra.append(f"module {master};\nendmodule\n")
    extra_models = os.path.join(model_dir, "extra_cells.v")
    with open(extra_models, "w") as handle:
        handle.write("\n".join(trace_ports_only(text) for text in extra))
    modelled.update(re.findall(r"^module (\w+)", "\n".join(extra), re.M))

    unmodelled = sorted(masters - modelled)
    if unmodelled:
        tally.fail("cell models", f"{len(unmodelled)} cells have no model: {', '.join(unmodelled[:10])}")
        return None
    tally.say(f"{len(masters)} cell types modelled from Liberty, the macro models and the ICG model")
    return [liberty_models, extra_models] + MACRO_MODELS


# Build a Verilator binary, reusing the last one while its sources are the same
def verilate(tally, top, sources, obj_dir, flags, log_dir, timeout=2400):
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps",
               "-j", str(THREADS), "--top-module", top, "-Mdir", obj_dir] + flags + sources
    binary = os.path.join(obj_dir, "V" + top)
    stamp = os.path.join(obj_dir, "sources.sha256")
    value = digest(sources, " ".join(command))
    if os.path.exists(binary) and stamp_matches(stamp, value):
        tally.say(f"reusing {relative(binary)}, its sources are unchanged")
        return binary
    if os.path.exists(stamp):
        os.remove(stamp)
    log = os.path.join(log_dir, f"verilate_{top}.log")
    status = run(tally, command, log, timeout, f"verilator build of {top}")
    if status != 0 or not os.path.exists(binary):
        for line in tail(log, 10):
            tally.say("  " + line.rstrip())
        tally.fail("build", f"verilator could not build {top}, see {relative(log)}")
        return None
    with open(stamp, "w") as handle:
        handle.write(value + "\n")
    return binary
