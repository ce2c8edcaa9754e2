# SIMULATION
POPPY ?= poppy

# Four-state simulation; $error ends it with exit 1. $(1) top, $(2) sources, $(3) plusargs, $(4) log
simulate = $(POPPY) sim --threads $(CHECK_THREADS) $(DEFINE_OPTIONS) --top $(1) $(2) $(3) > $(4) 2>&1

# A netlist with the kit's cell models, whose specify blocks are left out.
simulate_gates = $(POPPY) sim -nospecify --threads $(CHECK_THREADS) $(DEFINE_OPTIONS) --top $(1) $(2) $(3) > $(4) 2>&1

# TIMING
# A script of OpenROAD commands on the layout. $(1) script, $(2) log
timing_script = $(LAYPNR) -threads $(CHECK_THREADS) -no_init -exit $(1) > $(2) 2>&1

# The sign-off timer takes the inputs of a gate one at a time, and laypnr by default times inputs
# that carry one signal as switching together, which cost up to 14 ps more on revision C at 1081.
# A script whose slacks are compared with sign-off's runs with that turned off. $(1) script, $(2) log
plain_timing_script = PLAIN_TIMING_SCRIPT=$(1) $(call timing_script,$(TOOLS_DIR)/plain_timing.tcl,$(2))
