import math
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import params

FRAME = params.FRAME_SLOTS
IDLE = (1, 0, 0, 0)
NOISE = 12.0                       # noise per part, LSB
SIDELOBE = math.asin(0.375)        # first sidelobe of the uniform eight-element array
INTERFERER = math.asin(-0.6)


# SIGNALS
def steering(angle):
    return numpy.exp(1j * math.pi * numpy.arange(8) * math.sin(angle))


def snapshots(rng, frames, sources=(), noise=NOISE, gains=None):
    """Element samples: sources are (angle, amplitude, kind); kind 'gauss' has an rms of
    amplitude, 'constant' a fixed modulus and random phase."""
    x = noise * (rng.standard_normal((frames, 8)) + 1j * rng.standard_normal((frames, 8)))
    for angle, amplitude, kind in sources:
        if kind == "constant":
            s = amplitude * numpy.exp(2j * math.pi * rng.random(frames))
        else:
            s = amplitude * (rng.standard_normal(frames) + 1j * rng.standard_normal(frames)) / math.sqrt(2)
        x += numpy.outer(s, steering(angle))
    if gains is not None:
        x *= numpy.asarray(gains)
    return quantize(x)


def designed(lanes, snapshots, between=None, blocks=None):
    """Blocks whose accepted snapshots are the given transformed values, each a dict of
    element: value, and whose other snapshots come from between (zero if none). The default
    is one window of blocks."""
    stride = params.stride(lanes)
    blocks = params.window_blocks(lanes) if blocks is None else blocks
    y = numpy.zeros((blocks * params.HALF_FRAMES, 8), dtype=complex)
    if between is not None:
        y += between
    y[::stride] = 0
    for index, values in enumerate(snapshots):
        for element, value in values.items():
            y[index * stride, element] = value
    return numpy.concatenate([transformed(y[b * params.HALF_FRAMES:(b + 1) * params.HALF_FRAMES])
                              for b in range(blocks)])


def transformed(y):
    """One block of element samples whose transformed samples are y (128 x 8)."""
    half = numpy.floor(y.real / 2) + 1j * numpy.floor(y.imag / 2)
    return numpy.concatenate([half, half - y])


def quantize(x):
    re = numpy.clip(numpy.round(x.real), -2048, 2047).astype(int)
    im = numpy.clip(numpy.round(x.imag), -2048, 2047).astype(int)
    return re + 1j * im


def inr_amplitude(inr_db, noise=NOISE):
    return math.sqrt(10 ** (inr_db / 10) * 2 * noise ** 2)


def noise_floor(noise=NOISE):
    """Mean diagonal sum from element noise alone, in covariance-sum units."""
    # y is the difference of two samples, so |y|^2 averages 4 noise^2 before the product shift.
    return params.WINDOW_SNAPSHOTS * 4 * noise ** 2 / 2 ** params.PRODUCT_SHIFT


def floor_loading(noise=NOISE):
    return int(round(2 * noise_floor(noise)))


def scene(rng, blocks, inr_db=20.0, snr_db=0.0, interferer=SIDELOBE, gains=None, noise=NOISE):
    sources = []
    if snr_db is not None:
        sources.append((0.0, math.sqrt(10 ** (snr_db / 10) * 2 * noise ** 2), "gauss"))
    if inr_db is not None:
        sources.append((interferer, inr_amplitude(inr_db, noise), "constant"))
    return snapshots(rng, blocks * params.BLOCK_FRAMES, sources, noise, gains)


# WORDS
def sample_data(x, k):
    data = 0
    for half, element in enumerate((2 * k, 2 * k + 1)):
        re = int(x[element].real) & 0xFFF
        im = int(x[element].imag) & 0xFFF
        data |= ((re << 12) | im) << (24 * half)
    return data


def config_word(address, value):
    return (1, 1, params.TYPE_CONFIG, (address << 40) | (value & ((1 << 36) - 1)))


def tagged(word, tag):
    rst_n, valid, kind, data = word
    return (rst_n, valid, kind, data | (tag << params.TAG_SHIFT))


def tag_of(word):
    return word[3] >> params.TAG_SHIFT & params.TAG_MASK if word[2] == params.TYPE_CONFIG else 0


def retyped(word, kind):
    rst_n, valid, _, data = word
    return (rst_n, valid, kind, data)


def steer_value(weight):
    re = int(round(weight.real * 65536))
    im = int(round(weight.imag * 65536))
    return ((re & 0x3FFFF) << 18) | (im & 0x3FFFF)


def steer_words(angle):
    return vector_words(steering(angle))


def vector_words(vector):
    return [config_word(e, steer_value(vector[e])) for e in range(8)] + [config_word(params.ADDRESS_APPLY, 0)]


class CaseError(Exception):
    pass


class Stream:
    def __init__(self):
        self.cycles = []
        self.placed = []           # (position, word) of every configuration word given to block()

    def __len__(self):
        return len(self.cycles)

    def reset(self, length=4):
        self.cycles += [(0, 0, 0, 0)] * length

    def idle(self, length):
        self.cycles += [IDLE] * length

    def put(self, word):
        self.cycles.append(word)

    def block(self, x, configs=None, frames=params.BLOCK_FRAMES):
        """One block of 256 frames from x (256 x 8); configs maps a frame to its idle-slot words."""
        start = len(self.cycles)
        unreached = sorted(frame for frame in (configs or {}) if not 0 <= frame < frames)
        if unreached:
            raise CaseError(f"configuration for frames {unreached} of a block of {frames} frames")
        for f in range(frames):
            for k in range(params.SAMPLE_SLOTS):
                kind = params.TYPE_START if f == 0 and k == 0 else params.TYPE_SAMPLE
                self.cycles.append((1, 1, kind, sample_data(x[f], k)))
            words = list((configs or {}).get(f, []))
            if len(words) > params.FRAME_SLOTS - params.SAMPLE_SLOTS:
                raise CaseError(f"{len(words)} configuration words in frame {f}")
            for slot, word in enumerate(words, params.SAMPLE_SLOTS):
                if word != IDLE:
                    self.placed.append((self.at(start, f, slot), word))
            self.cycles += words + [IDLE] * (4 - len(words))
        return start

    def blocks(self, x, configs=None):
        count = len(x) // params.BLOCK_FRAMES
        unreached = sorted(block for block in (configs or {}) if not 0 <= block < count)
        if unreached:
            raise CaseError(f"configuration for blocks {unreached} of a scene of {count} blocks")
        starts = []
        for b in range(count):
            part = x[b * params.BLOCK_FRAMES:(b + 1) * params.BLOCK_FRAMES]
            starts.append(self.block(part, (configs or {}).get(b)))
        return starts

    def at(self, start, frame, slot):
        return start + frame * FRAME + slot

    def verify(self):
        """Every configuration word placed in a block is still in its slot of the final stream."""
        for position, word in self.placed:
            if position >= len(self.cycles) or self.cycles[position] != word:
                raise CaseError(f"configuration word {word[3]:012x} placed at cycle {position} is not in the stream")


def at_close(lanes, offset, words, window=0):
    """Configuration keys for the words in frame close + offset of a window's last block,
    counted in blocks from the first block of the scene."""
    return {(window + 1) * params.window_blocks(lanes) - 1: {params.close_frame(lanes) + offset: words}}


def merged(*configs):
    result = {}
    for config in configs:
        for block, frames in config.items():
            for frame, words in frames.items():
                if frame in result.setdefault(block, {}):
                    raise CaseError(f"two sets of words for frame {frame} of block {block}")
                result[block][frame] = words
    return result


# RUNS
INR_SWEEP = (10, 20, 30, 40)
INR_SEED = 200
WEAK_SEED = 250
WEAK_ELEMENT = dict(inr_db=20.0, snr_db=-10.0, gains=[0.1] + [1.0] * 7, noise=100.0)
WEAK_HALF = dict(inr_db=20.0, snr_db=-10.0, gains=[1.0] * 3 + [0.25] * 5, noise=100.0)
LOW_NOISE_SEED = 2
LOW_NOISE = dict(inr_db=None, snr_db=None, noise=6.0)
NEAR_LOOK = math.radians(1.5)
NEAR_LOOK_SEED = 310
FROZEN_FIRST_SEED = 320
REJECTED_FIRST_SEED = 330
TAGS = (0x1, 0x2, 0x4, 0x8, 0xF)   # bits 36 to 39 alone, then all four
MIXED_TAGS = (0x3, 0x5, 0xA, 0xC)  # two bits each
TAGGED_SEED = 340
RAIL_STEERING = [-0.25, -0.25j] + [0] * 6
RAIL_LOADING = 1 << 20
RAIL_PARTS = ((0, 1), (0, 1j), (1, 1j), (1, 1))    # products wI yI, wI yQ, wQ yQ, wQ yI
RAIL_VALUES = (-4095, -3969, -3968, 4095)


def workload(lanes):
    rng = numpy.random.default_rng(101)
    stream = Stream()
    stream.reset()
    stream.idle(4)
    stream.put(config_word(params.ADDRESS_LOADING, 64))
    stream.put(config_word(params.ADDRESS_SHIFT, 14))
    stream.idle(2)
    x = scene(rng, 8, inr_db=20.0, snr_db=0.0)
    stream.blocks(x)
    return stream


def reset_mid(lanes):
    rng = numpy.random.default_rng(102)
    stream = Stream()
    window = params.window_blocks(lanes)

    # block start one cycle before the first accepted cycle (ignored) and in it
    stream.reset(4)
    x = scene(rng, window, inr_db=20.0)
    stream.idle(1)
    stream.put((1, 1, params.TYPE_START, sample_data(x[0], 0)))
    stream.blocks(x)

    # reset while the solve runs, so no status pulse
    stream.idle(150)
    stream.reset(3)
    x = scene(rng, window + 1, inr_db=30.0, interferer=INTERFERER)
    stream.idle(1)
    stream.put((1, 1, params.TYPE_START, sample_data(x[0], 0)))
    starts = stream.blocks(x)

    # reset in mid-traffic with beams in flight
    del stream.cycles[stream.at(starts[-1], 201, 2):]
    stream.reset(6)
    stream.idle(1)
    stream.put(config_word(params.ADDRESS_SHIFT, 9))
    stream.blocks(scene(rng, 1, inr_db=None))
    return stream


def frame_err(lanes):
    rng = numpy.random.default_rng(103)
    stream = Stream()
    stream.reset()
    stream.idle(3)
    x = scene(rng, 7, inr_db=20.0)
    for _ in range(params.window_blocks(lanes) // 2):
        stream.blocks(x[:2 * 256])

    # (a) missing word in the second half, beams before it still leave
    start = stream.block(x[512:768])
    del stream.cycles[stream.at(start, 148, 2):]
    stream.idle(6)

    # nothing while unsynced except configuration
    stream.put((1, 1, params.TYPE_SAMPLE, 0x123456789ABC))
    stream.put((1, 1, params.TYPE_RESERVED, 0xFFFFFFFFFFFF))
    stream.put(config_word(params.ADDRESS_SHIFT, 12))
    stream.idle(9)

    # (b) sample word in an idle slot
    start = stream.block(x[768:1024])
    del stream.cycles[stream.at(start, 5, 5):]
    stream.put((1, 1, params.TYPE_SAMPLE, sample_data(x[768 + 5], 0)))
    stream.idle(7)

    # (b) in the second half, right after word 3, whose beam still leaves
    start = stream.block(x[768:1024])
    del stream.cycles[stream.at(start, 130, 4):]
    stream.put((1, 1, params.TYPE_SAMPLE, sample_data(x[768 + 130], 0)))
    stream.idle(7)

    # (a) configuration word in a sample slot is not applied; reserved word in an idle slot is nothing
    start = stream.block(x[1024:1280])
    stream.cycles[stream.at(start, 3, 6)] = (1, 1, params.TYPE_RESERVED, 0xABCDEF012345)
    del stream.cycles[stream.at(start, 130, 1):]
    stream.put(config_word(params.ADDRESS_SHIFT, 3))
    stream.idle(6)

    # (c) block start in an idle slot starts a new block at once
    start = stream.block(x[1280:1536])
    del stream.cycles[stream.at(start, 140, 6):]

    # that block runs in full, then (d) the next block start is missing
    start = stream.block(x[1536:1792])
    stream.block(x[1536:1792], frames=2)
    stream.cycles[stream.at(start, 256, 0)] = (1, 1, params.TYPE_SAMPLE, sample_data(x[1536], 0))

    # (c) in a sample slot after a fresh start, then (a) reserved word in a sample slot
    stream.idle(11)
    start = stream.block(x[256:512], frames=10)
    del stream.cycles[stream.at(start, 3, 2):]
    start = stream.block(x[256:512], frames=10)
    stream.cycles[stream.at(start, 6, 1)] = (1, 1, params.TYPE_RESERVED, 0)
    stream.idle(9)
    tagged_errors(stream, x)
    payload_errors(stream, x)
    stream.close_errors = close_errors(stream, rng, lanes)
    tagged_entries(stream, x)
    return stream


# A tagged configuration word in a sample slot is framing error (a) and is not applied, as any
# configuration word there. Each trial writes a new shift in an idle slot first, so the block
# after the error shows whether the tagged shift took its place. The last trial puts a tagged
# word where the next block start belongs, which is error (d).
TAGGED_ERROR_SHIFT = 4


def tagged_errors(stream, x):
    wrong = config_word(params.ADDRESS_SHIFT, TAGGED_ERROR_SHIFT)
    for slot in range(params.SAMPLE_SLOTS):
        start = stream.block(x[:256], {1: [config_word(params.ADDRESS_SHIFT, 11 - slot)]}, frames=3)
        offending = stream.at(start, 2, slot)
        stream.cycles[offending] = tagged(wrong, TAGS[slot])
        del stream.cycles[offending + 1:]
        stream.idle(6)
        start = stream.block(x[256:512])
        del stream.cycles[stream.at(start, 136, 0):]
        stream.idle(6)

    stream.block(x[:256], {200: [config_word(params.ADDRESS_SHIFT, 12)]})
    stream.put(tagged(wrong, TAGS[-1]))
    stream.idle(6)
    start = stream.block(x[256:512])
    del stream.cycles[stream.at(start, 136, 0):]
    stream.idle(6)


# CONFIGURATION PAYLOADS IN OTHER WORD TYPES
# Words of type 0, 1 and 3 whose data read as an untagged shift word write nothing: a sample
# word in an idle slot (b), a block start in an idle slot (c), and a reserved, a sample and a
# block-start word while unsynchronised. Each trial writes a new shift first, and the block
# after it shows which shift is in use. Every block start here is followed by an empty slot,
# error (a), so that its data reach no beam.
PAYLOAD_ERROR_WORDS = tuple(retyped(config_word(params.ADDRESS_SHIFT, TAGGED_ERROR_SHIFT), kind)
                            for kind in (params.TYPE_SAMPLE, params.TYPE_START, params.TYPE_RESERVED))


def payload_errors(stream, x):
    sample, start_word, reserved = PAYLOAD_ERROR_WORDS
    for shift, slot, word in ((7, 5, sample), (9, 6, start_word)):
        start = stream.block(x[:256], {1: [config_word(params.ADDRESS_SHIFT, shift)]}, frames=3)
        offending = stream.at(start, 2, slot)
        stream.cycles[offending] = word
        del stream.cycles[offending + 1:]
        stream.idle(6)
        start = stream.block(x[256:512])
        del stream.cycles[stream.at(start, 136, 0):]
        stream.idle(6)

    stream.put(config_word(params.ADDRESS_SHIFT, 10))
    for word in (reserved, sample, start_word):
        stream.put(word)
    stream.idle(6)
    start = stream.block(x[256:512])
    del stream.cycles[stream.at(start, 136, 0):]
    stream.idle(6)


# Offending slots around a window's close, one full window each, given as (frame of the
# window's last block counted from the closing frame, slot, word). Frames past the last are
# those of the block after it. Trials after the close alternate with trials before it, so that
# each solved window's weights show in the beams of the next, and each discarded window leaves
# them unchanged.
START = "start"
SAMPLE = "sample"
RESERVED = (1, 1, params.TYPE_RESERVED, 0x5A5A5A5A5A5A)
NEXT_BLOCK = "next block"
LAST_FRAME = "last frame"
CLOSE_ERRORS = [
    (0, 4, SAMPLE),                             # (b) first idle slot after the close
    (-1, 2, IDLE),                              # (a) frame before the close
    (1, 5, START),                              # (c) new block during the covariance tail
    (-1, 7, SAMPLE),                            # (b) last idle slot before the close
    (LAST_FRAME, 3, IDLE),                      # (a) word 3 of the block's last frame
    (0, 2, IDLE),                               # (a) word 2 of the closing snapshot
    (NEXT_BLOCK, 0, SAMPLE),                    # (d) next block without its start word
    (0, 3, RESERVED),                           # (a) in place of the closing word
    (NEXT_BLOCK, 0, IDLE),                      # (d) next block's first slot empty
    (0, 3, START),                              # (c) new block in place of the closing word
]
CLOSE_ANGLES = [math.asin(s) for s in (0.375, -0.6, 0.5, -0.3, 0.8)]


def close_error_frame(lanes, frame):
    if frame == NEXT_BLOCK:
        return params.BLOCK_FRAMES
    if frame == LAST_FRAME:
        return params.BLOCK_FRAMES - 1
    return params.close_frame(lanes) + frame


def close_errors(stream, rng, lanes):
    """Returns the offending cycle of each trial."""
    offending = []
    for number, (frame, slot, word) in enumerate(CLOSE_ERRORS):
        x = scene(rng, params.window_blocks(lanes), inr_db=20.0,
                  interferer=CLOSE_ANGLES[number % len(CLOSE_ANGLES)])
        starts = stream.blocks(x)
        offending.append(stream.at(starts[-1], close_error_frame(lanes, frame), slot))
        del stream.cycles[offending[-1]:]
        if word == START:
            continue
        stream.put((1, 1, params.TYPE_SAMPLE, sample_data(x[0], 0)) if word == SAMPLE else word)
        stream.idle(5)
    start = stream.block(scene(rng, 1, inr_db=20.0))
    del stream.cycles[stream.at(start, 160, 0):]
    return offending


# TAGGED WORDS AROUND FRAMING ERRORS
# Entry into errors (b), (c) and (d) with tagged shift words in the idle slots on both sides of
# the offending slot, each with its own value. A block cut after eight second-half frames then
# shows the shift in use, which is the untagged one written before them.
def tagged_shift(value, tag):
    return tagged(config_word(params.ADDRESS_SHIFT, value), tag)


def tagged_entries(stream, x):
    a, b, c, d = MIXED_TAGS

    # (b) sample word in slot 6, tagged words before it and in the first unsynchronised slots
    start = stream.block(x[:256], {1: [config_word(params.ADDRESS_SHIFT, 11)],
                                   2: [tagged_shift(5, a), tagged_shift(6, b)]}, frames=3)
    offending = stream.at(start, 2, 6)
    del stream.cycles[offending:]
    stream.put((1, 1, params.TYPE_SAMPLE, sample_data(x[2], 0)))
    stream.put(tagged_shift(7, c))
    stream.put(tagged_shift(8, d))
    stream.idle(4)
    start = stream.block(x[256:512])
    del stream.cycles[stream.at(start, 136, 0):]
    stream.idle(6)

    # (c) block start in slot 6, tagged words before it and in frame 0 of the new block
    start = stream.block(x[:256], {1: [config_word(params.ADDRESS_SHIFT, 12)],
                                   2: [tagged_shift(4, d), tagged_shift(5, c)]}, frames=3)
    del stream.cycles[stream.at(start, 2, 6):]
    start = stream.block(x[256:512], {0: [tagged_shift(6, b), tagged_shift(7, a), tagged_shift(8, c),
                                          tagged_shift(10, d)]})
    del stream.cycles[stream.at(start, 136, 0):]
    stream.idle(6)

    # (d) no block start after a full block whose last idle slots and the slot after it carry
    # tagged words
    stream.block(x[256:512], {1: [config_word(params.ADDRESS_SHIFT, 9)],
                              255: [tagged_shift(5, b), tagged_shift(6, a), tagged_shift(7, d),
                                    tagged_shift(8, c)]})
    stream.idle(1)
    stream.put(tagged_shift(4, a))
    stream.put(tagged_shift(10, b))
    stream.idle(4)
    start = stream.block(x[:256])
    del stream.cycles[stream.at(start, 136, 0):]
    stream.idle(6)


def inr_sweep(lanes):
    rng = numpy.random.default_rng(104)
    stream = Stream()
    stream.reset()
    stream.idle(4)
    window = params.window_blocks(lanes)
    for inr in INR_SWEEP:
        stream.blocks(scene(numpy.random.default_rng(INR_SEED + inr), window, inr_db=float(inr)))

    # the 40 dB window again, loaded at twice the noise floor
    loading = config_word(params.ADDRESS_LOADING, floor_loading())
    stream.blocks(scene(numpy.random.default_rng(INR_SEED + 40), window, inr_db=40.0), {0: {10: [loading]}})
    start = stream.block(scene(rng, 1, inr_db=40.0))
    del stream.cycles[stream.at(start, 160, 0):]
    return stream


def weak_element(lanes):
    rng = numpy.random.default_rng(105)
    stream = Stream()
    stream.reset()
    stream.idle(4)
    window = params.window_blocks(lanes)
    stream.blocks(scene(numpy.random.default_rng(WEAK_SEED), window, **WEAK_ELEMENT))

    # elements 3-7 weak, so the largest diagonal is one of the first lane's
    stream.blocks(scene(numpy.random.default_rng(WEAK_SEED + 1), window, **WEAK_HALF))
    start = stream.block(scene(rng, 1, **WEAK_ELEMENT))
    del stream.cycles[stream.at(start, 160, 0):]
    return stream


def freeze(lanes):
    rng = numpy.random.default_rng(106)
    stream = Stream()
    window = params.window_blocks(lanes)

    # A freeze written in the first cycle accepted after reset makes the first solve frozen, so
    # the broadside weights stay in use for the block after it.
    stream.reset()
    stream.idle(params.FIRST_ACCEPT)
    stream.put(config_word(params.ADDRESS_FREEZE, 1))
    stream.idle(5)
    x = scene(numpy.random.default_rng(FROZEN_FIRST_SEED), window + 1, inr_db=30.0, interferer=INTERFERER)
    starts = stream.blocks(x)
    del stream.cycles[stream.at(starts[-1], 160, 0):]
    stream.idle(16)

    stream.reset()
    stream.idle(4)
    stream.blocks(scene(rng, window, inr_db=20.0))
    stream.blocks(scene(rng, window, inr_db=30.0, interferer=INTERFERER),
                  {0: {10: [config_word(params.ADDRESS_FREEZE, 1)]}})
    stream.blocks(scene(rng, window, inr_db=30.0, interferer=INTERFERER),
                  {0: {10: [config_word(params.ADDRESS_FREEZE, 0)]}})

    # writes in the first idle slot after a close wait for the next close, writes in the last
    # idle slot before it are used: swap unloaded, swap loaded, swap loaded more, frozen
    after = at_close(lanes, 0, [config_word(params.ADDRESS_FREEZE, 1), config_word(params.ADDRESS_LOADING, 1500)])
    stream.blocks(scene(rng, window, inr_db=30.0, interferer=INTERFERER), after)
    for word in (config_word(params.ADDRESS_FREEZE, 0), config_word(params.ADDRESS_LOADING, 15000),
                 config_word(params.ADDRESS_FREEZE, 1)):
        before = at_close(lanes, -1, [IDLE, IDLE, IDLE, word])
        stream.blocks(scene(rng, window, inr_db=30.0, interferer=INTERFERER), before)

    # tagged clears while frozen, early in the window and in the last slot before its close
    clear = config_word(params.ADDRESS_FREEZE, 0)
    tagged_clears = merged({0: {10: [tagged(clear, MIXED_TAGS[1])]}},
                           at_close(lanes, -1, [IDLE, IDLE, IDLE, tagged(clear, MIXED_TAGS[2])]))
    stream.blocks(scene(rng, window, inr_db=30.0, interferer=INTERFERER), tagged_clears)
    start = stream.block(scene(rng, 1, inr_db=30.0, interferer=INTERFERER))
    del stream.cycles[stream.at(start, 160, 0):]
    return stream


def rail_snapshots():
    """Transformed samples of elements 0 and 1 for the beams after the weights of -2.0."""
    snapshots = [{element: value * unit} for element, unit in RAIL_PARTS for value in RAIL_VALUES]
    snapshots.append({0: -4095 - 4095j, 1: -4095 - 4095j})
    return snapshots


def full_scale(lanes):
    stream = Stream()
    stream.reset()
    stream.idle(4)
    stream.put(config_word(params.ADDRESS_LOADING, (1 << params.LOADING_BITS) - 1))
    stream.put(config_word(params.ADDRESS_SHIFT, 0))
    stream.idle(2)
    high = numpy.full((128, 8), 2047 + 2047j)
    low = numpy.full((128, 8), -2048 - 2048j)
    block = numpy.concatenate([high, low])
    stream.blocks(numpy.concatenate([block] * params.window_blocks(lanes)))
    block = numpy.concatenate([low, high])
    start = stream.block(block)
    del stream.cycles[stream.at(start, 136, 0):]
    stream.idle(16)

    # WEIGHT PARTS OF -2.0
    # Frame 128 + n repeats frame n, so the window's matrix is the loading alone and the
    # weights are a / |a|^2, exactly -32,768 in the I part of element 0 and the Q part of
    # element 1. In the block after it one sample part at a time takes -4,095 and -3,969, whose
    # upper six bits are -32, then -3,968 and 4,095, so that each of the four products meets
    # the largest upper partial product, (-32,768) x (-32), alone.
    stream.reset()
    stream.idle(4)
    for word in vector_words(RAIL_STEERING) + [config_word(params.ADDRESS_LOADING, RAIL_LOADING)]:
        stream.put(word)
    stream.idle(2)
    stream.blocks(numpy.concatenate([numpy.concatenate([low, low])] * params.window_blocks(lanes)))
    y = numpy.zeros((params.HALF_FRAMES, 8), dtype=complex)
    for n, values in enumerate(rail_snapshots()):
        for element, value in values.items():
            y[n, element] = value
    start = stream.block(transformed(y))
    del stream.cycles[stream.at(start, params.HALF_FRAMES + len(rail_snapshots()), 0):]
    return stream


def low_noise(lanes):
    rng = numpy.random.default_rng(LOW_NOISE_SEED)
    stream = Stream()
    stream.reset()
    stream.idle(4)
    stream.put(config_word(params.ADDRESS_SHIFT, 6))
    stream.idle(3)
    stream.blocks(scene(rng, params.window_blocks(lanes), **LOW_NOISE))
    start = stream.block(scene(rng, 1, **LOW_NOISE))
    del stream.cycles[stream.at(start, 160, 0):]
    return stream


def shift_change(lanes):
    rng = numpy.random.default_rng(108)
    stream = Stream()
    stream.reset()
    stream.idle(4)
    stream.put(config_word(params.ADDRESS_SHIFT, 10))
    stream.idle(3)
    x = scene(rng, 4, inr_db=20.0)
    stream.blocks(x, {2: {250: [config_word(params.ADDRESS_SHIFT, 13)],
                          253: [config_word(params.ADDRESS_SHIFT, 16)]}})
    for number in range(len(TAGS)):
        stream.idle(params.WEIGHT_BUDGET)
        tagged_trial(stream, number, lanes)
    return stream


# TAGGED CONFIGURATION WORDS
# One trial for each tag, after a reset: tagged words to every kind of address while
# unsynchronised, then in idle slots while synchronised, each followed in the next idle slot by
# an untagged word. The values are chosen so that a tagged word taken as untagged, or an untagged
# word lost, changes the beams or the status pulses. Windows close in the last blocks of the
# first two windows. Trials 1 and 3 become unsynchronised through a framing error, the others through the reset.
# Reserved and sample words whose data read as untagged configuration words follow the tagged
# ones in both states, and do nothing.
TAGGED_SHIFT = 10                   # the shift of the run before its first swap
TAGGED_LOADING = (3000, 60000, 400, 2000000)
TAGGED_STAGING = 0.5j
PAYLOAD_SHIFT = 13
UNSYNCHRONISED_PAYLOADS = (retyped(config_word(params.ADDRESS_APPLY, 0), params.TYPE_RESERVED),
                           retyped(config_word(params.ADDRESS_SHIFT, PAYLOAD_SHIFT), params.TYPE_SAMPLE))
SYNCHRONISED_PAYLOADS = (retyped(config_word(params.ADDRESS_SHIFT, PAYLOAD_SHIFT), params.TYPE_RESERVED),
                         retyped(config_word(params.ADDRESS_FREEZE, 1), params.TYPE_RESERVED))


def tagged_trial(stream, number, lanes):
    """Returns the stream positions of the tagged words, each with that of the word after it."""
    rng = numpy.random.default_rng(TAGGED_SEED + number)
    look = 0.75 * steering(math.radians(20.0))
    other = 0.75 * steering(math.radians(-25.0))
    window = params.window_blocks(lanes)
    x = scene(rng, 2 * window + 1, inr_db=30.0, interferer=INTERFERER)

    def staging(element, vector):
        return config_word(element, steer_value(vector[element]))

    def tag(word):
        return tagged(word, TAGS[number])

    stream.reset()
    stream.idle(params.FIRST_ACCEPT)
    if number % 2:
        start = stream.block(x[:256], frames=6)
        del stream.cycles[stream.at(start, 5, 0):]
        stream.idle(1)

    # UNSYNCHRONISED
    # The tagged staging write goes to element odd, which no untagged word of the trial writes.
    # The first close uses the apply after it, and the second the three staging writes after that.
    odd = (2 * number + 1) % 8
    apply = config_word(params.ADDRESS_APPLY, 0)
    words = [config_word(params.ADDRESS_SHIFT, TAGGED_SHIFT),
             tag(config_word(params.ADDRESS_SHIFT, 5 + number)),
             config_word(params.ADDRESS_LOADING, TAGGED_LOADING[0]),
             tag(config_word(params.ADDRESS_LOADING, TAGGED_LOADING[1])),
             staging((odd + 2) % 8, look),
             tag(config_word(odd, steer_value(TAGGED_STAGING))),
             apply,
             staging((odd + 4) % 8, look),
             tag(apply),
             staging((odd + 5) % 8, look),
             tag(config_word(params.ADDRESS_FREEZE, 1)),
             staging((odd + 6) % 8, look)]
    first = len(stream)
    for word in words:
        stream.put(word)
    pairs = [(first + index, first + index + 1) for index, word in enumerate(words) if tag_of(word)]

    # An apply after three staging writes and a new shift, as a reserved and a sample word
    for word in UNSYNCHRONISED_PAYLOADS:
        stream.put(word)
    stream.idle(2)

    # SYNCHRONISED
    # A tagged apply between a staging write and the second close, which uses the set committed
    # before it. The tagged loading sits in the last idle slot before that close. The reserved
    # words carry a shift for block 1 and a freeze before the second close.
    even = 2 * number % 8
    shift_payload, freeze_payload = SYNCHRONISED_PAYLOADS
    close = params.close_frame(lanes)
    configs = {1: {100: [shift_payload],
                   127: [IDLE, IDLE, IDLE, tag(config_word(params.ADDRESS_SHIFT, 3 + number))],
                   128: [config_word(params.ADDRESS_SHIFT, 12)]},
               window: {20: [apply]},
               2 * window - 1: {
                   100: [tag(config_word(params.ADDRESS_FREEZE, 1)), config_word(params.ADDRESS_SHIFT, 9)],
                   200: [IDLE, freeze_payload],
                   close - 3: [staging((even + 3) % 8, other), tag(config_word(even, steer_value(TAGGED_STAGING))),
                               apply],
                   close - 2: [staging((even + 5) % 8, other), tag(apply),
                               config_word(params.ADDRESS_LOADING, TAGGED_LOADING[2])],
                   close - 1: [IDLE, IDLE, IDLE, tag(config_word(params.ADDRESS_LOADING, TAGGED_LOADING[3]))],
                   close: [config_word(params.ADDRESS_SHIFT, 11)]}}
    starts = stream.blocks(x, configs)
    del stream.cycles[stream.at(starts[-1], 192, 0):]
    for block, frames in configs.items():
        for frame, slots in frames.items():
            for slot, word in enumerate(slots, params.SAMPLE_SLOTS):
                if tag_of(word):
                    position = stream.at(starts[block], frame, slot)
                    if slot == params.FRAME_SLOTS - 1:
                        pairs.append((position, position + 1 + params.SAMPLE_SLOTS))
                    else:
                        pairs.append((position, position + 1))
    return pairs


def steer_tear(lanes):
    rng = numpy.random.default_rng(109)
    stream = Stream()
    stream.reset()
    stream.idle(4)
    window = params.window_blocks(lanes)
    frames = window * params.BLOCK_FRAMES
    new = math.radians(30.0)
    words = steer_words(new)
    # staging words 0-3 in the two frames before the close, 4-7 and the apply in the three after it
    configs = merged(at_close(lanes, -2, words[0:2]), at_close(lanes, -1, words[2:4]),
                     at_close(lanes, 1, words[4:6]), at_close(lanes, 2, words[6:8]),
                     at_close(lanes, 3, words[8:9]))
    x = scene(rng, window, inr_db=20.0)
    stream.blocks(x, configs)
    sources = [(new, inr_amplitude(0.0), "gauss"), (INTERFERER, inr_amplitude(20.0), "constant")]
    stream.blocks(snapshots(rng, frames, sources))

    # an apply in the first idle slot after a close is not used by it, one in the last idle
    # slot before a close is
    words = steer_words(math.radians(-20.0))
    stream.blocks(snapshots(rng, frames, sources), merged({0: {10: words[0:4], 11: words[4:8]}},
                                                          at_close(lanes, 0, words[8:9])))
    words = steer_words(math.radians(10.0))
    stream.blocks(snapshots(rng, frames, sources), merged({0: {10: words[0:4], 11: words[4:8]}},
                                                          at_close(lanes, -1, [IDLE, IDLE, IDLE] + words[8:9])))
    start = stream.block(snapshots(rng, 256, sources))
    del stream.cycles[stream.at(start, 160, 0):]
    return stream


def near_look(lanes):
    rng = numpy.random.default_rng(111)
    stream = Stream()
    stream.reset()
    stream.idle(4)
    stream.blocks(scene(numpy.random.default_rng(NEAR_LOOK_SEED), params.window_blocks(lanes), inr_db=30.0,
                        interferer=NEAR_LOOK))
    start = stream.block(scene(rng, 1, inr_db=30.0, interferer=NEAR_LOOK))
    del stream.cycles[stream.at(start, 160, 0):]
    return stream


def singular(lanes):
    rng = numpy.random.default_rng(110)
    stream = Stream()
    stream.reset()
    stream.idle(4)
    window = params.window_blocks(lanes)
    stream.blocks(scene(rng, window, inr_db=20.0))
    stream.blocks(numpy.zeros((window * params.BLOCK_FRAMES, 8), dtype=complex))

    # A diagonal window with elements 6 and 7 nearly dead and a steering entry of 1/256 makes
    # back substitution align the right-hand side of element 6 down to 14 bits under z_7. The
    # output shift drops to 8 so that the small weight of element 6 shows in the beams.
    snapshots = [{e: 2047 + 2047j} for e in range(6) for _ in range(5)] + [{6: 20}, {7: 20}]
    words = vector_words([1.0] * 6 + [1j / 256, 1.0])
    stream.blocks(designed(lanes, snapshots), {0: {10: words[0:4], 11: words[4:8], 12: words[8:9]},
                                               window - 1: {255: [config_word(params.ADDRESS_SHIFT, 8)]}})

    # Elements 0 and 1 nearly collinear with a small first pivot, element 2 weak and the
    # steering of element 0 small: back substitution rounds a tie of the right-hand side of
    # element 1 under z_2, and the pair amplifies it into the weight of element 0. The beams
    # of the first block show the weights of the window before on element 6, and those of
    # the last block these weights on element 0.
    snapshots = [{0: 60, 1: 4095 + 4095j}, {1: 412}, {2: 90}] + [{e: 2047 + 2047j} for e in range(3, 8)]
    between = numpy.zeros((window * params.HALF_FRAMES, 8), dtype=complex)
    between[:128, 6] = 4095 + 4095j
    words = vector_words([complex(226, 443) / 65536, complex(-14873, 45848) / 65536,
                          complex(34955, -766) / 65536] + [0] * 5)
    stream.blocks(designed(lanes, snapshots, between), {0: {10: words[0:4], 11: words[4:8], 12: words[8:9]}})
    between = numpy.zeros((128, 8), dtype=complex)
    between[:, 0] = 2000 + 1000j
    start = stream.block(designed(lanes, [], between, blocks=1))
    del stream.cycles[stream.at(start, 160, 0):]
    stream.idle(16)

    # An all-zero steering vector gives d = 0, so the first solve after reset is rejected and
    # the broadside weights stay in use for the block after it.
    stream.reset()
    stream.idle(4)
    words = vector_words([0] * 8)
    starts = stream.blocks(scene(numpy.random.default_rng(REJECTED_FIRST_SEED), window + 1, inr_db=20.0),
                           {0: {10: words[0:4], 11: words[4:8], 12: words[8:9]}})
    del stream.cycles[stream.at(starts[-1], 160, 0):]
    return stream


RUNS = {
    "workload": workload,
    "reset_mid": reset_mid,
    "frame_err": frame_err,
    "inr_sweep": inr_sweep,
    "weak_element": weak_element,
    "freeze": freeze,
    "full_scale": full_scale,
    "low_noise": low_noise,
    "shift_change": shift_change,
    "steer_tear": steer_tear,
    "singular": singular,
    "near_look": near_look,
}
