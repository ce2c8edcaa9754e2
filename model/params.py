# ENGINE SIZE
LANE_COUNTS = (1, 2)       # covariance lanes of the two builds
ELEMENTS = 8
ENTRIES = 36               # upper triangle of the 8x8 matrix
FRAME_SLOTS = 8
SAMPLE_SLOTS = 4
BLOCK_FRAMES = 256
HALF_FRAMES = 128
WINDOW_SNAPSHOTS = 64

# FORMATS
SAMPLE_BITS = 12
PRODUCT_SHIFT = 9          # covariance products drop 9 bits
SUM_BITS = 23
MATRIX_BITS = 18
MULTIPLIER_BITS = 24
STEER_BITS = 18
STEER_EXPONENT = -16       # steering is Q2.16
WEIGHT_BITS = 16           # Q2.14
WEIGHT_EXPONENT = -14
WEIGHT_RESET = (2048, 0)   # broadside, 1/8 on every element
BEAM_BITS = 18
LOADING_BITS = 23
EXPONENT_MIN = -127
EXPONENT_MAX = 127
EXPONENT_ZERO = -128

# SOLVER PIPELINE
P = 6                      # lane depth
R = 8                      # reciprocal latency

# Cycle counts around the solver program. LOAD and OUT belong to the solver RTL, the
# covariance tail and PIN to the covariance and output units.
LOAD = 22
OUT = 2
COV_STAGES = 7             # last entry's update to the closed window
PIN = 1
WEIGHT_BUDGET = 448        # close to stat pin, at most
WEIGHT_LIMIT = 512         # the specification's refresh limit

# FIXED LATENCIES
BEAM_LATENCY = 14          # word 3 of a second-half frame to beam_valid
FERR_LATENCY = 4           # offending slot to stat_frame_err
RESET_START = 2            # internal reset from j + 2 to k + 1
OUTPUT_RESET_START = 3     # outputs at reset value from j + 3 to k + 2
FIRST_ACCEPT = 2           # first word accepted at k + 2

# CONFIGURATION
ADDRESS_STEER_LAST = 0x07
ADDRESS_APPLY = 0x08
ADDRESS_LOADING = 0x09
ADDRESS_SHIFT = 0x0A
ADDRESS_FREEZE = 0x0B
TAG_SHIFT = 36             # tag in [39:36], nonzero for words meant for another receiver
TAG_MASK = 0xF
STEER_RESET = (65536, 0)
LOADING_RESET = 0
SHIFT_RESET = 14
FREEZE_RESET = 0

# INPUT TYPES
TYPE_SAMPLE = 0
TYPE_START = 1
TYPE_CONFIG = 2
TYPE_RESERVED = 3


def stride(lanes):
    return FRAME_SLOTS // lanes


def window_blocks(lanes):
    return WINDOW_SNAPSHOTS * stride(lanes) // HALF_FRAMES


def close_frame(lanes):
    """Frame of a window's last block whose word 3 closes the window."""
    return BLOCK_FRAMES - stride(lanes)


# The window closes 36/L - 1 update cycles after the last snapshot starts, so the tail is
# 24 cycles at L = 2 and 42 at L = 1.
def cov_tail(lanes):
    return ENTRIES // lanes - 1 + COV_STAGES


def weight_latency(s_end, lanes):
    return cov_tail(lanes) + LOAD + s_end + OUT + PIN
