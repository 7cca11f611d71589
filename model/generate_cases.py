import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from trencher_model import (  # noqa: E402
    BASE,
    CLEARED,
    GEOMETRIES,
    SPACED_PARTS,
    Beat,
    Registers,
    blend,
    expected_files,
    is_opaque,
    composite,
    pack,
    parse_stream,
    render,
    warp_source,
    write_hex,
)

TESTS_FOLDER = Path(__file__).resolve().parent.parent / "tests"


@dataclass
class Run:
    row: int
    first: int
    last: int
    values: dict = field(default_factory=dict)
    keep: dict = field(default_factory=dict)
    stop_after: int = None


@dataclass
class Slice:
    shift: int
    weight_x: int
    weight_y: int
    runs: list = field(default_factory=list)
    end_bit: int = None


@dataclass
class FrameSpec:
    registers: Registers
    scanlines: list
    table: list = None


@dataclass
class Case:
    name: str
    frames: list
    noise: bool = False
    after: "Case" = None
    spaced: "Case" = None


def registers(threshold=0xFF, base=0, stride=0, width=0, x0=0, u0=0, ux=0x100, uy=0, fv=0):
    return Registers(threshold, base, stride, width, x0, u0, ux, uy, fv)


def values(rng, first, last, low=1, high=255):
    return {column: rng.randint(low, high) for column in range(first, last + 1)}


def dense(rng, row, first, last, low=1, high=255):
    return Run(row, first, last, values(rng, first, last, low, high))


def single(row, column, value):
    return Run(row, column, column, {column: value})


def make_table(rng, low=16, slope=2, ceiling=96, entry0=None):
    table = []
    for index in range(256):
        alpha = 0 if index < low else min(ceiling, (index - low) * slope)
        red = min(255, index + rng.randrange(32))
        green = (index * 3 + rng.randrange(16)) & 0xFF
        blue = 255 - index
        table.append(pack([alpha, red, green, blue]))
    if entry0 is not None:
        table[0] = entry0
    return table


def view(left, right, width, rng, rows):
    steps = max(1, width - 1)
    ux = ((right - left) * 256) // steps
    u0 = left * 256 + rng.randrange(256)
    uy = rng.randrange(-96, 97) if rows > 1 else 0
    return u0, ux, uy


# stream encoding

class StreamWriter:
    def __init__(self, rng, noise, geometry):
        self.rng = rng
        self.noise = noise
        self.geometry = geometry
        self.beats = []

    def reserved(self, low_bit):
        if self.noise:
            return self.rng.getrandbits(64 - low_bit) << low_bit
        return 0

    def side_keep(self):
        return self.rng.getrandbits(8) if self.noise else 0xFF

    def side_user(self):
        return self.rng.getrandbits(2) if self.noise else 0

    def frame(self, index, spec):
        scanlines = spec.scanlines
        for line_index, scanline in enumerate(scanlines):
            for slice_index, row_pair in enumerate(scanline):
                first = line_index == 0 and slice_index == 0
                last = line_index == len(scanlines) - 1 and slice_index == len(scanline) - 1
                end = slice_index == len(scanline) - 1
                if row_pair.end_bit is not None:
                    end = bool(row_pair.end_bit)
                self.row_pair(index, row_pair, first, last, end)

    def row_pair(self, frame, row_pair, first, last, end):
        packet = []
        geometry = self.geometry
        header = (geometry.header(row_pair.shift, row_pair.weight_x, row_pair.weight_y, end)
                  | self.reserved(geometry.header_reserved))
        packet.append(Beat(header, self.side_keep(), 0, int(first) | (int(last) << 1), frame))

        for run in row_pair.runs:
            descriptor = (geometry.descriptor(run.first, run.last, run.row)
                          | self.reserved(geometry.descriptor_reserved))
            packet.append(Beat(descriptor, self.side_keep(), 0, self.side_user(), frame))
            if run.last < run.first:
                continue
            for count, group in enumerate(range(run.first >> 3, (run.last >> 3) + 1)):
                if count == run.stop_after:
                    break
                data = 0
                for byte in range(8):
                    column = 8 * group + byte
                    value = run.values.get(column, self.rng.getrandbits(8))
                    data |= value << (8 * byte)
                keep = run.keep.get(group, 0xFF)
                packet.append(Beat(data, keep, 0, self.side_user(), frame))
            if run.stop_after is not None:
                break

        packet[-1].last = 1
        self.beats.extend(packet)


def encode(case, seed, geometry):
    writer = StreamWriter(random.Random(seed), case.noise, geometry)
    for index, spec in enumerate(case.frames):
        writer.frame(index, spec)
    return writer.beats


# scenario checks

# Every stored voxel must land wholly inside the scanline. Row pairs at either end of the shift
# range are left out, because edges stores voxels beyond the scanline there on purpose.
def check_positions(beats, geometry):
    frames, _ = parse_stream(beats, geometry)
    for frame in frames:
        for scanline in frame.scanlines:
            for row_pair in scanline:
                if row_pair.shift in (-geometry.pixels, geometry.pixels - 1):
                    continue
                for row in row_pair.voxels:
                    for column in row:
                        pixel = column + row_pair.shift
                        assert 1 <= pixel < geometry.pixels, \
                            f"voxel {column} at shift {row_pair.shift}"


def parsed_scanlines(case, geometry):
    frames, _ = parse_stream(encode(case, 0, geometry), geometry)
    return [scanline for frame in frames for scanline in frame.scanlines]


# tests

def workload(geometry):
    rng = random.Random(101)
    table = make_table(rng, low=24, slope=1, ceiling=56)
    scale = geometry.columns // BASE.columns
    last_column = geometry.columns - 1

    # wider levels move each frame further along the scanline
    climb = 96 * (scale - 1)

    frames = []
    for index in range(5):
        width = 64
        lines = 6
        start = rng.randrange(8 * scale, 40 * scale) + climb * index
        step = rng.choice((3, 5, -3)) * scale
        scanlines = []
        for _ in range(lines):
            scanline = []
            for slice_index in range(4):
                shift = start + step * slice_index
                if step < 0:
                    shift += 24 * scale
                run_start = rng.randrange(0, 120 * scale)
                runs = [dense(rng, 0, 0, last_column, 20, 220)]
                run_last = run_start + rng.randrange(96 * scale, 136 * scale)
                runs.append(dense(rng, 1, run_start, run_last, 20, 220))
                scanline.append(Slice(shift, rng.randrange(16), rng.randrange(16), runs))
            scanlines.append(scanline)
        u0, ux, uy = view(start - 2, start + geometry.columns + 44, width, rng, lines)
        frames.append(FrameSpec(
            registers(0xF0, 0x8000_0000 + index * 0x1_0000, 0x400, width, 4 * index,
                      u0, ux, uy, rng.randrange(16)),
            scanlines,
            table if index == 0 else None))
    return Case("workload", frames)


def dense_sparse(geometry):
    rng = random.Random(202)
    table = make_table(rng, low=8, slope=3, ceiling=120)
    last_column = geometry.columns - 1

    def sparse_slice(shift):
        runs = []
        for _ in range(rng.randrange(1, 4)):
            first = rng.randrange(0, geometry.columns - 6)
            runs.append(dense(rng, rng.randrange(2), first, first + rng.randrange(4)))
        return Slice(shift, rng.randrange(16), rng.randrange(16), runs)

    def dense_slice(shift):
        runs = [dense(rng, 0, 0, last_column), dense(rng, 1, 0, last_column)]
        return Slice(shift, rng.randrange(16), rng.randrange(16), runs)

    def empty_slice(shift):
        return Slice(shift, rng.randrange(16), rng.randrange(16), [])

    special = sparse_slice(40)
    special.runs.append(Run(1, 30, 12))
    special.runs.append(Run(0, 64, 87, values(rng, 64, 87), keep={9: 0x00, 10: 0x5A}))

    truncated = sparse_slice(41)
    truncated.runs.append(Run(0, 120, 180, values(rng, 120, 180), stop_after=3))

    lone_descriptor = empty_slice(42)
    lone_descriptor.runs.append(Run(1, 200, 230, values(rng, 200, 230), stop_after=0))

    scanlines = [
        [dense_slice(20), sparse_slice(22), empty_slice(24), dense_slice(26)],
        [sparse_slice(30), sparse_slice(31), sparse_slice(32), sparse_slice(33)],
        [empty_slice(10), empty_slice(11), empty_slice(12)],
        [special, dense_slice(44), truncated, lone_descriptor],
        [dense_slice(50), dense_slice(52), sparse_slice(54), empty_slice(56)],
        [sparse_slice(60), dense_slice(62)],
    ]
    width = 32
    u0, ux, uy = view(8, geometry.columns + 64, width, rng, len(scanlines))
    frame = FrameSpec(
        registers(0xE0, 0x8100_0000, 0x200, width, 0, u0, ux, uy, 7),
        scanlines, table)
    return Case("dense_sparse", [frame], noise=True)


def scanline_boundary(geometry):
    rng = random.Random(303)
    table = make_table(rng, low=16, slope=1, ceiling=40)
    hot = 60
    for index in range(hot - 8, hot + 8):
        table[index] = pack([128, 200, 40 + index, 90])

    # The base keeps the live pair in mid-scanline. Wider levels put it on the scanline's last
    # pair, reached from the row's last column.
    if geometry == BASE:
        pixel, first_shift = 180, 61
    else:
        pixel, first_shift = geometry.pixels - 2, geometry.pixels - geometry.columns
    value = 2 * hot
    last_column = geometry.columns - 1

    def tiny(shift):
        column = pixel - shift + 1
        runs = [single(0, column, value), single(1, column, value)]
        return Slice(shift, 8, rng.randrange(16), runs)

    def heavy(shift):
        gap_first = pixel - shift - 1
        gap_last = pixel - shift + 2
        runs = [dense(rng, 0, 0, gap_first - 1, 20, 100)]
        end = min(last_column, geometry.pixels - 1 - shift)
        if gap_last < end:
            runs.append(dense(rng, 0, gap_last + 1, end, 20, 100))
        return Slice(shift, rng.randrange(16), rng.randrange(16), runs)

    shifts = [first_shift + offset for offset in range(0, 12, 2)]
    scanlines = []
    for _ in range(6):
        scanlines.append([tiny(shifts[0]), tiny(shifts[1]), heavy(shifts[2]), heavy(shifts[3]),
                          heavy(shifts[4]), tiny(shifts[5])])
    width = 32
    u0, ux, uy = view(pixel - 20, pixel + 44, width, rng, len(scanlines))
    frame = FrameSpec(
        registers(0xD0, 0x8200_0000, 0x100, width, 2, u0, ux, uy, 5),
        scanlines, table)
    case = Case("scanline_boundary", [frame])

    for scanline in parsed_scanlines(case, geometry):
        for row_pair in scanline[:2] + scanline[-1:]:
            assert row_pair.live_pixels() == [pixel, pixel + 1]
        states = [composite(scanline[:count], table, 0xD0, geometry)[0][pixel]
                  for count in range(len(scanline) + 1)]
        assert not is_opaque(states[-2], 0xD0)
        assert is_opaque(states[-1], 0xD0)
    case.spaced = opaque_skipping(geometry)
    return case


def opaque_census(scanline, table, threshold, geometry):
    census = {"skipped": 0, "single": 0, "mixed": 0}
    words = [CLEARED] * geometry.pixels
    for row_pair in scanline:
        samples = row_pair.samples()
        for pair in sorted({pixel >> 1 for pixel in samples}):
            covered = [is_opaque(words[p], threshold) for p in (2 * pair, 2 * pair + 1) if p in samples]
            if all(covered):
                census["skipped"] += 1
                census["single"] += len(covered) == 1
            elif any(covered):
                census["mixed"] += 1
        for pixel, sample in samples.items():
            words[pixel] = blend(words[pixel], table[sample], threshold)
    return census


# The testbench sends these row pairs far apart, so that every opaque report of a row pair is in
# the mask before the next one is built and the lane samples are exact. Wider levels move the
# part into the scanline's upper half, with the same row pairs, and add a scanline over each half
# of the mask.
def opaque_skipping(geometry):
    rng = random.Random(313)
    table = make_table(rng, low=40, slope=8, ceiling=240)
    threshold = 0xC0
    offset = geometry.pixels - BASE.pixels

    def band(shift, first, last, low, high):
        runs = [dense(rng, 0, first, last, low, high), dense(rng, 1, first + 8, last - 8, low, high)]
        return Slice(shift, rng.randrange(16), rng.randrange(16), runs)

    def isolated(shift, count, first, last):
        runs = [single(rng.randrange(2), column, rng.randrange(30, 120))
                for column in sorted(rng.sample(range(first, last), count))]
        return Slice(shift, rng.randrange(16), rng.randrange(16), runs)

    scanlines = []
    for start in (90 + offset, 140 + offset):
        scanlines.append([
            band(start, 0, 120, 20, 90),
            band(start, 10, 130, 30, 110),
            isolated(start + 1, 40, 0, 140),
            isolated(start - 3, 40, 0, 140),
            band(start + 2, 0, 200, 30, 80),
        ])
    width = 32
    u0, ux, uy = view(90 + offset, 330 + offset, width, rng, len(scanlines))
    # Each half's opaque seed is a pair that the other half issues, pair 255 low and 256 high.
    # The high half's clear seeds 296, 336 and 384 issue on the cycles after 256, so a blend
    # forwarded by mistake from three cycles back to 384, one bit 7 away, makes it opaque.
    if geometry != BASE:
        high = geometry.pixels - geometry.columns
        scanlines.append(mask_sweep(rng, geometry, 2, 15, [(509, 255)]))
        scanlines.append(mask_sweep(rng, geometry, high, 0, [(1, 255), (81, 20), (161, 20), (257, 20)]))
    frame = FrameSpec(registers(threshold, 0x8300_0000, 0x100, width, 1, u0, ux, uy, 9), scanlines, table)
    case = Case("scanline_boundary", [frame])

    census = {"skipped": 0, "single": 0, "mixed": 0}
    for scanline in parsed_scanlines(case, geometry):
        for key, count in opaque_census(scanline, table, threshold, geometry).items():
            census[key] += count
    assert census["skipped"] >= 100 and census["single"] >= 10 and census["mixed"] >= 10, census

    if geometry != BASE:
        skipped, issued = set(), set()
        for scanline in parsed_scanlines(case, geometry):
            seen = mask_coverage(scanline, table, threshold, geometry)
            skipped |= seen[0]
            issued |= seen[1]
        pairs = set(range(geometry.pixels // 2))
        assert skipped == pairs and issued == pairs, (pairs - skipped, pairs - issued)
        seeds = parsed_scanlines(case, geometry)[-1][0]
        assert sorted({pixel >> 1 for pixel in seeds.live_pixels()}) == [256, 296, 336, 384]
    return case


# Seed voxels, a faint row pair that must issue every pair not yet opaque, an opaque row pair,
# and one that must skip every pair the opaque one covered. weight_x of the opaque row pair gives
# the half's outer pixel a whole voxel, pixel 1 at 15 and the last pixel at 0.
def mask_sweep(rng, geometry, shift, weight_x, seeds):
    last_column = geometry.columns - 1
    runs = [single(row, column, value) for column, value in seeds for row in range(2)]
    return [
        Slice(shift, 8, rng.randrange(16), runs),
        Slice(shift, rng.randrange(16), rng.randrange(16),
              [dense(rng, 0, 0, last_column, 44, 60), dense(rng, 1, 0, last_column, 44, 60)]),
        Slice(shift, weight_x, rng.randrange(16),
              [dense(rng, 0, 0, last_column, 200), dense(rng, 1, 0, last_column, 200)]),
        Slice(shift, rng.randrange(16), rng.randrange(16),
              [dense(rng, 0, 0, last_column), dense(rng, 1, 0, last_column)]),
    ]


# Pairs whose live pixels were all in the settled mask, which a mask that never set the pair would
# issue, and pairs that issued after both lanes had reported, which a mask that set the pair on
# every report would skip.
def mask_coverage(scanline, table, threshold, geometry):
    words = [CLEARED] * geometry.pixels
    mask = set()
    skipped, issued = set(), set()
    for row_pair in scanline:
        samples = row_pair.samples()
        lanes = {pixel & 1 for pixel in mask}
        sent = []
        for pair in {pixel >> 1 for pixel in samples}:
            enabled = [p for p in (2 * pair, 2 * pair + 1) if p in samples]
            if all(p in mask for p in enabled):
                skipped.add(pair)
                continue
            if all(p & 1 in lanes for p in enabled):
                issued.add(pair)
            sent.extend(enabled)
        for pixel, sample in samples.items():
            words[pixel] = blend(words[pixel], table[sample], threshold)
        mask.update(p for p in sent if is_opaque(words[p], threshold))
    return skipped, issued


def frames(geometry):
    rng = random.Random(404)
    table = make_table(rng, low=12, slope=2, ceiling=110)

    def volume(lines, slices, start, step):
        scanlines = []
        for _ in range(lines):
            scanline = []
            for slice_index in range(slices):
                runs = []
                for row in range(2):
                    first = rng.randrange(0, 80)
                    runs.append(dense(rng, row, first, first + rng.randrange(60, 170)))
                scanline.append(Slice(start + step * slice_index,
                                      rng.randrange(16), rng.randrange(16), runs))
            scanlines.append(scanline)
        return scanlines

    specs = []

    lines = volume(4, 3, 30, 4)
    u0, ux, uy = view(28, 290, 32, rng, 4)
    specs.append(FrameSpec(registers(0xFF, 0x4000_0000, 0x100, 32, 0, u0, ux, uy, 3),
                           lines, table))

    lines = volume(1, 2, 50, 2)
    lines[0][-1].end_bit = 0
    specs.append(FrameSpec(registers(0x80, 0x4400_0000, 0x100, 32, 0, 0x3000, 0x800),
                           lines))

    lines = volume(5, 2, 100, -6)
    specs.append(FrameSpec(registers(0x90, 0x4000_0040, 0x100, 24, 0,
                                     340 * 256 + 77, -11 * 256 - 19, 45, 11),
                           lines))

    lines = volume(3, 2, 20, 1)
    specs.append(FrameSpec(registers(0xC0, 0x4600_0000, 0x100, 0, 5, 0, 0x400),
                           lines))

    lines = volume(3, 3, 70, 3)
    u0, ux, uy = view(68, 330, 20, rng, 3)
    specs.append(FrameSpec(registers(0x60, 0x4800_0000, 0x80, 20, 7, u0, ux, uy, 15),
                           lines))
    return Case("frames", specs)


def backpressure(geometry):
    rng = random.Random(505)
    table = make_table(rng, low=10, slope=2, ceiling=100)
    last_column = geometry.columns - 1

    def volume(lines, shifts):
        scanlines = []
        for _ in range(lines):
            scanline = []
            for shift in shifts:
                runs = [dense(rng, 0, 0, last_column), dense(rng, 1, 0, last_column)]
                scanline.append(Slice(shift, rng.randrange(16), rng.randrange(16), runs))
            scanlines.append(scanline)
        return scanlines

    specs = []

    # row 2 starts at 0x...ffc, so its first burst is one beat below the 4 KB boundary
    stride = 0x140
    x0 = 5
    base = 0x2000_0FFC - 2 * stride - 4 * x0
    u0, ux, uy = view(10, geometry.columns + 44, 40, rng, 5)
    specs.append(FrameSpec(registers(0xFF, base, stride, 40, x0, u0, ux, uy, 9),
                           volume(5, [12, 14, 16]), table))

    # a full scanline's width of screen pixels, with twice its bytes from row to row
    width = geometry.pixels
    specs.append(FrameSpec(registers(0xF8, 0x2100_0FF0, 8 * width, width, 3, 128, 0x100, 0, 6),
                           volume(2, [1, geometry.columns])))

    stride = 0x100
    x0 = 2
    base = 0x2200_1000 - 8 - 4 * x0
    u0, ux, uy = view(30, geometry.columns + 34, 33, rng, 3)
    specs.append(FrameSpec(registers(0xFF, base, stride, 33, x0, u0, ux, uy, 12),
                           volume(3, [40, 41])))
    return Case("backpressure", specs)


def simple_volume(rng, lines, slices, start, step, low=0, span=(60, 180)):
    scanlines = []
    for _ in range(lines):
        scanline = []
        for slice_index in range(slices):
            runs = []
            for row in range(2):
                first = rng.randrange(low, low + 60)
                runs.append(dense(rng, row, first, min(255, first + rng.randrange(*span))))
            scanline.append(Slice(start + step * slice_index,
                                  rng.randrange(16), rng.randrange(16), runs))
        scanlines.append(scanline)
    return scanlines


def error_response(geometry):
    rng = random.Random(606)
    table = make_table(rng)
    specs = []
    for index in range(2):
        width = 34
        u0, ux, uy = view(20, 280, width, rng, 4)
        specs.append(FrameSpec(
            registers(0xE8, 0x3000_0000 + index * 0x8000, 0x100, width, 1,
                      u0, ux, uy, 4 + index),
            simple_volume(rng, 4, 3, 24 + 2 * index, 2),
            table if index == 0 else None))
    return Case("error_response", specs)


def table_writes(geometry):
    rng = random.Random(707)
    specs = []
    for index in range(3):
        table = make_table(rng, low=4 + 20 * index, slope=1 + index, ceiling=80 + 40 * index)
        width = 16
        u0, ux, uy = view(20, 260, width, rng, 3)
        specs.append(FrameSpec(
            registers(0xFF, 0x3100_0000 + index * 0x1000, 0x40, width, 0,
                      u0, ux, uy, 8),
            simple_volume(rng, 3, 2, 22, 3),
            table))
    return Case("table_writes", specs)


def core_reset(geometry):
    rng = random.Random(808)
    table = make_table(rng)
    specs = []
    for index in range(2):
        width = 64
        u0, ux, uy = view(10, 300, width, rng, 5)
        specs.append(FrameSpec(
            registers(0xF0, 0x3200_0000 + index * 0x2000, 0x100, width, 0, u0, ux, uy, 6),
            simple_volume(rng, 5, 3, 12, 5),
            table if index == 0 else None))
    after = []
    for index in range(2):
        width = 32
        u0, ux, uy = view(30, 280, width, rng, 4)
        after.append(FrameSpec(
            registers(0xC0, 0x3300_0000 + index * 0x2000, 0x100, width, 3, u0, ux, uy, 10),
            simple_volume(rng, 4, 2, 32, 3),
            table if index == 0 else None))
    return Case("core_reset", specs, after=Case("core_reset", after))


def ring_reset(geometry):
    rng = random.Random(909)
    specs = []
    for index in range(3):
        width = 24
        u0, ux, uy = view(20, 280, width, rng, 3)
        table = None
        if index == 0:
            table = make_table(rng)
        elif index == 1:
            table = make_table(rng, low=30, slope=3, ceiling=150)
        specs.append(FrameSpec(
            registers(0xF0, 0x3400_0000 + index * 0x1000, 0x80, width, 0, u0, ux, uy, 3),
            simple_volume(rng, 3, 2, 26, 2),
            table))
    return Case("ring_reset", specs)


def both_resets(geometry):
    rng = random.Random(1010)
    table = make_table(rng)
    width = 16
    u0, ux, uy = view(20, 260, width, rng, 3)
    before = [FrameSpec(registers(0xF0, 0x3500_0000, 0x40, width, 0, u0, ux, uy, 2),
                        simple_volume(rng, 3, 2, 22, 2), table)]
    after = []
    for index in range(2):
        u0, ux, uy = view(20, 260, width, rng, 3)
        after.append(FrameSpec(
            registers(0xE0, 0x3600_0000 + index * 0x1000, 0x40, width, 1, u0, ux, uy, 9),
            simple_volume(rng, 3, 2, 24, 3),
            table if index == 0 else None))
    return Case("both_resets", before, after=Case("both_resets", after))


def edges(geometry):
    rng = random.Random(1111)
    table = make_table(rng, low=6, slope=4, ceiling=160, entry0=pack([0x30, 0x90, 0x20, 0xC0]))
    scale = geometry.columns // BASE.columns
    last_column = geometry.columns - 1
    last_pixel = geometry.pixels - 1

    def isolated(shift, columns, weight_x=None):
        runs = []
        for column in columns:
            row = rng.randrange(2)
            runs.append(single(row, column, rng.choice((0, rng.randrange(1, 256)))))
        if weight_x is None:
            weight_x = rng.randrange(16)
        return Slice(shift, weight_x, rng.randrange(16), runs)

    def odd_columns(count, low, high):
        return sorted(rng.sample(range(low | 1, high, 2), count))

    # Row pairs at both ends of the shift range, for wider levels only. At the top end column 0
    # reaches the last pair and columns 1 to 7 lie beyond the scanline, and at the bottom end the
    # whole row does, so a shift that wraps puts voxels on the scanline.
    def extremes():
        top = [dense(rng, 0, 0, 7), single(1, 0, rng.randrange(1, 256))]
        bottom = [dense(rng, 0, last_column - 7, last_column), dense(rng, 1, 0, 15)]
        return [Slice(last_pixel, rng.randrange(16), rng.randrange(16), top),
                Slice(-geometry.pixels, rng.randrange(16), rng.randrange(16), bottom)]

    def volume(lines):
        scanlines = []
        for _ in range(lines):
            last = [single(0, last_column, 180), single(1, last_column - 2, 0)]
            scanline = [
                Slice(37, 0, 0, [single(0, 100, 0x80)]),
                isolated(33, odd_columns(6, 1, geometry.columns - 56)),
                Slice(0, 0, 0, [single(0, 1, 200), single(1, 1, 0), single(0, 5, 0)]),
                Slice(geometry.columns, 15, 3, last),
                isolated(-1 + 2 * rng.randrange(1, 60), odd_columns(5, 11, geometry.columns - 16),
                         weight_x=0),
            ]
            if geometry != BASE:
                scanline[3:3] = extremes()
            scanlines.append(scanline)
        return scanlines

    forward = registers(0xFF, 0x5000_0000, 0x200, 65, 1, -128, 2048 * scale, 37, 6)
    mirrored = registers(0xE0, 0x5000_4000, 0x200, 65, 0,
                         last_pixel * 256 + 64, 2 - 2048 * scale, -29, 10)
    for y in range(3):
        assert warp_source(forward, 0, y)[0] == -1
        assert warp_source(forward, 64, y)[0] == last_pixel
        assert warp_source(mirrored, 0, y)[0] == last_pixel
        assert warp_source(mirrored, 64, y)[0] == -1

    specs = [FrameSpec(forward, volume(4), table), FrameSpec(mirrored, volume(4))]
    return Case("edges", specs)


def odd_runs(geometry):
    rng = random.Random(1212)
    table = make_table(rng, low=4, slope=3, ceiling=140)
    spans = [
        [(33, 40), (61, 62), (101, 116), (149, 150)],
        [(5, 12), (43, 44), (87, 98), (171, 172), (201, 230)],
        [(19, 24), (67, 68), (125, 126), (131, 160)],
        [(9, 10), (51, 76), (113, 114), (189, 194), (221, 222)],
    ]

    def neighbours(slot, shift):
        runs = []
        for first, last in spans[slot]:
            for row in range(2):
                runs.append(dense(rng, row, max(0, first - 3), min(255, last + 3), 150, 255))
        return Slice(shift, rng.randrange(16), rng.randrange(16), runs)

    def odd(slot, shift):
        runs = []
        for index, (first, last) in enumerate(spans[slot]):
            rows = [(0,), (1,), (0, 1)][(index + slot) % 3]
            for row in rows:
                runs.append(dense(rng, row, first, last, 1, 120))
        runs.reverse()
        first, last = spans[slot][-1]
        middle = (first + last) // 2
        runs.append(Run(0, middle - 1, middle, {middle - 1: 7, middle: 9}))
        wide = [run for run in runs if run.last - run.first >= 8]
        if wide:
            run = wide[0]
            run.keep = {run.first >> 3: 0b1011_0110}
        return Slice(shift, rng.randrange(16), rng.randrange(16), runs)

    scanlines = []
    row_pair = 0
    for _ in range(4):
        scanline = []
        for slice_index in range(4):
            slot = row_pair % 4
            shift = 50 + 7 * slot
            if (row_pair // 4) % 2:
                scanline.append(odd(slot, shift))
            else:
                scanline.append(neighbours(slot, shift))
            row_pair += 1
        scanlines.append(scanline)
    width = 32
    u0, ux, uy = view(48, 330, width, rng, 4)
    frame = FrameSpec(registers(0xF8, 0x6000_0000, 0x100, width, 0, u0, ux, uy, 8),
                      scanlines, table)
    return Case("odd_runs", [frame], noise=True)


TESTS = [
    workload,
    dense_sparse,
    scanline_boundary,
    frames,
    backpressure,
    error_response,
    table_writes,
    core_reset,
    ring_reset,
    both_resets,
    edges,
    odd_runs,
]


# framing, source gap and ring reset cases, written to tests/cases_mend

@dataclass
class PacedCase:
    name: str
    frames: list
    beats: list
    gaps: list = field(default_factory=list)


# a packet while no frame is open, TUSER 0 or 2 on its header
def loose_packet(writer, frame, row_pair, last, end):
    writer.row_pair(frame, row_pair, False, last, end)


def headers(beats):
    return [index for index, beat in enumerate(beats) if index == 0 or beats[index - 1].last]


def small_frame(rng, lines, slices, shift, base, width, table=None):
    u0, ux, uy = view(shift - 2, shift + 120, width, rng, lines)
    scanlines = []
    for _ in range(lines):
        scanline = []
        for slice_index in range(slices):
            runs = []
            for row in range(2):
                first = rng.randrange(20, 60)
                runs.append(dense(rng, row, first, first + rng.randrange(8, 40)))
            scanline.append(Slice(shift + slice_index, rng.randrange(16), rng.randrange(16), runs))
        scanlines.append(scanline)
    return FrameSpec(registers(0xF0, base, 0x100, width, 0, u0, ux, uy, rng.randrange(16)),
                     scanlines, table)


# cycles of TVALID low before a beat that must find the loader idle
PAUSE_CYCLES = 400


# one-beat packets between frames, the first with scanline_end and the second with TUSER[1]
def framing_gap(geometry):
    rng = random.Random(1313)
    table = make_table(rng)
    specs = [small_frame(rng, 2, 2, 30 + 4 * index, 0x3800_0000 + 0x1000 * index, 24,
                         table if index == 0 else None) for index in range(3)]
    writer = StreamWriter(random.Random(13), False, geometry)
    writer.frame(0, specs[0])
    loose_packet(writer, 1, Slice(35, 5, 9, []), False, True)
    writer.frame(1, specs[1])
    loose_packet(writer, 2, Slice(36, 3, 4, []), True, False)
    writer.frame(2, specs[2])
    return PacedCase("framing_gap", specs, writer.beats)


# a packet of runs over every column, sent ahead of the first frame and between two frames
def framing_runs(geometry):
    rng = random.Random(1414)
    table = make_table(rng)
    first = small_frame(rng, 2, 1, 40, 0x3900_0000, 16, table)
    lone = Slice(0, 0, 8, [single(1, 100, 200)])
    closing = Slice(0, 0, 0, [])
    second = FrameSpec(registers(0xFF, 0x1000_0000, 0x800, geometry.pixels, 0, 0, 0x100, 0, 0),
                       [[lone], [closing]])
    flood = Slice(3, 7, 11, [Run(0, 0, geometry.columns - 1,
                                 {column: 0x80 for column in range(geometry.columns)})])
    writer = StreamWriter(random.Random(14), False, geometry)
    loose_packet(writer, 0, flood, False, False)
    writer.frame(0, first)
    loose_packet(writer, 1, flood, False, False)
    writer.frame(1, second)
    return PacedCase("framing_runs", [first, second], writer.beats)


# TUSER[0] on every header of one frame, the last with TUSER[1] as well
def framing_inner(geometry):
    rng = random.Random(1515)
    table = make_table(rng)
    spec = small_frame(rng, 2, 2, 50, 0x3a00_0000, 32, table)
    writer = StreamWriter(random.Random(15), False, geometry)
    writer.frame(0, spec)
    starts = headers(writer.beats)
    assert len(starts) == 4
    for index in starts[1:]:
        writer.beats[index].user |= 1
    return PacedCase("framing_inner", [spec], writer.beats,
                     [(index, PAUSE_CYCLES) for index in starts[1:]])


# runs of two 4-column halves and of one, with one cycle of TVALID low before each one-half beat
# the pause after the header and three empty descriptors lets the frame start and the loader empty
# its queue before the runs begin
def source_gap(geometry):
    rng = random.Random(1616)
    table = make_table(rng)
    runs = [Run(row, 1, 0) for row in (0, 1, 0)]
    for group in range(30):
        runs.append(dense(rng, 0, 8 * group, 8 * group + 7, 30, 200))
        runs.append(dense(rng, 1, 8 * group + 8, 8 * group + 9, 30, 200))
    width = 64
    u0, ux, uy = view(10, 260, width, rng, 2)
    spec = FrameSpec(registers(0xF8, 0x3b00_0000, 0x100, width, 0, u0, ux, uy, 5),
                     [[Slice(12, 7, 9, runs)], [Slice(12, 4, 6, [])]], table)
    writer = StreamWriter(random.Random(16), False, geometry)
    writer.frame(0, spec)
    gaps = [(4, PAUSE_CYCLES)] + [(4 + 4 * group + 3, 1) for group in range(30)]
    return PacedCase("source_gap", [spec], writer.beats, gaps)


# three small frames, the first two held across a ring reset
def ring_reset_flight(geometry):
    rng = random.Random(1717)
    table = make_table(rng)
    specs = [small_frame(rng, 2, 2, 26 + 2 * index, 0x3c00_0000 + 0x1000 * index, 24,
                         table if index == 0 else None) for index in range(3)]
    writer = StreamWriter(random.Random(17), False, geometry)
    for index, spec in enumerate(specs):
        writer.frame(index, spec)
    return PacedCase("ring_reset_flight", specs, writer.beats)


PACED_TESTS = [
    framing_gap,
    framing_runs,
    framing_inner,
    source_gap,
    ring_reset_flight,
]


def write_paced_case(directory, case, geometry):
    check_positions(case.beats, geometry)
    register_sets = [spec.registers for spec in case.frames]
    tables = {index: spec.table for index, spec in enumerate(case.frames) if spec.table is not None}
    result = render(case.beats, register_sets, tables, geometry)
    assert len(result.frames) == len(case.frames)

    write_hex(directory / "stream.hex", [beat.word() for beat in case.beats], 20)
    words = []
    for spec in case.frames:
        words.extend(spec.registers.words())
    write_hex(directory / "registers.hex", words, 8)
    for index, table in tables.items():
        write_hex(directory / ("table.hex" if index == 0 else f"table_{index}.hex"), table, 8)
    for name, (lines, digits) in expected_files(result).items():
        write_hex(directory / f"{name}.hex", lines, digits)
    if case.gaps:
        write_hex(directory / "gaps.hex", [(cycles << 32) | beat for beat, cycles in case.gaps], 12)
    return result


# output

def estimate_cycles(case, result):
    cycles = 768
    for spec in case.frames:
        cycles += 120
        if spec.table is not None:
            cycles += 3000
    for frame, spec in zip(result.frames, case.frames):
        for scanline in frame.scanlines:
            for row_pair in scanline:
                pairs = len({pixel >> 1 for pixel in row_pair.live_pixels()})
                cycles += max(row_pair.loader_cycles, pairs, 1)
        cycles += spec.registers.width
    return cycles


def write_case(directory, case, suffix, seed, geometry):
    beats = encode(case, seed, geometry)
    check_positions(beats, geometry)
    register_sets = [spec.registers for spec in case.frames]
    tables = {index: spec.table for index, spec in enumerate(case.frames)
              if spec.table is not None}
    result = render(beats, register_sets, tables, geometry)
    assert len(result.frames) == len(case.frames)

    write_hex(directory / f"stream{suffix}.hex", [beat.word() for beat in beats], 20)
    words = []
    for spec in case.frames:
        assert geometry.screen_fields(geometry.screen(spec.registers.width, spec.registers.x0)) == \
            (spec.registers.width, spec.registers.x0), "SCREEN field overflow"
        words.extend(spec.registers.words())
    write_hex(directory / f"registers{suffix}.hex", words, 8)
    for index, table in tables.items():
        name = "table" if index == 0 else f"table_{index}"
        write_hex(directory / f"{name}{suffix}.hex", table, 8)
    for name, (lines, digits) in expected_files(result, suffix in SPACED_PARTS).items():
        write_hex(directory / f"{name}{suffix}.hex", lines, digits)
    return result


def summary(name, case, result):
    return (f"{name:<22} {len(result.frames):>6} {result.beats:>6} "
            f"{result.pixels_written:>6} {len(result.bursts):>6} "
            f"{result.loader_cycles:>7} {result.counts.lane_max // 2:>6} "
            f"{estimate_cycles(case, result):>7}")


def cases_folder(name):
    return TESTS_FOLDER / ("cases" if name == "base" else f"cases_{name}")


def main(arguments):
    parser = argparse.ArgumentParser(description="write the testbench cases and their results")
    parser.add_argument("--geometry", choices=sorted(GEOMETRIES), default="base",
                        help="row length and scanline width (base: 256 and 512, into tests/cases "
                             "and tests/cases_mend; "
                             "w1: 512 and 1,024, into tests/cases_w1)")
    options = parser.parse_args(arguments)
    geometry = GEOMETRIES[options.geometry]
    folder = cases_folder(options.geometry)

    print(f"{'test':<22} {'frames':>6} {'beats':>6} {'pixels':>6} {'bursts':>6} "
          f"{'loader':>7} {'pairs':>6} {'cycles':>7}")
    for seed, build in enumerate(TESTS):
        case = build(geometry)
        directory = folder / case.name
        directory.mkdir(parents=True, exist_ok=True)
        for stale in directory.glob("*.hex"):
            stale.unlink()
        result = write_case(directory, case, "", seed, geometry)
        print(summary(case.name, case, result))
        if case.after is not None:
            result = write_case(directory, case.after, "_after", seed + 100, geometry)
            print(summary(case.name + "_after", case.after, result))
        if case.spaced is not None:
            result = write_case(directory, case.spaced, "_spaced", seed + 200, geometry)
            print(summary(case.name + "_spaced", case.spaced, result))

    if geometry != BASE:
        return
    for build in PACED_TESTS:
        case = build(geometry)
        directory = TESTS_FOLDER / "cases_mend" / case.name
        directory.mkdir(parents=True, exist_ok=True)
        for stale in directory.glob("*.hex"):
            stale.unlink()
        result = write_paced_case(directory, case, geometry)
        print(summary(case.name, case, result))


if __name__ == "__main__":
    main(sys.argv[1:])
