"""Sustained screen-space workload across the boundary of cascades 0 and 1."""

from __future__ import annotations

from .reference import (CASCADES, COORD_MAX, DEPTH_MAX, CascadeConfig, Fragment,
                        band_reciprocal, texel_depth)

SCREEN_WIDTH = 256
SCREEN_HEIGHT = 128
SCREEN_TILE = 32
L1_LATENCY = 16

# Cascade 0 spans an eighth of the light space, centered on it
INNER_WIDTH = 1 << 17
CENTER = 1 << 19
SCALES = (4095, 2048, 1024, 512)
BIASES = (-64, -128, -256, -512)

# Light-space step per pixel: 8 units of 0.20 at 30 degrees, in 16.16
STEP_ALONG = 454047
STEP_ACROSS = 262144

# Fragment depth plane and noise
DEPTH_BASE = 28672
DEPTH_SLOPE_X = 16
DEPTH_SLOPE_Y = 32
NOISE_SPAN = 4096
NOISE_STREAM = 4


def cascade_config() -> list[CascadeConfig]:
    """Four nested cascades about the center, each twice the width of the one inside."""
    config = []
    for cascade in range(CASCADES):
        width = INNER_WIDTH << cascade
        low = CENTER - width // 2
        high = min(CENTER + width // 2, COORD_MAX)
        scale = SCALES[cascade]
        offset = -((low * scale) >> 9)
        band = width >> 4
        config.append(CascadeConfig(
            x0=low, x1=high, y0=low, y1=high,
            band=band, recip=band_reciprocal(band),
            scale_x=scale, scale_y=scale,
            offset_x=offset, offset_y=offset,
            bias=BIASES[cascade]))
    return config


def light_position(px: int, py: int) -> tuple[int, int]:
    """Light-space (x, y) of a screen pixel, a quarter texel per pixel in its cascade.

    The screen centre sits on cascade 0's right edge. Pixels that land inside cascade 0
    step 8 units (a quarter of its texel); pixels beyond the edge are scaled by two about
    the centre, so that they step 16 units, a quarter of a cascade 1 texel.
    """
    edge_x, center_y = CENTER + INNER_WIDTH // 2, CENTER
    half_x, half_y = SCREEN_WIDTH // 2, SCREEN_HEIGHT // 2
    dx, dy = px - half_x, py - half_y
    along = dx * STEP_ALONG - dy * STEP_ACROSS
    across = dx * STEP_ACROSS + dy * STEP_ALONG
    x = edge_x + ((along + (1 << 15)) >> 16)
    if x >= edge_x:
        x = edge_x + ((2 * along + (1 << 15)) >> 16)
        across *= 2
    y = center_y + ((across + (1 << 15)) >> 16)
    return x, y


def fragment_depth(px: int, py: int) -> int:
    # The texel hash with a cascade number that no map uses gives the noise.
    noise = texel_depth(NOISE_STREAM, px, py) % NOISE_SPAN - NOISE_SPAN // 2
    depth = DEPTH_BASE + DEPTH_SLOPE_X * px + DEPTH_SLOPE_Y * py + noise
    return max(0, min(DEPTH_MAX, depth))


def pixel_order() -> list[tuple[int, int]]:
    """Pixels tile by tile in row order, and in row order inside each tile."""
    order = []
    for tile_y in range(0, SCREEN_HEIGHT, SCREEN_TILE):
        for tile_x in range(0, SCREEN_WIDTH, SCREEN_TILE):
            for py in range(tile_y, tile_y + SCREEN_TILE):
                for px in range(tile_x, tile_x + SCREEN_TILE):
                    order.append((px, py))
    return order


def fragments() -> list[Fragment]:
    stream = []
    for index, (px, py) in enumerate(pixel_order()):
        x, y = light_position(px, py)
        stream.append(Fragment(x=x, y=y, depth=fragment_depth(px, py), tag=index & 0xFF))
    return stream


def fragment_groups(lanes: int) -> list[list[Fragment | None]]:
    """The stream dealt out ``lanes`` pixels at a time, one per lane.

    With three lanes a group can wrap onto the next pixel row or screen tile, and the
    last group is padded with None.
    """
    if not 1 <= lanes <= 3:
        raise ValueError(f"lanes must be 1 to 3, got {lanes}")
    stream = fragments()
    groups: list[list[Fragment | None]] = []
    for start in range(0, len(stream), lanes):
        group: list[Fragment | None] = list(stream[start:start + lanes])
        group += [None] * (lanes - len(group))
        groups.append(group)
    return groups
