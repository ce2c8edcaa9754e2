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
