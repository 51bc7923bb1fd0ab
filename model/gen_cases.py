#!/usr/bin/env python3
# ======================================================================
#  gen_cases.py    test vectors of the seeder from the model
# ======================================================================
"""Write tests/cases/NAME.{hits,seeds,meta}.hex for every case.

Every case is built from a fixed random seed, so the files are the same on
every run. Each slice is checked against what it was built to show (the
tracks it carries, the link a hazard needs) before its files are written.

    python3 model/gen_cases.py [--slots N] [--out DIR]
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import seeder_model as model  # noqa: E402

ROWS = model.ROWS
BOUND = 6400


# ----------------------------------------------------------------------
#  Scene of one slice
# ----------------------------------------------------------------------

class Scene:
    """Hits of one slice, the tracks among them and the crowding limit."""

    def __init__(self, rng, pad_window=8, time_window=16, limit=3):
        self.rng = rng
        self.pad_window = pad_window
        self.time_window = time_window
        self.limit = limit
        self.rows = [[] for _ in range(ROWS)]
        self.tracks = []

    def count(self, row):
        return len(self.rows[row])

    def near(self, row, pad):
        if not 0 <= row < ROWS:
            return 0
        return sum(abs(p - pad) <= self.pad_window for p, _ in self.rows[row])

    def crowded(self, row, pad):
        """True when a hit at (row, pad) would put a center over the limit."""
        if self.limit is None:
            return False
        if self.near(row - 1, pad) > self.limit:
            return True
        if self.near(row + 1, pad) > self.limit:
            return True
        for side in (row - 1, row + 1):
            if not 0 <= side < ROWS:
                continue
            for p, _ in self.rows[side]:
                if abs(p - pad) <= self.pad_window:
                    if self.near(row, p) + 1 > self.limit:
                        return True
        return False

    def isolated(self, row, pad, time):
        for side in (row - 1, row + 1):
            if not 0 <= side < ROWS:
                continue
            for p, t in self.rows[side]:
                if (abs(p - pad) <= self.pad_window
                        and abs(t - time) <= self.time_window):
                    return False
        return True

    def separated(self, row, pad, time, distance):
        for side in (row - 1, row, row + 1):
            if not 0 <= side < ROWS:
                continue
            for p, t in self.rows[side]:
                if abs(p - pad) + abs(t - time) < distance:
                    return False
        return True

    def add_track(self, points, separation=12, check=True):
        if points is None:
            return False
        if check and not all(self.separated(row, pad, time, separation)
                             for row, pad, time in points):
            return False

        # crowding counts the track's own hits in the next rows
        for placed, (row, pad, time) in enumerate(points):
            if check and self.crowded(row, pad):
                for undo_row, undo_pad, undo_time in points[:placed]:
                    self.rows[undo_row].remove((undo_pad, undo_time))
                return False
            self.rows[row].append((pad, time))
        self.tracks.append(points)
        return True

    def add_noise(self, row, count, pads=(0, 255), times=(0, 1023),
                  tries=4000):
        placed = 0
        for _ in range(tries):
            if placed == count:
                break
            pad = self.rng.randint(*pads)
            time = self.rng.randint(*times)
            if self.crowded(row, pad) or not self.isolated(row, pad, time):
                continue
            self.rows[row].append((pad, time))
            placed += 1
        return placed == count

    def fill(self, targets, **limits):
        return all(self.add_noise(row, targets[row] - self.count(row),
                                  **limits)
                   for row in range(ROWS))

    def words(self, reserved=False):
        words = []
        for row in range(ROWS):
            for pad, time in sorted(self.rows[row]):
                charge = self.rng.randrange(4096)
                flags = self.rng.randrange(16)
                word = model.encode_hit(row, pad, time, charge, flags)
                if reserved:
                    word |= self.rng.randrange(256)
                words.append(word)
        words[-1] |= 1 << 47
        return words


def line(rows, pad, pad_slope, time, time_slope, curve=0.0):
    """Track points over rows, or None when it leaves the pad or time range."""
    points = []
    for step, row in enumerate(rows):
        p = round(pad + pad_slope * step + curve * step * step)
        t = round(time + time_slope * step)
        if not (0 <= p <= 255 and 0 <= t <= 1023):
            return None
        points.append((row, p, t))
    return points


def random_track(rng, rows, slope=1.5, time_slope=3.0, curve=0.0):
    return line(rows, rng.uniform(0, 255), rng.uniform(-slope, slope),
                rng.uniform(0, 1023), rng.uniform(-time_slope, time_slope),
                rng.uniform(-curve, curve))


# ----------------------------------------------------------------------
#  Checks of a slice
# ----------------------------------------------------------------------

def least_squares(values):
    """Slope per row going up of values given top first, in 1/64 units."""
    n = len(values)
    offsets = [n - 1 - index for index in range(n)]
    mean_offset = sum(offsets) / n
    mean_value = sum(values) / n
    numerator = sum((o - mean_offset) * (v - mean_value)
                    for o, v in zip(offsets, values))
    denominator = sum((o - mean_offset) ** 2 for o in offsets)
    return 64 * numerator / denominator


def run_slice(words, config, slots):
    piece = model.Slice(config.copy(), slots)
    for word in words:
        piece.offer(word)
    piece.finish()
    return piece


def track_seeds(piece, tracks, min_length):
    """Seeds must be exactly one per track of min_length or more."""
    expected = {}
    for points in tracks:
        if len(points) >= min_length:
            row, pad, time = points[-1]
            expected[(row, pad, time)] = points
    found = {}
    for word in piece.seeds:
        seed = model.decode_seed(word)
        key = (seed["row"], seed["x"] + model.centre(seed["row"]),
               seed["time"])
        if key in found:
            return False
        found[key] = seed
    if set(found) != set(expected):
        return False
    for key, points in expected.items():
        seed = found[key]
        if seed["length"] != len(points):
            return False
        top_first = points[::-1]
        positions = [p - model.centre(r) for r, p, _ in top_first]
        times = [t for _, _, t in top_first]
        for fitted, values in ((seed["pad_slope"], positions),
                               (seed["time_slope"], times)):
            ideal = max(-2048, min(2047, least_squares(values)))
            if abs(fitted - ideal) > 1.0:
                raise AssertionError("slope %d against %.2f" % (fitted,
                                                                 ideal))
    return True


def build(rng, make, config, slots, attempts=200):
    """Retry make(rng) until its tracks come out as seeds one for one."""
    for _ in range(attempts):
        scene = make(rng)
        if scene is None:
            continue
        words = scene.words()
        piece = run_slice(words, config, slots)
        if track_seeds(piece, scene.tracks, config.min_length):
            return scene, words
    raise RuntimeError("no clean slice after %d attempts" % attempts)


def address_of(piece, row, pad, time):
    for address in piece.row_addresses(row):
        hit = piece.hit(row, address)
        if hit.pad == pad and hit.time == time:
            return address
    raise KeyError((row, pad, time))


# ----------------------------------------------------------------------
#  Cases
# ----------------------------------------------------------------------

class Case:
    def __init__(self, name, covers, pad_window=8, time_window=16,
                 pass_count=4, min_length=4):
        self.name = name
        self.covers = covers
        self.writes = (pad_window, time_window, pass_count, min_length)
        self.slices = []
        self.notes = []

    def config(self):
        seeder = model.Seeder()
        for index, value in zip((model.REG_PAD_WINDOW, model.REG_TIME_WINDOW,
                                 model.REG_PASS_COUNT, model.REG_MIN_LENGTH),
                                self.writes):
            seeder.write(index, value)
        return seeder.config


def workload(slots):
    case = Case("workload", "32 rows x 32 hits, tracks through all rows, "
                "no hit over its slots")
    config = case.config()
    track_count = 20

    def make(rng):
        scene = Scene(rng)
        scene.nominal = {}
        while len(scene.tracks) < track_count:
            curve = 0.02 * (len(scene.tracks) % 2) * rng.choice((-1, 1))
            shape = (rng.uniform(0, 255), rng.uniform(-1.2, 1.2),
                     rng.uniform(0, 1023), rng.uniform(-3, 3), curve)
            points = line(range(ROWS), *shape)
            if scene.add_track(points):
                scene.nominal[points[-1]] = shape
        if not scene.fill([32] * ROWS):
            return None
        return scene

    scene, words = build(random.Random(101), make, config, slots)

    # fitted slopes against the slopes the tracks were drawn with
    piece = run_slice(words, config, slots)
    worst = 0.0
    for seed in map(model.decode_seed, piece.seeds):
        top = (seed["row"], seed["x"] + model.centre(seed["row"]),
               seed["time"])
        _, pad_slope, _, time_slope, curve = scene.nominal[top]
        worst = max(worst,
                    abs(seed["pad_slope"] - 64 * (pad_slope + 31 * curve - 2)),
                    abs(seed["time_slope"] - 64 * time_slope))
    assert worst <= 2.0, worst
    case.slices.append(words)
    case.notes.append("tracks %d, slopes within %.2f of drawn"
                      % (len(scene.tracks), worst))
    return case


def uneven(slots):
    case = Case("uneven", "rows of 28 and 36 hits, phase flipped every "
                "four rows, no hit over its slots")
    config = case.config()
    targets = [(28, 36)[(row + row // 4) % 2] for row in range(ROWS)]

    def make(rng):
        scene = Scene(rng)
        while len(scene.tracks) < 16:
            scene.add_track(random_track(rng, range(ROWS), slope=1.2,
                                         curve=0.02))
        if not scene.fill(targets):
            return None
        return scene

    scene, words = build(random.Random(202), make, config, slots)
    case.slices.append(words)
    case.notes.append("tracks %d, rows %s" % (len(scene.tracks),
                                              "/".join(map(str,
                                                           targets[:8]))))
    return case


def worstcase(slots):
    case = Case("worstcase", "256 hits in each of rows 28 to 31, 256 "
                "four-hit chains", pad_window=1)
    config = case.config()
    rng = random.Random(303)
    scene = Scene(rng, pad_window=1, limit=None)
    for pad in range(256):
        time = 10 + (pad * 37) % 1004
        slope = rng.randint(-3, 3)
        scene.add_track(line(range(28, 32), pad, 0, time, slope),
                        check=False)
    words = scene.words()
    piece = run_slice(words, config, slots)
    assert track_seeds(piece, scene.tracks, config.min_length)
    assert all(model.decode_seed(w)["pad_slope"] == -128
               for w in piece.seeds)
    case.slices.append(words)
    return case


def sparse(slots):
    case = Case("sparse", "empty and one-hit rows (R4), a 32-row track and "
                "a track topped by a row's last hit (R3)")
    config = case.config()
    rng = random.Random(404)

    # empty rows and one-hit rows
    scene = Scene(rng)
    assert scene.add_track(line(range(2, 7), 150, 2, 400, 3))
    assert scene.add_track(line(range(8, 13), 10, 1, 700, -2))
    assert scene.add_track(line(range(15, 19), 220, 0, 100, 0))
    assert scene.add_track(line(range(23, 32), 120, -3, 900, 5))
    noise = {0: 3, 4: 1, 5: 2, 8: 2, 20: 1, 22: 1, 24: 1, 27: 4}
    for row, count in noise.items():
        assert scene.add_noise(row, count, pads=(0, 140) if row == 5
                               else (30, 255) if row == 8 else (0, 255))
    words = scene.words()
    piece = run_slice(words, config, slots)
    assert track_seeds(piece, scene.tracks, config.min_length)
    counts = piece.row_count
    assert counts[6] == 1 and counts[7] == 0
    row_a = list(piece.row_addresses(5))
    row_c = list(piece.row_addresses(8))
    assert piece.link(5, row_a[-1]).down_valid
    assert (piece.hit(5, row_a[-1]).pad, piece.hit(8, row_c[0]).pad) \
        == (156, 10)
    case.slices.append(words)

    # full and nearly empty rows around a track top
    scene = Scene(rng, limit=None)
    scene.add_track(line(range(ROWS), 40, 1, 200, 2))
    scene.add_track(line(range(12, 21), 214, 2, 500, -3))
    nearly_empty = {19, 21, 22}
    for row in range(ROWS):
        if row == 18:
            assert scene.add_noise(row, 198, times=(700, 1023), tries=20000)
        elif row == 20:
            assert scene.add_noise(row, 38, pads=(0, 200))
        elif row not in nearly_empty and row % 4 != 2:
            assert scene.add_noise(row, rng.randint(0, 3))
    words = scene.words()
    piece = run_slice(words, config, slots)
    assert track_seeds(piece, scene.tracks, config.min_length)
    top = list(piece.row_addresses(20))[-1]
    assert piece.hit(20, top).pad == 230
    assert piece.row_count[18] == 200
    assert [piece.row_count[row] for row in sorted(nearly_empty)] == [2, 1, 1]
    case.slices.append(words)
    return case


def dense(slots):
    case = Case("dense", "a row of 256 hits in one bin (R11), overflow and "
                "order drops, best pairs beyond the first slot group")
    config = case.config()
    rng = random.Random(505)
    scene = Scene(rng, limit=None)

    # tracks through the full bin of row 6
    for index in range(8):
        scene.add_track(line(range(3, 10), 98 + 4 * index - (index % 3 - 1)
                             * 3, index % 3 - 1, 100 + 110 * index,
                             index % 5 - 2), check=False)
    assert scene.add_noise(6, 248, pads=(96, 127), tries=100000)


    # drops: bank 2 is full after row 6, then row and pad order
    scene.rows[19] += [(60, 500), (62, 500)]
    scene.rows[20].append((60, 500))
    scene.rows[21].append((100, 900))
    words = scene.words()
    rows_of = [model.decode_hit(w)["row"] for w in words]
    words.insert(rows_of.index(20) + 1, model.encode_hit(19, 200, 600))
    words.insert(rows_of.index(20), model.encode_hit(19, 30, 600))
    words.insert(rows_of.index(19), model.encode_hit(10, 50, 50))

    piece = run_slice(words, config, slots)
    reasons = [reason for _, reason in piece.drop_log]
    assert reasons == ["overflow", "pad order", "row order"], reasons
    assert piece.row_count[6] == 256 and piece.fill(2) == 256
    assert {piece.hit(6, a).pad >> 5 for a in piece.row_addresses(6)} == {3}
    assert track_seeds(piece, scene.tracks, config.min_length)
    case.slices.append(words)

    # over-slot centers, best pair at (up index, down index)
    scene = Scene(rng, limit=None)
    groups = ((slots, slots), (slots + 1, slots - 1), (slots - 1, slots + 1))
    centres = []
    for number, (up_index, down_index) in enumerate(groups):
        pad = 40 + 80 * number
        time = 300 + 200 * number
        slope = up_index - slots
        scene.add_track(line(range(12, 21), pad - 4 * slope, slope,
                             time - 20, 5), check=False)
        for index in range(2 * slots):
            offset = pad - slots + index
            if index != up_index:
                scene.rows[17].append((offset, time + 15))
            if index != down_index:
                scene.rows[15].append((offset, time - 3))
        centres.append((pad, time, pad - slots + up_index,
                        pad - slots + down_index, up_index, down_index))

    # one-sided centers over their slots, best at index slots + 1
    scene.add_track(line(range(22, 27), 64, -1, 500, 0), check=False)
    scene.add_track(line(range(23, 29), 180, 1, 300, 0), check=False)
    for row, pad, time in ((25, 60, 500), (24, 180, 300)):
        for index in range(2 * slots):
            if index != slots + 1:
                scene.rows[row].append((pad - slots + index, time + 10))
    words = scene.words()
    piece = run_slice(words, config, slots)
    assert track_seeds(piece, scene.tracks, config.min_length)
    for pad, time, up_pad, down_pad, up_index, down_index in centres:
        link = piece.link(16, address_of(piece, 16, pad, time))
        up = address_of(piece, 17, up_pad, time + 5)
        down = address_of(piece, 15, down_pad, time - 5)
        assert (link.up_valid, link.up, link.down_valid, link.down) \
            == (1, up, 1, down)
        first_up = min(piece.row_addresses(17),
                       key=lambda a: abs(piece.hit(17, a).pad - pad + slots)
                       + abs(piece.hit(17, a).time - time) / 1e4)
        first_down = min(piece.row_addresses(15),
                         key=lambda a: abs(piece.hit(15, a).pad - pad + slots)
                         + abs(piece.hit(15, a).time - time) / 1e4)
        assert (up - first_up, down - first_down) == (up_index, down_index)
    link = piece.link(26, address_of(piece, 26, 60, 500))
    assert (link.up_valid, link.down_valid) == (0, 1)
    assert piece.hit(25, link.down).pad == 61
    link = piece.link(23, address_of(piece, 23, 180, 300))
    assert (link.up_valid, link.down_valid) == (1, 0)
    assert piece.hit(24, link.up).pad == 181
    case.slices.append(words)
    case.notes.append("best pairs at group index %s"
                      % ", ".join("(%d,%d)" % g for g in groups))
    return case


def config_min1(slots):
    case = Case("config_min1", "MIN_LENGTH 1 reads 4, PASS_COUNT 0 reads 1, "
                "1,024 unlinked hits give no seed (R5)", pass_count=0,
                min_length=1)
    config = case.config()
    rng = random.Random(606)
    scene = Scene(rng)
    for row in range(ROWS):
        times = (0, 400) if row % 2 else (600, 1023)
        for index in range(32):
            scene.rows[row].append((8 * index + rng.randint(0, 1),
                                    rng.randint(*times)))
    words = scene.words(reserved=True)
    piece = run_slice(words, config, slots)
    assert piece.stored == 1024 and piece.over == 0 and not piece.seeds
    assert max(link.length for bank in piece.links for link in bank) == 1
    case.slices.append(words)
    return case


def config_min40(slots):
    case = Case("config_min40", "MIN_LENGTH 40 reads 32, PASS_COUNT 7 "
                "reads 4, only the 32-hit chain seeds", pass_count=7,
                min_length=40)
    config = case.config()

    def make(rng):
        scene = Scene(rng)
        for rows in (range(32), range(1, 32), range(5, 25), range(10, 18),
                     range(0, 31)):
            while not scene.add_track(random_track(rng, rows, slope=1.0)):
                pass
        for row in range(ROWS):
            if not scene.add_noise(row, rng.randint(2, 6)):
                return None
        return scene

    scene, words = build(random.Random(707), make, config, slots)
    case.slices.append(words)
    return case


def hazard_scene(rng):
    """Covered-flag collisions, forwarding, and crossing short tracks."""
    scene = Scene(rng)

    # three hits of row 6 pointing down at one hit d, kept one varies
    for number, base in enumerate((20, 60, 100)):
        kept = number
        offsets = [(3 * i, 6 * i) for i in range(3)]
        pad = base + offsets[kept][0]
        time = 300 + offsets[kept][1]
        scene.add_track(line(range(2, 10), pad, 0, time, 0), check=False)
        for index, (dp, dt) in enumerate(offsets):
            if index != kept:
                scene.rows[6].append((base + dp, 300 + dt))

    # forwarding across row boundaries in multi-hit rows
    scene.add_track(line(range(12, 22), 128, 0, 600, 1), check=False)
    lower = {14: [20, 60, 100], 16: [20, 60, 100, 250], 18: [20, 100]}
    upper = {15: [150, 190, 230], 17: [150, 200], 19: [5, 160, 210]}
    for row, pads in list(lower.items()) + list(upper.items()):
        for pad in pads:
            scene.rows[row].append((pad, rng.randint(0, 1023) // 2))

    # forwarding along one-hit rows
    scene.add_track(line(range(22, 32), 40, 2, 800, -4), check=False)

    # crossing short tracks beside the collisions
    count = 0
    while count < 14:
        start = rng.randint(0, 7)
        rows = range(start, min(12, start + rng.randint(3, 7)))
        points = line(rows, rng.uniform(150, 250), rng.uniform(-1.5, 1.5),
                      rng.uniform(0, 1023), rng.uniform(-3, 3))
        if points and scene.add_track(points, separation=6):
            count += 1
    for row in range(12):
        scene.add_noise(row, 3, pads=(150, 255))
    return scene


def hazard_checks(piece):
    # collision groups: exactly one of three keeps d
    for number, base in enumerate((20, 60, 100)):
        row6 = [address_of(piece, 6, base + 3 * i, 300 + 6 * i)
                for i in range(3)]
        assert row6[1] == row6[0] + 1 and row6[2] == row6[0] + 2
        downs = {piece.link(6, a).down for a in row6}
        assert len(downs) == 1
        d = downs.pop()
        assert piece.link(5, d).up == row6[number]
        kept = [piece.link(6, a).down_valid for a in row6]
        assert kept == [int(i == number) for i in range(3)]

    # forwarding distances
    def chain_address(row):
        return address_of(piece, row, 128, 600 + row - 12)
    for row, distance in ((15, 1), (17, 2), (19, 2)):
        below = list(piece.row_addresses(row - 1))
        above = list(piece.row_addresses(row))
        walk_below = below.index(chain_address(row - 1))
        walk_above = above.index(chain_address(row))
        assert len(below) - walk_below + walk_above == distance


def hazards(slots, pass_count):
    case = Case("hazards_p%d" % pass_count, "covered-flag collisions, "
                "forwarding at distance 1 and 2, pass count %d "
                "(seeds equal for 1 and 4)" % pass_count, pass_count=pass_count)
    config = case.config()
    rng = random.Random(808)
    while True:
        scene = hazard_scene(rng)
        words = scene.words()
        piece = run_slice(words, config, slots)
        if track_seeds(piece, scene.tracks, config.min_length):
            break
    hazard_checks(piece)

    # pass counts 1 and 4 must give the same seeds and kept links
    other = config.copy()
    other.pass_count = 5 - config.pass_count
    again = run_slice(words, other, slots)
    assert (again.seeds, again.kept) == (piece.seeds, piece.kept)
    found = sum(link.up_valid for bank in piece.links for link in bank)
    case.slices.append(words)
    case.notes.append("up links found %d" % found)
    return case


def edges(slots):
    case = Case("edges", "chains in rows 0 to 3 and 28 to 31 only, "
                "saturated slopes, pad and time extremes", pad_window=64,
                time_window=64)
    config = case.config()
    rng = random.Random(909)
    scene = Scene(rng, pad_window=64, time_window=64, limit=None)
    scene.add_track(line(range(0, 4), 10, 40, 900, -50), check=False)
    scene.add_track(line(range(0, 4), 255, 0, 1023, 0), check=False)
    scene.add_track(line(range(28, 32), 200, 3, 20, 5), check=False)
    scene.add_track(line(range(28, 32), 0, 0, 0, 0), check=False)
    scene.rows[15].append((128, 512))
    words = scene.words(reserved=True)
    piece = run_slice(words, config, slots)
    assert track_seeds(piece, scene.tracks, config.min_length)
    seeds = {(s["row"], s["x"]): s for s in map(model.decode_seed,
                                                piece.seeds)}
    assert (seeds[(3, 130 - 39)]["pad_slope"],
            seeds[(3, 130 - 39)]["time_slope"]) == (2047, -2048)
    assert seeds[(3, 255 - 39)]["pad_slope"] == -128
    assert (seeds[(31, 209 - 95)]["pad_slope"],
            seeds[(31, 209 - 95)]["time_slope"]) == (64, 320)
    assert seeds[(31, -95)]["time"] == 0
    case.slices.append(words)
    return case


def back_to_back(slots):
    case = Case("back_to_back", "three slices, the second without seeds "
                "and ended by a dropped last hit")
    config = case.config()

    def tracks_scene(track_count, noise):
        def make(rng):
            scene = Scene(rng)
            while len(scene.tracks) < track_count:
                start = rng.randint(0, 24)
                stop = min(ROWS, start + rng.randint(4, 20))
                scene.add_track(random_track(rng, range(start, stop)))
            for row in range(ROWS):
                if not scene.add_noise(row, rng.randint(*noise)):
                    return None
            return scene
        return make

    scene, words = build(random.Random(1001), tracks_scene(24, (2, 8)),
                         config, slots)
    case.slices.append(words)

    rng = random.Random(1002)
    scene = Scene(rng)
    for row in range(ROWS):
        assert scene.add_noise(row, rng.randint(3, 9))
    words = scene.words()
    words[-1] &= ~(1 << 47)
    words.append(model.encode_hit(0, 0, 0, last=1))
    piece = run_slice(words, config, slots)
    assert not piece.seeds and piece.dropped == 1
    case.slices.append(words)

    scene, words = build(random.Random(1003), tracks_scene(6, (0, 2)),
                         config, slots)
    case.slices.append(words)
    return case


def rowwait(slots):
    case = Case("rowwait", "rows of very different sizes, row c+3 waits "
                "for the finder (R8), empty rows 7 and 8", pad_window=1)
    config = case.config()
    targets = [20, 120, 150, 2, 2, 70, 30, 0, 0, 20, 50, 2, 2, 10, 10, 100,
               150, 1, 1, 1, 70, 3, 3, 3, 3, 20, 5, 60, 5, 10, 5, 60]
    assert all(sum(targets[b::4]) <= 256 for b in range(4))

    def make(rng):
        scene = Scene(rng, pad_window=1)
        spans = [range(0, 3), range(1, 7), range(2, 7), range(9, 17),
                 range(13, 32), range(9, 13), range(13, 17), range(24, 32),
                 range(25, 32), range(26, 32)]
        for rows in spans:
            for _ in range(100):
                points = random_track(rng, rows, slope=0.4, time_slope=2)
                if scene.add_track(points, separation=20):
                    break
            else:
                return None
        if any(scene.count(row) > targets[row] for row in range(ROWS)):
            return None
        if not scene.fill(targets):
            return None
        return scene

    scene, words = build(random.Random(1101), make, config, slots)
    case.slices.append(words)
    case.notes.append("tracks %d" % len(scene.tracks))
    return case


def tiny(slots):
    case = Case("tiny", "slices shorter than the evolution pipeline at pass "
                "count 4, and row 31 entries left by an earlier slice")
    config = case.config()
    rng = random.Random(1201)

    # one four-row track alone
    scene = Scene(rng)
    scene.add_track(line(range(10, 14), 100, 1, 400, 2), check=False)
    words = scene.words()
    piece = run_slice(words, config, slots)
    assert track_seeds(piece, scene.tracks, config.min_length)
    case.slices.append(words)

    # two adjacent rows of four hits, linked in pairs
    scene = Scene(rng)
    for pad in (30, 90, 150, 210):
        scene.add_track(line(range(7, 9), pad, 1, 500, 3), check=False)
    words = scene.words()
    piece = run_slice(words, config, slots)
    assert not piece.seeds and piece.kept == 4
    case.slices.append(words)

    # row 31 linked, then the same row 31 addresses with no candidates
    scene = Scene(rng)
    for pad in (40, 120, 200):
        scene.add_track(line(range(26, 32), pad, 0, 700, 1), check=False)
    words = scene.words()
    piece = run_slice(words, config, slots)
    assert track_seeds(piece, scene.tracks, config.min_length)
    case.slices.append(words)

    scene = Scene(rng)
    for pad in (40, 120, 200):
        scene.add_track(line(range(24, 30), pad, 0, 700, 1), check=False)
        scene.rows[31].append((pad, 100))
    words = scene.words()
    piece = run_slice(words, config, slots)
    assert track_seeds(piece, scene.tracks, config.min_length)
    case.slices.append(words)
    return case


def sweep_hold(piece):
    """Sweep reads held back by the four-record queue, and its deepest fill.

    A record is pushed two cycles after its read, only with a top, and
    leaves after one start-list write per top.
    """
    highest = max(piece.fill(bank) for bank in range(model.BANKS))
    tops = [sum(1 for bank in range(model.BANKS)
                if address < piece.fill(bank)
                and not piece.links[bank][address].covered
                and piece.links[bank][address].length
                >= piece.config.min_length)
            for address in range(highest)]
    queue = []
    reads = [0, 0]
    address = 0
    held = 0
    deepest = 0
    while address < highest or any(reads) or queue:
        in_flight = len(queue) + sum(1 for r in reads if r)
        issue = address < highest and in_flight < 4
        held += address < highest and not issue
        arrived = reads[1]
        if queue:
            queue[0] -= 1
            if queue[0] == 0:
                queue.pop(0)
        if arrived:
            queue.append(arrived)
        deepest = max(deepest, len(queue))
        reads = [tops[address] if issue else 0, reads[0]]
        address += issue
    return held, deepest


def stacked_tops(slots):
    case = Case("stacked_tops", "180 four-row tracks at random rows, tops "
                "of several banks at one address fill the sweep queue")
    config = case.config()

    def make(rng):
        scene = Scene(rng)
        for _ in range(20000):
            if len(scene.tracks) == 180:
                break
            start = rng.randint(0, 28)
            scene.add_track(random_track(rng, range(start, start + 4),
                                         slope=1.0))
        for row in range(ROWS):
            if not scene.add_noise(row, max(0, rng.randint(22, 30)
                                            - scene.count(row))):
                return None
        return scene

    scene, words = build(random.Random(1507), make, config, slots)
    piece = run_slice(words, config, slots)
    held, deepest = sweep_hold(piece)
    assert held > 0 and deepest == 4, (held, deepest)
    case.slices.append(words)
    case.notes.append("tracks %d, sweep held %d cycles"
                      % (len(scene.tracks), held))
    return case


def counter_fill(slots):
    case = Case("counter_fill", "771 unlinked hits, played 85 times to "
                "bring HIT_COUNT to 0xFFFF before a core reset",
                pad_window=0, time_window=0, pass_count=1)
    config = case.config()
    rng = random.Random(1401)

    # odd rows sit four pads off the even rows, so no hit has a candidate
    scene = Scene(rng, pad_window=0, time_window=0)
    for row in range(ROWS):
        for index in range(24 + (row < 3)):
            scene.rows[row].append((8 * index + 4 * (row % 2),
                                    rng.randint(0, 1023)))
    words = scene.words()
    piece = run_slice(words, config, slots)
    assert piece.stored == 771 and 0xFFFF % piece.stored == 0
    assert piece.over == 0 and piece.kept == 0 and not piece.seeds
    case.slices.append(words)
    case.notes.append("%d plays reach 0x%04X"
                      % (0xFFFF // piece.stored, 0xFFFF))
    return case


def best_pair(piece, row, address, broken=None):
    """Best pair of a center with its slot positions and second differences.

    broken = (leaf, field) takes the field's absolute value of that leaf's
    negative sums as the raw two's complement, as a sign bit lost there would.
    """
    slots = piece.slots
    centre_hit = piece.hit(row, address)
    up_pad, up = piece.candidates(row + 1, centre_hit)
    down_pad, down = piece.candidates(row - 1, centre_hit)
    if not (up and down):
        return None
    best = None
    for u in up:
        upper = piece.hit(row + 1, u)
        for d in down:
            lower = piece.hit(row - 1, d)
            pad_sum = upper.pad - 2 * centre_hit.pad + lower.pad
            time_sum = upper.time - 2 * centre_hit.time + lower.time
            up_index = up_pad.index(u)
            down_index = down_pad.index(d)
            leaf = (up_index % slots, down_index % slots)
            pad_cost = abs(pad_sum)
            time_cost = abs(time_sum)
            if broken is not None and broken[0] == leaf:
                if broken[1] == "pad" and pad_sum < 0:
                    pad_cost = pad_sum & 0x1FF
                if broken[1] == "time" and time_sum < 0:
                    time_cost = time_sum & 0x7FF
            key = (pad_cost + time_cost, u, d)
            if best is None or key < best["key"]:
                best = dict(key=key, up_index=up_index, down_index=down_index,
                            leaf=leaf, pad_sum=pad_sum, time_sum=time_sum,
                            up_over=len(up_pad) > slots,
                            down_over=len(down_pad) > slots,
                            alone=len(up) == 1 and len(down) == 1)
    return best


def crowded_scene(rng, pads, times, counts):
    scene = Scene(rng, limit=None)
    for row in range(ROWS):
        for _ in range(rng.randint(*counts)):
            scene.rows[row].append((rng.randint(*pads), rng.randint(*times)))
    return scene


def crowded(slots):
    case = Case("crowded", "most centers with 2 to 6 candidates a side, best "
                "pairs in every slot pair and over-slot group pair")
    config = case.config()
    rng = random.Random(1301)
    leaves = [(up, down) for up in range(slots) for down in range(slots)]
    fields = ("pad", "time")

    # every leaf decides a link with each sign of each second difference,
    # and a lost sign bit in any leaf moves some link
    for _ in range(200):
        pieces = []
        words = []
        signs = set()
        groups = set()
        moved = {(leaf, field): 0 for leaf in leaves for field in fields}
        for pads in ((70, 104), (150, 184)):
            scene = crowded_scene(rng, pads, (400, 440), (4, 10))
            words.append(scene.words())
            piece = run_slice(words[-1], config, slots)
            pieces.append(piece)
            centres = [(row, address) for row in range(1, ROWS - 1)
                       for address in piece.row_addresses(row)]
            chosen = {}
            for row, address in centres:
                best = best_pair(piece, row, address)
                if best is None:
                    continue
                chosen[(row, address)] = best["key"][1:]
                if not best["alone"]:
                    signs.add((best["leaf"], "pad", best["pad_sum"] < 0))
                    signs.add((best["leaf"], "time", best["time_sum"] < 0))
                if best["up_over"] or best["down_over"]:
                    groups.add((best["up_over"], best["down_over"],
                                best["up_index"] // slots,
                                best["down_index"] // slots))
            for leaf in leaves:
                for field in fields:
                    for spot, pair in chosen.items():
                        other = best_pair(piece, *spot, broken=(leaf, field))
                        moved[(leaf, field)] += other["key"][1:] != pair
        wanted_signs = {(leaf, field, negative) for leaf in leaves
                        for field in fields for negative in (False, True)}
        wanted_groups = {(True, False, 0, 0), (True, False, 1, 0),
                         (False, True, 0, 0), (False, True, 0, 1)}
        wanted_groups |= {(True, True, up, down) for up in (0, 1)
                          for down in (0, 1)}
        if (signs >= wanted_signs and groups >= wanted_groups
                and all(moved.values())
                and all(piece.seeds for piece in pieces)):
            break
    else:
        raise RuntimeError("no crowded slices with full leaf coverage")
    case.slices.extend(words)
    case.notes.append("leaf moves %d..%d" % (min(moved.values()),
                                             max(moved.values())))
    return case


CASES = (workload, uneven, worstcase, sparse, dense, config_min1,
         config_min40, lambda slots: hazards(slots, 1),
         lambda slots: hazards(slots, 4), edges, back_to_back, rowwait,
         tiny, crowded, stacked_tops, counter_fill)


# ----------------------------------------------------------------------
#  Files
# ----------------------------------------------------------------------

def write_hex(path, words, digits):
    with open(path, "w") as handle:
        handle.write(model.HEADER + "\n")
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def emit(case, slots, directory):
    words = [word for piece in case.slices for word in piece]
    writes = list(zip((model.REG_PAD_WINDOW, model.REG_TIME_WINDOW,
                       model.REG_PASS_COUNT, model.REG_MIN_LENGTH),
                      case.writes))
    seeder = model.run_case(words, writes, slots)
    assert len(seeder.slices) == len(case.slices)
    bounded = all(piece.over == 0 and piece.stored <= 1024
                  for piece in seeder.slices)
    meta = list(case.writes) + [
        len(words), len(seeder.slices), len(seeder.seeds),
        seeder.read(model.REG_HIT_COUNT), seeder.read(model.REG_DROP_COUNT),
        seeder.read(model.REG_OVER_COUNT), seeder.read(model.REG_LINK_COUNT),
        seeder.read(model.REG_SEED_COUNT), seeder.read(model.REG_SLICE_COUNT),
        BOUND if bounded else 0, seeder.read(model.REG_PASS_COUNT),
        seeder.read(model.REG_MIN_LENGTH)]
    assert len(words) <= 8192 and len(seeder.seeds) <= 2048

    stem = os.path.join(directory, case.name)
    write_hex(stem + ".hits.hex", words, 12)
    write_hex(stem + ".seeds.hex", seeder.seeds, 16)
    write_hex(stem + ".meta.hex", meta, 8)
    return dict(zip(model.META_FIELDS, meta))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slots", type=int, default=3, choices=(3, 4, 5))
    parser.add_argument("--out", default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    columns = ("hit_words", "slices", "seeds", "hit_count", "drop_count",
               "over_count", "link_count", "slice_count", "cycle_bound",
               "pass_count_read", "min_length_read")
    print("%-14s %s" % ("case", " ".join("%6s" % c.split("_")[0][:6]
                                         for c in columns)))
    covers = []
    for make in CASES:
        case = make(arguments.slots)
        meta = emit(case, arguments.slots, arguments.out)
        print("%-14s %s  %s" % (case.name, " ".join("%6d" % meta[c]
                                                    for c in columns),
                                "; ".join(case.notes)))
        covers.append("%-14s %s" % (case.name, case.covers))
    print("\n" + "\n".join(covers))
    return 0


if __name__ == "__main__":
    sys.exit(main())
