#!/usr/bin/env python3
# Garrya-HSU replay cases

import argparse
import pathlib
import sys

import numpy as np

sys.dont_write_bytecode = True
HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import hsu_model as m  # noqa: E402

OUTPUT = HERE.parent / "tests" / "cases"
CLOCK_LIMIT = 40000
CASES = {}


def case(function):
    CASES[function.__name__] = function
    return function


# image helpers

def dark_ground(rng, height, width, level=40, gains=(128, 896)):
    channels = rng.integers(0, level + 1, (3, height, width))
    return m.pack_pixels(rng.integers(*gains, (height, width)), *channels)


def paint(image, rng, y, x, shape, peak, colour=(1.0, 0.9, 0.8), gains=(200, 1000)):
    """Paint a blob whose brightness falls off from peak at its centre."""
    height, width = shape
    rows = np.abs(np.arange(height) - (height - 1) / 2)
    cols = np.abs(np.arange(width) - (width - 1) / 2)
    fall = 1 - 0.15 * np.add.outer(rows, cols)
    levels = [np.clip(np.round(peak * fall * share), 0, 1023).astype(np.int64) for share in colour]
    image[y:y + height, x:x + width] = m.pack_pixels(rng.integers(*gains, shape), *levels)


def grey(value, gain):
    return int(m.pack_pixels(gain, value, value, value))


def zone_grid(settings, zone_w, zone_h):
    settings.zone_w, settings.zone_h = zone_w, zone_h
    settings.zone_cols = -(-settings.width // zone_w)
    settings.zone_rows = -(-settings.height // zone_h)
    settings.recip_w = round(65536 / zone_w)
    settings.recip_h = round(65536 / zone_h)
    return settings


def update_estimate(settings):
    """Clocks of the update's work after the last line, from the blanking schedule."""
    cols = settings.width // 16
    rows = -(-settings.height // 16)
    return 4 * (4 * cols + 16) + rows * (cols + 8)


# cases

@case
def basic():
    rng = np.random.default_rng(101)
    s = zone_grid(m.Settings(width_cells=12, height_units=8,
                             cap_curve=tuple(400 + 40 * n for n in range(16)),
                             lift_limit=tuple(8192 - 256 * n for n in range(16))), 64, 32)
    writer = m.StreamWriter()
    writer.idle(16)
    for k in range(4):
        image = dark_ground(rng, s.height, s.width)
        paint(image, rng, 5 + k, 8 + 2 * k, (3, 3), 1023)
        paint(image, rng, 40 - k, 44, (2, 5), 900, colour=(0.5, 1.0, 0.6))
        paint(image, rng, 20, 70 - 3 * k, (4, 4), 820 + 40 * k, colour=(0.7, 0.8, 1.0))
        patch = rng.integers(820, 960, (3, 28, 36))
        image[36:64, 150:186] = m.pack_pixels(rng.integers(128, 896, (28, 36)), *patch)
        if k in (1, 2):
            paint(image, rng, 3, 170 + 4 * k, (2, 2), 1000, colour=(1.0, 0.3, 0.3))
        writer.frame(image, vblank=2000)
    notes = ["bright objects on dark noise, a broad patch the detector rejects, objects moving a little"]
    return s, writer, notes, None


@case
def stars():
    rng = np.random.default_rng(202)
    s = zone_grid(m.Settings(width_cells=16, height_units=6, bright=400, seed=400, object_level=400,
                             cap_curve=tuple(512 + 32 * n for n in range(16))), 64, 24)
    writer = m.StreamWriter()
    writer.idle(16)
    for k in range(4):
        image = dark_ground(rng, s.height, s.width)
        paint(image, rng, 4, 18, (3, 3), 1023, colour=(1.0, 1.0, 1.0))
        paint(image, rng, 9, 100 if k < 3 else 104, (3, 3), 600, colour=(0.6, 1.0, 0.9))
        paint(image, rng, 37, 134, (3, 3), 450, colour=(0.8, 0.9, 1.0))
        writer.frame(image, vblank=2000)
    notes = ["stars of 1023, 600 and 450 in zones 0, 1 and 6 under CAP_CURVE[0] = 512"]
    return s, writer, notes, None


@case
def zone_edge():
    rng = np.random.default_rng(303)
    s = zone_grid(m.Settings(width_cells=8, height_units=8, bright=700, dark=100, seed=700,
                             object_level=600,
                             cap_curve=(500,) + tuple(600 + 20 * n for n in range(15))), 32, 32)
    writer = m.StreamWriter()
    writer.idle(16)
    for k in range(4):
        image = dark_ground(rng, s.height, s.width, level=25)
        image[:, 32:64] = m.pack_pixels(rng.integers(128, 896, (s.height, 32)), 0, 0, 0)
        image[8:14, 24:32] = grey(1023, 300 + 40 * k)
        for (y, x), value in zip([(28, 92), (28, 96), (32, 92), (32, 96)], [1023, 900, 800, 700 - 20 * k]):
            image[y:y + 4, x:x + 4] = m.pack_pixels(rng.integers(200, 700, (4, 4)), value, value // 2, 0)
        image[40:64, 0:16] = m.pack_pixels(rng.integers(128, 896, (24, 16)), 850, 800, 700)
        writer.frame(image, vblank=2000)
    notes = ["a white star at x 24..31 beside a black zone column, a star on the corner of four zones",
             "with a different level in each quarter, a broad patch the detector rejects"]
    return s, writer, notes, None


@case
def extremes():
    rng = np.random.default_rng(404)
    s = m.Settings(width_cells=8, height_units=5, bright=1023, dark=0, seed=1023, object_level=0,
                   weight_a=15, weight_b=0, zone_w=16, zone_h=16, zone_cols=3, zone_rows=3,
                   recip_w=4096, recip_h=4096, cap_curve=(0,) * 16, lift_limit=(0x3FFF,) * 16)

    def junk(clocks):
        return rng.integers(0, 1 << 40, (clocks, 4), dtype=np.uint64)

    def frame_image(star_top, star_last, neighbour_sum, last_row_sum):
        image = m.pack_pixels(rng.integers(0, 1024, (40, 128)), 0, 0, 0)
        image[0, :4] = m.pack_pixels([0, 1023, 1, 1022], 0, 0, 0)
        if star_top:
            image[6, 7] = grey(1023, 700)
        if star_last:
            image[35, 120] = grey(1023, 300)
        image[3, 20] = m.pack_pixels(900, neighbour_sum, 0, 0)
        image[20, 3] = m.pack_pixels(100, 0, 0, neighbour_sum)
        image[38, 104] = m.pack_pixels(600, 0, last_row_sum, 0)
        image[36, 60] = grey(1022, 1023)
        return image

    writer = m.StreamWriter(blank_data=junk)
    writer.idle(16)
    for args in [(True, True, 255, 127), (True, True, 255, 127), (True, False, 256, 128),
                 (False, True, 256, 127), (True, True, 255, 128)]:
        writer.frame(frame_image(*args), vblank=2000)
    notes = ["weights 15 and 0, thresholds 0 and 1023, a zero cap curve and lift limits of 0x3FFF,",
             "an 8-line last cell row, cell sums at the edge of mean 0 (255 and 256, 127 and 128),",
             "zones clamped to a 3 x 3 grid, random data in the blanking"]
    return s, writer, notes, None


@case
def sequence():
    rng = np.random.default_rng(505)
    s = zone_grid(m.Settings(width_cells=4, height_units=4), 32, 16)

    def image():
        picture = dark_ground(rng, s.height, s.width)
        paint(picture, rng, 4, 5, (3, 3), 1000)
        paint(picture, rng, 20, 40, (3, 4), 880, colour=(0.9, 1.0, 0.7))
        return picture

    writer = m.StreamWriter()
    writer.idle(16)

    # reset values, then the case set
    writer.frame(image(), vblank=300)
    writer.frame(image(), vblank=2000)

    # long line, then too little blanking for the update
    picture = image()
    writer.vs_pulse()
    writer.idle(64)
    for y, row in enumerate(picture):
        writer.line(np.concatenate([row, row[:16]]) if y == 5 else row)
    writer.frame(image(), pulse=8, back_porch=48, vblank=2000)

    # empty frame
    writer.vs_pulse()
    writer.idle(300)
    writer.frame(image(), vblank=2000)

    # short line, then early VS
    picture = image()
    writer.vs_pulse()
    writer.idle(64)
    for y, row in enumerate(picture):
        writer.line(row[:48] if y == 10 else row)
    writer.idle(300)
    writer.frame(image()[:20], vblank=300)

    # two complete frames, the last with two lines beyond the height
    writer.frame(image(), vblank=2000)
    picture = image()
    writer.frame(np.vstack([picture, picture[4:6]]), vblank=2000)

    notes = ["frame sequencing: a long line, an update cut by the next frame (LATE), an empty frame,",
             "a short line, an early VS and lines beyond the height"]
    return s, writer, notes, update_estimate(s)


# files

def header(name, extra):
    lines = [f"// generated by model/make_cases.py, case {name}, GAIN_FRAC_BITS {m.GAIN_FRAC_BITS}"]
    return lines + [f"// {text}" for text in extra]


def write(path, lines):
    path.write_text("\n".join(lines) + "\n")


def build(name, output):
    settings, writer, notes, update_end = CASES[name]()
    de, hs, vs, data = writer.finish()
    assert len(de) < CLOCK_LIMIT, f"{name}: {len(de)} clocks"

    # the reset values are taken at the first frame start, the case set at the second
    result = m.run(de, hs, vs, data, {0: m.Settings(), 1: settings}, update_end=update_end)

    top = header(name, notes)
    write(output / f"{name}.apb",
          top + ["// APB writes after both resets, address and data"]
          + [f"{address:03x} {value:08x}" for address, value in settings.register_writes()])
    write(output / f"{name}.stim",
          top + ["// one clock a line: 0, {de, hs, vs}, pixels 3 to 0"]
          + m.format_clocks(de, hs, vs, data))
    write(output / f"{name}.expect",
          top + ["// pix_out nine clocks after the same line of the stimulus"]
          + m.format_clocks(result.de, result.hs, result.vs, result.data))
    write(output / f"{name}.caps",
          top + [f"// {len(result.caps)} cap beats in order"] + [f"{beat:08x}" for beat in result.caps])
    write(output / f"{name}.status",
          top + ["// STATUS after the case"] + [f"{result.status():08x}"])

    changed = (result.data != data).any(axis=1)
    gains = m.unpack_pixels(result.data)[0]
    saturated = int(((gains == 1023) & (m.unpack_pixels(data)[0] != 1023)).sum())
    done = sum(u.state == "done" for u in result.updates)
    print(f"{name:10s} {len(de):6d} clocks, {result.frame_count} frames, "
          f"{done}/{len(result.updates)} updates done, {len(result.caps)} beats, "
          f"{int(changed.sum())} clocks lifted, {saturated} gains saturated, "
          f"status {result.status():08x} {sorted(result.sticky())}")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default=str(OUTPUT))
    parser.add_argument("names", nargs="*", default=list(CASES))
    args = parser.parse_args()
    output = pathlib.Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    for name in args.names:
        build(name, output)


if __name__ == "__main__":
    main()
