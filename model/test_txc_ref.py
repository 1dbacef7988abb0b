"""Unit tests of the reference model against hand-worked cases."""

import collections
import os

import pytest

import gen_cases
import txc_ref as ref
from txc_ref import Descriptor, Footprint, LaneRequest, Request


# Descriptor and request word

def test_descriptor_pack():
    desc = Descriptor(base=0x1234567, log2_width=8, log2_height=6, max_level=5)
    assert desc.pack() == 0x56_8123_4567
    assert Descriptor.unpack(0xABCDEF_56_8123_4567) == Descriptor(
        base=0x1234567, log2_width=8, log2_height=6, max_level=5, reserved=0xABCDEF)


def test_descriptor_write_example():
    desc = Descriptor(base=0x0012000, log2_width=8, log2_height=8, max_level=6)
    assert desc.pack() == 0x00000068_80012000
    model = ref.TxcModel()
    model.ctl_write(0x00A, 0x80012000)
    assert model.descriptors[5] == 0
    model.ctl_write(0x00B, 0x00000068)
    assert model.descriptor(5) == desc


def test_request_pack():
    request = Request(ray=0xBEEF, texture=0x12, bias=0xF0, u=0x3F000000,
                      v=0x3E800000, width=0x2C00)
    assert request.pack() == 0x2C00_3E800000_3F000000_F012BEEF
    assert Request.unpack(request.pack()) == request


# Mip level

LOD_DESC = Descriptor(base=0, log2_width=8, log2_height=6, max_level=7)


@pytest.mark.parametrize("width, bias, lod, level", [
    (0x2C00, 0x00, 64, 4),      # 2^-4: 16 (11 - 15) + 0 + 128
    (0x2E00, 0x00, 72, 4),      # 1.5 x 2^-4: m[9:6] = 8
    (0x2C00, 0xF0, 48, 3),      # bias -1.0
    (0x2C00, 0xF8, 56, 3),      # bias -0.5
    (0x2E00, 0xF8, 64, 4),
    (0x2400, 0x00, 32, 2),      # 2^-6
    (0x2400, 0x80, -96, 0),     # bias -8.0 clamps at 0
    (0x2400, 0x7F, 159, 4),     # bias +7.9375 clamps at log2_height - 2
    (0xAC00, 0x00, 64, 4),      # sign ignored
    (0x7BFF, 0x00, 383, 4),     # largest finite width
    (0x0400, 0x00, -96, 0),     # smallest normal width
])
def test_mip_level(width, bias, lod, level):
    assert ref.lod_fixed(width, bias, LOD_DESC) == lod
    assert ref.mip_level(width, bias, LOD_DESC) == level


@pytest.mark.parametrize("width, level", [
    (0x0000, 0), (0x8000, 0), (0x0001, 0), (0x03FF, 0),
    (0x7C00, 4), (0xFC00, 4), (0x7E00, 4), (0x7C01, 4),
])
def test_mip_level_special_widths(width, level):
    assert ref.lod_fixed(width, 0x7F, LOD_DESC) is None
    assert ref.mip_level(width, 0x7F, LOD_DESC) == level


def test_top_level():
    assert ref.top_level(LOD_DESC) == 4
    assert ref.top_level(Descriptor(0, 8, 6, 2)) == 2
    assert ref.top_level(Descriptor(0, 3, 9, 15)) == 1
    assert ref.mip_level(0x7C00, 0, Descriptor(0, 2, 2, 15)) == 0


# Texel coordinates

@pytest.mark.parametrize("bits, fraction", [
    (0x3F000000, 0x800000),     # 0.5
    (0x3E800000, 0x400000),     # 0.25
    (0x3FE00000, 0xC00000),     # 1.75
    (0xBE800000, 0xC00000),     # -0.25
    (0x3F800000, 0x000000),     # 1.0
    (0xBF800000, 0x000000),     # -1.0
    (0x3F7FFFFF, 0xFFFFFF),     # just below 1.0
    (0x00000000, 0), (0x80000000, 0),
    (0x00000001, 0), (0x807FFFFF, 0),
    (0x7F800000, 0), (0xFF800000, 0), (0x7FC00000, 0), (0x7F800001, 0),
    (0x33800000, 1),            # 2^-24
    (0x33C00000, 1),            # 1.5 x 2^-24, truncated
    (0xB3C00000, 0xFFFFFF),     # -1.5 x 2^-24, truncated then negated
    (0x33000000, 0),            # 2^-25, right shift of 24
    (0x4A800001, 0x800000),     # 2^22 + 0.5, left shift of 23
    (0xCA800001, 0x800000),     # -(2^22 + 0.5)
    (0x4B000001, 0),            # 2^23 + 1, left shift of 24
    (0x7F7FFFFF, 0),            # largest finite
])
def test_texel_fraction(bits, fraction):
    assert ref.texel_fraction(bits) == fraction


@pytest.mark.parametrize("fraction, log2_size, level, expected", [
    (0x800000, 4, 0, (7, 8, 128)),      # u = 0.5 on 16 texels: 8.0 - 0.5
    (0x000000, 4, 0, (15, 0, 128)),     # u = 0 wraps to the last texel
    (0x123456, 8, 2, (4, 5, 13)),       # 0x123456 >> 10 = 1165, minus 128
    (0x400000, 2, 0, (0, 1, 128)),
    (0xFFFFFF, 2, 0, (3, 0, 127)),
])
def test_texel_coordinate(fraction, log2_size, level, expected):
    assert ref.texel_coordinate(fraction, log2_size, level) == expected


# Tiles, lines and banks

def test_level_offset():
    desc = Descriptor(base=0x1000, log2_width=6, log2_height=5, max_level=3)
    assert [ref.level_offset(desc, k) for k in range(4)] == [0, 128, 160, 168]
    assert ref.line_address(desc, 1, 3, 2) == 0x1093


def test_line_address_wraps():
    desc = Descriptor(base=0xFFFFFF0, log2_width=6, log2_height=6, max_level=0)
    assert ref.line_address(desc, 0, 15, 1) == 0x0F


def test_set_and_tag():
    assert ref.cache_set(0xABCDEF7) == 0x37
    assert ref.cache_tag(0xABCDEF7) == 0x2AF37B


def test_bank_table():
    rows = [[ref.bank_of(tx, ty) for tx in range(4)] for ty in range(4)]
    assert rows == [[0, 1, 2, 3], [2, 3, 0, 1], [1, 0, 3, 2], [3, 2, 1, 0]]


def group_banks(tx, ty):
    return {ref.bank_of(tx + i, ty + j) for i in (0, 1) for j in (0, 1)}


def test_bank_aligned_groups():
    for tx in range(0, 64, 2):
        for ty in range(0, 64, 2):
            assert group_banks(tx, ty) == {0, 1, 2, 3}


def test_bank_neighbours_differ():
    for tx in range(64):
        for ty in range(64):
            assert ref.bank_of(tx, ty) != ref.bank_of(tx + 1, ty)
            assert ref.bank_of(tx, ty) != ref.bank_of(tx, ty + 1)


def test_bank_odd_group_repeats():
    # A group at odd tx and odd ty has two banks only: its diagonals collide.
    assert group_banks(1, 0) == {0, 1, 2, 3}
    assert group_banks(0, 1) == {0, 1, 2, 3}
    assert group_banks(1, 1) == {0, 3}
    assert group_banks(3, 1) == {1, 2}


# Splitting

SPLIT_DESC = Descriptor(base=0x100, log2_width=4, log2_height=4, max_level=0)


def make_footprint(desc, x0, y0, fx=10, fy=20, level=0):
    width = 1 << (desc.log2_width - level)
    height = 1 << (desc.log2_height - level)
    return Footprint(level=level, width=width, height=height,
                     x=(x0, (x0 + 1) % width), y=(y0, (y0 + 1) % height),
                     fx=fx, fy=fy)


def summary(tiles):
    return [(t.line, t.bank, t.mask, t.x0, t.y0) for t in tiles]


def test_split_none():
    tiles = ref.split(make_footprint(SPLIT_DESC, 5, 6), SPLIT_DESC)
    assert summary(tiles) == [(0x105, 3, 0xF, 1, 2)]


def test_split_x():
    tiles = ref.split(make_footprint(SPLIT_DESC, 7, 5), SPLIT_DESC)
    assert summary(tiles) == [(0x105, 3, 0x5, 3, 1), (0x106, 0, 0xA, 3, 1)]


def test_split_y():
    tiles = ref.split(make_footprint(SPLIT_DESC, 5, 11), SPLIT_DESC)
    assert summary(tiles) == [(0x109, 0, 0x3, 1, 3), (0x10D, 2, 0xC, 1, 3)]


def test_split_both():
    tiles = ref.split(make_footprint(SPLIT_DESC, 3, 3), SPLIT_DESC)
    assert summary(tiles) == [(0x100, 0, 1, 3, 3), (0x101, 1, 2, 3, 3),
                              (0x104, 2, 4, 3, 3), (0x105, 3, 8, 3, 3)]


def test_split_texture_edge_wraps():
    tiles = ref.split(make_footprint(SPLIT_DESC, 15, 15), SPLIT_DESC)
    assert summary(tiles) == [(0x10F, 0, 1, 3, 3), (0x10C, 3, 2, 3, 3),
                              (0x103, 3, 4, 3, 3), (0x100, 0, 8, 3, 3)]


def test_split_x_edge_wraps_in_row():
    tiles = ref.split(make_footprint(SPLIT_DESC, 15, 9), SPLIT_DESC)
    assert [(t.tx, t.ty, t.mask) for t in tiles] == [(3, 2, 0x5), (0, 2, 0xA)]


def test_split_four_texel_level():
    desc = Descriptor(base=0x200, log2_width=2, log2_height=4, max_level=0)
    tiles = ref.split(make_footprint(desc, 3, 2), desc)
    assert summary(tiles) == [(0x200, 0, 0xF, 3, 2)]
    tiles = ref.split(make_footprint(desc, 3, 7), desc)
    assert summary(tiles) == [(0x201, 2, 0x3, 3, 3), (0x202, 1, 0xC, 3, 3)]


def test_split_at_level():
    # Level 2 of a 64 x 16 texture is 16 x 4: x splits, y never does.
    desc = Descriptor(base=0x400, log2_width=6, log2_height=4, max_level=2)
    tiles = ref.split(make_footprint(desc, 11, 3, level=2), desc)
    assert ref.level_offset(desc, 2) == 64 + 16
    assert summary(tiles) == [(0x400 + 80 + 2, 2, 0x5, 3, 3),
                              (0x400 + 80 + 3, 3, 0xA, 3, 3)]


# Bin entry

def test_bin_entry():
    word = ref.pack_bin_entry(0x1234, True, 5, 3, 2, 0xA, 0x80, 0xFF)
    assert word == 0x3FE0_2ACB_1234
    assert ref.unpack_bin_entry(word) == dict(ray=0x1234, split=1, tracker=5, x0=3,
                                              y0=2, mask=0xA, fx=0x80, fy=0xFF)


# Bilinear weights

def test_weights_centre():
    assert ref.texel_weights(128, 128) == [[64, 64], [64, 64]]


def test_weights_truncated():
    # wx = (192, 64), wy = (64, 192)
    assert ref.texel_weights(64, 192) == [[48, 16], [144, 48]]
    assert ref.texel_weights(1, 1) == [[254, 0], [0, 0]]
    assert ref.texel_weights(255, 255) == [[0, 0], [0, 254]]


R1_WEIGHT_TOTAL = {
    (0, 0): 256, (0, 1): 256, (0, 128): 256, (0, 255): 256,
    (1, 0): 256, (1, 1): 254, (1, 128): 254, (1, 255): 254,
    (128, 0): 256, (128, 1): 254, (128, 128): 256, (128, 255): 254,
    (255, 0): 256, (255, 1): 254, (255, 128): 254, (255, 255): 254,
}


@pytest.mark.parametrize("fx, fy", sorted(R1_WEIGHT_TOTAL))
def test_r1_white_tile(fx, fy):
    white = bytes([255] * 64)
    for x0 in range(4):
        for y0 in range(4):
            sums = ref.tile_sums(white, 0xF, x0, y0, fx, fy)
            assert sums == (255 * R1_WEIGHT_TOTAL[(fx, fy)],) * 4
            assert max(sums) <= 65280


def test_weights_never_exceed_256():
    for fx in range(256):
        for fy in range(256):
            assert sum(map(sum, ref.texel_weights(fx, fy))) <= 256


RAMP = bytes(range(64))


def test_tile_sums():
    # Texels (1, 2), (2, 2), (1, 3), (2, 3) have red 36, 40, 52, 56.
    assert ref.tile_sums(RAMP, 0xF, 1, 2, 64, 192) == (12544, 12800, 13056, 13312)
    assert ref.tile_sums(RAMP, 0x5, 1, 2, 64, 192)[0] == 48 * 36 + 144 * 52
    assert ref.tile_sums(RAMP, 0xA, 1, 2, 64, 192)[0] == 16 * 40 + 48 * 56


def test_tile_sums_position_wraps_in_tile():
    # Footprint texel (1, 0) of position (3, 0) is texel (0, 0) of the next tile.
    assert ref.tile_sums(RAMP, 0x2, 3, 0, 128, 0)[0] == 128 * 0
    assert ref.tile_sums(RAMP, 0x2, 3, 1, 128, 0)[0] == 128 * 16
    assert ref.tile_sums(RAMP, 0x1, 3, 1, 128, 0)[0] == 128 * 28


# Memory image

def test_memory_byte():
    assert ref.memory_byte(0, 0) == 0
    assert ref.memory_byte(1, 0) == 0x37
    assert ref.memory_byte(2, 0) == 0x6E
    assert ref.memory_byte(1 << 32 | 1, 0) == 0x37
    assert ref.line_bytes(0, 0)[:3] == bytes([0, 0x37, 0x6E])


def test_memory_generation_changes_bytes():
    # A new generation must change the texels, or an invalidate shows nothing
    for address in (1, 0x12345, 0xFFFFFFF3):
        line = address >> 6
        assert len({ref.line_bytes(line, g) for g in range(16)}) == 16


def test_memory_white_generation():
    for line in (0, 0x1234, ref.LINE_MASK):
        assert ref.line_bytes(line, ref.WHITE_GENERATION) == bytes([255] * 64)


# Bank cache

def test_cache_fill_order_and_plru():
    bank = ref.BankCache()
    lines = [set_line << 6 | 5 for set_line in range(6)]
    for line in lines[:4]:
        assert bank.access(line, lambda line: line)[0] is False
    assert [bank.lookup(line) for line in lines[:4]] == [0, 1, 2, 3]
    assert bank.access(lines[0], lambda line: line) == (True, lines[0])
    # After ways 0, 1, 2, 3, 0 the tree points at ways 2-3, then at way 2.
    bank.access(lines[4], lambda line: line)
    assert bank.lookup(lines[4]) == 2
    assert bank.lookup(lines[2]) is None
    assert (bank.hits, bank.misses, bank.evictions) == (1, 5, 1)


def test_cache_true_lru_differs():
    bank = ref.BankCache(policy="lru")
    lines = [set_line << 6 | 5 for set_line in range(6)]
    for line in lines[:4] + lines[:1] + lines[4:5]:
        bank.access(line, lambda line: line)
    assert bank.lookup(lines[4]) == 1


def test_cache_invalidate():
    bank = ref.BankCache()
    bank.access(7, lambda line: line)
    bank.invalidate()
    assert bank.access(7, lambda line: line)[0] is False


# Whole-cache model

TEXTURE = Descriptor(base=0x1000, log2_width=4, log2_height=4, max_level=0)


def aimed(ray, x0, fx, y0, fy, texture=0, log2_size=4):
    """Request whose level-0 footprint starts at (x0, y0)."""
    def axis(c0, fraction):
        position = (c0 * 256 + fraction + 128) % (256 << log2_size)
        return ref.float32_bits(position / (256 << log2_size))
    return Request(ray=ray, texture=texture, bias=0, u=axis(x0, fx),
                   v=axis(y0, fy), width=0)


def model_with_texture():
    model = ref.TxcModel()
    model.set_descriptor(0, TEXTURE)
    return model


def test_aimed_request():
    model = model_with_texture()
    foot = ref.footprint(aimed(1, 9, 200, 14, 3), TEXTURE)
    assert (foot.x, foot.fx, foot.y, foot.fy) == ((9, 10), 200, (14, 15), 3)
    assert model.descriptor(0) == TEXTURE


def test_model_split_sums_add_up():
    model = model_with_texture()
    request = aimed(7, 3, 77, 11, 190)
    responses = model.run_phase([LaneRequest(0, 0, request)])
    assert len(responses) == 4
    assert [r.fragments for r in responses] == [4] * 4
    assert [r.last for r in responses] == [False, False, False, True]
    total = tuple(sum(r.sums[c] for r in responses) for c in range(4))
    assert total == model.sums_of(request)

    # Direct bilinear sum of the four texels
    texels = [(3, 11), (4, 11), (3, 12), (4, 12)]
    weights = [w for row in ref.texel_weights(77, 190) for w in row]
    red = 0
    for (x, y), weight in zip(texels, weights):
        line = TEXTURE.base + (y >> 2) * 4 + (x >> 2)
        red += weight * ref.memory_byte(line * 64 + 16 * (y % 4) + 4 * (x % 4), 0)
    assert total[0] == red


def test_model_lanes_share_bin():
    model = model_with_texture()
    model.ctl_write(ref.CTL_TIMEOUT, 1023)
    phase = [LaneRequest(0, 0, aimed(1, 5, 0, 5, 0)),
             LaneRequest(1, 0, aimed(2, 6, 0, 6, 0))]
    responses = model.run_phase(phase)
    assert [r.ray for r in responses] == [1, 2]
    assert [r.hit for r in responses] == [False, True]
    assert model.counters["l2_requests"] == 1


def test_model_full_bin_and_second_batch():
    model = model_with_texture()
    phase = [LaneRequest(0, 0, aimed(ray, 5, ray, 5, 0)) for ray in range(33)]
    responses = model.run_phase(phase)
    assert len(responses) == 33
    assert sum(not r.hit for r in responses) == 1
    assert all(r.last for r in responses)


def test_model_pressure_flush():
    model = model_with_texture()
    model.set_descriptor(1, Descriptor(base=0x2000, log2_width=4, log2_height=4,
                                       max_level=0))
    model.ctl_write(ref.CTL_TIMEOUT, 1023)
    phase = [LaneRequest(0, 0, aimed(k, 4 * k % 16 + 1, 0, 4 * (k // 4) + 1, 0))
             for k in range(16)]
    phase.append(LaneRequest(0, 0, aimed(99, 1, 0, 1, 0, texture=1)))
    responses = model.run_phase(phase)
    assert len({r.line for r in responses}) == 17
    # The oldest bin is closed for ray 99, which waits for the timeout
    assert responses[0].ray == 0
    assert responses[-1].ray == 99
    assert responses[-1].cycle > 1023
    assert model.counters["l2_requests"] == 17
    assert causes(model) == (0, 16, 1)


def causes(model):
    return tuple(model.ctl_read(address) for address in
                 (ref.CTL_FLUSH_FULL, ref.CTL_FLUSH_TIMEOUT, ref.CTL_FLUSH_FORCED))


def test_model_full_at_the_timeout_edge():
    # With TIMEOUT 30 a bin takes entries in 32 cycles
    model = model_with_texture()
    model.ctl_write(ref.CTL_TIMEOUT, 30)
    model.run_phase([LaneRequest(0, 0, aimed(ray, 5, 0, 5, 0)) for ray in range(32)])
    assert causes(model) == (1, 0, 0)
    phase = [LaneRequest(0, 1 if ray == 131 else 0, aimed(ray, 5, 0, 5, 0))
             for ray in range(100, 132)]
    model.run_phase(phase)
    assert causes(model) == (1, 2, 0)


def test_model_forced_close_at_the_timeout_edge():
    # Sixteen bins from cycle 0, then a seventeenth line at cycle 15 + 1 + gap
    for gap, expected in ((84, (0, 16, 1)), (85, (0, 17, 0))):
        model = model_with_texture()
        model.set_descriptor(1, Descriptor(base=0x2000, log2_width=4, log2_height=4,
                                           max_level=0))
        model.ctl_write(ref.CTL_TIMEOUT, 100)
        phase = [LaneRequest(0, 0, aimed(k, 4 * k % 16 + 1, 0, 4 * (k // 4) + 1, 0))
                 for k in range(16)]
        phase.append(LaneRequest(0, gap, aimed(99, 1, 0, 1, 0, texture=1)))
        model.run_phase(phase)
        assert causes(model) == expected


def test_model_lanes_take_turns_for_the_last_bin():
    # Every request needs a bin of its own, so once the sixteen are taken
    # the lanes meet at each bin that frees.
    model = ref.TxcModel()
    model.set_descriptor(0, Descriptor(base=0x1000, log2_width=6, log2_height=6,
                                       max_level=0))
    phase = []
    for n in range(40):
        for lane in (0, 1):
            k = 2 * n + lane
            phase.append(LaneRequest(lane, 0, aimed(k, 4 * (k % 16) + 1, 0, 4 * (k // 16) + 1, 0,
                                                    log2_size=6)))
    responses = model.run_phase(phase)
    assert [r.lane for r in responses] == [0, 1] * 40
    assert not model.prefer1
    assert causes(model)[0] == 0 and sum(causes(model)) == 80


def test_model_lanes_take_turns_for_the_last_tracker_entry():
    # One entry free, and both lanes send two split requests. Lane 0 gets
    # the first contest after reset, lane 1 the second.
    model = model_with_texture()
    model.tracker.count = [1] * (ref.NUM_TRACK - 1) + [0]
    phase = [LaneRequest(lane, 0, aimed(10 * lane + n, 3, 0, 4 * n + 1, 0))
             for lane in (0, 1) for n in range(2)]
    responses = model.run_phase(phase)
    order = [r.ray for r in responses if r.last]
    assert order == [0, 10, 1, 11]
    assert model.tracker.turn == 1


def test_model_cause_counters_clear_and_reset():
    model = model_with_texture()
    model.run_phase([LaneRequest(0, 0, aimed(1, 5, 0, 5, 0))])
    assert causes(model) == (0, 1, 0)
    model.ctl_write(ref.CTL_FLUSH_FULL, 7)
    assert causes(model) == (0, 1, 0)
    model.ctl_write(ref.CTL_FLUSH_TIMEOUT, 7)
    assert causes(model) == (0, 0, 0)
    model.run_phase([LaneRequest(0, 0, aimed(2, 5, 0, 5, 0))])
    model.reset()
    assert causes(model) == (0, 0, 0)
    assert model.ctl_read(0x20B) == 0


def test_model_clear_counters():
    model = model_with_texture()
    model.run_phase([LaneRequest(0, 0, aimed(1, 3, 0, 3, 0)),
                     LaneRequest(1, 0, aimed(2, 5, 0, 5, 0))])
    model.drop_fill()
    assert all(model.counters[name] for name in ("requests", "responses", "l2_requests",
                                                 "fills_dropped", "flush_timeout"))
    model.ctl_write(ref.CTL_TIMEOUT, 5)
    model.ctl_write(ref.CTL_CLEAR_COUNTERS, 0x1234)
    for address in ref.COUNTER_NAMES:
        assert model.ctl_read(address) == 0
    assert model.ctl_read(ref.CTL_CLEAR_COUNTERS) == 0
    assert model.ctl_read(ref.CTL_TIMEOUT) == 5
    assert model.descriptor(0) == TEXTURE


def test_model_unused_addresses():
    model = model_with_texture()
    model.run_phase([LaneRequest(0, 0, aimed(1, 3, 0, 3, 0))])
    before = dict(model.counters)
    for address in (0x20C, 0x20D, 0x2FF, 0x800, ref.CTL_LAST):
        model.ctl_write(address, 0xFFFFFFFF)
        assert model.ctl_read(address) == 0
    assert model.counters == before
    assert model.ctl_read(ref.CTL_TIMEOUT) == 64


def test_counter_bounds():
    events = {10: 2, 11: 1, 12: 2, 20: 1}
    assert ref.counter_bounds(events, 13) == (3, 5)
    assert ref.counter_bounds(events, 14) == (5, 5)
    assert ref.counter_bounds(events, 14, clear_edge=11) == (2, 3)
    assert ref.counter_bounds(events, 21, clear_edge=12) == (0, 3)
    assert ref.counter_bounds(events, 22, clear_edge=12) == (1, 3)


def test_model_control_registers():
    model = ref.TxcModel()
    assert model.ctl_read(ref.CTL_ID) == 0x54584302
    assert model.ctl_read(ref.CTL_TIMEOUT) == 64
    model.ctl_write(ref.CTL_TIMEOUT, 0xFFFFFFFF)
    assert model.ctl_read(ref.CTL_TIMEOUT) == 1023
    model.ctl_write(6, 0x89ABCDEF)
    assert model.descriptors[3] == 0
    model.ctl_write(7, 0x00000042)
    assert model.descriptors[3] == 0x42_89ABCDEF
    assert model.ctl_read(6) == 0


def test_model_counters_and_reset():
    model = model_with_texture()
    phase = [LaneRequest(0, 0, aimed(1, 3, 0, 3, 0)),
             LaneRequest(1, 0, aimed(2, 5, 0, 5, 0))]
    model.run_phase(phase)
    assert model.ctl_read(ref.CTL_REQUESTS) == 2
    assert model.ctl_read(ref.CTL_RESPONSES) == 5
    assert model.ctl_read(ref.CTL_L2_REQUESTS) == 4
    model.ctl_write(ref.CTL_REQUESTS, 1)
    assert model.ctl_read(ref.CTL_REQUESTS) == 0
    assert model.ctl_read(ref.CTL_RESPONSES) == 5
    model.ctl_write(ref.CTL_TIMEOUT, 5)
    model.reset()
    assert model.ctl_read(ref.CTL_RESPONSES) == 0
    assert model.ctl_read(ref.CTL_TIMEOUT) == 64
    assert model.descriptor(0) == TEXTURE


def test_model_invalidate_refetches():
    model = model_with_texture()
    phase = [LaneRequest(0, 0, aimed(1, 5, 0, 5, 0))]
    model.run_phase(phase)
    model.run_phase([LaneRequest(0, 0, aimed(2, 5, 0, 5, 0))])
    assert model.counters["l2_requests"] == 1
    model.ctl_write(ref.CTL_INVALIDATE, 1)
    model.run_phase([LaneRequest(0, 0, aimed(3, 5, 0, 5, 0))])
    assert model.counters["l2_requests"] == 2


def test_model_timed_write():
    model = model_with_texture()
    model.run_phase([LaneRequest(0, 0, aimed(1, 5, 0, 5, 0))],
                    timed_writes=[(20, ref.CTL_TIMEOUT, 300)])
    assert model.timeout == 300


# Case records

def test_case_repeat_counts():
    case = gen_cases.Case("repeat", 0)
    case.texture(0, 0x1000, 4, 4, 0)
    case.at_tile(0, 0, 1, 1)
    case.at_tile(1, 0, 2, 2)
    case.repeat(3)
    case.read(ref.CTL_REQUESTS)
    case.end_phase()
    assert len(case.exp_records) == 2
    kinds = [word >> 48 & 0xFF for word in case.ctl_records]
    read = case.ctl_records[kinds.index(gen_cases.READ)]
    assert kinds.index(gen_cases.REPEAT) < kinds.index(gen_cases.READ)
    assert read & 0xFFFFFFFF == 8


def test_case_flush_figures():
    case = gen_cases.Case("figures", 0)
    case.texture(0, 0x1000, 4, 4, 0)
    case.at_tile(0, 0, 1, 1)
    case.at_tile(1, 0, 2, 2)
    case.at_tile(0, 0, 1, 1, hold=True)
    case.end_phase()
    figures = {word >> 32 & 0xFFF: word & 0xFFFFFFFF for word in case.ctl_records
               if word >> 48 & 0xFF == gen_cases.CAUSE}
    bins = [word & 0xFFFFFFFF for word in case.ctl_records
            if word >> 48 & 0xFF == gen_cases.BINS]
    # the held request waits for the bins before it, so each bin holds one entry
    assert figures == {ref.CTL_FLUSH_FULL: 0, ref.CTL_FLUSH_TIMEOUT: 3, ref.CTL_FLUSH_FORCED: 0}
    assert bins == [3 | 3 << 16]


def test_case_bin_records():
    case = gen_cases.Case("bins", 0)
    case.texture(0, 0x1000, 4, 4, 0)
    first = case.at_tile(0, 0, 1, 1)
    last = case.at_tile(0, 0, 1, 1)
    lone = case.at_tile(1, 0, 2, 2)
    case.event("full", last.ray, first.ray)
    case.either(lone.ray, last.ray)
    case.at_edge(first.ray, 12, ref.CTL_TIMEOUT, write=True, data=1023)
    case.after_response(lone.ray, 4, ref.CTL_FLUSH_FORCED)
    case.keep_steady()
    case.end_phase()
    records = {word >> 48 & 0xFF: word for word in case.ctl_records}
    assert records[gen_cases.EVENT] & 0xFFFFFFFF == last.ray | first.ray << 16
    assert records[gen_cases.EVENT] >> 32 & 0xFFF == ref.CTL_FLUSH_FULL
    assert records[gen_cases.EITHER] & 0xFFFFFFFF == lone.ray | last.ray << 16
    assert records[gen_cases.WRITE_AT] & 0xFFFFFFFF == first.ray | 1023 << 16
    assert records[gen_cases.WRITE_AT] >> 56 == 12
    assert records[gen_cases.READ_AFTER] & 0xFFFF == lone.ray
    assert gen_cases.STEADY in records
    # a declared phase gives no figures, and the model takes the write
    assert gen_cases.CAUSE not in records and gen_cases.BINS not in records
    assert case.model.timeout == 1023


def test_case_exp_records():
    case = gen_cases.Case("records", 0)
    case.texture(0, 0x1000, 4, 4, 0)
    first = case.aim(0, 0, 1, 1)
    again = case.aim(1, 0, 2, 2, hold=True)
    case.end_phase()
    rays = {word & 0xFFFF for word in case.exp_records}
    assert rays == {first.ray, again.ray}
    assert all(word >> 86 == 0 for word in case.exp_records)
    assert case.req_records[1] >> 116 & 1 == 1


# Case files

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def read_records(path, digits):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("//") and "model/gen_cases.py" in lines[0]
    assert lines[-1] == "f" * digits
    assert all(len(line) == digits for line in lines[1:])
    return [int(line, 16) for line in lines[1:-1]]


def test_case_files_are_current():
    for name, build in gen_cases.TESTS.items():
        for filename, text in build().files():
            with open(os.path.join(CASES, filename)) as handle:
                assert handle.read() == text, filename


def test_case_files_size():
    total = sum(os.path.getsize(os.path.join(CASES, name))
                for name in os.listdir(CASES))
    assert total < 2 << 20


@pytest.mark.parametrize("name", sorted(gen_cases.TESTS))
def test_case_file_records(name):
    requests = read_records(os.path.join(CASES, f"{name}.req.hex"), 32)
    expected = read_records(os.path.join(CASES, f"{name}.exp.hex"), 24)
    controls = read_records(os.path.join(CASES, f"{name}.ctl.hex"), 16)

    rays = [word & 0xFFFF for word in requests]
    assert len(set(rays)) == len(rays)
    last_phase = {0: 0, 1: 0}
    for word in requests:
        lane, phase = word >> 112 & 1, word >> 113 & 7
        assert word >> 119 & 1 == 0
        assert phase >= last_phase[lane]
        last_phase[lane] = phase

    fragments = collections.defaultdict(list)
    for word in expected:
        assert word >> 96 == 0
        fragments[word & 0xFFFF].append(word >> 80 & 7)
        if word >> 80 & 7 != 1:
            assert word >> 86 == 0
    assert set(fragments) == set(rays)
    for counts in fragments.values():
        assert counts[0] in (1, 2, 4) and counts == [counts[0]] * counts[0]

    for word in controls:
        assert word >> 48 & 0xFF in range(18)
