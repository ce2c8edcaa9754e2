# DESIGN
DESIGN_FILE = design.json

# OUTLINE
# The outline was fixed at RTL freeze: the synthesized cells as scan flops, the taps and the macros
# filled 54% of this core. The die is 1.60:1 with four rows and twenty sites round the core.
export DIE_AREA = 0 0 150.498 93.96
export CORE_AREA = 1.08 1.08 149.418 92.88

# COVARIANCE BANKS
# Each of the two lanes owns one bank of each pair, so the bank columns stand back to back.
export BANK_FACES = outward

# PINS
# Every pin keeps its place of base revision B, so the chip's routing to the eight engines stays as it is.
export PIN_TABLE = $(FLOW_DIR)/mvdr_engine_pins.tsv

# SPEED GRADE
# The layout is closed at the faster grade, 1,081.344 MHz, and signed off at both grades, each by its
# own configuration (NAME:GRADE).
export SPEED_GRADE = 1081
SIGNOFF_CONFIGURATIONS = mvdr_engine:983 mvdr_engine_1081:1081

# POWER-GRID REVISION
# Revision E1: revision E's routed layout with M8 and M9 straps 2.0 um wide every 10.8 um per net, as
# in mvdr_engine_compact, so that one bump row per rail meets the drop at any offset. The start is
# revision E's routed DEF.
GRID_REVISION = E1
GRID_START_DIGEST = 8266e6ccb180a12a6440e3d82a83cc520b6bb2c489a483ad0e2ea874c7085b5d
GRID_M8_WIDTH = 2.0
GRID_M8_SPACING = 1.2
GRID_M9_WIDTH = 2.0
GRID_M9_SPACING = 1.2
GRID_TOP_PITCH = 10.8
GRID_CONFIGURATIONS = mvdr_engine_grid:983 mvdr_engine_1081_grid:1081

# BUMP-ROW SWEEP
# One row per rail sampled at the configuration's grade every STEP um, on the columns of the
# configuration with two rows.
GRID_BUMP_SWEEP = mvdr_engine_1081_grid:2
BUMP_COLUMNS = signoff/mvdr_engine_1081.toml

# REVISIONS
LAYOUT_REVISION = E
HANDOFF_REVISION = E1
