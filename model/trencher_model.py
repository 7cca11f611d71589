import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

CLEARED = 0xFF000000
MAX_BEATS = 16
PAGE = 4096
ADDRESS_MASK = 0xFFFFFFFF


@dataclass(frozen=True)
class Geometry:
    columns: int
    pixels: int

    def __post_init__(self):
        for value in (self.columns, self.pixels):
            if value < 8 or value & (value - 1):
                raise ValueError(f"{self.columns} columns and {self.pixels} pixels: "
                                 "both must be powers of two from 8")

    @property
    def column_bits(self):
        return (self.columns - 1).bit_length()

    # the shift and both SCREEN fields are one bit wider than a pixel index
    @property
    def position_bits(self):
        return self.pixels.bit_length()

    @property
    def position_mask(self):
        return (1 << self.position_bits) - 1

    # header fields
    @property
    def header_reserved(self):
        return self.position_bits + 9

    def header(self, shift, weight_x, weight_y, end):
        bits = self.position_bits
        return ((shift & self.position_mask)
                | ((weight_x & 0xF) << bits)
                | ((weight_y & 0xF) << (bits + 4))
                | (int(end) << (bits + 8)))

    def header_fields(self, data):
        bits = self.position_bits
        return (signed(data, bits),
                (data >> bits) & 0xF,
                (data >> (bits + 4)) & 0xF,
                bool((data >> (bits + 8)) & 1))

    # descriptor fields
    @property
    def descriptor_reserved(self):
        return 2 * self.column_bits + 1

    def descriptor(self, first, last, row):
        bits = self.column_bits
        mask = self.columns - 1
        return (first & mask) | ((last & mask) << bits) | ((row & 1) << (2 * bits))

    def descriptor_fields(self, data):
        bits = self.column_bits
        mask = self.columns - 1
        return data & mask, (data >> bits) & mask, (data >> (2 * bits)) & 1

    def screen(self, width, x0):
        return ((x0 & self.position_mask) << 16) | (width & self.position_mask)

    def screen_fields(self, word):
        return word & self.position_mask, (word >> 16) & self.position_mask


BASE = Geometry(columns=256, pixels=512)
W1 = Geometry(columns=512, pixels=1024)
GEOMETRIES = {"base": BASE, "w1": W1}
PIXELS = BASE.pixels
COLUMNS = BASE.columns


def lerp(p, q, w):
    return (p * (16 - w) + q * w + 8) >> 4


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unpack(word):
    return [(word >> shift) & 0xFF for shift in (0, 8, 16, 24)]


def pack(channels):
    word = 0
    for index, channel in enumerate(channels):
        word |= (channel & 0xFF) << (8 * index)
    return word


def premultiply(tint, alpha):
    return (tint * alpha + 128) >> 8


def is_opaque(word, threshold):
    return 255 - (word >> 24) >= threshold


def blend(word, entry, threshold):
    if is_opaque(word, threshold):
        return word
    red, green, blue, transmittance = unpack(word)
    alpha, *tints = unpack(entry)
    colors = []
    for accumulated, tint in zip((red, green, blue), tints):
        color = premultiply(tint, alpha)
        colors.append(min(255, (accumulated * 256 + transmittance * color + 128) >> 8))
    transmittance = (transmittance * (256 - alpha)) >> 8
    return pack(colors + [transmittance])


@dataclass
class Registers:
    threshold: int
    frame_base: int
    frame_stride: int
    width: int
    x0: int
    warp_u0: int
    warp_ux: int
    warp_uy: int
    warp_fv: int

    @classmethod
    def from_words(cls, words, geometry=BASE):
        threshold, base, stride, screen, u0, ux, uy, fv = words
        width, x0 = geometry.screen_fields(screen)
        return cls(
            threshold=threshold & 0xFF,
            frame_base=base & 0xFFFFFFFC,
            frame_stride=stride & 0xFFFFFFFC,
            width=width,
            x0=x0,
            warp_u0=signed(u0, 24),
            warp_ux=signed(ux, 24),
            warp_uy=signed(uy, 24),
            warp_fv=fv & 0xF,
        )

    def words(self):
        return [
            self.threshold,
            self.frame_base,
            self.frame_stride,
            (self.x0 << 16) | self.width,
            self.warp_u0 & 0xFFFFFF,
            self.warp_ux & 0xFFFFFF,
            self.warp_uy & 0xFFFFFF,
            self.warp_fv,
        ]


@dataclass
class Beat:
    data: int
    keep: int = 0xFF
    last: int = 0
    user: int = 0
    frame: int = 0

    @classmethod
    def from_word(cls, word):
        return cls(
            data=word & ((1 << 64) - 1),
            keep=(word >> 64) & 0xFF,
            last=(word >> 72) & 1,
            user=(word >> 73) & 3,
            frame=(word >> 75) & 0x1F,
        )

    def word(self):
        return (self.data
                | (self.keep << 64)
                | (self.last << 72)
                | (self.user << 73)
                | (self.frame << 75))


@dataclass
class RowPair:
    shift: int
    weight_x: int
    weight_y: int
    scanline_end: bool
    frame_first: bool
    frame_last: bool
    voxels: list = field(default_factory=lambda: [{}, {}])
    loader_cycles: int = 0
    geometry: Geometry = BASE

    def voxel(self, row, column):
        return self.voxels[row].get(column, 0)

    def live_pixels(self):
        live = set()
        for row in self.voxels:
            for column in row:
                for pixel in (column + self.shift - 1, column + self.shift):
                    if 0 <= pixel < self.geometry.pixels:
                        live.add(pixel)
        return sorted(live)

    def sample(self, pixel):
        first = pixel - self.shift
        columns = [lerp(self.voxel(0, c), self.voxel(1, c), self.weight_y)
                   for c in (first, first + 1)]
        return lerp(columns[0], columns[1], self.weight_x)

    def samples(self):
        return {pixel: self.sample(pixel) for pixel in self.live_pixels()}


@dataclass
class Frame:
    scanlines: list = field(default_factory=list)


def split_packets(beats):
    packets = []
    packet = []
    for beat in beats:
        packet.append(beat)
        if beat.last:
            packets.append(packet)
            packet = []
    if packet:
        raise ValueError("stream ends inside a packet")
    return packets


def parse_header(beat, geometry=BASE):
    shift, weight_x, weight_y, end = geometry.header_fields(beat.data)
    frame_last = bool(beat.user & 2)
    return RowPair(
        shift=shift,
        weight_x=weight_x,
        weight_y=weight_y,
        scanline_end=end or frame_last,
        frame_first=bool(beat.user & 1),
        frame_last=frame_last,
        geometry=geometry,
    )


def parse_packet(packet, geometry=BASE):
    row_pair = parse_header(packet[0], geometry)
    cycles = 1
    position = 1
    while position < len(packet):
        first, last, row = geometry.descriptor_fields(packet[position].data)
        position += 1
        cycles += 1
        if last < first:
            continue
        for group in range(first >> 3, (last >> 3) + 1):
            if position == len(packet):
                break
            beat = packet[position]
            position += 1
            halves = set()
            for byte in range(8):
                column = 8 * group + byte
                if first <= column <= last and (beat.keep >> byte) & 1:
                    row_pair.voxels[row][column] = (beat.data >> (8 * byte)) & 0xFF
                    halves.add(byte >> 2)
            cycles += max(1, len(halves))
    row_pair.loader_cycles = cycles
    return row_pair


def parse_stream(beats, geometry=BASE):
    frames = []
    frame = None
    scanline = []
    dropped_cycles = 0
    for packet in split_packets(beats):
        header = packet[0]

        # packets outside a frame are dropped whole, and TUSER[0] inside one is ignored
        if frame is None:
            if not header.user & 1:
                dropped_cycles += len(packet)
                continue
            frame = Frame()

        row_pair = parse_packet(packet, geometry)
        scanline.append(row_pair)
        if row_pair.scanline_end:
            frame.scanlines.append(scanline)
            scanline = []
        if row_pair.frame_last:
            frames.append(frame)
            frame = None
    if frame is not None:
        raise ValueError("stream ends inside a frame")
    return frames, dropped_cycles


@dataclass
class SampleCounts:
    live_min: int = 0
    live_max: int = 0
    lane_min: int = 0
    lane_max: int = 0
    live_settled: int = 0
    lane_settled: int = 0

    def add(self, other):
        self.live_min += other.live_min
        self.live_max += other.live_max
        self.lane_min += other.lane_min
        self.lane_max += other.lane_max
        self.live_settled += other.live_settled
        self.lane_settled += other.lane_settled


def count_pairs(samples, words, threshold):
    # The opaque mask lags the write-back, so a pair is sure to issue only when one of
    # its live pixels was below the threshold before this row pair.
    counts = SampleCounts()
    for pair in sorted({pixel >> 1 for pixel in samples}):
        enabled = [p for p in (2 * pair, 2 * pair + 1) if p in samples]
        counts.live_max += len(enabled)
        counts.lane_max += 2
        if any(not is_opaque(words[p], threshold) for p in enabled):
            counts.live_min += len(enabled)
            counts.lane_min += 2
    return counts


def settled_pairs(samples, mask, counts):
    # With every row pair built after the last write-back of the one before, the opaque mask holds
    # exactly the pixels reported opaque by earlier row pairs of the scanline. Only issued pairs
    # report, so with a threshold of 0 the first row pair still issues in full.
    issued = []
    for pair in sorted({pixel >> 1 for pixel in samples}):
        enabled = [p for p in (2 * pair, 2 * pair + 1) if p in samples]
        if any(p not in mask for p in enabled):
            counts.live_settled += len(enabled)
            counts.lane_settled += 2
            issued.extend(enabled)
    return issued


def composite(scanline, table, threshold, geometry=BASE):
    words = [CLEARED] * geometry.pixels
    mask = set()
    counts = SampleCounts()
    for row_pair in scanline:
        samples = row_pair.samples()
        counts.add(count_pairs(samples, words, threshold))
        issued = settled_pairs(samples, mask, counts)
        for pixel, sample in samples.items():
            words[pixel] = blend(words[pixel], table[sample], threshold)
        mask.update(p for p in issued if is_opaque(words[p], threshold))
    return words, counts


def intermediate(line, index):
    if 0 <= index < len(line):
        return line[index]
    return CLEARED


def warp_source(registers, x, y):
    u = signed(registers.warp_u0 + y * registers.warp_uy + x * registers.warp_ux, 24)
    return u >> 8, (u >> 4) & 0xF


def warp_pixel(top, bottom, registers, x, y):
    index, weight = warp_source(registers, x, y)
    corners = [unpack(intermediate(line, k))
               for line in (top, bottom) for k in (index, index + 1)]
    channels = []
    for channel in range(4):
        upper = lerp(corners[0][channel], corners[1][channel], weight)
        lower = lerp(corners[2][channel], corners[3][channel], weight)
        channels.append(lerp(upper, lower, registers.warp_fv))
    channels[3] = 255 - channels[3]
    return pack(channels)


def row_address(registers, y):
    return (registers.frame_base + y * registers.frame_stride + registers.x0 * 4) & ADDRESS_MASK


def split_bursts(first_doubleword, doublewords):
    bursts = []
    address = first_doubleword
    left = doublewords
    while left:
        beats = min(MAX_BEATS, left, (PAGE - address % PAGE) // 8)
        bursts.append((address, beats - 1))
        address = (address + 8 * beats) & ADDRESS_MASK
        left -= beats
    return bursts


def check_burst(address, length):
    if address % 8:
        raise ValueError(f"burst at {address:#x} is not 8-byte aligned")
    if length >= MAX_BEATS:
        raise ValueError(f"burst at {address:#x} has {length + 1} beats")
    if address // PAGE != (address + 8 * length) // PAGE:
        raise ValueError(f"burst at {address:#x} of {length + 1} beats crosses 4 KB")


def pack_beats(pixels):
    beats = {}
    for address, word in pixels:
        doubleword = address & ~7 & ADDRESS_MASK
        data, strobe = beats.get(doubleword, (0, 0))
        if address & 4:
            data |= word << 32
            strobe |= 0xF0
        else:
            data |= word
            strobe |= 0x0F
        beats[doubleword] = (data, strobe)
    return beats


@dataclass
class Burst:
    address: int
    length: int
    beats: list


def write_row(registers, top, bottom, y):
    start = row_address(registers, y)
    pixels = [((start + 4 * x) & ADDRESS_MASK, warp_pixel(top, bottom, registers, x, y))
              for x in range(registers.width)]
    if not pixels:
        return pixels, []
    packed = pack_beats(pixels)
    first = start & ~7
    doublewords = len(packed)
    bursts = []
    for address, length in split_bursts(first, doublewords):
        check_burst(address, length)
        beats = []
        for beat in range(length + 1):
            data, strobe = packed[(address + 8 * beat) & ADDRESS_MASK]
            beats.append((data, strobe, int(beat == length)))
        bursts.append(Burst(address, length, beats))
    return pixels, bursts


@dataclass
class Result:
    memory: dict = field(default_factory=dict)
    bursts: list = field(default_factory=list)
    counts: SampleCounts = field(default_factory=SampleCounts)
    frames: list = field(default_factory=list)
    pixels_written: int = 0
    loader_cycles: int = 0
    beats: int = 0

    def counters(self):
        return [
            len(self.frames),
            len(self.bursts),
            self.counts.live_min,
            self.counts.live_max,
            self.counts.lane_min,
            self.counts.lane_max,
            self.loader_cycles,
            self.beats,
        ]


def render(beats, register_sets, tables, geometry=BASE):
    frames, dropped_cycles = parse_stream(beats, geometry)
    if len(register_sets) < len(frames):
        raise ValueError(f"{len(frames)} frames but {len(register_sets)} register sets")
    result = Result(frames=frames, beats=len(beats), loader_cycles=dropped_cycles)
    table = None
    for index, frame in enumerate(frames):
        table = tables.get(index, table)
        if table is None:
            raise ValueError("no table before frame 0")
        registers = register_sets[index]

        lines = []
        for scanline in frame.scanlines:
            result.loader_cycles += sum(row_pair.loader_cycles for row_pair in scanline)
            words, counts = composite(scanline, table, registers.threshold, geometry)
            result.counts.add(counts)
            lines.append(words)

        for y in range(len(lines) - 1):
            pixels, bursts = write_row(registers, lines[y], lines[y + 1], y)
            for address, word in pixels:
                result.memory[address] = word
            result.pixels_written += len(pixels)
            result.bursts.extend(bursts)
    return result


def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            values.append(int(line, 16))
    return values


def write_hex(path, values, digits):
    Path(path).write_text("".join(f"{value:0{digits}x}\n" for value in values))


def load_case(directory, suffix="", geometry=BASE):
    directory = Path(directory)
    beats = [Beat.from_word(word) for word in read_hex(directory / f"stream{suffix}.hex")]
    words = read_hex(directory / f"registers{suffix}.hex")
    register_sets = [Registers.from_words(words[i:i + 8], geometry)
                     for i in range(0, len(words), 8)]
    tables = {0: read_hex(directory / f"table{suffix}.hex")}
    for path in directory.glob(f"table_*{suffix}.hex"):
        name = path.stem[len("table_"):len(path.stem) - len(suffix)]
        if name.isdigit():
            tables[int(name)] = read_hex(path)
    return beats, register_sets, tables, geometry


# parts of a case, and the parts whose row pairs the testbench spaces out
PARTS = ("", "_after", "_spaced")
SPACED_PARTS = ("_spaced",)


def expected_files(result, spaced=False):
    memory = [(address << 32) | word for address, word in sorted(result.memory.items())]
    bursts = [(burst.length << 32) | burst.address for burst in result.bursts]
    meta = [len(result.frames), result.beats, len(memory), len(bursts)]
    files = {
        "expected_memory": (memory, 16),
        "expected_bursts": (bursts, 10),
        "expected_counters": (result.counters(), 8),
        "meta": (meta, 8),
    }
    if spaced:
        files["expected_samples"] = ([result.counts.lane_settled, result.counts.live_settled], 8)
    return files


def check_case(directory, suffix="", geometry=BASE):
    result = render(*load_case(directory, suffix, geometry))
    mismatches = []
    for name, (values, _) in expected_files(result, suffix in SPACED_PARTS).items():
        path = Path(directory) / f"{name}{suffix}.hex"
        if read_hex(path) != values:
            mismatches.append(path.name)
    return mismatches


def case_directories(path):
    path = Path(path)
    if (path / "stream.hex").exists():
        return [path]
    return sorted(child for child in path.iterdir() if (child / "stream.hex").exists())


def main(arguments):
    parser = argparse.ArgumentParser(description="check the expected files of generated cases")
    parser.add_argument("--geometry", choices=sorted(GEOMETRIES), default="base",
                        help="row length and scanline width of the cases (base: 256 and 512)")
    parser.add_argument("folders", nargs="+", metavar="FOLDER")
    options = parser.parse_args(arguments)
    geometry = GEOMETRIES[options.geometry]

    failed = False
    for argument in options.folders:
        directories = case_directories(argument)
        if not directories:
            print(f"{argument}: no stream.hex found")
            failed = True
        for directory in directories:
            for suffix in PARTS:
                if suffix and not (directory / f"stream{suffix}.hex").exists():
                    continue
                mismatches = check_case(directory, suffix, geometry)
                state = "mismatch in " + ", ".join(mismatches) if mismatches else "ok"
                print(f"{directory.name}{suffix}: {state}")
                failed |= bool(mismatches)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
