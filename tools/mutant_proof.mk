# MUTANT PROOF
# A copy of the RTL with one register bit or one condition term forced is compared from reset with the RTL
# as written. The mutated file is made at run time in the work folder. The netlist that synthesis makes
# of the mutant is proved equal to the mutant's own RTL and then to the original RTL, so the two RTL
# designs are equal. Before that, a mutant that an output shows must come out not equivalent.
MUTANT_ENTRY = 26
MUTANT_BIT = 17
MUTANT_STUCK = 0
MUTANT_WALL = 3600
MUTANT_WORK = $(CURDIR)/$(BUILD)/mutant_proof
MUTANT_LIBERTY = $(SLOW_LIBERTY) $(MACRO_LIBERTY)

# Mutant 91 of the one-lane block holds the covariance unit's last-entry term at 0, as the sign-off's
# mutation test does. Its number belongs to the draw at one lane, so its targets refuse another level.
CONTROL_MUTANT_FILE = rtl/mvdr_covariance.sv
CONTROL_MUTANT_LINE = 174
CONTROL_MUTANT_FROM = (a_entry == LAST_ENTRY)
CONTROL_MUTANT_TO = 1'b0
CONTROL_MUTANT_LANES = 1
CONTROL_MUTANT_WALL = 1800

# The self-test mutant holds the framing error flop at 0, which stat_frame_err shows a few cycles
# after reset. A register-file mutant is no use here, because no solve starts before the first
# window closes, some 4,100 cycles after reset, and no search reaches that depth.
SELFTEST_FILE = rtl/mvdr_framer.sv
SELFTEST_FROM = frame_error <= error;
SELFTEST_TO = frame_error <= 1'b0;
SELFTEST_WALL = 600

# $(1) work folder, $(2) file to mutate; the recipe writes the mutated copy to $(1)/sources first.
define mutant_references
	$(GATESYN) ref --top $(DESIGN) $(foreach lib,$(MUTANT_LIBERTY),--lib $(lib)) $(DEFINE_OPTIONS) --remove-port scan_out \
	  --findings $(1)/golden/findings.txt -o $(1)/golden/golden.v $(SOURCES) > $(1)/golden.log 2>&1 \
	  || { tail -20 $(1)/golden.log; exit 1; }
	$(GATESYN) ref --top $(DESIGN) $(foreach lib,$(MUTANT_LIBERTY),--lib $(lib)) $(DEFINE_OPTIONS) --remove-port scan_out \
	  --findings $(1)/mutant/findings.txt -o $(1)/mutant/mutant.v $(subst $(2),$(1)/sources/$(notdir $(2)),$(SOURCES)) \
	  > $(1)/mutant.log 2>&1 || { tail -20 $(1)/mutant.log; exit 1; }
endef

# $(1) work folder, $(2) mutated file
define mutant_synthesis
	$(call synthesize,$(subst $(2),$(1)/sources/$(notdir $(2)),$(SOURCES)),constraints/func.sdc,$(1)/synthesis/netlist.v,$(1)/synthesis,$(1)/stages)
	python3 flow/cut_scan_outputs.py $(1)/synthesis/netlist.v $(1)/netlist/netlist.v
endef

# $(1) work folder, $(2) reference folder, $(3) job name, $(4) time budget in seconds
define mutant_job
	python3 $(TOOLS_DIR)/mutant_job.py --top $(DESIGN) --golden $(2)/$(2).v --candidate netlist/netlist.v \
	  --liberty $(MUTANT_LIBERTY) --findings $(1)/$(2)/findings.txt --hints stages --report $(3).json \
	  --wall $(4) --threads $(THREADS) > $(1)/$(3).yaml
endef

# eqcheck refuses paths through symbolic links and inputs in its working folder, so it runs in the
# real folder behind build/ with its inputs one folder below.
# $(1) work folder, $(2) job name, $(3) the exit status that passes: 0 equivalent, 1 not equivalent
define mutant_check
	cd $$(realpath $(1)) && { $(EQCHECK) --config $(2).yaml > $(2).log 2>&1; status=$$?; \
	  grep -E "Found difference for|Verdict" $(2).log | sort -u | tail -3; test $$status -eq $(3); }
endef

.PHONY: prove-mutant mutant-selftest
prove-mutant: mutant-selftest
	rm -rf $(MUTANT_WORK)/proof && mkdir -p $(addprefix $(MUTANT_WORK)/proof/,sources golden mutant netlist)
	python3 tests/mutant_proof/regfile_mutant.py --entry $(MUTANT_ENTRY) --bit $(MUTANT_BIT) --stuck $(MUTANT_STUCK) \
	  rtl/mvdr_regfile.sv $(MUTANT_WORK)/proof/sources/mvdr_regfile.sv
	$(call mutant_references,$(MUTANT_WORK)/proof,rtl/mvdr_regfile.sv)
	$(call mutant_synthesis,$(MUTANT_WORK)/proof,rtl/mvdr_regfile.sv)
	$(call mutant_job,$(MUTANT_WORK)/proof,mutant,synthesis,$(MUTANT_WALL))
	$(call mutant_job,$(MUTANT_WORK)/proof,golden,original,$(MUTANT_WALL))
	$(call mutant_check,$(MUTANT_WORK)/proof,synthesis,0)
	$(call mutant_check,$(MUTANT_WORK)/proof,original,0)

# $(1) work folder
define control_mutant
	rm -rf $(1) && mkdir -p $(addprefix $(1)/,sources golden mutant netlist)
	python3 tests/mutant_proof/line_mutant.py --line $(CONTROL_MUTANT_LINE) --from "$(CONTROL_MUTANT_FROM)" \
	  --to "$(CONTROL_MUTANT_TO)" $(CONTROL_MUTANT_FILE) $(1)/sources/$(notdir $(CONTROL_MUTANT_FILE))
endef

.PHONY: prove-mutant91 control-mutant-level
control-mutant-level:
	@test "$(LANES)" = "$(CONTROL_MUTANT_LANES)" || { echo "mutant 91 is drawn at one lane: LEVEL=mvdr_engine_l1"; exit 1; }

prove-mutant91: control-mutant-level mutant-selftest
	$(call control_mutant,$(MUTANT_WORK)/proof91)
	$(call mutant_references,$(MUTANT_WORK)/proof91,$(CONTROL_MUTANT_FILE))
	$(call mutant_synthesis,$(MUTANT_WORK)/proof91,$(CONTROL_MUTANT_FILE))
	$(call mutant_job,$(MUTANT_WORK)/proof91,mutant,synthesis,$(CONTROL_MUTANT_WALL))
	$(call mutant_job,$(MUTANT_WORK)/proof91,golden,original,$(CONTROL_MUTANT_WALL))
	$(call mutant_check,$(MUTANT_WORK)/proof91,synthesis,0)
	$(call mutant_check,$(MUTANT_WORK)/proof91,original,0)

mutant-selftest:
	rm -rf $(MUTANT_WORK)/selftest && mkdir -p $(addprefix $(MUTANT_WORK)/selftest/,sources golden mutant netlist)
	grep -qF "$(SELFTEST_FROM)" $(SELFTEST_FILE)
	sed "s/$(SELFTEST_FROM)/$(SELFTEST_TO)/" $(SELFTEST_FILE) > $(MUTANT_WORK)/selftest/sources/$(notdir $(SELFTEST_FILE))
	$(call mutant_references,$(MUTANT_WORK)/selftest,$(SELFTEST_FILE))
	$(call mutant_synthesis,$(MUTANT_WORK)/selftest,$(SELFTEST_FILE))
	$(call mutant_job,$(MUTANT_WORK)/selftest,golden,original,$(SELFTEST_WALL))
	$(call mutant_check,$(MUTANT_WORK)/selftest,original,1)
