import os
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import params
from fixed import rsr, sat
from schedule import entry
from solver import cached_schedule, solve

PAIRS = [(i, j) for i in range(8) for j in range(i, 8)]
IDLE_INPUT = (1, 0, 0, 0)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def decode_sample(data):
    low = (signed(data >> 12, 12), signed(data, 12))
    high = (signed(data >> 36, 12), signed(data >> 24, 12))
    return [low, high]


def covariance_update(entries, snapshot, product_shift=params.PRODUCT_SHIFT):
    for q, (i, j) in enumerate(PAIRS):
        yi_re, yi_im = snapshot[i]
        yj_re, yj_im = snapshot[j]
        re = yi_re * yj_re + yi_im * yj_im
        im = yi_im * yj_re - yi_re * yj_im
        entries[q][0] += rsr(re, product_shift)
        entries[q][1] += rsr(im, product_shift)


def beam(weights, snapshot, shift):
    re = 0
    im = 0
    for (w_re, w_im), (y_re, y_im) in zip(weights, snapshot):
        re += w_re * y_re + w_im * y_im
        im += w_re * y_im - w_im * y_re
    return sat(rsr(re, shift), params.BEAM_BITS), sat(rsr(im, shift), params.BEAM_BITS)


@dataclass
class Solve:
    close: int
    report: int
    weights: list
    rejected: bool
    frozen: bool
    dmax: int
    entries: list
    steer: list
    loading: int
    aborted: bool = False


@dataclass
class Events:
    closes: list = field(default_factory=list)
    solves: list = field(default_factory=list)
    beams: list = field(default_factory=list)          # (word 3 cycle, output cycle, n)
    frame_errors: list = field(default_factory=list)   # (offending cycle, class)
    resets: list = field(default_factory=list)         # (j, k)


class Engine:
    def __init__(self, lanes, product_shift=params.PRODUCT_SHIFT, check=False,
                 lane_depth=params.P, recip_latency=params.R):
        assert lanes in params.LANE_COUNTS, lanes
        self.lanes = lanes
        self.product_shift = product_shift
        self.check = check
        self.lane_depth = lane_depth
        self.recip_latency = recip_latency
        _, _, self.program_end = cached_schedule(lane_depth, recip_latency)
        self.weight_latency = params.weight_latency(self.program_end, lanes)
        self.events = Events()
        self.outputs = {}
        self.beam_shifts = {}                          # word 3 cycle: output shift of its beam
        self.reset_state()

    def reset_state(self):
        self.synced = False
        self.block_start = 0
        self.frame_words = []
        self.first_half = [None] * params.HALF_FRAMES
        self.staging = [params.STEER_RESET] * 8
        self.committed = [params.STEER_RESET] * 8
        self.loading = params.LOADING_RESET
        self.shift = params.SHIFT_RESET
        self.freeze = params.FREEZE_RESET
        self.block_shift = params.SHIFT_RESET
        self.active = [params.WEIGHT_RESET] * 8
        self.pending = []
        self.discard_window()

    def discard_window(self):
        self.window = [[0, 0] for _ in range(params.ENTRIES)]
        self.accepted = 0

    # OUTPUTS
    def emit(self, cycle, **values):
        slot = self.outputs.setdefault(cycle, {})
        for name, value in values.items():
            assert name not in slot, f"two {name} at cycle {cycle}"
            slot[name] = value

    def kill_outputs(self, first):
        for cycle in [c for c in self.outputs if c >= first]:
            del self.outputs[cycle]
        self.events.beams = [beam for beam in self.events.beams if beam[1] < first]
        self.events.frame_errors = [error for error in self.events.frame_errors
                                    if error[0] + params.FERR_LATENCY < first]
        for record in self.events.solves:
            if record.report >= first:
                record.aborted = True

    # CONFIGURATION
    def configure(self, data):
        if (data >> params.TAG_SHIFT) & params.TAG_MASK:
            return
        address = (data >> 40) & 0xFF
        value = data & ((1 << 36) - 1)
        if address <= params.ADDRESS_STEER_LAST:
            self.staging = list(self.staging)
            self.staging[address] = (signed(value >> 18, 18), signed(value, 18))
        elif address == params.ADDRESS_APPLY:
            self.committed = list(self.staging)
        elif address == params.ADDRESS_LOADING:
            self.loading = value & ((1 << params.LOADING_BITS) - 1)
        elif address == params.ADDRESS_SHIFT:
            self.shift = value & 0x1F
        elif address == params.ADDRESS_FREEZE:
            self.freeze = value & 1

    # FRAMING
    def frame_error(self, cycle, kind):
        self.events.frame_errors.append((cycle, kind))
        self.emit(cycle + params.FERR_LATENCY, stat_frame_err=1)
        self.synced = False
        self.discard_window()

    def start_block(self, cycle, data):
        self.synced = True
        self.block_start = cycle
        self.frame_words = []
        self.sample_word(cycle, 0, 0, data)

    def word(self, cycle, valid, kind, data):
        if not self.synced:
            if valid and kind == params.TYPE_START:
                self.start_block(cycle, data)
            elif valid and kind == params.TYPE_CONFIG:
                self.configure(data)
            return

        position = cycle - self.block_start
        slot = position % params.FRAME_SLOTS
        frame = (position // params.FRAME_SLOTS) % params.BLOCK_FRAMES
        if position == params.BLOCK_FRAMES * params.FRAME_SLOTS:
            if valid and kind == params.TYPE_START:
                self.start_block(cycle, data)
            else:
                self.frame_error(cycle, "d")
            return
        if valid and kind == params.TYPE_START:
            self.frame_error(cycle, "c")
            self.start_block(cycle, data)
            return
        if slot < params.SAMPLE_SLOTS:
            if valid and kind == params.TYPE_SAMPLE:
                self.sample_word(cycle, frame, slot, data)
            else:
                self.frame_error(cycle, "a")
            return
        if valid and kind == params.TYPE_SAMPLE:
            self.frame_error(cycle, "b")
        elif valid and kind == params.TYPE_CONFIG:
            self.configure(data)

    # TRANSFORM, BEAM AND COVARIANCE
    def sample_word(self, cycle, frame, slot, data):
        if slot == 0:
            self.frame_words = []
            if frame == params.HALF_FRAMES:
                self.block_shift = self.shift
        self.frame_words += decode_sample(data)
        if slot < params.SAMPLE_SLOTS - 1:
            return
        if frame < params.HALF_FRAMES:
            self.first_half[frame] = self.frame_words
            return
        n = frame - params.HALF_FRAMES
        snapshot = [(a[0] - b[0], a[1] - b[1]) for a, b in zip(self.first_half[n], self.frame_words)]
        self.apply_swaps(cycle)
        beam_i, beam_q = beam(self.active, snapshot, self.block_shift)
        self.beam_shifts[cycle] = self.block_shift
        out = cycle + params.BEAM_LATENCY
        self.emit(out, beam_valid=1, beam_first=int(n == 0), beam_i=beam_i, beam_q=beam_q)
        self.events.beams.append((cycle, out, n))
        if n % params.stride(self.lanes) == 0:
            covariance_update(self.window, snapshot, self.product_shift)
            self.accepted += 1
            if self.accepted == params.WINDOW_SNAPSHOTS:
                self.close(cycle)

    def close(self, cycle):
        entries = [tuple(value) for value in self.window]
        dmax = max(entries[entry(i, i)][0] for i in range(8))
        steer = list(self.committed)
        weights, rejected, _ = solve(entries, dmax, self.loading, steer, check=self.check,
                                     lane_depth=self.lane_depth, recip_latency=self.recip_latency)
        report = cycle + self.weight_latency
        record = Solve(cycle, report, weights, rejected, bool(self.freeze), dmax, entries, steer,
                       self.loading)
        self.events.closes.append(cycle)
        self.events.solves.append(record)
        if rejected:
            self.emit(report, stat_solve_fail=1)
        elif not self.freeze:
            self.emit(report, stat_weights=1)
            self.pending.append((report, weights))
        self.discard_window()

    def apply_swaps(self, cycle):
        # A swap near a beam sample would make the weights of that sample ambiguous.
        for report, weights in list(self.pending):
            if report <= cycle + params.BEAM_LATENCY + params.FRAME_SLOTS:
                assert report < cycle - 2 * params.FRAME_SLOTS, f"swap at {report} near beam at {cycle}"
                self.active = weights
                self.pending.remove((report, weights))

    # CYCLE LOOP
    def run(self, inputs, cycles=None):
        cycles = len(inputs) if cycles is None else cycles
        words = list(inputs[:cycles]) + [IDLE_INPUT] * (cycles - len(inputs))
        reset_outputs = set()
        low_since = None
        for cycle, (rst_n, valid, kind, data) in enumerate(words):
            if rst_n == 0 and low_since is None:
                low_since = cycle
            if rst_n == 1 and low_since is not None:
                self.events.resets.append((low_since, cycle))
                low_since = None

            # rst_n reaches the logic through the pin flop and one more register
            if cycle >= params.RESET_START and words[cycle - params.RESET_START][0] == 0:
                self.reset_state()
                self.kill_outputs(cycle + 1)
                reset_outputs.add(cycle + 1)
                continue
            self.word(cycle, valid, kind, data)
        if low_since is not None:
            self.events.resets.append((low_since, None))
        return self.output_rows(cycles, reset_outputs)

    def output_rows(self, cycles, reset_outputs):
        rows = []
        held = (0, 0)
        for cycle in range(cycles):
            values = self.outputs.get(cycle, {})
            if cycle in reset_outputs:
                assert not values
                held = (0, 0)
            if "beam_i" in values:
                held = (values["beam_i"], values["beam_q"])
            rows.append((values.get("beam_valid", 0), values.get("beam_first", 0),
                         values.get("stat_weights", 0), values.get("stat_solve_fail", 0),
                         values.get("stat_frame_err", 0), held[0], held[1]))
        return rows
