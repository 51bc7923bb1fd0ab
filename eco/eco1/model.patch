--- a/model/seeder_model.py
+++ b/model/seeder_model.py
@@ -9,7 +9,10 @@
 count of center hits over their slots, the evolution passes done in place,
 the top sweep and start-list order, the fitter arithmetic and the counters.
 It gives the seeds in output order and the register values after every
-slice, for any SLOTS from 3 to 5 and any register settings.
+slice, for any SLOTS from 3 to 5 and any register settings. It models
+release 1.2: ID 0x5EED0101 and STATUS[2] (DROPPED), which after a slice's
+finish tells whether that slice dropped at least one hit. The other STATUS
+fields depend on timing and are not modelled; they read 0 here.
 
     python3 model/seeder_model.py --selftest
     python3 model/seeder_model.py --case tests/cases/workload [--slots N]
@@ -27,7 +30,7 @@
 BANK_DEPTH = 256
 MASK32 = 0xFFFFFFFF
 
-ID_VALUE = 0x5EED0100
+ID_VALUE = 0x5EED0101
 
 REG_ID = 0x00
 REG_PAD_WINDOW = 0x01
@@ -44,6 +47,8 @@
 REG_SEED_COUNT = 0x0C
 REG_SLICE_COUNT = 0x0D
 
+STATUS_DROPPED = 1 << 2
+
 COUNTER_NAMES = ("hit", "drop", "over", "link", "seed", "slice")
 
 
@@ -427,6 +432,9 @@
         self.config = Config()
         self.counters = dict.fromkeys(COUNTER_NAMES, 0)
         self.bin_address = 0
+        # STATUS[2] of the last finished slice; the slice being loaded
+        # shows its drops only once it is finished (counted in SLICE_COUNT)
+        self.dropped_shown = False
         self.current = None
         self.slices = []
         self.seeds = []
@@ -451,6 +459,7 @@
             REG_TIME_WINDOW: self.config.time_window,
             REG_PASS_COUNT: self.config.pass_count,
             REG_MIN_LENGTH: self.config.min_length,
+            REG_STATUS: self.status(),
             REG_BIN_ADDR: self.bin_address,
             REG_HIT_COUNT: self.counters["hit"],
             REG_DROP_COUNT: self.counters["drop"],
@@ -461,6 +470,10 @@
         }
         return values.get(index, 0)
 
+    def status(self):
+        """STATUS as read after the last finished slice, DROPPED only."""
+        return STATUS_DROPPED if self.dropped_shown else 0
+
     def count(self, name, amount):
         self.counters[name] = (self.counters[name] + amount) & MASK32
 
@@ -483,6 +496,7 @@
         self.count("link", piece.kept)
         self.count("seed", len(piece.seeds))
         self.count("slice", 1)
+        self.dropped_shown = piece.dropped > 0
         self.slices.append(piece)
         self.seeds.extend(piece.seeds)
         return piece
@@ -587,7 +601,9 @@
     seeder.write(REG_PAD_WINDOW, 0x1FF)
     assert seeder.read(REG_PAD_WINDOW) == 0xFF
     seeder.write(REG_ID, 0)
-    assert seeder.read(REG_ID) == ID_VALUE
+    assert seeder.read(REG_ID) == ID_VALUE == 0x5EED0101
+    seeder.write(REG_STATUS, MASK32)
+    assert seeder.read(REG_STATUS) == 0
 
     # straight track through rows 0 to 5, a drop of each kind
     words = [encode_hit(row, 40 + 3 * row, 100 + row) for row in range(6)]
@@ -598,6 +614,7 @@
     seeds = seeder.run(words)
     assert seeder.read(REG_HIT_COUNT) == 6
     assert seeder.read(REG_DROP_COUNT) == 2
+    assert seeder.read(REG_STATUS) == STATUS_DROPPED
     assert seeder.read(REG_LINK_COUNT) == 5
     assert len(seeds) == 1
     seed = decode_seed(seeds[0])
@@ -623,6 +640,33 @@
     seeds = [decode_seed(word) for word in seeder.run(words)]
     assert [(s["row"], s["length"]) for s in seeds] == [(3, 4), (31, 4)]
     assert seeds[0]["time_slope"] == 128 and seeds[1]["pad_slope"] == -192
+    assert seeder.read(REG_STATUS) == 0
+
+    # DROPPED travels with its slice: a slice without drops, one whose
+    # out-of-order word is dropped while it loads, one without drops and
+    # one ended by a dropped last hit
+    track = [encode_hit(row, 40 + 2 * row, 300) for row in range(4)]
+    last = track[-1] | 1 << 47
+    seeder = Seeder()
+    seeder.run(track[:-1] + [last])
+    assert seeder.read(REG_STATUS) == 0
+    seeder.run(track[:2] + [encode_hit(0, 9, 9)])
+    assert seeder.read(REG_DROP_COUNT) == 1
+    assert seeder.read(REG_SLICE_COUNT) == 1
+    assert seeder.read(REG_STATUS) == 0
+    seeder.run(track[2:-1] + [last])
+    assert seeder.read(REG_SLICE_COUNT) == 2
+    assert seeder.read(REG_STATUS) == STATUS_DROPPED
+    seeder.run(track[:-1] + [last])
+    assert seeder.read(REG_DROP_COUNT) == 1
+    assert seeder.read(REG_STATUS) == 0
+    seeder.run(track[:1] + [encode_hit(0, 0, 0, last=1)])
+    assert seeder.read(REG_DROP_COUNT) == 2
+    assert seeder.read(REG_STATUS) == STATUS_DROPPED
+    assert [piece.dropped > 0 for piece in seeder.slices] == [
+        False, True, False, True]
+    seeder.reset()
+    assert seeder.read(REG_STATUS) == 0
 
     # overflow drop, pad window counted before the time check
     words = [encode_hit(2, pad, 0) for pad in range(256)]
@@ -633,6 +677,7 @@
     assert seeder.read(REG_OVER_COUNT) == 1
     assert seeder.read(REG_SEED_COUNT) == 0
     assert seeder.read(REG_SLICE_COUNT) == 1
+    assert seeder.read(REG_STATUS) == STATUS_DROPPED
     print("selftest passed")
 
 
