# ============================================================================
#  gen_cases.py  Test vector generator for the tce testbench
# ============================================================================
#  python3 model/gen_cases.py [--out tests/cases] [--check] [CASE ...]

import argparse
import math
import os
import random
import sys
from dataclasses import dataclass

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tce_model as tce
from tce_model import (ADDR_CELLS, ADDR_CONTROL, ADDR_DROPPED, ADDR_GAIN, ADDR_GAIN_SET,
                       ADDR_ID, ADDR_LOOP_GAIN, ADDR_OFFSET, ADDR_OFFSET_SET, ADDR_PHASE,
                       ADDR_PHASE_INIT, ADDR_STATUS, ADDR_THRESHOLD, CELL_BEATS, CELL_SIZE,
                       EVENT_CORE, EVENT_END, EVENT_LONG, EVENT_PIX, GROUPS, KIND_CELL,
                       KIND_CONFIG, KIND_RESERVED, KIND_TEMPLATE, LANES, OP_INVALID, OP_NONE,
                       OP_READ, OP_WRITE, REGISTERS)

COMMAND     = "python3 model/gen_cases.py"
DEFAULT_OUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
EDGE_WIDTH  = 1.6
DRAIN_GAP   = 255

CONTROL_LOOP_EN     = 0x1
CONTROL_PHASE_RESET = 0x2
CONTROL_FIT_EN      = 0x4

FLAG_NAMES = ["ABORTED", "SHORT", "UNTERMINATED", "MARKER", "NO_TEMPLATE", "FIT_KEPT", "FIT_RANGE"]

# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------
# Only +, -, *, / and sqrt are used on floats so that every host renders the
# same pixels; library sine and exponential may differ in the last bit.

def wave(u):
    w = u - math.floor(u)
    if w < 0.5:
        return 16.0 * w * (0.5 - w)
    return 16.0 * (w - 0.5) * (w - 1.0)


def smooth_step(distance):
    s = min(1.0, max(0.0, distance / EDGE_WIDTH + 0.5))
    return s * s * (3.0 - 2.0 * s)


DIRECTIONS = [(1.0, 0.0), (0.0, 1.0), (0.6, 0.8), (0.8, -0.6), (0.28, 0.96), (0.96, -0.28),
              (-0.6, 0.8), (0.8, 0.6)]


class Pattern:
    """Continuous test image, sampled at any sub-pixel position."""

    def __init__(self, level=128.0):
        self.level = level
        self.terms = []
        self.scale = 1.0
        self.shift = 0.0

    def gradient(self, slope_x, slope_y):
        self.terms.append(lambda x, y: slope_x * (x - 64.0) + slope_y * (y - 64.0))
        return self

    def grating(self, amplitude, period, direction, phase=0.0):
        ux, uy = direction
        self.terms.append(lambda x, y: amplitude * wave((ux * x + uy * y) / period + phase))
        return self

    def box(self, left, top, right, bottom, level):
        def term(x, y):
            return (level * smooth_step(x - left) * smooth_step(right - x)
                    * smooth_step(y - top) * smooth_step(bottom - y))
        self.terms.append(term)
        return self

    def edge(self, x0, y0, direction, level):
        ux, uy = direction
        self.terms.append(lambda x, y: level * smooth_step(ux * (x - x0) + uy * (y - y0)))
        return self

    def spot(self, cx, cy, radius, level):
        def term(x, y):
            r2 = ((x - cx) * (x - cx) + (y - cy) * (y - cy)) / (radius * radius)
            return level * (1.0 - r2) * (1.0 - r2) if r2 < 1.0 else 0.0
        self.terms.append(term)
        return self

    def raw(self, x, y):
        return self.level + sum(term(x, y) for term in self.terms)

    def fit_range(self, low, high):
        """Scale the pattern so that its samples on the cell grid span low to high."""
        values = [self.raw(x, y) for y in range(CELL_SIZE) for x in range(CELL_SIZE)]
        span = max(values) - min(values)
        self.scale = (high - low) / span if span > 0 else 1.0
        self.shift = low - min(values) * self.scale
        return self

    def value(self, x, y):
        return self.raw(x, y) * self.scale + self.shift


def to_pixel(value):
    return min(255, max(0, math.floor(value + 0.5)))


def render_template(pattern):
    return [[to_pixel(pattern.value(x, y)) for x in range(CELL_SIZE)] for y in range(CELL_SIZE)]


def render_observed(pattern, rng, shift=(0.0, 0.0), gain=1.0, offset=0.0, noise=2, defects=6):
    """Template shifted by a sub-pixel amount, scaled, offset, with noise and defects."""
    dx, dy = shift
    image = []
    for y in range(CELL_SIZE):
        row = []
        for x in range(CELL_SIZE):
            value = gain * pattern.value(x + dx, y + dy) + offset
            value += rng.randint(-noise, noise) + rng.randint(-noise, noise)
            row.append(to_pixel(value))
        image.append(row)

    # a few point defects and one small blob
    for _ in range(defects):
        x, y = rng.randrange(CELL_SIZE), rng.randrange(CELL_SIZE)
        image[y][x] = to_pixel(image[y][x] + rng.choice([-1, 1]) * rng.randint(45, 90))
    if defects:
        x, y = rng.randrange(CELL_SIZE - 3), rng.randrange(CELL_SIZE - 2)
        level = rng.choice([-1, 1]) * rng.randint(50, 80)
        for j in range(2):
            for i in range(3):
                image[y + j][x + i] = to_pixel(image[y + j][x + i] + level)
    return image


def random_pattern(rng, low=30, high=225, gratings=2, boxes=3, spots=5):
    pattern = Pattern()
    pattern.gradient(rng.uniform(-0.4, 0.4), rng.uniform(-0.4, 0.4))
    for _ in range(gratings):
        pattern.grating(rng.uniform(18, 40), rng.uniform(6, 20), rng.choice(DIRECTIONS), rng.random())
    for _ in range(boxes):
        left, top = rng.uniform(0, 100), rng.uniform(0, 100)
        pattern.box(left, top, left + rng.uniform(8, 40), top + rng.uniform(8, 40),
                    rng.choice([-1, 1]) * rng.uniform(40, 70))
    pattern.edge(rng.uniform(30, 98), rng.uniform(30, 98), rng.choice(DIRECTIONS),
                 rng.choice([-1, 1]) * rng.uniform(30, 60))
    for _ in range(spots):
        pattern.spot(rng.uniform(0, 128), rng.uniform(0, 128), rng.uniform(3, 8),
                     rng.choice([-1, 1]) * rng.uniform(40, 70))
    return pattern.fit_range(low, high)


def flat_image(level):
    return [[level] * CELL_SIZE for _ in range(CELL_SIZE)]

# ----------------------------------------------------------------------------
# Packets
# ----------------------------------------------------------------------------

@dataclass
class Beat:
    tdata: int
    tuser: int
    tlast: int
    gap:   int = 0
    event: int = 0
    notes: tuple = ()


def input_tuser(sop, sor, kind, tag):
    return int(sop) | (int(sor) << 1) | (kind << 2) | (tag << 4)


def pixel_packet(kind, tag, image, count=CELL_BEATS, tlast=True):
    beats = []
    for index in range(count):
        row, group = divmod(index, GROUPS)
        tdata = 0
        for k in range(LANES):
            tdata |= image[row][LANES * group + k] << (8 * k)
        tuser = input_tuser(index == 0, group == 0, kind, tag)
        beats.append(Beat(tdata, tuser, int(tlast and index == count - 1)))
    return beats


def command(op, addr, data=0):
    return ((data & 0xFFFFFFFF) << 32) | (op << 8) | addr


def write(addr, data):
    return command(OP_WRITE, addr, data)


def read(addr):
    return command(OP_READ, addr)


def config_packet(tag, commands):
    return [Beat(tdata, input_tuser(index == 0, False, KIND_CONFIG, tag), int(index == len(commands) - 1))
            for index, tdata in enumerate(commands)]


def phase_init(x, y):
    return (x & 0x3FF) | ((y & 0x3FF) << 16)


def loop_gain(kp_shift, ki_shift):
    return kp_shift | (ki_shift << 8)

# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.beats = []
        self.tag = 0
        self.packets = 0
        self.pending_event = 0
        self.pending_note = None

    def next_tag(self):
        self.tag = self.tag % 15 + 1
        return self.tag

    def add(self, beats, note):
        self.packets += 1
        beats[0].notes = (f"packet {self.packets}: {note}",)
        if self.pending_event:
            beats[0].event = self.pending_event
            beats[0].notes = (self.pending_note,) + beats[0].notes
            self.pending_event = 0
        self.beats.extend(beats)
        return beats

    def reset(self, event, note):
        self.pending_event = event
        self.pending_note = note

    def pix_reset(self, long=False):
        self.reset(EVENT_PIX | (EVENT_LONG if long else 0),
                   f"pixel reset, {'long' if long else 'short'} pulse")

    def core_reset(self, long=False):
        self.reset(EVENT_CORE | (EVENT_LONG if long else 0),
                   f"core reset, {'long' if long else 'short'} pulse")

    def template(self, image, count=CELL_BEATS, tlast=True, note="template"):
        tag = self.next_tag()
        return self.add(pixel_packet(KIND_TEMPLATE, tag, image, count, tlast),
                        f"template tag {tag}, {count} beats, {note}")

    def cell(self, image, count=CELL_BEATS, tlast=True, note="cell"):
        tag = self.next_tag()
        return self.add(pixel_packet(KIND_CELL, tag, image, count, tlast),
                        f"cell tag {tag}, {count} beats, {note}")

    def config(self, commands, note="configuration", cut=False):
        tag = self.next_tag()
        beats = config_packet(tag, commands)
        return self.add(beats[:-1] if cut else beats, f"configuration tag {tag}, {note}")

    def read_each(self, addresses):
        for addr in addresses:
            self.config([read(addr)], f"read {REGISTERS[addr].name}")

    def observed(self, pattern, shift=(0.0, 0.0), gain=1.0, offset=0.0, noise=2, defects=6):
        return render_observed(pattern, self.rng, shift, gain, offset, noise, defects)

# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

def describe(beat):
    kind = beat.tuser & 3
    tag = beat.tuser >> 4
    if kind == tce.BEAT_RESIDUAL:
        return f"cell tag {tag}, residual beats"
    if kind == tce.BEAT_SCORE:
        flags = (beat.tdata >> 64) & 0xFF
        names = "+".join(name for bit, name in enumerate(FLAG_NAMES) if flags >> bit & 1) or "none"
        return (f"cell tag {tag} score: flags {names}, beats {(beat.tdata >> 48) & 0xFFF}, "
                f"abs sum {beat.tdata & 0xFFFFFFFF}, defects {(beat.tdata >> 32) & 0xFFFF}, "
                f"gain 0x{(beat.tdata >> 72) & 0xFFFF:04x}, "
                f"offset {tce.signed(beat.tdata >> 88, 16)}, "
                f"phase ({tce.signed(beat.tdata >> 104, 12)}, {tce.signed(beat.tdata >> 116, 12)})")
    status = [name for bit, name in zip(range(40, 45), ["read", "committed", "bad op", "bad addr",
                                                       "marker"]) if beat.tdata >> bit & 1]
    return (f"configuration tag {tag} response: {', '.join(status) or 'no flags'}, "
            f"addr 0x{(beat.tdata >> 32) & 0xFF:02x}, data 0x{beat.tdata & 0xFFFFFFFF:08x}, "
            f"beats {(beat.tdata >> 48) & 0xFFFF}")


def header(case, kind, count):
    return [f"// Generated by model/gen_cases.py from model/tce_model.py, do not edit",
            f"// Command: {COMMAND}",
            f"// Case {case.name}: {count} {kind} lines"]


def build(case):
    """Both files of one case as lists of text lines."""
    model = tce.TceModel()
    lines = [(b.gap, b.event, b.tlast, b.tuser, b.tdata) for b in case.beats]
    outputs = model.run(lines)

    input_text = header(case, "input", len(case.beats))
    for beat in case.beats:
        input_text.extend(f"// {note}" for note in beat.notes)
        input_text.append(tce.format_input_line(beat.gap, beat.event, beat.tlast, beat.tuser, beat.tdata))
    input_text.append("// end of file")
    input_text.append(tce.format_input_line(0, EVENT_END, 0, 0, 0))

    output_text = header(case, "expected", len(outputs))
    for beat in outputs:
        if beat.check == tce.CHECK_CORE_RESET:
            output_text.append("// core reset: entries not received up to here are dropped")
        elif beat.tuser & 3 != tce.BEAT_RESIDUAL or beat.tuser & 4:
            prefix = "cut " if beat.check in (tce.CHECK_CUT, tce.CHECK_CUT_SCORE) else ""
            output_text.append(f"// {prefix}{describe(beat)}")
        output_text.append(tce.format_output_line(beat))
    output_text.append("// end of file")
    output_text.append(tce.format_output_line(tce.OutputBeat(tce.CHECK_END, 0, 0, 0)))
    return input_text, output_text, model

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_workload():
    case = Case("workload", 1101)
    first = random_pattern(case.rng)
    second = random_pattern(case.rng, 40, 215, gratings=1, boxes=4, spots=6)

    case.config([write(ADDR_LOOP_GAIN, loop_gain(1, 7))], "faster loop")
    case.template(render_template(first), note="first pattern")
    case.cell(case.observed(first, (0.30, -0.20), 1.08, 6.0), note="shift (+0.30, -0.20), gain 1.08")
    case.cell(case.observed(first, (0.35, -0.15), 1.08, 6.0), note="shift (+0.35, -0.15), gain 1.08")
    case.config([write(ADDR_THRESHOLD, 20), write(ADDR_LOOP_GAIN, loop_gain(0, 7)), read(ADDR_GAIN)],
                "threshold 20, KP 0")
    case.cell(case.observed(first, (0.40, -0.10), 1.08, 6.0), note="shift (+0.40, -0.10), gain 1.08")
    case.template(render_template(second), note="second pattern")
    case.cell(case.observed(second, (-0.45, 0.25), 1.04, 3.0), note="shift (-0.45, +0.25), gain 1.04")
    return case


def case_reset_pix():
    case = Case("reset_pix", 1202)
    pattern = random_pattern(case.rng)
    other = random_pattern(case.rng, 50, 200)
    shift = (0.55, -0.35)

    case.config([write(ADDR_LOOP_GAIN, loop_gain(0, 7)), write(ADDR_THRESHOLD, 20)], "faster loop")
    case.template(render_template(pattern))
    case.cell(case.observed(pattern, shift, 1.05, 4.0), note="normal, fit applied")

    # mid-cell, short pulse, then the first cell after it
    case.cell(case.observed(pattern, shift, 1.05, 4.0), count=300, tlast=False, note="cut at beat 300")
    case.pix_reset()
    case.cell(case.observed(pattern, shift, 1.05, 4.0), note="after an aborted cell")

    # mid-cell, long pulse
    case.cell(case.observed(pattern, shift, 1.05, 4.0), count=700, tlast=False, note="cut at beat 700")
    case.pix_reset(long=True)
    case.cell(case.observed(pattern, shift, 1.05, 4.0), count=96, note="short")
    case.read_each([ADDR_PHASE, ADDR_GAIN, ADDR_CELLS])

    # mid-template
    case.template(render_template(other), count=400, tlast=False, note="cut at beat 400")
    case.pix_reset()
    case.cell(case.observed(pattern, shift, 1.05, 4.0), count=64, note="short, no template")
    case.read_each([ADDR_STATUS])

    # mid-configuration; the gap lets the earlier packets drain before the cut
    cut = case.config([write(ADDR_THRESHOLD, 99), write(ADDR_CONTROL, 0x3), write(ADDR_GAIN_SET, 0x800)],
                      "cut before its last beat", cut=True)
    cut[0].gap = DRAIN_GAP
    case.pix_reset()
    case.read_each([ADDR_THRESHOLD, ADDR_CONTROL])

    case.template(render_template(pattern), note="valid again")
    case.cell(case.observed(pattern, shift, 1.05, 4.0), note="normal")
    return case


def case_reset_core():
    case = Case("reset_core", 1303)
    pattern = random_pattern(case.rng)
    every = [ADDR_ID, ADDR_CONTROL, ADDR_LOOP_GAIN, ADDR_PHASE_INIT, ADDR_THRESHOLD, ADDR_GAIN_SET,
             ADDR_OFFSET_SET, ADDR_STATUS, ADDR_GAIN, ADDR_OFFSET, ADDR_PHASE, ADDR_DROPPED, ADDR_CELLS]

    case.config([write(ADDR_CONTROL, 0x7), write(ADDR_PHASE_INIT, phase_init(20, -12)),
                 write(ADDR_LOOP_GAIN, loop_gain(2, 7)), write(ADDR_THRESHOLD, 30),
                 write(ADDR_GAIN_SET, 0x1100), write(ADDR_OFFSET_SET, 0x1FF0)], "non-default values")
    case.add([Beat(0x1234, input_tuser(False, False, KIND_CELL, 0), 0),
              Beat(0x5678, input_tuser(False, False, KIND_CELL, 0), 1)], "SOP low, dropped")
    case.template(render_template(pattern))
    case.cell(case.observed(pattern, (0.5, 0.25), 1.1, -6.0), note="fit applied")

    # mid-cell
    case.cell(case.observed(pattern, (0.5, 0.25), 1.1, -6.0), count=300, tlast=False, note="cut at beat 300")
    case.core_reset()
    case.cell(case.observed(pattern, (0.5, 0.25), 1.1, -6.0), count=48, note="no template after reset")
    case.read_each(every)

    # mid-template
    case.config([write(ADDR_THRESHOLD, 40), write(ADDR_LOOP_GAIN, loop_gain(1, 7))], "non-default values")
    case.template(render_template(pattern), count=500, tlast=False, note="cut at beat 500")
    case.core_reset(long=True)
    case.cell(case.observed(pattern, (0.5, 0.25), 1.1, -6.0), count=48, note="no template after reset")
    case.read_each([ADDR_STATUS, ADDR_THRESHOLD, ADDR_LOOP_GAIN, ADDR_GAIN, ADDR_OFFSET, ADDR_CELLS])

    # mid-configuration
    case.config([write(ADDR_THRESHOLD, 50), write(ADDR_PHASE_INIT, phase_init(-3, 9))], "committed")
    cut = case.config([write(ADDR_CONTROL, 0x3), write(ADDR_GAIN_SET, 0x2000), read(ADDR_CONTROL)],
                      "cut before its last beat", cut=True)
    cut[0].gap = DRAIN_GAP
    case.core_reset()
    case.read_each([ADDR_CONTROL, ADDR_GAIN_SET, ADDR_THRESHOLD, ADDR_PHASE_INIT])
    case.cell(case.observed(pattern, (0.5, 0.25), 1.1, -6.0), count=48, note="no template after reset")

    case.template(render_template(pattern), note="first template after reset")
    case.cell(case.observed(pattern, (0.5, 0.25), 1.1, -6.0), note="first cell after reset")
    return case


def edges_pattern(rng):
    pattern = random_pattern(rng, 20, 235, gratings=2, boxes=2, spots=4)
    pattern.box(-4, 40, 6, 90, 50).box(121, 20, 132, 70, -50)
    pattern.box(30, -4, 70, 5, 60).box(60, 122, 110, 132, -60)
    return pattern.fit_range(20, 235)


def ramp_pattern():
    pattern = Pattern(128.0).gradient(0.9, 0.9)
    return pattern.spot(40, 80, 6, 20).spot(90, 30, 5, -20)


def case_edges():
    case = Case("edges", 1404)
    pattern = edges_pattern(case.rng)
    ramp = ramp_pattern()
    template = render_template(pattern)
    for row in range(4):
        template[row] = [255 * (x & 1) for x in range(CELL_SIZE)]

    case.config([write(ADDR_CONTROL, CONTROL_PHASE_RESET | CONTROL_FIT_EN)], "loop off, phase reset")
    case.template(template, note="edge structure, alternating columns in rows 0 to 3")

    # phase limits on each axis and combinations
    corners = [((-511, 511), CELL_BEATS), ((511, 511), 160), ((511, 0), 160), ((-511, 0), 160),
               ((0, -511), 160), ((511, -511), 160), ((-512, -512), 160)]
    for (x, y), count in corners:
        case.config([write(ADDR_PHASE_INIT, phase_init(x, y))], f"phase init ({x}, {y})")
        case.cell(case.observed(pattern, (x / 64, y / 64), 1.0, 0.0, noise=1, defects=3), count=count,
                  note=f"phase ({x}, {y})")

    # loop errors saturated by a residual far beyond their range
    case.config([write(ADDR_CONTROL, CONTROL_LOOP_EN | CONTROL_PHASE_RESET),
                 write(ADDR_PHASE_INIT, 0), write(ADDR_LOOP_GAIN, loop_gain(0, 0)),
                 write(ADDR_GAIN_SET, 0xFFFF), write(ADDR_OFFSET_SET, 0x1000)], "error saturation")
    case.cell(flat_image(255), count=64, note="flat 255 against alternating columns")

    # phase and integrator driven to each limit; gain and offset make the residual large
    ramp = ramp_pattern()
    case.config([write(ADDR_GAIN_SET, 0), write(ADDR_OFFSET_SET, 0x1000)], "gain 0, offset -256")
    case.template(render_template(ramp), note="ramp")
    case.cell(case.observed(ramp, (12.0, 12.0), noise=1, defects=0), note="shift (+12, +12)")
    case.config([write(ADDR_CONTROL, CONTROL_LOOP_EN)], "no phase reset")
    case.cell(case.observed(ramp, (12.0, 12.0), noise=1, defects=0), note="shift (+12, +12)")
    case.config([write(ADDR_CONTROL, CONTROL_LOOP_EN | CONTROL_PHASE_RESET),
                 write(ADDR_GAIN_SET, 0xFFFF), write(ADDR_OFFSET_SET, 0x0FF0)], "gain 16, offset +255")
    case.cell(case.observed(ramp, (-12.0, -12.0), noise=1, defects=0), note="shift (-12, -12)")
    case.config([write(ADDR_CONTROL, CONTROL_FIT_EN), write(ADDR_LOOP_GAIN, loop_gain(4, 8))],
                "loop off, no phase reset")
    case.cell(case.observed(ramp, (-8.0, -8.0), noise=1, defects=0), count=160, note="at the negative limit")
    return case


def case_malformed():
    case = Case("malformed", 1505)
    pattern = random_pattern(case.rng)
    template = render_template(pattern)

    case.config([write(ADDR_LOOP_GAIN, loop_gain(0, 7))], "faster loop")
    case.template(template)
    case.cell(case.observed(pattern, (0.6, 0.4), 1.02, 3.0), count=400, note="TLAST on beat 399")
    case.read_each([ADDR_PHASE])

    # beat 2,047 without TLAST, the rest dropped by the SOP rule
    case.cell(case.observed(pattern, (0.6, 0.4), 1.02, 3.0), tlast=False, note="no TLAST on beat 2047")
    case.add([Beat(0x1111, input_tuser(False, False, KIND_CELL, 0), 0),
              Beat(0x2222, input_tuser(False, True, KIND_CELL, 0), 0),
              Beat(0x3333, input_tuser(False, False, KIND_CELL, 0), 1)], "rest of the cell")
    case.read_each([ADDR_DROPPED])

    # marker errors in a cell, and KIND and TAG changing after the first beat
    beats = case.cell(case.observed(pattern, (0.6, 0.4), 1.02, 3.0), note="marker errors")
    beats[16].tuser &= ~0x02
    beats[37].tuser |= 0x02
    beats[100].tuser |= 0x01
    for index in range(200, 240):
        beats[index].tuser = (beats[index].tuser & 0x03) | (KIND_RESERVED << 2) | (index % 16) << 4
    case.read_each([ADDR_GAIN])

    # first beat with SOP low, and the reserved kind
    tag = case.next_tag()
    case.add([Beat(0xAB, input_tuser(False, True, KIND_CELL, tag), 0),
              Beat(0xCD, input_tuser(False, False, KIND_CELL, tag), 1)], "cell with SOP low")
    case.read_each([ADDR_DROPPED])
    tag = case.next_tag()
    case.add([Beat(command(OP_WRITE, ADDR_THRESHOLD, 7), input_tuser(True, False, KIND_RESERVED, tag), 0),
              Beat(0x0, input_tuser(False, False, KIND_RESERVED, tag), 0),
              Beat(0x0, input_tuser(False, False, KIND_RESERVED, tag), 1)], "reserved kind")
    tag = case.next_tag()
    case.add([Beat(0x0, input_tuser(True, True, KIND_RESERVED, tag), 1)], "reserved kind, one beat")
    case.read_each([ADDR_DROPPED, ADDR_THRESHOLD])

    # configuration with SOP on a later beat
    beats = case.config([write(ADDR_THRESHOLD, 11), command(OP_NONE, 0), read(ADDR_THRESHOLD)], "SOP on beat 1")
    beats[1].tuser |= 0x01
    case.read_each([ADDR_THRESHOLD])

    # templates: short, unterminated, marker error
    case.template(template, count=100, note="TLAST on beat 99")
    case.read_each([ADDR_STATUS])
    case.cell(case.observed(pattern, (0.2, 0.1)), count=32, note="short, no template")
    case.template(template, tlast=False, note="no TLAST on beat 2047")
    case.add([Beat(0x4444, input_tuser(False, False, KIND_TEMPLATE, 0), 1)], "rest of the template")
    case.read_each([ADDR_STATUS, ADDR_DROPPED])
    beats = case.template(template, note="SOR missing on beat 32")
    beats[32].tuser &= ~0x02
    case.read_each([ADDR_STATUS])
    case.cell(case.observed(pattern, (0.2, 0.1)), count=32, note="short, no template")
    return case


def case_fit():
    case = Case("fit", 1606)
    mid = random_pattern(case.rng, 100, 185)
    low = random_pattern(case.rng, 124, 132, gratings=1, boxes=1, spots=2)
    shift = (0.15, -0.1)

    case.config([write(ADDR_LOOP_GAIN, loop_gain(2, 7))], "faster loop")
    case.template(render_template(mid), note="values 100 to 185")
    case.cell(case.observed(mid, shift, 1.10, 8.0), note="gain 1.10, offset +8")
    case.config([write(ADDR_CONTROL, CONTROL_LOOP_EN), write(ADDR_GAIN_SET, 0x0E00),
                 write(ADDR_OFFSET_SET, 0x1FD0)], "FIT_EN 0, gain 0.875, offset -3")
    case.cell(case.observed(mid, shift, 0.90, -4.0), note="gain 0.90, offset -4, set values used")
    case.config([write(ADDR_CONTROL, CONTROL_LOOP_EN | CONTROL_FIT_EN)], "FIT_EN 1")
    inverted = case.observed(mid, shift, 1.0, 0.0)
    case.cell([[255 - p for p in row] for row in inverted], note="negative correlation")
    case.cell(case.observed(mid, shift, 3.0, -300.0), note="gain 3, offset -300")

    case.template(render_template(low), note="values 124 to 132")
    case.cell(case.observed(low, shift, 30.0, -3700.0, noise=1), note="gain 30")

    case.template(flat_image(128), note="flat")
    case.cell(case.observed(Pattern(130.0), noise=3), note="flat observation")
    case.read_each([ADDR_GAIN, ADDR_OFFSET])
    return case


def case_registers():
    case = Case("registers", 1707)
    every = sorted(REGISTERS)
    writable = [addr for addr in every if REGISTERS[addr].writable]

    # reset values
    case.read_each(every)

    # every RW register, all ones, then distinct values
    case.config([write(addr, 0xFFFFFFFF) for addr in writable], "all ones")
    case.read_each(writable)
    values = {ADDR_CONTROL: 0x2, ADDR_LOOP_GAIN: 0x0B05, ADDR_PHASE_INIT: phase_init(-200, 77),
              ADDR_THRESHOLD: 0x4A5, ADDR_GAIN_SET: 0xA55A, ADDR_OFFSET_SET: 0x0AAA}
    case.config([write(addr, value | 0xF0000000) for addr, value in values.items()], "distinct values")
    case.read_each(writable)

    # packet semantics
    case.config([read(ADDR_THRESHOLD), write(ADDR_THRESHOLD, 0x123)], "read before write")
    case.config([write(ADDR_GAIN_SET, 0x1111), write(ADDR_GAIN_SET, 0x2222), read(ADDR_GAIN_SET)],
                "two writes to one address")
    case.config([read(ADDR_ID), read(ADDR_CONTROL), command(OP_NONE, ADDR_ID), read(ADDR_LOOP_GAIN)],
                "several reads")
    case.config([command(OP_NONE, ADDR_ID), command(OP_NONE, ADDR_ID)], "no operation only")
    case.config([write(ADDR_THRESHOLD, 0x55)], "write only")
    case.config([write(ADDR_THRESHOLD, 0x66), write(ADDR_STATUS, 1), read(ADDR_THRESHOLD)],
                "write to STATUS")
    case.config([write(ADDR_GAIN, 0x1234)], "write to GAIN")
    case.config([write(ADDR_ID, 0)], "write to ID")
    case.config([write(ADDR_THRESHOLD, 0x77), write(0x07, 5)], "write to unknown address 0x07")
    case.config([write(0x16, 5)], "write to unknown address 0x16")
    case.config([write(0xFF, 5), read(ADDR_THRESHOLD)], "write to unknown address 0xFF")
    case.config([write(ADDR_THRESHOLD, 0x88), command(OP_INVALID, ADDR_THRESHOLD)], "OP 3")
    case.read_each([ADDR_THRESHOLD])

    # reads of unlisted addresses
    for addr in (0x07, 0x0F, 0x16, 0x80, 0xFF):
        case.config([read(addr)], f"read of unknown address 0x{addr:02x}")
    case.config([read(ADDR_ID), read(0x0F)], "read of ID, then of unknown address 0x0f")
    case.config([read(0x16), read(ADDR_ID)], "read of unknown address 0x16, then of ID")
    case.config([command(OP_NONE, 0x07), command(OP_NONE, 0xFF), write(ADDR_THRESHOLD, 0x99),
                 read(ADDR_THRESHOLD)], "OP 0 with unknown addresses")
    case.config([command(OP_INVALID, 0x16), read(ADDR_THRESHOLD)], "OP 3 with unknown address 0x16")
    case.config([command(OP_INVALID, 0xFF), read(0x07)], "OP 3 with unknown address 0xff, read of 0x07")
    case.read_each([ADDR_THRESHOLD])

    # DROPPED and CELLS
    case.config([write(ADDR_CONTROL, 0x5)], "default control")
    for number in range(3):
        tag = case.next_tag()
        case.add([Beat(number, input_tuser(False, False, KIND_CONFIG, tag), 1)], "SOP low, dropped")
    tag = case.next_tag()
    case.add([Beat(0, input_tuser(True, False, KIND_RESERVED, tag), 1)], "reserved kind, dropped")
    case.read_each([ADDR_DROPPED, ADDR_CELLS])
    image = flat_image(60)
    for _ in range(3):
        case.cell(image, count=16, note="short, no template")
    case.read_each([ADDR_DROPPED, ADDR_CELLS, ADDR_STATUS, ADDR_PHASE])
    return case


def case_loop():
    case = Case("loop", 1808)
    pattern = Pattern(128.0)
    pattern.grating(45, 11, (0.8, 0.6)).grating(35, 7, (-0.28, 0.96), 0.3)
    pattern.box(20, 30, 60, 80, 40).spot(90, 90, 9, -60).spot(100, 20, 6, 50)
    pattern.fit_range(25, 230)
    shift = (1.40, -0.90)

    case.template(render_template(pattern), note="gratings, box, spots")
    case.config([write(ADDR_CONTROL, CONTROL_LOOP_EN | CONTROL_PHASE_RESET | CONTROL_FIT_EN),
                 write(ADDR_LOOP_GAIN, loop_gain(0, 7))], "phase reset, KP 0, KI 7")
    case.cell(case.observed(pattern, shift), note="shift (+1.40, -0.90)")
    case.config([write(ADDR_LOOP_GAIN, loop_gain(1, 8))], "KP 1, KI 8")
    case.cell(case.observed(pattern, shift), note="shift (+1.40, -0.90)")
    case.config([write(ADDR_CONTROL, CONTROL_LOOP_EN | CONTROL_FIT_EN),
                 write(ADDR_LOOP_GAIN, loop_gain(0, 7))], "no phase reset, KP 0, KI 7")
    case.cell(case.observed(pattern, shift), note="shift (+1.40, -0.90)")
    case.config([write(ADDR_LOOP_GAIN, loop_gain(1, 5))], "KP 1, KI 5")
    case.cell(case.observed(pattern, (1.50, -0.80)), note="shift (+1.50, -0.80)")
    case.read_each([ADDR_PHASE])
    return case


def case_template_cell():
    case = Case("template_cell", 1909)
    first = random_pattern(case.rng)
    second = random_pattern(case.rng)

    case.template(render_template(first), note="first pattern")
    case.cell(case.observed(first, (0.25, 0.30)), note="right after the template")
    case.template(render_template(second), note="second pattern, right after the cell")
    case.cell(case.observed(second, (-0.20, 0.10)), note="right after the template")
    return case


def case_backpressure():
    case = Case("backpressure", 2010)
    pattern = random_pattern(case.rng)
    template = render_template(pattern)
    first = case.observed(pattern, (0.30, -0.20), 1.06, 4.0)
    second = case.observed(pattern, (0.35, -0.15), 1.06, 4.0)
    reads = [ADDR_CELLS, ADDR_DROPPED, ADDR_GAIN, ADDR_PHASE, ADDR_THRESHOLD] * 4

    case.config([write(ADDR_LOOP_GAIN, loop_gain(1, 7))], "faster loop")
    case.template(template)
    case.cell(first, note="fit applied")

    # short packets of every kind behind short cells
    for number in range(12):
        case.cell(first, count=case.rng.randint(24, 96), note="short")
        case.config([write(ADDR_THRESHOLD, 16 + number), read(ADDR_PHASE)], f"threshold {16 + number}")
        case.cell(second, count=case.rng.randint(24, 96), note="short")
        case.cell(first, count=case.rng.randint(24, 96), note="short, right after a cell")
        tag = case.next_tag()
        case.add([Beat(number, input_tuser(False, False, KIND_CELL, tag), 0),
                  Beat(number, input_tuser(False, False, KIND_CELL, tag), 1)], "SOP low, dropped")
        case.read_each(reads)

    # short templates right after a cell
    for number in range(6):
        case.cell(second, count=case.rng.randint(48, 96), note="short")
        count = case.rng.randint(24, 48)
        case.template(template, count=count, note=f"TLAST on beat {count - 1}")
        case.read_each([ADDR_STATUS])
    case.cell(first, count=40, note="short, no template")
    case.read_each([ADDR_STATUS, ADDR_DROPPED, ADDR_CELLS])
    return case


CASES = {
    "workload":      case_workload,
    "reset_pix":     case_reset_pix,
    "reset_core":    case_reset_core,
    "edges":         case_edges,
    "malformed":     case_malformed,
    "fit":           case_fit,
    "registers":     case_registers,
    "loop":          case_loop,
    "template_cell": case_template_cell,
    "backpressure":  case_backpressure,
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the tce test vectors.")
    parser.add_argument("--out", default=DEFAULT_OUT, help="output folder")
    parser.add_argument("--check", action="store_true", help="compare with the files in --out")
    parser.add_argument("cases", nargs="*", default=list(CASES), help="case names")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    stale = []
    for name in args.cases:
        case = CASES[name]()
        input_text, output_text, model = build(case)
        for suffix, text in (("in", input_text), ("out", output_text)):
            path = os.path.join(args.out, f"{name}.{suffix}.hex")
            content = "\n".join(text) + "\n"
            if args.check:
                with open(path) as handle:
                    if handle.read() != content:
                        stale.append(path)
            else:
                with open(path, "w") as handle:
                    handle.write(content)
        print(f"{name:14s} {case.packets:4d} packets {len(case.beats):6d} input beats "
              f"{len(model.output):6d} expected lines {len(model.cells):3d} cells")

    for path in stale:
        print(f"differs: {path}")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
