diff -ruN a/model/msd.py b/model/msd.py
--- a/model/msd.py
+++ b/model/msd.py
@@ -228,6 +228,8 @@
             raise ValueError(f"update for block {block}, expected {len(self.versions)}")
         old = self.taps(block - 1)
         if freeze:
+            # revision 03: the clip count reads 0 while the freeze is set
+            self.sat_count = 0
             self.versions.append(old)
             return old
         raw = [old[k] - rnd(gradient[k], mu) for k in range(2)]
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -193,6 +193,20 @@
         self.assertEqual(lms.update(2, (2, 0), 0, 0), (509, 0))
         self.assertEqual(lms.sat_count, 0xFFFF)
 
+    def test_sat_count_reads_zero_while_frozen(self):
+        lms = msd.TapUpdate((256, 0))
+        self.assertEqual(lms.update(0, (-4000, 0), 0, 0), (511, 0))
+        self.assertEqual(lms.update(1, (-4000, 0), 0, 0), (511, 0))
+        self.assertEqual(lms.sat_count, 2)
+        # a frozen block keeps the taps and clears the count, clipping or not
+        self.assertEqual(lms.update(2, (-4000, 0), 0, 1), (511, 0))
+        self.assertEqual(lms.sat_count, 0)
+        self.assertEqual(lms.update(3, (2, 0), 0, 1), (511, 0))
+        self.assertEqual(lms.sat_count, 0)
+        # once the freeze is cleared the count starts again from 0
+        self.assertEqual(lms.update(4, (-4000, 0), 0, 0), (511, 0))
+        self.assertEqual(lms.sat_count, 1)
+
     def test_top_runs_block_b_on_taps_of_block_b_minus_18(self):
         blocks = 30
         samples, _ = stimulus.rail_stream(512 * blocks + 64, 61, {"gain": 27.0})
