#!/usr/bin/env python3
# ============================================================================
# dde_model.py : bit-exact reference model of the detection engine
# ============================================================================

import math
import pathlib
import re
import sys

# ----------------------------------------------------------------------------
# Geometry and limits
# ----------------------------------------------------------------------------

TILE = 32
PIXELS = TILE * TILE
LANES = 4
STRIPE_STEP = 28
GRAD_BITS = int(re.search(r"`define\s+DDE_GRAD_BITS\s+(\d+)",
                          (pathlib.Path(__file__).resolve().parent.parent / "rtl" / "dde_defs.vh").read_text()).group(1))

QUEUE_DEPTH = 512
COUNT_MAX = 0xFFFF
TRAILER_COUNT_MAX = 1023

FREE_STACK = 0xFFFFFFFFFFFFFFFF
LOST_STACK = 0xFFFFFFFFFFFFFFFE
LINE_AFTER_DRAIN = 0xFFFFF

# Event timing bounds, in core cycles. An APB access is taken to finish
# within APB_CYCLES_MAX of its start, and a stack's words to have left the
# engine DRAIN_CYCLES after its last pixel with cand_ready high.
APB_CYCLES_MAX = 200
DRAIN_CYCLES = 3000
PCLK_TO_CLK = 8

# Event kind of an APB read made inside a core reset, which must end with
# apb_pslverr = 1 and apb_prdata = 0 before the reset ends.
REFUSED_READ = 7

# Event kinds of a core reset placed against the setup edge of the next
# access, a write, and of the read that judges that write's outcome. Both
# come after the drain. The model resets at once and leaves the write out.
TIMED_RESET = 8
OUTCOME_READ = 9

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

CTRL = 0x000
FRAMES = 0x004
THRESHOLD = 0x008
COEF0 = 0x00C
COEF1 = 0x010
COEF2 = 0x014
FF_ADDR = 0x018
FF_DATA_LO = 0x01C
FF_DATA_HI = 0x020
STATUS = 0x024
QUEUE_LEVEL = 0x028
STACKS = 0x02C
SINGULAR = 0x030
DROPPED = 0x034
SYNC_ERRORS = 0x038
SATURATED0 = 0x03C
LAST_REGISTER = 0x048

REGISTER_RESET = {
    CTRL: 0x0,
    FRAMES: 0xF,
    THRESHOLD: 0x7FFF,
    COEF0: 0x0,
    COEF1: 0x0,
    COEF2: 0x0,
    FF_ADDR: 0x0,
    FF_DATA_LO: 0x0,
}

REGISTER_MASK = {
    CTRL: 0x1,
    FRAMES: 0xF,
    THRESHOLD: 0xFFFF,
    COEF0: 0xFFFFFFFF,
    COEF1: 0xFFFFFFFF,
    COEF2: 0xFF,
    FF_ADDR: 0xFFF,
    FF_DATA_LO: 0xFFFFFFFF,
}

COUNTERS = [STACKS, SINGULAR, DROPPED, SYNC_ERRORS] + [SATURATED0 + 4 * lane for lane in range(LANES)]
SNAPSHOT_REGISTERS = (CTRL, FRAMES, THRESHOLD, COEF0, COEF1, COEF2)

# ----------------------------------------------------------------------------
# Neighbour tables
# ----------------------------------------------------------------------------


def clamp(value, low, high):
    if value < low:
        return low
    if value > high:
        return high
    return value


def _index(x, y):
    return TILE * clamp(y, 0, TILE - 1) + clamp(x, 0, TILE - 1)


RIGHT = [_index(i % TILE + 1, i // TILE) for i in range(PIXELS)]
LEFT = [_index(i % TILE - 1, i // TILE) for i in range(PIXELS)]
BELOW = [_index(i % TILE, i // TILE + 1) for i in range(PIXELS)]
ABOVE = [_index(i % TILE, i // TILE - 1) for i in range(PIXELS)]

WINDOW = [[_index(i % TILE + dx, i // TILE + dy) for dy in (-1, 0, 1) for dx in (-1, 0, 1)]
          for i in range(PIXELS)]


def _in_tile_neighbours(i, later):
    x, y = i % TILE, i // TILE
    result = []
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            if dx == 0 and dy == 0:
                continue
            if not (0 <= x + dx < TILE and 0 <= y + dy < TILE):
                continue
            if (dy > 0 or (dy == 0 and dx > 0)) == later:
                result.append(i + TILE * dy + dx)
    return result


EARLIER_NEIGHBOURS = [_in_tile_neighbours(i, False) for i in range(PIXELS)]
LATER_NEIGHBOURS = [_in_tile_neighbours(i, True) for i in range(PIXELS)]

# ----------------------------------------------------------------------------
# Flat-field correction
# ----------------------------------------------------------------------------


def flat_field(raw, table):
    corrected = [0] * PIXELS
    saturated = 0
    for i in range(PIXELS):
        pixel = raw[i]
        entry = table[i]
        level = pixel - (entry & 63)
        if level < 0:
            level = 0
        value = (level * (entry >> 6) + 256) >> 9
        corrected[i] = 4095 if value > 4095 else value
        if pixel == 4095:
            saturated += 1
    return corrected, saturated


def table_entries(words):
    """Expand 256 table words into 1,024 per-pixel {gain, offset} entries."""
    return [(words[i >> 2] >> (16 * (i & 3))) & 0xFFFF for i in range(PIXELS)]

# ----------------------------------------------------------------------------
# Correlator
# ----------------------------------------------------------------------------


def reference_gradients(reference, grad_bits=GRAD_BITS):
    scale = 13 - grad_bits
    gx = [(reference[RIGHT[i]] - reference[LEFT[i]]) >> scale for i in range(PIXELS)]
    gy = [(reference[BELOW[i]] - reference[ABOVE[i]]) >> scale for i in range(PIXELS)]
    return gx, gy


def correlate(gradients, reference, frame, grad_bits=GRAD_BITS):
    scale = 13 - grad_bits
    gx, gy = gradients
    d = [(f - r) >> scale for f, r in zip(frame, reference)]
    gxx = sum(v * v for v in gx)
    gyy = sum(v * v for v in gy)
    gxy = sum(a * b for a, b in zip(gx, gy))
    gxd = sum(a * b for a, b in zip(gx, d))
    gyd = sum(a * b for a, b in zip(gy, d))
    return gxx, gyy, gxy, gxd, gyd

# ----------------------------------------------------------------------------
# Registration solver
# ----------------------------------------------------------------------------


def quotient_offset(numerator, det):
    magnitude = abs(numerator)
    if magnitude >= det:
        rounded = 32
    else:
        rounded = min(((64 * magnitude) // det + 1) >> 1, 32)
    return -rounded if numerator > 0 else rounded


def solve(total_xx, total_yy, total_xy, total_xd, total_yd):
    """Return (ox, oy, singular) for the four-lane sums A, B, C, P, Q."""
    k = 0
    while (total_xx >> k) >= 1 << 15 or (total_yy >> k) >= 1 << 15:
        k += 1
    a = total_xx >> k
    b = total_yy >> k
    c = total_xy >> k
    p = clamp(total_xd >> k, -(1 << 17), (1 << 17) - 1)
    q = clamp(total_yd >> k, -(1 << 17), (1 << 17) - 1)
    det = a * b - c * c
    if 16 * det <= a * b:
        return 0, 0, True
    nx = b * p - c * q
    ny = a * q - c * p
    return quotient_offset(nx, det), quotient_offset(ny, det), False

# ----------------------------------------------------------------------------
# Bilinear shifter
# ----------------------------------------------------------------------------


def shift_frame(pixels, ox, oy):
    ix, ux = ox >> 4, ox & 15
    iy, uy = oy >> 4, oy & 15
    column0 = [clamp(x + ix, 0, TILE - 1) for x in range(TILE)]
    column1 = [clamp(x + ix + 1, 0, TILE - 1) for x in range(TILE)]
    w00 = (16 - ux) * (16 - uy)
    w10 = ux * (16 - uy)
    w01 = (16 - ux) * uy
    w11 = ux * uy
    shifted = []
    for y in range(TILE):
        row0 = TILE * clamp(y + iy, 0, TILE - 1)
        row1 = TILE * clamp(y + iy + 1, 0, TILE - 1)
        for x in range(TILE):
            x0 = column0[x]
            x1 = column1[x]
            shifted.append((w00 * pixels[row0 + x0] + w10 * pixels[row0 + x1]
                            + w01 * pixels[row1 + x0] + w11 * pixels[row1 + x1] + 128) >> 8)
    return shifted

# ----------------------------------------------------------------------------
# Matched filter
# ----------------------------------------------------------------------------

ISQRT_TABLE = [int(math.floor(65536.0 / math.sqrt(m) + 0.5)) for m in range(16, 64)]


def isqrt_scale(background):
    """Return (g, e) with g = round(65536 / sqrt(m)) and m = b / 2^e."""
    b = max(background, 1)
    e = 2 * ((b.bit_length() + 1) // 2) - 6
    m = b >> e if e >= 0 else b << -e
    return ISQRT_TABLE[m - 16], e


def filter_scores(sums, coef):
    scores = [0] * PIXELS
    for i in range(PIXELS):
        window = [sums[k] for k in WINDOW[i]]
        response = sum(c * s for c, s in zip(coef, window))
        gain, e = isqrt_scale(sum(window))
        scores[i] = clamp((response * gain) >> (12 + e // 2), -32768, 32767)
    return scores

# ----------------------------------------------------------------------------
# Peak detection
# ----------------------------------------------------------------------------


def reporting_column(lane, column):
    if 2 <= column <= 29:
        return True
    if column < 2:
        return lane == 0
    return lane == LANES - 1


def find_peaks(scores, threshold, lane):
    """Return peak pixel indices in raster order."""
    # The peak inequalities (above earlier neighbours, at least later ones)
    # keep the first pixel of a plateau in raster order, and the model
    # follows the inequalities.
    peaks = []
    for i in range(PIXELS):
        score = scores[i]
        if score <= threshold or not reporting_column(lane, i % TILE):
            continue
        if any(score <= scores[j] for j in EARLIER_NEIGHBOURS[i]):
            continue
        if any(score < scores[j] for j in LATER_NEIGHBOURS[i]):
            continue
        peaks.append(i)
    return peaks


def lane_fifo_peak(peaks, pop_interval=4, pop_latency=6):
    """Worst FIFO occupancy of one lane for a filter pass.

    A peak is pushed once the pixel two rows and two columns on has been
    filtered, and the top is taken to pop one word per pop_interval cycles.
    """
    pushes = sorted(TILE * min(i // TILE + 2, TILE - 1) + min(i % TILE + 2, TILE - 1) for i in peaks)
    waiting = []
    peak = 0
    last_pop = -pop_interval
    time = 0
    position = 0
    while position < len(pushes) or waiting:
        while position < len(pushes) and pushes[position] <= time:
            waiting.append(pushes[position])
            position += 1
            peak = max(peak, len(waiting))
        if waiting and time - last_pop >= pop_interval and time - waiting[0] >= pop_latency:
            waiting.pop(0)
            last_pop = time
        time += 1
    return peak

# ----------------------------------------------------------------------------
# Stream words
# ----------------------------------------------------------------------------


def candidate_word(stack, lane, column, row, score, total):
    return ((1 << 62) | ((stack & 0xFF) << 54) | (lane << 52) | ((STRIPE_STEP * lane + column) << 45)
            | (row << 40) | ((score & 0xFFFF) << 16) | (total & 0xFFFF))


def trailer_word(last, first, written, dropped, frames):
    return ((2 << 62) | ((last & 0xFF) << 54) | ((first & 0xFF) << 46)
            | (min(written, TRAILER_COUNT_MAX) << 36) | (min(dropped, TRAILER_COUNT_MAX) << 26)
            | ((frames & 0x1F) << 21))


def decode_word(word):
    kind = word >> 62
    if kind == 1:
        score = (word >> 16) & 0xFFFF
        return {"kind": "candidate", "stack": (word >> 54) & 0xFF, "lane": (word >> 52) & 3,
                "column": (word >> 45) & 0x7F, "row": (word >> 40) & 0x1F,
                "score": score - 0x10000 if score & 0x8000 else score, "sum": word & 0xFFFF}
    if kind == 2:
        return {"kind": "trailer", "last": (word >> 54) & 0xFF, "first": (word >> 46) & 0xFF,
                "written": (word >> 36) & 0x3FF, "dropped": (word >> 26) & 0x3FF,
                "frames": (word >> 21) & 0x1F}
    if word == LOST_STACK:
        return {"kind": "lost"}
    return {"kind": "free" if word == FREE_STACK else "unknown"}

# ----------------------------------------------------------------------------
# Candidate queue
# ----------------------------------------------------------------------------


class CandidateQueue:
    """512-entry queue with the reserved trailer entry and trailer merging."""

    def __init__(self):
        self.entries = []
        self.waiting = None
        self.dropped = 0

    def push_candidate(self, word):
        if self.waiting is None and len(self.entries) < QUEUE_DEPTH - 1:
            self.entries.append(word)
            return True
        self.dropped += 1
        return False

    def push_trailer(self, word):
        if self.waiting is not None:
            old = decode_word(self.waiting)
            new = decode_word(word)
            self.waiting = trailer_word(new["last"], old["first"], old["written"] + new["written"],
                                        old["dropped"] + new["dropped"], new["frames"])
        elif len(self.entries) < QUEUE_DEPTH:
            self.entries.append(word)
        else:
            self.waiting = word

    def pop(self):
        word = self.entries.pop(0)
        if self.waiting is not None and len(self.entries) < QUEUE_DEPTH:
            self.entries.append(self.waiting)
            self.waiting = None
        return word

# ----------------------------------------------------------------------------
# Stack processing
# ----------------------------------------------------------------------------


class StackResult:
    def __init__(self):
        self.peaks = [[] for _ in range(LANES)]
        self.shifts = []
        self.totals = []
        self.singular = 0


def process_stack(frames, coef, threshold, sum_buffers, grad_bits=GRAD_BITS):
    """frames[f][lane] holds corrected pixels. sum_buffers is updated in place."""
    result = StackResult()
    reference = frames[0]
    gradients = [reference_gradients(reference[lane], grad_bits) for lane in range(LANES)]

    for index, frame in enumerate(frames):
        lane_sums = [correlate(gradients[lane], reference[lane], frame[lane], grad_bits)
                     for lane in range(LANES)]
        totals = [sum(s[n] for s in lane_sums) for n in range(5)]
        ox, oy, singular = solve(*totals)
        if index == 0:
            ox, oy = 0, 0
        elif singular:
            result.singular += 1
        result.shifts.append((ox, oy, singular and index > 0))
        result.totals.append(totals)

        for lane in range(LANES):
            shifted = shift_frame(frame[lane], ox, oy)
            if index == 0:
                sum_buffers[lane] = shifted
            else:
                buffer = sum_buffers[lane]
                sum_buffers[lane] = [(s + o) & 0xFFFF for s, o in zip(buffer, shifted)]

    for lane in range(LANES):
        sums = sum_buffers[lane]
        scores = filter_scores(sums, coef)
        for i in find_peaks(scores, threshold, lane):
            result.peaks[lane].append((i % TILE, i // TILE, scores[i], sums[i]))
    return result


def decode_coef(coef0, coef1, coef2):
    packed = coef0 | (coef1 << 32) | (coef2 << 64)
    values = []
    for k in range(9):
        byte = (packed >> (8 * k)) & 0xFF
        values.append(byte - 256 if byte & 0x80 else byte)
    return values


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value

# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------


class ModelError(Exception):
    pass


class Stack:
    def __init__(self, ident, line, frames, threshold, coef):
        self.ident = ident
        self.start = line
        self.frames = frames
        self.threshold = threshold
        self.coef = coef
        self.pixels = 0
        self.raw = [[0] * PIXELS for _ in range(LANES)]
        self.corrected = []


class Engine:
    """Engine-level model driven by the testbench's stimulus and events."""

    def __init__(self, grad_bits=GRAD_BITS):
        self.grad_bits = grad_bits
        self.tables = [None] * LANES
        self.sum_buffers = [[0] * PIXELS for _ in range(LANES)]
        self.frame_log = []
        self.core_reset()

    # Reset and registers

    def core_reset(self):
        self.registers = dict(REGISTER_RESET)
        self.counters = {address: 0 for address in COUNTERS}
        self.singular_exact = True
        self.stack = None
        self.next_ident = 0
        self.expect_first = False

    def count(self, address, amount=1):
        self.counters[address] = min(self.counters[address] + amount, COUNT_MAX)

    def write(self, address, data):
        if address in REGISTER_MASK:
            self.registers[address] = data & REGISTER_MASK[address]
        elif address == FF_DATA_HI:
            self.table_write(data)
        elif address in self.counters:
            self.counters[address] = 0
            if address == SINGULAR:
                self.singular_exact = True

    def table_write(self, high):
        word = ((high & 0xFFFFFFFF) << 32) | self.registers[FF_DATA_LO]
        address = self.registers[FF_ADDR]
        index = address & 0xFF
        for lane in range(LANES):
            if (address >> (8 + lane)) & 1:
                if self.tables[lane] is None:
                    self.tables[lane] = [None] * PIXELS
                for j in range(4):
                    self.tables[lane][4 * index + j] = (word >> (16 * j)) & 0xFFFF
        self.registers[FF_ADDR] = (address & 0xF00) | ((index + 1) & 0xFF)

    def table_write_changes(self, high):
        word = ((high & 0xFFFFFFFF) << 32) | self.registers[FF_DATA_LO]
        address = self.registers[FF_ADDR]
        entries = [(word >> (16 * j)) & 0xFFFF for j in range(4)]
        for lane in range(LANES):
            if (address >> (8 + lane)) & 1:
                table = self.tables[lane]
                start = 4 * (address & 0xFF)
                if table is None or table[start:start + 4] != entries:
                    return True
        return False

    def read(self, address):
        if address in REGISTER_MASK:
            return self.registers[address]
        if address == SINGULAR and not self.singular_exact:
            raise ModelError("SINGULAR depends on a stack whose outcome is free")
        if address in self.counters:
            return self.counters[address]
        if address == STATUS:
            return (1 if self.stack is not None else 0) | 2
        if address in (QUEUE_LEVEL, FF_DATA_HI):
            return 0
        if LAST_REGISTER < address < 0x1000 and address % 4 == 0:
            return 0
        raise ModelError("read of address 0x%03X" % address)

    # Stream

    def pixel(self, line, first, data):
        if first and self.stack is not None and self.stack.pixels != 0:
            self.count(SYNC_ERRORS)

        if self.stack is None:
            if self.expect_first and not first:
                self.count(SYNC_ERRORS)
            self.expect_first = False
            if not first or not (self.registers[CTRL] & 1):
                return
            self.check_snapshot(line)
            self.stack = Stack(self.next_ident, line, self.registers[FRAMES] + 1,
                               signed16(self.registers[THRESHOLD]),
                               decode_coef(self.registers[COEF0], self.registers[COEF1],
                                           self.registers[COEF2]))
            self.next_ident = (self.next_ident + 1) & 0xFF

        stack = self.stack
        offset = stack.pixels % PIXELS
        for lane in range(LANES):
            value = (data >> (12 * lane)) & 0xFFF
            stack.raw[lane][offset] = value
            if value == 4095:
                self.count(SATURATED0 + 4 * lane)
        stack.pixels += 1

        if offset == PIXELS - 1:
            frame = []
            for lane in range(LANES):
                if self.tables[lane] is None or None in self.tables[lane]:
                    raise ModelError("lane %d flat-field table not loaded" % lane)
                corrected, _ = flat_field(stack.raw[lane], self.tables[lane])
                frame.append(corrected)
            stack.corrected.append(frame)
            if len(stack.corrected) == stack.frames:
                self.finish_stack(line)

    def finish_stack(self, line):
        stack = self.stack
        self.stack = None
        self.expect_first = True
        free = any(start <= line and end >= stack.start for start, end in self.table_windows.values())
        result = process_stack(stack.corrected, stack.coef, stack.threshold, self.sum_buffers,
                               self.grad_bits)
        for index, shift in enumerate(result.shifts):
            self.frame_log.append((stack.ident, index) + shift)
        self.count(SINGULAR, result.singular)
        if free:
            self.singular_exact = False
        self.count(STACKS)

        words = []
        for lane in range(LANES):
            for column, row, score, total in result.peaks[lane]:
                words.append(candidate_word(stack.ident, lane, column, row, score, total))
        words.append(trailer_word(stack.ident, stack.ident, len(words), 0, stack.frames))
        self.stacks.append({"ident": stack.ident, "start": stack.start, "end": line,
                            "free": free, "words": words, "peaks": result.peaks,
                            "shifts": result.shifts, "totals": result.totals})

    # Event timing

    def check_snapshot(self, line):
        for start, end in self.snapshot_windows.values():
            if start <= line <= end:
                raise ModelError("stack start at line %d meets a configuration write" % line)

    def plan_windows(self, events):
        """Bound each mid-stream access in time from the event order."""
        self.table_windows = {}
        self.snapshot_windows = {}
        busy = 0
        core_reset = None
        for index, (kind, line, address, data) in enumerate(events):
            if kind in (TIMED_RESET, OUTCOME_READ) and line != LINE_AFTER_DRAIN:
                raise ModelError("event of kind %d at line %d comes before the drain" % (kind, line))
            if kind == TIMED_RESET and (index + 1 >= len(events) or events[index + 1][0] != 1):
                raise ModelError("timed reset at event %d is not followed by a write" % index)
            if line == 0 or line == LINE_AFTER_DRAIN:
                if kind == REFUSED_READ:
                    raise ModelError("refused read at line %d lies outside a core reset" % line)
                continue
            if kind in (1, 2):
                end = max(line, busy) + APB_CYCLES_MAX
                busy = end
                if kind == 1 and address == FF_DATA_HI:
                    self.table_windows[index] = (line, end)
                if kind == 1 and address in SNAPSHOT_REGISTERS:
                    self.snapshot_windows[index] = (line, end + 100)
            elif kind in (3, 4, 5):
                # A reset ends the access in flight, with an error or aborted.
                if kind != 4:
                    core_reset = (line, line + (data & 0xFFFF), busy)
                busy = line + self.reset_cycles(kind, data)
            elif kind == REFUSED_READ:
                # The whole access, from its line or the end of the one
                # before, must lie inside one core reset.
                if core_reset is None:
                    raise ModelError("refused read at line %d lies outside a core reset" % line)
                start, end, before = core_reset
                finish = max(line, before) + APB_CYCLES_MAX
                if not start < line or finish > end:
                    raise ModelError("refused read at line %d may leave the core reset %d to %d"
                                     % (line, start, end))
                core_reset = (start, end, finish)

    @staticmethod
    def reset_cycles(kind, data):
        if kind == 3:
            return data
        if kind == 4:
            return PCLK_TO_CLK * data
        return max(data & 0xFFFF, PCLK_TO_CLK * (data >> 16))

    # Run

    def run(self, stimulus, events):
        """Return (expected words, read results, stack records)."""
        self.stacks = []
        self.plan_windows(events)
        reads = []
        position = 0
        reset_until = -1

        skip_write = False

        def apply(index, kind, line, address, data):
            nonlocal reset_until, skip_write
            if kind == 1:
                if line < reset_until or skip_write:
                    skip_write = False
                    return
                if address in SNAPSHOT_REGISTERS and self.registers[address] == data & REGISTER_MASK[address]:
                    self.snapshot_windows.pop(index, None)
                if address == FF_DATA_HI and not self.table_write_changes(data):
                    self.table_windows.pop(index, None)
                self.write(address, data)
            elif kind in (2, OUTCOME_READ):
                reads.append(self.read(address))
            elif kind == TIMED_RESET:
                self.core_reset()
                skip_write = True
            elif kind in (3, 5):
                # A core reset marked with address 1 may meet the output of
                # stacks that ended shortly before it, which are then lost.
                for record in self.stacks:
                    if 0 <= line - record["end"] < DRAIN_CYCLES:
                        if kind != 3 or address != 1:
                            raise ModelError("core reset at line %d within %d cycles of stack %d end"
                                             % (line, DRAIN_CYCLES, record["ident"]))
                        record["lost"] = True
                self.core_reset()
                reset_until = line + (data & 0xFFFF)

        for line, word in enumerate(stimulus):
            while position < len(events) and events[position][1] <= line:
                if events[position][0] == 0:
                    position = len(events)
                    break
                apply(position, *events[position])
                position += 1
            if line < reset_until:
                continue
            if (word >> 49) & 1:
                self.pixel(line, (word >> 48) & 1, word & ((1 << 48) - 1))

        for index in range(position, len(events)):
            kind, line = events[index][:2]
            if kind == 0:
                break
            if line != LINE_AFTER_DRAIN:
                raise ModelError("event at line %d lies beyond the stimulus" % line)
            apply(index, *events[index])

        expected = []
        for record in self.stacks:
            if record.get("lost"):
                expected.append(LOST_STACK)
            elif record["free"]:
                expected.append(FREE_STACK)
            else:
                expected.extend(record["words"])
        return expected, reads, self.stacks

# ----------------------------------------------------------------------------
# Inverse square root table for the RTL
# ----------------------------------------------------------------------------

# python3 model/dde_model.py --isqrt-table


def print_isqrt_table(stream=sys.stdout):
    stream.write("// python3 model/dde_model.py --isqrt-table\n")
    for m, gain in zip(range(16, 64), ISQRT_TABLE):
        stream.write("6'd%d: isqrt_gain = 15'd%d;\n" % (m, gain))


if __name__ == "__main__":
    if sys.argv[1:] == ["--isqrt-table"]:
        print_isqrt_table()
    else:
        sys.stderr.write("usage: python3 model/dde_model.py --isqrt-table\n")
        sys.exit(2)
