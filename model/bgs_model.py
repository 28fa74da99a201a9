#!/usr/bin/env python3
"""Lampwork-BGS reference model

The arithmetic is the specification's mixture and GMM arithmetic, bit for
bit. Where the specification leaves a detail open, the model takes these
readings, which the RTL and the testbench must share:

* Only bits [9:0] of a 16-bit luma lane are used, for the stream and for
  level-0 pixels read back from DRAM alike. The pyramid writes its levels
  with the upper 6 bits zero.
* Every multi-byte value is little-endian in DRAM: a 16-bit pixel, a
  128-bit mixture (byte 0 holds bits [7:0]) and a 16-bit line mask. Mask
  bit j lies in byte j/8 at bit j%8.
* var_min bounds only the variance of the matched Gaussian. var_init is
  taken as given, both for a new mixture and for a replaced Gaussian.
* A Gaussian of weight 0 never matches, and the match compare is strict
  (d2 < v * match_thresh), as is the background compare (cum < bg_thresh).
* An uninitialized mixture classifies every pixel, level-0 children
  included, as background.
* A tile is marked in the coarse bitmap when any of its 64 level-2 pixels
  is foreground.
* Every refine-bitmap word is written whole, with the bits of tiles t >= T
  zero. The level-0 mask block of an inactive tile is not written at all.
"""

import argparse
import sys
import time
from dataclasses import dataclass
from pathlib import Path

import numpy as np

LUMA_MASK = 0x3FF
WEIGHT_MAX = 4095
GAUSSIAN_BITS = 42
VALID_BIT = 126
FG_BIT = 127
LINE_MIXTURES = 16
LINE_BYTES = 256
TILE = 32


@dataclass(frozen=True)
class GmmParam:
    alpha_shift: int = 5
    match_thresh: int = 100
    bg_thresh: int = 2867
    var_init: int = 0x0E10
    var_min: int = 0x0040
    weight_init: int = 205

    @classmethod
    def from_registers(cls, gmm_ctrl, gmm_init, gmm_vmin):
        return cls(alpha_shift=gmm_ctrl & 0xF,
                   match_thresh=(gmm_ctrl >> 4) & 0xFF,
                   bg_thresh=(gmm_ctrl >> 12) & 0xFFF,
                   var_init=gmm_init & 0xFFFF,
                   weight_init=(gmm_init >> 16) & 0xFFF,
                   var_min=gmm_vmin & 0xFFFF)

    def registers(self):
        gmm_ctrl = self.alpha_shift | self.match_thresh << 4 | self.bg_thresh << 12
        gmm_init = self.var_init | self.weight_init << 16
        return gmm_ctrl, gmm_init, self.var_min


DEFAULT_PARAM = GmmParam()


@dataclass(frozen=True)
class Geometry:
    tiles_x: int
    tiles_y: int

    def __post_init__(self):
        if self.tiles_x % 2 or not 2 <= self.tiles_x <= 240:
            raise ValueError(f"tiles_x must be even and in 2..240, got {self.tiles_x}")
        if not 1 <= self.tiles_y <= 135:
            raise ValueError(f"tiles_y must be in 1..135, got {self.tiles_y}")

    @property
    def tiles(self):
        return self.tiles_x * self.tiles_y

    def width(self, level):
        return TILE * self.tiles_x >> level

    def height(self, level):
        return TILE * self.tiles_y >> level

    @property
    def level2_lines(self):
        return 4 * self.tiles

    @property
    def lines(self):
        return 20 * self.tiles

    @property
    def mask_level1(self):
        return 8 * self.tiles

    @property
    def mask_level0(self):
        return 40 * self.tiles

    @property
    def mask_bitmap(self):
        return 168 * self.tiles

    @property
    def mask_bytes(self):
        return self.mask_bitmap + 16 * -(-self.tiles // 128)


# Mixture packing

def unpack_mixture(mix):
    gaussians = []
    for k in range(3):
        field = mix >> (GAUSSIAN_BITS * k)
        gaussians.append((field & 0xFFF, (field >> 12) & 0x3FFF, (field >> 26) & 0xFFFF))
    return gaussians, (mix >> VALID_BIT) & 1, (mix >> FG_BIT) & 1


def pack_mixture(gaussians, valid=1, fg=0):
    mix = 0
    for k, (weight, mean, var) in enumerate(gaussians):
        if not (0 <= weight <= 0xFFF and 0 <= mean <= 0x3FFF and 0 <= var <= 0xFFFF):
            raise ValueError(f"Gaussian {k} out of range: {(weight, mean, var)}")
        mix |= (weight | mean << 12 | var << 26) << (GAUSSIAN_BITS * k)
    return mix | (valid & 1) << VALID_BIT | (fg & 1) << FG_BIT


# GMM arithmetic

def _match(pixel, gaussians, param):
    pe = (int(pixel) & LUMA_MASK) << 4
    cum = 0
    for k, (weight, mean, var) in enumerate(gaussians):
        diff = pe - mean
        if weight != 0 and diff * diff < var * param.match_thresh:
            return k, int(cum >= param.bg_thresh), diff
        cum += weight
    return None, 1, 0


def classify(pixel, mix, param=DEFAULT_PARAM):
    gaussians, valid, _ = unpack_mixture(mix)
    if not valid:
        return 0
    return _match(pixel, gaussians, param)[1]


def update(pixel, mix, param=DEFAULT_PARAM):
    pe = (int(pixel) & LUMA_MASK) << 4
    gaussians, valid, _ = unpack_mixture(mix)

    # start an uninitialized mixture
    if not valid:
        fresh = [(WEIGHT_MAX, pe, param.var_init), (0, 0, param.var_init), (0, 0, param.var_init)]
        return pack_mixture(fresh, 1, 0), 0

    # learn the matched Gaussian, decay the others
    shift = param.alpha_shift
    hit, fg, diff = _match(pixel, gaussians, param)
    learned = []
    for k, (weight, mean, var) in enumerate(gaussians):
        if k == hit:
            weight += (WEIGHT_MAX - weight) >> shift
            mean += diff >> shift
            error = min((diff * diff) >> 4, 0xFFFF)
            var = max(var + ((error - var) >> shift), param.var_min)
        else:
            weight -= weight >> shift
        learned.append((weight, mean, var))

    # replace the weakest on a miss
    if hit is None:
        learned[2] = (param.weight_init, pe, param.var_init)

    # sort by weight, stable
    for a, b in ((0, 1), (1, 2), (0, 1)):
        if learned[b][0] > learned[a][0]:
            learned[a], learned[b] = learned[b], learned[a]

    return pack_mixture(learned, 1, fg), fg


# Pyramid and dilation

def _halve(image):
    image = image.astype(np.uint32)
    total = image[0::2, 0::2] + image[0::2, 1::2] + image[1::2, 0::2] + image[1::2, 1::2]
    return ((total + 2) >> 2).astype(np.uint16)


def pyramid(level0):
    level1 = _halve(np.asarray(level0, dtype=np.uint16) & LUMA_MASK)
    return level1, _halve(level1)


def dilate(coarse, tiles_x, tiles_y):
    coarse = np.asarray(coarse, dtype=bool).reshape(tiles_y, tiles_x)
    padded = np.zeros((tiles_y + 2, tiles_x + 2), dtype=bool)
    padded[1:-1, 1:-1] = coarse
    refine = np.zeros_like(coarse)
    for dy in range(3):
        for dx in range(3):
            refine |= padded[dy:dy + tiles_y, dx:dx + tiles_x]
    return refine


# Frame passes

def _model_list(models, count):
    empty = [0] * LINE_MIXTURES
    if models is None:
        return [list(empty) for _ in range(count)]
    if isinstance(models, dict):
        lines = [models.get(n) for n in range(count)]
    else:
        lines = list(models) + [None] * (count - len(models))
    if len(lines) != count:
        raise ValueError(f"expected {count} model lines, got {len(lines)}")
    return [list(line) if line is not None else list(empty) for line in lines]


def _bytes_of_bits(bits):
    return np.packbits(np.asarray(bits, dtype=np.uint8).ravel(), bitorder="little")


def run_frame(level0, models, param, tiles_x, tiles_y):
    geo = Geometry(tiles_x, tiles_y)
    level0 = np.asarray(level0, dtype=np.uint16) & LUMA_MASK
    if level0.shape != (geo.height(0), geo.width(0)):
        raise ValueError(f"level 0 is {level0.shape}, expected {(geo.height(0), geo.width(0))}")
    param = param or DEFAULT_PARAM
    level1, level2 = pyramid(level0)
    lines = _model_list(models, geo.lines)

    # run the coarse pass
    luma2 = level2.ravel().tolist()
    fg2 = [0] * len(luma2)
    for n in range(geo.level2_lines):
        line = lines[n]
        for i in range(LINE_MIXTURES):
            j = LINE_MIXTURES * n + i
            line[i], fg2[j] = update(luma2[j], line[i], param)
    mask2 = np.array(fg2, dtype=np.uint8).reshape(geo.height(2), geo.width(2))

    # mark and dilate tiles
    coarse = mask2.reshape(tiles_y, 8, tiles_x, 8).any(axis=(1, 3))
    refine = dilate(coarse, tiles_x, tiles_y)

    # run the fine pass in tile order
    mask1 = np.zeros((geo.height(1), geo.width(1)), dtype=np.uint8)
    mask0 = np.zeros((geo.height(0), geo.width(0)), dtype=np.uint8)
    luma1 = level1.tolist()
    luma0 = level0.tolist()
    for t in range(geo.tiles):
        ty, tx = divmod(t, tiles_x)
        active = bool(refine[ty, tx])
        for r in range(16):
            line = lines[geo.level2_lines + 16 * t + r]
            y1 = 16 * ty + r
            for i in range(LINE_MIXTURES):
                x1 = 16 * tx + i
                mix = line[i]
                if active:
                    for y0 in (2 * y1, 2 * y1 + 1):
                        for x0 in (2 * x1, 2 * x1 + 1):
                            mask0[y0, x0] = classify(luma0[y0][x0], mix, param)
                line[i], mask1[y1, x1] = update(luma1[y1][x1], mix, param)

    # lay out the mask region
    region = np.zeros(geo.mask_bytes, dtype=np.uint8)
    written = np.ones(geo.mask_bytes, dtype=bool)
    region[:geo.mask_level1] = _bytes_of_bits(mask2)
    by_line = mask1.reshape(tiles_y, 16, tiles_x, 16).transpose(0, 2, 1, 3)
    region[geo.mask_level1:geo.mask_level0] = _bytes_of_bits(by_line)
    by_tile = mask0.reshape(tiles_y, TILE, tiles_x, TILE).transpose(0, 2, 1, 3)
    region[geo.mask_level0:geo.mask_bitmap] = _bytes_of_bits(by_tile)
    for t in np.flatnonzero(~refine.ravel()):
        start = geo.mask_level0 + 128 * t
        written[start:start + 128] = False
    bitmap = np.zeros(geo.mask_bytes - geo.mask_bitmap, dtype=np.uint8)
    packed = _bytes_of_bits(refine)
    bitmap[:len(packed)] = packed
    region[geo.mask_bitmap:] = bitmap

    masks = {
        "region": region.tobytes(),
        "written": written,
        "coarse": coarse,
        "refine": refine,
        "level2": mask2,
        "level1": mask1,
        "level0": mask0,
    }
    return lines, masks


# Expected DRAM contents

@dataclass
class Region:
    data: bytes
    written: list


def written_ranges(written):
    edges = np.flatnonzero(np.diff(np.concatenate(([0], np.asarray(written, dtype=np.int8), [0]))))
    return [(int(start), int(stop)) for start, stop in zip(edges[0::2], edges[1::2])]


def line_bytes(line):
    return b"".join(mix.to_bytes(16, "little") for mix in line)


def luma_bytes(image):
    return np.asarray(image, dtype="<u2").tobytes()


def expected_dram(level0, models, param, tiles_x, tiles_y):
    """Return (new_models, regions), the regions keyed by level1, level2, models and mask.

    Offsets inside a region are relative to its base register. Only the byte
    ranges in a region's written list are stored by the engine.
    """
    level1, level2 = pyramid(level0)
    new_models, masks = run_frame(level0, models, param, tiles_x, tiles_y)
    whole = lambda data: Region(data, [(0, len(data))])
    regions = {
        "level1": whole(luma_bytes(level1)),
        "level2": whole(luma_bytes(level2)),
        "models": whole(b"".join(line_bytes(line) for line in new_models)),
        "mask": Region(masks["region"], written_ranges(masks["written"])),
    }
    return new_models, regions


def dram_writes(regions, bases):
    """List (address, bytes) for every written range, with bases keyed like the regions."""
    writes = []
    for name, region in regions.items():
        for start, stop in region.written:
            writes.append((bases[name] + start, region.data[start:stop]))
    return writes


# Hex images for the testbench

def write_hex(path, data, written=None):
    """Write 128-bit beats, one a line, most significant byte first; unwritten bytes as xx."""
    data = bytes(data)
    if len(data) % 16:
        raise ValueError(f"{path}: {len(data)} bytes is not a whole number of beats")
    mask = np.ones(len(data), dtype=bool)
    if written is not None:
        mask[:] = False
        for start, stop in written:
            mask[start:stop] = True
    with open(path, "w") as out:
        for beat in range(0, len(data), 16):
            out.write("".join(f"{data[b]:02x}" if mask[b] else "xx"
                              for b in range(beat + 15, beat - 1, -1)) + "\n")


def synthetic_frame(frame, tiles_x, tiles_y, rng, size=24, speed=12):
    geo = Geometry(tiles_x, tiles_y)
    height, width = geo.height(0), geo.width(0)
    y, x = np.mgrid[0:height, 0:width]

    # draw a gradient with sensor noise
    image = 200 + (400 * x) // width + (200 * y) // height
    image = image + rng.integers(-3, 4, size=image.shape)

    # move a bright square along a diagonal
    left = (speed * frame) % max(width - size, 1)
    top = (speed * frame // 2) % max(height - size, 1)
    image[top:top + size, left:left + size] = 900
    return np.clip(image, 0, LUMA_MASK).astype(np.uint16)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the Lampwork-BGS reference model on a frame sequence.")
    parser.add_argument("--tiles-x", type=int, default=8)
    parser.add_argument("--tiles-y", type=int, default=4)
    parser.add_argument("--frames", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--input", type=Path, help="raw level-0 frames, 16-bit little-endian; synthetic when absent")
    parser.add_argument("--out", type=Path, help="directory for the hex images")
    parser.add_argument("--gmm-ctrl", type=lambda text: int(text, 0), default=DEFAULT_PARAM.registers()[0])
    parser.add_argument("--gmm-init", type=lambda text: int(text, 0), default=DEFAULT_PARAM.registers()[1])
    parser.add_argument("--gmm-vmin", type=lambda text: int(text, 0), default=DEFAULT_PARAM.registers()[2])
    args = parser.parse_args(argv)

    geo = Geometry(args.tiles_x, args.tiles_y)
    param = GmmParam.from_registers(args.gmm_ctrl, args.gmm_init, args.gmm_vmin)
    rng = np.random.default_rng(args.seed)
    pixels = geo.width(0) * geo.height(0)
    raw = None
    if args.input:
        raw = np.fromfile(args.input, dtype="<u2")
        if len(raw) < pixels * args.frames:
            parser.error(f"{args.input} holds {len(raw) // pixels} frames, {args.frames} asked for")
    if args.out:
        args.out.mkdir(parents=True, exist_ok=True)
    print(f"model: {geo.tiles_x} x {geo.tiles_y} tiles, {args.frames} frames, {param}")

    models = None
    for frame in range(args.frames):
        started = time.monotonic()
        if raw is not None:
            level0 = raw[frame * pixels:(frame + 1) * pixels].reshape(geo.height(0), geo.width(0))
        else:
            level0 = synthetic_frame(frame, geo.tiles_x, geo.tiles_y, rng)
        models, regions = expected_dram(level0, models, param, geo.tiles_x, geo.tiles_y)

        # write the frame's images
        if args.out:
            write_hex(args.out / f"frame{frame}_level0.hex", luma_bytes(level0))
            for name, region in regions.items():
                write_hex(args.out / f"frame{frame}_{name}.hex", region.data, region.written)

        # count foreground per level
        mask = np.frombuffer(regions["mask"].data, dtype=np.uint8)
        count = lambda start, stop: int(np.unpackbits(mask[start:stop], bitorder="little").sum())
        active = count(geo.mask_bitmap, geo.mask_bytes)
        print(f"frame {frame}: {active} of {geo.tiles} tiles active, foreground "
              f"{count(0, geo.mask_level1)} level 2, {count(geo.mask_level1, geo.mask_level0)} level 1, "
              f"{count(geo.mask_level0, geo.mask_bitmap)} level 0, {time.monotonic() - started:.2f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
