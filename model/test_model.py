import shutil
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import trencher_model as model  # noqa: E402
from trencher_model import Beat, Registers, pack  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASES_W1 = CASES.parent / "cases_w1"


def raises(function, *arguments):
    try:
        function(*arguments)
    except ValueError:
        return True
    return False


def header(shift=0, weight_x=0, weight_y=0, end=1, user=0b11, last=0, geometry=model.BASE):
    return Beat(geometry.header(shift, weight_x, weight_y, end), 0xFF, last, user)


def descriptor(first, last, row, tlast=0, geometry=model.BASE):
    return Beat(geometry.descriptor(first, last, row), 0xFF, tlast)


def data(values, keep=0xFF, tlast=0):
    word = 0
    for byte, value in values.items():
        word |= value << (8 * byte)
    return Beat(word, keep, tlast)


def test_lerp():
    assert model.lerp(0, 255, 8) == 128
    assert model.lerp(100, 200, 0) == 100
    assert model.lerp(100, 200, 15) == 194
    assert model.lerp(255, 255, 7) == 255


def test_premultiply():
    assert model.premultiply(200, 128) == 100
    assert model.premultiply(255, 255) == 254
    assert model.premultiply(255, 0) == 0


def test_blend_from_cleared():
    entry = pack([128, 200, 100, 50])
    first = model.blend(model.CLEARED, entry, 0xFF)
    assert first == 0x7F193264
    assert model.blend(first, entry, 0xFF) == 0x3F254B96


def test_blend_threshold_and_saturation():
    held = pack([10, 20, 30, 31])
    assert model.blend(held, pack([255, 255, 255, 255]), 208) == held
    saturated = model.blend(pack([250, 0, 0, 255]), pack([255, 255, 0, 0]), 0xFF)
    assert model.unpack(saturated) == [255, 0, 0, 0]


def test_warp_pixel():
    top = [model.CLEARED] * model.PIXELS
    bottom = [model.CLEARED] * model.PIXELS
    top[10] = pack([160, 0, 0, 0])
    registers = Registers(0xFF, 0, 0, 1, 0, 10 * 256 + 8 * 16, 256, 0, 4)
    assert model.warp_pixel(top, bottom, registers, 0, 0) == 0x5F00003C


def test_warp_outside_scanline_reads_cleared():
    top = [pack([255, 255, 255, 0])] * model.PIXELS
    registers = Registers(0xFF, 0, 0, 1, 0, 511 * 256 + 8 * 16, 256, 0, 0)
    assert model.warp_pixel(top, top, registers, 0, 0) == pack([128, 128, 128, 127])
    registers.warp_u0 = -256
    assert model.warp_source(registers, 0, 0) == (-1, 0)
    assert model.warp_pixel(top, top, registers, 0, 0) == 0


def test_burst_split():
    assert model.split_bursts(0x1FF8, 20) == [(0x1FF8, 0), (0x2000, 15), (0x2080, 2)]
    assert model.split_bursts(0x0, 40) == [(0x0, 15), (0x80, 15), (0x100, 7)]


def test_burst_check_rejects_crossing():
    model.check_burst(0x1F80, 15)
    assert raises(model.check_burst, 0x1FF8, 1)
    assert raises(model.check_burst, 0x1000, 16)
    assert raises(model.check_burst, 0x1004, 0)


def test_row_at_odd_x0_below_boundary():
    registers = Registers(0xFF, 0xFF0, 0, 5, 3, 0, 256, 0, 0)
    lines = [[model.CLEARED] * model.PIXELS] * 2
    pixels, bursts = model.write_row(registers, lines[0], lines[1], 0)
    assert [address for address, _ in pixels] == [0xFFC, 0x1000, 0x1004, 0x1008, 0x100C]
    assert [(burst.address, burst.length) for burst in bursts] == [(0xFF8, 0), (0x1000, 1)]
    assert [strobe for _, strobe, _ in bursts[0].beats] == [0xF0]
    assert [strobe for _, strobe, _ in bursts[1].beats] == [0xFF, 0xFF]


def test_packet_parse():
    packet = [
        header(shift=3),
        descriptor(6, 9, 0),
        data({6: 0x11, 7: 0x22, 0: 0xEE}),
        data({0: 0x33, 1: 0x44, 2: 0xEE}),
        descriptor(9, 8, 1),
        descriptor(7, 7, 0),
        data({7: 0x55, 6: 0xEE}),
        descriptor(16, 40, 1),
        data({0: 1, 1: 2, 2: 3, 3: 4, 4: 9}, keep=0x0F),
        data({0: 7}, keep=0x00, tlast=1),
    ]
    row_pair = model.parse_packet(packet)
    assert row_pair.voxels[0] == {6: 0x11, 7: 0x55, 8: 0x33, 9: 0x44}
    assert row_pair.voxels[1] == {16: 1, 17: 2, 18: 3, 19: 4}
    assert row_pair.loader_cycles == 10


def test_dense_row_pair_costs_131_cycles():
    packet = [header()]
    for row in range(2):
        packet.append(descriptor(0, 255, row))
        packet.extend(data({byte: 1 for byte in range(8)}) for _ in range(32))
    packet[-1].last = 1
    assert model.parse_packet(packet).loader_cycles == 131


def test_live_pixels_and_sample():
    row_pair = model.parse_packet([header(shift=3, weight_x=8), descriptor(6, 6, 0),
                                   data({6: 100}, tlast=1)])
    assert row_pair.samples() == {8: 50, 9: 50}


def test_counter_bounds():
    opaque_entry = pack([255, 0, 0, 0])
    table = [opaque_entry] * 256
    packets = [
        [header(shift=3, end=0, user=0b01), descriptor(6, 6, 0), data({6: 100}, tlast=1)],
        [header(shift=3, user=0b10), descriptor(6, 7, 0), data({6: 100, 7: 100}, tlast=1)],
    ]
    frames, _ = model.parse_stream([beat for packet in packets for beat in packet])
    _, counts = model.composite(frames[0].scanlines[0], table, 0xFF)
    assert (counts.live_min, counts.live_max) == (2 + 1, 2 + 3)
    assert (counts.lane_min, counts.lane_max) == (2 + 2, 2 + 4)


def test_settled_counts():
    opaque_entry = pack([255, 0, 0, 0])
    table = [opaque_entry] * 256
    packets = [
        [header(shift=3, end=0, user=0b01), descriptor(6, 6, 0), data({6: 100}, tlast=1)],
        [header(shift=3, user=0b10), descriptor(6, 7, 0), data({6: 100, 7: 100}, tlast=1)],
    ]
    frames, _ = model.parse_stream([beat for packet in packets for beat in packet])
    _, counts = model.composite(frames[0].scanlines[0], table, 0xFF)
    assert (counts.lane_settled, counts.live_settled) == (counts.lane_min, counts.live_min) == (4, 3)

    # at threshold 0 every pixel starts opaque, but the mask only learns it from the blends
    _, counts = model.composite(frames[0].scanlines[0], table, 0)
    assert (counts.lane_min, counts.live_min) == (0, 0)
    assert (counts.lane_settled, counts.live_settled) == (4, 3)


def test_spaced_part_matches():
    directory = CASES / "scanline_boundary"
    assert (directory / "expected_samples_spaced.hex").exists()
    assert model.check_case(directory, "_spaced") == []


def test_frame_rules():
    stream = [header(user=0b10, last=1), header(user=0b11, last=1)]
    registers = Registers(0xFF, 0, 0x100, 4, 0, 0, 256, 0, 0)
    result = model.render(stream, [registers], {0: [0] * 256})
    assert result.counters()[:2] == [1, 0]
    assert result.loader_cycles == 2
    assert raises(model.parse_stream, [header(user=0b01, last=1), header(user=0b01, last=1)])


def test_generated_cases_match():
    directories = sorted(path for path in CASES.iterdir() if (path / "stream.hex").exists())
    assert directories, "no generated cases"
    for directory in directories:
        assert model.check_case(directory) == [], directory.name


def test_base_field_packing():
    base = model.BASE
    assert base.header(-512, 15, 9, 1) == 0x67E00
    assert base.header_fields(0x67E00 | (0x1ABC << 19)) == (-512, 15, 9, True)
    assert base.descriptor(255, 255, 1) == 0x1FFFF
    assert base.descriptor_fields(0x1FFFF | (1 << 17)) == (255, 255, 1)
    registers = Registers.from_words([0, 0, 0, 0xFFFF_FFFF, 0, 0, 0, 0])
    assert (registers.width, registers.x0) == (1023, 1023)


def test_w1_field_packing():
    w1 = model.W1
    assert w1.header(-1024, 15, 9, 1) == 0xCFC00
    assert w1.header_fields(0xCFC00 | (0xABC << 20)) == (-1024, 15, 9, True)
    assert w1.header_fields(w1.header(1023, 0, 0, 0)) == (1023, 0, 0, False)
    assert w1.header_reserved == 20
    assert w1.descriptor(511, 511, 1) == 0x7FFFF
    assert w1.descriptor_fields(0x7FFFF | (1 << 19)) == (511, 511, 1)
    assert w1.descriptor_reserved == 19
    registers = Registers.from_words([0, 0, 0, 0xFFFF_FFFF, 0, 0, 0, 0], w1)
    assert (registers.width, registers.x0) == (2047, 2047)
    assert w1.screen(1024, 1023) == 0x03FF_0400


def test_w1_column_511():
    w1 = model.W1
    packet = [header(shift=512, geometry=w1), descriptor(504, 511, 1, geometry=w1),
              data({6: 30, 7: 90}, keep=0x80, tlast=1)]
    row_pair = model.parse_packet(packet, w1)
    assert row_pair.voxels == [{}, {511: 90}]
    assert row_pair.loader_cycles == 3
    assert row_pair.live_pixels() == [1022, 1023]
    row_pair.shift = -511
    assert row_pair.live_pixels() == [0]


def test_w1_pixel_1023():
    w1 = model.W1
    packet = [header(shift=1023, weight_x=8, geometry=w1), descriptor(0, 1, 0, geometry=w1),
              data({0: 100, 1: 200}, tlast=1)]
    row_pair = model.parse_packet(packet, w1)
    assert row_pair.samples() == {1022: 50, 1023: 150}

    table = [pack([255, value, 0, 0]) for value in range(256)]
    words, _ = model.composite([row_pair], table, 0xFF, w1)
    assert len(words) == 1024
    assert model.unpack(words[1023]) == [148, 0, 0, 0]
    assert words[1021] == model.CLEARED

    # the warp blends pixel 1023 with the cleared word beyond the scanline
    registers = Registers(0xFF, 0, 0, 1, 0, 1023 * 256 + 8 * 16, 256, 0, 0)
    assert model.warp_pixel(words, words, registers, 0, 0) == pack([74, 0, 0, 127])


def test_w1_shift_range_ends():
    w1 = model.W1
    packet = [header(shift=-1024, geometry=w1), descriptor(504, 511, 0, geometry=w1),
              data({byte: 1 for byte in range(8)}, tlast=1)]
    assert model.parse_packet(packet, w1).live_pixels() == []
    packet[0] = header(shift=1023, geometry=w1)
    assert model.parse_packet(packet, w1).live_pixels() == []


def test_w1_dense_row_pair_costs_259_cycles():
    w1 = model.W1
    packet = [header(geometry=w1)]
    for row in range(2):
        packet.append(descriptor(0, 511, row, geometry=w1))
        packet.extend(data({byte: 1 for byte in range(8)}) for _ in range(64))
    packet[-1].last = 1
    row_pair = model.parse_packet(packet, w1)
    assert row_pair.loader_cycles == 259
    assert row_pair.live_pixels() == list(range(512))


def test_w1_generated_cases_match():
    directories = sorted(path for path in CASES_W1.iterdir() if (path / "stream.hex").exists())
    assert len(directories) == 12, "twelve w1 cases expected"
    for directory in directories:
        for suffix in model.PARTS:
            if suffix and not (directory / f"stream{suffix}.hex").exists():
                continue
            assert model.check_case(directory, suffix, model.W1) == [], directory.name + suffix


def test_w1_cases_need_their_geometry():
    assert model.check_case(CASES_W1 / "edges", "", model.W1) == []
    assert model.check_case(CASES_W1 / "edges") != []


def test_case_check_catches_edit():
    source = CASES / "edges"
    with tempfile.TemporaryDirectory() as scratch:
        copy = Path(scratch) / "edges"
        shutil.copytree(source, copy)
        assert model.check_case(copy) == []
        path = copy / "expected_memory.hex"
        lines = path.read_text().splitlines()
        lines[0] = f"{int(lines[0], 16) ^ 1:016x}"
        path.write_text("\n".join(lines) + "\n")
        assert model.check_case(copy) == ["expected_memory.hex"]


if __name__ == "__main__":
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"pass {name}")
            except Exception as error:
                failures += 1
                print(f"FAIL {name} {error}")
    sys.exit(1 if failures else 0)
