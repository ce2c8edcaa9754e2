# ECO 1
# Broadside weights from reset, made on the routed database of release 1.1. The frozen sources stay
# as they are: the patch set in eco/eco1/ is applied to a copy of them under build/eco1/src, whose
# model then writes its own test cases.
ECO1 = $(BUILD)/eco1
ECO1_SRC = $(ECO1)/src
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))
ECO1_COPIED = design.json rtl tb model tests
ECO1_SOURCES = $(addprefix $(ECO1_SRC)/,$(SOURCES))

.PHONY: eco1-src eco1-synth

$(ECO1)/src.sha: FORCE
	$(call content_stamp,$(ECO1_PATCHES) eco/copy_design.py $(sort $(shell find $(ECO1_COPIED) -type f)),$(ECO1_PATCHES))

$(ECO1_SRC)/design.json: $(ECO1)/src.sha
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	python3 $(ECO1_SRC)/model/gen_cases.py > $(ECO1)/cases.txt
	python3 eco/copy_design.py --design design.json --root $(ECO1_SRC) --out $(ECO1)/design.json
	mv $(ECO1)/design.json $@

eco1-src: $(ECO1_SRC)/design.json

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as the base flow's synthesis.
$(ECO1)/synth/1_synth.v: $(ECO1_SRC)/design.json $(SYNTH_SCRIPT) constraints/func.sdc tools/tools.mk
	$(call synthesize,$(ECO1_SOURCES),constraints/func.sdc,$@,$(ECO1)/synth/reports,$(ECO1)/synth/stages)

eco1-synth: $(ECO1)/synth/1_synth.v

# RESET VALUE OF THE WEIGHTS
include eco/eco1_checks.mk

# LAYOUT
# The stage on release 1.1's routed database, its final report, GDS and hand-off views.
include eco/eco1_layout.mk

# OWN CHECKS AND HAND-OFF
# The same checks as on the base layout, with the patched sources and reset bench. The scan chains
# are release 1.1's, which the ECO leaves as they are.
ECO1_LAYOUT = NETLIST=$(ECO1_RESULTS)/6_final.v DEF=$(ECO1_RESULTS)/6_final.def SPEF=$(ECO1_RESULTS)/6_final.spef \
  SCAN_CHAINS=$(REPORTS)/scan_chains.tsv CHECKS=$(ECO1)/own_checks CHECK_REPORTS=$(ECO1)/reports \
  SOURCES="$(ECO1_SOURCES)" RESET_X_DIR=$(ECO1_SRC)/tests/reset_x CHECK_SYNTH=$(ECO1)/synth/1_synth.v

.PHONY: eco1-own-checks eco1-check-layout eco1-handoff
eco1-own-checks: eco1-src
	$(MAKE) own-checks $(ECO1_LAYOUT)
	$(MAKE) eco1-reset-x NETLIST=$(ECO1_RESULTS)/6_final.v

eco1-check-layout:
	$(call check_floorplan,$(ECO1_RESULTS)/6_final.def,$(REPORTS)/scan_chains.tsv,--legal)

eco1-handoff: eco1-views
	$(MAKE) eco1-own-checks
	cp $(ECO1)/reports/regfile.txt $(ECO1)/handoff/$(DESIGN)_regfile_report.txt
	cp $(REPORTS)/scan_chains.tsv $(ECO1)/handoff/$(DESIGN)_scan_chains.tsv
