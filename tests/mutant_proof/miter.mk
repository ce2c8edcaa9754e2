# MITER WITH OPEN TOOLS
# The equivalence checker ends prove-mutant without an answer, so Yosys and ABC stand in on the same
# two references. rst_n is low in the first cycle, and the two designs leave that reset in one shared
# state: until the internal reset has acted, in the fourth cycle, the mutant's registers read the
# golden values, including those that no reset sets. Every input is free after the first cycle.
# Clock gates become enables, and the macros are cut at their pins: their outputs are free inputs
# that both designs share, and their inputs are compared in every cycle in which they are clocked.
# Register pairs must stay equal but for the conditions in mutant_invariants.txt, which are proved
# along with the outputs. PDR must prove the miter; the self-test mutant must fail a bounded search.
MITER_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
MITER_WALL = 1200
MITER_DEPTH = 40
YOSYS ?= yosys
YOSYS_ABC ?= yosys-abc

# $(1) work folder, $(2) invariants (those of mutant 24 if empty), $(3) options of the mutant
define mutant_miter
	python3 $(MITER_DIR)/miter_netlist.py --probes --module golden $(1)/golden/golden.v $(1)/golden.v $(1)/golden.ports
	python3 $(MITER_DIR)/miter_netlist.py --probes --follow $(or $(2),$(MITER_DIR)/mutant_invariants.txt) $(3) \
	  --module mutant $(1)/mutant/mutant.v $(1)/mutant.v $(1)/mutant.ports
	python3 $(MITER_DIR)/miter_wrapper.py --golden $(1)/golden.v --mutant $(1)/mutant.v --reset rst_n=0 \
	  --constant scan_en=0 --invariants $(or $(2),$(MITER_DIR)/mutant_invariants.txt) > $(1)/miter.sv
	cd $(1) && TMPDIR=/tmp $(YOSYS) -q -l miter.log -s $(MITER_DIR)/mutant_miter.ys > /dev/null
endef

# $(1) work folder; the self-test mutant must fail a bounded search.
define miter_selftest_search
	cd $(1) && $(YOSYS_ABC) -c "read_aiger miter.aig; strash; bmc3 -F $(MITER_DEPTH)" > abc.log 2>&1
	grep -E "asserted|No output" $(1)/abc.log
	grep -q "was asserted" $(1)/abc.log
endef

.PHONY: prove-mutant-miter mutant-miter-selftest
prove-mutant-miter: mutant-miter-selftest
	rm -rf $(MUTANT_WORK)/miter && mkdir -p $(addprefix $(MUTANT_WORK)/miter/,sources golden mutant)
	python3 $(MITER_DIR)/regfile_mutant.py --entry $(MUTANT_ENTRY) --bit $(MUTANT_BIT) --stuck $(MUTANT_STUCK) \
	  rtl/mvdr_regfile.sv $(MUTANT_WORK)/miter/sources/mvdr_regfile.sv
	$(call mutant_references,$(MUTANT_WORK)/miter,rtl/mvdr_regfile.sv)
	$(call mutant_miter,$(MUTANT_WORK)/miter)
	cd $(MUTANT_WORK)/miter && $(YOSYS_ABC) -c "read_aiger miter.aig; strash; pdr -T $(MITER_WALL)" > abc.log 2>&1
	grep -E "Property|asserted|UNDECIDED" $(MUTANT_WORK)/miter/abc.log
	grep -q "Property proved" $(MUTANT_WORK)/miter/abc.log

mutant-miter-selftest:
	rm -rf $(MUTANT_WORK)/miter_selftest && mkdir -p $(addprefix $(MUTANT_WORK)/miter_selftest/,sources golden mutant)
	grep -qF "$(SELFTEST_FROM)" $(SELFTEST_FILE)
	sed "s/$(SELFTEST_FROM)/$(SELFTEST_TO)/" $(SELFTEST_FILE) > $(MUTANT_WORK)/miter_selftest/sources/$(notdir $(SELFTEST_FILE))
	$(call mutant_references,$(MUTANT_WORK)/miter_selftest,$(SELFTEST_FILE))
	$(call mutant_miter,$(MUTANT_WORK)/miter_selftest)
	$(call miter_selftest_search,$(MUTANT_WORK)/miter_selftest)

# MUTANT 91 AT ONE LANE
# The row and column pair is not named, so the mutant's step of it is compared with the RTL's
# restart in every cycle after the reset. The lane stages that it feeds are named and hold any
# value when the comparison starts (--open-start), because a step before the reset can leave
# them different. The self-test builds its miter the same way.
CONTROL_INVARIANTS = $(MITER_DIR)/mutant91_invariants.txt
CONTROL_MITER_OPTIONS = --open-start

.PHONY: prove-mutant91-miter mutant91-miter-selftest
prove-mutant91-miter: control-mutant-level mutant91-miter-selftest
	$(call control_mutant,$(MUTANT_WORK)/miter91)
	$(call mutant_references,$(MUTANT_WORK)/miter91,$(CONTROL_MUTANT_FILE))
	$(call mutant_miter,$(MUTANT_WORK)/miter91,$(CONTROL_INVARIANTS),$(CONTROL_MITER_OPTIONS))
	cd $(MUTANT_WORK)/miter91 && $(YOSYS_ABC) -c "read_aiger miter.aig; strash; pdr -T $(MITER_WALL)" > abc.log 2>&1
	grep -E "Property|asserted|UNDECIDED" $(MUTANT_WORK)/miter91/abc.log
	grep -q "Property proved" $(MUTANT_WORK)/miter91/abc.log

mutant91-miter-selftest: control-mutant-level
	rm -rf $(MUTANT_WORK)/miter91_selftest && mkdir -p $(addprefix $(MUTANT_WORK)/miter91_selftest/,sources golden mutant)
	grep -qF "$(SELFTEST_FROM)" $(SELFTEST_FILE)
	sed "s/$(SELFTEST_FROM)/$(SELFTEST_TO)/" $(SELFTEST_FILE) > $(MUTANT_WORK)/miter91_selftest/sources/$(notdir $(SELFTEST_FILE))
	$(call mutant_references,$(MUTANT_WORK)/miter91_selftest,$(SELFTEST_FILE))
	$(call mutant_miter,$(MUTANT_WORK)/miter91_selftest,$(CONTROL_INVARIANTS),$(CONTROL_MITER_OPTIONS))
	$(call miter_selftest_search,$(MUTANT_WORK)/miter91_selftest)
