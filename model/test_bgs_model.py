"""Lampwork-BGS reference model tests"""

import time

import numpy as np
import pytest

import bgs_model as bgs
from bgs_model import GmmParam, classify, update

PARAM = GmmParam()


def mixture(*gaussians, valid=1, fg=0):
    """Pack by the format's bit positions, independently of pack_mixture."""
    mix = valid << 126 | fg << 127
    for k, (weight, mean, var) in enumerate(gaussians):
        mix |= weight << 42 * k | mean << 42 * k + 12 | var << 42 * k + 26
    return mix


# Register defaults

def test_param_registers_round_trip():
    assert PARAM.registers() == (5 | 100 << 4 | 2867 << 12, 0x0E10 | 205 << 16, 0x0040)
    assert GmmParam.from_registers(*PARAM.registers()) == PARAM


def test_pack_unpack():
    mix = mixture((4095, 0x3FFF, 0xFFFF), (1, 2, 3), (0xABC, 0x1234, 0x8001), fg=1)
    gaussians, valid, fg = bgs.unpack_mixture(mix)
    assert gaussians == [(4095, 0x3FFF, 0xFFFF), (1, 2, 3), (0xABC, 0x1234, 0x8001)]
    assert (valid, fg) == (1, 1)
    assert bgs.pack_mixture(gaussians, valid, fg) == mix
    assert mix >> 128 == 0


# Uninitialized mixture

def test_uninitialized_mixture():
    assert classify(300, 0, PARAM) == 0
    new, fg = update(300, 0, PARAM)
    assert fg == 0
    assert new == mixture((4095, 300 << 4, 3600), (0, 0, 3600), (0, 0, 3600))


def test_uninitialized_ignores_stale_fields():
    stale = mixture((17, 99, 5), (3, 4, 5), (6, 7, 8), valid=0, fg=1)
    assert classify(1023, stale, PARAM) == 0
    assert update(1023, stale, PARAM) == (mixture((4095, 1023 << 4, 3600), (0, 0, 3600), (0, 0, 3600)), 0)


# Match and background tests

def test_match_threshold_is_strict():
    # var 4.0 and threshold 6.25 match only |p - mean| < 5
    mix = mixture((3000, 100 << 4, 64), (1000, 700 << 4, 64), (95, 0, 64))
    assert bgs._match(104, bgs.unpack_mixture(mix)[0], PARAM)[0] == 0
    assert bgs._match(105, bgs.unpack_mixture(mix)[0], PARAM)[0] is None
    assert bgs._match(96, bgs.unpack_mixture(mix)[0], PARAM)[0] == 0
    assert classify(105, mix, PARAM) == 1


def test_zero_weight_never_matches():
    mix = mixture((1000, 500 << 4, 3600), (0, 200 << 4, 3600), (0, 200 << 4, 3600))
    assert classify(200, mix, PARAM) == 1
    assert classify(500, mix, PARAM) == 0
    assert update(200, mix, PARAM) == (mixture((969, 500 << 4, 3600), (205, 200 << 4, 3600), (0, 200 << 4, 3600), fg=1), 1)


def test_background_threshold_is_strict():
    below = mixture((2866, 100 << 4, 400), (1000, 200 << 4, 400), (229, 0, 400))
    at = mixture((2867, 100 << 4, 400), (1000, 200 << 4, 400), (228, 0, 400))
    assert classify(200, below, PARAM) == 0
    assert classify(200, at, PARAM) == 1


# Update on a match

def test_match_on_gaussian1_resorts():
    mix = mixture((2000, 100 << 4, 3600), (1990, 200 << 4, 400), (105, 0, 3600))
    assert classify(202, mix, PARAM) == 0

    # weights 2000 - 62, 1990 + 65, 105 - 3; mean 3200 + (32 >> 5);
    # variance 400 + (-336 >>> 5) = 400 - 11, which truncation would make 390
    new, fg = update(202, mix, PARAM)
    assert fg == 0
    assert new == mixture((2055, 3201, 389), (1938, 100 << 4, 3600), (102, 0, 3600))


def test_mean_shift_rounds_down():
    mix = mixture((3000, 200 << 4, 400), (1000, 700 << 4, 400), (95, 0, 400))
    # d = -16, and -16 >>> 5 is -1 where truncation would give 0
    new, _ = update(199, mix, PARAM)
    gaussians, _, _ = bgs.unpack_mixture(new)
    assert gaussians[0][1] == 3200 - 1


def test_foreground_match_keeps_fg_bit():
    mix = mixture((3000, 100 << 4, 400), (1000, 200 << 4, 400), (95, 0, 3600))
    new, fg = update(200, mix, PARAM)
    assert fg == 1
    assert new >> 127 == 1
    assert new == mixture((2907, 100 << 4, 400), (1000 + 96, 200 << 4, 400 - 13), (95 - 2, 0, 3600), fg=1)


# Update on no match

def test_no_match_replaces_gaussian2():
    mix = mixture((3000, 100 << 4, 64), (150, 500 << 4, 3600), (195, 750 << 4, 3600))
    assert classify(900, mix, PARAM) == 1

    # the new Gaussian (205) outweighs the decayed Gaussian 1 (146) and moves up
    new, fg = update(900, mix, PARAM)
    assert fg == 1
    assert new == mixture((2907, 100 << 4, 64), (205, 900 << 4, 3600), (146, 500 << 4, 3600), fg=1)


def test_no_match_keeps_order_when_lighter():
    mix = mixture((3000, 100 << 4, 64), (900, 500 << 4, 3600), (195, 750 << 4, 3600))
    new, _ = update(900, mix, GmmParam(weight_init=100))
    assert new == mixture((2907, 100 << 4, 64), (872, 500 << 4, 3600), (100, 900 << 4, 3600), fg=1)


def test_new_gaussian_outweighs_both():
    # the third compare of the sort moves the new Gaussian from place 1 to place 0
    mix = mixture((150, 100 << 4, 64), (100, 300 << 4, 64), (90, 500 << 4, 64))
    new, fg = update(900, mix, PARAM)
    assert fg == 1
    assert new == mixture((205, 900 << 4, 3600), (146, 100 << 4, 64), (97, 300 << 4, 64), fg=1)


# Variance floor

def test_variance_floor():
    # 70 + (-70 >>> 5) = 67 stays; 65 + (-65 >>> 5) = 62 is raised to var_min
    for var, expect in ((70, 67), (65, 64)):
        mix = mixture((4000, 100 << 4, var), (50, 0, 3600), (45, 0, 3600))
        new, _ = update(100, mix, PARAM)
        assert bgs.unpack_mixture(new)[0][0][2] == expect
    mix = mixture((4000, 100 << 4, 65), (50, 0, 3600), (45, 0, 3600))
    new, _ = update(100, mix, GmmParam(var_min=10))
    assert bgs.unpack_mixture(new)[0][0][2] == 62


def test_variance_error_saturates():
    # d = 2000, so d2 >> 4 = 250000 is cut to 65535 before the difference
    mix = mixture((4000, 0, 40000), (50, 0, 3600), (45, 0, 3600))
    new, _ = update(125, mix, GmmParam(match_thresh=255))
    assert bgs.unpack_mixture(new)[0][0] == (4002, 62, 40000 + (25535 >> 5))


# Weight saturation

@pytest.mark.parametrize("weight, expect", [(4095, 4095), (4064, 4064), (4063, 4064), (4000, 4002)])
def test_matched_weight_saturates(weight, expect):
    mix = mixture((weight, 100 << 4, 400), (0, 0, 3600), (0, 0, 3600))
    new, _ = update(100, mix, PARAM)
    assert bgs.unpack_mixture(new)[0][0][0] == expect


@pytest.mark.parametrize("weight, expect", [(31, 31), (32, 31), (64, 62), (1, 1)])
def test_unmatched_weight_decay_stops(weight, expect):
    mix = mixture((4000, 100 << 4, 400), (weight, 800 << 4, 400), (0, 0, 3600))
    new, _ = update(100, mix, PARAM)
    assert bgs.unpack_mixture(new)[0][1][0] == expect


def test_long_run_weight_fixed_point():
    mix = 0
    for _ in range(400):
        mix, _ = update(512, mix, PARAM)
    assert bgs.unpack_mixture(mix)[0][0] == (4095, 512 << 4, 64)


# Pyramid

def test_pyramid_rounding():
    level0 = np.zeros((4, 8), dtype=np.uint16)
    level0[0:2, 0:2] = [[1, 2], [2, 2]]
    level0[0:2, 2:4] = [[1, 1], [1, 2]]
    level0[0:2, 4:6] = [[1, 1], [2, 2]]
    level0[0:2, 6:8] = [[0, 0], [0, 3]]
    level0[2:4, :] = [[0xFC00 | 5, 0x0400 | 5, 5, 6, 0, 0, 9, 9], [5, 5, 6, 6, 0, 0, 9, 9]]
    level1, level2 = bgs.pyramid(level0)
    assert level1.tolist() == [[2, 1, 2, 1], [5, 6, 0, 9]]
    assert level1.dtype == np.uint16
    assert level2.tolist() == [[4, 3]]


def test_level2_from_rounded_level1():
    # the direct mean of these 16 pixels is 0.375, the mean of the rounded level 1 is 0.75
    level0 = np.array([[0, 0, 0, 0], [0, 2, 0, 2], [0, 0, 0, 0], [0, 2, 0, 0]], dtype=np.uint16)
    level1, level2 = bgs.pyramid(level0)
    assert level1.tolist() == [[1, 1], [1, 0]]
    assert level2.tolist() == [[1]]


def test_pyramid_upper_bits_ignored():
    rng = np.random.default_rng(3)
    luma = rng.integers(0, 1024, size=(64, 128), dtype=np.uint16)
    noisy = luma | (rng.integers(0, 64, size=luma.shape, dtype=np.uint16) << 10)
    for clean, dirty in zip(bgs.pyramid(luma), bgs.pyramid(noisy)):
        assert np.array_equal(clean, dirty)


# Dilation

def test_dilation_edges():
    coarse = np.zeros((3, 4), dtype=bool)
    coarse[0, 0] = True
    coarse[1, 3] = True
    refine = bgs.dilate(coarse, 4, 3)
    assert refine.astype(int).tolist() == [
        [1, 1, 1, 1],
        [1, 1, 1, 1],
        [0, 0, 1, 1],
    ]


def test_dilation_no_wrap():
    coarse = np.zeros((2, 6), dtype=bool)
    coarse[1, 5] = True
    assert bgs.dilate(coarse.ravel(), 6, 2).astype(int).tolist() == [[0, 0, 0, 0, 1, 1], [0, 0, 0, 0, 1, 1]]
    assert not bgs.dilate(np.zeros(12), 6, 2).any()


# Frame geometry

def test_geometry_offsets():
    geo = bgs.Geometry(240, 135)
    assert (geo.width(0), geo.height(0), geo.width(2), geo.height(2)) == (7680, 4320, 1920, 1080)
    assert geo.mask_bytes == 168 * 32400 + 4064
    assert geo.lines == 20 * 32400
    with pytest.raises(ValueError):
        bgs.Geometry(3, 1)


# Mask layout of a 2 x 1 tile frame

def background_models(geo, mean):
    mix = mixture((4000, mean << 4, 400), (50, 0, 400), (45, 0, 400))
    return [[mix] * 16 for _ in range(geo.lines)]


def test_mask_layout_two_tiles():
    geo = bgs.Geometry(2, 1)
    models = background_models(geo, 100)
    odd = mixture((4000, 500 << 4, 400), (50, 0, 400), (45, 0, 400))

    # level-2 pixel (9, 3) is j = 57
    models[3][9] = odd

    # level-1 pixel (20, 5) is tile 1, row 5, pixel 4
    models[geo.level2_lines + 16 + 5][4] = odd
    level0 = np.full((32, 64), 100, dtype=np.uint16)

    _, masks = bgs.run_frame(level0, models, None, 2, 1)
    region = masks["region"]
    assert len(region) == 352
    assert masks["coarse"].tolist() == [[False, True]]
    assert masks["refine"].tolist() == [[True, True]]
    expect = bytearray(352)
    expect[7] = 0x02
    expect[16 + 42] = 0x10

    # children (40..41, 10..11) are tile 1 bits 328, 329, 360, 361
    expect[80 + 128 + 41] = 0x03
    expect[80 + 128 + 45] = 0x03
    expect[336] = 0x03
    assert region == bytes(expect)
    assert masks["written"].all()


def test_mask_children_use_mixture_as_read():
    geo = bgs.Geometry(2, 1)
    param = GmmParam(var_init=4)
    models = background_models(geo, 100)
    models[0][0] = mixture((4000, 500 << 4, 400), (50, 0, 400), (45, 0, 400))

    # level-1 pixel (0, 0) is 102 over an uninitialized mixture, which calls its children background
    models[geo.level2_lines][0] = 0
    level0 = np.full((32, 64), 100, dtype=np.uint16)
    level0[1, 1] = 108
    new_models, masks = bgs.run_frame(level0, models, param, 2, 1)
    assert masks["refine"].all()
    assert masks["level1"][0, 0] == 0
    assert masks["level0"].sum() == 0

    # the updated mixture would have called them foreground
    fresh = new_models[geo.level2_lines][0]
    assert bgs.unpack_mixture(fresh)[0][0] == (4095, 102 << 4, 4)
    assert [classify(level0[y, x], fresh, param) for y in (0, 1) for x in (0, 1)] == [1, 1, 1, 1]


def test_inactive_tiles_unwritten():
    geo = bgs.Geometry(4, 1)
    models = background_models(geo, 100)
    models[0][0] = mixture((4000, 500 << 4, 400), (50, 0, 400), (45, 0, 400))
    level0 = np.full((32, 128), 100, dtype=np.uint16)
    _, regions = bgs.expected_dram(level0, models, None, 4, 1)
    mask = regions["mask"]
    assert len(mask.data) == 688
    assert mask.written == [(0, 160 + 256), (672, 688)]
    assert mask.data[672] == 0x03
    assert regions["level1"].data[:4] == bytes([100, 0, 100, 0])
    assert len(regions["models"].data) == 80 * 256
    writes = bgs.dram_writes(regions, {"level1": 0x1000, "level2": 0x2000, "models": 0x10000, "mask": 0x3000})
    assert (0x3000 + 672, mask.data[672:688]) in writes
    assert (0x1000, regions["level1"].data) in writes


# Whole frames

def moving_square(frame, tiles_x, tiles_y):
    level0 = np.full((32 * tiles_y, 32 * tiles_x), 300, dtype=np.uint16)
    if frame:
        level0[40:56, 88 + 8 * frame:104 + 8 * frame] = 800
    return level0


def test_frames_find_square():
    models = None
    for frame in range(3):
        started = time.monotonic()
        models, masks = bgs.run_frame(moving_square(frame, 8, 4), models, None, 8, 4)
        print(f"frame {frame}: {int(masks['refine'].sum())} tiles active, {time.monotonic() - started:.2f} s")
    assert masks["level0"][40:56, 104:120].all()
    assert masks["level0"].sum() == 16 * 16
    assert masks["coarse"].astype(int).sum() == 1 and masks["coarse"][1, 3]
    assert masks["refine"][0:3, 2:5].all() and masks["refine"].sum() == 9
    first = bgs.unpack_mixture(models[0][0])[0]
    assert first[0] == (4095, 300 << 4, 3600 - 113 - 109)


def test_full_workload_frame_is_fast():
    rng = np.random.default_rng(7)
    models = None
    started = time.monotonic()
    for frame in range(2):
        models, masks = bgs.run_frame(bgs.synthetic_frame(frame, 8, 4, rng), models, None, 8, 4)
    assert masks["refine"].any()
    assert time.monotonic() - started < 10


def test_command_line(tmp_path, capsys):
    assert bgs.main(["--tiles-x", "2", "--tiles-y", "1", "--frames", "2", "--out", str(tmp_path)]) == 0
    assert "frame 1:" in capsys.readouterr().out
    lines = (tmp_path / "frame1_mask.hex").read_text().split()
    assert len(lines) == 22 and all(len(line) == 32 for line in lines)
