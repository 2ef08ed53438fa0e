--- a/model/dde_model.py
+++ b/model/dde_model.py
@@ -28,9 +28,12 @@
 
 # Event timing bounds, in core cycles. An APB access is taken to finish
 # within APB_CYCLES_MAX of its start, and a stack's words to have left the
-# engine DRAIN_CYCLES after its last pixel with cand_ready high.
+# engine DRAIN_CYCLES after its last pixel with cand_ready high. A frame is
+# in flight until FRAME_FLIGHT cycles after its last pixel, by when that
+# pixel has read its table entry.
 APB_CYCLES_MAX = 200
 DRAIN_CYCLES = 3000
+FRAME_FLIGHT = 16
 PCLK_TO_CLK = 8
 
 # Event kind of an APB read made inside a core reset, which must end with
@@ -148,6 +151,11 @@
     return corrected, saturated
 
 
+def replace_saturated(frame, saturated, reference):
+    """Pixels of a later frame with a raw value of 4095 take the reference pixel."""
+    return [r if s else f for f, s, r in zip(frame, saturated, reference)]
+
+
 def table_entries(words):
     """Expand 256 table words into 1,024 per-pixel {gain, offset} entries."""
     return [(words[i >> 2] >> (16 * (i & 3))) & 0xFFFF for i in range(PIXELS)]
@@ -389,8 +397,15 @@
         self.singular = 0
 
 
-def process_stack(frames, coef, threshold, sum_buffers, grad_bits=GRAD_BITS):
-    """frames[f][lane] holds corrected pixels. sum_buffers is updated in place."""
+def process_stack(frames, coef, threshold, sum_buffers, grad_bits=GRAD_BITS, saturated=None,
+                  sources=None):
+    """frames[f][lane] holds corrected pixels. sum_buffers is updated in place.
+
+    saturated[f][lane] flags the raw values of 4095. Flagged pixels of
+    frames 1 and later are replaced by the reference before shifting, and
+    the correlator still takes the corrected pixels. sources[f], where
+    given, takes the place of the reference for frame f.
+    """
     result = StackResult()
     reference = frames[0]
     gradients = [reference_gradients(reference[lane], grad_bits) for lane in range(LANES)]
@@ -408,7 +423,11 @@
         result.totals.append(totals)
 
         for lane in range(LANES):
-            shifted = shift_frame(frame[lane], ox, oy)
+            pixels = frame[lane]
+            if saturated is not None and index > 0:
+                source = reference if sources is None or sources[index] is None else sources[index]
+                pixels = replace_saturated(pixels, saturated[index][lane], source[lane])
+            shifted = shift_frame(pixels, ox, oy)
             if index == 0:
                 sum_buffers[lane] = shifted
             else:
@@ -455,13 +474,17 @@
         self.pixels = 0
         self.raw = [[0] * PIXELS for _ in range(LANES)]
         self.corrected = []
+        self.saturated = []
+        self.frame_lines = []
+        self.frame_start = line
 
 
 class Engine:
     """Engine-level model driven by the testbench's stimulus and events."""
 
-    def __init__(self, grad_bits=GRAD_BITS):
+    def __init__(self, grad_bits=GRAD_BITS, replacement=True):
         self.grad_bits = grad_bits
+        self.replacement = replacement
         self.tables = [None] * LANES
         self.sum_buffers = [[0] * PIXELS for _ in range(LANES)]
         self.frame_log = []
@@ -550,6 +573,8 @@
 
         stack = self.stack
         offset = stack.pixels % PIXELS
+        if offset == 0:
+            stack.frame_start = line
         for lane in range(LANES):
             value = (data >> (12 * lane)) & 0xFFF
             stack.raw[lane][offset] = value
@@ -565,6 +590,8 @@
                 corrected, _ = flat_field(stack.raw[lane], self.tables[lane])
                 frame.append(corrected)
             stack.corrected.append(frame)
+            stack.saturated.append([[value == 4095 for value in stack.raw[lane]] for lane in range(LANES)])
+            stack.frame_lines.append((stack.frame_start, line))
             if len(stack.corrected) == stack.frames:
                 self.finish_stack(line)
 
@@ -572,9 +599,12 @@
         stack = self.stack
         self.stack = None
         self.expect_first = True
-        free = any(start <= line and end >= stack.start for start, end in self.table_windows.values())
+        # A table write leaves free only the frames in flight while it
+        # lasts (interface, section 6). Between two frames it is exact.
+        free = any(start <= last + FRAME_FLIGHT and end >= first
+                   for first, last in stack.frame_lines for start, end in self.table_windows.values())
         result = process_stack(stack.corrected, stack.coef, stack.threshold, self.sum_buffers,
-                               self.grad_bits)
+                               self.grad_bits, stack.saturated if self.replacement else None)
         for index, shift in enumerate(result.shifts):
             self.frame_log.append((stack.ident, index) + shift)
         self.count(SINGULAR, result.singular)
@@ -589,7 +619,10 @@
         words.append(trailer_word(stack.ident, stack.ident, len(words), 0, stack.frames))
         self.stacks.append({"ident": stack.ident, "start": stack.start, "end": line,
                             "free": free, "words": words, "peaks": result.peaks,
-                            "shifts": result.shifts, "totals": result.totals})
+                            "shifts": result.shifts, "totals": result.totals,
+                            "frame_lines": stack.frame_lines, "corrected": stack.corrected,
+                            "saturated": stack.saturated, "coef": stack.coef,
+                            "threshold": stack.threshold})
 
     # Event timing
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -3,6 +3,7 @@
 # gen_cases.py : testbench case files from the reference model
 # ============================================================================
 
+import collections
 import math
 import os
 import random
@@ -204,8 +205,10 @@
             self.stimulus.append(word)
 
     def stack(self, scene, frames, drift=1.5, noise=4.0, first=True, gap=0.0, stray_first=None,
-              shifts=None):
+              shifts=None, saturate=None, pause=None):
         for index in range(frames):
+            if pause is not None and pause[0] == index:
+                self.idle(pause[1])
             if shifts is not None:
                 dx, dy = shifts[index]
             elif index == 0:
@@ -214,7 +217,10 @@
                 dx = self.rng.uniform(-drift, drift)
                 dy = self.rng.uniform(-drift, drift)
             stray = stray_first[1] if stray_first and stray_first[0] == index else None
-            self.frame(scene.render(dx, dy, noise), first and index == 0, gap, stray)
+            image = scene.render(dx, dy, noise)
+            if saturate is not None:
+                saturate(index, image)
+            self.frame(image, first and index == 0, gap, stray)
 
     # Model and files
 
@@ -252,11 +258,24 @@
         with open(os.path.join(folder, "expect.hex"), "w") as stream:
             stream.write("".join("%016X\n" % word for word in self.expected))
 
+    def require_replacement(self):
+        """Reject a case whose words would be the same without the replacement."""
+        events = [tuple(e) for e in self.events if e[0] != 2]
+        self.frozen, _, self.frozen_records = model.Engine(replacement=False).run(self.stimulus, events)
+        kept = collections.Counter(self.frozen) & collections.Counter(self.expected)
+        self.replaced = len(self.expected) - sum(kept.values())
+        if self.replaced == 0:
+            raise model.ModelError("%s: no word depends on the replacement" % self.name)
+        return self
+
     def summary(self):
         candidates = sum(1 for word in self.expected if word >> 62 == 1)
         free = sum(1 for word in self.expected if word == model.FREE_STACK)
-        return "%-15s %7d lines %4d events %3d stacks %4d candidates %d free" % (
+        text = "%-21s %7d lines %4d events %3d stacks %4d candidates %d free" % (
             self.name, self.line, len(self.events), len(self.records), candidates, free)
+        if hasattr(self, "replaced"):
+            text += ", %d words changed by the replacement" % self.replaced
+        return text
 
 # ----------------------------------------------------------------------------
 # Cases
@@ -354,7 +373,7 @@
     case.finish(STANDARD_READS + SATURATED)
     if min(case.engine.counters[address] for address in SATURATED) == 0:
         raise model.ModelError("saturated: a lane saw no saturated pixel")
-    return case
+    return case.require_replacement()
 
 
 def case_queue_full():
@@ -597,10 +616,259 @@
         raise model.ModelError("boundaries: SYNC_ERRORS %d" % case.engine.counters[model.SYNC_ERRORS])
     return case
 
+# ----------------------------------------------------------------------------
+# Saturated pixels replaced by the reference
+# ----------------------------------------------------------------------------
+
+
+def saturate_spots(rng, image, count, columns=(0, WIDTH - 1), rows=(0, model.TILE - 1)):
+    """Blobs of one to four pixels at 4095."""
+    for _ in range(count):
+        x = rng.randint(*columns)
+        y = rng.randint(*rows)
+        width = rng.randint(1, 2)
+        height = rng.randint(1, 2)
+        for yy in range(y, min(y + height, model.TILE)):
+            for xx in range(x, min(x + width, WIDTH)):
+                image[yy][xx] = 4095
+
+
+def saturate_defects(scene, image):
+    """The brightest pixel near each defect, as if the defect's core saturated."""
+    for cx, cy, _, _ in scene.defects:
+        window = [(image[y][x], x, y) for y in range(max(0, int(cy) - 3), min(model.TILE, int(cy) + 4))
+                  for x in range(max(0, int(cx) - 3), min(WIDTH, int(cx) + 4))]
+        _, x, y = max(window)
+        image[y][x] = 4095
+
+
+def stack_peaks(record, saturated, sources=None):
+    """Peaks of a recorded stack, computed again with other replacement inputs."""
+    sums = [[0] * model.PIXELS for _ in range(model.LANES)]
+    return model.process_stack(record["corrected"], record["coef"], record["threshold"], sums,
+                               saturated=saturated, sources=sources).peaks
+
+
+def case_replace_stack_end():
+    case = Case("replace_stack_end", 113,
+                "saturated last frame, next stack at once with other content, y offset -16 to -1, both slot phases")
+    case.start(random_table(case.rng), 16)
+    bright = dict(defects=8, defect_amplitude=(400.0, 600.0))
+    scenes = [Scene(case.rng, base=700, **bright), Scene(case.rng, base=1500, **bright),
+              Scene(case.rng, base=1000, **bright)]
+
+    # The last frame moves up by part of a pixel, so that its y offset is
+    # -16 to -1 and the shift pass would read every source row just after
+    # the next stack's frame 0 has rewritten it in u_ref.
+    # One idle cycle inside the second stack puts its boundary in the other
+    # phase of the lane's slot toggle.
+    for scene, dy, pause in zip(scenes[:2], (-0.6, -0.35), (None, (8, 1))):
+        shifts = [(0.0, 0.0)] + [(case.rng.uniform(-1.5, 1.5), case.rng.uniform(-1.5, 1.5)) for _ in range(14)]
+        shifts.append((case.rng.uniform(-0.5, 0.5), dy))
+
+        def saturate(index, image, scene=scene):
+            if index == 15:
+                saturate_defects(scene, image)
+                saturate_spots(case.rng, image, 12)
+                saturate_spots(case.rng, image, 6, rows=(0, 1))
+                saturate_spots(case.rng, image, 6, rows=(30, 31))
+            elif index % 5 == 2:
+                saturate_spots(case.rng, image, 3)
+
+        case.stack(scene, 16, shifts=shifts, saturate=saturate, pause=pause)
+        if scene is scenes[0]:
+            case.write(model.FRAMES, 1, case.line + 2000)
+    case.stack(scenes[2], 2, saturate=lambda index, image: saturate_spots(case.rng, image, 4))
+    case.finish(STANDARD_READS + SATURATED)
+
+    for record in case.records[:2]:
+        oy = record["shifts"][15][1]
+        if not -16 <= oy <= -1:
+            raise model.ModelError("replace_stack_end: stack %d ends with y offset %d" % (record["ident"], oy))
+    case.require_replacement()
+
+    # Each boundary must tell the replacement from the build without it and
+    # from a last frame that takes the next stack's reference, as a read of
+    # u_ref at shift time would.
+    for record, following, frozen in zip(case.records, case.records[1:3], case.frozen_records):
+        if following["start"] != record["end"] + 1:
+            raise model.ModelError("replace_stack_end: stack %d does not follow at once" % following["ident"])
+        if frozen["peaks"] == record["peaks"]:
+            raise model.ModelError("replace_stack_end: stack %d has no word that the replacement changes"
+                                   % record["ident"])
+        sources = [None] * 15 + [following["corrected"][0]]
+        if stack_peaks(record, record["saturated"], sources) == record["peaks"]:
+            raise model.ModelError("replace_stack_end: stack %d gives the same words with the next reference"
+                                   % record["ident"])
+    if (case.records[1]["end"] - case.records[0]["end"]) % 2 == 0:
+        raise model.ModelError("replace_stack_end: both boundaries lie in one slot phase")
+    return case
+
+
+def case_replace_reference():
+    case = Case("replace_reference", 114, "saturated pixels in every frame, saturated reference pixels")
+    case.start(random_table(case.rng), 8)
+    for blob in (1, 3, 2):
+        scene = Scene(case.rng, defects=6, defect_amplitude=(300.0, 500.0))
+        places = []
+
+        # Frame 0 saturates at the places, and each later frame at fewer of
+        # them, at the defects' cores and at spots of its own.
+        def saturate(index, image, scene=scene, places=places, blob=blob):
+            if index == 0:
+                for _ in range(10):
+                    x = case.rng.randrange(WIDTH - blob)
+                    y = case.rng.randrange(model.TILE - blob)
+                    places.extend((x + i, y + j) for i in range(blob) for j in range(blob))
+            else:
+                saturate_spots(case.rng, image, 4)
+            if index % 2 == 0:
+                saturate_defects(scene, image)
+            for x, y in places[:len(places) - 2 * index]:
+                image[y][x] = 4095
+
+        case.stack(scene, 8, saturate=saturate)
+    case.finish(STANDARD_READS + SATURATED)
+    return case.require_replacement()
+
+
+def case_replace_overlap():
+    case = Case("replace_overlap", 115, "saturated pixels in the shared columns of two lanes")
+    case.start(random_table(case.rng), 4)
+    shared = [(model.STRIPE_STEP * lane, model.STRIPE_STEP * lane + 3) for lane in range(1, model.LANES)]
+    for _ in range(2):
+        scene = Scene(case.rng, defects=0)
+        for low, high in shared:
+            for _ in range(2):
+                scene.add_defect(case.rng.uniform(low - 0.5, high + 0.5), case.rng.uniform(3.0, 28.0),
+                                 case.rng.uniform(300.0, 450.0))
+
+        def saturate(index, image, scene=scene):
+            for columns in shared + [(0, 1), (WIDTH - 2, WIDTH - 1)]:
+                saturate_spots(case.rng, image, 2, columns=columns)
+            if index > 0:
+                saturate_defects(scene, image)
+
+        case.stack(scene, 4, drift=0.8, saturate=saturate)
+    case.finish(STANDARD_READS + SATURATED)
+    case.require_replacement()
+
+    columns = [(word >> 45) & 0x7F for word in case.expected if word >> 62 == 1 and word not in case.frozen]
+    if not any(low <= column <= high for column in columns for low, high in shared):
+        raise model.ModelError("replace_overlap: no changed candidate in a shared column, %s" % columns)
+    return case
+
+
+def case_replace_reset():
+    case = Case("replace_reset", 117, "rst_n in mid-stack, then stacks with saturated frame 0 and later frames")
+    case.start(random_table(case.rng), 4)
+    case.write(model.FRAMES, 15, 1500)
+    spots = lambda index, image: saturate_spots(case.rng, image, 8)
+    case.stack(Scene(case.rng, base=900), 4, saturate=spots)
+
+    # The stack that the reset cuts short leaves its frame 0 in u_ref. The
+    # next stack has another level, so that a stale reference would show.
+    reset_line = case.line + 5 * model.PIXELS + 300
+    case.core_reset(8, reset_line)
+    case.configure(4, line=reset_line + 8)
+    case.stack(Scene(case.rng, base=1600), 16, saturate=spots)
+    for _ in range(2):
+        case.stack(Scene(case.rng, base=700, defects=6), 4, saturate=spots)
+    case.finish(STANDARD_READS + SATURATED + [model.CTRL, model.FRAMES])
+
+    idents = [model.decode_word(word)["last"] for word in case.expected if word >> 62 == 2]
+    if idents != [0, 0, 1]:
+        raise model.ModelError("replace_reset: stack identifiers %s" % idents)
+    return case.require_replacement()
+
+
+def case_replace_stack_lengths():
+    case = Case("replace_stack_lengths", 118, "stacks of 1 and 16 frames with saturated pixels, back to back")
+    case.start(random_table(case.rng), 1)
+    spots = lambda index, image: saturate_spots(case.rng, image, 5)
+    lengths = [1] * 6 + [16] + [1] * 4 + [16]
+    for index, frames in enumerate(lengths):
+        following = lengths[index + 1] if index + 1 < len(lengths) else frames
+        if following != frames:
+            case.write(model.FRAMES, following - 1, case.line + frames * model.PIXELS // 2)
+        case.stack(Scene(case.rng, base=case.rng.choice((700, 1100, 1500)), defects=5), frames, saturate=spots)
+    case.finish(STANDARD_READS + SATURATED)
+    case.require_replacement()
+
+    frames = [model.decode_word(word)["frames"] for word in case.expected if word >> 62 == 2]
+    if frames != lengths:
+        raise model.ModelError("replace_stack_lengths: frames %s" % frames)
+    for record, frozen in zip(case.records, case.frozen_records):
+        if (record["words"] == frozen["words"]) != (len(record["shifts"]) == 1):
+            raise model.ModelError("replace_stack_lengths: stack %d of %d frames, words %s the frozen ones"
+                                   % (record["ident"], len(record["shifts"]),
+                                      "equal" if record["words"] == frozen["words"] else "differ from"))
+    return case
+
+
+def case_replace_workload():
+    case = Case("replace_workload", 119, "sustained 16-frame stacks with saturated pixels, FIGURE cycles_per_tile")
+    case.start(random_table(case.rng), 16)
+    for _ in range(4):
+        scene = Scene(case.rng, defect_amplitude=(300.0, 500.0))
+
+        def saturate(index, image, scene=scene):
+            if case.rng.random() < 0.3:
+                saturate_defects(scene, image)
+            saturate_spots(case.rng, image, case.rng.randint(0, 3))
+
+        case.stack(scene, 16, saturate=saturate)
+    case.finish(STANDARD_READS + SATURATED)
+    return case.require_replacement()
+
+
+def case_replace_table():
+    case = Case("replace_table", 120, "table word rewritten between frame 0 and frame 1 at pixels saturated in both")
+    table = random_table(case.rng)
+    case.start(table, 2)
+
+    # Word 8 * 12 + 3 holds local columns 12 to 15 of row 12. The first
+    # stack halves its gain while the taps are idle between its frames, and
+    # the second restores it at the same point.
+    row, column = 12, 13
+    word = 8 * row + column // 4
+    halved = sum(((0x100 << 6) << (16 * j)) for j in range(4))
+    for new in (halved, table[word]):
+        scene = Scene(case.rng, defects=3)
+        for lane in range(model.LANES):
+            scene.add_defect(model.STRIPE_STEP * lane + column + 0.5, row, 500.0)
+        for index in range(2):
+            dx, dy = (0.0, 0.0) if index == 0 else (case.rng.uniform(-0.5, 0.5), case.rng.uniform(-0.5, 0.5))
+            image = scene.render(dx, dy, 4.0)
+            for lane in range(model.LANES):
+                image[row][model.STRIPE_STEP * lane + column] = 4095
+                image[row][model.STRIPE_STEP * lane + column + 1] = 4095
+            case.frame(image, index == 0)
+            if index == 0:
+                case.load_table([new], 0xF, word, case.line + 100)
+                case.idle(1000)
+    case.finish(STANDARD_READS + SATURATED)
+    case.require_replacement()
+
+    # The stacks must be exact, and substituting a saturated reference
+    # pixel must change their words.
+    for record in case.records:
+        if record["free"]:
+            raise model.ModelError("replace_table: stack %d is free" % record["ident"])
+        reference = record["saturated"][0]
+        flags = [reference] + [[[s and not r for s, r in zip(frame[lane], reference[lane])]
+                                for lane in range(model.LANES)] for frame in record["saturated"][1:]]
+        if stack_peaks(record, flags) == record["peaks"]:
+            raise model.ModelError("replace_table: stack %d gives the same words without substituting "
+                                   "saturated reference pixels" % record["ident"])
+    return case
+
 
 BUILDERS = [case_workload, case_stack1, case_stack15, case_clamp_singular, case_saturated,
             case_queue_full, case_ff_load, case_rst_core, case_rst_apb, case_rst_both,
-            case_config_change, case_boundaries]
+            case_config_change, case_boundaries, case_replace_stack_end, case_replace_reference,
+            case_replace_overlap, case_replace_reset, case_replace_stack_lengths,
+            case_replace_workload, case_replace_table]
 
 
 def main(arguments):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -52,10 +52,10 @@
     return events
 
 
-def frame_words(level, first, spot=None):
+def frame_words(level, first, spot=None, saturated=()):
     words = []
     for i in range(model.PIXELS):
-        value = level + (600 if i == spot else 0)
+        value = 4095 if i in saturated else level + (600 if i == spot else 0)
         data = sum(value << (12 * lane) for lane in range(model.LANES))
         words.append((1 << 49) | data)
     if first:
@@ -238,6 +238,113 @@
             with self.assertRaises(model.ModelError):
                 model.Engine().run(idle, events)
 
+    def test_later_frames_replace_saturated(self):
+        events = table_events() + [
+            (1, 0, model.FRAMES, 1),
+            (1, 0, model.THRESHOLD, 100),
+            (1, 0, model.COEF0, 0xFFFFFFFF),
+            (1, 0, model.COEF1, 0xFFFFFF08),
+            (1, 0, model.COEF2, 0xFF),
+            (1, 0, model.CTRL, 1),
+        ]
+        spot = model.TILE * 9 + 12
+        stimulus = frame_words(500, True, spot, saturated=(model.TILE * 21 + 28,))
+        stimulus += frame_words(500, False, saturated=(spot, model.TILE * 1 + 8))
+        stimulus += frame_words(900, True)
+        stimulus += frame_words(900, False)
+        stimulus += [0] * 100
+        events += [(2, model.LINE_AFTER_DRAIN, model.SATURATED0 + 4 * lane, 0) for lane in range(model.LANES)]
+        events += [(0, 0, 0, 0)]
+
+        def lane0(words):
+            found = [model.decode_word(w) for w in words if w >> 62 == 1]
+            return [(c["column"], c["row"], c["sum"]) for c in found if c["lane"] == 0]
+
+        # Frame 1 takes 1100 at the spot and 500 at (8, 1) from the
+        # reference, whose own 4095 at (28, 21) stays. The next stack
+        # follows at once, and its reference is not taken.
+        expected, reads, records = model.Engine().run(stimulus, events)
+        self.assertEqual(lane0(expected), [(12, 9, 2200), (28, 21, 4595)])
+        self.assertEqual(reads, [3, 3, 3, 3])
+
+        frozen, frozen_reads, frozen_records = model.Engine(replacement=False).run(stimulus, events)
+        self.assertEqual(lane0(frozen), [(8, 1, 4595), (12, 9, 5195), (28, 21, 4595)])
+        self.assertEqual(frozen_reads, reads)
+        self.assertEqual([r["shifts"] for r in frozen_records], [r["shifts"] for r in records])
+        self.assertEqual([r["totals"] for r in frozen_records], [r["totals"] for r in records])
+
+    def test_saturated_reference_and_single_frame(self):
+        pixel = model.TILE * 10 + 5
+        reference = [100] * model.PIXELS
+        reference[pixel] = 4000
+        later = [100] * model.PIXELS
+        later[pixel] = 3000
+        flags = [i == pixel for i in range(model.PIXELS)]
+        self.assertEqual(model.replace_saturated(later, flags, reference)[pixel - 1:pixel + 2], [100, 4000, 100])
+
+        # The pixel's own gradients are zero, so D moves no offset. Frame 2
+        # takes frame 0's pixel, not frame 1's.
+        frames = [[reference] * model.LANES, [later] * model.LANES, [later] * model.LANES]
+        saturated = [[flags] * model.LANES] * 3
+        sums = [[0] * model.PIXELS for _ in range(model.LANES)]
+        result = model.process_stack(frames, [0] * 9, 0, sums, saturated=saturated)
+        self.assertEqual([shift[:2] for shift in result.shifts], [(0, 0), (0, 0), (0, 0)])
+        self.assertEqual(sums[3][pixel - 1:pixel + 2], [300, 12000, 300])
+
+        single = [[0] * model.PIXELS for _ in range(model.LANES)]
+        model.process_stack(frames[1:2], [0] * 9, 0, single, saturated=saturated[1:2])
+        self.assertEqual(single[0][pixel], 3000)
+
+    def test_table_write_between_frames(self):
+        spot = model.TILE * 9 + 12
+        halved = sum((0x100 << 6) << (16 * j) for j in range(4))
+        config = table_events() + [
+            (1, 0, model.FRAMES, 1),
+            (1, 0, model.THRESHOLD, 100),
+            (1, 0, model.COEF0, 0xFFFFFFFF),
+            (1, 0, model.COEF1, 0xFFFFFF08),
+            (1, 0, model.COEF2, 0xFF),
+            (1, 0, model.CTRL, 1),
+        ]
+        stimulus = frame_words(500, True, saturated=(spot,)) + [0] * 1000
+        stimulus += frame_words(500, False, saturated=(spot,)) + [0] * 100
+
+        def run(line, replacement=True):
+            rewrite = [(1, line, model.FF_ADDR, 0xF00 | spot // 4),
+                       (1, line, model.FF_DATA_LO, halved & 0xFFFFFFFF),
+                       (1, line, model.FF_DATA_HI, halved >> 32)]
+            expected, _, records = model.Engine(replacement=replacement).run(stimulus, config + rewrite + [(0, 0, 0, 0)])
+            found = [model.decode_word(w) for w in expected if w >> 62 == 1]
+            return expected, records, [(c["column"], c["row"], c["sum"]) for c in found if c["lane"] == 0]
+
+        # Frame 0 took the old entry (R = 4095) and frame 1 the halved one
+        # (F = 2048). Frame 1 registers at ox = -1, so the spot's sum adds
+        # 15/16 of P and 1/16 of its left neighbour (500): 4095 + 3870 with
+        # the substitution, 4095 + 1951 without it.
+        expected, records, peaks = run(model.PIXELS + 100)
+        self.assertEqual(records[0]["frame_lines"], [(0, model.PIXELS - 1), (model.PIXELS + 1000, 2 * model.PIXELS + 999)])
+        self.assertFalse(records[0]["free"])
+        self.assertEqual([shift[:2] for shift in records[0]["shifts"]], [(0, 0), (-1, 0)])
+        self.assertEqual(peaks, [(12, 9, 7965)])
+        self.assertIn((12, 9, 6046), run(model.PIXELS + 100, False)[2])
+
+        # A write that may meet a frame in flight leaves the stack free.
+        for line in (model.PIXELS - 200, model.PIXELS + 400, model.PIXELS + model.FRAME_FLIGHT - 20):
+            expected, records, _ = run(line)
+            self.assertTrue(records[0]["free"], line)
+            self.assertEqual(expected, [model.FREE_STACK])
+
+    def test_replacement_sources(self):
+        flat = [[100] * model.PIXELS for _ in range(model.LANES)]
+        other = [[700] * model.PIXELS for _ in range(model.LANES)]
+        flags = [[i == 40 for i in range(model.PIXELS)] for _ in range(model.LANES)]
+        frames = [flat, flat]
+        saturated = [flags, flags]
+        for sources, value in ((None, 200), ([None, other], 800)):
+            sums = [[0] * model.PIXELS for _ in range(model.LANES)]
+            model.process_stack(frames, [0] * 9, 0, sums, saturated=saturated, sources=sources)
+            self.assertEqual(sums[2][40], value)
+
     def test_unmapped_read(self):
         engine = model.Engine()
         self.assertEqual(engine.read(model.LAST_REGISTER + 4), 0)
--- a/model/cases.rst
+++ b/model/cases.rst
@@ -18,43 +18,68 @@
 offset, which the loaded flat-field table corrects. A fixed seed per case
 makes the files repeatable.
 
+The model replaces saturated pixels of later frames by the reference as the
+late change specifies (specification, section 11.1), so ``saturated`` and
+the ``replace_`` cases expect the ECO build. The other cases hold no raw
+value of 4095 and expect the same words from both builds.
+
 Each case is run with the plusargs in the table below. Cycles are stimulus
-lines, one per core cycle.
+lines, one per core cycle. The testbench reads the files from tests/cases,
+or from the folder that ``+cases=DIR`` names, which lets a bench that runs
+from the repository root read the patched copy's cases.
 
 .. table:: Cases
 
-   ==================  ======  ============================  ================================================
-   Case                Cycles  Plusargs                      Exercises
-   ==================  ======  ============================  ================================================
-   ``workload``        67136   ``+test=workload``            4 stacks of 16 frames, no idle cycle
-                                                             (``FIGURE cycles_per_tile``)
-   ``stack1``          140864  ``+test=stack1``              136 stacks of 1 frame back to back, lane 2
-                                                             candidates in stacks 128 to 135
-   ``stack15``         49624   ``+test=stack15``             3 stacks of 15 frames, random ``tap_valid``
-                                                             gaps, ``tap_first`` set on idle cycles
-   ``clamp_singular``  30272   ``+test=clamp_singular``      offsets clamped at +32 and -32 in both axes,
-                                                             a line-only stack with 3 singular frames,
-                                                             4 stacks of a clean blank with 2 defects
-   ``saturated``       9792    ``+test=saturated``           raw pixels at 4095, ``SATURATED0`` to ``3``
-   ``queue_full``      22080   ``+test=queue_full +drops``   ``cand_ready`` low until the queue is full,
-                                                             trailer merging, then random ready
-   ``ff_load``         34368   ``+test=ff_load``             per-lane tables by lane mask, wrap of
-                                                             ``FF_ADDR``, reload of lane 2 during a stack
-   ``rst_core``        26176   ``+test=rst_core``            ``rst_n`` alone for 8 clk in frame 5 of a
-                                                             16-frame stack, write in flight, then for
-                                                             300 clk with a refused read inside
-   ``rst_apb``         17984   ``+test=rst_apb``             ``presetn`` alone for 2 pclk during writes,
-                                                             six offsets, in mid-traffic
-   ``rst_both``        21744   ``+test=rst_both``            both resets at 16 offsets within an
-                                                             ``FF_DATA_HI`` write, table kept
-   ``config_change``   17984   ``+test=config_change``       ``FRAMES``, ``THRESHOLD`` and ``COEF`` written
-                                                             in mid-stack and during a filter pass
-   ``boundaries``      17984   ``+test=boundaries``          dense last rows, defects in overlap columns,
-                                                             missing and stray ``tap_first``, ``ENABLE``
-                                                             cleared and set, dark stack, unmapped reads
-   ==================  ======  ============================  ================================================
+   =========================  ======  ===============================  ==============================================
+   Case                       Cycles  Plusargs                         Exercises
+   =========================  ======  ===============================  ==============================================
+   ``workload``               67136   ``+test=workload``               4 stacks of 16 frames, no idle cycle
+                                                                       (``FIGURE cycles_per_tile``)
+   ``stack1``                 140864  ``+test=stack1``                 136 stacks of 1 frame back to back, lane 2
+                                                                       candidates in stacks 128 to 135
+   ``stack15``                49624   ``+test=stack15``                3 stacks of 15 frames, random ``tap_valid``
+                                                                       gaps, ``tap_first`` set on idle cycles
+   ``clamp_singular``         30272   ``+test=clamp_singular``         offsets clamped at +32 and -32 in both axes,
+                                                                       a line-only stack with 3 singular frames,
+                                                                       4 stacks of a clean blank with 2 defects
+   ``saturated``              9792    ``+test=saturated``              raw pixels at 4095, ``SATURATED0`` to ``3``
+   ``queue_full``             22080   ``+test=queue_full +drops``      ``cand_ready`` low until the queue is full,
+                                                                       trailer merging, then random ready
+   ``ff_load``                34368   ``+test=ff_load``                per-lane tables by lane mask, wrap of
+                                                                       ``FF_ADDR``, reload of lane 2 during a stack
+   ``rst_core``               26176   ``+test=rst_core``               ``rst_n`` alone for 8 clk in frame 5 of a
+                                                                       16-frame stack, write in flight, then for
+                                                                       300 clk with a refused read inside
+   ``rst_apb``                17984   ``+test=rst_apb``                ``presetn`` alone for 2 pclk during writes,
+                                                                       six offsets, in mid-traffic
+   ``rst_both``               21744   ``+test=rst_both``               both resets at 16 offsets within an
+                                                                       ``FF_DATA_HI`` write, table kept
+   ``config_change``          17984   ``+test=config_change``          ``FRAMES``, ``THRESHOLD`` and ``COEF`` written
+                                                                       in mid-stack and during a filter pass
+   ``boundaries``             17984   ``+test=boundaries``             dense last rows, defects in overlap columns,
+                                                                       missing and stray ``tap_first``, ``ENABLE``
+                                                                       cleared and set, dark stack, unmapped reads
+   ``replace_stack_end``      36417   ``+test=replace_stack_end``      saturated last frame of a 16-frame stack with
+                                                                       y offset -16 to -1, next stack at once with
+                                                                       another level, twice, one boundary in each
+                                                                       phase of the slot toggle
+   ``replace_reference``      26176   ``+test=replace_reference``      saturated pixels in every frame of 8-frame
+                                                                       stacks, saturated reference pixels of 1, 4
+                                                                       and 9 pixels
+   ``replace_overlap``        9792    ``+test=replace_overlap``        saturated pixels and defects in the columns
+                                                                       that two lanes share, and in the edge columns
+   ``replace_reset``          30272   ``+test=replace_reset``          ``rst_n`` alone for 8 clk in frame 5 of a
+                                                                       16-frame stack, then stacks of another level
+   ``replace_stack_lengths``  44608   ``+test=replace_stack_lengths``  stacks of 1 and 16 frames back to back,
+                                                                       saturated pixels in every frame
+   ``replace_workload``       67136   ``+test=replace_workload``       4 stacks of 16 frames with saturated pixels,
+                                                                       no idle cycle (``FIGURE cycles_per_tile``)
+   ``replace_table``          7696    ``+test=replace_table``          table word rewritten while the taps are idle
+                                                                       between frame 0 and frame 1, at pixels
+                                                                       saturated in both frames, twice
+   =========================  ======  ===============================  ==============================================
 
-The twelve cases hold 456,008 stimulus lines and 6.5 MB in all. Each
+The nineteen cases hold 678,105 stimulus lines and 9.7 MB in all. Each
 starts with one broadcast table load of 512 APB writes, and ``ff_load`` adds
 about 230 writes of lane patches.
 
@@ -80,15 +105,41 @@
   ``apb_prdata``.
 * ``boundaries`` ends with reads of 0x04C and 0xFFC, each after a read of a
   non-zero register.
+* ``saturated`` and every ``replace_`` case hold saturated pixels in frames
+  1 and later whose replacement changes expected words. The generator runs
+  the model once more without the replacement and rejects a case in which
+  no word changes.
+* The first two stacks of ``replace_stack_end`` end with a y offset of -16
+  to -1, and the next stack follows at once. A read of ``u_ref`` at shift
+  time would then take the next stack's reference in every row
+  (specification, section 11.2). One idle cycle before frame 8 of the second
+  stack puts its boundary in the other phase of the slot toggle. The
+  generator rejects the case unless both boundaries lie an odd number of
+  lines apart, and unless each of the two stacks has words that differ
+  both from the model without the replacement and from a model whose last
+  frame takes the next stack's frame 0 as the reference.
+* In both stacks of ``replace_table`` the flat-field word of row 12,
+  columns 12 to 15, is rewritten in every lane after frame 0 has left the
+  taps and before frame 1 starts, so that both stacks are exact. Columns 13
+  and 14 of that row are 4095 in both frames. The generator rejects the
+  case unless skipping the substitution where the reference pixel is itself
+  saturated changes words of each stack.
+* In ``replace_stack_lengths`` the words of every 1-frame stack equal those
+  without the replacement, and the words of every 16-frame stack differ.
+* ``replace_overlap`` changes at least one candidate in a column that two
+  lanes share.
 
 2 Expected words
 ================
 
 expect.hex lists each stack's candidates (lane 0 in raster order, then lanes
 1, 2 and 3) followed by its trailer. The line FFFFFFFFFFFFFFFF stands for a
-stack whose contents are free. It is used only for the stack during which a
-flat-field table is rewritten, and the testbench must then accept any
-candidates of that stack and exactly one trailer.
+stack whose contents are free. It is used only for a stack with a frame in
+flight while a flat-field table word is rewritten, and the testbench must
+then accept any candidates of that stack and exactly one trailer. A frame is
+in flight from its first pixel to 16 cycles after its last. A rewrite
+between two frames of a stack leaves it exact: the earlier frame uses the
+old word and the later one the new.
 
 In a run with ``+drops`` the expected words are those of a receiver that is
 always ready. Candidates may then be missing, and trailers may be merged as
@@ -155,6 +206,8 @@
    APB access, from its line or the end of the previous one    at most 200
    Configuration write to the next stack start                 at least 300
    Last pixel of a stack to a ``rst_n`` assertion              at least 3000
+   Last pixel of a frame to a table write that leaves the      at least 16
+   frame exact
    ``rst_n`` assertion to a refused read                       at least 1
    Refused read, from its line or the end of the previous      at least 200
    access, to the end of its core reset
@@ -169,7 +222,7 @@
 ==============
 
 The files are regenerated and the model is tested from the repository root
-as follows (about 11 s and 1 s).
+as follows (about 30 s and 1 s).
 
 .. code-block:: sh
 
