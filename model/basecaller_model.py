# Base caller reference model

STATES = 64
LABELS = 4
BURST_LIMIT = 256
INDEX_MASK = 0xFFFF
COUNTER_LIMIT = 0xFFFF

PULSE = 0
WRITE = 1
READ = 2
RESERVED = 3

CALL = 0
RESPONSE_FIRST = 1
RESPONSE_SECOND = 2

E_WA = 0x000
E_IPD = 0x100
P1 = 0x200
P2 = 0x208
P3 = 0x210
CONTROL = 0x220
STATUS = 0x221
ERROR_COUNTERS = 0x230
ERROR_NAMES = ("gap", "overrun", "unclosed", "orphan", "type", "address")

BASE_COUNTS = (1, 0, 0, 2)

# Wrong designs that the case generator replays to show that a case detects them
FAULTS = (
    "no_m1",
    "no_m2",
    "stale_history",
    "no_history",
    "late_history",
    "keep_snapshots",
)


class UnwrittenEntry(Exception):
    pass


class SpreadOverflow(Exception):
    pass


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def put(value, width, name):
    if not 0 <= value < (1 << width):
        raise ValueError(f"{name} {value} does not fit in {width} bits")
    return value


def pack_costs(costs):
    word = 0
    for label, cost in enumerate(costs):
        word |= put(cost, 8, "cost") << (8 * label)
    return word


def cost(word, label):
    return (word >> (8 * label)) & 0xFF


def pulse_record(well, index, color, width, amplitude, ipd,
                 first=False, last=False, overlap=False, fresh=False):
    record = PULSE << 62
    record |= put(well, 6, "well") << 56
    record |= int(first) << 55
    record |= int(last) << 54
    record |= int(overlap) << 53
    record |= int(fresh) << 52
    record |= put(index, 16, "index") << 36
    record |= put(color, 2, "color") << 34
    record |= put(width, 8, "width") << 26
    record |= put(amplitude, 8, "amplitude") << 18
    record |= put(ipd, 12, "ipd") << 6
    return record


def write_record(address, data):
    return WRITE << 62 | put(address, 12, "address") << 50 | put(data, 32, "data")


def read_record(address):
    return READ << 62 | put(address, 12, "address") << 50


def reserved_record(payload=0):
    return RESERVED << 62 | put(payload, 62, "payload")


def call_word(well, index, label, color):
    count = BASE_COUNTS[label]
    base0 = color if count >= 1 else 0
    base1 = color if count == 2 else 0
    return CALL << 30 | well << 24 | index << 8 | label << 6 | count << 4 | base0 << 2 | base1


def response_words(address, data):
    first = RESPONSE_FIRST << 30 | address << 18 | data >> 16
    second = RESPONSE_SECOND << 30 | address << 18 | data & 0xFFFF
    return [first, second]


def decode_call(word):
    return {
        "type": field(word, 31, 30),
        "well": field(word, 29, 24),
        "index": field(word, 23, 8),
        "label": field(word, 7, 6),
        "count": field(word, 5, 4),
        "base0": field(word, 3, 2),
        "base1": field(word, 1, 0),
    }


def precedes(x, y, width):
    return ((x - y) >> (width - 1)) & 1 == 1


def emission_index(width, amplitude):
    return 16 * (width >> 4) + (amplitude >> 4)


class Burst:

    def __init__(self, well, first_index, metrics, unwrapped, history):
        self.well = well
        self.first_index = first_index
        self.previous_index = first_index
        self.metrics = metrics
        self.unwrapped = unwrapped
        self.history = history
        self.overlap = None
        self.decisions = []
        self.colors = []


class BaseCaller:

    def __init__(self, metric_width=12, fault=None):
        if metric_width < 11:
            raise ValueError("metric width below 11 bits cannot order a spread of 1020")
        if fault is not None and fault not in FAULTS:
            raise ValueError(f"unknown fault {fault}")
        self.metric_width = metric_width
        self.mask = (1 << metric_width) - 1
        self.fault = fault
        self.wa_table = [None] * 256
        self.ipd_table = [None] * 256
        self.snapshots = {}
        self.max_spread = 0
        self.output = []
        self.reset()

    # Reset

    def reset(self):
        self.p1 = [0] * 8
        self.p2 = [0] * 8
        self.p3 = [0] * 4
        self.control = 1
        self.errors = dict.fromkeys(ERROR_NAMES, 0)
        self.burst = None
        if self.fault != "keep_snapshots":
            self.snapshots = {}
        self.recent_colors = [None, None]
        self.output.append([])

    @property
    def words(self):
        return self.output[-1]

    def feed(self, record):
        kind = field(record, 63, 62)
        if kind == PULSE:
            self._pulse(record)
        elif kind == WRITE:
            self._write(field(record, 61, 50), field(record, 31, 0))
        elif kind == READ:
            self._read(field(record, 61, 50))
        else:
            self._count("type")

    def _count(self, name):
        self.errors[name] = min(self.errors[name] + 1, COUNTER_LIMIT)

    # Pulses and bursts

    def _pulse(self, record):
        well = field(record, 61, 56)
        first = field(record, 55, 55)
        last = field(record, 54, 54)
        overlap = field(record, 53, 53)
        fresh = field(record, 52, 52)
        index = field(record, 51, 36)
        color = field(record, 35, 34)
        width = field(record, 33, 26)
        amplitude = field(record, 25, 18)
        ipd = field(record, 17, 6)

        # Open, or drop an orphan
        if first:
            if self.burst is not None:
                self._close()
                self._count("unclosed")
            self._open(well, index, fresh)
        elif self.burst is None or self.burst.well != well:
            self._count("orphan")
            return
        burst = self.burst
        position = len(burst.decisions)

        # Check the index against the previous pulse
        if position > 0 and index != (burst.previous_index + 1) & INDEX_MASK:
            self._count("gap")
        burst.previous_index = index

        # Save the snapshot before the overlap pulse steps
        saving = overlap and burst.overlap is None
        if saving:
            burst.overlap = position
            self.snapshots[well] = (tuple(burst.metrics), tuple(burst.unwrapped), tuple(burst.history))

        self._step(burst, color, width, amplitude, ipd)

        if saving and self.fault == "late_history":
            self.snapshots[well] = self.snapshots[well][:2] + (tuple(burst.history),)

        # Close on last or at the burst limit
        if last or position + 1 == BURST_LIMIT:
            if not last:
                self._count("overrun")
            self._close()

    def _open(self, well, index, fresh):
        snapshot = None if fresh else self.snapshots.get(well)
        if snapshot is None:
            metrics = [0] * STATES
            unwrapped = [0] * STATES
            history = [None, None]
        else:
            metrics = list(snapshot[0])
            unwrapped = list(snapshot[1])
            history = list(snapshot[2])
            if self.fault == "stale_history":
                history = list(self.recent_colors)
            if self.fault == "no_history":
                history = [None, None]
        self.burst = Burst(well, index, metrics, unwrapped, history)

    def _step(self, burst, color, width, amplitude, ipd):
        # Look up the emission costs
        wa = emission_index(width, amplitude)
        quantized = min(ipd, 255)
        wa_word = self.wa_table[wa]
        ipd_word = self.ipd_table[quantized]
        if wa_word is None:
            raise UnwrittenEntry(f"pulse reads E_wa[{wa}], which was never written")
        if ipd_word is None:
            raise UnwrittenEntry(f"pulse reads E_ipd[{quantized}], which was never written")
        emission = [cost(wa_word, label) + cost(ipd_word, label) for label in range(LABELS)]

        # Select penalty words by the match bits
        one_back, two_back = burst.history
        match1 = one_back == color and self.fault != "no_m1"
        match2 = two_back == color and self.fault != "no_m2"
        p1_words = []
        p2_words = []
        for label in range(LABELS):
            emits = BASE_COUNTS[label] > 0
            p1_words.append(self.p1[4 * int(match1 and emits) + label])
            p2_words.append(self.p2[4 * int(match2 and emits) + label])

        # Add, compare, select
        metrics = burst.metrics
        unwrapped = burst.unwrapped
        new_metrics = [0] * STATES
        new_unwrapped = [0] * STATES
        decisions = [0] * STATES
        lowest = None
        highest = None
        for state in range(STATES):
            label0 = state >> 4
            label1 = (state >> 2) & 3
            label2 = state & 3
            partial = emission[label0] + cost(p1_words[label1], label0) + cost(p2_words[label2], label0)
            base = 4 * (state & 15)
            best = None
            for d in range(LABELS):
                branch = min(255, partial + cost(self.p3[d], label0))
                candidate = (metrics[base + d] + branch) & self.mask
                exact = unwrapped[base + d] + branch
                if lowest is None or exact < lowest:
                    lowest = exact
                if highest is None or exact > highest:
                    highest = exact
                if best is None or precedes(candidate, best, self.metric_width):
                    best = candidate
                    decisions[state] = d
                    new_unwrapped[state] = exact
            new_metrics[state] = best

        # Track the candidate spread
        spread = highest - lowest
        self.max_spread = max(self.max_spread, spread)
        if spread >= 1 << (self.metric_width - 1):
            raise SpreadOverflow(f"candidate spread {spread} breaks the modulo order")

        burst.metrics = new_metrics
        burst.unwrapped = new_unwrapped
        burst.decisions.append(decisions)
        burst.colors.append(color)
        burst.history = [color, one_back]
        self.recent_colors = [color, self.recent_colors[0]]

    def _close(self):
        burst = self.burst
        self.burst = None

        # Find the start state
        start = 0
        for state in range(1, STATES):
            if precedes(burst.metrics[state], burst.metrics[start], self.metric_width):
                start = state

        # Trace back and call the positions before the overlap
        called = len(burst.decisions) if burst.overlap is None else burst.overlap
        state = start
        for position in reversed(range(len(burst.decisions))):
            if position < called:
                index = (burst.first_index + position) & INDEX_MASK
                self.words.append(call_word(burst.well, index, state >> 4, burst.colors[position]))
            state = 4 * (state & 15) + burst.decisions[position][state]

    # Configuration

    def _write(self, address, data):
        if address < E_IPD:
            self.wa_table[address] = data
        elif address < P1:
            self.ipd_table[address - E_IPD] = data
        elif address < P2:
            self.p1[address - P1] = data
        elif address < P3:
            self.p2[address - P2] = data
        elif address < P3 + 4:
            self.p3[address - P3] = data
        elif address == CONTROL:
            self.control = data & 1
            if data & 2:
                self.errors = dict.fromkeys(ERROR_NAMES, 0)
        else:
            self._count("address")

    def _read(self, address):
        data = self.register(address)
        if data is None:
            self._count("address")
            data = 0
        self.words.extend(response_words(address, data))

    def register(self, address):
        if address < P1:
            table = self.wa_table if address < E_IPD else self.ipd_table
            data = table[address % 256]
            if data is None:
                raise UnwrittenEntry(f"read of table word {address:#05x}, which was never written")
            return data
        if address < P2:
            return self.p1[address - P1]
        if address < P3:
            return self.p2[address - P2]
        if address < P3 + 4:
            return self.p3[address - P3]
        if address == CONTROL:
            return self.control
        if address == STATUS:
            return self.status()
        if ERROR_COUNTERS <= address < ERROR_COUNTERS + len(ERROR_NAMES):
            return self.errors[ERROR_NAMES[address - ERROR_COUNTERS]]
        return None

    def status(self):
        if self.burst is None:
            return 0
        return 1 | self.burst.well << 8 | len(self.burst.decisions) << 16
