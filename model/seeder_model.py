#!/usr/bin/env python3
# ======================================================================
#  seeder_model.py    bit-exact reference model of the seeder
# ======================================================================
"""Cycle-independent model of one seeder, from hit words to seed words.

The model follows the seeder specification, sections 2 to 8: loader drops
and the row table, the neighbor finder with its one-sided rule and the
count of center hits over their slots, the evolution passes done in place,
the top sweep and start-list order, the fitter arithmetic and the counters.
It gives the seeds in output order and the register values after every
slice, for any SLOTS from 3 to 5 and any register settings.

    python3 model/seeder_model.py --selftest
    python3 model/seeder_model.py --case tests/cases/workload [--slots N]
"""

import argparse
import sys

# ----------------------------------------------------------------------
#  Constants
# ----------------------------------------------------------------------

ROWS = 32
BANKS = 4
BANK_DEPTH = 256
MASK32 = 0xFFFFFFFF

ID_VALUE = 0x5EED0100

REG_ID = 0x00
REG_PAD_WINDOW = 0x01
REG_TIME_WINDOW = 0x02
REG_PASS_COUNT = 0x03
REG_MIN_LENGTH = 0x04
REG_STATUS = 0x05
REG_BIN_ADDR = 0x06
REG_BIN_DATA = 0x07
REG_HIT_COUNT = 0x08
REG_DROP_COUNT = 0x09
REG_OVER_COUNT = 0x0A
REG_LINK_COUNT = 0x0B
REG_SEED_COUNT = 0x0C
REG_SLICE_COUNT = 0x0D

COUNTER_NAMES = ("hit", "drop", "over", "link", "seed", "slice")


def centre(row):
    return 33 + 2 * row


# ----------------------------------------------------------------------
#  Field helpers
# ----------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_field(value, bits):
    return value & ((1 << bits) - 1)


def encode_hit(row, pad, time, charge=0, flags=0, last=0):
    return ((last & 1) << 47 | (row & 0x1F) << 42 | (pad & 0xFF) << 34
            | (time & 0x3FF) << 24 | (charge & 0xFFF) << 12
            | (flags & 0xF) << 8)


def decode_hit(word):
    return {
        "last": word >> 47 & 1,
        "row": word >> 42 & 0x1F,
        "pad": word >> 34 & 0xFF,
        "time": word >> 24 & 0x3FF,
        "charge": word >> 12 & 0xFFF,
        "flags": word >> 8 & 0xF,
    }


def decode_seed(word):
    return {
        "row": word >> 59 & 0x1F,
        "bank": word >> 57 & 0x3,
        "address": word >> 49 & 0xFF,
        "length": word >> 43 & 0x3F,
        "x": to_signed(word >> 34, 9),
        "time": word >> 24 & 0x3FF,
        "pad_slope": to_signed(word >> 12, 12),
        "time_slope": to_signed(word, 12),
    }


class Hit:
    __slots__ = ("row", "pad", "time", "charge", "flags")

    def __init__(self, row, pad, time, charge, flags):
        self.row = row
        self.pad = pad
        self.time = time
        self.charge = charge
        self.flags = flags

    def stored_word(self):
        return (self.pad << 24 | self.time << 14 | (self.charge >> 8) << 10
                | self.flags << 6 | self.row << 1)


class Link:
    __slots__ = ("up_valid", "up", "down_valid", "down", "length",
                 "covered", "row")

    def __init__(self, row):
        self.up_valid = 0
        self.up = 0
        self.down_valid = 0
        self.down = 0
        self.length = 1
        self.covered = 0
        self.row = row

    def word(self):
        return (self.up_valid << 31 | self.up << 23 | self.down_valid << 22
                | self.down << 14 | self.length << 8 | self.covered << 7
                | self.row << 2)


# ----------------------------------------------------------------------
#  Register file
# ----------------------------------------------------------------------

def clamp_pass_count(value):
    value &= MASK32
    if value < 1:
        return 1
    return min(value, 4)


def clamp_min_length(value):
    value &= MASK32
    return min(max(value, 4), 32)


class Config:
    def __init__(self, pad_window=8, time_window=16, pass_count=4,
                 min_length=4):
        self.pad_window = pad_window
        self.time_window = time_window
        self.pass_count = pass_count
        self.min_length = min_length

    def copy(self):
        return Config(self.pad_window, self.time_window, self.pass_count,
                      self.min_length)


# ----------------------------------------------------------------------
#  Fit constants and slope
# ----------------------------------------------------------------------

def k_long(n):
    denominator = n * (n * n - 1)
    return (2 * 12 * (1 << 24) + denominator) // (2 * denominator)


def k_short(n):
    denominator = n * (n + 1)
    return (2 * 6 * (1 << 24) + denominator) // (2 * denominator)


def fit_slope(values):
    """Slope of values given top first, in 1/64 unit per row going up."""
    n = len(values)
    running = 0
    weighted = 0
    for value in values:
        running += value
        weighted += running
    product = k_long(n) * (weighted - running) - k_short(n) * running
    slope = (product + (1 << 17)) >> 18
    return max(-2048, min(2047, slope))


# ----------------------------------------------------------------------
#  One slice
# ----------------------------------------------------------------------

class Slice:
    """Load, finder, evolution, sweep and fit of one slice."""

    def __init__(self, config, slots):
        self.config = config
        self.slots = slots
        self.banks = [[] for _ in range(BANKS)]
        self.links = [[] for _ in range(BANKS)]
        self.row_first = [None] * ROWS
        self.row_count = [0] * ROWS
        self.previous = None
        self.stored = 0
        self.dropped = 0
        self.over = 0
        self.kept = 0
        self.start_list = []
        self.seeds = []
        self.drop_log = []

    # loader

    def offer(self, word):
        hit = decode_hit(word)
        row = hit["row"]
        bank = row % BANKS
        reason = None
        if self.previous is not None and row < self.previous[0]:
            reason = "row order"
        elif (self.previous is not None and row == self.previous[0]
              and hit["pad"] < self.previous[1]):
            reason = "pad order"
        elif len(self.banks[bank]) >= BANK_DEPTH:
            reason = "overflow"
        if reason != "row order" and reason != "pad order":
            self.previous = (row, hit["pad"])
        if reason:
            self.dropped += 1
            self.drop_log.append((word, reason))
            return False

        address = len(self.banks[bank])
        self.banks[bank].append(Hit(row, hit["pad"], hit["time"],
                                    hit["charge"], hit["flags"]))
        self.links[bank].append(Link(row))
        if self.row_count[row] == 0:
            self.row_first[row] = address
        self.row_count[row] += 1
        self.stored += 1
        return True

    def row_addresses(self, row):
        if not 0 <= row < ROWS or self.row_count[row] == 0:
            return range(0)
        first = self.row_first[row]
        return range(first, first + self.row_count[row])

    def hit(self, row, address):
        return self.banks[row % BANKS][address]

    def link(self, row, address):
        return self.links[row % BANKS][address]

    def fill(self, bank):
        return len(self.banks[bank])

    # bin directory, as written during the load

    def bin_directory(self):
        entries = [0xFF00] * 256
        for row in range(ROWS):
            for address in self.row_addresses(row):
                index = row * 8 + (self.hit(row, address).pad >> 5)
                first = entries[index] >> 8
                if first == 0xFF and (entries[index] & 0xFF) == 0:
                    first = address
                entries[index] = first << 8 | address
        return entries

    # neighbor finder

    def candidates(self, row, centre_hit):
        pad_window = self.config.pad_window
        time_window = self.config.time_window
        in_pad = []
        inside = []
        for address in self.row_addresses(row):
            other = self.hit(row, address)
            if abs(other.pad - centre_hit.pad) <= pad_window:
                in_pad.append(address)
                if abs(other.time - centre_hit.time) <= time_window:
                    inside.append(address)
        return in_pad, inside

    def find(self):
        for row in range(ROWS):
            for address in self.row_addresses(row):
                self.find_one(row, address)

    def find_one(self, row, address):
        centre_hit = self.hit(row, address)
        link = self.link(row, address)
        up_pad, up = self.candidates(row + 1, centre_hit) \
            if row < ROWS - 1 else ([], [])
        down_pad, down = self.candidates(row - 1, centre_hit) \
            if row > 0 else ([], [])
        if len(up_pad) > self.slots or len(down_pad) > self.slots:
            self.over += 1

        pc = centre_hit.pad
        tc = centre_hit.time
        if up and down:
            best = None
            for u in up:
                upper = self.hit(row + 1, u)
                for d in down:
                    lower = self.hit(row - 1, d)
                    cost = (abs(upper.pad - 2 * pc + lower.pad)
                            + abs(upper.time - 2 * tc + lower.time))
                    key = (cost, u, d)
                    if best is None or key < best:
                        best = key
            link.up_valid, link.up = 1, best[1]
            link.down_valid, link.down = 1, best[2]
        elif down:
            link.down_valid = 1
            link.down = self.nearest(row - 1, down, centre_hit)
        elif up:
            link.up_valid = 1
            link.up = self.nearest(row + 1, up, centre_hit)

    def nearest(self, row, addresses, centre_hit):
        def distance(address):
            other = self.hit(row, address)
            return (abs(other.pad - centre_hit.pad)
                    + abs(other.time - centre_hit.time), address)
        return min(addresses, key=distance)

    # evolution passes

    def evolve(self):
        for pass_index in range(self.config.pass_count):
            kept = 0
            for row in range(ROWS):
                for address in self.row_addresses(row):
                    link = self.link(row, address)
                    if link.down_valid:
                        lower = self.link(row - 1, link.down)
                        if lower.up_valid and lower.up == address:
                            link.length = lower.length + 1
                            lower.covered = 1
                            kept += 1
                        else:
                            link.down_valid = 0
                            link.length = 1
                    else:
                        link.length = 1
                    link.covered = 0
            self.kept = kept

    # top sweep

    def sweep(self):
        highest = max(self.fill(bank) for bank in range(BANKS))
        for address in range(highest):
            for bank in range(BANKS):
                if address >= self.fill(bank):
                    continue
                link = self.links[bank][address]
                if not link.covered and link.length >= self.config.min_length:
                    self.start_list.append((link.length, bank, address))
        if len(self.start_list) > 256:
            raise AssertionError("start list beyond 256 entries")

    def start_list_words(self):
        return [length << 10 | bank << 8 | address
                for length, bank, address in self.start_list]

    def bin_index_after_sweep(self):
        entries = self.bin_directory()
        for index, word in enumerate(self.start_list_words()):
            entries[index] = word
        return entries

    # fitter

    def chain(self, bank, address, length):
        row = self.links[bank][address].row
        walked = []
        for step in range(length):
            walked.append((row, address))
            link = self.link(row, address)
            if step < length - 1:
                if not link.down_valid:
                    raise AssertionError("chain shorter than its length")
                address = link.down
                row -= 1
        return walked

    def fit(self):
        for length, bank, address in self.start_list:
            walked = self.chain(bank, address, length)
            positions = []
            times = []
            for row, hit_address in walked:
                hit = self.hit(row, hit_address)
                positions.append(hit.pad - centre(row))
                times.append(hit.time)
            top_row = walked[0][0]
            word = (top_row << 59 | bank << 57 | address << 49
                    | length << 43 | to_field(positions[0], 9) << 34
                    | times[0] << 24
                    | to_field(fit_slope(positions), 12) << 12
                    | to_field(fit_slope(times), 12))
            self.seeds.append(word)

    def finish(self):
        self.find()
        self.evolve()
        self.sweep()
        self.fit()


# ----------------------------------------------------------------------
#  Block
# ----------------------------------------------------------------------

class Seeder:
    """Register file, counters and the stream of slices."""

    def __init__(self, slots=3):
        if not 3 <= slots <= 5:
            raise ValueError("SLOTS must be 3 to 5")
        self.slots = slots
        self.reset()

    def reset(self):
        self.config = Config()
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.bin_address = 0
        self.current = None
        self.slices = []
        self.seeds = []

    def write(self, index, value):
        value &= MASK32
        if index == REG_PAD_WINDOW:
            self.config.pad_window = value & 0xFF
        elif index == REG_TIME_WINDOW:
            self.config.time_window = value & 0x3FF
        elif index == REG_PASS_COUNT:
            self.config.pass_count = clamp_pass_count(value)
        elif index == REG_MIN_LENGTH:
            self.config.min_length = clamp_min_length(value)
        elif index == REG_BIN_ADDR:
            self.bin_address = value & 0xFF

    def read(self, index):
        values = {
            REG_ID: ID_VALUE,
            REG_PAD_WINDOW: self.config.pad_window,
            REG_TIME_WINDOW: self.config.time_window,
            REG_PASS_COUNT: self.config.pass_count,
            REG_MIN_LENGTH: self.config.min_length,
            REG_BIN_ADDR: self.bin_address,
            REG_HIT_COUNT: self.counters["hit"],
            REG_DROP_COUNT: self.counters["drop"],
            REG_OVER_COUNT: self.counters["over"],
            REG_LINK_COUNT: self.counters["link"],
            REG_SEED_COUNT: self.counters["seed"],
            REG_SLICE_COUNT: self.counters["slice"],
        }
        return values.get(index, 0)

    def count(self, name, amount):
        self.counters[name] = (self.counters[name] + amount) & MASK32

    def accept(self, word):
        """One hit word accepted at the port. Returns the finished slice."""
        if self.current is None:
            self.current = Slice(self.config.copy(), self.slots)
        piece = self.current
        if piece.offer(word):
            self.count("hit", 1)
        else:
            self.count("drop", 1)
        if not word >> 47 & 1:
            return None

        # every seed is taken as accepted at the port
        piece.finish()
        self.current = None
        self.count("over", piece.over)
        self.count("link", piece.kept)
        self.count("seed", len(piece.seeds))
        self.count("slice", 1)
        self.slices.append(piece)
        self.seeds.extend(piece.seeds)
        return piece

    def run(self, words):
        for word in words:
            self.accept(word)
        return self.seeds


# ----------------------------------------------------------------------
#  Case files
# ----------------------------------------------------------------------

HEADER = "// generated by model/gen_cases.py, do not edit"

META_FIELDS = (
    "pad_window", "time_window", "pass_count", "min_length",
    "hit_words", "slices", "seeds", "hit_count",
    "drop_count", "over_count", "link_count", "seed_count",
    "slice_count", "cycle_bound", "pass_count_read", "min_length_read",
)


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                words.append(int(line, 16))
    return words


def run_case(words, writes, slots):
    """Model one case: register writes in order, then the hit words."""
    seeder = Seeder(slots)
    for index, value in writes:
        seeder.write(index, value)
    seeder.run(words)
    if seeder.current is not None:
        raise ValueError("hit words end inside a slice")
    return seeder


def check_case(stem, slots):
    words = read_hex(stem + ".hits.hex")
    expected = read_hex(stem + ".seeds.hex")
    meta = dict(zip(META_FIELDS, read_hex(stem + ".meta.hex")))
    writes = [(REG_PAD_WINDOW, meta["pad_window"]),
              (REG_TIME_WINDOW, meta["time_window"]),
              (REG_PASS_COUNT, meta["pass_count"]),
              (REG_MIN_LENGTH, meta["min_length"])]
    seeder = run_case(words, writes, slots)
    problems = []
    if seeder.seeds != expected:
        problems.append("seed words differ")
    reads = {
        "hit_words": len(words), "slices": len(seeder.slices),
        "seeds": len(seeder.seeds),
        "hit_count": seeder.read(REG_HIT_COUNT),
        "drop_count": seeder.read(REG_DROP_COUNT),
        "over_count": seeder.read(REG_OVER_COUNT),
        "link_count": seeder.read(REG_LINK_COUNT),
        "seed_count": seeder.read(REG_SEED_COUNT),
        "slice_count": seeder.read(REG_SLICE_COUNT),
        "pass_count_read": seeder.read(REG_PASS_COUNT),
        "min_length_read": seeder.read(REG_MIN_LENGTH),
    }
    for name, value in reads.items():
        if meta[name] != value:
            problems.append("%s: file %d, model %d" % (name, meta[name],
                                                        value))
    return problems


# ----------------------------------------------------------------------
#  Self test
# ----------------------------------------------------------------------

def selftest():
    # fit constants
    assert k_long(4) == 3355443
    assert k_short(4) == 5033165
    assert k_long(32) == 6150
    assert fit_slope([3, 2, 1, 0]) == 64
    assert fit_slope([0, 2, 4, 6, 8]) == -128
    assert fit_slope([7] * 10) == 0
    assert fit_slope([400, 0, -400, -800]) == 2047
    assert fit_slope([-800, -400, 0, 400]) == -2048

    # register clamps
    seeder = Seeder()
    for written, read in ((0, 1), (1, 1), (4, 4), (5, 4), (7, 4), (8, 4),
                          (0xFFFFFFFF, 4)):
        seeder.write(REG_PASS_COUNT, written)
        assert seeder.read(REG_PASS_COUNT) == read, written
    for written, read in ((0, 4), (1, 4), (4, 4), (17, 17), (32, 32),
                          (40, 32), (0x104, 32)):
        seeder.write(REG_MIN_LENGTH, written)
        assert seeder.read(REG_MIN_LENGTH) == read, written
    seeder.write(REG_PAD_WINDOW, 0x1FF)
    assert seeder.read(REG_PAD_WINDOW) == 0xFF
    seeder.write(REG_ID, 0)
    assert seeder.read(REG_ID) == ID_VALUE

    # straight track through rows 0 to 5, a drop of each kind
    words = [encode_hit(row, 40 + 3 * row, 100 + row) for row in range(6)]
    words.insert(3, encode_hit(1, 200, 0))
    words.insert(5, encode_hit(3, 10, 0))
    words[-1] |= 1 << 47
    seeder = Seeder()
    seeds = seeder.run(words)
    assert seeder.read(REG_HIT_COUNT) == 6
    assert seeder.read(REG_DROP_COUNT) == 2
    assert seeder.read(REG_LINK_COUNT) == 5
    assert len(seeds) == 1
    seed = decode_seed(seeds[0])
    assert (seed["row"], seed["bank"], seed["address"]) == (5, 1, 1)
    assert seed["length"] == 6
    assert seed["x"] == 40 + 15 - centre(5)
    assert seed["pad_slope"] == 3 * 64 - 2 * 64
    assert seed["time_slope"] == 64
    piece = seeder.slices[0]
    directory = piece.bin_directory()
    assert directory[0 * 8 + 1] == 0x0000 and directory[5 * 8 + 1] == 0x0101
    assert directory[0] == 0xFF00 and directory[31 * 8 + 7] == 0xFF00
    assert piece.bin_index_after_sweep()[:2] == [6 << 10 | 1 << 8 | 1, 0x0000]
    assert piece.link(5, 1).word() == 1 << 22 | 1 << 14 | 6 << 8 | 5 << 2
    assert piece.hit(0, 0).stored_word() >> 14 == 40 << 10 | 100

    # one-sided rule at both edges, the noise hit left alone
    words = [encode_hit(row, 100, 500 + 2 * row) for row in range(4)]
    words.append(encode_hit(20, 5, 900))
    words += [encode_hit(row, 120 - row, 10) for row in range(28, 32)]
    words[-1] |= 1 << 47
    seeder = Seeder()
    seeds = [decode_seed(word) for word in seeder.run(words)]
    assert [(s["row"], s["length"]) for s in seeds] == [(3, 4), (31, 4)]
    assert seeds[0]["time_slope"] == 128 and seeds[1]["pad_slope"] == -192

    # overflow drop, pad window counted before the time check
    words = [encode_hit(2, pad, 0) for pad in range(256)]
    words += [encode_hit(3, 100, 1000), encode_hit(6, 0, 0, last=1)]
    seeder = Seeder()
    seeder.run(words)
    assert seeder.read(REG_DROP_COUNT) == 1
    assert seeder.read(REG_OVER_COUNT) == 1
    assert seeder.read(REG_SEED_COUNT) == 0
    assert seeder.read(REG_SLICE_COUNT) == 1
    print("selftest passed")


# ----------------------------------------------------------------------
#  Command line
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--case", action="append", default=[],
                        help="case stem, e.g. tests/cases/workload")
    parser.add_argument("--slots", type=int, default=3)
    arguments = parser.parse_args()
    if not arguments.selftest and not arguments.case:
        parser.error("nothing to do")

    if arguments.selftest:
        selftest()
    failed = 0
    for stem in arguments.case:
        problems = check_case(stem, arguments.slots)
        print("%-40s %s" % (stem, "; ".join(problems) or "agrees"))
        failed += bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
