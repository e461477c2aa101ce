#!/usr/bin/env python3
# Base caller test case generator

import bisect
import copy
import math
import random
import sys
from pathlib import Path

from basecaller_model import (
    CONTROL,
    E_IPD,
    E_WA,
    ERROR_COUNTERS,
    ERROR_NAMES,
    FAULTS,
    P1,
    P2,
    P3,
    STATUS,
    BaseCaller,
    pack_costs,
    pulse_record,
    read_record,
    reserved_record,
    write_record,
)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
PENALTY_WORDS = list(range(P1, P3 + 4))
LISTED = PENALTY_WORDS + [CONTROL, STATUS] + [ERROR_COUNTERS + offset for offset in range(len(ERROR_NAMES))]
READ_ONLY = [STATUS] + [ERROR_COUNTERS + offset for offset in range(len(ERROR_NAMES))]
UNLISTED = [0x214, 0x21F, 0x222, 0x22F, 0x236, 0x23F, 0x240, 0x3FF, 0x800, 0xABC, 0xFFF]
RESET_GUARD = 8


def replay(commands, fault=None, metric_width=12):
    model = BaseCaller(metric_width=metric_width, fault=fault)
    for command in commands:
        if command[0] in "RN":
            model.feed(command[1])
        elif command[0] == "X":
            model.reset()
    return model.output


def feed_all(model, records):
    for record in records:
        model.feed(record)
    return model.output


def is_table_write(record):
    return record >> 62 == 1 and (record >> 50) & 0xFFF < P1


def is_pulse(command):
    return command[0] in "RN" and command[1] >> 62 == 0


def is_penalty_write(command):
    return command[0] in "RN" and command[1] >> 62 == 1 and (command[1] >> 50) & 0xFFF in PENALTY_WORDS


def replay_differs(model, commands, expected):
    # Feed the commands and stop at the first word that differs from the expected ones
    segment = len(model.output) - 1
    seen = len(model.words)
    for command in commands:
        if command[0] in "RN":
            model.feed(command[1])
        elif command[0] == "X":
            model.reset()
        if len(model.output) - 1 != segment:
            segment = len(model.output) - 1
            seen = 0
        words = model.words
        if len(words) > seen:
            if segment >= len(expected) or words[seen:] != expected[segment][seen:len(words)]:
                return True
            seen = len(words)
    return model.output != expected


class Stream:

    def __init__(self, sampler, first_index):
        self.sampler = sampler
        self.first_index = first_index
        self.pulses = []

    def pulse(self, offset):
        while len(self.pulses) <= offset:
            self.pulses.append(self.sampler())
        return self.pulses[offset]

    def index(self, offset):
        return (self.first_index + offset) & 0xFFFF


class Case:

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = BaseCaller()
        self.commands = []
        self.order_checks = []
        self.records = 0
        self.free_wa = self.rng.sample(range(256), 256)
        self.free_ipd = self.rng.sample(range(255), 255)

    # Commands

    def record(self, value, new=False):
        self.model.feed(value)
        self.commands.append(("N" if new else "R", value))
        self.records += 1

    def write(self, address, data):
        self.record(write_record(address, data))

    def read(self, address):
        self.record(read_record(address))

    def idle(self, cycles):
        self.commands.append(("I", cycles))

    def valid_gaps(self, percent):
        self.commands.append(("G", percent))

    def call_stalls(self, percent):
        self.commands.append(("S", percent))

    def drain(self):
        self.commands.append(("D",))

    def window(self, open_window):
        self.commands.append(("W", int(open_window)))

    def quiet(self, cycles):
        self.commands.append(("Q", cycles))

    def end(self):
        self.commands.append(("E",))

    def reset(self, length, delay):
        # Keep table writes out of the records before a reset, which may lose them
        recent = [command for command in self.commands if command[0] in "RN"][-RESET_GUARD:]
        if len(recent) < RESET_GUARD or any(is_table_write(command[1]) for command in recent):
            raise ValueError(f"{self.name}: reset too close to a table write or to the start")
        if self.commands[-1][0] == "X":
            raise ValueError(f"{self.name}: reset with no record since the last one")
        if length < 4:
            raise ValueError(f"{self.name}: reset shorter than 4 cycles")
        self.commands.append(("X", length, delay))
        self.model.reset()

    def fork(self):
        return copy.deepcopy(self.model)

    # Tables and penalties

    def shape(self, wa_costs, ipd_costs=(0, 0, 0, 0)):
        wa = self.free_wa.pop()
        quantized = self.free_ipd.pop()
        self.write(E_WA + wa, pack_costs(wa_costs))
        self.write(E_IPD + quantized, pack_costs(ipd_costs))
        return wa, quantized

    def palette(self, count, spread=80):
        shapes = []
        for _ in range(count):
            wa_costs = [self.rng.randrange(spread) for _ in range(4)]
            ipd_costs = [self.rng.randrange(spread // 2) for _ in range(4)]
            shapes.append(self.shape(wa_costs, ipd_costs))
        return shapes

    def random_penalties(self, limit=40):
        for address in PENALTY_WORDS:
            self.write(address, pack_costs([self.rng.randrange(limit) for _ in range(4)]))

    def fields(self, shape):
        wa, quantized = shape
        width = (wa >> 4) << 4 | self.rng.randrange(16)
        amplitude = (wa & 15) << 4 | self.rng.randrange(16)
        ipd = quantized
        return width, amplitude, ipd

    def palette_sampler(self, shapes):
        def sample():
            color = self.rng.randrange(4)
            return (color,) + self.fields(self.rng.choice(shapes))
        return sample

    # Bursts

    def burst_records(self, well, stream, start, length, overlap=(), first=True, last=True, fresh=False,
                      gaps=(), marks=None):
        records = []
        index_shift = 0
        for position in range(length):
            offset = start + position
            if position in gaps:
                index_shift += gaps[position]
            color, width, amplitude, ipd = stream.pulse(offset)
            flags = {
                "first": first and position == 0,
                "fresh": fresh and position == 0,
                "last": last and position == length - 1,
                "overlap": position in overlap,
            }
            if marks and position in marks:
                flags.update(marks[position])
            index = (stream.index(offset) + index_shift) & 0xFFFF
            records.append(pulse_record(well, index, color, width, amplitude, ipd, **flags))
        return records

    def burst(self, well, stream, start, length, new_from=None, inserts=None, **options):
        records = self.burst_records(well, stream, start, length, **options)
        for position, record in enumerate(records):
            if inserts and position in inserts:
                inserts[position]()
            self.record(record, new=new_from is not None and position >= new_from)

    def ordered_write(self, addresses, before_previous, following, choices):
        # Pick a word and value whose effect depends on which side of the pulses it lands
        previous = self.commands[-1][1]
        for _ in range(choices):
            address = self.rng.choice(addresses)
            data = pack_costs([self.rng.randrange(256) for _ in range(4)])
            write = write_record(address, data)
            here = feed_all(self.fork(), [write] + following)
            early = feed_all(copy.deepcopy(before_previous), [write, previous] + following)
            late = feed_all(self.fork(), following[:1] + [write] + following[1:])
            if here != early and here != late:
                self.write(address, data)
                self.order_checks.append(len(self.commands) - 1)
                return address
        raise RuntimeError(f"{self.name}: no write to {addresses} depends on its place")

    # Output

    def save(self, folder):
        lines = []
        for command in self.commands:
            if command[0] in "RN":
                lines.append(f"{command[0]} {command[1]:016x}")
            else:
                lines.append(" ".join(str(part) for part in command))
        (folder / f"{self.name}.rec").write_text("\n".join(lines) + "\n")
        expected = []
        for segment, words in enumerate(self.model.output):
            expected.extend(f"{segment} {word:08x}" for word in words)
        (folder / f"{self.name}.exp").write_text("\n".join(expected) + "\n")


# Realistic pulse statistics

WIDTH = ((40, 10), (22, 7), (30, 12), (78, 16))
AMPLITUDE = ((140, 25), (95, 25), (70, 22), (150, 25))
IPD_MEAN = (60, 18, 12, 55)
TRANSITIONS = (
    (0.80, 0.07, 0.07, 0.06),
    (0.70, 0.15, 0.08, 0.07),
    (0.70, 0.08, 0.15, 0.07),
    (0.80, 0.07, 0.07, 0.06),
)
COSTS_PER_NAT = 5


def scaled(values, limit):
    low = min(values)
    return [min(limit, round(COSTS_PER_NAT * (value - low))) for value in values]


def gaussian_cost(value, mean, deviation):
    return (value - mean) ** 2 / (2 * deviation ** 2) + math.log(deviation)


class Signal:

    def __init__(self, rng):
        self.rng = rng

    def write_tables(self, case):
        # Write the emission rows that the pulse ranges reach
        for width_bin in range(1, 8):
            for amplitude_bin in range(1, 14):
                width = 16 * width_bin + 8
                amplitude = 16 * amplitude_bin + 8
                costs = [gaussian_cost(width, *WIDTH[label]) + gaussian_cost(amplitude, *AMPLITUDE[label])
                         for label in range(4)]
                case.write(E_WA + 16 * width_bin + amplitude_bin, pack_costs(scaled(costs, 120)))
        for quantized in range(256):
            duration = quantized + 0.5
            if quantized == 255:
                costs = [255 / mean for mean in IPD_MEAN]
            else:
                costs = [duration / mean + math.log(mean) for mean in IPD_MEAN]
            case.write(E_IPD + quantized, pack_costs(scaled(costs, 90)))

        # Write penalties from the label transitions
        for match in range(2):
            for previous in range(4):
                weights = list(TRANSITIONS[previous])
                if match:
                    weights[2] *= 2.5
                    weights[3] *= 0.5
                case.write(P1 + 4 * match + previous, pack_costs(scaled([-math.log(weight) for weight in weights], 60)))
        for match in range(2):
            for previous in range(4):
                weights = [1.0, 1.0, 1.5 if match else 1.0, 1.0]
                case.write(P2 + 4 * match + previous, pack_costs(scaled([-math.log(weight) for weight in weights], 20)))
        for d in range(4):
            case.write(P3 + d, pack_costs([self.rng.randrange(5) for _ in range(4)]))

    def sampler(self):
        state = {"label": 0, "base": self.rng.randrange(4)}

        def sample():
            label = self.rng.choices(range(4), TRANSITIONS[state["label"]])[0]
            if label in (0, 3):
                if self.rng.random() > 0.25:
                    state["base"] = (state["base"] + self.rng.randrange(1, 4)) % 4
                color = state["base"]
            elif label == 2:
                color = state["base"]
            else:
                color = self.rng.randrange(4)
            state["label"] = label
            width = round(self.rng.gauss(*WIDTH[label]))
            amplitude = round(self.rng.gauss(*AMPLITUDE[label]))
            ipd = round(self.rng.expovariate(1 / IPD_MEAN[label]))
            return color, min(127, max(16, width)), min(223, max(16, amplitude)), min(4095, ipd)

        return sample


# Penalty bit faults

PENALTY_BYTES = 4 * len(PENALTY_WORDS)
LANE_BITS = 16

# P1 and P2 words 5 and 6 hold the match penalties of a branch or a stick. A match bit is 0 after
# a call with no base, so these bytes are never read and no case can make their bits visible.
UNREAD_PENALTY_WORDS = (5, 6, 13, 14)


def penalty_faults():
    return [(byte, bit, level)
            for byte in range(PENALTY_BYTES) if byte // 4 not in UNREAD_PENALTY_WORDS
            for bit in range(8)
            for level in (0, 1)]


def force_bit(value, bit, level):
    return value | 1 << bit if level else value & ~(1 << bit)


def fault_name(fault):
    byte, bit, level = fault
    table = byte // 32 + 1
    return (f"P{table} word {byte % 32 // 4} byte {byte % 4} bit {bit} stuck at {level} "
            f"(p{table}[{8 * (byte % 32) + bit}])")


def decode_variants(penalty, variants, pulses):
    # Decode one fresh burst under the true penalty bytes and under every variant at once. Each
    # variant (byte, value) runs in its own 16-bit lane of one integer, lane 0 with no change,
    # because a scalar decode for every fault makes the search far too slow.
    count = len(variants) + 1
    ones = sum(1 << (LANE_BITS * lane) for lane in range(count))
    guard = ones << (LANE_BITS - 1)
    lanes = [value * ones for value in penalty]
    highest = list(penalty)
    for lane, (byte, value) in enumerate(variants, 1):
        lanes[byte] += (value - penalty[byte]) << (LANE_BITS * lane)
        highest[byte] = max(highest[byte], value)

    def below(left, right):
        return ((((left | guard) - right) & guard ^ guard) >> (LANE_BITS - 1)) * 0xFFFF

    # Add, compare, select in every lane
    metrics = [0] * 64
    decisions = []
    colors = [color for _, color in pulses]
    for position, (emission, color) in enumerate(pulses):
        match1 = position >= 1 and colors[position - 1] == color
        match2 = position >= 2 and colors[position - 2] == color
        new_metrics = [0] * 64
        choices = [0] * 64
        for state in range(64):
            label0 = state >> 4
            label1 = (state >> 2) & 3
            label2 = state & 3
            byte1 = 4 * (4 * (match1 and label1 in (0, 3)) + label1) + label0
            byte2 = 32 + 4 * (4 * (match2 and label2 in (0, 3)) + label2) + label0
            partial = emission[label0] * ones + lanes[byte1] + lanes[byte2]
            partial_highest = emission[label0] + highest[byte1] + highest[byte2]
            base = 4 * (state & 15)
            for d in range(4):
                byte3 = 64 + 4 * d + label0
                branch = partial + lanes[byte3]

                # Saturate only where some lane can pass 255
                if partial_highest + highest[byte3] > 255:
                    over = ((((branch | guard) - 256 * ones) & guard) >> (LANE_BITS - 1)) * 0xFFFF
                    branch ^= (branch ^ 255 * ones) & over
                candidate = metrics[base + d] + branch
                if d == 0:
                    best = candidate
                    choice = 0
                else:
                    better = below(candidate, best)
                    best ^= (best ^ candidate) & better
                    choice ^= (choice ^ d * ones) & better
            new_metrics[state] = best
            choices[state] = choice
        metrics = new_metrics
        decisions.append(choices)

    # Find the start state, the lowest on a tie
    best = metrics[0]
    start = 0
    for state in range(1, 64):
        better = below(metrics[state], best)
        best ^= (best ^ metrics[state]) & better
        start ^= (start ^ state * ones) & better

    # Trace back each lane and compare its labels with lane 0
    size = 2 * count
    decision_bytes = [[choice.to_bytes(size, "little") for choice in choices] for choices in decisions]
    start_bytes = start.to_bytes(size, "little")
    reference = None
    changed = []
    for lane in range(count):
        state = start_bytes[2 * lane]
        labels = []
        for position in reversed(range(len(pulses))):
            labels.append(state >> 4)
            state = 4 * (state & 15) + decision_bytes[position][state][2 * lane]
        if lane == 0:
            reference = labels
        elif labels != reference:
            changed.append(lane - 1)
    return changed


# Cases

def workload():
    case = Case("workload", 101)
    signal = Signal(case.rng)
    signal.write_tables(case)
    wells = [3, 17, 42, 60]
    streams = {well: Stream(signal.sampler(), case.rng.randrange(65536)) for well in wells}
    streams[42].first_index = 0xFF40
    case.valid_gaps(0)
    case.call_stalls(0)

    # Open every well with a fresh burst
    for well in wells:
        case.burst(well, streams[well], 0, 256, overlap={224}, fresh=True, new_from=0)

    # Measure over resumed 256-pulse bursts that repeat 32 pulses
    case.window(True)
    for round_number in range(1, 5):
        for well in wells:
            case.burst(well, streams[well], 224 * round_number, 256, overlap={224}, new_from=32)
    case.window(False)

    # Close every well without overlap
    for well in wells:
        case.burst(well, streams[well], 224 * 5, 40, new_from=32)
    case.quiet(2000)
    case.end()
    return case


def basic():
    case = Case("basic", 102)
    shapes = case.palette(8)
    case.random_penalties()
    sampler = case.palette_sampler(shapes)
    streams = {well: Stream(sampler, case.rng.randrange(65536)) for well in range(64)}
    streams[4].first_index = 0xFFE8
    case.valid_gaps(0)
    case.call_stalls(0)

    # Run short fresh bursts
    for well, length in ((1, 1), (2, 2), (3, 3)):
        case.burst(well, streams[well], 0, length, fresh=True)

    # Resume right after a snapshot on the last pulse
    case.burst(4, streams[4], 0, 5, overlap={4}, fresh=True)
    case.burst(4, streams[4], 4, 12, overlap={1})
    case.burst(4, streams[4], 5, 40, overlap={30, 35})

    # Save at position 0, then resume with no colors saved
    case.burst(5, streams[5], 0, 10, overlap={0}, fresh=True)
    case.burst(5, streams[5], 0, 20)

    # Start fresh on a well that has a snapshot
    case.burst(4, streams[4], 35, 8, fresh=True)

    # Start without fresh on a well that never saved
    case.burst(9, streams[9], 0, 6)

    # Use the lowest and highest well slots
    case.burst(0, streams[0], 0, 3, fresh=True)
    case.burst(63, streams[63], 0, 2, overlap={1}, fresh=True)
    case.burst(63, streams[63], 1, 7)

    # Carry fresh on a later pulse, which is ignored
    case.burst(4, streams[4], 100, 6, overlap={3}, fresh=True, marks={2: {"fresh": True}})
    case.drain()

    # Repeat with gaps in rec_valid
    case.valid_gaps(30)
    case.burst(6, streams[6], 0, 40, overlap={20}, fresh=True)
    case.idle(10)
    case.burst(7, streams[7], 0, 5, fresh=True)
    case.burst(6, streams[6], 20, 30)
    case.burst(4, streams[4], 103, 12)
    case.end()
    return case


def errors():
    case = Case("errors", 103)
    shapes = case.palette(6)
    case.random_penalties()
    sampler = case.palette_sampler(shapes)
    streams = {well: Stream(sampler, case.rng.randrange(65536)) for well in range(10, 20)}
    case.read(STATUS)

    # Overrun a 300-pulse burst, whose last 44 pulses are orphans
    case.burst(10, streams[10], 0, 300, overlap={200}, fresh=True,
               inserts={100: lambda: case.read(STATUS), 256: lambda: case.read(STATUS)})
    case.read(ERROR_COUNTERS + 1)
    case.read(ERROR_COUNTERS + 3)

    # Close bursts with a first while they are open
    case.burst(11, streams[11], 0, 20, last=False, fresh=True)
    case.burst(12, streams[12], 0, 3, first=False)
    case.read(STATUS)
    case.burst(12, streams[12], 3, 10, last=False, fresh=True)
    case.burst(12, streams[12], 13, 5)
    case.burst(12, streams[12], 18, 2, first=False)
    case.read(ERROR_COUNTERS + 2)

    # Skip and repeat pulse indexes
    streams[13].first_index = 500
    case.burst(13, streams[13], 0, 5, fresh=True, gaps={2: 1})
    streams[14].first_index = 0xFFFD
    case.burst(14, streams[14], 0, 6, fresh=True, gaps={4: -1})

    # Send reserved records
    case.record(reserved_record(case.rng.getrandbits(62)))
    case.record(reserved_record(0))

    # Access unlisted and read-only addresses
    for address in UNLISTED[:5]:
        case.write(address, case.rng.getrandbits(32))
    for address in READ_ONLY:
        case.write(address, 0xFFFFFFFF)
    for address in UNLISTED[5:]:
        case.read(address)

    # Read every counter, clear them, read again
    for address in [STATUS] + READ_ONLY[1:]:
        case.read(address)
    case.write(CONTROL, 3)
    for address in [CONTROL, STATUS] + READ_ONLY[1:]:
        case.read(address)

    # Count again after the clear
    case.record(reserved_record(1))
    case.burst(15, streams[15], 0, 2, first=False)
    case.read(ERROR_COUNTERS + 4)
    case.read(ERROR_COUNTERS + 3)
    case.write(CONTROL, 2)
    case.read(CONTROL)
    case.read(ERROR_COUNTERS + 4)
    case.write(CONTROL, 1)
    case.read(CONTROL)
    case.end()
    return case


def config():
    case = Case("config", 104)
    shapes = case.palette(6, spread=24)
    sampler = case.palette_sampler(shapes)
    streams = {well: Stream(sampler, case.rng.randrange(65536)) for well in range(20, 25)}
    case.call_stalls(40)

    # Read reset values, then write and read back every penalty word
    for address in PENALTY_WORDS + [CONTROL, STATUS]:
        case.read(address)
    case.random_penalties()
    for address in PENALTY_WORDS:
        case.read(address)

    # Move one penalty or table write between two pulses of each burst
    used_words = [0, 1, 2, 3, 4, 7]
    shared_shape = shapes[0]
    kinds = [
        [P1 + word for word in used_words],
        [P2 + word for word in used_words],
        [P3 + d for d in range(4)],
        [E_WA + shared_shape[0]],
    ]
    written = []
    for number, addresses in enumerate(kinds):
        well = 20 + number
        records = []
        for position in range(30):
            color, width, amplitude, ipd = streams[well].pulse(position)
            if position in (14, 15):
                width, amplitude, ipd = case.fields(shared_shape)
            flags = {"first": position == 0, "fresh": position == 0, "last": position == 29}
            records.append(pulse_record(well, streams[well].index(position), color, width, amplitude, ipd, **flags))
        before_previous = None
        for position, record in enumerate(records):
            if position == 15:
                written.append(case.ordered_write(addresses, before_previous, records[position:], 300))
            if position == 17:
                case.read(written[-1])
                case.read(STATUS)
                case.read(ERROR_COUNTERS + 5)
            if position == 20 and number == 1:
                case.write(CONTROL, 0)
                case.read(CONTROL)
            if position == 20 and number == 2:
                case.write(CONTROL, 1)
            before_previous = case.fork()
            case.record(record)

        # Read while the calls of the burst come out
        for address in [CONTROL, STATUS, written[-1]]:
            case.read(address)

    # Rewrite every penalty word inside a burst, reading each back
    inserts = {}
    for number, address in enumerate(PENALTY_WORDS):
        def rewrite(address=address):
            case.write(address, pack_costs([case.rng.randrange(50) for _ in range(4)]))
            case.read(address)
        inserts[2 + 2 * number] = rewrite
    case.burst(24, streams[24], 0, 48, overlap={40}, fresh=True, inserts=inserts)
    for address in (STATUS, P3 + 3, CONTROL):
        case.read(address)

    # Rewrite a table word between bursts and use it
    case.write(E_IPD + shared_shape[1], pack_costs((5, 40, 12, 30)))
    case.read(E_IPD + shared_shape[1])
    case.burst(24, streams[24], 40, 30)
    case.read(STATUS)
    case.read(CONTROL)
    case.end()
    return case


def match():
    case = Case("match", 105)

    # Write clear and ambiguous shapes
    incorporation = case.shape((0, 60, 60, 60))
    branch = case.shape((60, 0, 60, 60))
    stick = case.shape((60, 60, 0, 60))
    merged = case.shape((60, 60, 60, 0))
    either_stick = case.shape((10, 60, 10, 60))
    either_merged = case.shape((10, 60, 60, 10))

    # Favor a stick when the color repeats after a called base
    penalties = {
        P1 + 0: (0, 0, 25, 0),
        P1 + 1: (0, 15, 5, 0),
        P1 + 2: (15, 5, 0, 15),
        P1 + 3: (0, 0, 25, 0),
        P1 + 4: (25, 0, 0, 25),
        P1 + 7: (25, 0, 0, 20),
        P2 + 4: (0, 0, 30, 0),
        P2 + 7: (0, 0, 30, 0),
        P3 + 1: (2, 0, 1, 0),
        P3 + 2: (0, 1, 0, 2),
        P3 + 3: (1, 0, 2, 1),
    }
    for address, costs in penalties.items():
        case.write(address, pack_costs(costs))

    def make(pulses):
        return [(color,) + case.fields(shape) for shape, color in pulses]

    def run(well, first_index, pulses, overlap=None, fresh=True, last=True):
        for position, (color, width, amplitude, ipd) in enumerate(pulses):
            flags = {
                "first": position == 0,
                "fresh": fresh and position == 0,
                "last": last and position == len(pulses) - 1,
                "overlap": position == overlap,
            }
            case.record(pulse_record(well, (first_index + position) & 0xFFFF, color, width, amplitude, ipd, **flags))

    # Repeat colors after incorporations, merged pulses, sticks and branches
    run(50, 1200, make([
        (incorporation, 0), (either_stick, 0), (incorporation, 1), (either_stick, 2),
        (merged, 3), (either_stick, 3), (incorporation, 2), (stick, 2), (either_stick, 2),
        (incorporation, 1), (branch, 3), (either_stick, 1), (merged, 0), (either_merged, 0),
        (incorporation, 3), (either_merged, 1), (incorporation, 2), (stick, 2), (stick, 2),
        (either_stick, 2), (merged, 1), (branch, 1), (either_stick, 1), (incorporation, 0),
    ]))
    case.call_stalls(20)
    run(51, 40, make([
        (either_stick, 2), (either_stick, 2), (incorporation, 2), (either_merged, 2),
        (either_stick, 2), (incorporation, 3), (either_stick, 0), (either_stick, 0),
        (merged, 1), (either_merged, 1), (either_stick, 1), (stick, 0), (either_stick, 0),
    ]))

    # Save colors (2, 1) at the overlap pulse of well 52
    head = make([(incorporation, 0), (branch, 2), (incorporation, 3), (incorporation, 2), (incorporation, 1)])
    tail = make([(either_stick, 1), (incorporation, 0), (either_stick, 0), (stick, 0), (incorporation, 2)])
    run(52, 700, head + tail, overlap=len(head))

    # Decode colors 3, 3 on another well in between
    run(53, 9000, make([(incorporation, 1), (either_stick, 2), (incorporation, 3), (either_stick, 3)]))

    # Resume well 52 at its overlap pulse
    run(52, 700 + len(head), tail + make([(either_merged, 2), (incorporation, 1)]), fresh=False)
    case.end()
    return case


def spread():
    case = Case("spread", 106)
    spreading = [case.shape(costs) for costs in ((0, 255, 3, 5), (6, 255, 0, 2), (4, 255, 7, 0))]
    growing = [case.shape(costs) for costs in ((200, 255, 210, 220), (215, 255, 230, 200))]
    pattern = spreading * 2 + growing * 2

    def sampler_for(offsets):
        def sample():
            shape = pattern[len(offsets) % len(pattern)]
            offsets.append(shape)
            return (case.rng.randrange(4),) + case.fields(shape)
        return sample

    # Drive the spread to 765 + 255 while the metrics wrap
    stream = Stream(sampler_for([]), 0x7FF0)
    case.burst(40, stream, 0, 200, overlap={153}, fresh=True)
    other = Stream(sampler_for([]), 12)
    case.burst(41, other, 0, 30, fresh=True)
    case.burst(40, stream, 153, 47)
    case.end()
    return case


def stalls():
    case = Case("stalls", 107)
    signal = Signal(case.rng)
    signal.write_tables(case)
    wells = [20, 21]
    streams = {well: Stream(signal.sampler(), case.rng.randrange(65536)) for well in wells}
    case.call_stalls(50)
    case.valid_gaps(10)

    # Run back-to-back bursts that stall on the survivor banks
    for round_number in range(3):
        for well in wells:
            case.burst(well, streams[well], 224 * round_number, 256, overlap={224},
                       fresh=round_number == 0)
    for well in wells:
        case.burst(well, streams[well], 224 * 3, 64)
    case.end()
    return case


def bursts():
    case = Case("bursts", 111)
    rng = case.rng
    loud = case.palette_sampler(case.palette(24, spread=250))
    quiet = case.palette_sampler(case.palette(24, spread=12))

    # Decode many short fresh bursts, so that early metrics and every state show in the calls
    for group in range(16):
        case.random_penalties(256)
        sampler = loud if group % 2 else quiet
        for _ in range(40):
            well = rng.randrange(64)
            stream = Stream(sampler, rng.randrange(65536))
            case.burst(well, stream, 0, rng.randint(1, 6), fresh=rng.random() < 0.8)

    # Trace long bursts behind short ones under call_ready stalls, so that the bank turn waits
    for _ in range(10):
        case.call_stalls(rng.choice((30, 60, 80, 90)))
        for length in (200, rng.randint(1, 6), 64):
            stream = Stream(loud, rng.randrange(65536))
            case.burst(rng.randrange(64), stream, 0, length, fresh=True)

    # Fill the egress with calls and responses while call_ready is mostly low
    case.call_stalls(95)
    for _ in range(6):
        stream = Stream(sampler, rng.randrange(65536))
        case.burst(rng.randrange(64), stream, 0, 12, fresh=True)
        for _ in range(10):
            case.read(rng.choice(LISTED))
    case.call_stalls(0)
    case.end()
    return case


def reset():
    case = Case("reset", 108)
    shapes = case.palette(6, spread=24)
    case.random_penalties()
    sampler = case.palette_sampler(shapes)
    streams = {well: Stream(sampler, case.rng.randrange(65536)) for well in range(30, 40)}

    # Reset after pulses of an open burst, at each delay
    case.burst(30, streams[30], 0, 24, overlap={12}, fresh=True)
    case.record(reserved_record(7))
    case.burst(31, streams[31], 0, 15, last=False, fresh=True)
    case.reset(4, 0)
    case.burst(30, streams[30], 12, 10, last=False)
    case.reset(4, 1)
    case.read(STATUS)
    case.burst(32, streams[32], 0, 8, last=False, fresh=True)
    case.reset(5, 2)
    case.burst(33, streams[33], 0, 9, last=False, fresh=True)
    case.reset(4, 3)
    case.burst(34, streams[34], 0, 9, last=False, fresh=True)
    case.reset(8, 5)
    case.burst(35, streams[35], 0, 12, last=False, fresh=True)
    case.reset(16, 9)

    # Read every reset value
    for address in PENALTY_WORDS + [CONTROL, STATUS] + READ_ONLY[1:]:
        case.read(address)

    # Reset while a read response is in flight
    case.random_penalties()
    case.read(P1 + 2)
    case.reset(4, 0)
    case.read(P1 + 2)
    case.read(CONTROL)
    case.burst(36, streams[36], 0, 8, fresh=True)
    case.read(STATUS)
    case.reset(4, 1)

    # Reset while calls are being sent
    case.burst(36, streams[36], 0, 40, overlap={30}, fresh=True)
    removed = case.model.snapshots[36]
    case.reset(6, 20)
    case.burst(37, streams[37], 0, 30, fresh=True)
    case.reset(4, 2)
    case.burst(38, streams[38], 0, 16, overlap={8}, fresh=True)
    case.read(P3)
    case.reset(30, 6)

    # Resume from zero metrics, with penalties under which the removed snapshot would give other calls
    resumed = case.burst_records(36, streams[36], 30, 6, overlap={3})
    kept = case.fork()
    kept.snapshots[36] = removed
    for _ in range(200):
        writes = [write_record(address, pack_costs([case.rng.randrange(40) for _ in range(4)]))
                  for address in PENALTY_WORDS]
        cleared = feed_all(case.fork(), writes + resumed)
        if cleared != feed_all(copy.deepcopy(kept), writes + resumed):
            break
    else:
        raise RuntimeError("reset: no penalties make the removed snapshot visible")
    for record in writes + resumed:
        case.record(record)
    case.burst(36, streams[36], 33, 15)
    case.drain()
    case.write(CONTROL, 0)
    case.burst(38, streams[38], 8, 12)
    case.read(CONTROL)
    case.end()
    return case


def penalties():
    case = Case("penalties", 112)
    rng = case.rng
    case.valid_gaps(0)
    case.call_stalls(0)

    # Write a small palette of decisive and ambiguous shapes
    totals = []
    for label in range(4):
        totals.append([0 if other == label else rng.randrange(100, 200) for other in range(4)])
        totals.append([0 if other == label else rng.randrange(20, 60) for other in range(4)])
    for _ in range(6):
        totals.append([rng.randrange(12) for _ in range(4)])
    shapes = []
    for total in totals:
        ipd_costs = [rng.randrange(cost // 2 + 1) for cost in total]
        wa_costs = [cost - part for cost, part in zip(total, ipd_costs)]
        shapes.append((case.shape(wa_costs, ipd_costs), total))

    def random_burst():
        pulses = []
        for position in range(rng.randint(2, 6)):
            if position > 0 and rng.random() < 0.4:
                color = pulses[-1][1] if position < 2 or rng.random() < 0.6 else pulses[-2][1]
            else:
                color = rng.randrange(4)
            pulses.append((rng.randrange(len(shapes)), color))
        return pulses

    def choose_value(byte):
        # Set or clear the bit of one open fault of the byte, with small values below it
        targets = [fault for fault in open_faults if fault[0] == byte]
        if not targets:
            return rng.randrange(16)
        _, bit, level = rng.choice(targets)
        if level == 0:
            return 1 << bit | rng.randrange(1 << bit)
        return rng.randrange(1 << bit)

    # Choose new penalties, then add the bursts that separate the most open faults per pulse
    open_faults = penalty_faults()
    for group in range(1, 25):
        if not open_faults:
            break
        values = [choose_value(byte) for byte in range(PENALTY_BYTES)]
        written = False
        misses = 0
        while misses < 3:
            active = [fault for fault in open_faults if force_bit(values[fault[0]], *fault[1:]) != values[fault[0]]]
            if not active:
                break
            variants = [(byte, force_bit(values[byte], bit, level)) for byte, bit, level in active]
            best = None
            for _ in range(32):
                pulses = random_burst()
                emissions = [(shapes[shape][1], color) for shape, color in pulses]
                changed = decode_variants(values, variants, emissions)
                score = len(changed) / (len(pulses) + 1)
                if changed and (best is None or score > best[0]):
                    best = (score, pulses, changed)
            if best is None:
                misses += 1
                continue
            misses = 0

            # Rewrite every penalty word before the first burst of the group
            if not written:
                for word, address in enumerate(PENALTY_WORDS):
                    case.write(address, pack_costs(values[4 * word:4 * word + 4]))
                written = True

            # Send the chosen burst on a fresh start
            _, pulses, changed = best
            well = rng.randrange(64)
            first_index = rng.randrange(65536)
            for position, (shape, color) in enumerate(pulses):
                width, amplitude, ipd = case.fields(shapes[shape][0])
                case.record(pulse_record(well, (first_index + position) & 0xFFFF, color, width, amplitude, ipd,
                                         first=position == 0, fresh=position == 0, last=position == len(pulses) - 1))
            separated = {active[lane] for lane in changed}
            open_faults = [fault for fault in open_faults if fault not in separated]
        print(f"  penalties: group {group}, {case.records} records, {len(open_faults)} faults open")
    case.end()
    return case


def random_case(name, seed, total=3000):
    case = Case(name, seed)
    rng = case.rng
    shapes = case.palette(rng.randrange(12, 24), spread=rng.choice((40, 80, 160)))
    case.random_penalties(rng.choice((20, 60)))
    wells = rng.sample(range(64), 6)
    sampler = case.palette_sampler(shapes)
    streams = {well: Stream(sampler, rng.randrange(65536)) for well in wells}
    resume = dict.fromkeys(wells)
    next_offset = dict.fromkeys(wells, 0)
    resets = sorted(rng.sample(range(300, total - 100), 3))
    just_reset = False

    def random_read():
        if rng.random() < 0.2:
            shape = rng.choice(shapes)
            return rng.choice((E_WA + shape[0], E_IPD + shape[1]))
        return rng.choice(LISTED + UNLISTED)

    def configuration():
        action = rng.random()
        if action < 0.45:
            case.read(random_read())
        elif action < 0.7:
            case.write(rng.choice(PENALTY_WORDS), pack_costs([rng.randrange(60) for _ in range(4)]))
        elif action < 0.78 and not resets_near():
            shape = rng.choice(shapes)
            case.write(rng.choice((E_WA + shape[0], E_IPD + shape[1])), pack_costs([rng.randrange(80) for _ in range(4)]))
        elif action < 0.86:
            case.write(CONTROL, rng.choice((0, 1, 1, 2, 3)))
        elif action < 0.95:
            case.write(rng.choice(UNLISTED + READ_ONLY), rng.getrandbits(32))
        else:
            case.record(reserved_record(rng.getrandbits(62)))

    def resets_near():
        return bool(resets) and resets[0] - case.records < RESET_GUARD + 2

    while case.records < total:
        # Reset once the guard allows
        if resets and case.records >= resets[0]:
            try:
                case.reset(rng.choice((4, 5, 6, 9, 14)), rng.randrange(12))
                resets.pop(0)
                just_reset = True
                continue
            except ValueError:
                case.read(STATUS)
                continue
        if just_reset:
            just_reset = False
            if rng.random() < 0.5:
                case.random_penalties(rng.choice((20, 60)))
                continue

        choice = rng.random()
        if choice < 0.2:
            well = rng.choice(wells)
            if resume[well] is not None and rng.random() < 0.75:
                start = resume[well]
                fresh = rng.random() < 0.1
            else:
                start = next_offset[well]
                fresh = rng.random() < 0.5
            roll = rng.random()
            if roll < 0.6:
                length = rng.randint(1, 16)
            elif roll < 0.92:
                length = rng.randint(17, 120)
            elif roll < 0.97:
                length = rng.randint(121, 256)
            else:
                length = rng.randint(257, 260)
            overlap = set()
            if rng.random() < 0.6:
                overlap.add(rng.randrange(min(length, 256)))
                if rng.random() < 0.2:
                    overlap.add(rng.randrange(length))
            gaps = {}
            if length > 2 and rng.random() < 0.08:
                gaps[rng.randrange(1, length)] = rng.choice((-1, 1, 2, 3))
            inserts = {}
            for _ in range(rng.choice((0, 0, 1, 3))):
                inserts[rng.randrange(length)] = configuration
            case.burst(well, streams[well], start, length, overlap=overlap,
                       first=rng.random() < 0.96, last=rng.random() < 0.85, fresh=fresh,
                       inserts=inserts, gaps=gaps)
            if overlap:
                resume[well] = start + min(overlap)
            next_offset[well] = max(next_offset[well], start + length)
        elif choice < 0.8:
            configuration()
        elif choice < 0.84:
            well = rng.choice(wells)
            case.burst(well, streams[well], next_offset[well], rng.randint(1, 3), first=False, last=False)
        elif choice < 0.90:
            if rng.random() < 0.5:
                case.valid_gaps(rng.choice((0, 5, 20, 50)))
            else:
                case.call_stalls(rng.choice((0, 10, 30, 60)))
        elif choice < 0.95:
            case.idle(rng.randint(1, 20))
        else:
            case.drain()
    case.end()
    return case


# Sensitivity checks

def check_penalty_bits(case):
    faults = penalty_faults()
    expected = case.model.output

    # Keep the fault-free model at the start of each run of penalty writes
    starts = []
    models = []
    model = BaseCaller()
    for position, command in enumerate(case.commands):
        if is_penalty_write(command) and (position == 0 or not is_penalty_write(case.commands[position - 1])):
            starts.append(position)
            models.append(copy.deepcopy(model))
        if command[0] in "RN":
            model.feed(command[1])
        elif command[0] == "X":
            model.reset()

    # Replay with the bit forced in every penalty write. Each replay starts at the last run of
    # writes before the first one that the bit changes, because up to there the faulty model has
    # seen exactly the records of the fault-free one, and stops at the first word that differs.
    missed = []
    for byte, bit, level in faults:
        address = P1 + byte // 4
        mask = 1 << (8 * (byte % 4) + bit)
        commands = []
        for command in case.commands:
            if is_penalty_write(command) and (command[1] >> 50) & 0xFFF == address:
                record = command[1] | mask if level else command[1] & ~mask
                command = (command[0], record)
            commands.append(command)
        changed = [position for position, command in enumerate(commands) if command != case.commands[position]]
        if not changed:
            missed.append((byte, bit, level))
            continue
        start = bisect.bisect_right(starts, changed[0]) - 1
        if not replay_differs(copy.deepcopy(models[start]), commands[starts[start]:], expected):
            missed.append((byte, bit, level))
    if missed:
        names = "\n    ".join(fault_name(fault) for fault in missed)
        raise AssertionError(f"{case.name}: {len(missed)} penalty bit faults leave the words unchanged:\n    {names}")
    print(f"  {case.name}: each of {len(faults)} penalty bit faults changes the expected words")


def check_faults(case, faults):
    for fault in faults:
        if replay(case.commands, fault=fault) == case.model.output:
            raise AssertionError(f"{case.name}: the calls do not change under fault {fault}")
        print(f"  {case.name}: fault {fault} changes the expected words")


def check_order(case):
    for position in case.order_checks:
        for neighbor in (position - 1, position + 1):
            if not is_pulse(case.commands[neighbor]):
                raise AssertionError(f"{case.name}: write at command {position} is not between pulses")
            moved = list(case.commands)
            moved[position], moved[neighbor] = moved[neighbor], moved[position]
            if replay(moved) == case.model.output:
                raise AssertionError(f"{case.name}: moving the write at command {position} changes nothing")
        print(f"  {case.name}: write at command {position} gives other calls one pulse earlier or later")


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    builders = [workload, basic, errors, config, match, spread, stalls, bursts, reset, penalties,
                lambda: random_case("random1", 1), lambda: random_case("random2", 2)]
    for builder in builders:
        case = builder()

        # Confirm the case against a fresh model and the narrow width
        if replay(case.commands) != case.model.output:
            raise AssertionError(f"{case.name}: replay differs from the generating model")
        if replay(case.commands, metric_width=11) != case.model.output:
            raise AssertionError(f"{case.name}: 11-bit metrics give other words")

        if case.name == "match":
            check_faults(case, [fault for fault in FAULTS if fault != "keep_snapshots"])
        if case.name == "reset":
            check_faults(case, ["keep_snapshots"])
        if case.name == "penalties":
            check_penalty_bits(case)
        check_order(case)
        if case.name == "spread" and case.model.max_spread != 1020:
            raise AssertionError(f"spread: maximum candidate spread {case.model.max_spread}, not 1020")

        case.save(CASES)
        words = sum(len(segment) for segment in case.model.output)
        print(f"{case.name}: {case.records} records, {words} words, {len(case.model.output)} segments, "
              f"maximum candidate spread {case.model.max_spread}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
