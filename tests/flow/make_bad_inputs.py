#!/usr/bin/env python3
# Bad floorplan inputs
import argparse
import os
import re

TRACK_M4 = 48


# Turn metric bank 0 to R180
def rotate_macro(text):
    pattern = re.compile(r"(- u_metric_store/g_bank\\\[0\\\]\.u_sram/u_macro fakeram7_64x256\s+\+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )N( ;)")
    text, count = pattern.subn(r"\1S\2", text)
    assert count == 1, "metric bank 0 not found"
    return text


# Move call_valid to the west edge
def move_pin(text):
    section = re.search(r"^PINS \d+ ;.*?^END PINS", text, re.S | re.M)
    pins = section.group(0)
    entry = re.search(r"- call_valid \+ NET call_valid.*?;", pins, re.S)
    moved = re.sub(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                   lambda match: "+ %s ( 0 %s ) E" % (match.group(1), match.group(3)), entry.group(0))
    assert moved != entry.group(0), "call_valid is not placed"
    return text.replace(pins, pins.replace(entry.group(0), moved))


# Move rec_data[17] one M4 track north along its edge
def shift_pin(text):
    section = re.search(r"^PINS \d+ ;.*?^END PINS", text, re.S | re.M)
    pins = section.group(0)
    entry = re.search(r"- rec_data\\?\[17\\?\] \+ NET .*?;", pins, re.S)
    assert entry, "rec_data[17] not found"
    moved = re.sub(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                   lambda match: "+ %s ( %s %d )" % (match.group(1), match.group(2), int(match.group(3)) + TRACK_M4),
                   entry.group(0))
    assert moved != entry.group(0), "rec_data[17] is not placed"
    return text.replace(pins, pins.replace(entry.group(0), moved))


# Make the die one row taller
def grow_die(text):
    pattern = re.compile(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    text, count = pattern.subn(lambda match: "DIEAREA ( %s %s ) ( %s %d )" % (
        match.group(1), match.group(2), match.group(3), int(match.group(4)) + 270), text)
    assert count == 1, "no DIEAREA"
    return text


# Move the last flop of chain 7 to chain 0, leaving them at least two apart
def unbalance_chains(lines):
    entries = [line.split() for line in lines if line.strip() and not line.startswith("#")]
    moved = [entry for entry in entries if entry[0] == "7"][-1]
    moved[0] = "0"
    moved[1] = str(sum(1 for entry in entries if entry[0] == "0"))
    return ["# chain position instance\n"] + [" ".join(entry) + "\n" for entry in entries]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default="build/flow/4_place.def")
    parser.add_argument("--chains", default="build/flow/scan_chains_place.txt")
    parser.add_argument("--out", default="build/flow/tests")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    text = open(arguments.def_path).read()
    with open(os.path.join(arguments.out, "rotated_macro.def"), "w") as output:
        output.write(rotate_macro(text))
    with open(os.path.join(arguments.out, "moved_pin.def"), "w") as output:
        output.write(move_pin(text))
    with open(os.path.join(arguments.out, "shifted_pin.def"), "w") as output:
        output.write(shift_pin(text))
    with open(os.path.join(arguments.out, "taller_die.def"), "w") as output:
        output.write(grow_die(text))
    with open(os.path.join(arguments.out, "unbalanced_chains.txt"), "w") as output:
        output.writelines(unbalance_chains(open(arguments.chains).readlines()))
    print("make_bad_inputs: wrote the bad inputs to " + arguments.out)


if __name__ == "__main__":
    main()
