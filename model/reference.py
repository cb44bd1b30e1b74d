"""Bit-exact reference model of the shadow sampler's arithmetic and words."""

from __future__ import annotations

from dataclasses import dataclass, field
from typing import Callable, Sequence

CASCADES = 4
GROUPS = 2
BANKS = 4
SLOTS = 16
MAP_TEXELS = 4096
TILE_TEXELS = 16
BLOCK_TEXELS = 4
COORD_MAX = (1 << 20) - 1
DEPTH_MAX = 0xFFFF
WEIGHT_FULL = 255
LIT_FULL = 255
WINDOW_BYTES = 32
COMMIT_ADDRESS = 0x80
CONTROL_ADDRESS = 0x81
RELEASES = ("1.0", "1.1", "3.1")
RELEASE = "1.1"

TexelSource = Callable[[int, int, int], int]


# Configuration and fragment

@dataclass(frozen=True)
class CascadeConfig:
    x0: int = 0
    x1: int = 0
    y0: int = 0
    y1: int = 0
    band: int = 0
    recip: int = 0
    scale_x: int = 0
    scale_y: int = 0
    offset_x: int = 0
    offset_y: int = 0
    bias: int = 0
    compare: int = 0


@dataclass(frozen=True)
class Fragment:
    x: int
    y: int
    depth: int
    tag: int = 0


def band_reciprocal(band: int) -> int:
    """The ``recip`` register for a band width.

    An empty band gives 0, and bands under 256 saturate at 0xFFFF.
    """
    if band == 0:
        return 0
    return min((WEIGHT_FULL << 16) // band, 0xFFFF)


# Register map: field name, byte offset, bytes, width, signed
REGISTER_MAP_1_0 = (
    ("x0", 0, 3, 20, False),
    ("x1", 3, 3, 20, False),
    ("y0", 6, 3, 20, False),
    ("y1", 9, 3, 20, False),
    ("band", 12, 3, 20, False),
    ("recip", 15, 2, 16, False),
    ("scale_x", 17, 2, 12, False),
    ("scale_y", 19, 2, 12, False),
    ("offset_x", 21, 3, 24, True),
    ("offset_y", 24, 3, 24, True),
    ("bias", 27, 2, 16, True),
)
REGISTER_MAP = REGISTER_MAP_1_0 + (("compare", 29, 1, 1, False),)


def register_map(release: str = RELEASE) -> tuple:
    """The fields of one cascade's window in a release. Release 1.0 reserves offset 29."""
    if release not in RELEASES:
        raise ValueError(f"unknown release {release!r}")
    return REGISTER_MAP_1_0 if release == "1.0" else REGISTER_MAP


def has_control(release: str = RELEASE) -> bool:
    """Whether a release has the ``control`` register at 0x81 (from 3.1 on)."""
    register_map(release)
    return release == "3.1"


def check_outside(outside: int, release: str = RELEASE) -> None:
    if outside not in (0, 1):
        raise ValueError(f"outside = {outside}, not 0 or 1")
    if outside and not has_control(release):
        raise ValueError(f"outside = 1, but release {release} has no control register")


def check_config(config: Sequence[CascadeConfig], release: str = RELEASE) -> None:
    """Raise ValueError when a field does not fit its register.

    Release 1.0 has no ``compare`` field, so it must be 0 there.
    """
    if len(config) != CASCADES:
        raise ValueError(f"expected {CASCADES} cascades, got {len(config)}")
    fields = register_map(release)
    for cascade, entry in enumerate(config):
        for name, _, _, width, signed in fields:
            value = getattr(entry, name)
            low, high = ((-(1 << (width - 1)), (1 << (width - 1)) - 1) if signed
                         else (0, (1 << width) - 1))
            if not low <= value <= high:
                raise ValueError(f"cascade {cascade} {name} = {value} outside {low}..{high}")
        if release == "1.0" and entry.compare:
            raise ValueError(f"cascade {cascade} compare = {entry.compare}, but release 1.0 has no such field")


# Words at the ports

def pack_fragment(fragment: Fragment) -> int:
    return ((fragment.tag & 0xFF) << 56 | (fragment.depth & 0xFFFF) << 40
            | (fragment.y & COORD_MAX) << 20 | (fragment.x & COORD_MAX))


def unpack_fragment(word: int) -> Fragment:
    return Fragment(x=word & COORD_MAX, y=(word >> 20) & COORD_MAX,
                    depth=(word >> 40) & 0xFFFF, tag=(word >> 56) & 0xFF)


def pack_result(tag: int, lit: int) -> int:
    return (tag & 0xFF) << 8 | (lit & 0xFF)


def unpack_result(word: int) -> tuple[int, int]:
    return (word >> 8) & 0xFF, word & 0xFF


def tag_entry(cascade: int, tile_x: int, tile_y: int) -> int:
    """Tag table entry ``{cascade, tile_y, tile_x}``, also the low 18 bits of a miss request."""
    return (cascade & 3) << 16 | (tile_y & 0xFF) << 8 | (tile_x & 0xFF)


def pack_miss(cascade: int, tile_x: int, tile_y: int) -> int:
    return tag_entry(cascade, tile_x, tile_y)


def unpack_miss(word: int) -> tuple[int, int, int]:
    """Return (cascade, tile_x, tile_y) of a miss request."""
    if word >> 18:
        raise ValueError(f"miss request {word:#x} has bits set above bit 17")
    return (word >> 16) & 3, word & 0xFF, (word >> 8) & 0xFF


def pack_fill_beat(block: Sequence[Sequence[int]]) -> int:
    """Pack a 4 x 4 block given as rows, ``block[by][bx]``, into a 256-bit beat."""
    beat = 0
    for by in range(BLOCK_TEXELS):
        for bx in range(BLOCK_TEXELS):
            beat |= (block[by][bx] & 0xFFFF) << (16 * (4 * by + bx))
    return beat


def unpack_fill_beat(beat: int) -> list[list[int]]:
    return [[(beat >> (16 * (4 * by + bx))) & 0xFFFF for bx in range(BLOCK_TEXELS)]
            for by in range(BLOCK_TEXELS)]


def bank_word(beat: int, bank: int) -> int:
    """The 64-bit word that a fill beat writes into one bank of its group."""
    word = 0
    for by in range(BLOCK_TEXELS):
        for bx in range(BLOCK_TEXELS):
            if bank_of(bx, by) == bank:
                texel = (beat >> (16 * (4 * by + bx))) & 0xFFFF
                word |= texel << (16 * texel_index(bx, by))
    return word


def word_texel(word: int, tx: int, ty: int) -> int:
    """The texel ``(tx, ty)`` out of the bank word that holds it."""
    return (word >> (16 * texel_index(tx, ty))) & 0xFFFF


def fill_beats(cascade: int, tile_x: int, tile_y: int,
               texel: TexelSource | None = None) -> list[int]:
    """The 16 beats that answer a miss request, in block raster order."""
    source = texel or texel_depth
    beats = []
    for k in range(TILE_TEXELS):
        block_x, block_y = k & 3, k >> 2
        base_x = TILE_TEXELS * tile_x + BLOCK_TEXELS * block_x
        base_y = TILE_TEXELS * tile_y + BLOCK_TEXELS * block_y
        block = [[source(cascade, base_x + bx, base_y + by) for bx in range(BLOCK_TEXELS)]
                 for by in range(BLOCK_TEXELS)]
        beats.append(pack_fill_beat(block))
    return beats


# Configuration ring

def ring_stream(config: Sequence[CascadeConfig], commit_data: int = 0,
                release: str = RELEASE, outside: int = 0) -> list[tuple[int, int]]:
    """(address, data) pairs that write every field of every cascade, then the commit.

    From release 3.1 on, the ``control`` pair goes between the cascades and the commit.
    """
    check_config(config, release)
    check_outside(outside, release)
    pairs = []
    for cascade, entry in enumerate(config):
        base = WINDOW_BYTES * cascade
        for name, offset, size, width, _ in register_map(release):
            value = getattr(entry, name) & ((1 << width) - 1)
            for index in range(size):
                pairs.append((base + offset + index, (value >> (8 * index)) & 0xFF))
    if has_control(release):
        pairs.append((CONTROL_ADDRESS, outside))
    pairs.append((COMMIT_ADDRESS, commit_data & 0xFF))
    return pairs


def decode_ring_stream(pairs: Sequence[tuple[int, int]],
                       staging: Sequence[CascadeConfig] | None = None,
                       release: str = RELEASE) -> tuple[list[CascadeConfig], int]:
    """Apply pairs to staging registers as a node of the given release does.

    Returns the staging contents after the last pair and the number of commits seen.
    Staging starts from reset (all zero) unless given.
    """
    fields = register_map(release)
    raw = [bytearray(WINDOW_BYTES) for _ in range(CASCADES)]
    if staging is not None:
        for cascade, entry in enumerate(staging):
            for name, offset, size, width, _ in fields:
                value = getattr(entry, name) & ((1 << width) - 1)
                raw[cascade][offset:offset + size] = value.to_bytes(size, "little")
    writable = {offset + index for _, offset, size, _, _ in fields for index in range(size)}
    commits = 0
    for address, data in pairs:
        if address == COMMIT_ADDRESS:
            commits += 1
        elif address < COMMIT_ADDRESS and address % WINDOW_BYTES in writable:
            raw[address // WINDOW_BYTES][address % WINDOW_BYTES] = data & 0xFF
    config = []
    for cascade in range(CASCADES):
        values = {}
        for name, offset, size, width, signed in fields:
            value = int.from_bytes(raw[cascade][offset:offset + size], "little")
            value &= (1 << width) - 1
            if signed and value >> (width - 1):
                value -= 1 << width
            values[name] = value
        config.append(CascadeConfig(**values))
    return config, commits


def decode_outside(pairs: Sequence[tuple[int, int]], outside: int = 0,
                   release: str = RELEASE) -> int:
    """The ``outside`` bit that staging holds after the pairs, from ``outside`` on.

    Only bit 0 of a write to 0x81 counts. Releases before 3.1 ignore 0x81, as they
    ignore every address above the commit, so their bit stays 0.
    """
    check_outside(outside, release)
    if not has_control(release):
        return 0
    for address, data in pairs:
        if address == CONTROL_ADDRESS:
            outside = data & 1
    return outside


# Texel source

def texel_depth(cascade: int, tx: int, ty: int) -> int:
    """Depth of texel (tx, ty) of a cascade, shared with the testbench's L1 model."""
    mask = 0xFFFFFFFF
    h = ((tx * 0x9E3779B1) ^ (ty * 0x85EBCA77) ^ (cascade * 0xC2B2AE3D)) & mask
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & mask
    return h >> 16


# Cascade selection

def contains(entry: CascadeConfig, x: int, y: int) -> bool:
    return entry.x0 <= x < entry.x1 and entry.y0 <= y < entry.y1


def select_cascade(config: Sequence[CascadeConfig], x: int, y: int) -> int | None:
    """Lowest-numbered cascade that contains (x, y), or None."""
    for cascade, entry in enumerate(config):
        if contains(entry, x, y):
            return cascade
    return None


def edge_distance(entry: CascadeConfig, x: int, y: int) -> int:
    return min(x - entry.x0, entry.x1 - 1 - x, y - entry.y0, entry.y1 - 1 - y)


def blend_weight(entry: CascadeConfig, cascade: int, distance: int) -> int:
    if cascade == CASCADES - 1 or distance >= entry.band:
        return WEIGHT_FULL
    return min(WEIGHT_FULL, (distance * entry.recip) >> 16)


def next_cascade(cascade: int, weight: int) -> int | None:
    """The next cascade when it is read, else None."""
    if weight < WEIGHT_FULL:
        return cascade + 1
    return None


# Coordinate transform

def transform(coordinate: int, scale: int, offset: int) -> int:
    """Fragment coordinate to 12.8 texels, clamped to the map."""
    product = (coordinate * scale) >> 9
    return max(0, min(COORD_MAX, product + offset))


# Footprint

def footprint_axis(texel_coordinate: int) -> tuple[int, int]:
    """Origin and 8-bit fraction of the footprint along one axis."""
    shifted = texel_coordinate - 128
    if shifted < 0:
        return 0, 0
    if shifted >> 8 == MAP_TEXELS - 1:
        return MAP_TEXELS - 2, 255
    return shifted >> 8, shifted & 255


def bilinear_weights(fu: int, fv: int) -> tuple[int, int, int, int]:
    """(w00, w10, w01, w11), with the first digit along x."""
    return ((256 - fu) * (256 - fv), fu * (256 - fv), (256 - fu) * fv, fu * fv)


def footprint_texels(ox: int, oy: int) -> list[tuple[int, int]]:
    """The four texels in weight order: (0,0), (1,0), (0,1), (1,1)."""
    return [(ox, oy), (ox + 1, oy), (ox, oy + 1), (ox + 1, oy + 1)]


# Depth tile buffer addressing

def group_of(cascade: int) -> int:
    return cascade & 1


def bank_of(tx: int, ty: int) -> int:
    return 2 * (ty & 1) + (tx & 1)


def tile_of(tx: int, ty: int) -> tuple[int, int]:
    return tx >> 4, ty >> 4


def block_of(tx: int, ty: int) -> tuple[int, int]:
    return (tx >> 2) & 3, (ty >> 2) & 3


def texel_index(tx: int, ty: int) -> int:
    """Position of a texel inside its bank word (``lane16``)."""
    return 2 * ((ty >> 1) & 1) + ((tx >> 1) & 1)


def word_address(slot: int, tx: int, ty: int) -> int:
    block_x, block_y = block_of(tx, ty)
    return (slot & 0xF) << 4 | block_y << 2 | block_x


@dataclass(frozen=True)
class BankTexel:
    tx: int
    ty: int
    tile_x: int
    tile_y: int
    block_x: int
    block_y: int
    index: int


def bank_texels(ox: int, oy: int) -> list[BankTexel]:
    """The footprint's texel in each bank, indexed by bank."""
    by_bank: list[BankTexel | None] = [None] * BANKS
    for tx, ty in footprint_texels(ox, oy):
        tile_x, tile_y = tile_of(tx, ty)
        block_x, block_y = block_of(tx, ty)
        by_bank[bank_of(tx, ty)] = BankTexel(tx, ty, tile_x, tile_y, block_x, block_y,
                                             texel_index(tx, ty))
    if any(entry is None for entry in by_bank):
        raise AssertionError(f"footprint at ({ox}, {oy}) does not cover four banks")
    return by_bank  # type: ignore[return-value]


def footprint_tiles(ox: int, oy: int) -> list[tuple[int, int]]:
    """Tiles (tile_x, tile_y) that a footprint touches, in bank order, without repeats."""
    tiles: list[tuple[int, int]] = []
    for entry in bank_texels(ox, oy):
        tile = (entry.tile_x, entry.tile_y)
        if tile not in tiles:
            tiles.append(tile)
    return tiles


# Compare and filter

def biased_reference(depth: int, bias: int) -> int:
    return max(0, min(DEPTH_MAX, depth + bias))


def texel_lit(depth: int, reference: int, compare: int = 0) -> bool:
    """Compare 0 lights texels at or behind the reference, compare 1 those at or before it."""
    return depth <= reference if compare else depth >= reference


def lit_sum(depths: Sequence[int], weights: Sequence[int], reference: int,
            compare: int = 0) -> int:
    """Sum of the weights of lit texels, both in footprint order."""
    return sum(weight for depth, weight in zip(depths, weights)
               if texel_lit(depth, reference, compare))


# Blend

def blend(lit_selected: int, lit_next: int, weight: int) -> int:
    share = 256 if weight == WEIGHT_FULL else weight
    combined = lit_selected * share + lit_next * (256 - share)
    return (combined * 255 + (1 << 23)) >> 24


# Whole sample

def outside_lit(outside: int = 0) -> int:
    """``lit`` of a fragment that no cascade contains: 255 as in 1.1, or 0 with outside 1."""
    return 0 if outside else LIT_FULL


@dataclass
class Footprint:
    cascade: int
    u: int
    v: int
    ox: int
    oy: int
    fu: int
    fv: int
    weights: tuple[int, int, int, int]
    reference: int
    compare: int
    banks: list[BankTexel]
    depths: list[int]
    lit_sum: int

    @property
    def tiles(self) -> list[tuple[int, int]]:
        return footprint_tiles(self.ox, self.oy)


@dataclass
class Sample:
    fragment: Fragment
    selected: int | None
    distance: int
    weight: int
    footprints: list[Footprint] = field(default_factory=list)
    lit: int = LIT_FULL

    @property
    def result(self) -> int:
        return pack_result(self.fragment.tag, self.lit)


def footprint(entry: CascadeConfig, cascade: int, fragment: Fragment,
              texel: TexelSource) -> Footprint:
    u = transform(fragment.x, entry.scale_x, entry.offset_x)
    v = transform(fragment.y, entry.scale_y, entry.offset_y)
    ox, fu = footprint_axis(u)
    oy, fv = footprint_axis(v)
    weights = bilinear_weights(fu, fv)
    reference = biased_reference(fragment.depth, entry.bias)
    depths = [texel(cascade, tx, ty) for tx, ty in footprint_texels(ox, oy)]
    return Footprint(cascade, u, v, ox, oy, fu, fv, weights, reference, entry.compare,
                     bank_texels(ox, oy), depths,
                     lit_sum(depths, weights, reference, entry.compare))


def evaluate(config: Sequence[CascadeConfig], fragment: Fragment,
             texel: TexelSource | None = None, outside: int = 0) -> Sample:
    """Every intermediate value of one fragment, stage by stage.

    ``outside`` is the bit of the control register (release 3.1), which only a
    fragment in no cascade sees.
    """
    check_outside(outside, "3.1")
    source = texel or texel_depth
    selected = select_cascade(config, fragment.x, fragment.y)
    if selected is None:
        return Sample(fragment, None, 0, WEIGHT_FULL, lit=outside_lit(outside))

    entry = config[selected]
    distance = edge_distance(entry, fragment.x, fragment.y)
    weight = blend_weight(entry, selected, distance)
    used = [selected]
    following = next_cascade(selected, weight)
    if following is not None:
        used.append(following)

    footprints = [footprint(config[cascade], cascade, fragment, source) for cascade in used]
    lit_next = footprints[1].lit_sum if len(footprints) > 1 else 0
    lit = blend(footprints[0].lit_sum, lit_next, weight)
    return Sample(fragment, selected, distance, weight, footprints, lit)


def sample(config: Sequence[CascadeConfig], fragment: Fragment,
           texel: TexelSource | None = None, outside: int = 0) -> int:
    """The 16-bit result word ``{tag, lit}`` of one fragment."""
    return evaluate(config, fragment, texel, outside).result
