ECO 1, model and its tests: the weights in use reset to broadside (2,048, 0), with runs and model tests of
the broadside beams from reset, a frozen and a rejected first solve, and a reset after adapted weights.

--- a/model/params.py
+++ b/model/params.py
@@ -18,6 +18,7 @@
 STEER_EXPONENT = -16       # steering is Q2.16
 WEIGHT_BITS = 16           # Q2.14
 WEIGHT_EXPONENT = -14
+WEIGHT_RESET = (2048, 0)   # broadside, 1/8 on every element
 BEAM_BITS = 18
 LOADING_BITS = 23
 EXPONENT_MIN = -127
--- a/model/engine.py
+++ b/model/engine.py
@@ -90,7 +90,7 @@
         self.shift = params.SHIFT_RESET
         self.freeze = params.FREEZE_RESET
         self.block_shift = params.SHIFT_RESET
-        self.active = [(0, 0)] * 8
+        self.active = [params.WEIGHT_RESET] * 8
         self.pending = []
         self.discard_window()
 
--- a/model/scenarios.py
+++ b/model/scenarios.py
@@ -160,6 +160,8 @@
 LOW_NOISE = dict(inr_db=None, snr_db=None, noise=6.0)
 NEAR_LOOK = math.radians(1.5)
 NEAR_LOOK_SEED = 310
+FROZEN_FIRST_SEED = 320
+REJECTED_FIRST_SEED = 330
 
 
 def workload():
@@ -331,6 +333,18 @@
 def freeze():
     rng = numpy.random.default_rng(106)
     stream = Stream()
+
+    # A freeze written in the first cycle accepted after reset makes the first solve frozen, so
+    # the broadside weights stay in use for the block after it.
+    stream.reset()
+    stream.idle(params.FIRST_ACCEPT)
+    stream.put(config_word(params.ADDRESS_FREEZE, 1))
+    stream.idle(5)
+    x = scene(numpy.random.default_rng(FROZEN_FIRST_SEED), 3, inr_db=30.0, interferer=INTERFERER)
+    starts = stream.blocks(x)
+    del stream.cycles[stream.at(starts[2], 160, 0):]
+    stream.idle(16)
+
     stream.reset()
     stream.idle(4)
     stream.blocks(scene(rng, 2, inr_db=20.0))
@@ -467,6 +481,16 @@
     between[:, 0] = 2000 + 1000j
     start = stream.block(designed([], between, blocks=1))
     del stream.cycles[stream.at(start, 160, 0):]
+    stream.idle(16)
+
+    # An all-zero steering vector gives d = 0, so the first solve after reset is rejected and
+    # the broadside weights stay in use for the block after it.
+    stream.reset()
+    stream.idle(4)
+    words = vector_words([0] * 8)
+    starts = stream.blocks(scene(numpy.random.default_rng(REJECTED_FIRST_SEED), 3, inr_db=20.0),
+                           {0: {10: words[0:4], 11: words[4:8], 12: words[8:9]}})
+    del stream.cycles[stream.at(starts[2], 160, 0):]
     return stream
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -12,7 +12,7 @@
 import scenarios
 import schedule
 import study
-from engine import Engine, covariance_update
+from engine import Engine, covariance_update, decode_sample
 from fixed import ExponentOverflow, bitlen, normalize, rsr, sat
 from solver import load, solve
 
@@ -291,6 +291,110 @@
         assert record.steer == expected, (record.steer, expected)
 
 
+# BROADSIDE WEIGHTS FROM RESET
+# Output shift of each run until its first swap, where it is not the reset value
+FIRST_SHIFT = {"full_scale": 0, "low_noise": 6, "shift_change": 10}
+
+
+def rounded(value, shift):
+    """value / 2^shift to nearest, ties away from zero, saturated to the beam width."""
+    magnitude = (abs(value) + (1 << shift >> 1)) >> shift
+    limit = 1 << (params.BEAM_BITS - 1)
+    return max(-limit, min(limit - 1, magnitude if value >= 0 else -magnitude))
+
+
+def frame_elements(words, word3):
+    return [part for cycle in range(word3 - 3, word3 + 1) for part in decode_sample(words[cycle][3])]
+
+
+def element_sums(words, word3):
+    """Sums over the eight elements of the transformed snapshot whose word 3 is at the given
+    cycle, taken from the input words alone."""
+    first = frame_elements(words, word3 - params.HALF_FRAMES * params.FRAME_SLOTS)
+    second = frame_elements(words, word3)
+    y = [(a[0] - b[0], a[1] - b[1]) for a, b in zip(first, second)]
+    return sum(part[0] for part in y), sum(part[1] for part in y)
+
+
+def run_beams(name):
+    """Each beam sample of a run with its element sums and whether a swap came between the
+    last reset and the sample's word 3."""
+    stream = scenarios.RUNS[name]()
+    engine, rows, _ = gen_cases.simulate(stream)
+    swaps = [record.report for record in engine.events.solves
+             if not (record.rejected or record.frozen or record.aborted)]
+    releases = [k for _, k in engine.events.resets if k is not None]
+    beams = []
+    for word3, out, n in engine.events.beams:
+        release = max(k for k in releases if k <= word3)
+        adapted = any(release < report <= word3 for report in swaps)
+        beams.append((word3, out, n, adapted, element_sums(stream.cycles, word3), rows[out]))
+    return engine, beams
+
+
+def broadside(beam, shift=params.SHIFT_RESET):
+    *_, sums, row = beam
+    return row[5:7] == tuple(rounded(part * params.WEIGHT_RESET[0], shift) for part in sums)
+
+
+def test_broadside_until_first_swap():
+    assert params.WEIGHT_RESET == (2 ** -params.WEIGHT_EXPONENT // params.ELEMENTS, 0)
+    assert Engine().active == [params.WEIGHT_RESET] * 8
+    ties = set()
+    saturated = 0
+    for name in scenarios.RUNS:
+        shift = FIRST_SHIFT.get(name, params.SHIFT_RESET)
+        _, beams = run_beams(name)
+        unadapted = [beam for beam in beams if not beam[3]]
+        assert len(unadapted) >= 2 * params.HALF_FRAMES, name
+        for (word3, out, n, _, sums, row), previous in zip(unadapted, [None] + unadapted):
+            assert out - word3 == params.BEAM_LATENCY and row[:2] == (1, int(n == 0)), (name, word3)
+            if previous is not None and previous[2] == n - 1:
+                assert out - previous[1] == params.FRAME_SLOTS, (name, word3)
+            assert broadside((word3, out, n, False, sums, row), shift), (name, word3, row[5:7], sums)
+            if shift == params.SHIFT_RESET:
+                assert row[5:7] == tuple(rounded(part, 3) for part in sums), (name, word3)
+                ties |= {(part > 0, part < 0) for part in sums if abs(part) % 8 == 4}
+            saturated += max(abs(part) for part in row[5:7]) >= (1 << (params.BEAM_BITS - 1)) - 1
+    assert ties == {(True, False), (False, True)}, ties
+    assert saturated > 0
+
+
+def first_solve_after_reset(engine, reset):
+    _, release = engine.events.resets[reset]
+    return min((record for record in engine.events.solves if record.close > release), key=lambda r: r.close)
+
+
+def test_frozen_first_solve_keeps_broadside():
+    engine, beams = run_beams("freeze")
+    record = first_solve_after_reset(engine, 0)
+    assert record.frozen and not record.rejected and record.weights != [params.WEIGHT_RESET] * 8
+    after = [beam for beam in beams if record.report < beam[0] < engine.events.resets[1][0]]
+    assert len(after) == 32 and all(broadside(beam) for beam in after)
+    assert any(row[5:7] != (0, 0) for *_, row in after)
+
+
+def test_rejected_first_solve_keeps_broadside():
+    engine, beams = run_beams("singular")
+    record = first_solve_after_reset(engine, len(engine.events.resets) - 1)
+    assert record.rejected and not record.frozen and record.weights != [params.WEIGHT_RESET] * 8
+    after = [beam for beam in beams if beam[0] > record.report]
+    assert len(after) == 32 and all(broadside(beam) for beam in after)
+    assert any(row[5:7] != (0, 0) for *_, row in after)
+
+
+def test_reset_restores_broadside():
+    engine, beams = run_beams("reset_mid")
+    j, k = engine.events.resets[-1]
+    before = [beam for beam in beams if beam[1] < j]
+    assert before[-1][3] and before[-1][2] > 64
+    assert len([beam for beam in before if beam[3] and not broadside(beam)]) > 64
+    after = [beam for beam in beams if beam[0] > k]
+    start = k + params.FIRST_ACCEPT
+    assert after[0][0] == start + params.HALF_FRAMES * params.FRAME_SLOTS + 3 and after[0][2] == 0
+    assert len(after) == params.HALF_FRAMES and all(broadside(beam) for beam in after)
+
+
 def test_cases_reproducible():
     with tempfile.TemporaryDirectory() as folder:
         for name, build in scenarios.RUNS.items():
@@ -308,7 +412,9 @@
     assert folders == set(scenarios.RUNS), folders ^ set(scenarios.RUNS)
     with open(DESIGN) as handle:
         plusargs = json.load(handle)["bench"]["plusargs"]
-    assert sorted(plusargs) == sorted(f"+test={name}" for name in scenarios.RUNS), plusargs
+    tests = [word for run in plusargs for word in run.split() if word.startswith("+test=")]
+    assert len(tests) == len(plusargs), plusargs
+    assert sorted(tests) == sorted(f"+test={name}" for name in scenarios.RUNS), plusargs
     assert len(plusargs) <= 12
 
 
