"""Directed tests of the reference model against the specification."""

import itertools
from dataclasses import replace

import numpy as np
import pytest

from model import performance
from model import reference as ref
from model.reference import CascadeConfig, Fragment

FULL = (1 << 20) - 1


def nested_config():
    """Cascades about the center of the space, each twice as wide as the one inside."""
    config = []
    for cascade in range(ref.CASCADES):
        half = (1 << 16) << cascade
        low = (1 << 19) - half
        high = min((1 << 19) + half, FULL)
        band = (2 * half) >> 4
        scale = (4095, 2048, 1024, 512)[cascade]
        offset = -((low * scale) >> 9)
        config.append(CascadeConfig(x0=low, x1=high, y0=low, y1=high, band=band,
                                    recip=ref.band_reciprocal(band), scale_x=scale,
                                    scale_y=scale, offset_x=offset, offset_y=offset,
                                    bias=-16 * (cascade + 1)))
    return config


# Blend

def test_worked_blend_example():
    weights = ref.bilinear_weights(128, 128)
    assert weights == (16384, 16384, 16384, 16384)
    lit_texels = ref.lit_sum([900, 100, 100, 900], weights, reference=500)
    assert lit_texels == 32768
    assert ref.blend(lit_texels, 0, 255) == 128


def test_worked_blend_example_end_to_end():
    # One cascade over the whole space with a unit step, so u = x + offset exactly.
    config = [CascadeConfig(x0=0, x1=FULL, y0=0, y1=FULL, band=0, scale_x=512,
                            scale_y=512, offset_x=0, offset_y=0)] * ref.CASCADES
    lit_at = {(10, 20), (11, 21)}

    def texel(cascade, tx, ty):
        return 40000 if (tx, ty) in lit_at else 10000

    # u = 10.5 + 0.5 texels gives origin 10 and fraction 128
    fragment = Fragment(x=11 * 256, y=21 * 256, depth=20000, tag=0x5A)
    sample = ref.evaluate(config, fragment, texel)
    (footprint,) = sample.footprints
    assert (footprint.ox, footprint.oy, footprint.fu, footprint.fv) == (10, 20, 128, 128)
    assert ref.sample(config, fragment, texel) == 0x5A80


@pytest.mark.parametrize("lit_selected, lit_next, weight, lit", [
    (65536, 0, 128, 128),
    (0, 65536, 0, 255),
    (65536, 65536, 17, 255),
    (0, 0, 200, 0),
    (65536, 0, 255, 255),
    (0, 65536, 255, 0),
])
def test_blend_shares(lit_selected, lit_next, weight, lit):
    assert ref.blend(lit_selected, lit_next, weight) == lit


# Cascade selection

def test_innermost_cascade_wins():
    config = nested_config()
    center = 1 << 19
    assert ref.select_cascade(config, center, center) == 0
    assert ref.select_cascade(config, config[0].x1, center) == 1
    assert ref.select_cascade(config, config[0].x1 - 1, center) == 0
    assert ref.select_cascade(config, center, config[1].y0 - 1) == 2
    assert ref.select_cascade(config, 0, 0) == 3


def test_lower_number_wins_when_not_nested():
    config = [CascadeConfig(x0=100, x1=200, y0=100, y1=200),
              CascadeConfig(x0=0, x1=50, y0=0, y1=50),
              CascadeConfig(x0=150, x1=300, y0=150, y1=300),
              CascadeConfig(x0=0, x1=FULL, y0=0, y1=FULL)]
    assert ref.select_cascade(config, 160, 160) == 0
    assert ref.select_cascade(config, 250, 250) == 2
    assert ref.select_cascade(config, 60, 60) == 3


def test_no_cascade_gives_full_light():
    config = nested_config()
    config[3] = CascadeConfig(x0=16, x1=FULL, y0=16, y1=FULL)
    fragment = Fragment(x=3, y=1 << 19, depth=0xFFFF, tag=0xC3)
    sample = ref.evaluate(config, fragment, lambda cascade, tx, ty: 0)
    assert sample.selected is None
    assert sample.footprints == []
    assert ref.sample(config, fragment) == 0xC3FF


# Blend weight

@pytest.mark.parametrize("distance, weight", [
    (0, 0),
    (1, 0),
    (32, 0),
    (33, 1),
    (4096, 127),
    (8191, 254),
    (8192, 255),
    (100000, 255),
])
def test_weight_in_and_out_of_band(distance, weight):
    entry = CascadeConfig(band=8192, recip=ref.band_reciprocal(8192))
    assert entry.recip == 2040
    assert ref.blend_weight(entry, 0, distance) == weight


def test_weight_of_cascade_3_is_full():
    entry = CascadeConfig(band=8192, recip=2040)
    assert ref.blend_weight(entry, 3, 0) == 255
    assert ref.next_cascade(3, ref.blend_weight(entry, 3, 0)) is None


def test_weight_is_limited_to_255():
    entry = CascadeConfig(band=1000, recip=0xFFFF)
    assert ref.blend_weight(entry, 1, 999) == 255


def test_edge_distance_takes_nearest_edge():
    entry = CascadeConfig(x0=1000, x1=2000, y0=5000, y1=9000)
    assert ref.edge_distance(entry, 1000, 7000) == 0
    assert ref.edge_distance(entry, 1999, 7000) == 0
    assert ref.edge_distance(entry, 1500, 5010) == 10
    assert ref.edge_distance(entry, 1500, 8990) == 9


def test_band_reads_next_cascade():
    config = nested_config()
    center = 1 << 19
    inside_band = ref.evaluate(config, Fragment(x=config[0].x1 - 100, y=center, depth=0))
    assert [footprint.cascade for footprint in inside_band.footprints] == [0, 1]
    assert inside_band.weight == (99 * config[0].recip) >> 16
    past_band = ref.evaluate(config, Fragment(x=center, y=center, depth=0))
    assert [footprint.cascade for footprint in past_band.footprints] == [0]


# Coordinate transform

@pytest.mark.parametrize("coordinate, scale, offset, texel", [
    (1 << 17, 4095, 0, 4095 << 8),
    (FULL, 4095, 0, FULL),
    (FULL, 4095, -(1 << 23), 0),
    (FULL, 4095, -(8386552 - 256), 256),
    (100, 512, -1000, 0),
    (1 << 19, 1024, -(1 << 20), 0),
    (1 << 19, 1024, -(1 << 20) + 1, 1),
    (FULL, 512, (1 << 23) - 1, FULL),
    (FULL, 512, 0, FULL),
    (12345, 3, 7, ((12345 * 3) >> 9) + 7),
])
def test_transform_range(coordinate, scale, offset, texel):
    assert ref.transform(coordinate, scale, offset) == texel


def test_scale_4095_product_truncates():
    assert (FULL * 4095) >> 9 == 8386552
    assert ref.transform(FULL, 4095, -8386552) == 0
    assert ref.transform(FULL, 4095, -8386551) == 1


# Footprint

@pytest.mark.parametrize("texel, origin, fraction", [
    (0, 0, 0),
    (127, 0, 0),
    (128, 0, 0),
    (200, 0, 72),
    (383, 0, 255),
    (384, 1, 0),
    (4094 * 256 + 127, 4093, 255),
    (4094 * 256 + 128, 4094, 0),
    (4095 * 256 + 127, 4094, 255),
    (4095 * 256 + 128, 4094, 255),
    (FULL, 4094, 255),
])
def test_footprint_origin(texel, origin, fraction):
    assert ref.footprint_axis(texel) == (origin, fraction)


def test_bilinear_weights_sum():
    for fu, fv in itertools.product((0, 1, 77, 128, 255), repeat=2):
        weights = ref.bilinear_weights(fu, fv)
        assert sum(weights) == 65536
        assert max(weights) < 1 << 17


def test_footprint_banks_distinct():
    origins = {ref.footprint_axis(texel)[0] for texel in range(0, FULL + 1, 61)}
    origins |= {0, 1, 4093, 4094}
    for ox in origins:
        for oy in (0, 1, 2, 3, 15, 16, 4093, 4094):
            texels = ref.footprint_texels(ox, oy)
            assert sorted(ref.bank_of(tx, ty) for tx, ty in texels) == [0, 1, 2, 3]
            banks = ref.bank_texels(ox, oy)
            assert [ref.bank_of(entry.tx, entry.ty) for entry in banks] == [0, 1, 2, 3]
            assert max(entry.tx for entry in banks) <= 4095
            assert max(entry.ty for entry in banks) <= 4095


def test_footprint_tiles_at_tile_corner():
    assert ref.footprint_tiles(15, 15) == [(1, 1), (0, 1), (1, 0), (0, 0)]
    assert ref.footprint_tiles(15, 20) == [(1, 1), (0, 1)]
    assert ref.footprint_tiles(4, 4) == [(0, 0)]


def test_bank_texel_fields():
    (bank0, bank1, bank2, bank3) = ref.bank_texels(37, 102)
    assert (bank0.tx, bank0.ty) == (38, 102)
    assert (bank1.tx, bank1.ty) == (37, 102)
    assert (bank2.tx, bank2.ty) == (38, 103)
    assert (bank3.tx, bank3.ty) == (37, 103)
    assert (bank1.tile_x, bank1.tile_y, bank1.block_x, bank1.block_y) == (2, 6, 1, 1)
    assert bank1.index == 2 * 1 + 0
    assert ref.word_address(9, 37, 102) == 9 << 4 | 1 << 2 | 1


# Compare

@pytest.mark.parametrize("depth, bias, reference", [
    (1000, -64, 936),
    (30, -64, 0),
    (65500, 100, 65535),
    (65535, -32768, 32767),
    (0, 32767, 32767),
])
def test_biased_reference(depth, bias, reference):
    assert ref.biased_reference(depth, bias) == reference


def test_texel_equal_to_reference_is_lit():
    assert ref.lit_sum([500, 499, 501, 0], (1, 2, 4, 8), 500) == 5


def test_texel_equal_to_reference_is_lit_in_reverse():
    assert ref.lit_sum([500, 499, 501, 0], (1, 2, 4, 8), 500, compare=1) == 11


@pytest.mark.parametrize("depth, bias, compare, lit_weights", [
    # Reference clamped to 0: every texel at or behind it, only a zero texel before it
    (30, -64, 0, 15),
    (30, -64, 1, 1),
    (0, -32768, 1, 1),
    # Reference clamped to 65535: only a full texel behind it, every texel before it
    (65500, 100, 0, 8),
    (65535, 32767, 0, 8),
    (65500, 100, 1, 15),
])
def test_clamped_reference_in_both_directions(depth, bias, compare, lit_weights):
    reference = ref.biased_reference(depth, bias)
    assert reference in (0, 65535)
    texels = [0, 1, 65534, 65535]
    assert ref.lit_sum(texels, (1, 2, 4, 8), reference, compare) == lit_weights


def one_cascade(**fields):
    entry = CascadeConfig(x0=0, x1=FULL, y0=0, y1=FULL, scale_x=512, scale_y=512, **fields)
    return [entry] + [CascadeConfig()] * (ref.CASCADES - 1)


@pytest.mark.parametrize("compare, lit_texels, lit", [(0, 32768, 128), (1, 49152, 191)])
def test_compare_end_to_end(compare, lit_texels, lit):
    # Texels 100 to 400 at fu = fv = 128, and the texel of 300 equal to the reference
    depths = {(10, 20): 100, (11, 20): 200, (10, 21): 300, (11, 21): 400}

    def texel(cascade, tx, ty):
        return depths[(tx, ty)]

    config = one_cascade(bias=-5, compare=compare)
    fragment = Fragment(x=11 * 256, y=21 * 256, depth=305, tag=0x21)
    (footprint,) = ref.evaluate(config, fragment, texel).footprints
    assert (footprint.reference, footprint.compare) == (300, compare)
    assert footprint.lit_sum == lit_texels
    assert ref.sample(config, fragment, texel) == 0x2100 | lit


def test_directions_of_selected_and_next_cascade_differ():
    # Cascade 0 covers the left half with a band, cascade 1 the whole space. A fragment
    # in the band reads both, and each footprint takes its own cascade's direction.
    band = 1 << 12
    selected = CascadeConfig(x0=0, x1=1 << 19, y0=0, y1=FULL, band=band,
                             recip=ref.band_reciprocal(band), scale_x=512, scale_y=512)
    whole = CascadeConfig(x0=0, x1=FULL, y0=0, y1=FULL, scale_x=512, scale_y=512)

    def texel(cascade, tx, ty):
        return 1000 if cascade == 0 else 3000

    fragment = Fragment(x=(1 << 19) - 1 - band // 2, y=1 << 18, depth=2000, tag=7)
    results = {}
    for first, second in itertools.product((0, 1), repeat=2):
        config = [replace(selected, compare=first), replace(whole, compare=second),
                  CascadeConfig(), CascadeConfig()]
        sample = ref.evaluate(config, fragment, texel)
        assert [footprint.cascade for footprint in sample.footprints] == [0, 1]
        assert [footprint.compare for footprint in sample.footprints] == [first, second]
        assert 0 < sample.weight < 255
        lit_selected = 65536 if first else 0
        lit_next = 0 if second else 65536
        assert [footprint.lit_sum for footprint in sample.footprints] == [lit_selected, lit_next]
        assert sample.lit == ref.blend(lit_selected, lit_next, sample.weight)
        results[first, second] = sample.lit
    assert results[0, 0] == 255 - results[1, 1]
    assert results[1, 0] == 255
    assert results[0, 1] == 0
    assert len(set(results.values())) == 4


# Words

def test_fragment_word_layout():
    fragment = Fragment(x=0xABCDE, y=0x12345, depth=0xBEEF, tag=0x7C)
    word = ref.pack_fragment(fragment)
    assert word == 0x7C_BEEF_12345_ABCDE
    assert ref.unpack_fragment(word) == fragment


def test_result_and_miss_words():
    assert ref.pack_result(0x12, 0xFE) == 0x12FE
    assert ref.pack_miss(3, 0x45, 0xA7) == 0x3A745
    assert ref.unpack_miss(0x3A745) == (3, 0x45, 0xA7)


def test_texel_source_wraps_at_32_bits():
    tx, ty = np.meshgrid(np.arange(0, 4096, 37, dtype=np.uint32),
                         np.arange(0, 4096, 41, dtype=np.uint32))
    for cascade in range(ref.CASCADES):
        with np.errstate(over="ignore"):
            h = ((tx * np.uint32(0x9E3779B1)) ^ (ty * np.uint32(0x85EBCA77))
                 ^ np.uint32((cascade * 0xC2B2AE3D) & 0xFFFFFFFF))
            h ^= h >> np.uint32(15)
            h = h * np.uint32(0x2C1B3C6D)
        expected = h >> np.uint32(16)
        for index in np.ndindex(expected.shape):
            assert ref.texel_depth(cascade, int(tx[index]), int(ty[index])) == expected[index]


def test_fill_beat_against_bank_words():
    cascade, tile_x, tile_y = 1, 200, 37
    beats = ref.fill_beats(cascade, tile_x, tile_y)
    assert len(beats) == 16
    for ty in range(16 * tile_y, 16 * tile_y + 16):
        for tx in range(16 * tile_x, 16 * tile_x + 16):
            block_x, block_y = ref.block_of(tx, ty)
            beat = beats[4 * block_y + block_x]
            word = ref.bank_word(beat, ref.bank_of(tx, ty))
            assert ref.word_texel(word, tx, ty) == ref.texel_depth(cascade, tx, ty)


def test_fill_beat_texel_order():
    block = [[16 * by + bx for bx in range(4)] for by in range(4)]
    beat = ref.pack_fill_beat(block)
    assert (beat >> 16 * 1) & 0xFFFF == 1
    assert (beat >> 16 * 4) & 0xFFFF == 16
    assert (beat >> 16 * 15) & 0xFFFF == 51
    assert ref.unpack_fill_beat(beat) == block
    assert ref.bank_word(beat, 3) == 51 << 48 | 49 << 32 | 19 << 16 | 17


# Configuration ring

def test_ring_stream_layout_of_release_1_0():
    config = [CascadeConfig() for _ in range(ref.CASCADES)]
    config[2] = CascadeConfig(x0=0x12345, x1=0xFFFFF, y0=1, y1=0x80000, band=0x00ABC,
                              recip=0xBEEF, scale_x=0xFFF, scale_y=0x123,
                              offset_x=-2, offset_y=0x7FFFFF, bias=-32768)
    pairs = ref.ring_stream(config, commit_data=0x5A, release="1.0")
    assert len(pairs) == 4 * 29 + 1
    assert pairs[-1] == (0x80, 0x5A)
    written = dict(pairs[:-1])
    assert sorted(written) == [32 * cascade + offset for cascade in range(4)
                               for offset in range(29)]
    base = 64
    assert [written[base + index] for index in range(29)] == [
        0x45, 0x23, 0x01,
        0xFF, 0xFF, 0x0F,
        0x01, 0x00, 0x00,
        0x00, 0x00, 0x08,
        0xBC, 0x0A, 0x00,
        0xEF, 0xBE,
        0xFF, 0x0F,
        0x23, 0x01,
        0xFE, 0xFF, 0xFF,
        0xFF, 0xFF, 0x7F,
        0x00, 0x80,
    ]
    decoded, commits = ref.decode_ring_stream(pairs, release="1.0")
    assert decoded == config
    assert commits == 1


def test_ring_stream_layout():
    config = [CascadeConfig() for _ in range(ref.CASCADES)]
    config[1] = CascadeConfig(x0=0x12345, bias=-2, compare=1)
    config[3] = CascadeConfig(y1=0x80000, compare=1)
    pairs = ref.ring_stream(config, commit_data=0x33)
    assert len(pairs) == 4 * 30 + 1
    assert pairs[-1] == (0x80, 0x33)
    written = dict(pairs[:-1])
    assert sorted(written) == [32 * cascade + offset for cascade in range(4)
                               for offset in range(30)]
    assert [written[32 * cascade + 29] for cascade in range(4)] == [0, 1, 0, 1]
    assert [written[32 + 27], written[32 + 28]] == [0xFE, 0xFF]
    decoded, commits = ref.decode_ring_stream(pairs)
    assert decoded == config
    assert commits == 1


def test_ring_decode_ignores_spare_bits_and_addresses():
    pairs = [(2, 0xFF), (18, 0xF1), (29, 0x54), (0x81, 0x77), (0xFF, 0x01), (28, 0xFF),
             (30, 0xFF), (31, 0xFF)]
    decoded, commits = ref.decode_ring_stream(pairs)
    assert decoded[0].x0 == 0xF0000
    assert decoded[0].scale_x == 0x100
    assert decoded[0].bias == -256
    assert decoded[0].compare == 0
    assert decoded[1:] == [CascadeConfig()] * 3
    assert commits == 0


@pytest.mark.parametrize("data, compare", [(0x01, 1), (0xA5, 1), (0xFE, 0), (0x80, 0)])
def test_ring_decode_takes_bit_0_of_offset_29(data, compare):
    pairs = [(32 * cascade + 29, data) for cascade in range(4)]
    decoded, _ = ref.decode_ring_stream(pairs)
    assert [entry.compare for entry in decoded] == [compare] * 4


def test_release_1_0_ignores_offset_29():
    pairs = [(32 * cascade + offset, 0xA5) for cascade in range(4) for offset in (29, 30, 31)]
    pairs += [(64 + 27, 0x10)]
    decoded, _ = ref.decode_ring_stream(pairs, release="1.0")
    assert [entry.compare for entry in decoded] == [0] * 4
    assert decoded[2].bias == 0x10
    decoded, _ = ref.decode_ring_stream(pairs, release="1.1")
    assert [entry.compare for entry in decoded] == [1] * 4


def test_release_1_0_has_no_compare_field():
    config = [CascadeConfig(compare=1)] + [CascadeConfig()] * 3
    with pytest.raises(ValueError):
        ref.ring_stream(config, release="1.0")
    ref.ring_stream(config, release="1.1")
    with pytest.raises(ValueError):
        ref.ring_stream([CascadeConfig(compare=2)] * 4)
    with pytest.raises(ValueError):
        ref.register_map("1.2")


def test_compare_defaults_to_release_1_0_arithmetic():
    config = nested_config()
    reverse = [replace(entry, compare=1) for entry in config]
    center = 1 << 19
    differ = 0
    for step in range(200):
        fragment = Fragment(x=center + 997 * step, y=center - 613 * step, depth=(step * 331) & 0xFFFF)
        sample = ref.evaluate(config, fragment)
        assert all(footprint.compare == 0 for footprint in sample.footprints)
        lit_sum = [ref.lit_sum(footprint.depths, footprint.weights, footprint.reference)
                   for footprint in sample.footprints]
        assert [footprint.lit_sum for footprint in sample.footprints] == lit_sum
        differ += ref.sample(reverse, fragment) != ref.sample(config, fragment)
    assert differ > 150


def test_ring_stream_rejects_wide_field():
    config = [CascadeConfig()] * 3 + [CascadeConfig(scale_x=4096)]
    with pytest.raises(ValueError):
        ref.ring_stream(config)


# Control register of release 3.1

def outside_points(config):
    """Points in no cascade: beside every bound, the corners of the space and its last coordinate."""
    points = [(0, 0), (FULL, FULL), (FULL, 1 << 19), (1 << 19, FULL), (0, FULL)]
    for entry in config:
        middle = (entry.y0 + entry.y1) // 2
        points += [(entry.x0 - 1, middle), (entry.x1, middle), (middle, entry.y0 - 1), (middle, entry.y1)]
    return [(x, y) for x, y in points
            if 0 <= x <= FULL and 0 <= y <= FULL and ref.select_cascade(config, x, y) is None]


@pytest.mark.parametrize("outside, lit", [(0, 255), (1, 0)])
def test_outside_gives_lit_of_fragment_in_no_cascade(outside, lit):
    config = nested_config()
    config[3] = replace(config[3], x0=1 << 17, x1=7 << 17, y0=1 << 17, y1=7 << 17)
    points = outside_points(config)
    assert len(points) >= 8
    for tag, (x, y) in enumerate(points):
        fragment = Fragment(x=x, y=y, depth=0x8000, tag=0x40 + tag)
        sample = ref.evaluate(config, fragment, outside=outside)
        assert sample.selected is None and sample.footprints == []
        assert ref.sample(config, fragment, outside=outside) == (0x40 + tag) << 8 | lit


def test_outside_leaves_contained_fragments_alone():
    config = nested_config()
    center = 1 << 19
    for step in range(300):
        fragment = Fragment(x=center + 1693 * step, y=center - 1031 * step, depth=(step * 211) & 0xFFFF)
        if ref.select_cascade(config, fragment.x, fragment.y) is None:
            continue
        assert ref.sample(config, fragment, outside=1) == ref.sample(config, fragment)


def test_zero_lit_sums_blend_to_zero():
    # The RTL takes outside as a contained fragment whose lit sums are both zero
    assert all(ref.blend(0, 0, weight) == 0 for weight in range(256))


def test_ring_stream_of_release_3_1():
    config = nested_config()
    for outside in (0, 1):
        pairs = ref.ring_stream(config, commit_data=0x80, release="3.1", outside=outside)
        assert len(pairs) == 4 * 30 + 2
        assert pairs[-2:] == [(0x81, outside), (0x80, 0x80)]
        assert ref.decode_ring_stream(pairs, release="3.1") == (config, 1)
        assert ref.decode_outside(pairs, release="3.1") == outside
    assert ref.ring_stream(config, release="3.1") == ref.ring_stream(config)[:-1] + [(0x81, 0), (0x80, 0)]


@pytest.mark.parametrize("data, outside", [(0x01, 1), (0x7F, 1), (0xFF, 1), (0xFE, 0), (0x80, 0), (0x02, 0)])
def test_control_decode_takes_bit_0_of_0x81(data, outside):
    assert ref.decode_outside([(0x81, data)], release="3.1") == outside
    assert ref.decode_outside([(0x81, data)], outside=1 - outside, release="3.1") == outside


def test_control_decode_ignores_other_addresses():
    others = [0x01, 0x80, 0x82, 0x83, 0x85, 0x89, 0x91, 0xA1, 0xC1, 0xFF, 0x9D]
    for outside in (0, 1):
        pairs = [(address, 1 - outside) for address in others]
        assert ref.decode_outside([(0x81, outside)] + pairs, release="3.1") == outside
        assert ref.decode_outside(pairs, outside=outside, release="3.1") == outside
    config, _ = ref.decode_ring_stream([(0x81, 0xFF), (0x82, 0xFF)], release="3.1")
    assert config == [CascadeConfig()] * 4


def test_releases_before_3_1_have_no_control():
    assert ref.decode_outside([(0x81, 0x01)], release="1.1") == 0
    assert ref.decode_outside([(0x81, 0x01)], release="1.0") == 0
    with pytest.raises(ValueError):
        ref.ring_stream(nested_config(), release="1.1", outside=1)
    with pytest.raises(ValueError):
        ref.sample(nested_config(), Fragment(0, 0, 0), outside=2)


# Served set of the throughput model

def lane_needs(group, tag, block):
    return [performance.BankNeed(group, bank, tag, block) for bank in range(ref.BANKS)]


def test_served_set_three_lanes():
    stage = performance.AddressStage(held_words=True)
    stage.slot_tag[0][0] = ref.tag_entry(0, 5, 5)
    stage.slot_tag[1][3] = ref.tag_entry(1, 2, 2)
    lanes = [lane_needs(0, ref.tag_entry(0, 5, 5), 0),
             lane_needs(1, ref.tag_entry(1, 2, 2), 0),
             lane_needs(1, ref.tag_entry(1, 2, 2), 1)]
    result = performance.Result(lanes=3, held_words=True)
    assert stage.serve(lanes, result) == [True, True, False]
    assert stage.held[1] == [3 << 4] * ref.BANKS
    assert stage.serve(lanes[2:], result) == [True]


def test_held_word_serves_a_lane_beside_a_new_read():
    stage = performance.AddressStage(held_words=True)
    tag = ref.tag_entry(0, 1, 1)
    stage.slot_tag[0][2] = tag
    result = performance.Result(lanes=2, held_words=True)
    assert stage.serve([lane_needs(0, tag, 7)], result) == [True]
    assert stage.serve([lane_needs(0, tag, 8), lane_needs(0, tag, 7)], result) == [True, True]
    assert result.held_hits == 4
    assert stage.serve([lane_needs(0, tag, 9), lane_needs(0, tag, 7)], result) == [True, False]


def test_victim_is_least_recently_used_outside_address_stage():
    stage = performance.AddressStage(held_words=True)
    tags = [ref.tag_entry(0, slot, 0) for slot in range(ref.SLOTS)]
    stage.slot_tag[0] = list(tags)
    result = performance.Result(lanes=1, held_words=True)

    def uses(*slots):
        return [performance.BankNeed(0, bank, tags[slot], 0)
                for bank, slot in enumerate(slots)]

    stage.serve([uses(5, 5, 5, 5)], result)
    stage.serve([uses(3, 1, 3, 1)], result)
    busy = [0, 2, 4] + list(range(6, ref.SLOTS))
    assert stage.victim(0, [uses(*busy[index:index + 4]) for index in range(0, 15, 4)]) == 5
    busy.append(5)
    assert stage.victim(0, [uses(*busy[index:index + 4]) for index in range(0, 15, 4)]) == 1
    assert stage.victim(0, []) == 0
