import argparse
import contextlib
import inspect
import io
import json
import math
import os
import sys
import tempfile

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases
import params
import scenarios
import schedule
import study
from engine import Engine, beam, covariance_update, decode_sample
from fixed import ExponentOverflow, bitlen, normalize, rsr, sat
from solver import load, solve

DESIGNS = {2: os.path.join(gen_cases.ROOT, "design.json"),
           1: os.path.join(gen_cases.ROOT, "designs", "mvdr_engine_l1.json")}


def expect_failure(function, error=AssertionError):
    try:
        function()
    except error:
        return
    raise AssertionError(f"{function} did not fail")


# ROUNDING
def test_rounding_ties_away_from_zero():
    assert [rsr(x, 1) for x in (-3, -1, 1, 3)] == [-2, -1, 1, 2]
    assert [rsr(x, 2) for x in (-7, -6, -5, 5, 6, 7)] == [-2, -2, -1, 1, 2, 2]
    assert rsr(-4, 2) == -1 and rsr(4, 2) == 1
    assert rsr(5, 0) == 5 and rsr(-5, -3) == -40
    assert sat(131072, 18) == 131071 and sat(-131073, 18) == -131072


def test_normalize():
    assert normalize(0, 0, 5, 18) == (0, 0, -128)
    assert normalize(1, -1, 0, 18) == (65536, -65536, -16)
    assert normalize((1 << 19) - 1, 0, 0, 18) == (131071, 0, 2)
    assert normalize(1, 0, -150, 18) == (0, 0, -128)
    assert normalize(1, 0, 200, 18) == (65536, 0, 127)
    expect_failure(lambda: normalize(1, 0, 200, 18, check=True), ExponentOverflow)


# COVARIANCE
def test_full_scale_covariance():
    entries = [[0, 0] for _ in range(params.ENTRIES)]
    high = (4095, 4095)
    snapshot = [high, (-4095, -4095), (4095, -4095)] + [high] * 5
    for _ in range(params.WINDOW_SNAPSHOTS):
        covariance_update(entries, snapshot)
    assert entries[schedule.entry(0, 0)] == [4192256, 0]
    assert entries[schedule.entry(0, 1)] == [-4192256, 0]
    assert entries[schedule.entry(0, 2)] == [0, 4192256]
    single = [[0, 0] for _ in range(params.ENTRIES)]
    covariance_update(single, snapshot)
    assert single[0] == [65504, 0] and 2 * 4095 ** 2 == 33538050


def test_full_scale_run(lanes):
    engine, _, _ = gen_cases.simulate(scenarios.full_scale(lanes), lanes)
    record = engine.events.solves[0]
    assert record.dmax == 4192256
    assert all(value == (4192256, 0) for value in record.entries)
    assert record.weights == [(2048, 0)] * 8


# Beams of the full-scale run's last block at shift 14, worked by hand from
# beam_i = -2 (y0I + y1Q) and beam_q = 2 (y1I - y0Q)
RAIL_BEAMS = [(8190, 0), (7938, 0), (7936, 0), (-8190, 0),
              (0, 8190), (0, 7938), (0, 7936), (0, -8190),
              (8190, 0), (7938, 0), (7936, 0), (-8190, 0),
              (0, -8190), (0, -7938), (0, -7936), (0, 8190),
              (16380, 0)]
RAIL_PRODUCTS = {"ii": (0, 0), "iq": (0, 1), "qq": (1, 1), "qi": (1, 0)}   # weight part, sample part


def wrapped_beam(weights, snapshot, shift, product):
    """The beam sample with each upper partial product of the given kind that meets
    (-32,768) x (-32) taken as -2^20, as a register of 21 bits holds it."""
    weight_part, sample_part = RAIL_PRODUCTS[product]
    re = 0
    im = 0
    for weight, sample in zip(weights, snapshot):
        re += weight[0] * sample[0] + weight[1] * sample[1]
        im += weight[0] * sample[1] - weight[1] * sample[0]
        if weight[weight_part] == -32768 and sample[sample_part] >> 7 == -32:
            if product in ("ii", "qq"):
                re -= 1 << 28
            else:
                im += (1 << 28) if product == "qi" else -(1 << 28)
    return sat(rsr(re, shift), params.BEAM_BITS), sat(rsr(im, shift), params.BEAM_BITS)


def test_full_scale_weights_of_minus_two(lanes):
    stream = scenarios.full_scale(lanes)
    engine, rows, _ = gen_cases.simulate(stream, lanes)
    record = engine.events.solves[-1]
    assert len(engine.events.solves) == 2 and not (record.rejected or record.frozen or record.aborted)
    assert record.weights == [(-32768, 0), (0, -32768)] + [(0, 0)] * 6, record.weights
    beams = [beam for beam in engine.events.beams if beam[0] > record.report]
    assert [rows[out][5:7] for _, out, _ in beams] == RAIL_BEAMS
    assert all(engine.beam_shifts[word3] == params.SHIFT_RESET for word3, _, _ in beams)

    # each product alone meets -32 at -4,095 and -3,969 and changes a beam part, and never at -3,968
    shown = {product: [] for product in RAIL_PRODUCTS}
    for word3, out, _ in beams:
        elements = zip(frame_elements(stream.cycles, word3 - params.HALF_FRAMES * params.FRAME_SLOTS),
                       frame_elements(stream.cycles, word3))
        snapshot = [(a[0] - b[0], a[1] - b[1]) for a, b in elements]
        assert beam(record.weights, snapshot, params.SHIFT_RESET) == rows[out][5:7]
        for product in RAIL_PRODUCTS:
            if wrapped_beam(record.weights, snapshot, params.SHIFT_RESET, product) != rows[out][5:7]:
                shown[product] += [part for pair in snapshot for part in pair if part <= -3968]
    assert all(sorted(set(values)) == [-4095, -3969] for values in shown.values()), shown


# SCHEDULE
def test_schedule_dependencies(lanes):
    for lane_depth, recip_latency in ((6, 12), (8, 12), (8, 14), (3, 5), (1, 1)):
        ops, issue, end = schedule.schedule(lane_depth, recip_latency)
        schedule.check(ops, issue, lane_depth, recip_latency)
        assert len(ops) == 209
    _, _, end = schedule.schedule(params.P, params.R)
    assert end <= params.WEIGHT_BUDGET - params.LOAD - params.OUT - params.cov_tail(lanes) - params.PIN


# The covariance tail and the weight latency at each lane count, as the RTL gives them
WEIGHT_LATENCY = {1: 361, 2: 343}
COV_TAIL = {1: 42, 2: 24}


def test_weight_latency(lanes):
    _, _, end = schedule.schedule(params.P, params.R)
    assert params.cov_tail(lanes) == COV_TAIL[lanes]
    assert params.weight_latency(end, lanes) == Engine(lanes).weight_latency == WEIGHT_LATENCY[lanes]
    assert WEIGHT_LATENCY[lanes] <= params.WEIGHT_BUDGET


def test_schedule_check_fails_on_bad_schedule():
    ops, issue, _ = schedule.schedule(6, 12)
    names = [op.name for op in ops]
    early = list(issue)
    early[names.index("MULT 1,2")] = issue[names.index("RECIP 1")] + 11
    expect_failure(lambda: schedule.check(ops, early, 6, 12))
    late = list(issue)
    late[names.index("UPD 0,1,1")] = issue[names.index("RECIP 1")] + 1
    expect_failure(lambda: schedule.check(ops, late, 6, 12))


def test_rom_matches_schedule():
    ops, issue, end = schedule.schedule(params.P, params.R)
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "rom.sv")
        schedule.write_rom(path, ops, issue, end, params.P, params.R)
        generated = open(path).read()
    committed = open(schedule.ROM_PATH).read()
    assert generated == committed, "rtl/mvdr_solver_program.sv is stale"
    assert generated.count("// ") - 1 == end + 1


# SOLVER
def random_window(rng, scale=400.0):
    y = numpy.round(scale * (rng.standard_normal((64, 8)) + 1j * rng.standard_normal((64, 8))))
    entries = [[0, 0] for _ in range(params.ENTRIES)]
    for row in y:
        covariance_update(entries, [(int(v.real), int(v.imag)) for v in row])
    return [tuple(value) for value in entries]


def test_solve_against_numpy():
    rng = numpy.random.default_rng(7)
    for trial in range(12):
        entries = random_window(rng, scale=50.0 * (trial + 1))
        angle = rng.uniform(-1.0, 1.0)
        steer = [(int(round(65536 * numpy.cos(angle * e))), int(round(65536 * numpy.sin(angle * e))))
                 for e in range(8)]
        weights, rejected = study.model_weights(entries, 0, steer, check=True)
        reference = study.double_weights(entries, 0, steer)
        assert not rejected
        assert numpy.max(numpy.abs(weights - reference)) < 4.0 * 2.0 ** params.WEIGHT_EXPONENT, trial


def test_schedule_order_equals_program_order():
    rng = numpy.random.default_rng(8)
    for lane_depth, recip_latency in ((6, 12), (8, 14)):
        entries = random_window(rng)
        dmax = study.dmax_of(entries)
        steer = [params.STEER_RESET] * 8
        by_cycle = solve(entries, dmax, 5, steer, lane_depth=lane_depth, recip_latency=recip_latency)
        in_order = solve(entries, dmax, 5, steer, program_order=True)
        assert by_cycle[:2] == in_order[:2]
        assert [t[2] for t in sorted(by_cycle[2])] == [t[2] for t in sorted(in_order[2])]


def test_singular_rejected():
    weights, rejected, _ = solve([(0, 0)] * params.ENTRIES, 0, 0, [params.STEER_RESET] * 8, check=True)
    assert rejected and weights == [(0, 0)] * 8


def test_load_normalisation():
    entries = [(0, 0)] * params.ENTRIES
    entries[0] = (4192256, 0)
    file = load(entries, 4192256, (1 << 23) - 1, [params.STEER_RESET] * 8)
    assert file[0] == (98288, 0, 0) and file[8] == (65536, 0, 0)
    assert file[36] == (65536, 0, -16)


# FORMAT CUTS
def test_r6_product_rounding_cut():
    case = study.cases()[2]
    cut = case.entries(product_shift=10)
    assert min(cut[schedule.entry(i, i)][0] for i in range(8)) == 0
    assert study.model_weights(cut)[1]
    kept = case.entries()
    assert min(kept[schedule.entry(i, i)][0] for i in range(8)) > 0
    assert not study.model_weights(kept)[1]


def test_r1_rhs_format_cut():
    case = study.cases()[0][30]
    _, _, model_loss, _ = study.loss_row("", case)
    _, _, cut_loss, _ = study.loss_row("", case, solve_options={"rhs_fixed": True})
    assert abs(model_loss) < 0.5 and cut_loss > 10.0


def test_r2_multiplier_format_cut():
    case = study.cases()[1]
    _, _, model_loss, _ = study.loss_row("", case)
    _, _, cut_loss, note = study.loss_row("", case, solve_options={"multiplier_fixed": True})
    assert abs(model_loss) < 0.5
    assert note.startswith("rejected") or cut_loss > 3.0


def test_weak_half_largest_diagonal(lanes):
    engine, _, _ = gen_cases.simulate(scenarios.weak_element(lanes), lanes)
    record = engine.events.solves[1]
    diagonal = [record.entries[schedule.entry(i, i)][0] for i in range(8)]
    assert record.dmax == max(diagonal[:3])
    assert bitlen(max(diagonal[3:]) + record.loading) < bitlen(record.dmax + record.loading)


def test_singular_alignment_corners(lanes):
    engine, _, _ = gen_cases.simulate(scenarios.singular(lanes), lanes)
    diagonal, collinear = engine.events.solves[2:4]
    assert not diagonal.rejected and not collinear.rejected

    # back substitution of element 6 under z_7 leaves a 14-bit imaginary sum
    trace = {name: result for name, _, result in solve(diagonal.entries, diagonal.dmax, diagonal.loading,
                                                       diagonal.steer)[2]}
    shift = trace["Z 7"][2] - 5 - trace["RHS 5,6"][2]
    assert diagonal.entries[schedule.entry(6, 7)] == (0, 0) and trace["RHS 5,6"][0] == 0
    assert bitlen(rsr(trace["RHS 5,6"][1], shift)) == 14

    # back substitution of element 1 under z_2 rounds a negative tie
    trace = {name: result for name, _, result in solve(collinear.entries, collinear.dmax, collinear.loading,
                                                       collinear.steer)[2]}
    shift = trace["Z 2"][2] - 5 - trace["BS 3,1"][2]
    value = trace["BS 3,1"][1]
    assert collinear.entries[schedule.entry(1, 2)] == (0, 0) and shift >= 1
    assert value < 0 and value % (1 << shift) == 1 << (shift - 1)
    assert trace["UPD 0,1,1"][0] < 16


# OPERATING LIMITS
def test_r10_floor_loading(lanes):
    scene = dict(inr_db=40.0, noise=8.0)
    unloaded = study.spread_row("", **scene)
    loaded = study.spread_row("", scenarios.floor_loading(8.0), **scene)
    assert unloaded[4] > 3.0
    assert loaded[4] < 0.5 and loaded[5] == 0
    engine, _, _ = gen_cases.simulate(scenarios.inr_sweep(lanes), lanes)
    assert [s.loading for s in engine.events.solves] == [0] * 4 + [scenarios.floor_loading()]
    assert not any(s.rejected or s.aborted for s in engine.events.solves)


def test_r11_near_look_weights(lanes):
    row = study.spread_row("", inr_db=30.0, interferer=scenarios.NEAR_LOOK)
    assert row[4] < 0.5 and row[5] == 0 and row[6] == 0 and row[7] > 1.0
    engine, _, _ = gen_cases.simulate(scenarios.near_look(lanes), lanes)
    record = engine.events.solves[0]
    largest = max(abs(part) for weight in record.weights for part in weight)
    assert 2 ** 14 < largest < study.WEIGHT_RAIL - 1, largest
    case = study.Case(scenarios.NEAR_LOOK_SEED, inr_db=30.0, interferer=scenarios.NEAR_LOOK, lanes=lanes)
    assert record.entries == case.entries()
    _, _, model_loss, _ = study.loss_row("", case)
    assert model_loss < 0.1


# ENGINE
def test_reset_acceptance(lanes):
    stream = scenarios.Stream()
    stream.reset(5)
    x = numpy.zeros((256, 8), dtype=complex)
    stream.idle(1)
    stream.put((1, 1, params.TYPE_START, 0))
    stream.block(x, frames=130)
    engine = Engine(lanes)
    rows = engine.run(stream.cycles, len(stream) + 40)
    start = 5 + 2
    assert engine.events.frame_errors[-1][0] == start + 130 * 8
    first = start + 128 * 8 + 3 + params.BEAM_LATENCY
    assert rows[first][:2] == (1, 1)
    assert not any(row[4] for row in rows[:start + 130 * 8 + params.FERR_LATENCY])


def test_frame_error_latency(lanes):
    stream = scenarios.Stream()
    stream.reset(3)
    stream.idle(4)
    start = stream.block(numpy.zeros((256, 8), dtype=complex), frames=3)
    stream.cycles[stream.at(start, 1, 5)] = (1, 1, params.TYPE_SAMPLE, 0)
    rows = Engine(lanes).run(stream.cycles, len(stream) + 10)
    pulses = [c for c, row in enumerate(rows) if row[4]]
    assert pulses == [stream.at(start, 1, 5) + params.FERR_LATENCY]


def test_idle_slot_sample_in_second_half(lanes):
    engine, _, _ = gen_cases.simulate(scenarios.frame_err(lanes), lanes)
    late = [cycle for cycle, kind in engine.events.frame_errors if kind == "b"][1]
    assert any(word == late - 1 and n == 2 for word, _, n in engine.events.beams)


def test_errors_around_close(lanes):
    stream = scenarios.frame_err(lanes)
    engine, _, _ = gen_cases.simulate(stream, lanes)
    trials = len(scenarios.CLOSE_ERRORS)
    errors = stream.close_errors
    assert len(errors) == trials
    assert set(errors) <= {cycle for cycle, _ in engine.events.frame_errors}
    solves = {record.close: record for record in engine.events.solves}
    for (frame, slot, _), error in zip(scenarios.CLOSE_ERRORS, errors):
        frame = scenarios.close_error_frame(lanes, frame)
        close = error - (frame - params.close_frame(lanes)) * params.FRAME_SLOTS - (slot - 3)
        if close < error:
            record = solves[close]
            assert not record.aborted and record.report == close + engine.weight_latency
        else:
            assert close not in solves
        last = frame - params.HALF_FRAMES - (1 if slot <= 3 else 0)
        before = [beam for beam in engine.events.beams if error - 300 < beam[0] < error]
        after = [beam for beam in engine.events.beams if error <= beam[0] < error + 1000]
        assert before[-1][2] == min(last, params.HALF_FRAMES - 1) and not after


def test_configuration_around_close(lanes):
    engine, rows, _ = gen_cases.simulate(scenarios.freeze(lanes), lanes)
    outcome = [(record.frozen, record.loading) for record in engine.events.solves[-5:]]
    assert outcome == [(False, 0), (False, 1500), (False, 15000), (True, 15000), (True, 15000)], outcome
    assert not any(row[2] for row in rows[engine.events.solves[-2].close:])
    engine, _, _ = gen_cases.simulate(scenarios.steer_tear(lanes), lanes)
    steer = [scenarios.steering(math.radians(angle)) for angle in (30.0, 10.0)]
    for record, vector in zip(engine.events.solves[-2:], steer):
        expected = [(round(value.real * 65536), round(value.imag * 65536)) for value in vector]
        assert record.steer == expected, (record.steer, expected)


# BROADSIDE WEIGHTS FROM RESET
# Output shift of each run's first block, where it is not the reset value
FIRST_SHIFT = {"full_scale": 0, "low_noise": 6, "shift_change": 10}


def rounded(value, shift):
    """value / 2^shift to nearest, ties away from zero, saturated to the beam width."""
    magnitude = (abs(value) + (1 << shift >> 1)) >> shift
    limit = 1 << (params.BEAM_BITS - 1)
    return max(-limit, min(limit - 1, magnitude if value >= 0 else -magnitude))


def frame_elements(words, word3):
    return [part for cycle in range(word3 - 3, word3 + 1) for part in decode_sample(words[cycle][3])]


def element_sums(words, word3):
    """Sums over the eight elements of the transformed snapshot whose word 3 is at the given
    cycle, taken from the input words alone."""
    first = frame_elements(words, word3 - params.HALF_FRAMES * params.FRAME_SLOTS)
    second = frame_elements(words, word3)
    y = [(a[0] - b[0], a[1] - b[1]) for a, b in zip(first, second)]
    return sum(part[0] for part in y), sum(part[1] for part in y)


def run_beams(name, lanes):
    """Each beam sample of a run with its element sums and whether a swap came between the
    last reset and the sample's word 3."""
    stream = scenarios.RUNS[name](lanes)
    engine, rows, _ = gen_cases.simulate(stream, lanes)
    swaps = [record.report for record in engine.events.solves
             if not (record.rejected or record.frozen or record.aborted)]
    releases = [k for _, k in engine.events.resets if k is not None]
    beams = []
    for word3, out, n in engine.events.beams:
        release = max(k for k in releases if k <= word3)
        adapted = any(release < report <= word3 for report in swaps)
        beams.append((word3, out, n, adapted, element_sums(stream.cycles, word3), rows[out]))
    return engine, beams


def broadside(beam, shift=params.SHIFT_RESET):
    *_, sums, row = beam
    return row[5:7] == tuple(rounded(part * params.WEIGHT_RESET[0], shift) for part in sums)


def test_broadside_until_first_swap(lanes):
    assert params.WEIGHT_RESET == (2 ** -params.WEIGHT_EXPONENT // params.ELEMENTS, 0)
    assert Engine(lanes).active == [params.WEIGHT_RESET] * 8
    ties = set()
    saturated = 0
    for name in scenarios.RUNS:
        engine, beams = run_beams(name, lanes)
        unadapted = [beam for beam in beams if not beam[3]]
        assert len(unadapted) >= 2 * params.HALF_FRAMES, name
        assert engine.beam_shifts[unadapted[0][0]] == FIRST_SHIFT.get(name, params.SHIFT_RESET), name
        for (word3, out, n, _, sums, row), previous in zip(unadapted, [None] + unadapted):
            shift = engine.beam_shifts[word3]
            assert out - word3 == params.BEAM_LATENCY and row[:2] == (1, int(n == 0)), (name, word3)
            if previous is not None and previous[2] == n - 1:
                assert out - previous[1] == params.FRAME_SLOTS, (name, word3)
            assert broadside((word3, out, n, False, sums, row), shift), (name, word3, row[5:7], sums)
            if shift == params.SHIFT_RESET:
                assert row[5:7] == tuple(rounded(part, 3) for part in sums), (name, word3)
                ties |= {(part > 0, part < 0) for part in sums if abs(part) % 8 == 4}
            saturated += max(abs(part) for part in row[5:7]) >= (1 << (params.BEAM_BITS - 1)) - 1
    assert ties == {(True, False), (False, True)}, ties
    assert saturated > 0


def first_solve_after_reset(engine, reset):
    _, release = engine.events.resets[reset]
    return min((record for record in engine.events.solves if record.close > release), key=lambda r: r.close)


def test_frozen_first_solve_keeps_broadside(lanes):
    engine, beams = run_beams("freeze", lanes)
    record = first_solve_after_reset(engine, 0)
    assert record.frozen and not record.rejected and record.weights != [params.WEIGHT_RESET] * 8
    after = [beam for beam in beams if record.report < beam[0] < engine.events.resets[1][0]]
    assert len(after) == 32 and all(broadside(beam) for beam in after)
    assert any(row[5:7] != (0, 0) for *_, row in after)


def test_rejected_first_solve_keeps_broadside(lanes):
    engine, beams = run_beams("singular", lanes)
    record = first_solve_after_reset(engine, len(engine.events.resets) - 1)
    assert record.rejected and not record.frozen and record.weights != [params.WEIGHT_RESET] * 8
    after = [beam for beam in beams if beam[0] > record.report]
    assert len(after) == 32 and all(broadside(beam) for beam in after)
    assert any(row[5:7] != (0, 0) for *_, row in after)


def test_reset_restores_broadside(lanes):
    engine, beams = run_beams("reset_mid", lanes)
    j, k = engine.events.resets[-1]
    before = [beam for beam in beams if beam[1] < j]
    assert before[-1][3] and before[-1][2] > 64
    assert len([beam for beam in before if beam[3] and not broadside(beam)]) > 64
    after = [beam for beam in beams if beam[0] > k]
    start = k + params.FIRST_ACCEPT
    assert after[0][0] == start + params.HALF_FRAMES * params.FRAME_SLOTS + 3 and after[0][2] == 0
    assert len(after) == params.HALF_FRAMES and all(broadside(beam) for beam in after)


# TAGGED CONFIGURATION WORDS
TAG_FIELD = params.TAG_MASK << params.TAG_SHIFT


def tagged_block_shifts(lanes):
    """Shift of each block of a tagged trial: the block after block 1 takes 12, the last block
    of the second window 9 and the block after it 11."""
    window = params.window_blocks(lanes)
    shifts = [scenarios.TAGGED_SHIFT] * 2 + [12] * (2 * window - 3) + [9, 11]
    return shifts


def quantized(vector):
    return [(round(value.real * 65536), round(value.imag * 65536)) for value in vector]


def trial(number, lanes):
    stream = scenarios.Stream()
    pairs = scenarios.tagged_trial(stream, number, lanes)
    return stream, pairs


def model_rows(cycles, length, lanes):
    return Engine(lanes).run(cycles, length + params.WEIGHT_BUDGET + 64)


def untagged(word):
    return word[:3] + (word[3] & ~TAG_FIELD,)


def test_tagged_words_ignored(lanes):
    look = quantized(0.75 * scenarios.steering(math.radians(20.0)))
    other = quantized(0.75 * scenarios.steering(math.radians(-25.0)))
    window = params.window_blocks(lanes)
    for number, tag in enumerate(scenarios.TAGS):
        stream, pairs = trial(number, lanes)
        assert all(scenarios.tag_of(stream.cycles[tagged]) == tag for tagged, _ in pairs), number

        # every kind of address, first while unsynchronised and then while synchronised
        kinds = [max(stream.cycles[tagged][3] >> 40, params.ADDRESS_STEER_LAST) for tagged, _ in pairs]
        every_kind = list(range(params.ADDRESS_STEER_LAST, params.ADDRESS_FREEZE + 1))
        assert sorted(kinds[:5]) == sorted(kinds[5:]) == every_kind, kinds
        first_start = next(c for c in range(pairs[0][0], len(stream)) if stream.cycles[c][2] == params.TYPE_START)
        assert pairs[4][0] < first_start < pairs[5][0], number
        engine, rows, _ = gen_cases.simulate(stream, lanes)

        # both closes use the untagged words alone, and neither is frozen
        odd = (2 * number + 1) % 8
        first_steer = [params.STEER_RESET] * 8
        first_steer[(odd + 2) % 8] = look[(odd + 2) % 8]
        second_steer = list(first_steer)
        for element in (odd + 4, odd + 5, odd + 6):
            second_steer[element % 8] = look[element % 8]
        second_steer[(2 * number + 3) % 8] = other[(2 * number + 3) % 8]
        first, second = engine.events.solves
        assert (first.steer, first.loading) == (first_steer, scenarios.TAGGED_LOADING[0]), number
        assert (second.steer, second.loading) == (second_steer, scenarios.TAGGED_LOADING[2]), number
        assert not (first.frozen or first.rejected or second.frozen or second.rejected), number
        pulses = [cycle for cycle, row in enumerate(rows) if row[2]]
        assert pulses == [first.report, second.report], number

        # every beam sample with the weights in use and the shift of its block
        weights = [[params.WEIGHT_RESET] * 8] * window + [first.weights] * window + [second.weights]
        shifts = tagged_block_shifts(lanes)
        assert len(engine.events.beams) == 2 * window * params.HALF_FRAMES + 64, number
        for index, (word3, out, n) in enumerate(engine.events.beams):
            block = index // params.HALF_FRAMES
            elements = zip(frame_elements(stream.cycles, word3 - params.HALF_FRAMES * params.FRAME_SLOTS),
                           frame_elements(stream.cycles, word3))
            snapshot = [(a[0] - b[0], a[1] - b[1]) for a, b in elements]
            expected = beam(weights[block], snapshot, shifts[block])
            assert rows[out][:2] == (1, int(n == 0)) and rows[out][5:7] == expected, (number, word3)


def test_tagged_words_observable(lanes):
    # Each tagged word taken as untagged, and each untagged word after one lost, must change
    # the outputs. Otherwise the trial could not tell a design that gets the tag wrong.
    for number in range(len(scenarios.TAGS)):
        stream, pairs = trial(number, lanes)
        rows = model_rows(stream.cycles, len(stream), lanes)
        for tagged, following in pairs:
            changed = list(stream.cycles)
            changed[tagged] = untagged(stream.cycles[tagged])
            assert model_rows(changed, len(stream), lanes) != rows, (number, tagged)
            lost = list(stream.cycles)
            assert lost[following][2] == params.TYPE_CONFIG and not scenarios.tag_of(lost[following])
            lost[following] = scenarios.IDLE
            assert model_rows(lost, len(stream), lanes) != rows, (number, following)


def test_tagged_word_in_sample_slot(lanes):
    stream = scenarios.Stream()
    stream.reset()
    stream.idle(4)
    x = scenarios.scene(numpy.random.default_rng(103), 2, inr_db=20.0)
    scenarios.tagged_errors(stream, x)
    offending = [c for c, word in enumerate(stream.cycles) if scenarios.tag_of(word)]
    assert [scenarios.tag_of(stream.cycles[c]) for c in offending] == list(scenarios.TAGS)
    engine, rows, _ = gen_cases.simulate(stream, lanes)
    kinds = dict(engine.events.frame_errors)
    assert [kinds.get(cycle) for cycle in offending] == ["a"] * params.SAMPLE_SLOTS + ["d"], kinds

    # the same as an empty slot there
    empty = scenarios.Stream()
    empty.cycles = [scenarios.IDLE if c in offending else word for c, word in enumerate(stream.cycles)]
    assert gen_cases.simulate(empty, lanes)[1] == rows


def tagged_entry_stream():
    stream = scenarios.Stream()
    stream.reset()
    stream.idle(4)
    scenarios.tagged_entries(stream, scenarios.scene(numpy.random.default_rng(103), 2, inr_db=20.0))
    return stream


def test_tagged_words_around_errors(lanes):
    # Errors (b), (c) and (d), each with two-bit tags in the idle slots before and after the
    # offending slot; every tagged word taken as untagged changes the outputs.
    stream = tagged_entry_stream()
    engine, rows, _ = gen_cases.simulate(stream, lanes)
    kinds = dict(engine.events.frame_errors)
    tagged = [c for c, word in enumerate(stream.cycles) if scenarios.tag_of(word)]
    tags = {scenarios.tag_of(stream.cycles[c]) for c in tagged}
    assert len(tags) == 4 and all(bin(tag).count("1") == 2 for tag in tags), tags
    entries = [kinds[c] for c in sorted(kinds) if kinds[c] in "bcd"]
    assert entries == ["b", "c", "d"], kinds
    for kind in "bcd":
        error = next(c for c in sorted(kinds) if kinds[c] == kind)
        assert any(c < error for c in tagged if error - c < params.FRAME_SLOTS), kind
        assert any(c > error for c in tagged if c - error < params.FRAME_SLOTS), kind
    adjacent = [c for c in tagged if kinds.get(c - 1) in ("b", "d")]
    assert len(adjacent) == 2, adjacent
    for c in tagged:
        changed = list(stream.cycles)
        changed[c] = untagged(stream.cycles[c])
        assert model_rows(changed, len(stream), lanes)[:len(rows)] != rows, c


def test_tagged_clear_while_frozen(lanes):
    stream = scenarios.freeze(lanes)
    engine, rows, _ = gen_cases.simulate(stream, lanes)
    record = engine.events.solves[-1]
    assert record.frozen and not record.rejected
    clears = [c for c, word in enumerate(stream.cycles)
              if scenarios.tag_of(word) and word[3] >> 40 == params.ADDRESS_FREEZE]
    assert len(clears) == 2 and {scenarios.tag_of(stream.cycles[c]) for c in clears} <= set(scenarios.MIXED_TAGS)
    assert all(engine.events.solves[-2].close < c < record.close for c in clears)
    for c in clears:
        changed = list(stream.cycles)
        changed[c] = untagged(stream.cycles[c])
        assert model_rows(changed, len(stream), lanes)[:len(rows)] != rows, c


# CONFIGURATION PAYLOADS IN OTHER WORD TYPES
NO_ADDRESS = 0xFF


class TypeBlindEngine(Engine):
    """Also takes the valid words at the given cycles (every cycle for None) as configuration
    words wherever configuration is accepted, as a framer that looked at no type would."""

    def __init__(self, lanes, cycles=None):
        super().__init__(lanes)
        self.blind = cycles
        self.states = {}

    def word(self, cycle, valid, kind, data):
        if not self.synced:
            state = "unsynchronised"
        elif (cycle - self.block_start) % params.FRAME_SLOTS < params.SAMPLE_SLOTS:
            state = "sample slot"
        else:
            state = "idle slot"
        self.states[cycle] = state
        super().word(cycle, valid, kind, data)
        if valid and state != "sample slot" and (self.blind is None or cycle in self.blind):
            self.configure(data)


def payload_streams(lanes):
    """Yields each stream with payload words, their positions, and the state and framing error
    expected at each."""
    states = ["unsynchronised"] * 2 + ["idle slot"] * 2
    for number in range(len(scenarios.TAGS)):
        stream, _ = trial(number, lanes)
        words = scenarios.UNSYNCHRONISED_PAYLOADS + scenarios.SYNCHRONISED_PAYLOADS
        positions = [c for c, word in enumerate(stream.cycles) if word in words]
        yield f"trial {number}", stream, positions, states, [None] * 4

    stream = scenarios.Stream()
    stream.reset()
    stream.idle(4)
    scenarios.payload_errors(stream, scenarios.scene(numpy.random.default_rng(103), 2, inr_db=20.0))
    positions = [c for c, word in enumerate(stream.cycles) if word in scenarios.PAYLOAD_ERROR_WORDS]
    yield "errors", stream, positions, ["idle slot"] * 2 + ["unsynchronised"] * 3, ["b", "c", None, None, None]


def test_payload_words_ignored(lanes):
    for name, stream, positions, states, errors in payload_streams(lanes):
        assert all(stream.cycles[c][2] != params.TYPE_CONFIG for c in positions), name
        engine, rows, _ = gen_cases.simulate(stream, lanes)
        kinds = dict(engine.events.frame_errors)
        assert [kinds.get(c) for c in positions] == errors, (name, kinds)
        blind = TypeBlindEngine(lanes, set())
        assert blind.run(stream.cycles, len(rows)) == rows, name
        assert [blind.states[c] for c in positions] == states, (name, positions)

        # the same as a word of that type with an address that names no register
        neutral = scenarios.Stream()
        neutral.cycles = list(stream.cycles)
        for c in positions:
            rst_n, valid, kind, data = stream.cycles[c]
            neutral.cycles[c] = (rst_n, valid, kind, data | NO_ADDRESS << 40)
        assert gen_cases.simulate(neutral, lanes)[1] == rows, name


def test_payload_words_observable(lanes):
    # Each payload word taken as a configuration word must change the outputs, alone in its
    # trial and together with every other valid word in the whole run. Otherwise the runs could
    # not tell a framer that ignores the type.
    for name, stream, positions, _, _ in payload_streams(lanes):
        rows = model_rows(stream.cycles, len(stream), lanes)
        for c in positions:
            assert TypeBlindEngine(lanes, {c}).run(stream.cycles, len(rows)) != rows, (name, c)

    for name in ("frame_err", "shift_change"):
        stream = scenarios.RUNS[name](lanes)
        rows = model_rows(stream.cycles, len(stream), lanes)
        assert TypeBlindEngine(lanes).run(stream.cycles, len(rows)) != rows, name


# CASE SETS
def case_folders(lanes):
    root = gen_cases.LANE_FOLDERS[lanes]
    others = {os.path.realpath(folder) for folder in gen_cases.LANE_FOLDERS.values()}
    return {name for name in os.listdir(root) if os.path.isdir(os.path.join(root, name))
            and os.path.realpath(os.path.join(root, name)) not in others}


def test_every_run_solves(lanes):
    # Every run reaches at least one window close whose solve is answered within the run.
    for name, build in scenarios.RUNS.items():
        engine, rows, _ = gen_cases.simulate(build(lanes), lanes)
        answered = [record for record in engine.events.solves if not record.aborted and record.report < len(rows)]
        assert answered, name


def test_cases_reproducible(lanes):
    for name, build in scenarios.RUNS.items():
        first, _, _ = gen_cases.case_files(build(lanes), lanes)
        second, _, _ = gen_cases.case_files(build(lanes), lanes)
        assert first == second, name
        for file_name, lines in first.items():
            path = os.path.join(gen_cases.LANE_FOLDERS[lanes], name, file_name)
            committed = open(path).read()
            assert committed == "".join(line + "\n" for line in lines), f"{path} is stale"


def test_runs_listed(lanes):
    folders = case_folders(lanes)
    assert folders == set(scenarios.RUNS), folders ^ set(scenarios.RUNS)
    with open(DESIGNS[lanes]) as handle:
        design = json.load(handle)
    bench = design["bench"]
    plusargs = bench["plusargs"]
    tests = [word for run in plusargs for word in run.split() if word.startswith("+test=")]
    assert len(tests) == len(plusargs), plusargs
    assert sorted(tests) == sorted(f"+test={name}" for name in scenarios.RUNS), plusargs
    assert len(plusargs) <= 12
    define = f"MVDR_LANES={lanes}"
    assert design["defines"] == [define] and bench["defines"] == [define], (design["defines"], bench["defines"])
    folder = os.path.relpath(gen_cases.LANE_FOLDERS[lanes], gen_cases.ROOT)
    assert bench["data"] == [folder], bench["data"]


def test_generator_stops_on_unreached_word():
    x = numpy.zeros((512, 8), dtype=complex)
    word = scenarios.config_word(params.ADDRESS_SHIFT, 5)
    expect_failure(lambda: scenarios.Stream().blocks(x, {2: {10: [word]}}), scenarios.CaseError)
    expect_failure(lambda: scenarios.Stream().block(x, {3: [word]}, frames=3), scenarios.CaseError)
    expect_failure(lambda: scenarios.merged({0: {5: [word]}}, {0: {5: [word]}}), scenarios.CaseError)

    # a word in a frame that a later cut removes
    stream = scenarios.Stream()
    start = stream.block(x[:256], {200: [word]})
    del stream.cycles[stream.at(start, 150, 0):]
    expect_failure(stream.verify, scenarios.CaseError)

    # the generator itself exits with a message and writes nothing
    def unreached(lanes):
        stream = scenarios.Stream()
        stream.reset()
        stream.blocks(x, scenarios.at_close(lanes, -1, [word]))
        return stream

    with tempfile.TemporaryDirectory() as folder:
        runs = dict(scenarios.RUNS)
        scenarios.RUNS["unreached"] = unreached
        argv = sys.argv
        sys.argv = ["gen_cases.py", "--lanes", "1", "--out", folder, "unreached"]
        try:
            with contextlib.redirect_stdout(io.StringIO()):
                gen_cases.main()
        except SystemExit as stop:
            assert stop.code and "blocks [3]" in str(stop.code), stop.code
        else:
            raise AssertionError("the generator accepted a word past the scene's last block")
        finally:
            sys.argv = argv
            scenarios.RUNS.clear()
            scenarios.RUNS.update(runs)
        assert os.listdir(folder) == []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, choices=params.LANE_COUNTS, action="append",
                        help="lane count of the tests that depend on it; every count if none")
    arguments = parser.parse_args()
    lane_counts = arguments.lanes or list(params.LANE_COUNTS)

    runs = []
    for name, function in globals().items():
        if not name.startswith("test_"):
            continue
        if inspect.signature(function).parameters:
            runs += [(f"{name} L={lanes}", function, (lanes,)) for lanes in lane_counts]
        else:
            runs.append((name, function, ()))
    failed = 0
    for name, function, arguments in runs:
        try:
            function(*arguments)
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
    print(f"{len(runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
