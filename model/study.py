import math
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import params
import scenarios
from scenarios import floor_loading
from engine import covariance_update
from schedule import entry
from solver import solve

LOADING_MAX = (1 << params.LOADING_BITS) - 1
BROADSIDE = [params.STEER_RESET] * 8
WEIGHT_RAIL = 2 ** (params.WEIGHT_BITS - 1)
WINDOW_SEEDS = range(300, 400)
STUDY_LANES = 2            # the specification's figures are for the two-lane build


def window_entries(x, lanes, product_shift=params.PRODUCT_SHIFT):
    """Covariance sums of one window from element samples of 4/L blocks."""
    entries = [[0, 0] for _ in range(params.ENTRIES)]
    for block in range(len(x) // params.BLOCK_FRAMES):
        base = block * params.BLOCK_FRAMES
        for n in range(0, params.HALF_FRAMES, params.stride(lanes)):
            first = x[base + n]
            second = x[base + params.HALF_FRAMES + n]
            snapshot = [(int(a.real - b.real), int(a.imag - b.imag)) for a, b in zip(first, second)]
            covariance_update(entries, snapshot, product_shift)
    return [tuple(value) for value in entries]


def dmax_of(entries):
    return max(entries[entry(i, i)][0] for i in range(8))


def model_weights(entries, loading=0, steer=BROADSIDE, **options):
    weights, rejected, _ = solve(entries, dmax_of(entries), loading, steer, **options)
    return numpy.array([complex(re, im) for re, im in weights]) * 2.0 ** params.WEIGHT_EXPONENT, rejected


def saturated(weights):
    parts = numpy.concatenate([weights.real, weights.imag]) * 2.0 ** -params.WEIGHT_EXPONENT
    return bool(numpy.any(parts >= WEIGHT_RAIL - 1) or numpy.any(parts <= -WEIGHT_RAIL))


def hermitian(entries):
    matrix = numpy.zeros((8, 8), dtype=complex)
    for i in range(8):
        for j in range(i, 8):
            matrix[i, j] = complex(*entries[entry(i, j)])
            matrix[j, i] = numpy.conj(matrix[i, j])
    return matrix


def double_weights(entries, loading=0, steer=BROADSIDE):
    matrix = hermitian(entries) + loading * numpy.eye(8)
    a = numpy.array([complex(re, im) for re, im in steer]) / 65536.0
    z = numpy.linalg.solve(matrix, a)
    return z / numpy.vdot(a, z)


def sinr(weights, signal, interference):
    power = abs(numpy.vdot(weights, signal)) ** 2
    return power / numpy.real(numpy.vdot(weights, interference @ weights))


def db(value):
    return 10.0 * math.log10(value)


class Case:
    """One window of a scene with its true signal and interference-plus-noise covariance."""

    def __init__(self, seed, inr_db=20.0, snr_db=0.0, gains=None, noise=scenarios.NOISE,
                 interferer=scenarios.SIDELOBE, lanes=STUDY_LANES):
        rng = numpy.random.default_rng(seed)
        self.lanes = lanes
        self.x = scenarios.scene(rng, params.window_blocks(lanes), inr_db=inr_db, snr_db=snr_db,
                                 interferer=interferer, gains=gains, noise=noise)
        gain = numpy.diag(gains if gains is not None else numpy.ones(8))
        desired_power = 10 ** ((snr_db or 0.0) / 10) * 2 * noise ** 2
        self.signal = math.sqrt(desired_power) * gain @ scenarios.steering(0.0)
        interference = 2 * noise ** 2 * numpy.eye(8)
        if inr_db is not None:
            a = scenarios.steering(interferer)
            interference = interference + scenarios.inr_amplitude(inr_db, noise) ** 2 * numpy.outer(a, a.conj())
        self.interference = gain @ interference @ gain

    def entries(self, **options):
        return window_entries(self.x, self.lanes, **options)

    def optimum(self):
        return sinr(numpy.linalg.solve(self.interference, self.signal), self.signal, self.interference)


def loss_row(label, case, loading=0, entry_options=None, solve_options=None):
    """Returns the label, the loss of double-precision weights against the optimum, the loss of
    the model's weights against double precision (None when rejected) and a note."""
    entries = case.entries(**(entry_options or {}))
    smallest = min(entries[entry(i, i)][0] for i in range(8))
    note = f"smallest diagonal {smallest}"
    weights, rejected = model_weights(entries, loading, **(solve_options or {}))
    try:
        double_sinr = sinr(double_weights(entries, loading), case.signal, case.interference)
    except numpy.linalg.LinAlgError:
        return (label, None, None, "rejected, " + note + ", singular")
    sample_loss = db(case.optimum() / double_sinr)
    if rejected:
        return (label, sample_loss, None, "rejected, " + note)
    return (label, sample_loss, db(double_sinr / sinr(weights, case.signal, case.interference)), note)


def spread_row(label, loading=0, seeds=WINDOW_SEEDS, **scene):
    """Runs one window per seed. Returns the label, the window count, the median loss of
    double-precision weights against the optimum, the median and worst loss of the model's
    weights against double precision, the rejected and saturated window counts and the
    largest weight part in double precision."""
    double_losses = []
    model_losses = []
    rejected = 0
    clipped = 0
    largest = 0.0
    for seed in seeds:
        case = Case(seed, **scene)
        entries = case.entries()
        reference = double_weights(entries, loading)
        largest = max(largest, numpy.max(numpy.abs(reference.real)), numpy.max(numpy.abs(reference.imag)))
        weights, failed = model_weights(entries, loading)
        if failed:
            rejected += 1
            continue
        clipped += saturated(weights)
        double_sinr = sinr(reference, case.signal, case.interference)
        double_losses.append(db(case.optimum() / double_sinr))
        model_losses.append(db(double_sinr / sinr(weights, case.signal, case.interference)))
    return (label, len(seeds), float(numpy.median(double_losses)), float(numpy.median(model_losses)),
            max(model_losses), rejected, clipped, largest)


def spread_table():
    rows = [spread_row("R10: sidelobe 30 dB INR, 8 LSB noise, no loading", inr_db=30.0, noise=8.0)]
    for noise in (8.0, 12.0):
        loading = scenarios.floor_loading(noise)
        rows.append(spread_row(f"R10: sidelobe 40 dB INR, {noise:.0f} LSB noise, no loading",
                               inr_db=40.0, noise=noise))
        rows.append(spread_row(f"R10: sidelobe 40 dB INR, {noise:.0f} LSB noise, loading {loading}",
                               loading, inr_db=40.0, noise=noise))

    loading = scenarios.floor_loading()
    for degrees, inr, loaded in ((1.5, 30.0, False), (1.5, 40.0, False), (1.5, 40.0, True),
                                 (1.0, 30.0, False), (1.0, 40.0, False)):
        setting = f"loading {loading}" if loaded else "no loading"
        rows.append(spread_row(f"R11: {degrees} deg off look, {inr:.0f} dB INR, 12 LSB noise, {setting}",
                               loading if loaded else 0, inr_db=inr, interferer=math.radians(degrees)))
    return rows


def rejection_table():
    """Counts the unloaded windows that the solve rejects, and the same windows loaded at twice
    the noise floor, by noise level: noise alone over 200 windows, and over 297 windows a wanted
    signal of none, 0 or 10 dB SNR with a sidelobe interferer of none, 10 or 20 dB INR."""
    mixes = [dict(snr_db=snr, inr_db=inr) for snr in (None, 0.0, 10.0) for inr in (None, 10.0, 20.0)]
    rows = []
    for label, scenes, seeds in (("noise alone", [dict(snr_db=None, inr_db=None)], range(1000, 1200)),
                                 ("signal and interferer", mixes, range(2000, 2033))):
        for noise in (4.0, 5.0, 6.0, 7.0):
            loading = floor_loading(noise)
            windows = rejected = rejected_loaded = 0
            for scene in scenes:
                for seed in seeds:
                    entries = Case(seed, noise=noise, **scene).entries()
                    windows += 1
                    rejected += model_weights(entries)[1]
                    rejected_loaded += model_weights(entries, loading)[1]
            rows.append((f"{label}, {noise:.0f} LSB noise", windows, rejected, loading, rejected_loaded))
    return rows


def cases():
    inr = {value: Case(scenarios.INR_SEED + value, inr_db=float(value)) for value in scenarios.INR_SWEEP}
    weak = Case(scenarios.WEAK_SEED, **scenarios.WEAK_ELEMENT)
    low = Case(scenarios.LOW_NOISE_SEED, **scenarios.LOW_NOISE)
    return inr, weak, low


def table():
    inr, weak, low = cases()
    rows = []
    for value, case in inr.items():
        rows.append(loss_row(f"sidelobe interferer {value} dB INR, no loading", case))
    rows.append(loss_row(f"sidelobe interferer 40 dB INR, loading {scenarios.floor_loading()}", inr[40],
                         scenarios.floor_loading()))
    rows.append(loss_row("sidelobe interferer 20 dB INR, largest loading", inr[20], LOADING_MAX))
    rows.append(loss_row("weak element 20 dB down, no loading", weak))
    rows.append(loss_row("weak element 20 dB down, largest loading", weak, LOADING_MAX))
    rows.append(loss_row("R1 cut: RHS in matrix format, 10 dB INR", inr[10], solve_options={"rhs_fixed": True}))
    rows.append(loss_row("R1 cut: RHS in matrix format, 30 dB INR", inr[30], solve_options={"rhs_fixed": True}))
    rows.append(loss_row("R2 cut: 18-bit multiplier, weak element", weak, solve_options={"multiplier_fixed": True}))
    rows.append(loss_row("R6 cut: products drop 10 bits, 6 LSB noise", low,
                         entry_options={"product_shift": 10}))
    rows.append(loss_row("6 LSB noise, products drop 9 bits", low))
    return rows


def main():
    rows = table()
    width = max(len(row[0]) for row in rows)
    print(f"{'case'.ljust(width)}  double dB  model dB  note")
    for label, sample_loss, model_loss, note in rows:
        sample = "-" if sample_loss is None else f"{sample_loss:.2f}"
        model = "-" if model_loss is None else f"{model_loss:.2f}"
        print(f"{label.ljust(width)}  {sample:>9s}  {model:>8s}  {note}")

    rows = spread_table()
    width = max(len(row[0]) for row in rows)
    print()
    print(f"{'case'.ljust(width)}  windows  double dB  model dB  worst dB  rejected  saturated  largest part")
    for label, windows, double, model, worst, rejected, clipped, largest in rows:
        print(f"{label.ljust(width)}  {windows:7d}  {double:9.2f}  {model:8.2f}  {worst:8.2f}  {rejected:8d}"
              f"  {clipped:9d}  {largest:12.2f}")

    rows = rejection_table()
    width = max(len(row[0]) for row in rows)
    print()
    print(f"{'case'.ljust(width)}  windows  rejected unloaded  loading  rejected loaded")
    for label, windows, rejected, loading, rejected_loaded in rows:
        print(f"{label.ljust(width)}  {windows:7d}  {rejected:17d}  {loading:7d}  {rejected_loaded:15d}")


if __name__ == "__main__":
    main()
