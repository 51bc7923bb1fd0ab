--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -936,10 +936,83 @@
     return case
 
 
+def drop_flags(slots):
+    case = Case("drop_flags", "short slices with seeds, clean and dropping in "
+                "turn: a word of a lower row right after the first word, a "
+                "lower pad within a row, a full bank and a dropped last word")
+    config = case.config()
+    rng = random.Random(1401)
+
+    # rows 0 and 1 stay empty, so the first word can be followed by a lower row
+    def tracks_scene(targets=None):
+        def make(rng):
+            scene = Scene(rng)
+            while len(scene.tracks) < 2:
+                start = rng.randint(2, 24)
+                stop = start + rng.randint(4, 8)
+                scene.add_track(random_track(rng, range(start, stop)))
+            if targets is not None:
+                if any(scene.count(row) > targets[row] for row in range(ROWS)):
+                    return None
+                return scene if scene.fill(targets) else None
+            for row in range(2, ROWS):
+                if not scene.add_noise(row, rng.randint(0, 2)):
+                    return None
+            return scene
+        return make
+
+    def clean():
+        _, words = build(rng, tracks_scene(), config, slots)
+        return words
+
+    def lower_row():
+        words = clean()
+        row = model.decode_hit(words[0])["row"]
+        words.insert(1, model.encode_hit(row - 1, 128, 512))
+        return words
+
+    def lower_pad():
+        words = clean()
+        hits = [model.decode_hit(word) for word in words]
+        middle = next(index for index in range(len(words) // 2, len(words) - 1)
+                      if hits[index]["pad"] > 0)
+        hit = hits[middle]
+        words.insert(middle + 1, model.encode_hit(hit["row"], hit["pad"] - 1,
+                                                  hit["time"]))
+        return words
+
+    # bank 2 gets 33 hits in each of its eight rows, so row 30 overflows
+    def full_bank():
+        targets = [2] * ROWS
+        targets[0] = targets[1] = 0
+        for row in range(2, ROWS, 4):
+            targets[row] = 33
+        _, words = build(rng, tracks_scene(targets), config, slots)
+        return words
+
+    def last_word():
+        words = clean()
+        words[-1] &= ~(1 << 47)
+        words.append(model.encode_hit(0, 0, 0, last=1))
+        return words
+
+    plan = ((clean, ()), (lower_row, ("row order",)), (clean, ()),
+            (lower_pad, ("pad order",)), (lower_row, ("row order",)),
+            (clean, ()), (clean, ()), (full_bank, ("overflow",) * 8),
+            (last_word, ("row order",)))
+    for make, reasons in plan:
+        words = make()
+        piece = run_slice(words, config, slots)
+        assert tuple(reason for _, reason in piece.drop_log) == reasons
+        assert piece.seeds
+        case.slices.append(words)
+    return case
+
+
 CASES = (workload, uneven, worstcase, sparse, dense, config_min1,
          config_min40, lambda slots: hazards(slots, 1),
          lambda slots: hazards(slots, 4), edges, back_to_back, rowwait,
-         tiny, crowded, stacked_tops, counter_fill)
+         tiny, crowded, stacked_tops, counter_fill, drop_flags)
 
 
 # ----------------------------------------------------------------------
