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
