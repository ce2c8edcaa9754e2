# DESIGN
# The sources and defines of mvdr_engine, laid out in the chip's slot for each engine.
DESIGN_FILE = design.json

# OUTLINE
# The chip's slot: 2,572 sites by 320 rows, with four rows and twenty sites round the core. Revision
# C's cells as scan flops, the taps and the macros fill 63.7% of this core.
export DIE_AREA = 0 0 138.888 86.4
export CORE_AREA = 1.08 1.08 137.808 85.32

# FLOORPLAN
# The strip and the covariance share are sized from their cells at the density that the slot gives
# over the rows (0.633), so that the strip is 8.856 um wide in place of 15.
export UNIT_SHARES = derived
export BANK_FACES = outward

# PINS
# mvdr_engine's sides, order and groups, at the places of this block's first layout.
export PIN_TABLE = $(FLOW_DIR)/mvdr_engine_compact_pins.tsv

# PLACEMENT
# The cells fill 0.633 of the rows, above the shared 0.62, so the placer gets 0.70. Run c1 placed at it
# with the solver's rows at the same global-route state as revision D (three edges over the adjusted
# capacity by one track, all with free tracks).
export PLACE_DENSITY = 0.70

# POWER GRID
# The slot gets one bump row per rail at some offsets. With mvdr_engine's M8 and M9 straps (1.6 um
# every 21.6 um) the drop then follows the row's place against the rail's M8 straps and reached 5.9%.
# Straps every 10.8 um, twice the spacing of a bump's feed points, keep each bump close to a strap of
# its rail at any offset, and 2.0 um is the layers' widest strap. The spacing keeps the straps'
# centres, and so the bump columns, where mvdr_engine has them.
export PDN_TOP_WIDTH = 2.0
export PDN_TOP_SPACING = 1.2
export PDN_TOP_PITCH = 10.8

# SPEED GRADE
# Closed at 983.04 MHz: synthesis at this grade gives 326 fewer cells than at 1,081.344 MHz, and run c1
# kept +20.1 ps at global route without the faster grade's margin.
export SPEED_GRADE = 983
SIGNOFF_CONFIGURATIONS = mvdr_engine_compact:983

# BUMP-ROW SWEEP
# One row per rail sampled every 4 um, on the columns of the signed-off feed.
BUMP_SWEEP = mvdr_engine_compact:4
BUMP_COLUMNS = signoff/mvdr_engine_compact.toml

# REVISIONS
LAYOUT_REVISION = c3
HANDOFF_REVISION = c3

# CONTINUOUS INTEGRATION
# The design file, sources and bench are mvdr_engine's, so CI takes that block's function run.
FUNCTION_LEVEL = mvdr_engine
