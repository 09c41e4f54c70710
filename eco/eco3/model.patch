diff -ruN a/model/msd.py b/model/msd.py
--- a/model/msd.py
+++ b/model/msd.py
@@ -22,7 +22,7 @@
     "t0": 32,
     "t1": 8,
     "shift": 2,
-    "mu": 16,
+    "mu": 19,
     "freeze": 0,
     "enable": 1,
 }
