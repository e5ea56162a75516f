diff -ruN a/model/grundy_xpic_model.py b/model/grundy_xpic_model.py
--- a/model/grundy_xpic_model.py
+++ b/model/grundy_xpic_model.py
@@ -17,6 +17,7 @@
 WINDOW_ERROR1 = 0x08
 WINDOW_ERROR2 = 0x09
 SYMBOL_COUNT = 0x0A
+PENALTY_FLOOR = 0x0C
 TAP_BASE = 0x40
 SAVED_TAP_BASE = 0x80
 CORRELATION_BASE = 0xC0
@@ -92,6 +93,19 @@
     return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])
 
 
+# Magnitude of a rounded correlation sum against the penalty floor: the larger
+# rail ("larger") or the sum of both rails ("sum"). The block has the larger rail.
+FLOOR_SHAPE = "larger"
+
+
+def below_floor(c, floor):
+    if FLOOR_SHAPE == "larger":
+        return max(abs(c[0]), abs(c[1])) < floor
+    if FLOOR_SHAPE == "sum":
+        return abs(c[0]) + abs(c[1]) < floor
+    raise ValueError("unknown floor shape " + FLOOR_SHAPE)
+
+
 def slicer_point(rail):
     level = max(-8, min(7, rail >> 7))
     return 128 * level + 64
@@ -169,6 +183,7 @@
         self.modulus = MODULUS_RESET
         self.conv_threshold = CONV_THRESHOLD_RESET
         self.loss_threshold = LOSS_THRESHOLD_RESET
+        self.penalty_floor = 0
 
         self.working = [[(0, 0)] * self.taps for _ in range(4)]
         self.working[0][self.centre_tap] = (INIT_TAP, 0)
@@ -292,14 +307,15 @@
             modes.append(self.dd_mode[output])
             slicer.append(dd)
             self.window_sum[output] += abs(dd[0]) + abs(dd[1])
-        self.pending_modes[n] = (mode_errors, modes, self.decorr_en, self.penalty_shift)
+        self.pending_modes[n] = (mode_errors, modes, self.decorr_en, self.penalty_shift,
+                                 self.penalty_floor)
 
         # Errors of symbol n-2, from the sums through symbol n-1
         m = n - PENALTY_DELAY
         pen1 = pen2 = errors = None
         if m >= 0:
-            mode_errors_m, modes_m, decorr_en, shift = self.pending_modes.pop(m)
-            sum1, sum2 = self.penalty_sums(m)
+            mode_errors_m, modes_m, decorr_en, shift, floor = self.pending_modes.pop(m)
+            sum1, sum2 = self.penalty_sums(m, floor)
             if decorr_en:
                 pen1 = tuple(sat(round_shift(v, shift), 12) for v in sum1)
                 pen2 = tuple(sat(round_shift(v, shift), 12) for v in sum2)
@@ -372,12 +388,18 @@
             return dd
         return tuple(cma_error(rail, self.modulus) for rail in y)
 
-    def penalty_sums(self, m):
-        """Exact penalty sums of symbol m from the sums as they stand (through m+1)."""
+    def penalty_sums(self, m, floor=0):
+        """Exact penalty sums of symbol m from the sums as they stand (through m+1).
+
+        A lag whose rounded sum lies below the penalty floor of symbol m in
+        magnitude gives no penalty products.
+        """
         sum1 = [0, 0]
         sum2 = [0, 0]
         for lag in LAGS:
             c = tuple(sat(round_shift(rail, 16), 16) for rail in self.correlation[lag])
+            if below_floor(c, floor):
+                continue
             product = cmul(c, self.y(1, m - lag))
             sum1[0] += product[0]
             sum1[1] += product[1]
@@ -416,6 +438,8 @@
             self.conv_threshold = data & 0xFFFFF
         elif address == LOSS_THRESHOLD:
             self.loss_threshold = data & 0xFFFFF
+        elif address == PENALTY_FLOOR:
+            self.penalty_floor = data & 0xFFFF
         elif address == COMMAND:
             if data & 1:
                 self.working = [list(taps) for taps in self.saved]
@@ -457,6 +481,8 @@
             return self.window_error[1]
         if address == SYMBOL_COUNT:
             return self.symbol & MASK32
+        if address == PENALTY_FLOOR:
+            return self.penalty_floor
         if TAP_BASE <= address < TAP_BASE + 0x80:
             bank = self.working if address < SAVED_TAP_BASE else self.saved
             k = (address >> 4) & 3
