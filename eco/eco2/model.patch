ECO 2, model and its tests: a configuration word with a nonzero tag in [39:36] has no effect, synchronised
or not. The shift_change run gains one trial for each tag (bits 36 to 39 alone and all four) with tagged
words to every kind of address, and frame_err gains tagged words in sample slots and in place of a block
start. Model tests check the closes and beams of each trial, that each tagged word taken as untagged and
each untagged word after one lost would change the outputs, and that a tagged word in a sample slot acts as
an empty slot.

Since the tag drops nearly every random sample word, the runs also carry words of types 0, 1 and 3 whose
data read as untagged configuration words, where configuration words are accepted: a reserved and a sample
word while unsynchronised and two reserved words in idle slots in each trial, and in frame_err a sample word
and a block start in idle slots, errors (b) and (c), and all three types while unsynchronised. Model tests
check that none of them writes a register, and that each, taken as a configuration word, would change the
outputs.

--- a/model/engine.py
+++ b/model/engine.py
@@ -117,6 +117,8 @@
 
     # CONFIGURATION
     def configure(self, data):
+        if (data >> params.TAG_SHIFT) & params.TAG_MASK:
+            return
         address = (data >> 40) & 0xFF
         value = data & ((1 << 36) - 1)
         if address <= params.ADDRESS_STEER_LAST:
--- a/model/params.py
+++ b/model/params.py
@@ -51,6 +51,8 @@
 ADDRESS_LOADING = 0x09
 ADDRESS_SHIFT = 0x0A
 ADDRESS_FREEZE = 0x0B
+TAG_SHIFT = 36             # tag in [39:36], nonzero for words meant for another receiver
+TAG_MASK = 0xF
 STEER_RESET = (65536, 0)
 LOADING_RESET = 0
 SHIFT_RESET = 14
--- a/model/scenarios.py
+++ b/model/scenarios.py
@@ -97,6 +97,20 @@
     return (1, 1, params.TYPE_CONFIG, (address << 40) | (value & ((1 << 36) - 1)))
 
 
+def tagged(word, tag):
+    rst_n, valid, kind, data = word
+    return (rst_n, valid, kind, data | (tag << params.TAG_SHIFT))
+
+
+def tag_of(word):
+    return word[3] >> params.TAG_SHIFT & params.TAG_MASK if word[2] == params.TYPE_CONFIG else 0
+
+
+def retyped(word, kind):
+    rst_n, valid, _, data = word
+    return (rst_n, valid, kind, data)
+
+
 def steer_value(weight):
     re = int(round(weight.real * 65536))
     im = int(round(weight.imag * 65536))
@@ -162,6 +176,8 @@
 NEAR_LOOK_SEED = 310
 FROZEN_FIRST_SEED = 320
 REJECTED_FIRST_SEED = 330
+TAGS = (0x1, 0x2, 0x4, 0x8, 0xF)   # bits 36 to 39 alone, then all four
+TAGGED_SEED = 340
 
 
 def workload():
@@ -259,10 +275,70 @@
     start = stream.block(x[256:512], frames=10)
     stream.cycles[stream.at(start, 6, 1)] = (1, 1, params.TYPE_RESERVED, 0)
     stream.idle(9)
+    tagged_errors(stream, x)
+    payload_errors(stream, x)
     close_errors(stream, rng)
     return stream
 
 
+# A tagged configuration word in a sample slot is framing error (a) and is not applied, as any
+# configuration word there. Each trial writes a new shift in an idle slot first, so the block
+# after the error shows whether the tagged shift took its place. The last trial puts a tagged
+# word where the next block start belongs, which is error (d).
+TAGGED_ERROR_SHIFT = 4
+
+
+def tagged_errors(stream, x):
+    wrong = config_word(params.ADDRESS_SHIFT, TAGGED_ERROR_SHIFT)
+    for slot in range(params.SAMPLE_SLOTS):
+        start = stream.block(x[:256], {1: [config_word(params.ADDRESS_SHIFT, 11 - slot)]}, frames=3)
+        offending = stream.at(start, 2, slot)
+        stream.cycles[offending] = tagged(wrong, TAGS[slot])
+        del stream.cycles[offending + 1:]
+        stream.idle(6)
+        start = stream.block(x[256:512])
+        del stream.cycles[stream.at(start, 136, 0):]
+        stream.idle(6)
+
+    stream.block(x[:256], {200: [config_word(params.ADDRESS_SHIFT, 12)]})
+    stream.put(tagged(wrong, TAGS[-1]))
+    stream.idle(6)
+    start = stream.block(x[256:512])
+    del stream.cycles[stream.at(start, 136, 0):]
+    stream.idle(6)
+
+
+# CONFIGURATION PAYLOADS IN OTHER WORD TYPES
+# Words of type 0, 1 and 3 whose data read as an untagged shift word write nothing: a sample
+# word in an idle slot (b), a block start in an idle slot (c), and a reserved, a sample and a
+# block-start word while unsynchronised. Each trial writes a new shift first, and the block
+# after it shows which shift is in use. Every block start here is followed by an empty slot,
+# error (a), so that its data reach no beam.
+PAYLOAD_ERROR_WORDS = tuple(retyped(config_word(params.ADDRESS_SHIFT, TAGGED_ERROR_SHIFT), kind)
+                            for kind in (params.TYPE_SAMPLE, params.TYPE_START, params.TYPE_RESERVED))
+
+
+def payload_errors(stream, x):
+    sample, start_word, reserved = PAYLOAD_ERROR_WORDS
+    for shift, slot, word in ((7, 5, sample), (9, 6, start_word)):
+        start = stream.block(x[:256], {1: [config_word(params.ADDRESS_SHIFT, shift)]}, frames=3)
+        offending = stream.at(start, 2, slot)
+        stream.cycles[offending] = word
+        del stream.cycles[offending + 1:]
+        stream.idle(6)
+        start = stream.block(x[256:512])
+        del stream.cycles[stream.at(start, 136, 0):]
+        stream.idle(6)
+
+    stream.put(config_word(params.ADDRESS_SHIFT, 10))
+    for word in (reserved, sample, start_word):
+        stream.put(word)
+    stream.idle(6)
+    start = stream.block(x[256:512])
+    del stream.cycles[stream.at(start, 136, 0):]
+    stream.idle(6)
+
+
 # Offending slots around a window's close, one full window each, given as (frame of the
 # window's last block, slot, word). Frame 256 is frame 0 of the block after it. Trials after
 # the close alternate with trials before it, so that each solved window's weights show in the
@@ -408,9 +484,109 @@
     x = scene(rng, 4, inr_db=20.0)
     stream.blocks(x, {2: {250: [config_word(params.ADDRESS_SHIFT, 13)],
                           253: [config_word(params.ADDRESS_SHIFT, 16)]}})
+    for number in range(len(TAGS)):
+        stream.idle(params.WEIGHT_BUDGET)
+        tagged_trial(stream, number)
     return stream
 
 
+# TAGGED CONFIGURATION WORDS
+# One trial for each tag, after a reset: tagged words to every kind of address while
+# unsynchronised, then in idle slots while synchronised, each followed in the next idle slot by
+# an untagged word. The values are chosen so that a tagged word taken as untagged, or an untagged
+# word lost, changes the beams or the status pulses. Windows close at frame 252 of blocks 1 and
+# 3. Trials 1 and 3 become unsynchronised through a framing error, the others through the reset.
+# Reserved and sample words whose data read as untagged configuration words follow the tagged
+# ones in both states, and do nothing.
+TAGGED_SHIFT = 10                   # the shift of the run before its first swap
+TAGGED_LOADING = (3000, 60000, 400, 2000000)
+TAGGED_STAGING = 0.5j
+PAYLOAD_SHIFT = 13
+UNSYNCHRONISED_PAYLOADS = (retyped(config_word(params.ADDRESS_APPLY, 0), params.TYPE_RESERVED),
+                           retyped(config_word(params.ADDRESS_SHIFT, PAYLOAD_SHIFT), params.TYPE_SAMPLE))
+SYNCHRONISED_PAYLOADS = (retyped(config_word(params.ADDRESS_SHIFT, PAYLOAD_SHIFT), params.TYPE_RESERVED),
+                         retyped(config_word(params.ADDRESS_FREEZE, 1), params.TYPE_RESERVED))
+
+
+def tagged_trial(stream, number):
+    """Returns the stream positions of the tagged words, each with that of the word after it."""
+    rng = numpy.random.default_rng(TAGGED_SEED + number)
+    look = 0.75 * steering(math.radians(20.0))
+    other = 0.75 * steering(math.radians(-25.0))
+    x = scene(rng, 5, inr_db=30.0, interferer=INTERFERER)
+
+    def staging(element, vector):
+        return config_word(element, steer_value(vector[element]))
+
+    def tag(word):
+        return tagged(word, TAGS[number])
+
+    stream.reset()
+    stream.idle(params.FIRST_ACCEPT)
+    if number % 2:
+        start = stream.block(x[:256], frames=6)
+        del stream.cycles[stream.at(start, 5, 0):]
+        stream.idle(1)
+
+    # UNSYNCHRONISED
+    # The tagged staging write goes to element odd, which no untagged word of the trial writes.
+    # The first close uses the apply after it, and the second the three staging writes after that.
+    odd = (2 * number + 1) % 8
+    apply = config_word(params.ADDRESS_APPLY, 0)
+    words = [config_word(params.ADDRESS_SHIFT, TAGGED_SHIFT),
+             tag(config_word(params.ADDRESS_SHIFT, 5 + number)),
+             config_word(params.ADDRESS_LOADING, TAGGED_LOADING[0]),
+             tag(config_word(params.ADDRESS_LOADING, TAGGED_LOADING[1])),
+             staging((odd + 2) % 8, look),
+             tag(config_word(odd, steer_value(TAGGED_STAGING))),
+             apply,
+             staging((odd + 4) % 8, look),
+             tag(apply),
+             staging((odd + 5) % 8, look),
+             tag(config_word(params.ADDRESS_FREEZE, 1)),
+             staging((odd + 6) % 8, look)]
+    first = len(stream)
+    for word in words:
+        stream.put(word)
+    pairs = [(first + index, first + index + 1) for index, word in enumerate(words) if tag_of(word)]
+
+    # An apply after three staging writes and a new shift, as a reserved and a sample word
+    for word in UNSYNCHRONISED_PAYLOADS:
+        stream.put(word)
+    stream.idle(2)
+
+    # SYNCHRONISED
+    # A tagged apply between a staging write and the second close, which uses the set committed
+    # before it. The tagged loading sits in the last idle slot before that close. The reserved
+    # words carry a shift for block 1 and a freeze before the second close.
+    even = 2 * number % 8
+    shift_payload, freeze_payload = SYNCHRONISED_PAYLOADS
+    configs = {1: {100: [shift_payload],
+                   127: [IDLE, IDLE, IDLE, tag(config_word(params.ADDRESS_SHIFT, 3 + number))],
+                   128: [config_word(params.ADDRESS_SHIFT, 12)]},
+               2: {20: [apply]},
+               3: {100: [tag(config_word(params.ADDRESS_FREEZE, 1)), config_word(params.ADDRESS_SHIFT, 9)],
+                   200: [IDLE, freeze_payload],
+                   249: [staging((even + 3) % 8, other), tag(config_word(even, steer_value(TAGGED_STAGING))),
+                         apply],
+                   250: [staging((even + 5) % 8, other), tag(apply),
+                         config_word(params.ADDRESS_LOADING, TAGGED_LOADING[2])],
+                   251: [IDLE, IDLE, IDLE, tag(config_word(params.ADDRESS_LOADING, TAGGED_LOADING[3]))],
+                   CLOSE_FRAME: [config_word(params.ADDRESS_SHIFT, 11)]}}
+    starts = stream.blocks(x, configs)
+    del stream.cycles[stream.at(starts[4], 192, 0):]
+    for block, frames in configs.items():
+        for frame, slots in frames.items():
+            for slot, word in enumerate(slots, params.SAMPLE_SLOTS):
+                if tag_of(word):
+                    position = stream.at(starts[block], frame, slot)
+                    if slot == params.FRAME_SLOTS - 1:
+                        pairs.append((position, position + 1 + params.SAMPLE_SLOTS))
+                    else:
+                        pairs.append((position, position + 1))
+    return pairs
+
+
 def steer_tear():
     rng = numpy.random.default_rng(109)
     stream = Stream()
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -12,7 +12,7 @@
 import scenarios
 import schedule
 import study
-from engine import Engine, covariance_update, decode_sample
+from engine import Engine, beam, covariance_update, decode_sample
 from fixed import ExponentOverflow, bitlen, normalize, rsr, sat
 from solver import load, solve
 
@@ -395,6 +395,179 @@
     assert len(after) == params.HALF_FRAMES and all(broadside(beam) for beam in after)
 
 
+# TAGGED CONFIGURATION WORDS
+TAGGED_BLOCK_SHIFTS = (scenarios.TAGGED_SHIFT, scenarios.TAGGED_SHIFT, 12, 9, 11)
+TAG_FIELD = params.TAG_MASK << params.TAG_SHIFT
+
+
+def quantized(vector):
+    return [(round(value.real * 65536), round(value.imag * 65536)) for value in vector]
+
+
+def trial(number):
+    stream = scenarios.Stream()
+    pairs = scenarios.tagged_trial(stream, number)
+    return stream, pairs
+
+
+def model_rows(cycles, length):
+    return Engine().run(cycles, length + params.WEIGHT_BUDGET + 64)
+
+
+def test_tagged_words_ignored():
+    look = quantized(0.75 * scenarios.steering(math.radians(20.0)))
+    other = quantized(0.75 * scenarios.steering(math.radians(-25.0)))
+    for number, tag in enumerate(scenarios.TAGS):
+        stream, pairs = trial(number)
+        assert all(scenarios.tag_of(stream.cycles[tagged]) == tag for tagged, _ in pairs), number
+
+        # every kind of address, first while unsynchronised and then while synchronised
+        kinds = [max(stream.cycles[tagged][3] >> 40, params.ADDRESS_STEER_LAST) for tagged, _ in pairs]
+        every_kind = list(range(params.ADDRESS_STEER_LAST, params.ADDRESS_FREEZE + 1))
+        assert sorted(kinds[:5]) == sorted(kinds[5:]) == every_kind, kinds
+        first_start = next(c for c in range(pairs[0][0], len(stream)) if stream.cycles[c][2] == params.TYPE_START)
+        assert pairs[4][0] < first_start < pairs[5][0], number
+        engine, rows, _ = gen_cases.simulate(stream)
+
+        # both closes use the untagged words alone, and neither is frozen
+        odd = (2 * number + 1) % 8
+        first_steer = [params.STEER_RESET] * 8
+        first_steer[(odd + 2) % 8] = look[(odd + 2) % 8]
+        second_steer = list(first_steer)
+        for element in (odd + 4, odd + 5, odd + 6):
+            second_steer[element % 8] = look[element % 8]
+        second_steer[(2 * number + 3) % 8] = other[(2 * number + 3) % 8]
+        first, second = engine.events.solves
+        assert (first.steer, first.loading) == (first_steer, scenarios.TAGGED_LOADING[0]), number
+        assert (second.steer, second.loading) == (second_steer, scenarios.TAGGED_LOADING[2]), number
+        assert not (first.frozen or first.rejected or second.frozen or second.rejected), number
+        pulses = [cycle for cycle, row in enumerate(rows) if row[2]]
+        assert pulses == [first.report, second.report], number
+
+        # every beam sample with the weights in use and the shift of its block
+        weights = [[params.WEIGHT_RESET] * 8] * 2 + [first.weights] * 2 + [second.weights]
+        assert len(engine.events.beams) == 4 * params.HALF_FRAMES + 64, number
+        for index, (word3, out, n) in enumerate(engine.events.beams):
+            block = index // params.HALF_FRAMES
+            elements = zip(frame_elements(stream.cycles, word3 - params.HALF_FRAMES * params.FRAME_SLOTS),
+                           frame_elements(stream.cycles, word3))
+            snapshot = [(a[0] - b[0], a[1] - b[1]) for a, b in elements]
+            expected = beam(weights[block], snapshot, TAGGED_BLOCK_SHIFTS[block])
+            assert rows[out][:2] == (1, int(n == 0)) and rows[out][5:7] == expected, (number, word3)
+
+
+def test_tagged_words_observable():
+    # Each tagged word taken as untagged, and each untagged word after one lost, must change
+    # the outputs. Otherwise the trial could not tell a design that gets the tag wrong.
+    for number in range(len(scenarios.TAGS)):
+        stream, pairs = trial(number)
+        rows = model_rows(stream.cycles, len(stream))
+        for tagged, following in pairs:
+            untagged = list(stream.cycles)
+            untagged[tagged] = stream.cycles[tagged][:3] + (stream.cycles[tagged][3] & ~TAG_FIELD,)
+            assert model_rows(untagged, len(stream)) != rows, (number, tagged)
+            lost = list(stream.cycles)
+            assert lost[following][2] == params.TYPE_CONFIG and not scenarios.tag_of(lost[following])
+            lost[following] = scenarios.IDLE
+            assert model_rows(lost, len(stream)) != rows, (number, following)
+
+
+def test_tagged_word_in_sample_slot():
+    stream = scenarios.Stream()
+    stream.reset()
+    stream.idle(4)
+    x = scenarios.scene(numpy.random.default_rng(103), 2, inr_db=20.0)
+    scenarios.tagged_errors(stream, x)
+    offending = [c for c, word in enumerate(stream.cycles) if scenarios.tag_of(word)]
+    assert [scenarios.tag_of(stream.cycles[c]) for c in offending] == list(scenarios.TAGS)
+    engine, rows, _ = gen_cases.simulate(stream)
+    kinds = dict(engine.events.frame_errors)
+    assert [kinds.get(cycle) for cycle in offending] == ["a"] * params.SAMPLE_SLOTS + ["d"], kinds
+
+    # the same as an empty slot there
+    empty = scenarios.Stream()
+    empty.cycles = [scenarios.IDLE if c in offending else word for c, word in enumerate(stream.cycles)]
+    assert gen_cases.simulate(empty)[1] == rows
+
+
+# CONFIGURATION PAYLOADS IN OTHER WORD TYPES
+NO_ADDRESS = 0xFF
+
+
+class TypeBlindEngine(Engine):
+    """Also takes the valid words at the given cycles (every cycle for None) as configuration
+    words wherever configuration is accepted, as a framer that looked at no type would."""
+
+    def __init__(self, cycles=None):
+        super().__init__()
+        self.blind = cycles
+        self.states = {}
+
+    def word(self, cycle, valid, kind, data):
+        if not self.synced:
+            state = "unsynchronised"
+        elif (cycle - self.block_start) % params.FRAME_SLOTS < params.SAMPLE_SLOTS:
+            state = "sample slot"
+        else:
+            state = "idle slot"
+        self.states[cycle] = state
+        super().word(cycle, valid, kind, data)
+        if valid and state != "sample slot" and (self.blind is None or cycle in self.blind):
+            self.configure(data)
+
+
+def payload_streams():
+    """Yields each stream with payload words, their positions, and the state and framing error
+    expected at each."""
+    states = ["unsynchronised"] * 2 + ["idle slot"] * 2
+    for number in range(len(scenarios.TAGS)):
+        stream, _ = trial(number)
+        words = scenarios.UNSYNCHRONISED_PAYLOADS + scenarios.SYNCHRONISED_PAYLOADS
+        positions = [c for c, word in enumerate(stream.cycles) if word in words]
+        yield f"trial {number}", stream, positions, states, [None] * 4
+
+    stream = scenarios.Stream()
+    stream.reset()
+    stream.idle(4)
+    scenarios.payload_errors(stream, scenarios.scene(numpy.random.default_rng(103), 2, inr_db=20.0))
+    positions = [c for c, word in enumerate(stream.cycles) if word in scenarios.PAYLOAD_ERROR_WORDS]
+    yield "errors", stream, positions, ["idle slot"] * 2 + ["unsynchronised"] * 3, ["b", "c", None, None, None]
+
+
+def test_payload_words_ignored():
+    for name, stream, positions, states, errors in payload_streams():
+        assert all(stream.cycles[c][2] != params.TYPE_CONFIG for c in positions), name
+        engine, rows, _ = gen_cases.simulate(stream)
+        kinds = dict(engine.events.frame_errors)
+        assert [kinds.get(c) for c in positions] == errors, (name, kinds)
+        blind = TypeBlindEngine(set())
+        assert blind.run(stream.cycles, len(rows)) == rows, name
+        assert [blind.states[c] for c in positions] == states, (name, positions)
+
+        # the same as a word of that type with an address that names no register
+        neutral = scenarios.Stream()
+        neutral.cycles = list(stream.cycles)
+        for c in positions:
+            rst_n, valid, kind, data = stream.cycles[c]
+            neutral.cycles[c] = (rst_n, valid, kind, data | NO_ADDRESS << 40)
+        assert gen_cases.simulate(neutral)[1] == rows, name
+
+
+def test_payload_words_observable():
+    # Each payload word taken as a configuration word must change the outputs, alone in its
+    # trial and together with every other valid word in the whole run. Otherwise the runs could
+    # not tell a framer that ignores the type.
+    for name, stream, positions, _, _ in payload_streams():
+        rows = model_rows(stream.cycles, len(stream))
+        for c in positions:
+            assert TypeBlindEngine({c}).run(stream.cycles, len(rows)) != rows, (name, c)
+
+    for name in ("frame_err", "shift_change"):
+        stream = scenarios.RUNS[name]()
+        rows = model_rows(stream.cycles, len(stream))
+        assert TypeBlindEngine().run(stream.cycles, len(rows)) != rows, name
+
+
 def test_cases_reproducible():
     with tempfile.TemporaryDirectory() as folder:
         for name, build in scenarios.RUNS.items():
