import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import params
import schedule as program_schedule
from fixed import ZERO, bitlen, clamp_exponent, normalize, rsr, sat
from schedule import RECIP_D, entry, rhs

WEIGHT_EXPONENT = params.WEIGHT_EXPONENT

DIAGONAL = [entry(i, i) for i in range(8)]
_schedules = {}


def cached_schedule(lane_depth, recip_latency):
    key = (lane_depth, recip_latency)
    if key not in _schedules:
        _schedules[key] = program_schedule.schedule(lane_depth, recip_latency)
    return _schedules[key]


def load(entries, dmax, loading, steer):
    total = dmax + loading
    shift = bitlen(total) - 17
    file = []
    for q, (re, im) in enumerate(entries):
        if q in DIAGONAL:
            re += loading
        file.append((sat(rsr(re, shift), 18), sat(rsr(im, shift), 18), 0))
    for re, im in steer:
        file.append((re, im, params.STEER_EXPONENT))
    return file


def reciprocal(value, exponent, check):
    if value <= 0:
        return (0, 0, -128), True
    n = bitlen(value)
    mantissa = ((1 << 34) // (value << (17 - n)) + 1) >> 1
    return clamp_exponent(mantissa, 0, -16 - n - exponent, check), False


def lane(x, y, z, y_conj, z_conj, neg, mode, check=False, fixed_exponent=None):
    x_re, x_im, x_exponent = x
    y_re, y_im, y_exponent = y
    z_re, z_im, z_exponent = z
    if y_conj:
        y_im = -y_im
    if z_conj:
        z_im = -z_im
    t_re = y_re * z_re - y_im * z_im
    t_im = y_re * z_im + y_im * z_re
    t_exponent = y_exponent + z_exponent
    exponent = max(x_exponent + 17, t_exponent + 42) - 47
    sign = -1 if neg else 1
    s_re = rsr(x_re, exponent - x_exponent) + sign * rsr(t_re, exponent - t_exponent)
    s_im = rsr(x_im, exponent - x_exponent) + sign * rsr(t_im, exponent - t_exponent)

    # Format cuts for the numerical study: a fixed exponent in place of a float result.
    if fixed_exponent is not None:
        bits = 18
        return (sat(rsr(s_re, fixed_exponent - exponent), bits),
                sat(rsr(s_im, fixed_exponent - exponent), bits), fixed_exponent)

    if mode == "FIX18":
        return (sat(rsr(s_re, -exponent), 18), sat(rsr(s_im, -exponent), 18), 0)
    if mode == "FIX18_REAL":
        return (sat(rsr(s_re, -exponent), 18), 0, 0)
    if mode == "FLT18":
        return normalize(s_re, s_im, exponent, 18, check)
    if mode == "FLT18_REAL":
        return normalize(s_re, 0, exponent, 18, check)
    if mode == "FLT24":
        return normalize(s_re, s_im, exponent, 24, check)
    if mode == "W16":
        return (sat(rsr(s_re, WEIGHT_EXPONENT - exponent), 16), sat(rsr(s_im, WEIGHT_EXPONENT - exponent), 16), WEIGHT_EXPONENT)
    raise ValueError(mode)


class Solver:
    def __init__(self, file, check=False, rhs_fixed=False, multiplier_fixed=False):
        self.state = {("file", q): value for q, value in enumerate(file)}
        self.state[("D",)] = ZERO
        for i in range(8):
            self.state[("M", i)] = ZERO
            self.state[("W", i)] = (0, 0, WEIGHT_EXPONENT)
        for k in range(9):
            self.state[("R", k)] = ZERO
        self.check = check
        self.rhs_fixed = rhs_fixed
        self.multiplier_fixed = multiplier_fixed
        self.rejected = False

    def operand(self, source):
        if source[0] == "zero":
            return ZERO
        return self.state[source]

    def execute(self, op):
        if op.unit == "recip":
            value, exponent = (self.state[op.source][0], self.state[op.source][2])
            if op.source[0] == "file":
                exponent = 0
            result, failed = reciprocal(value, exponent, self.check)
            self.rejected |= failed
            return result
        fixed_exponent = None
        if self.multiplier_fixed and op.kind == "MULT":
            fixed_exponent = -16
        if self.rhs_fixed and op.kind == "RHS":
            fixed_exponent = -16
        if self.rhs_fixed and op.kind in ("Z", "BS"):
            fixed_exponent = -32
        return lane(self.operand(op.x), self.operand(op.y), self.operand(op.z),
                    op.y_conj, op.z_conj, op.neg, op.mode, self.check, fixed_exponent)


def solve(entries, dmax, loading, steer, check=False, lane_depth=params.P,
          recip_latency=params.R, program_order=False, rhs_fixed=False, multiplier_fixed=False):
    """Returns weights (8 x (I, Q)), the rejection flag and the trace (name, issue, result)."""
    ops, issue, end = cached_schedule(lane_depth, recip_latency)
    solver = Solver(load(entries, dmax, loading, steer), check, rhs_fixed, multiplier_fixed)
    trace = []

    if program_order:
        for op in ops:
            result = solver.execute(op)
            solver.state[op.writes()] = result
            trace.append((op.name, None, result))
    else:
        by_cycle = {}
        for index, cycle in enumerate(issue):
            by_cycle.setdefault(cycle, []).append(ops[index])
        landing = {}
        for cycle in range(end + 1):
            for op in by_cycle.get(cycle, []):
                result = solver.execute(op)
                latency = lane_depth if op.unit == "lane" else recip_latency
                landing.setdefault(cycle + latency - 1, []).append((op.writes(), result))
                trace.append((op.name, cycle, result))
            for location, result in landing.pop(cycle, []):
                solver.state[location] = result
        assert not landing

    weights = [solver.state[("W", e)][:2] for e in range(8)]
    return weights, solver.rejected, trace
