# DESIGN
DESIGN_FILE = designs/mvdr_engine_l1.json

# OUTLINE
# Derived from the one-lane trial synthesis by flow/floorplan.py --derive and fixed here: the cells
# as scan flops, the taps and the macros fill 54% of this core, and the die is 1.60:1 with four rows
# and twenty sites round the core.
export DIE_AREA = 0 0 146.448 91.53
export CORE_AREA = 1.08 1.08 145.368 90.45

# COVARIANCE BANKS
# The one lane reads and writes both banks of a pair, so the bank columns face each other across it.
export BANK_FACES = inward

# PINS
# Every pin keeps its place of release 1.4, so the chip's routing to the eight copies stays as it is.
export PIN_TABLE = $(FLOW_DIR)/mvdr_engine_l1_pins.tsv

# SPEED GRADE
export SPEED_GRADE = 983
SIGNOFF_CONFIGURATIONS = mvdr_engine_l1:983

# POWER-GRID REVISION
# Layout l1f1: layout l1f with M8 and M9 straps 2.0 um wide every 10.8 um per net, as in
# mvdr_engine_compact, so that one bump row per rail meets the drop at any offset.
GRID_REVISION = l1f1
GRID_START_DIGEST = 2eaa9dcf00ef821eb7070ac1e7bb930b382dc6df113c1df89b108fd31ccb5241
GRID_M8_WIDTH = 2.0
GRID_M8_SPACING = 1.2
GRID_M9_WIDTH = 2.0
GRID_M9_SPACING = 1.2
GRID_TOP_PITCH = 10.8
GRID_CONFIGURATIONS = mvdr_engine_l1_grid:983

# BUMP-ROW SWEEP
# One row per rail sampled at the configuration's grade every STEP um, on the columns of the
# configuration with two rows.
GRID_BUMP_SWEEP = mvdr_engine_l1_grid:4
BUMP_COLUMNS = signoff/mvdr_engine_l1.toml

# REVISIONS
LAYOUT_REVISION = l1f
HANDOFF_REVISION = l1f1
