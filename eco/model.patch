diff -ruN a/model/grundy_xpic_model.py b/model/grundy_xpic_model.py
--- a/model/grundy_xpic_model.py
+++ b/model/grundy_xpic_model.py
@@ -444,6 +444,7 @@
             if data & 1:
                 self.working = [list(taps) for taps in self.saved]
             if data & 2:
+                self.penalty_floor = 0
                 self.dd_mode = [False, False]
                 self.window_sum = [0, 0]
                 self.window_cut = True
