#!/usr/bin/env python3
# Garrya-HSU model tests

import argparse
import importlib.util
import pathlib
import re
import sys
import time
import traceback

import numpy as np

sys.dont_write_bytecode = True
HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent
TESTS = []


def test(function):
    TESTS.append(function)
    return function


def load_model(path):
    spec = importlib.util.spec_from_file_location("hsu_model", path)
    module = importlib.util.module_from_spec(spec)
    sys.modules["hsu_model"] = module
    spec.loader.exec_module(module)
    return module


def star_settings(**changes):
    base = dict(width_cells=8, height_units=8, bright=500, seed=500, object_level=500,
                zone_w=64, zone_h=64, zone_cols=2, zone_rows=1,
                recip_w=1024, recip_h=1024, cap_curve=(512,) + (1023,) * 15)
    base.update(changes)
    return m.Settings(**base)


def ground(height, width, gain=400):
    return np.full((height, width), int(m.pack_pixels(gain, 10, 10, 10)), np.uint64)


def play(images, settings, vblank=2000, **options):
    """Run frames of equal layout, settings taken at the first frame start."""
    writer = m.StreamWriter()
    writer.idle(16)
    for image in images:
        writer.frame(image, vblank=vblank)
    de, hs, vs, data = writer.finish()
    return m.run(de, hs, vs, data, {0: settings}, **options), data


def gains_of(result, clocks):
    return m.unpack_pixels(result.data[clocks])[0]


def line_clock(result, frame, y, t):
    start, _, line_y = result.frames[frame].lines[y]
    assert line_y == y
    return start + t


# hand-worked lifts

@test
def package_values():
    text = (ROOT / "rtl" / "hsu_pkg.sv").read_text()
    assert m.GAIN_FRAC_BITS == int(re.search(r"GAIN_FRAC_BITS\s*=\s*(\d+)", text).group(1))
    fields = dict(re.findall(r"(\w+):\s+\d+'d(\d+)", text))
    reset = m.Settings()
    for name, attribute in [("width_cells", "width_cells"), ("height_units", "height_units"),
                            ("bright", "bright"), ("dark", "dark"), ("seed", "seed"),
                            ("object", "object_level"), ("weight_a", "weight_a"),
                            ("weight_b", "weight_b"), ("zone_w", "zone_w"), ("zone_h", "zone_h"),
                            ("zone_cols", "zone_cols"), ("zone_rows", "zone_rows"),
                            ("recip_w", "recip_w"), ("recip_h", "recip_h")]:
        assert int(fields[name]) == getattr(reset, attribute), name
    curve = re.search(r"cap_curve:\s*\{([^}]*)\}", text).group(1)
    assert [int(v) for v in re.findall(r"'d(\d+)", curve)][::-1] == list(reset.cap_curve)
    assert "{16{14'd8192}}" in text and reset.lift_limit == (8192,) * 16


@test
def star_lifts():
    s = star_settings()
    assert m.cap_and_lift(600, 0, s, 10) == (512, 1200)
    assert m.cap_and_lift(1023, 0, s, 10) == (512, 2046)
    assert m.cap_and_lift(999, 0, s, 10) == (512, 1998)
    assert m.cap_and_lift(450, 0, s, 10) == (512, 1024)
    assert m.cap_and_lift(512, 0, s, 10) == (512, 1024)


@test
def lift_special_cases():
    s = star_settings(cap_curve=(0,) * 16, lift_limit=(0x3FFF,) + (0,) * 15)
    assert m.cap_and_lift(300, 0, s, 10) == (0, 4095)
    assert m.cap_and_lift(300, 0, s, 12) == (0, 0x3FFF)
    assert m.cap_and_lift(300, 0, s, 8) == (0, 1023)
    assert m.cap_and_lift(300, 1, s, 10) == (0, 1024)
    assert m.cap_and_lift(0, 0, s, 10) == (0, 1024)
    low = star_settings(lift_limit=(4096,) * 16)
    assert m.cap_and_lift(1023, 0, low, 10) == (512, 1024)
    off = star_settings(enable=0)
    assert m.cap_and_lift(1023, 0, off, 10) == (1023, 1024)
    assert m.cap_and_lift(1023, 0, off, 8) == (1023, 256)


# map pipeline by hand

@test
def chamfer_by_hand():
    seed = np.zeros((3, 5), bool)
    seed[1, 2] = True
    f = m.forward_pass(seed, 2, 3)
    assert f.tolist() == [[15, 15, 15, 15, 15], [15, 15, 0, 2, 4], [15, 3, 2, 3, 5]], f.tolist()
    d = m.backward_pass(f, 2, 3)
    assert d.tolist() == [[5, 3, 2, 3, 5], [4, 2, 0, 2, 4], [5, 3, 2, 3, 5]], d.tolist()

    # saturation at 15
    seed = np.zeros((1, 8), bool)
    seed[0, 0] = True
    assert m.backward_pass(m.forward_pass(seed, 4, 3), 4, 3).tolist() == [[0, 4, 8, 12, 15, 15, 15, 15]]

    # no seed and zero weights
    assert (m.forward_pass(np.zeros((2, 3), bool), 0, 0) == 15).all()
    seed = np.zeros((3, 3), bool)
    seed[0, 0] = True
    checker = m.backward_pass(m.forward_pass(seed, 15, 0), 15, 0)
    assert checker.tolist() == [[0, 15, 0], [15, 0, 15], [0, 15, 0]]


@test
def chamfer_against_formula():
    rng = np.random.default_rng(7)
    for _ in range(30):
        rows, cols = rng.integers(1, 9, 2)
        seed = rng.random((rows, cols)) < 0.1
        a, b = (int(v) for v in rng.integers(0, 16, 2))
        f = np.full((rows, cols), 99)
        for r in range(rows):
            for c in range(cols):
                terms = [0 if seed[r, c] else 15]
                for dr, dc, w in ((0, -1, a), (-1, -1, b), (-1, 0, a), (-1, 1, b)):
                    if 0 <= r + dr < rows and 0 <= c + dc < cols:
                        terms.append(min(f[r + dr, c + dc] + w, 15))
                f[r, c] = min(terms)
        d = f.copy()
        for r in range(rows - 1, -1, -1):
            for c in range(cols - 1, -1, -1):
                terms = [f[r, c]]
                for dr, dc, w in ((0, 1, a), (1, 1, b), (1, 0, a), (1, -1, b)):
                    if 0 <= r + dr < rows and 0 <= c + dc < cols:
                        terms.append(min(d[r + dr, c + dc] + w, 15))
                d[r, c] = min(terms)
        model_f = m.forward_pass(seed, a, b)
        assert (model_f == f).all()
        assert (m.backward_pass(model_f, a, b) == d).all()


@test
def dilation_window():
    rng = np.random.default_rng(3)
    level = rng.integers(0, 1024, (9, 11)) * (rng.random((9, 11)) < 0.1)
    dilated = m.dilate(level)
    for r in range(9):
        for c in range(11):
            assert dilated[r, c] == level[max(0, r - 3):r + 4, max(0, c - 3):c + 4].max()


@test
def detector_boundaries():
    cell_max = np.array([[800, 0], [0, 0]])
    assert m.detect(cell_max, np.array([[0, 128], [128, 128]]), 800, 128)[0, 0] == 800
    assert m.detect(cell_max, np.array([[0, 129], [0, 0]]), 800, 128)[0, 0] == 0
    assert m.detect(cell_max - 1, np.zeros((2, 2), int), 800, 128)[0, 0] == 0
    assert m.detect(np.array([[5]]), np.array([[1000]]), 0, 0)[0, 0] == 5


@test
def last_row_of_eight_lines():
    image = np.zeros((40, 32), np.int64)
    image[32:40, 16:32] = 100
    image[0:16, 0:16] = 100
    cell_max, cell_sum, mean = m.cell_statistics(image, 40)
    assert cell_sum[2, 1] == 12800 and mean[2, 1] == 100
    assert mean[0, 0] == 100 and mean[2, 0] == 0

    # a star in the last row beside that cell is blocked by the >> 7 mean
    s = m.Settings(width_cells=2, height_units=5, bright=800, dark=99, seed=800, zone_w=32,
                   zone_h=40, zone_cols=1, zone_rows=1, recip_w=2048, recip_h=1638)
    image[32:40, 16:32] = 100
    image[33, 3] = 900
    assert m.build_map(image, s).level[2, 0] == 0
    s.dark = 100
    assert m.build_map(image, s).level[2, 0] == 900


@test
def zone_overlap():
    s = m.Settings(width_cells=4, height_units=6, zone_w=24, zone_h=20, zone_cols=3, zone_rows=2,
                   recip_w=2731, recip_h=3277)
    cell_max = np.zeros((3, 4), np.int64)
    cell_max[0, 1] = 500
    cell_max[2, 3] = 700
    distance = np.full((3, 4), 9)
    distance[1, 1] = 4
    level, dmin = m.zone_table(cell_max, distance, s, 48)
    # cell column 1 (x 16..31) reaches zone columns 0 and 1; cell row 1 (y 16..31) zone rows 0 and 1
    assert level.tolist() == [[500, 500, 0], [0, 0, 700]], level.tolist()
    assert dmin.tolist() == [[4, 4, 9], [4, 4, 9]], dmin.tolist()


# gain lanes

@test
def star_gain_end_to_end():
    s = star_settings()
    image = ground(64, 128)
    image[1:3, 1:3] = m.pack_pixels(500, 600, 20, 20)
    image[5, 2] = m.pack_pixels(1000, 600, 0, 0)
    result, data = play([image, image], s, frac_bits=10)
    assert result.frame_count == 2 and result.map_used == 1
    assert result.caps == [0x8000_0000 | 512, 0x4000_0000 | 1 << 16 | 1023] * 2
    assert result.updates[0].map.zone_lift[0].tolist() == [1200, 1024]

    # tx and ty are negative here, so L is the lift of zone 0
    clock = line_clock(result, 1, 1, 0)
    assert gains_of(result, clock)[1:3].tolist() == [585, 585]
    assert gains_of(result, line_clock(result, 1, 5, 0))[2] == 1023
    assert gains_of(result, line_clock(result, 1, 5, 0))[1] == 400

    # the first frame used no map and is unchanged
    first = result.frames[0]
    for start, end, _ in first.lines:
        assert (result.data[start:end] == data[start:end]).all()


@test
def interpolation_by_hand():
    s = star_settings(zone_rows=2, zone_h=32, recip_h=2048)
    source = m.Map(s, 10, *([None] * 7), zone_level=None, zone_dmin=None,
                   zone_dark=np.zeros((2, 2), bool),
                   zone_cap=None, zone_lift=np.array([[2000, 1024], [1500, 1100]]))
    # x = 70: tx = 77 * 1024, i0 = 0, fx = 616; y = 20: ty = 9 * 2048, j0 = 0, fy = 144
    left = 2000 + ((144 * (1500 - 2000)) >> 10)
    right = 1024 + ((144 * (1100 - 1024)) >> 10)
    expected = left + ((616 * (right - left)) >> 10)
    assert (left, right, expected) == (1929, 1034, 1390)
    assert source.lift_at(np.array([20]), np.array([70]))[0] == expected

    # clamp past the last zone centre
    assert source.lift_at(np.array([63]), np.array([127]))[0] == 1100


@test
def dark_corner_at_zone_edge():
    s = m.Settings(width_cells=20, height_units=15, zone_cols=6, zone_rows=2,
                   cap_curve=(500,) + (1023,) * 15)
    image = ground(120, 320)
    image[:, 240:] = m.pack_pixels(400, 0, 0, 0)
    image[20:28, 232:240] = m.pack_pixels(400, 1023, 1023, 1023)
    result, _ = play([image, image], s, frac_bits=10)
    source = result.updates[0].map
    assert source.zone_level[0, 3] == 1023 and source.zone_level[0, 4] == 0
    assert source.zone_dark[0, 4] and not source.zone_dark[0, 3]
    assert source.zone_lift[0, 3] == 2048 and source.zone_lift[0, 4] == 1024
    assert source.lift_at(np.array([27]), np.array([239]))[0] == 2048

    # without the rule the edge would fall to about 1.5
    plain = m.Map(**{**source.__dict__, "zone_dark": np.zeros_like(source.zone_dark)})
    assert plain.lift_at(np.array([27]), np.array([239]))[0] < 1600

    clock = line_clock(result, 1, 27, 59)
    assert gains_of(result, clock).tolist() == [800, 800, 800, 800]


@test
def enable_off_keeps_gains():
    s = star_settings(enable=0)
    image = ground(64, 128)
    image[1:3, 1:3] = m.pack_pixels(500, 1000, 20, 20)
    result, data = play([image, image], s)
    assert result.caps == [0x8000_0000 | 1023, 0x4000_0000 | 1 << 16 | 1023] * 2
    assert (result.data == data).all()


@test
def frac_bits_twelve():
    s = star_settings()
    image = ground(64, 128)
    image[1:3, 1:3] = m.pack_pixels(500, 600, 20, 20)
    result, _ = play([image, image], s, frac_bits=12)
    assert result.updates[0].map.zone_lift[0, 0] == 4800
    assert gains_of(result, line_clock(result, 1, 1, 0))[1] == 585


# frame sequencing

@test
def latency_and_reset_zeros():
    image = ground(64, 128)
    result, data = play([image], star_settings())
    de, hs, vs, out = result.delayed()
    assert (out[:9] == 0).all() and not de[:9].any()
    assert (out[9:] == result.data[:-9]).all() and (vs[9:] == result.vs[:-9]).all()
    assert (hs[9:] == result.hs[:-9]).all()


@test
def wait_for_first_pulse():
    s = star_settings()
    image = ground(64, 128)
    image[1:3, 1:3] = m.pack_pixels(500, 600, 20, 20)
    writer = m.StreamWriter()
    for row in image[:4]:
        writer.line(row)
    writer.vs_pulse(1)
    for row in image:
        writer.line(row)
    writer.idle(500)
    writer.frame(image)
    de, hs, vs, data = writer.finish()
    result = m.run(de, hs, vs, data, {0: s})
    assert result.frame_count == 2 and result.map_used == 1
    assert result.frames[0].start == 4 * 80 + 1
    assert result.caps[0] == 0x8000_0000 | 512


@test
def incomplete_frames_start_no_update():
    s = star_settings()
    image = ground(64, 128)
    image[1:3, 1:3] = m.pack_pixels(500, 600, 20, 20)

    # short line
    writer = m.StreamWriter()
    writer.idle(16)
    writer.vs_pulse()
    writer.idle(64)
    for y, row in enumerate(image):
        writer.line(row[:-4] if y == 30 else row)
    writer.idle(2000)
    writer.frame(image)
    de, hs, vs, data = writer.finish()
    result = m.run(de, hs, vs, data, {0: s})
    assert result.frames[0].incomplete and [u.frame.index for u in result.updates] == [1]
    assert result.sticky() == {"GEOMETRY"} and result.map_used == 0
    assert len(result.caps) == 2 and (result.data == data).all()

    # early VS
    writer = m.StreamWriter()
    writer.idle(16)
    writer.frame(image[:40])
    writer.frame(image)
    de, hs, vs, data = writer.finish()
    result = m.run(de, hs, vs, data, {0: s})
    assert result.frames[0].incomplete and len(result.updates) == 1
    assert result.updates[0].frame.index == 1 and result.map_used == 0
    assert result.status() == 0x0002_0001


@test
def lines_beyond_the_frame():
    s = star_settings()
    image = ground(64, 128)
    image[1:3, 1:3] = m.pack_pixels(500, 600, 20, 20)
    tall = np.vstack([image, image[:2]])
    wide = np.hstack([image, image[:, :16]])
    writer = m.StreamWriter()
    writer.idle(16)
    writer.frame(image)
    writer.frame(tall)
    writer.frame(wide)
    de, hs, vs, data = writer.finish()
    result = m.run(de, hs, vs, data, {0: s})
    assert result.sticky() == {"GEOMETRY"}
    assert [f.complete for f in result.frames] == [True, True, True]
    assert len(result.updates) == 3 and result.map_used == 1

    # the two extra lines pass unchanged
    for frame in result.frames[1:]:
        assert gains_of(result, line_clock(result, frame.index, 1, 0))[1] == 585
    extra = result.frames[1].lines[65]
    assert (result.data[extra[0]:extra[1]] == data[extra[0]:extra[1]]).all()

    # the extra clocks of a long line pass unchanged
    start, end, _ = result.frames[2].lines[1]
    assert end - start == 36
    assert (result.data[start + 32:end] == data[start + 32:end]).all()
    assert gains_of(result, start + 32)[1] == 500


@test
def empty_frame_clears_map():
    s = star_settings()
    image = ground(64, 128)
    image[1:3, 1:3] = m.pack_pixels(500, 600, 20, 20)
    writer = m.StreamWriter()
    writer.idle(16)
    writer.frame(image)
    writer.vs_pulse()
    writer.idle(100)
    writer.frame(image)
    writer.frame(image)
    de, hs, vs, data = writer.finish()
    result = m.run(de, hs, vs, data, {0: s})
    assert "EMPTY_FRAME" in result.sticky()
    assert result.frames[1].source is None and result.frames[2].source is not None
    assert result.status() == 0x0003_0018
    assert (result.data[:result.frames[2].start] == data[:result.frames[2].start]).all()


@test
def late_update_is_abandoned():
    s = star_settings()
    image = ground(64, 128)
    image[1:3, 1:3] = m.pack_pixels(500, 600, 20, 20)
    result, data = play([image] * 3, s, update_end=3000)
    assert result.sticky() == {"LATE"}
    assert [u.state for u in result.updates] == ["abandoned", "abandoned", "done"]
    assert len(result.caps) == 2 and result.map_used == 0
    assert (result.data == data).all()

    result, _ = play([image] * 3, s, update_end=1500)
    assert result.sticky() == set() and len(result.caps) == 6 and result.map_used == 1


@test
def frame_start_while_lanes_prepare():
    s = star_settings()
    image = ground(64, 128)
    image[0, 0:2] = m.pack_pixels(500, 600, 20, 20)
    image[1:3, 1:3] = m.pack_pixels(500, 600, 20, 20)
    result, _ = play([image] * 2, s)
    start = result.frames[1].start

    # place the last clock of the first update's work before the second frame start
    for after in (0, 1, 32, 64, 65):
        result, data = play([image] * 2, s, update_end=[start - after])
        first = result.updates[0]
        print(f"    frame start {after} clocks after the work, map ready at +{first.ready - first.end}, "
              f"{first.state}")
        if after <= m.PREPARE_CLOCKS:
            assert result.sticky() == {"LATE"} and first.state == "abandoned"
            assert result.map_used == 0 and len(result.caps) == 2
            assert (result.data == data).all()
        else:
            assert result.sticky() == set() and first.state == "done"
            assert result.map_used == 1 and len(result.caps) == 4
            assert gains_of(result, line_clock(result, 1, 0, 0))[0:2].tolist() == [585, 585]


@test
def empty_frame_while_lanes_prepare():
    s = star_settings()
    image = ground(64, 128)
    image[1:3, 1:3] = m.pack_pixels(500, 600, 20, 20)
    writer = m.StreamWriter()
    writer.idle(16)
    writer.frame(image, vblank=0)
    end = writer.clocks() - 48
    writer.vs_pulse(4)
    writer.idle(2)
    writer.frame(image)
    de, hs, vs, data = writer.finish()
    empty = end + 54
    assert vs[empty] and not vs[empty - 1]

    # an empty frame in the preparation clocks leaves the map to the next frame
    result = m.run(de, hs, vs, data, {0: s}, update_end=[end])
    assert result.sticky() == {"EMPTY_FRAME"} and result.map_used == 1
    assert result.frames[1].source is result.updates[0].map

    # one after them clears it
    result = m.run(de, hs, vs, data, {0: s}, update_end=[empty - m.PREPARE_CLOCKS - 1])
    assert result.sticky() == {"EMPTY_FRAME"} and result.map_used == 0


@test
def cap_stream_restart():
    s = star_settings(zone_cols=4, zone_w=32, recip_w=2048)
    image = ground(64, 128)
    result, _ = play([image] * 2, s, beat_clocks=5000)
    assert result.sticky() == {"STREAM_RESTART"}
    # the next update starts 7127 clocks after the first stream, during its third beat
    assert len(result.caps) == 3 + 4
    assert result.caps[3] == 0x8000_0000 | 1023 and result.caps[2] == 2 << 16 | 1023


def beat_fields(beat):
    return beat >> 31, beat >> 30 & 1, beat >> 16 & 0x3FF, beat & 0x3FF


def check_stream(beats, cols, rows):
    """Check one whole stream of a cols x rows grid, zone order and both flags."""
    zones = cols * rows
    assert len(beats) == zones, f"{len(beats)} beats for {cols} x {rows}"
    for z, beat in enumerate(beats):
        first, last, zone, _ = beat_fields(beat)
        assert zone == z and first == (z == 0) and last == (z == zones - 1), f"zone {z}: {beat:08x}"
        assert beat & 0x3C00_FC00 == 0, f"zone {z}: {beat:08x}"


def grid_settings(cols, rows):
    return star_settings(zone_cols=cols, zone_rows=rows, zone_w=16, zone_h=16,
                         recip_w=4096, recip_h=4096)


@test
def last_beat_flag():
    image = ground(64, 128)
    image[1:3, 1:3] = m.pack_pixels(500, 600, 20, 20)
    for cols, rows in [(1, 1), (7, 5), (32, 18), (1, 18), (32, 1)]:
        result, _ = play([image, image], grid_settings(cols, rows))
        zones = cols * rows
        print(f"    {cols} x {rows}: {len(result.caps)} beats, flagged "
              f"{[n for n, b in enumerate(result.caps) if b >> 30 & 1]}")
        check_stream(result.caps[:zones], cols, rows)
        check_stream(result.caps[zones:], cols, rows)

    # one zone carries both flags
    result, _ = play([image], grid_settings(1, 1))
    assert result.caps == [0xC000_0000 | 512]


@test
def last_beat_flag_clamped_grid():
    image = ground(64, 128)
    image[1:3, 1:3] = m.pack_pixels(500, 600, 20, 20)
    for cols, rows, used in [(0, 0, (1, 1)), (0, 5, (1, 5)), (7, 0, (7, 1)), (33, 18, (32, 18)),
                             (63, 31, (32, 18)), (40, 19, (32, 18)), (64, 2, (1, 2))]:
        result, _ = play([image, image], grid_settings(cols, rows))
        reference, _ = play([image, image], grid_settings(*used))
        print(f"    {cols} x {rows} as {used[0]} x {used[1]}: {len(result.caps)} beats")
        zones = used[0] * used[1]
        check_stream(result.caps[:zones], *used)
        check_stream(result.caps[zones:], *used)
        assert result.caps == reference.caps and (result.data == reference.data).all()


@test
def last_beat_never_sent_from_a_cut_stream():
    s = grid_settings(7, 5)
    image = ground(64, 128)
    image[1:3, 1:3] = m.pack_pixels(500, 600, 20, 20)

    # find the clock of the second update relative to the first stream
    whole, _ = play([image] * 2, s)
    gap = whole.updates[1].start - whole.updates[0].ready
    check_stream(whole.caps[:35], 7, 5)

    # beat n transfers at ready + n * spacing, so 34 sent needs ceil(gap / spacing) = 33
    for sent, spacing in [(34, -(-gap // 33)), (3, -(-gap // 2)), (2, gap)]:
        assert -(-gap // spacing) + 1 == sent
        result, _ = play([image] * 2, s, beat_clocks=spacing)
        print(f"    spacing {spacing}: {sent} of 35 beats before the next update")
        assert result.sticky() == {"STREAM_RESTART"}
        assert result.caps[:sent] == whole.caps[:sent]
        assert not any(b >> 30 & 1 for b in result.caps[:sent])
        check_stream(result.caps[sent:], 7, 5)

    # the flagged beat on the port when the next update starts completes
    result, _ = play([image] * 2, s, beat_clocks=-(-gap // 34))
    assert result.sticky() == set() and result.caps == whole.caps


@test
def geometry_from_reset_values():
    s = star_settings()
    image = ground(64, 128)
    writer = m.StreamWriter()
    writer.idle(16)
    for _ in range(4):
        writer.frame(image)
    de, hs, vs, data = writer.finish()
    result = m.run(de, hs, vs, data, {0: m.Settings(), 1: s})
    assert result.frames[0].settings == m.Settings() and result.frames[0].incomplete
    assert [f.source is not None for f in result.frames] == [False, False, True, True]
    assert result.status() == 0x0004_0011 and len(result.caps) == 6


@test
def clock_format_round_trip():
    rng = np.random.default_rng(5)
    data = rng.integers(0, 1 << 40, (20, 4), dtype=np.uint64)
    de, hs, vs = (rng.integers(0, 2, 20) for _ in range(3))
    lines = m.format_clocks(de, hs, vs, data)
    assert all(len(ln) == 41 and ln[0] in "01234567" for ln in lines)
    back = m.parse_clocks(lines)
    assert (back[0] == de).all() and (back[1] == hs).all() and (back[2] == vs).all()
    assert (back[3] == data).all()
    word = int(m.pack_pixels(0x3FF, 1, 2, 3))
    assert m.format_clocks([1], [0], [1], [[word, 0, 0, 0]])[0] == "5" + "0" * 30 + "ffc0100803"


@test
def two_full_frames_in_time():
    rng = np.random.default_rng(11)
    writer = m.StreamWriter()
    writer.idle(16)
    for _ in range(2):
        image = m.pack_pixels(rng.integers(0, 1024, (1080, 1920)), *rng.integers(0, 100, (3, 1080, 1920)))
        for _ in range(30):
            y, x = rng.integers(0, 1072), rng.integers(0, 1912)
            image[y:y + 4, x:x + 4] = m.pack_pixels(300, 1000, 900, 800)
        writer.frame(image, hblank=70, vblank=24750)
    de, hs, vs, data = writer.finish()
    begin = time.time()
    result = m.run(de, hs, vs, data, {0: m.Settings()})
    elapsed = time.time() - begin
    print(f"    two 1080p frames in {elapsed:.1f} s")
    assert elapsed < 60
    assert result.map_used == 1 and len(result.caps) == 2 * 576
    assert (result.data != data).any()


# committed cases

@test
def committed_cases_current():
    sys.path.insert(0, str(HERE))
    import make_cases
    output = ROOT / "build" / "model" / "cases"
    output.mkdir(parents=True, exist_ok=True)
    for name in make_cases.CASES:
        print("    ", end="")
        make_cases.build(name, output)
        for suffix in ("apb", "stim", "expect", "caps", "status"):
            committed = ROOT / "tests" / "cases" / f"{name}.{suffix}"
            fresh = output / f"{name}.{suffix}"
            assert committed.read_bytes() == fresh.read_bytes(), f"{committed} differs"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", default=str(HERE / "hsu_model.py"))
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    global m
    m = load_model(args.model)
    print(f"model {args.model}, GAIN_FRAC_BITS {m.GAIN_FRAC_BITS}")

    passed = failed = 0
    for function in TESTS:
        if args.names and function.__name__ not in args.names:
            continue
        try:
            function()
        except Exception:
            failed += 1
            frames = traceback.extract_tb(sys.exc_info()[2])
            where = [f for f in frames if f.filename == __file__][-1]
            print(f"FAIL {function.__name__}, line {where.lineno}: {where.line}")
            print("    " + traceback.format_exc().strip().splitlines()[-1])
        else:
            passed += 1
            print(f"pass {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
