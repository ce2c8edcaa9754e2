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

# $(1) work folder
define mutant_miter
	python3 $(MITER_DIR)/miter_netlist.py --probes --module golden $(1)/golden/golden.v $(1)/golden.v $(1)/golden.ports
	python3 $(MITER_DIR)/miter_netlist.py --probes --follow $(MITER_DIR)/mutant_invariants.txt --module mutant \
	  $(1)/mutant/mutant.v $(1)/mutant.v $(1)/mutant.ports
	python3 $(MITER_DIR)/miter_wrapper.py --golden $(1)/golden.v --mutant $(1)/mutant.v --reset rst_n=0 \
	  --constant scan_en=0 --invariants $(MITER_DIR)/mutant_invariants.txt > $(1)/miter.sv
	cd $(1) && TMPDIR=/tmp $(YOSYS) -q -l miter.log -s $(MITER_DIR)/mutant_miter.ys > /dev/null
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
	cd $(MUTANT_WORK)/miter_selftest && $(YOSYS_ABC) -c "read_aiger miter.aig; strash; bmc3 -F $(MITER_DEPTH)" > abc.log 2>&1
	grep -E "asserted|No output" $(MUTANT_WORK)/miter_selftest/abc.log
	grep -q "was asserted" $(MUTANT_WORK)/miter_selftest/abc.log
