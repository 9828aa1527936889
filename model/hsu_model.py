# Garrya-HSU reference model

import pathlib
import re
from dataclasses import dataclass, field, replace

import numpy as np

LATENCY = 9
DISTANCE_MAX = 15
PREPARE_CLOCKS = 64
ZONE_COLS_MAX = 32
ZONE_ROWS_MAX = 18
STATUS_BITS = {"GEOMETRY": 0, "LATE": 1, "STREAM_RESTART": 2, "EMPTY_FRAME": 3}
MAP_USED_BIT = 4
LINE_END, VS_RISE, VS_FALL, LINE_START = range(4)
PACKAGE = pathlib.Path(__file__).resolve().parents[1] / "rtl" / "hsu_pkg.sv"


def package_frac_bits(path=PACKAGE):
    try:
        text = pathlib.Path(path).read_text()
    except OSError:
        return 10
    match = re.search(r"GAIN_FRAC_BITS\s*=\s*(\d+)", text)
    return int(match.group(1)) if match else 10


GAIN_FRAC_BITS = package_frac_bits()


# settings set

@dataclass
class Settings:
    enable: int = 1
    width_cells: int = 120
    height_units: int = 135
    bright: int = 800
    dark: int = 128
    seed: int = 800
    object_level: int = 700
    weight_a: int = 2
    weight_b: int = 3
    zone_w: int = 60
    zone_h: int = 60
    zone_cols: int = 32
    zone_rows: int = 18
    recip_w: int = 1092
    recip_h: int = 1092
    cap_curve: tuple = tuple(min(1023, 512 + 64 * n) for n in range(16))
    lift_limit: tuple = (8192,) * 16

    @property
    def width(self):
        return 16 * self.width_cells

    @property
    def height(self):
        return 8 * self.height_units

    @property
    def line_clocks(self):
        return self.width // 4

    def stored(self):
        """Return the set as the registers hold it, each field cut to its width."""
        return replace(
            self,
            enable=self.enable & 1,
            width_cells=self.width_cells & 0x7F,
            height_units=self.height_units & 0xFF,
            bright=self.bright & 0x3FF,
            dark=self.dark & 0x3FF,
            seed=self.seed & 0x3FF,
            object_level=self.object_level & 0x3FF,
            weight_a=self.weight_a & 0xF,
            weight_b=self.weight_b & 0xF,
            zone_w=self.zone_w & 0x7FF,
            zone_h=self.zone_h & 0x7FF,
            zone_cols=self.zone_cols & 0x3F,
            zone_rows=self.zone_rows & 0x1F,
            recip_w=self.recip_w & 0xFFFF,
            recip_h=self.recip_h & 0xFFFF,
            cap_curve=tuple(int(v) & 0x3FF for v in self.cap_curve),
            lift_limit=tuple(int(v) & 0x3FFF for v in self.lift_limit),
        )

    def clamped(self):
        """Return the set with its zone grid clamped to 1..32 columns and 1..18 rows."""
        return replace(self, zone_cols=min(max(self.zone_cols, 1), ZONE_COLS_MAX),
                       zone_rows=min(max(self.zone_rows, 1), ZONE_ROWS_MAX))

    def register_writes(self, commit=True):
        """Return the APB writes (address, data) that program this set."""
        s = self.stored()
        writes = [
            (0x008, s.height_units << 16 | s.width_cells),
            (0x00C, s.bright),
            (0x010, s.dark),
            (0x014, s.seed),
            (0x018, s.object_level),
            (0x01C, s.weight_b << 8 | s.weight_a),
            (0x020, s.zone_h << 16 | s.zone_w),
            (0x024, s.zone_rows << 16 | s.zone_cols),
            (0x028, s.recip_h << 16 | s.recip_w),
        ]
        writes += [(0x040 + 4 * n, v) for n, v in enumerate(s.cap_curve)]
        writes += [(0x080 + 4 * n, v) for n, v in enumerate(s.lift_limit)]
        writes.append((0x000, s.enable | (2 if commit else 0)))
        return writes


# pixel words

def pack_pixels(gain, red, green, blue):
    """Pack fields into 40-bit pixel words (numpy arrays or ints)."""
    gain, red, green, blue = (np.asarray(v, dtype=np.uint64) for v in (gain, red, green, blue))
    return gain << np.uint64(30) | red << np.uint64(20) | green << np.uint64(10) | blue


def unpack_pixels(words):
    words = np.asarray(words, dtype=np.uint64)
    mask = np.uint64(0x3FF)
    return tuple(((words >> np.uint64(shift)) & mask).astype(np.int64) for shift in (30, 20, 10, 0))


def brightness(words):
    _, red, green, blue = unpack_pixels(words)
    return np.maximum(np.maximum(red, green), blue)


def format_clocks(de, hs, vs, data):
    """Format clocks as 41-digit hex lines: 0, {de,hs,vs}, then pixels 3 to 0."""
    de, hs, vs = (np.asarray(v, dtype=np.int64) for v in (de, hs, vs))
    control = (de << 2 | hs << 1 | vs).tolist()
    pixels = np.asarray(data, dtype=np.uint64).tolist()
    return [f"{c:01x}{p[3]:010x}{p[2]:010x}{p[1]:010x}{p[0]:010x}" for c, p in zip(control, pixels)]


def parse_clocks(lines):
    """Read 41-digit hex lines back into de, hs, vs and data arrays."""
    lines = [ln.strip() for ln in lines if ln.strip() and not ln.lstrip().startswith("//")]
    count = len(lines)
    de = np.zeros(count, np.uint8)
    hs = np.zeros(count, np.uint8)
    vs = np.zeros(count, np.uint8)
    data = np.zeros((count, 4), np.uint64)
    for n, text in enumerate(lines):
        value = int(text, 16)
        de[n], hs[n], vs[n] = value >> 162 & 1, value >> 161 & 1, value >> 160 & 1
        for k in range(4):
            data[n, k] = value >> (40 * k) & (1 << 40) - 1
    return de, hs, vs, data


# statistics and detector

def cell_statistics(bright_image, height):
    """Return cell max, sum and mean of an in-frame brightness image."""
    width = bright_image.shape[1]
    rows = -(-height // 16)
    padded = np.zeros((rows * 16, width), np.int64)
    padded[:height] = bright_image[:height]
    blocks = padded.reshape(rows, 16, width // 16, 16)
    cell_max = blocks.max(axis=(1, 3))
    cell_sum = blocks.sum(axis=(1, 3))
    mean = cell_sum >> 8
    if height % 16:
        mean[-1] = cell_sum[-1] >> 7
    return cell_max, cell_sum, mean


def detect(cell_max, mean, bright, dark):
    rows, cols = mean.shape

    # pad with -1 so that cells outside the frame always pass
    padded = np.full((rows + 2, cols + 2), -1, np.int64)
    padded[1:-1, 1:-1] = mean
    neighbour = np.full((rows, cols), -1, np.int64)
    for dr in (-1, 0, 1):
        for dc in (-1, 0, 1):
            if dr or dc:
                neighbour = np.maximum(neighbour, padded[1 + dr:1 + dr + rows, 1 + dc:1 + dc + cols])

    flagged = (cell_max >= bright) & (neighbour <= dark)
    return np.where(flagged, cell_max, 0)


def dilate(level, radius=3):
    rows, cols = level.shape

    # horizontal maximum
    padded = np.zeros((rows, cols + 2 * radius), np.int64)
    padded[:, radius:radius + cols] = level
    across = np.max([padded[:, k:k + cols] for k in range(2 * radius + 1)], axis=0)

    # vertical maximum
    padded = np.zeros((rows + 2 * radius, cols), np.int64)
    padded[radius:radius + rows] = across
    return np.max([padded[k:k + rows] for k in range(2 * radius + 1)], axis=0)


# distance

def forward_pass(seed, weight_a, weight_b):
    rows, cols = seed.shape
    top = DISTANCE_MAX
    f = np.full((rows, cols), top, np.int64)
    for r in range(rows):
        base = np.where(seed[r], 0, top)
        if r > 0:
            above = f[r - 1]
            base = np.minimum(base, np.minimum(above + weight_a, top))
            base[1:] = np.minimum(base[1:], np.minimum(above[:-1] + weight_b, top))
            base[:-1] = np.minimum(base[:-1], np.minimum(above[1:] + weight_b, top))
        row = base.tolist()
        for c in range(1, cols):
            row[c] = min(row[c], row[c - 1] + weight_a, top)
        f[r] = row
    return f


def backward_pass(f, weight_a, weight_b):
    rows, cols = f.shape
    top = DISTANCE_MAX
    d = f.copy()
    for r in range(rows - 1, -1, -1):
        base = d[r].copy()
        if r < rows - 1:
            below = d[r + 1]
            base = np.minimum(base, np.minimum(below + weight_a, top))
            base[:-1] = np.minimum(base[:-1], np.minimum(below[1:] + weight_b, top))
            base[1:] = np.minimum(base[1:], np.minimum(below[:-1] + weight_b, top))
        row = base.tolist()
        for c in range(cols - 2, -1, -1):
            row[c] = min(row[c], row[c + 1] + weight_a, top)
        d[r] = row
    return d


# zones, caps and lifts

def zone_table(cell_max, distance, settings, height):
    """Return zone level and dmin, each (zone_rows, zone_cols)."""
    s = settings
    rows, cols = cell_max.shape
    level = np.zeros((s.zone_rows, s.zone_cols), np.int64)
    dmin = np.full((s.zone_rows, s.zone_cols), DISTANCE_MAX, np.int64)
    col_span = [(min(16 * c // s.zone_w, s.zone_cols - 1), min((16 * c + 15) // s.zone_w, s.zone_cols - 1))
                for c in range(cols)]
    for r in range(rows):
        last_line = min(16 * r + 15, height - 1)
        j_first = min(16 * r // s.zone_h, s.zone_rows - 1)
        j_last = min(last_line // s.zone_h, s.zone_rows - 1)
        for c in range(cols):
            i_first, i_last = col_span[c]
            block = (slice(j_first, j_last + 1), slice(i_first, i_last + 1))
            level[block] = np.maximum(level[block], cell_max[r, c])
            dmin[block] = np.minimum(dmin[block], distance[r, c])
    return level, dmin


def cap_and_lift(level, dmin, settings, frac_bits=GAIN_FRAC_BITS):
    one = 1 << frac_bits
    if not settings.enable:
        return 1023, one
    limit = max(one, settings.lift_limit[dmin] >> (12 - frac_bits))
    cap = settings.cap_curve[dmin]
    capped = min(level, cap)
    if level == 0:
        lift = one
    elif capped == 0:
        lift = limit
    else:
        lift = min(level * one // capped, limit)
    return cap, lift


def cap_beat(zone, cap, last=False):
    return (1 << 31 if zone == 0 else 0) | (1 << 30 if last else 0) | zone << 16 | cap


@dataclass
class Map:
    settings: Settings
    frac_bits: int
    cell_max: np.ndarray
    cell_sum: np.ndarray
    cell_mean: np.ndarray
    level: np.ndarray
    dilated: np.ndarray
    forward: np.ndarray
    distance: np.ndarray
    zone_level: np.ndarray
    zone_dmin: np.ndarray
    zone_dark: np.ndarray
    zone_cap: np.ndarray
    zone_lift: np.ndarray
    frame: int = -1

    @property
    def caps(self):
        flat = self.zone_cap.reshape(-1).tolist()
        last = self.settings.zone_cols * self.settings.zone_rows - 1
        return [cap_beat(z, cap, z == last) for z, cap in enumerate(flat)]

    def lift_at(self, y, x):
        """Interpolated lift L at pixels (y, x), both integer arrays."""
        s, frac = self.settings, self.frac_bits
        i0, i1, fx = _corner_axis(np.asarray(x, np.int64), s.zone_w, s.recip_w, s.zone_cols, frac)
        j0, j1, fy = _corner_axis(np.asarray(y, np.int64), s.zone_h, s.recip_h, s.zone_rows, frac)
        lift, dark = self.zone_lift, self.zone_dark
        corners = [lift[j0, i0], lift[j0, i1], lift[j1, i0], lift[j1, i1]]
        largest = np.max(corners, axis=0)
        p, q, u, v = (np.where(dark[j, i], largest, own)
                      for (j, i), own in zip(((j0, i0), (j0, i1), (j1, i0), (j1, i1)), corners))
        left = p + ((fy * (u - p)) >> frac)
        right = q + ((fy * (v - q)) >> frac)
        return left + ((fx * (right - left)) >> frac)


def _corner_axis(position, size, recip, count, frac_bits):
    t = (2 * position + 1 - size) * recip
    negative = t < 0
    first = np.where(negative, 0, np.minimum(t >> 17, count - 1))
    weight = np.where(negative, 0, (t >> (17 - frac_bits)) & ((1 << frac_bits) - 1))
    second = np.minimum(first + 1, count - 1)
    return first, second, weight


def build_map(bright_image, settings, frac_bits=GAIN_FRAC_BITS):
    """Run the map pipeline on the in-frame brightness (height x width) of a built frame."""
    s = settings.clamped()
    height = s.height
    cell_max, cell_sum, mean = cell_statistics(bright_image, height)
    level = detect(cell_max, mean, s.bright, s.dark)
    dilated = dilate(level)
    forward = forward_pass(dilated >= s.seed, s.weight_a, s.weight_b)
    distance = backward_pass(forward, s.weight_a, s.weight_b)

    zone_level, zone_dmin = zone_table(cell_max, distance, s, height)
    zone_cap = np.zeros_like(zone_level)
    zone_lift = np.zeros_like(zone_level)
    for j in range(s.zone_rows):
        for i in range(s.zone_cols):
            inputs = int(zone_level[j, i]), int(zone_dmin[j, i])
            zone_cap[j, i], zone_lift[j, i] = cap_and_lift(*inputs, s, frac_bits)

    return Map(s, frac_bits, cell_max, cell_sum, mean, level, dilated, forward, distance,
               zone_level, zone_dmin, zone_level <= s.dark, zone_cap, zone_lift)


# frame sequencing

@dataclass
class Frame:
    index: int
    start: int
    settings: Settings = None
    source: Map = None
    lines: list = field(default_factory=list)
    lines_started: int = 0
    lines_ended: int = 0
    complete: bool = False
    incomplete: bool = False
    update_start: int = None


@dataclass
class Update:
    frame: Frame
    start: int
    end: int
    map: Map
    state: str = "running"

    @property
    def ready(self):
        """First clock after the lanes have prepared line 0, when the map is ready."""
        return self.end + PREPARE_CLOCKS + 1


@dataclass
class Result:
    de: np.ndarray
    hs: np.ndarray
    vs: np.ndarray
    data: np.ndarray
    caps: list
    events: list
    frame_count: int
    map_used: int
    frames: list
    updates: list

    def sticky(self):
        return {name for _, name in self.events}

    def status(self):
        word = sum(1 << STATUS_BITS[name] for name in self.sticky())
        return word | self.map_used << MAP_USED_BIT | (self.frame_count & 0xFFFF) << 16

    def delayed(self):
        """Return the output ports clock by clock, with the nine reset-time zeros first."""
        ports = []
        for signal in (self.de, self.hs, self.vs, self.data):
            shifted = np.zeros_like(signal)
            shifted[LATENCY:] = signal[:len(signal) - LATENCY]
            ports.append(shifted)
        return tuple(ports)


def _edges(signal):
    signal = np.asarray(signal).astype(np.int8) & 1
    previous = np.concatenate(([0], signal[:-1]))
    rises = np.flatnonzero((signal == 1) & (previous == 0))
    falls = np.flatnonzero((signal == 0) & (previous == 1))
    if len(signal) and signal[-1]:
        falls = np.append(falls, len(signal))
    return rises, falls


def _frame_image(frame, data, height, line_clocks):
    starts = np.array([line[0] for line in frame.lines[:height]], np.int64)
    clocks = starts[:, None] + np.arange(line_clocks)
    return brightness(data[clocks]).reshape(height, 4 * line_clocks)


def run(de, hs, vs, data, sets, frac_bits=GAIN_FRAC_BITS, update_end=None, beat_clocks=None):
    """Run a clock stream that starts just after a pixel-domain reset.

    ``data`` is an (N, 4) array of 40-bit pixel words, pixel k at column k.
    ``sets`` maps a frame-start index (0 for the first frame start) to the
    Settings taken there; frame starts not in it take no set.

    The model has no notion of how long an update runs. ``update_end`` gives
    the last clock of each update's work: None makes the work of every update
    end on its start clock, which holds when the vertical blanking is long.
    An int is taken as a fixed length of the work in clocks, and a sequence
    gives the last clock of each update in order of start (None entries take
    the default). The lanes then prepare line 0 for PREPARE_CLOCKS clocks,
    which count as part of the update. The map becomes ready and the cap
    stream starts on the clock after them (``Update.ready``), and a frame
    start before that clock abandons the update.

    ``beat_clocks`` is the spacing of cap beats on the port. None makes every
    stream finish on its first clock, so no stream is ever cut. With a
    number, beat n of a stream is taken to transfer at ready + n * beat_clocks,
    and an update starting during the stream lets the beat on the port
    complete and drops the rest.
    """
    count = len(de)
    data = np.asarray(data, dtype=np.uint64).reshape(count, 4)
    out = data.copy()
    sets = {k: v.stored() for k, v in (sets or {}).items()}

    # sort edges by clock, and within a clock in the order of the kinds
    de_rise, de_fall = _edges(de)
    vs_rise, vs_fall = _edges(vs)
    vs_fall = vs_fall[vs_fall < count]
    edges = [(de_fall, LINE_END), (vs_rise, VS_RISE), (vs_fall, VS_FALL), (de_rise, LINE_START)]
    events = np.concatenate([clocks for clocks, _ in edges])
    kinds = np.concatenate([np.full(len(clocks), kind) for clocks, kind in edges])
    order = np.lexsort((kinds, events))

    status_events = []
    frames, updates, streams = [], [], []
    pixel_set = None
    ready_map = None
    running = None
    frame = None
    line = None
    in_pulse = False
    pulse_seen = False
    line_since_pulse = False
    map_used = 0

    def flag(clock, name):
        status_events.append((clock, name))

    def end_update(finished):
        nonlocal ready_map
        finished.state = "done"
        ready_map = finished.map
        streams.append([finished.ready, list(finished.map.caps)])

    def end_due_update(clock):
        nonlocal running
        if running is not None and running.ready <= clock:
            end_update(running)
            running = None

    def update_end_clock(start):
        index = len(updates)
        if update_end is None:
            return start
        if isinstance(update_end, (int, np.integer)):
            return start + int(update_end)
        if index < len(update_end) and update_end[index] is not None:
            return int(update_end[index])
        return start

    def start_update(clock, built):
        nonlocal running

        # cut the stream still sending, after the beat on the port
        if streams and beat_clocks is not None:
            stream_end, beats = streams[-1]
            if beat_clocks <= 0:
                sent = len(beats)
            else:
                sent = max(0, -(-(clock - stream_end) // beat_clocks)) + 1
            if sent < len(beats):
                del beats[sent:]
                flag(clock, "STREAM_RESTART")

        s = built.settings
        new_map = build_map(_frame_image(built, data, s.height, s.line_clocks), s, frac_bits)
        new_map.frame = built.index
        running = Update(built, clock, update_end_clock(clock), new_map)
        updates.append(running)
        built.update_start = clock

    for position in order:
        clock, kind = int(events[position]), int(kinds[position])
        end_due_update(clock)

        if kind == LINE_END:
            if line is not None:
                owner, y, start = line
                line = None
                owner.lines.append((start, clock, y))
                s = owner.settings
                if s is not None and y < s.height:
                    length = clock - start
                    if length != s.line_clocks:
                        flag(clock, "GEOMETRY")
                    if length < s.line_clocks:
                        owner.incomplete = True
                    owner.lines_ended = y + 1
                    if y == s.height - 1 and not owner.incomplete:
                        owner.complete = True
                        start_update(clock, owner)
                elif s is not None:
                    flag(clock, "GEOMETRY")

        elif kind == VS_RISE:
            if frame is not None:
                if frame.settings is not None and frame.lines_ended < frame.settings.height:
                    frame.incomplete = True
                    flag(clock, "GEOMETRY")
                frame = None
            if pulse_seen and not line_since_pulse:
                flag(clock, "EMPTY_FRAME")
                ready_map = None
            in_pulse = True

        elif kind == VS_FALL:
            in_pulse = False
            pulse_seen = True
            line_since_pulse = False

        else:
            if in_pulse or not pulse_seen:
                line = None
                continue
            # begin a frame on its first line
            if not line_since_pulse:
                line_since_pulse = True
                if running is not None:
                    running.state = "abandoned"
                    running = None
                    flag(clock, "LATE")
                index = len(frames)
                if index in sets:
                    pixel_set = sets[index]
                frame = Frame(index, clock, pixel_set, ready_map)
                frames.append(frame)
                map_used = int(ready_map is not None)
                ready_map = None
            line = (frame, frame.lines_started, clock)
            frame.lines_started += 1

    if running is not None:
        end_update(running)

    for frame in frames:
        if frame.source is not None:
            _apply_lanes(frame, frame.source, data, out, frac_bits)

    caps = [beat for _, beats in streams for beat in beats]
    return Result(np.asarray(de).copy(), np.asarray(hs).copy(), np.asarray(vs).copy(), out,
                  caps, status_events, len(frames) & 0xFFFF, map_used, frames, updates)


# gain lanes

def _apply_lanes(frame, source, data, out, frac_bits):
    current, built = frame.settings, source.settings
    rows = min(current.height, built.height)
    columns = min(current.line_clocks, built.line_clocks)
    lines = [(start, end, y) for start, end, y in frame.lines if y < rows]
    if not lines:
        return
    starts = np.array([ln[0] for ln in lines], np.int64)
    lengths = np.minimum(np.array([ln[1] - ln[0] for ln in lines], np.int64), columns)
    ys = np.array([ln[2] for ln in lines], np.int64)

    # flatten the in-frame clocks of every line
    total = int(lengths.sum())
    offsets = np.cumsum(lengths) - lengths
    t = np.arange(total) - np.repeat(offsets, lengths)
    clocks = np.repeat(starts, lengths) + t
    y = np.repeat(ys, lengths)[:, None].repeat(4, axis=1)
    x = 4 * t[:, None] + np.arange(4)

    # select object pixels
    words = data[clocks]
    gain, red, green, blue = unpack_pixels(words)
    b = np.maximum(np.maximum(red, green), blue)
    selected = (source.distance[y // 16, x // 16] == 0) & (b >= built.object_level)
    if not selected.any():
        return

    # lift their gains
    lift = source.lift_at(y[selected], x[selected])
    lifted = np.minimum(1023, (gain[selected] * lift) >> frac_bits)
    new_words = words.copy()
    keep = np.uint64(~(0x3FF << 30) & ((1 << 40) - 1))
    new_words[selected] = (words[selected] & keep) | (lifted.astype(np.uint64) << np.uint64(30))
    out[clocks] = new_words


# stream building

class StreamWriter:
    """Builds a pixel clock stream frame by frame."""

    def __init__(self, blank_data=None):
        self.chunks = []
        self.blank_data = blank_data

    def _blank(self, clocks):
        if self.blank_data is None:
            return np.zeros((clocks, 4), np.uint64)
        return self.blank_data(clocks)

    def idle(self, clocks, vs=0, hs=0):
        if clocks > 0:
            self.chunks.append((np.zeros(clocks, np.uint8), np.full(clocks, hs, np.uint8),
                                np.full(clocks, vs, np.uint8), self._blank(clocks)))

    def vs_pulse(self, clocks=8):
        self.idle(clocks, vs=1)

    def line(self, words, hblank=48, hs_clocks=4):
        words = np.asarray(words, np.uint64).reshape(-1, 4)
        clocks = len(words)
        self.chunks.append((np.ones(clocks, np.uint8), np.zeros(clocks, np.uint8),
                            np.zeros(clocks, np.uint8), words))
        self.idle(min(hs_clocks, hblank), hs=1)
        self.idle(hblank - min(hs_clocks, hblank))

    def frame(self, image, pulse=8, back_porch=64, hblank=48, vblank=2000):
        """Add a VS pulse, the lines of a (height, width) pixel image and the blanking after it."""
        self.vs_pulse(pulse)
        self.idle(back_porch)
        for row in image:
            self.line(row, hblank)
        self.idle(vblank)

    def clocks(self):
        return sum(len(chunk[0]) for chunk in self.chunks)

    def finish(self):
        return tuple(np.concatenate([chunk[n] for chunk in self.chunks]) for n in range(4))
