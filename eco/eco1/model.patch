diff -ruN a/model/msd.py b/model/msd.py
--- a/model/msd.py
+++ b/model/msd.py
@@ -16,6 +16,7 @@
 GRADIENT_BITS = 26
 TAP_LAG = 18
 SLOT_WORDS = 128
+SAT_COUNT_MAX = 0xFFFF
 
 DEFAULT_CONFIG = {
     "tap_init": [256, 0],
@@ -232,7 +233,7 @@
         raw = [old[k] - rnd(gradient[k], mu) for k in range(2)]
         new = tuple(sat10(value) for value in raw)
         if list(new) != raw:
-            self.sat_count = (self.sat_count + 1) & 0xFFFF
+            self.sat_count = min(self.sat_count + 1, SAT_COUNT_MAX)
         self.versions.append(new)
         return new
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -182,6 +182,17 @@
         self.assertEqual(lms.taps_for_block(21), (511, -512))
         self.assertEqual(lms.taps_for_block(22), (510, -512))
 
+    def test_sat_count_holds_at_maximum(self):
+        lms = msd.TapUpdate((256, 0))
+        lms.sat_count = 0xFFFE
+        self.assertEqual(lms.update(0, (-4000, 0), 0, 0), (511, 0))
+        self.assertEqual(lms.sat_count, 0xFFFF)
+        self.assertEqual(lms.update(1, (-4000, 0), 0, 0), (511, 0))
+        self.assertEqual(lms.sat_count, 0xFFFF)
+        # an update that does not clip leaves the count as it is
+        self.assertEqual(lms.update(2, (2, 0), 0, 0), (509, 0))
+        self.assertEqual(lms.sat_count, 0xFFFF)
+
     def test_top_runs_block_b_on_taps_of_block_b_minus_18(self):
         blocks = 30
         samples, _ = stimulus.rail_stream(512 * blocks + 64, 61, {"gain": 27.0})
