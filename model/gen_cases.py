#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : testbench case files from the reference model
# ============================================================================

import math
import os
import random
import sys

import dde_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

WIDTH = 116
LINE_AFTER_DRAIN = model.LINE_AFTER_DRAIN
TAIL_CYCLES = 1600

DETECT_COEF = [-1, -1, -1, -1, 8, -1, -1, -1, -1]
CROSS_COEF = [0, -1, 0, -1, 4, -1, 0, -1, 0]
DETECT_THRESHOLD = 150

CLK_NS = 1.25

STACK1_COUNT = 136
LONG_RESET = 300
SAME_START = 64
FILTER_ROW_RESET = 1097
SAME_WORDS = 64


# ----------------------------------------------------------------------------
# Scenes
# ----------------------------------------------------------------------------


class Scene:
    """Mask-blank region: textured background with a few point defects."""

    def __init__(self, rng, waves=6, wavelength=(8.0, 20.0), amplitude=(20.0, 50.0), base=800,
                 defects=4, defect_amplitude=(200.0, 400.0), columns_only=False):
        self.rng = rng
        self.base = base
        self.waves = []
        for _ in range(waves):
            angle = 0.0 if columns_only else rng.uniform(0.0, 2.0 * math.pi)
            number = 2.0 * math.pi / rng.uniform(*wavelength)
            self.waves.append((number * math.cos(angle), number * math.sin(angle),
                               rng.uniform(0.0, 2.0 * math.pi), rng.uniform(*amplitude)))
        self.defects = []
        for _ in range(defects):
            self.add_defect(rng.uniform(3.0, WIDTH - 4.0), rng.uniform(2.0, 29.0),
                            rng.uniform(*defect_amplitude))

    def add_defect(self, x, y, amplitude, sigma=0.8):
        self.defects.append((x, y, amplitude, sigma))

    def render(self, dx, dy, noise):
        """Global image (32 rows of 116) with the content moved by (dx, dy)."""
        rows = [[float(self.base)] * WIDTH for _ in range(model.TILE)]
        for kx, ky, phase, amplitude in self.waves:
            sin_x = [math.sin(kx * (x - dx)) for x in range(WIDTH)]
            cos_x = [math.cos(kx * (x - dx)) for x in range(WIDTH)]
            for y in range(model.TILE):
                angle = ky * (y - dy) + phase
                a = amplitude * math.cos(angle)
                b = amplitude * math.sin(angle)
                row = rows[y]
                for x in range(WIDTH):
                    row[x] += a * sin_x[x] + b * cos_x[x]
        for cx, cy, amplitude, sigma in self.defects:
            for y in range(max(0, int(cy + dy) - 3), min(model.TILE, int(cy + dy) + 5)):
                for x in range(max(0, int(cx + dx) - 3), min(WIDTH, int(cx + dx) + 5)):
                    distance = (x - dx - cx) ** 2 + (y - dy - cy) ** 2
                    rows[y][x] += amplitude * math.exp(-distance / (2.0 * sigma * sigma))
        image = []
        for row in rows:
            if noise:
                row = [v + self.rng.gauss(0.0, noise) for v in row]
            image.append([min(max(int(v + 0.5), 0), 4094) for v in row])
        return image


def tap_words(image, first, response):
    """Stimulus words of one frame, raster order, tap i = columns 28i to 28i + 31.

    The sensor's own gain and offset (response) are applied, so that the
    loaded table corrects them. Image values of 4095 stand for saturation.
    """
    words = []
    for y in range(model.TILE):
        row = image[y]
        for x in range(model.TILE):
            data = 0
            for lane in range(model.LANES):
                value = row[model.STRIPE_STEP * lane + x]
                if value < 4095:
                    entry = response[lane][model.TILE * y + x]
                    value = min((value * 512 + (entry >> 7)) // (entry >> 6) + (entry & 63), 4094)
                data |= value << (12 * lane)
            words.append((1 << 49) | data)
    if first:
        words[0] |= 1 << 48
    return words


# ----------------------------------------------------------------------------
# Flat-field tables
# ----------------------------------------------------------------------------


def random_table(rng, columns_only=False, gain=(0x1C0, 0x240), offset=(0, 12)):
    gains = [rng.randint(*gain) for _ in range(model.TILE)]
    offsets = [rng.randint(*offset) for _ in range(model.TILE)]
    entries = []
    for i in range(model.PIXELS):
        if columns_only:
            entries.append((gains[i % model.TILE] << 6) | offsets[i % model.TILE])
        else:
            entries.append((rng.randint(*gain) << 6) | rng.randint(*offset))
    return entries_to_words(entries)


def entries_to_words(entries):
    return [sum(entries[4 * w + j] << (16 * j) for j in range(4)) for w in range(256)]


def pack_coef(coef):
    packed = 0
    for k, value in enumerate(coef):
        packed |= (value & 0xFF) << (8 * k)
    return packed & 0xFFFFFFFF, (packed >> 32) & 0xFFFFFFFF, (packed >> 64) & 0xFF

# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------


class Case:
    def __init__(self, name, seed, purpose, plusargs=""):
        self.name = name
        self.purpose = purpose
        self.plusargs = plusargs or "+test=%s" % name
        self.rng = random.Random(seed)
        self.stimulus = []
        self.events = []
        self.reads = []

    @property
    def line(self):
        return len(self.stimulus)

    # Events

    def write(self, address, data, line=None):
        self.events.append([1, self.line if line is None else line, address, data & 0xFFFFFFFF])

    def read(self, address, line=LINE_AFTER_DRAIN):
        self.events.append([2, line, address, None])

    def refused_read(self, address, line):
        self.events.append([model.REFUSED_READ, line, address, 0])

    def timed_write(self, address, data, assertion_ns, release_ns, either=False):
        """Write after the drain with rst_n asserted and released at times from its setup edge."""
        steps = [int(round(100 * value)) for value in (assertion_ns, release_ns)]
        if not all(-0x8000 <= step < 0x8000 for step in steps) or steps[1] <= steps[0]:
            raise model.ModelError("%s: timed reset %.2f to %.2f ns cannot be placed"
                                   % (self.name, assertion_ns, release_ns))
        if either and data & model.REGISTER_MASK[address] != data:
            raise model.ModelError("%s: write of %x to 0x%03x would not read back" % (self.name, data, address))
        self.events.append([model.TIMED_RESET, LINE_AFTER_DRAIN, 1 if either else 0,
                            ((steps[1] & 0xFFFF) << 16) | (steps[0] & 0xFFFF)])
        self.write(address, data, LINE_AFTER_DRAIN)

    def outcome_read(self, address):
        self.events.append([model.OUTCOME_READ, LINE_AFTER_DRAIN, address, None])

    def core_reset(self, cycles, line=None, lose=False):
        self.events.append([3, self.line if line is None else line, 1 if lose else 0, cycles])

    def apb_reset(self, cycles, line=None):
        self.events.append([4, self.line if line is None else line, 0, cycles])

    def both_resets(self, clk_cycles, pclk_cycles, line=None):
        self.events.append([5, self.line if line is None else line, 0, (pclk_cycles << 16) | clk_cycles])

    def ready_mode(self, mode, line=None):
        self.events.append([6, self.line if line is None else line, 0, mode])

    def load_table(self, words, mask, start=0, line=None):
        self.write(model.FF_ADDR, (mask << 8) | start, line)
        for word in words:
            self.write(model.FF_DATA_LO, word & 0xFFFFFFFF, line)
            self.write(model.FF_DATA_HI, word >> 32, line)

    def configure(self, frames, threshold=DETECT_THRESHOLD, coef=DETECT_COEF, enable=True, line=None):
        self.write(model.FRAMES, frames - 1, line)
        self.write(model.THRESHOLD, threshold, line)
        for address, value in zip((model.COEF0, model.COEF1, model.COEF2), pack_coef(coef)):
            self.write(address, value, line)
        if enable:
            self.write(model.CTRL, 1, line)

    def start(self, table, frames, threshold=DETECT_THRESHOLD, coef=DETECT_COEF, ready=0):
        self.response = [model.table_entries(table)] * model.LANES
        self.ready_mode(ready, 0)
        self.load_table(table, 0xF, 0, 0)
        self.configure(frames, threshold, coef, line=0)

    # Stimulus

    def idle(self, cycles):
        for _ in range(cycles):
            self.stimulus.append(self.rng.getrandbits(49) & ~(1 << 49))

    def frame(self, image, first, gap=0.0, stray_first=None):
        for index, word in enumerate(tap_words(image, first, self.response)):
            while gap and self.rng.random() < gap:
                self.idle(1)
            if stray_first == index:
                word |= 1 << 48
            self.stimulus.append(word)

    def stack(self, scene, frames, drift=1.5, noise=4.0, first=True, gap=0.0, stray_first=None,
              shifts=None):
        for index in range(frames):
            if shifts is not None:
                dx, dy = shifts[index]
            elif index == 0:
                dx, dy = 0.0, 0.0
            else:
                dx = self.rng.uniform(-drift, drift)
                dy = self.rng.uniform(-drift, drift)
            stray = stray_first[1] if stray_first and stray_first[0] == index else None
            self.frame(scene.render(dx, dy, noise), first and index == 0, gap, stray)

    # Model and files

    def finish(self, reads=(), tail=TAIL_CYCLES, exact=True):
        self.idle(tail)
        for address in reads:
            self.read(address)
        self.events.append([0, 0, 0, 0])
        engine = model.Engine()
        events = [tuple(e) for e in self.events]
        self.expected, values, self.records = engine.run(self.stimulus, events)
        self.engine = engine
        values = iter(values)
        for event in self.events:
            if event[0] in (2, model.OUTCOME_READ):
                event[3] = next(values)
        for record in self.records:
            if record["free"] or record.get("lost") or not exact:
                continue
            for lane in range(model.LANES):
                occupancy = model.lane_fifo_peak([32 * row + column for column, row, _, _ in record["peaks"][lane]])
                if occupancy > 12:
                    raise model.ModelError("%s stack %d lane %d FIFO may overflow (%d)"
                                           % (self.name, record["ident"], lane, occupancy))
        return self

    def save(self, root=None):
        folder = os.path.join(root or CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "stim.hex"), "w") as stream:
            stream.write("".join("%013X\n" % word for word in self.stimulus))
        with open(os.path.join(folder, "events.hex"), "w") as stream:
            for kind, line, address, data in self.events:
                stream.write("%017X\n" % ((kind << 64) | (line << 44) | (address << 32) | data))
        with open(os.path.join(folder, "expect.hex"), "w") as stream:
            stream.write("".join("%016X\n" % word for word in self.expected))

    def summary(self):
        candidates = sum(1 for word in self.expected if word >> 62 == 1)
        free = sum(1 for word in self.expected if word == model.FREE_STACK)
        return "%-15s %7d lines %4d events %3d stacks %4d candidates %d free" % (
            self.name, self.line, len(self.events), len(self.records), candidates, free)

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

SATURATED = [model.SATURATED0 + 4 * lane for lane in range(model.LANES)]
STANDARD_READS = [model.STACKS, model.SINGULAR, model.DROPPED, model.SYNC_ERRORS, model.STATUS,
                  model.QUEUE_LEVEL]


def case_workload():
    case = Case("workload", 101, "sustained 16-frame stacks, no idle cycle, FIGURE cycles_per_tile")
    case.start(random_table(case.rng), 16)
    for _ in range(4):
        case.stack(Scene(case.rng), 16)
    return case.finish(STANDARD_READS + SATURATED)


def case_stack1():
    case = Case("stack1", 102, "1-frame stacks back to back, identifiers past 127")
    case.start(random_table(case.rng), 1)
    for _ in range(STACK1_COUNT):
        scene = Scene(case.rng, waves=3, defects=3)
        scene.add_defect(case.rng.uniform(60.0, 83.0), case.rng.uniform(3.0, 28.0), 350.0)
        case.stack(scene, 1)
    case.finish(STANDARD_READS)

    # Lane 2 must report in stacks whose identifier has bit 7 set.
    late = [word for word in case.expected if word >> 62 == 1
            and model.decode_word(word)["lane"] == 2 and model.decode_word(word)["stack"] >= 128]
    if len(late) < 4:
        raise model.ModelError("stack1: %d lane 2 candidates in stacks 128 and later" % len(late))
    return case


def case_stack15():
    case = Case("stack15", 103, "15-frame stacks with tap_valid gaps")
    case.start(random_table(case.rng), 15)
    for _ in range(3):
        case.stack(Scene(case.rng), 15, gap=0.04)
        case.idle(case.rng.randint(0, 40))
    return case.finish(STANDARD_READS)


def case_clamp_singular():
    case = Case("clamp_singular", 104, "offsets clamped at 32 in both axes and signs, singular frames, clean blanks")
    case.start(random_table(case.rng, columns_only=True), 4)
    smooth = dict(wavelength=(24.0, 40.0), amplitude=(150.0, 250.0), defects=2)
    case.stack(Scene(case.rng, **smooth), 4, noise=2.0,
               shifts=[(0, 0), (3.5, 3.0), (-3.0, -3.5), (3.0, -3.0)])
    case.stack(Scene(case.rng, **smooth), 4, noise=2.0,
               shifts=[(0, 0), (-3.5, 3.5), (2.5, -0.2), (-0.2, 2.8)])
    lines = Scene(case.rng, wavelength=(5.0, 12.0), amplitude=(80.0, 150.0), defects=0, columns_only=True)
    case.stack(lines, 4, noise=0.0, shifts=[(0, 0), (0.4, 0), (-0.7, 0), (1.2, 0)])

    # A clean blank with two broad defects gives small gradient sums, so
    # that the determinant is small and every product bit moves the offset.
    for _ in range(4):
        blank = Scene(case.rng, waves=0, defects=0)
        for _ in range(2):
            blank.add_defect(case.rng.uniform(4.0, WIDTH - 5.0), case.rng.uniform(4.0, 27.0),
                             case.rng.uniform(200.0, 300.0), 1.5)
        case.stack(blank, 4, drift=1.0, noise=0.0)
    case.finish(STANDARD_READS)
    shifts = [(ox, oy) for _, index, ox, oy, _ in case.engine.frame_log if index > 0]
    for axis in (0, 1):
        for value in (32, -32):
            if not any(shift[axis] == value for shift in shifts):
                raise model.ModelError("clamp_singular: no offset %d in axis %d" % (value, axis))
    if case.engine.counters[model.SINGULAR] < 3:
        raise model.ModelError("clamp_singular: line stack is not singular")
    for record in case.records[-4:]:
        for (ox, oy, singular), totals in list(zip(record["shifts"], record["totals"]))[1:]:
            if singular or max(abs(ox), abs(oy)) >= 32 or totals[0] + totals[1] >= 1 << (2 * model.GRAD_BITS - 4):
                raise model.ModelError("clamp_singular: blank stack %d registers with sums %s, offset %d, %d"
                                       % (record["ident"], totals, ox, oy))
    return case


def case_saturated():
    case = Case("saturated", 105, "raw pixels at 4095, SATURATED0 to SATURATED3")
    case.start(random_table(case.rng), 4)
    for _ in range(2):
        scene = Scene(case.rng)
        for index in range(4):
            dx, dy = (0.0, 0.0) if index == 0 else (case.rng.uniform(-1, 1), case.rng.uniform(-1, 1))
            image = scene.render(dx, dy, 4.0)
            for _ in range(case.rng.randint(3, 30)):
                x = case.rng.randrange(WIDTH)
                y = case.rng.randrange(model.TILE)
                for yy in range(y, min(y + 2, model.TILE)):
                    for xx in range(x, min(x + 2, WIDTH)):
                        image[yy][xx] = 4095
            case.frame(image, index == 0)
    case.finish(STANDARD_READS + SATURATED)
    if min(case.engine.counters[address] for address in SATURATED) == 0:
        raise model.ModelError("saturated: a lane saw no saturated pixel")
    return case


def case_queue_full():
    case = Case("queue_full", 106, "queue fills with cand_ready low, trailers merge", "+test=queue_full +drops")
    case.start(random_table(case.rng), 2, threshold=0, ready=1)
    for index in range(10):
        if index == 8:
            case.ready_mode(2)
        case.stack(Scene(case.rng, wavelength=(4.0, 8.0)), 2)
    case.finish([model.SYNC_ERRORS, model.STATUS, model.QUEUE_LEVEL], exact=False)
    candidates = sum(1 for word in case.expected if word >> 62 == 1)
    if candidates < 2 * model.QUEUE_DEPTH:
        raise model.ModelError("queue_full: only %d candidates" % candidates)
    return case


def case_ff_load():
    case = Case("ff_load", 107, "per-lane tables by lane mask, reload of lane 2 during a stack")
    table = random_table(case.rng)
    case.start(table, 8)
    for lane in range(model.LANES):
        patch = random_table(case.rng, gain=(0x1C0, 0x1E0) if lane % 2 else (0x220, 0x240))
        start = 40 * lane + 16
        case.load_table(patch[start:start + 24], 1 << lane, start, 0)
    wrap = random_table(case.rng)
    case.load_table(wrap[:4], 0b0110, 254, 0)
    case.write(model.FF_ADDR, 0, 0)

    scenes = [Scene(case.rng, defects=2) for _ in range(4)]
    for scene in scenes:
        for x, y in ((10, 3), (43, 8), (68, 13), (98, 18), (32, 0.5), (82, 31)):
            scene.add_defect(x + case.rng.uniform(-1, 1), y, 300.0)
    for scene in scenes[:2]:
        case.stack(scene, 8)
    reload_line = case.line + 1500
    reload = random_table(case.rng, gain=(0x1C0, 0x1D0))
    case.load_table(reload[96:108], 0b0100, 96, reload_line)
    case.stack(scenes[2], 8)

    # Lane 0 words rewritten with their own content while frames stream in.
    # The table is unchanged, so the stack stays exact, and every write must
    # wait for slot B without costing a frame read. The run's pclk of
    # 10.03 ns brings the writes to the lane in both phases of the slot
    # toggle, and gaps in tap_valid move them against the pixel words.
    same_line = case.line + 600
    case.load_table(table[SAME_START:SAME_START + SAME_WORDS], 0b0001, SAME_START, same_line)
    for scene in scenes[3:]:
        case.stack(scene, 8, gap=0.02)
    case.finish([model.STACKS, model.DROPPED, model.SYNC_ERRORS, model.STATUS] + SATURATED)

    patch_lines = [index for index, event in enumerate(case.events) if event[0] == 1 and event[1] == 0
                   and event[2] == model.FF_ADDR and event[3] >> 8 != 0xF]
    reload_index = next(index for index, event in enumerate(case.events) if event[1] == reload_line)
    if case.records[-1]["free"]:
        raise model.ModelError("ff_load: the rewrite of lane 0 with its own content frees its stack")
    for cut in (patch_lines[0], reload_index):
        events = [tuple(e) for index, e in enumerate(case.events) if not (cut <= index < cut + 25)]
        events = [e for e in events if e[0] != 2]
        expected, _, _ = model.Engine().run(case.stimulus, events)
        if expected[-20:] == case.expected[-20:]:
            raise model.ModelError("ff_load: table writes at event %d change no candidate" % cut)
    return case


def case_rst_core():
    case = Case("rst_core", 108, "rst_n alone in mid-stack, APB access in flight")
    case.start(random_table(case.rng), 4)
    case.write(model.FRAMES, 15, 1500)
    case.stack(Scene(case.rng), 4)

    reset_line = case.line + 5 * model.PIXELS + 300
    case.write(model.THRESHOLD, 0x1234, reset_line - 20)
    case.core_reset(8, reset_line)
    case.configure(2, line=reset_line + 8)
    case.read(model.CTRL, reset_line + 8)
    case.read(model.STACKS, reset_line + 8)

    # Long reset while the broken stack streams on. The read before it
    # leaves non-zero read data behind, which the refused read must clear.
    long_line = reset_line + 4000
    case.read(model.FRAMES, long_line - 400)
    case.core_reset(LONG_RESET, long_line)
    case.refused_read(model.FRAMES, long_line + 20)
    case.configure(2, line=long_line + LONG_RESET)
    case.read(model.FRAMES, long_line + LONG_RESET)
    case.stack(Scene(case.rng), 16)
    case.stack(Scene(case.rng), 2)
    case.stack(Scene(case.rng), 2)

    # Reset in the last row of a filter pass. That stack is lost, and the
    # stack after the reset must come out whole.
    case.idle(1000)
    case.write(model.FRAMES, 0, case.line - 500)
    case.stack(Scene(case.rng), 1)
    case.core_reset(8, case.line - 1 + FILTER_ROW_RESET, lose=True)
    case.idle(FILTER_ROW_RESET + 8)
    case.configure(1, line=case.line)
    case.idle(1400)
    case.stack(Scene(case.rng), 1)
    for address in STANDARD_READS + [model.CTRL, model.FRAMES]:
        case.read(address)
    crossing_resets(case)
    case.finish()
    idents = [model.decode_word(word)["last"] for word in case.expected if word >> 62 == 2]
    if idents != [0, 0, 1, 0]:
        raise model.ModelError("rst_core: stack identifiers %s" % idents)
    if sum(1 for record in case.records if record.get("lost")) != 1:
        raise model.ModelError("rst_core: the reset in the filter pass loses %d stacks"
                               % sum(1 for record in case.records if record.get("lost")))
    before = next(event for event in case.events if event[0] == 2 and event[1] == long_line - 400)
    if before[3] == 0:
        raise model.ModelError("rst_core: the read before the long reset returns 0")
    return case


def case_rst_apb():
    case = Case("rst_apb", 109, "presetn alone during APB accesses in mid-traffic")
    case.start(random_table(case.rng), 8)
    scenes = [Scene(case.rng) for _ in range(2)]
    start = case.line
    for scene in scenes:
        case.stack(scene, 8)
    for index, offset in enumerate((4, 12, 20, 28, 36, 44)):
        line = start + 2000 + 2000 * index
        case.write(model.THRESHOLD, DETECT_THRESHOLD, line)
        case.apb_reset(2, line + offset)
        case.read(model.THRESHOLD, line + offset + 16)
        case.read(model.FRAMES, line + offset + 16)
    return case.finish(STANDARD_READS)


def crossing_resets(case):
    """rst_n alone against the setup edge S of single writes, after the drain."""

    # The points assume the bench's default clock phase, in which a clk edge
    # follows each pclk edge by 25 ps. The core then acknowledges at
    # S + 13.8 ns. A reset asserted between S + 17.6 and S + 18.7 ns reaches
    # the APB half's synchronizer while the acknowledge is still seen, and
    # one at S + 16.8 ns clears the acknowledge first.
    for assertion in (16.8, 17.7, 18.2, 18.7):
        case.timed_write(model.THRESHOLD, 0x1234, assertion, assertion + 100 * CLK_NS)
        case.outcome_read(model.THRESHOLD)

    # Setup edge inside a reset that ends 6.6 to 8.4 ns after it. Each
    # register is written back to its reset value, because the model cannot
    # tell whether the write took effect.
    for address, data, release in ((model.CTRL, 1, 6.6), (model.THRESHOLD, 0x1234, 7.0),
                                   (model.CTRL, 1, 7.4), (model.THRESHOLD, 0x0ABC, 8.0),
                                   (model.CTRL, 1, 8.4)):
        case.timed_write(address, data, -20.0, release, either=True)
        case.outcome_read(address)
        case.write(address, model.REGISTER_RESET[address], LINE_AFTER_DRAIN)


def case_rst_both():
    case = Case("rst_both", 110, "both resets at several offsets within an FF_DATA_HI write")
    table = random_table(case.rng)
    case.start(table, 2)
    scene = Scene(case.rng)
    case.stack(scene, 2)
    case.idle(3200)
    for offset in range(0, 64, 4):
        line = case.line
        word = (17 * offset // 4 + 3) & 0xFF
        case.write(model.FF_ADDR, 0xF00 | word, line)
        case.write(model.FF_DATA_LO, table[word] & 0xFFFFFFFF, line)
        case.write(model.FF_DATA_HI, table[word] >> 32, line + 300)
        case.both_resets(8, 2, line + 300 + offset)
        case.idle(500)
    for address in (model.CTRL, model.FRAMES, model.THRESHOLD, model.COEF0, model.FF_ADDR, model.STACKS):
        case.read(address, case.line)
    case.configure(2, line=case.line)
    case.idle(2800)
    case.stack(scene, 2)
    case.stack(Scene(case.rng), 2)
    return case.finish(STANDARD_READS + [model.FF_ADDR])


def case_config_change():
    case = Case("config_change", 111, "FRAMES, THRESHOLD and COEF written in mid-stack")
    case.start(random_table(case.rng), 8)
    scenes = [Scene(case.rng, defects=8) for _ in range(4)]
    changes = []

    start = case.line
    changes.append((start, len(case.events)))
    case.configure(4, threshold=120, coef=CROSS_COEF, enable=False, line=start + 3000)
    case.stack(scenes[0], 8)

    start = case.line
    changes.append((start, len(case.events)))
    case.configure(2, threshold=300, coef=DETECT_COEF, enable=False, line=start + 500)
    case.stack(scenes[1], 4)

    case.stack(scenes[2], 2)
    case.stack(scenes[3], 2)
    case.finish(STANDARD_READS + [model.FRAMES, model.THRESHOLD, model.COEF0, model.COEF1, model.COEF2])
    frames = [model.decode_word(word)["frames"] for word in case.expected if word >> 62 == 2]
    if frames != [8, 4, 2, 2]:
        raise model.ModelError("config_change: frames %s" % frames)

    # Writes that took effect in their own stack must give other words.
    for start, first in changes:
        events = [tuple(e) for e in case.events if e[0] != 2]
        moved = [(1, max(start - 1500, 0)) + event[2:] for event in events[first + 1:first + 4]]
        events = events[:first] + moved + events[first:first + 1] + events[first + 4:]
        expected, _, _ = model.Engine().run(case.stimulus, events)
        if expected == case.expected:
            raise model.ModelError("config_change: writes at line %d change nothing" % start)
    return case


def dense_rows(scene):
    """Bright dots on every second column of row 31 and every fourth of row 28."""
    for x in range(0, WIDTH, 2):
        scene.add_defect(x, 31, 600.0, 0.45)
    for x in range(0, WIDTH, 4):
        scene.add_defect(x, 28, 600.0, 0.45)


def dark_image():
    """Dark region with faint single-pixel dots in every lane and a bright lane 3 corner.

    Two identical frames double every value. The dots then give a 3 x 3
    background of 4 to 14, and the corner puts (31, 30) and (31, 31) of
    lane 3 both above the threshold.
    """
    image = [[0] * WIDTH for _ in range(model.TILE)]
    for lane in range(model.LANES):
        for n, value in enumerate((2, 3, 4, 5, 6, 7)):
            image[6 + 3 * n][model.STRIPE_STEP * lane + 4 + 4 * n] = value
    image[30][WIDTH - 1] = 100
    image[31][WIDTH - 1] = 100
    return image


def window_background(sums, column, row):
    return sum(sums[k] for k in model.WINDOW[model.TILE * row + column])


def case_boundaries():
    case = Case("boundaries", 112, "dense last rows, overlap column, tap_first errors, ENABLE off and on")
    case.start(random_table(case.rng), 2)

    overlap = Scene(case.rng, defects=0)
    overlap.add_defect(29.0, 12.0, 400.0)
    overlap.add_defect(58.0, 20.0, 400.0)
    case.stack(overlap, 2, drift=0.3)

    case.stack(Scene(case.rng), 2, stray_first=(1, 500))
    case.stack(Scene(case.rng), 2, first=False)

    dense = Scene(case.rng, defects=1)
    dense_rows(dense)
    case.stack(dense, 2, drift=0.0, noise=2.0)

    start = case.line
    case.write(model.CTRL, 0, start + 1000)
    case.stack(Scene(case.rng), 2)
    start = case.line
    case.write(model.CTRL, 1, start + 1000)
    case.stack(Scene(case.rng), 2)
    case.stack(Scene(case.rng), 2)

    dark = dark_image()
    case.frame(dark, True)
    case.frame(dark, False)

    # Unmapped reads after reads of non-zero registers
    case.finish([model.STACKS, model.SINGULAR, model.DROPPED, model.SYNC_ERRORS, model.LAST_REGISTER + 4,
                 model.STATUS, 0xFFC, model.QUEUE_LEVEL])

    # The dark stack is the last, so the model's sums are still its own.
    sums = case.engine.sum_buffers
    record = case.records[-1]
    for lane in range(model.LANES):
        faint = [peak for peak in record["peaks"][lane] if 4 <= window_background(sums[lane], *peak[:2]) <= 15]
        if len(faint) < 4:
            raise model.ModelError("boundaries: lane %d has %d peaks on a background of 4 to 15"
                                   % (lane, len(faint)))
    scores = model.filter_scores(sums[3], DETECT_COEF)
    corner = [scores[model.TILE * row + 31] for row in (30, 31)]
    if min(corner) <= DETECT_THRESHOLD or [peak[:2] for peak in record["peaks"][3][-1:]] != [(31, 30)]:
        raise model.ModelError("boundaries: lane 3 corner scores %s, peaks %s" % (corner, record["peaks"][3]))
    reported = [(word >> 45) & 0x7F for word in case.expected[:case.expected.index(
        next(w for w in case.expected if w >> 62 == 2))]]
    for column in (29, 58):
        if sum(1 for value in reported if abs(value - column) <= 1) != 1:
            raise model.ModelError("boundaries: overlap defect at column %d reported %s" % (column, reported))
    if case.engine.counters[model.SYNC_ERRORS] != 2:
        raise model.ModelError("boundaries: SYNC_ERRORS %d" % case.engine.counters[model.SYNC_ERRORS])
    return case


BUILDERS = [case_workload, case_stack1, case_stack15, case_clamp_singular, case_saturated,
            case_queue_full, case_ff_load, case_rst_core, case_rst_apb, case_rst_both,
            case_config_change, case_boundaries]


def main(arguments):
    root = None
    if arguments[:1] == ["--out"]:
        if len(arguments) < 2:
            raise SystemExit("gen_cases.py: --out needs a folder")
        root = arguments[1]
        arguments = arguments[2:]
    names = arguments
    total = 0
    for builder in BUILDERS:
        name = builder.__name__[len("case_"):]
        if names and name not in names:
            continue
        case = builder()
        case.save(root)
        total += case.line
        print(case.summary())
    print("total %d stimulus lines" % total)


if __name__ == "__main__":
    main(sys.argv[1:])
