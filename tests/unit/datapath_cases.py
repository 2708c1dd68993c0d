#!/usr/bin/env python3
"""Stimulus and expected samples of the datapath unit test, from the reference model."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))
import ovf_model as model  # noqa: E402

WIDTH = model.WIDTH
SCALE = 2**16
H0 = 32000
HEAD = 21
READ_STAGE = 14
# cycles around a copy while idle in which no shadow write is placed and
# cfg_pending is not checked, because its cycle is window control's choice
WRITE_MARGIN = 4


# Coefficient sets

def fits(value, bits):
    return -2**(bits - 1) <= value < 2**(bits - 1)


def random_set(rng, lo, hi):
    """A projective set that maps most pixels into the window, with a few off its edges."""
    w0 = rng.uniform(1.15, 1.6)
    w_x = rng.choice([-3, -2, -1, 1, 2, 3])
    w_y = rng.choice([-40, -20, 20, 40])
    w_h = rng.choice([-1, 1])
    w_row = [w_x, w_y, w_h, round(SCALE * w0) - 128 * w_x - w_h * H0]

    # u from about -2 to 258 across the row, so both ends leave the footprint now and then
    u_start = rng.uniform(-2.0, 4.0)
    u_slope = rng.uniform(0.975, 0.995)
    u_row_step = rng.uniform(-0.8, 0.8)
    u_h = rng.uniform(-0.004, 0.004)
    v_start = rng.uniform(4.0, 9.0)
    v_slope = rng.uniform(-0.012, 0.012)
    v_row_step = rng.uniform(-0.5, 0.5)
    v_h = rng.uniform(-0.0004, 0.0004)

    def row(centre, start, slope_x, slope_y, slope_h):
        terms = (slope_x, slope_y, slope_h, start - slope_h * H0 - centre)
        return [round(centre * w + SCALE * w0 * t) for w, t in zip(w_row, terms)]

    matrix = [row(128, u_start, u_slope, u_row_step, u_h),
              row(7, v_start, v_slope, v_row_step, v_h),
              w_row]
    for values in matrix:
        for col, value in enumerate(values):
            assert fits(value, model.COEF_WIDTHS[col]), (col, value)
    return model.CoefSet(matrix, lo, hi)


def differing_sets(rng, old, spans):
    """New sets that differ from the old ones in every coefficient and span."""
    while True:
        new = [random_set(rng, lo, hi) for lo, hi in spans]
        if all(a.m[i][k] != b.m[i][k] for a, b in zip(old, new) for i in range(3) for k in range(4)) \
                and all((a.lo, a.hi) != (b.lo, b.hi) for a, b in zip(old, new)):
            return new


# Timeline

class Cycle:
    __slots__ = ("valid", "first", "last", "pend", "x", "y", "h", "write", "read", "addr",
                 "wdata", "commit", "pending_check", "sequence", "rdata", "pending")

    def __init__(self, rng, sequence):
        self.valid = self.first = self.last = self.pend = 0
        # the feed registers carry the last column, row and height while nothing is fed
        self.x = rng.getrandbits(8)
        self.y = rng.getrandbits(12)
        self.h = rng.getrandbits(16)
        self.write = self.read = self.commit = self.pending_check = self.pending = 0
        self.addr = self.wdata = self.rdata = 0
        self.sequence = sequence

    def word(self):
        fields = ((self.valid, 1), (self.first, 1), (self.last, 1), (self.pend, 1),
                  (self.x, 8), (self.y, 12), (self.h, 16), (self.write, 1), (self.read, 1),
                  (self.addr, 6), (self.wdata, 32), (self.commit, 1), (self.pending_check, 1),
                  (self.sequence, 6), (self.rdata, 32), (self.pending, 1))
        value = 0
        shift = 0
        for field, bits in fields:
            assert 0 <= field < 2**bits
            value |= field << shift
            shift += bits
        return value


class Timeline:
    def __init__(self, rng):
        self.rng = rng
        self.cycles = []
        self.sequence = 0
        self.strips = []

    def idle(self, count, pend=False):
        for _ in range(count):
            cycle = Cycle(self.rng, self.sequence)
            cycle.pend = int(pend)
            self.cycles.append(cycle)

    def write_sets(self, sets):
        for j, coef_set in enumerate(sets):
            for register in range(13):
                cycle = Cycle(self.rng, self.sequence)
                cycle.write = 1
                cycle.addr = j << 4 | register
                cycle.wdata = model.coef_register_value(coef_set, register)
                self.cycles.append(cycle)

    def read_sets(self, count):
        for j in range(count):
            for register in range(13):
                cycle = Cycle(self.rng, self.sequence)
                cycle.read = 1
                cycle.addr = j << 4 | register
                self.cycles.append(cycle)
        self.idle(1)

    def commit_at(self, index):
        self.cycles[index].commit = 1

    def strip(self, rows, heights, pend=16, gaps=0, row_gaps=None, stop=None):
        """A strip after pend cycles of pix_pend; returns the cycle of its first pixel.

        gaps is the chance of an idle cycle before each pixel inside a row, row_gaps the
        idle cycles before each row after the first, and stop the (x, y) before which an
        abandoned strip stops feeding.
        """
        self.idle(pend, pend=True)
        first_index = len(self.cycles)
        fed = []
        for y in range(rows):
            if y and row_gaps:
                self.idle(row_gaps[(y - 1) % len(row_gaps)])
            for x in range(WIDTH):
                if stop == (x, y):
                    self.strips.append((first_index, fed))
                    return first_index
                if x and gaps and self.rng.random() < gaps:
                    self.idle(self.rng.randint(1, 3))
                cycle = Cycle(self.rng, self.sequence)
                cycle.valid = 1
                cycle.x, cycle.y, cycle.h = x, y, heights[y][x]
                cycle.first = int((x, y) == (0, 0))
                cycle.pend = cycle.first
                cycle.last = int((x, y) == (WIDTH - 1, rows - 1))
                fed.append(len(self.cycles))
                self.cycles.append(cycle)
        self.strips.append((first_index, fed))
        return first_index


def heights_for(rng, rows):
    heights = [[H0 + rng.randint(-3000, 3000) for _ in range(WIDTH)] for _ in range(rows)]
    # extremes put W, U8 or the footprint out of range for a few pixels
    for _ in range(6):
        heights[rng.randrange(rows)][rng.randrange(WIDTH)] = rng.choice([0, 65535])
    return heights


# Sequences

def spans_for(sets, variant):
    if sets == 1:
        return [[(0, 255)], [(3, 250)], [(0, 240)], [(12, 255)], [(1, 254)], [(0, 253)], [(5, 255)],
                [(0, 255)]][variant]
    return [
        [(0, 255), (0, 255), (0, 255)],
        # boundaries inside the row, and 251 to 255 outside every span
        [(0, 99), (100, 199), (200, 250)],
        # overlaps, where the lowest set wins
        [(50, 120), (0, 200), (100, 255)],
        # an empty span and a gap at 60 to 69
        [(0, 59), (255, 0), (70, 255)],
        [(10, 127), (128, 255), (0, 9)],
        [(0, 80), (81, 81), (82, 255)],
        [(128, 255), (0, 127), (0, 255)],
        [(0, 199), (200, 229), (230, 255)],
    ][variant]


def build(sets, seed):
    rng = random.Random(seed)
    line = Timeline(rng)
    generations = []

    def new_sets(old):
        variant = len(generations)
        spans = spans_for(sets, variant)
        if old is None:
            result = [random_set(rng, lo, hi) for lo, hi in spans]
        else:
            result = differing_sets(rng, old, spans)
        generations.append(result)
        return result

    # 0: sets A copied while idle after reset, a strip of two rows
    line.idle(6)
    set_a = new_sets(None)
    line.write_sets(set_a)
    line.read_sets(sets)
    line.commit_at(len(line.cycles) - 1)
    line.idle(24)
    line.strip(2, heights_for(rng, 2), row_gaps=[32])
    line.idle(48)

    # 1: sets B, commit one cycle before the first pixel, four rows at full rate
    line.sequence = 1
    set_b = new_sets(set_a)
    line.write_sets(set_b)
    line.read_sets(sets)
    line.idle(8)
    first = line.strip(4, heights_for(rng, 4))
    line.commit_at(first - 1)
    line.idle(48)

    # 2 and 3: sets C copied while idle, then D written without a commit, which the
    # strip must not see
    line.sequence = 2
    set_c = new_sets(set_b)
    line.write_sets(set_c)
    line.idle(1)
    line.commit_at(len(line.cycles) - 1)
    line.idle(6)
    set_d = new_sets(set_c)
    line.write_sets(set_d)
    line.read_sets(sets)
    line.strip(3, heights_for(rng, 3), row_gaps=[32])
    line.idle(48)

    # 3: commit of D in the cycle of the first pixel, too late for that strip
    line.sequence = 3
    first = line.strip(2, heights_for(rng, 2), row_gaps=[32])
    line.commit_at(first)
    line.idle(48)

    # 4: a strip with D and row gaps of 1, 5 and 32 cycles, abandoned inside its fourth
    # row. E is written and committed while it runs, so the copy waits for the abandon.
    line.sequence = 4
    first = line.strip(5, heights_for(rng, 5), row_gaps=[1, 5, 32], stop=(130, 3))
    set_e = new_sets(set_d)
    write_cycles(line, set_e, first + 300)
    line.commit_at(first + 300 + 13 * sets + 20)
    # the next strip is pending from the cycle after the last fed pixel
    line.idle(40, pend=True)
    line.strip(3, heights_for(rng, 3), pend=1, row_gaps=[32])

    # 5: a strip three cycles after the last one, so the pipeline still holds it when F
    # is committed one cycle before the first pixel, and a second commit in the cycle of
    # the copy, which must stay pending through the strip
    line.sequence = 5
    previous_first = line.strips[-1][0]
    set_f = new_sets(set_e)
    write_cycles(line, set_f, previous_first + 100)
    line.idle(2)
    first = line.strip(2, heights_for(rng, 2), pend=1, row_gaps=[0])
    line.commit_at(first - 1)
    line.commit_at(first)
    line.idle(48)

    # 6: G with gaps inside the rows, which the top feeds only from a source that breaks
    # the row rule
    line.sequence = 6
    set_g = new_sets(set_f)
    line.write_sets(set_g)
    line.idle(1)
    line.commit_at(len(line.cycles) - 1)
    line.idle(24)
    line.strip(3, heights_for(rng, 3), gaps=0.2, row_gaps=[7])
    line.idle(40)
    return line, generations


def write_cycles(line, sets, index):
    """Writes of the sets placed over existing cycles from index on, one per cycle."""
    placed = []
    for j, coef_set in enumerate(sets):
        for register in range(13):
            cycle = line.cycles[index + len(placed)]
            assert cycle.write == 0 and cycle.read == 0 and cycle.commit == 0
            cycle.write = 1
            cycle.addr = j << 4 | register
            cycle.wdata = model.coef_register_value(coef_set, register)
            placed.append(cycle)
    return placed


# Expected values

def strip_extents(line):
    """Cycles in which a strip is in progress: first pixel to the last fed pixel's bank read."""
    busy = [False] * len(line.cycles)
    for first, fed in line.strips:
        end = fed[-1] + READ_STAGE if fed else first
        for index in range(first, min(end + 1, len(busy))):
            busy[index] = True
    return busy


def evaluate(line, sets, window):
    model.COEF_SETS = sets
    registers = model.RegisterFile()
    busy = strip_extents(line)
    active = [model.CoefSet() for _ in range(sets)]
    pending = False
    last_copy = -WRITE_MARGIN - 1
    idle_copies = []
    samples = []
    for index, cycle in enumerate(line.cycles):
        cycle.pending = int(pending)
        # a copy at this edge takes the shadow as it was before the edge
        copy = pending and (cycle.valid and cycle.first or not busy[index])
        if cycle.read:
            j, register = divmod(cycle.addr, 16)
            # the shadow holds signed fields, so this is the sign-extended read
            cycle.rdata = model.coef_register_value(registers.shadow[0][j], register)
        if cycle.write:
            assert not pending and index - last_copy > WRITE_MARGIN, f"write at cycle {index} races a commit"
            registers.write(model.addr_coef(0, cycle.addr >> 4, cycle.addr & 15), cycle.wdata)
        if copy:
            if not (cycle.valid and cycle.first):
                idle_copies.append(index)
            cameras = registers.strip_start()
            active = cameras[0].sets
            pending = False
            last_copy = index
        if cycle.commit:
            registers.write(model.ADDR_COMMIT, 1)
            pending = True
        if cycle.valid:
            sample = model.partition_sample(active, cycle.x, cycle.y, cycle.h, window)
            samples.append((index, cycle, sample))
    assert not pending, "a commit is still pending at the end"
    for index, cycle in enumerate(line.cycles):
        cycle.pending_check = int(all(abs(index - copy) > WRITE_MARGIN for copy in idle_copies))
    return samples


def expected_word(cycle, sample):
    u6 = (sample.u0 << 6 | sample.fu) & 0x1FFFF
    v6 = (sample.v0 << 6 | sample.fv) & 0x1FFFF
    p13_ok = int(sample.span_ok and sample.w_ok and sample.uv_ok)
    fields = ((int(sample.ok), 1), (sample.value, 16), (p13_ok, 1), (u6, 17), (v6, 17),
              (sample.coef_set, 2), (int(sample.span_ok), 1), (cycle.x, 8), (cycle.y, 12),
              (cycle.sequence, 6), (cycle.last, 1))
    value = 0
    shift = 0
    for field, bits in fields:
        assert 0 <= field < 2**bits
        value |= field << shift
        shift += bits
    return value


def coverage(samples, sets):
    """Fails on a stimulus too weak to show the faults it is meant for."""
    total = len(samples)
    good = sum(s.ok for _, _, s in samples)
    if good < 0.6 * total or good == total:
        raise SystemExit(f"coverage: {good} of {total} samples valid, want 60% and some invalid")
    for j in range(sets):
        if not any(s.ok and s.coef_set == j for _, _, s in samples):
            raise SystemExit(f"coverage: no valid sample of set {j}")
    if not any(not s.span_ok for _, _, s in samples):
        raise SystemExit("coverage: no pixel outside every span")
    for sequence in range(7):
        if not any(c.sequence == sequence and s.ok for _, c, s in samples):
            raise SystemExit(f"coverage: no valid sample in sequence {sequence}")
    return good


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sets", type=int, choices=(1, 2, 3), default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed * 7919 + args.sets)
    banks = model.WindowBanks()
    image = [[rng.getrandbits(16) for _ in range(WIDTH)] for _ in range(model.SLOTS)]
    for v, row in enumerate(image):
        banks.write_row(HEAD + v, row)

    def window(v, u):
        return image[v][u]

    line, generations = build(args.sets, args.seed)
    samples = evaluate(line, args.sets, window)
    good = coverage(samples, args.sets)

    # the banks must give what the window stands for
    for _, _, s in samples:
        if s.ok:
            expect = (image[s.v0][s.u0], image[s.v0][s.u0 + 1], image[s.v0 + 1][s.u0],
                      image[s.v0 + 1][s.u0 + 1])
            assert banks.read_footprint(HEAD, s.v0, s.u0) == expect

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "stim.hex").write_text("".join(f"{c.word():032x}\n" for c in line.cycles))
    (args.out / "expect.hex").write_text(
        "".join(f"{expected_word(c, s):024x}\n" for _, c, s in samples))
    for name in model.BANK_NAMES:
        (args.out / f"{name}.hex").write_text("".join(f"{w:08x}\n" for w in banks.banks[name]))
    (args.out / "meta.hex").write_text(
        f"{len(line.cycles):08x}\n{len(samples):08x}\n{args.sets:08x}\n{HEAD:08x}\n")
    print(f"datapath cases: COEF_SETS = {args.sets}, {len(line.cycles)} cycles, "
          f"{len(samples)} pixels, {good} valid samples, {len(generations)} coefficient generations")


if __name__ == "__main__":
    main()
