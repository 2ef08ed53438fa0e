# ============================================================================
# test_model.py : hand-worked checks of the reference model
# ============================================================================

import math
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dde_model as model

UNITY = 0x200 << 6


def smooth(x, y):
    return (1000.0 + 300.0 * math.sin(2.0 * math.pi * x / 23.0 + 0.3)
            + 250.0 * math.cos(2.0 * math.pi * y / 19.0 + 1.0)
            + 150.0 * math.sin(2.0 * math.pi * (x + y) / 29.0))


def render(dx, dy, lane=0):
    return [int(round(smooth(model.STRIPE_STEP * lane + x - dx, y - dy)))
            for y in range(model.TILE) for x in range(model.TILE)]


def register(dx, dy):
    totals = [0] * 5
    for lane in range(model.LANES):
        reference = render(0.0, 0.0, lane)
        frame = render(dx, dy, lane)
        gradients = model.reference_gradients(reference)
        for n, value in enumerate(model.correlate(gradients, reference, frame)):
            totals[n] += value
    return model.solve(*totals)


def flat_scores(peaks, base=0):
    scores = [base] * model.PIXELS
    for (x, y), value in peaks.items():
        scores[model.TILE * y + x] = value
    return scores


def table_events(entry=UNITY):
    word = sum(entry << (16 * j) for j in range(4))
    events = [(1, 0, model.FF_ADDR, 0xF00)]
    for _ in range(256):
        events.append((1, 0, model.FF_DATA_LO, word & 0xFFFFFFFF))
        events.append((1, 0, model.FF_DATA_HI, word >> 32))
    return events


def frame_words(level, first, spot=None):
    words = []
    for i in range(model.PIXELS):
        value = level + (600 if i == spot else 0)
        data = sum(value << (12 * lane) for lane in range(model.LANES))
        words.append((1 << 49) | data)
    if first:
        words[0] |= 1 << 48
    return words


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------


class Arithmetic(unittest.TestCase):

    def test_flat_field(self):
        entries = [(0x200 << 6) | 10, (0x200 << 6) | 10, (0x240 << 6) | 0, (0x1C0 << 6) | 63]
        raw = [1000, 5, 4095, 100] + [0] * (model.PIXELS - 4)
        corrected, saturated = model.flat_field(raw, entries + [UNITY] * (model.PIXELS - 4))
        self.assertEqual(corrected[:4], [990, 0, 4095, 32])
        self.assertEqual(saturated, 1)

    def test_near_singular(self):
        ox, oy, singular = model.solve(3000, 40000000, 340000, 5000, 0)
        self.assertTrue(singular)
        self.assertEqual((ox, oy), (0, 0))

    def test_known_subpixel_offset(self):
        for dx, dy in ((0.25, -0.5), (-0.6875, 0.375), (0.8125, 0.125)):
            ox, oy, singular = register(dx, dy)
            self.assertFalse(singular)
            self.assertLessEqual(abs(ox - 16 * dx), 1, (dx, dy, ox, oy))
            self.assertLessEqual(abs(oy - 16 * dy), 1, (dx, dy, ox, oy))

    def test_offset_clamp(self):
        self.assertEqual(model.quotient_offset(-5000, 100), 32)
        self.assertEqual(model.quotient_offset(5000, 100), -32)
        self.assertEqual(model.quotient_offset(-50, 100), 16)

    def test_isqrt_table(self):
        self.assertEqual(len(model.ISQRT_TABLE), 48)
        self.assertEqual(model.ISQRT_TABLE[0], 16384)
        self.assertEqual(model.ISQRT_TABLE[-1], 8257)
        self.assertEqual(model.isqrt_scale(1000), (8323, 4))
        self.assertEqual(model.isqrt_scale(1), (16384, -4))

    def test_integer_shift(self):
        pixels = list(range(model.PIXELS))
        shifted = model.shift_frame(pixels, 16, -32)
        self.assertEqual(shifted[model.TILE * 5 + 3], pixels[model.TILE * 3 + 4])
        self.assertEqual(shifted[model.TILE * 0 + 31], pixels[31])


# ----------------------------------------------------------------------------
# Accumulation and peaks
# ----------------------------------------------------------------------------


class Peaks(unittest.TestCase):

    def test_frame0_overwrites_sum(self):
        bright = [[[3000] * model.PIXELS for _ in range(model.LANES)] for _ in range(2)]
        dim = [[[100 + (i % 7) for i in range(model.PIXELS)] for _ in range(model.LANES)]
               for _ in range(2)]
        coef = [-1, -1, -1, -1, 8, -1, -1, -1, -1]
        shared = [[0] * model.PIXELS for _ in range(model.LANES)]
        model.process_stack(bright, coef, 0, shared)
        after_bright = model.process_stack(dim, coef, 0, shared)
        fresh = [[0xFFFF] * model.PIXELS for _ in range(model.LANES)]
        alone = model.process_stack(dim, coef, 0, fresh)
        self.assertEqual(shared, fresh)
        self.assertEqual(after_bright.peaks, alone.peaks)
        self.assertEqual(shared[0][0], 200)

    def test_plateau_reports_one_pixel(self):
        scores = flat_scores({(10, 10): 500, (11, 10): 500, (20, 5): 400, (20, 6): 400})
        peaks = model.find_peaks(scores, 100, 1)
        self.assertEqual(peaks, [model.TILE * 5 + 20, model.TILE * 10 + 10])

    def test_threshold_is_strict(self):
        scores = flat_scores({(10, 10): 100, (20, 20): 101})
        self.assertEqual(model.find_peaks(scores, 100, 1), [model.TILE * 20 + 20])

    def test_reporting_columns(self):
        columns = (0, 1, 2, 29, 30, 31)
        scores = flat_scores({(x, 4 * n + 2): 300 for n, x in enumerate(columns)})
        expected = {0: [0, 1, 2, 29], 1: [2, 29], 2: [2, 29], 3: [2, 29, 30, 31]}
        for lane in range(model.LANES):
            found = [i % model.TILE for i in model.find_peaks(scores, 0, lane)]
            self.assertEqual(found, expected[lane], lane)
        word = model.candidate_word(7, 3, 31, 14, -5, 1234)
        self.assertEqual(model.decode_word(word)["column"], 115)
        self.assertEqual(model.decode_word(word)["score"], -5)


# ----------------------------------------------------------------------------
# Queue and engine
# ----------------------------------------------------------------------------


class Engine(unittest.TestCase):

    def test_trailer_merging(self):
        queue = model.CandidateQueue()
        for n in range(model.QUEUE_DEPTH - 1):
            self.assertTrue(queue.push_candidate(n))
        self.assertFalse(queue.push_candidate(9999))
        queue.push_trailer(model.trailer_word(0, 0, 511, 1, 16))
        for _ in range(5):
            queue.push_candidate(1)
        queue.push_trailer(model.trailer_word(1, 1, 3, 5, 16))
        queue.push_candidate(1)
        queue.push_trailer(model.trailer_word(2, 2, 2, 1, 3))
        self.assertEqual(len(queue.entries), model.QUEUE_DEPTH)
        self.assertEqual(queue.dropped, 7)

        for _ in range(model.QUEUE_DEPTH - 1):
            queue.pop()
        self.assertEqual(model.decode_word(queue.pop())["last"], 0)
        merged = model.decode_word(queue.pop())
        self.assertEqual((merged["first"], merged["last"], merged["written"], merged["dropped"],
                          merged["frames"]), (1, 2, 5, 6, 3))
        self.assertEqual(queue.entries, [])

    def test_table_write_mask_and_wrap(self):
        engine = model.Engine()
        engine.write(model.FF_ADDR, 0x2FE)
        for n in range(3):
            engine.write(model.FF_DATA_LO, 0x11110000 + n)
            engine.write(model.FF_DATA_HI, 0x22220000 + n)
        self.assertEqual(engine.read(model.FF_ADDR), 0x201)
        self.assertIsNone(engine.tables[0])
        self.assertEqual(engine.tables[1][4 * 255:4 * 256], [0x0001, 0x1111, 0x0001, 0x2222])
        self.assertEqual(engine.tables[1][0:2], [0x0002, 0x1111])

    def test_stream_rules_and_reset(self):
        events = table_events() + [
            (1, 0, model.FRAMES, 0),
            (1, 0, model.THRESHOLD, 100),
            (1, 0, model.COEF0, 0xFFFFFFFF),
            (1, 0, model.COEF1, 0xFFFFFF08),
            (1, 0, model.COEF2, 0xFF),
            (1, 0, model.CTRL, 1),
        ]
        stimulus = frame_words(500, True, 300)
        stimulus += frame_words(500, False, 301)
        stimulus += frame_words(500, True, 302)
        stimulus[-200] |= 1 << 48
        reset_line = len(stimulus) + 3000
        stimulus += [0] * 4500 + frame_words(500, False)
        stimulus += frame_words(500, True, 303)
        events += [(2, reset_line - 1, model.SYNC_ERRORS, 0),
                   (2, reset_line - 1, model.STACKS, 0),
                   (3, reset_line, 0, 8),
                   (1, reset_line + 8, model.FRAMES, 0),
                   (1, reset_line + 8, model.THRESHOLD, 100),
                   (1, reset_line + 8, model.COEF0, 0xFFFFFFFF),
                   (1, reset_line + 8, model.COEF1, 0xFFFFFF08),
                   (1, reset_line + 8, model.COEF2, 0xFF),
                   (1, reset_line + 8, model.CTRL, 1),
                   (2, model.LINE_AFTER_DRAIN, model.STACKS, 0),
                   (0, 0, 0, 0)]
        expected, reads, _ = model.Engine().run(stimulus, events)
        self.assertEqual(reads, [2, 2, 1])
        trailers = [model.decode_word(w) for w in expected if w >> 62 == 2]
        self.assertEqual([(t["first"], t["written"]) for t in trailers], [(0, 4), (1, 4), (0, 4)])
        rows = [model.decode_word(w)["row"] for w in expected if w >> 62 == 1]
        self.assertEqual(rows, [9, 9, 9, 9, 9, 9, 9, 9, 9, 9, 9, 9])

    def test_refused_read_window(self):
        idle = [0] * 2000
        reset = (3, 500, 0, 300)
        end = (0, 0, 0, 0)
        _, reads, _ = model.Engine().run(idle, [reset, (model.REFUSED_READ, 520, model.FRAMES, 0), end])
        self.assertEqual(reads, [])
        for events in ([reset, (model.REFUSED_READ, 700, model.FRAMES, 0), end],
                       [reset, (model.REFUSED_READ, 500, model.FRAMES, 0), end],
                       [(2, 450, model.CTRL, 0), reset, (model.REFUSED_READ, 510, model.FRAMES, 0), end],
                       [(4, 500, 0, 40), (model.REFUSED_READ, 520, model.FRAMES, 0), end],
                       [reset, (model.REFUSED_READ, model.LINE_AFTER_DRAIN, model.FRAMES, 0), end]):
            with self.assertRaises(model.ModelError):
                model.Engine().run(idle, events)

    def test_unmapped_read(self):
        engine = model.Engine()
        self.assertEqual(engine.read(model.LAST_REGISTER + 4), 0)
        self.assertEqual(engine.read(0xFFC), 0)
        with self.assertRaises(model.ModelError):
            engine.read(0x041)


if __name__ == "__main__":
    unittest.main()
