DESIGN = mvdr_engine
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

BUILD = build
FLOW_BUILD = $(CURDIR)/$(BUILD)/flow
RESULTS = $(FLOW_BUILD)/results
REPORTS = $(FLOW_BUILD)/reports
STAMPS = $(FLOW_BUILD)/stamps

# SOURCES
# The RTL files come from design.json; the memories are library cells, so their models stay out.
SOURCES = $(filter-out macros/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null))
ifeq ($(strip $(SOURCES)),)
  $(warning design.json lists no sources)
endif

.PHONY: all synth floorplan place picture equivalence early check-floorplan test clean FORCE
.DELETE_ON_ERROR:
all: place

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates: each stamp is rewritten
# only when the digest of its inputs and settings differs from the one it holds. A stage's stamp
# takes in the stamp of the stage before, which must therefore be made first.
# $(1) input files, $(2) settings
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# SYNTHESIS
SYNTH_INPUTS = $(SOURCES) constraints/func.sdc $(SYNTH_SCRIPT) tools/tools.mk

$(STAMPS)/synth.sha: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(SOURCES) $(SYNTH_SETTINGS))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  FLOW_BUILD=$(FLOW_BUILD) WORK_HOME=$(FLOW_BUILD) RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) \
  LOG_DIR=$(FLOW_BUILD)/logs OBJECTS_DIR=$(FLOW_BUILD)/objects $(ORFS_TOOLS)

$(RESULTS)/1_synth.v: $(STAMPS)/synth.sha
	$(call synthesize,$(SOURCES),constraints/func.sdc,$(RESULTS)/1_2_yosys.v,$(REPORTS)/synth,$(FLOW_BUILD)/synth_stages)
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(call unmatched_constraints,$(FLOW_BUILD)/logs/1_*.log)
	cp $(RESULTS)/1_2_yosys.v $@

synth: $(RESULTS)/1_synth.v

# FLOORPLAN
FLOORPLAN_INPUTS = $(STAMPS)/synth.sha flow/floorplan.py flow/config.mk flow/pins.tcl flow/macros.tcl \
  flow/pdn.tcl flow/supplies.tcl flow/scan_swap.tcl flow/checks.tcl tools/tools.mk

$(STAMPS)/floorplan.sha: $(STAMPS)/synth.sha FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(PNR_SETTINGS))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha $(RESULTS)/1_synth.v
	mkdir -p $(FLOW_BUILD)/floorplan
	python3 flow/floorplan.py --netlist $(RESULTS)/1_synth.v --lef $(CELL_LEF) $(MACRO_LEF) \
	  --tcl $(FLOW_BUILD)/floorplan/floorplan.tcl --json $(FLOW_BUILD)/floorplan/floorplan.json
	$(ORFS) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
	  do-2_floorplan do-2_floorplan.sdc
	$(call unmatched_constraints,$(FLOW_BUILD)/logs/2_*.log)

floorplan: $(RESULTS)/2_floorplan.odb

# GLOBAL PLACEMENT
PLACE_INPUTS = $(STAMPS)/floorplan.sha flow/scan_stitch.tcl flow/placed.tcl

$(STAMPS)/place.sha: $(STAMPS)/floorplan.sha FORCE
	$(call content_stamp,$(PLACE_INPUTS),$(PNR_SETTINGS))

$(RESULTS)/3_3_place_gp.def: $(STAMPS)/place.sha $(RESULTS)/2_floorplan.odb
	rm -f $@
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call unmatched_constraints,$(FLOW_BUILD)/logs/3_*.log)
	test -f $@

place: $(RESULTS)/3_3_place_gp.def

$(REPORTS)/3_3_place_gp.png: $(RESULTS)/3_3_place_gp.def flow/picture.tcl
	cd $(REPORTS) && QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$@ LAYOUT_LEF="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)" \
	  openroad -no_init -exit $(CURDIR)/flow/picture.tcl > $(REPORTS)/picture.log 2>&1 || { tail -20 $(REPORTS)/picture.log; exit 1; }

picture: $(REPORTS)/3_3_place_gp.png

# CHECKS
check-floorplan: $(RESULTS)/3_3_place_gp.def
	python3 flow/check_floorplan.py --selftest --def $< --plan $(FLOW_BUILD)/floorplan/floorplan.json \
	  --chains $(REPORTS)/scan_chains.tsv --config flow/config.mk --lef $(CELL_LEF) $(MACRO_LEF)
	python3 flow/check_floorplan.py --def $< --plan $(FLOW_BUILD)/floorplan/floorplan.json \
	  --chains $(REPORTS)/scan_chains.tsv --config flow/config.mk --lef $(CELL_LEF) $(MACRO_LEF)

equivalence: $(RESULTS)/3_3_place_gp.def
	$(call equivalence,$(FLOW_BUILD)/equivalence,$(addprefix $(CURDIR)/,$(SOURCES)),$(RESULTS)/3_3_place_gp.v,$(FLOW_BUILD)/synth_stages)

early: $(RESULTS)/3_3_place_gp.def
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $< --out $(BUILD)/signoff-early

# CONTINUOUS INTEGRATION
# The model's own tests, the function checks of sign-off, then the flow through global placement
# with its floorplan check, the equivalence proof and the early sign-off of the placed design.
test:
	python3 model/test_model.py
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-function
	$(MAKE) place picture
	$(MAKE) check-floorplan
	$(MAKE) equivalence
	$(MAKE) early

clean:
	rm -rf $(FLOW_BUILD) $(BUILD)/signoff-early $(BUILD)/signoff-function
