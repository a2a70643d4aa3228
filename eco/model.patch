diff -ruN a/model/dpd_model.py b/model/dpd_model.py
--- a/model/dpd_model.py	2026-12-25 12:18:32.267395279 +0000
+++ b/model/dpd_model.py	2026-12-25 12:19:18.975059024 +0000
@@ -91,6 +91,16 @@
     return mantissa, exponent
 
 
+def convergence_figure(gamma, exp_s):
+    """floor(log2 gamma) for the convergence word, or the code for gamma = 0."""
+    if gamma == 0:
+        return -128
+    figure = bitlen(gamma) - 1 + 2 * exp_s
+    if not -60 <= figure <= 39:
+        raise AssertionError(f"convergence figure {figure} outside -60 to 39")
+    return figure
+
+
 def normalise(values):
     mask = 0
     for value in values:
@@ -162,7 +172,7 @@
     exp_p = exp_s
     if trace is not None:
         trace.append({"step": "init", "r0": list(residual), "acc": acc, "s": s, "exp_s": exp_s,
-                      "gamma": gamma})
+                      "gamma": gamma, "figure": convergence_figure(gamma, exp_s)})
 
     history = [list(w)]
     for iteration in range(iterations):
@@ -217,7 +227,8 @@
             record.update({"q_shift": q_shift, "exp_q": exp_q, "q": q, "qq": qq,
                            "alpha": alpha, "exp_alpha": exp_alpha, "shift_r": shift_r,
                            "shift_x": shift_x, "r": list(residual), "acc": acc, "s": s_new,
-                           "exp_s": exp_s_new, "gamma": gamma_new, "beta": beta,
+                           "exp_s": exp_s_new, "gamma": gamma_new,
+                           "figure": convergence_figure(gamma_new, exp_s_new), "beta": beta,
                            "exp_beta": exp_beta, "shift_b": shift_b, "y": y, "p": list(p),
                            "exp_p": exp_p, "w": list(w)})
             trace.append(record)
@@ -347,6 +358,18 @@
     return ref, mon
 
 
+def tie_pattern(seed, amplitude):
+    """Random references within a quarter of full scale, and random monitor codes within the
+    amplitude that are even where positive and odd where negative."""
+    generator = Generator(seed)
+    ref = [int(generator.uniform() * 16384) - 8192 for _ in range(SAMPLES)]
+    codes = []
+    for _ in range(SAMPLES):
+        code = int(generator.uniform() * 2 * amplitude) - amplitude
+        codes.append(code & ~1 if code >= 0 else code | 1)
+    return ref, codes
+
+
 def outlier_pattern(seed, amplitude, gain, outliers):
     """Small random monitor codes and a reference that follows them, except for a few
     full-scale reference samples, each in sample 6 of its word and against the most negative
@@ -445,7 +468,8 @@
 
 
 def write_case(out_dir, name, ref, mon, lanes, offset, iterations, tag, w_start, note):
-    history, flags = run_engine(ref, mon, lanes, offset, iterations, w_start)
+    trace = []
+    history, flags = run_engine(ref, mon, lanes, offset, iterations, w_start, trace)
     with open(os.path.join(out_dir, f"{name}.ref.hex"), "w") as f:
         for word in pack_words(ref, 16, 0xFFFF):
             f.write(f"{word:032x}\n")
@@ -459,6 +483,10 @@
         for vector in history:
             for value in vector:
                 f.write(f"{value & 0xFFFFF:05x}\n")
+    # bits 15:0 of the convergence word for gamma0 and the gamma of each iteration
+    with open(os.path.join(out_dir, f"{name}.conv.hex"), "w") as f:
+        for number, record in enumerate(trace):
+            f.write(f"{number & 0xFF:02x}{record['figure'] & 0xFF:02x}\n")
     flag_bits = (flags["saturation"] << 0) | (flags["range"] << 1) | (flags["zero"] << 2)
     with open(os.path.join(out_dir, f"{name}.flags.hex"), "w") as f:
         f.write(f"{flag_bits:03x}\n")
@@ -596,6 +624,20 @@
         "and rounds up on its lowest sticky bit alone")
     summary.append(("sticky", flags, fixed, floating[-1]))
 
+    # With an x lane on delay 0 from W_0 = 4096, the initial forward product of monitor code c
+    # is (2c + 1) * 2^15, a tie under the rounding of R0. Where the reference is odd, R0 rounded
+    # once after the subtraction differs by one from the reference less the rounded product.
+    # With these code parities that difference has the sign of -x in every such sample, and it
+    # adds up in the gradient instead of cancelling.
+    single = [(ORDER_X1, 0)] + [(ORDER_OFF, 0)] * (LANES - 1)
+    start = [1 << 12] + [0] * (LANES - 1)
+    ref, mon = tie_pattern(50, 256)
+    _, flags, fixed, floating = write_case(
+        out_dir, "tie", ref, mon, single, 0, 1, 0, start,
+        "one x lane on delay 0 from W_0 = 4096, where every sample of the initial residual is a "
+        "rounding tie")
+    summary.append(("tie", flags, fixed, floating[-1]))
+
     write_unit_vectors(out_dir)
     return summary
 
diff -ruN a/tests/cases/clip.conv.hex b/tests/cases/clip.conv.hex
--- a/tests/cases/clip.conv.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/clip.conv.hex	2026-12-24 17:01:08.058967981 +0000
@@ -0,0 +1,3 @@
+000f
+0109
+0206
diff -ruN a/tests/cases/fullscale.conv.hex b/tests/cases/fullscale.conv.hex
--- a/tests/cases/fullscale.conv.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/fullscale.conv.hex	2026-12-24 17:01:08.059023737 +0000
@@ -0,0 +1,3 @@
+0019
+010c
+020b
diff -ruN a/tests/cases/level.conv.hex b/tests/cases/level.conv.hex
--- a/tests/cases/level.conv.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/level.conv.hex	2026-12-24 17:01:08.059096224 +0000
@@ -0,0 +1,3 @@
+0009
+01df
+02df
diff -ruN a/tests/cases/mixed.conv.hex b/tests/cases/mixed.conv.hex
--- a/tests/cases/mixed.conv.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/mixed.conv.hex	2026-12-24 17:01:08.059168912 +0000
@@ -0,0 +1,4 @@
+0007
+0103
+0207
+0302
diff -ruN a/tests/cases/outlier.conv.hex b/tests/cases/outlier.conv.hex
--- a/tests/cases/outlier.conv.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/outlier.conv.hex	2026-12-24 17:01:08.059226001 +0000
@@ -0,0 +1,4 @@
+0006
+01fb
+02f2
+03ea
diff -ruN a/tests/cases/range.conv.hex b/tests/cases/range.conv.hex
--- a/tests/cases/range.conv.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/range.conv.hex	2026-12-24 17:01:08.059280557 +0000
@@ -0,0 +1,3 @@
+00f6
+0101
+02f6
diff -ruN a/tests/cases/range_direction.conv.hex b/tests/cases/range_direction.conv.hex
--- a/tests/cases/range_direction.conv.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/range_direction.conv.hex	2026-12-24 17:01:08.059334384 +0000
@@ -0,0 +1,4 @@
+00e2
+0100
+02f0
+03e2
diff -ruN a/tests/cases/small.conv.hex b/tests/cases/small.conv.hex
--- a/tests/cases/small.conv.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/small.conv.hex	2026-12-24 17:01:08.059389557 +0000
@@ -0,0 +1,3 @@
+00cc
+01ca
+02c8
diff -ruN a/tests/cases/sticky.conv.hex b/tests/cases/sticky.conv.hex
--- a/tests/cases/sticky.conv.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/sticky.conv.hex	2026-12-24 17:01:08.059470426 +0000
@@ -0,0 +1,3 @@
+00e8
+01e0
+02e0
diff -ruN a/tests/cases/train.conv.hex b/tests/cases/train.conv.hex
--- a/tests/cases/train.conv.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/train.conv.hex	2026-12-24 17:01:08.059525828 +0000
@@ -0,0 +1,11 @@
+000d
+0104
+0204
+03f7
+04fb
+05f3
+06fa
+07f6
+08f5
+09ef
+0af2
diff -ruN a/tests/cases/trib0.conv.hex b/tests/cases/trib0.conv.hex
--- a/tests/cases/trib0.conv.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/trib0.conv.hex	2026-12-24 17:01:08.059582745 +0000
@@ -0,0 +1,4 @@
+000d
+0104
+0204
+03f7
diff -ruN a/tests/cases/trib1.conv.hex b/tests/cases/trib1.conv.hex
--- a/tests/cases/trib1.conv.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/trib1.conv.hex	2026-12-24 17:01:08.059711566 +0000
@@ -0,0 +1,4 @@
+000d
+0108
+0200
+03fd
diff -ruN a/tests/cases/trib2.conv.hex b/tests/cases/trib2.conv.hex
--- a/tests/cases/trib2.conv.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/trib2.conv.hex	2026-12-24 17:01:08.059773131 +0000
@@ -0,0 +1,4 @@
+000d
+0108
+0200
+03fb
diff -ruN a/tests/cases/trib3.conv.hex b/tests/cases/trib3.conv.hex
--- a/tests/cases/trib3.conv.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/trib3.conv.hex	2026-12-24 17:01:08.059829002 +0000
@@ -0,0 +1,4 @@
+000d
+010a
+0205
+03fc
diff -ruN a/tests/cases/twolane.conv.hex b/tests/cases/twolane.conv.hex
--- a/tests/cases/twolane.conv.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/twolane.conv.hex	2026-12-24 17:01:08.059883961 +0000
@@ -0,0 +1,5 @@
+000c
+01f5
+02f8
+03e4
+04e4
diff -ruN a/tests/cases/warm.conv.hex b/tests/cases/warm.conv.hex
--- a/tests/cases/warm.conv.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/warm.conv.hex	2026-12-24 17:01:08.059941804 +0000
@@ -0,0 +1,11 @@
+000b
+0106
+0204
+03fc
+04fd
+05f3
+06f6
+07f5
+08f6
+09f3
+0af2
diff -ruN a/tests/cases/zero.conv.hex b/tests/cases/zero.conv.hex
--- a/tests/cases/zero.conv.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/zero.conv.hex	2026-12-24 17:01:08.059996292 +0000
@@ -0,0 +1,2 @@
+0080
+0180
