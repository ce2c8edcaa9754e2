# LEVELS
# Both blocks are built from the same sources under the same top, mvdr_engine. The level's design
# file sets the lane count, and the level's name is given to the hand-off views.
LEVELS = mvdr_engine mvdr_engine_l1 mvdr_engine_compact
LEVEL ?= mvdr_engine
DESIGN = mvdr_engine
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
include tools/mutant_proof.mk
include tests/mutant_proof/miter.mk
include tools/layout.mk

BUILD = build/$(LEVEL)
FLOW_BUILD = $(CURDIR)/$(BUILD)/flow
RESULTS = $(FLOW_BUILD)/results
REPORTS = $(FLOW_BUILD)/reports
STAMPS = $(FLOW_BUILD)/stamps

# LEVEL SETTINGS
# A setting of the level's file is read by make from the flow's settings, so that it has the value
# that the flow sees.
# $(1) setting, $(2) level if not LEVEL
level_setting = $(shell env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -s -f flow/print_setting.mk \
  LEVEL=$(or $(2),$(LEVEL)) print-$(1))

# The speed grade at which the layout is closed selects the period and port budgets of the functional
# constraints for synthesis and the flow.
# A grade given on the command line would close the layout at another grade under the same stamps.
ifeq ($(origin SPEED_GRADE),command line)
  $(error the speed grade is the level's setting, not a command-line variable)
endif
SPEED_GRADE := $(call level_setting,SPEED_GRADE)
ifeq ($(strip $(SPEED_GRADE)),)
  $(error flow/$(LEVEL).mk names no speed grade)
endif
export SPEED_GRADE

# Each sign-off configuration of the level times the same layout at one grade, named as NAME:GRADE.
# The configurations of every level are read only where they are used.
CONFIGURATIONS := $(call level_setting,SIGNOFF_CONFIGURATIONS)
ifeq ($(strip $(CONFIGURATIONS)),)
  $(error flow/$(LEVEL).mk names no sign-off configuration)
endif
configuration_name = $(firstword $(subst :, ,$(1)))
configuration_grade = $(word 2,$(subst :, ,$(1)))
CONFIGURATION_NAMES = $(foreach configuration,$(CONFIGURATIONS),$(call configuration_name,$(configuration)))
GRADES = $(foreach configuration,$(CONFIGURATIONS),$(call configuration_grade,$(configuration)))
ALL_CONFIGURATION_NAMES = $(foreach level,$(LEVELS),$(foreach configuration,$(call level_setting,SIGNOFF_CONFIGURATIONS,$(level)) \
  $(call level_setting,GRID_CONFIGURATIONS,$(level)),$(call configuration_name,$(configuration))))

# LAYOUT REVISIONS
# The routed layout of a level is the flow's, or with REVISION=grid its power-grid revision, which has
# configurations of its own. Views, own checks, layout checks and sign-off read the revision's results
# into a build folder of its own, and the reports of placement and scan stay the flow's.
REVISION ?=
GRID_REVISION := $(call level_setting,GRID_REVISION)
ifeq ($(REVISION),grid)
  CONFIGURATIONS := $(call level_setting,GRID_CONFIGURATIONS)
  ifeq ($(strip $(CONFIGURATIONS)),)
    $(error flow/$(LEVEL).mk names no power-grid revision)
  endif
  LAYOUT_BUILD = $(BUILD)/grid
  LAYOUT_RESULTS = $(CURDIR)/$(BUILD)/grid/results
  HOLD_REPORTS = $(BUILD)/grid/reports
  LAYOUT_TARGET = grid
else ifeq ($(REVISION),)
  LAYOUT_BUILD = $(BUILD)
  LAYOUT_RESULTS = $(RESULTS)
  HOLD_REPORTS = $(REPORTS)
  LAYOUT_TARGET = final
else
  $(error REVISION is grid or empty)
endif
LAYOUT_REPORTS = $(LAYOUT_BUILD)/reports

# The committed views in views/ are those of the level's hand-off revision, and those of another
# revision stand in a folder named after it.
LAYOUT_REVISION = $(if $(REVISION),$(GRID_REVISION),$(call level_setting,LAYOUT_REVISION))
HANDOFF_REVISION := $(call level_setting,HANDOFF_REVISION)
COMMITTED_VIEW_DIR = $(if $(filter-out $(HANDOFF_REVISION),$(LAYOUT_REVISION)),views/$(LAYOUT_REVISION),views)

# SOURCES
DESIGN_FILE := $(call level_setting,DESIGN_FILE)
# The RTL files come from the design file; the memories are library cells, so their models stay out.
design_key = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["$(1)"]))' 2>/dev/null)
SOURCES := $(filter-out macros/%,$(call design_key,files))
RTL_DEFINES := $(call design_key,defines)
LANES = $(patsubst MVDR_LANES=%,%,$(filter MVDR_LANES=%,$(RTL_DEFINES)))
ifeq ($(strip $(SOURCES)),)
  $(error $(DESIGN_FILE) lists no sources)
endif
ifeq ($(strip $(LANES)),)
  $(error $(DESIGN_FILE) defines no lane count)
endif

.PHONY: all synth floorplan place picture equivalence early check-floorplan check-layout test clean FORCE \
  cts grt route final handoff views signoff own-checks release
.DELETE_ON_ERROR:
all: place

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates: each stamp is rewritten
# only when the digest of its inputs and settings differs from the one it holds. A stage's stamp
# takes in the stamp of the stage before, which must therefore be made first.
# Paths inside the checkout are hashed relative to it, because sha256sum prints the paths that it is
# given. A build folder that a checkout at another path reuses then keeps its stamps.
# $(1) input files, $(2) settings
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(patsubst $(CURDIR)/%,%,$(1)) && echo '$(subst $(CURDIR)/,,$(2))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# SYNTHESIS
SYNTH_INPUTS = $(SOURCES) constraints/func.sdc $(SYNTH_SCRIPT) tools/tools.mk

$(STAMPS)/synth.sha: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(SOURCES) $(SYNTH_SETTINGS) $(SPEED_GRADE))

# The stock flow's stages are named in order on one command line and depend on each other only
# through their files, so its make runs them one at a time even under a parallel make.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk LEVEL=$(LEVEL) \
  FLOW_BUILD=$(FLOW_BUILD) WORK_HOME=$(FLOW_BUILD) RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) \
  LOG_DIR=$(FLOW_BUILD)/logs OBJECTS_DIR=$(FLOW_BUILD)/objects $(ORFS_TOOLS)

$(RESULTS)/1_synth.v: $(STAMPS)/synth.sha
	$(call synthesize,$(SOURCES),constraints/func.sdc,$(RESULTS)/1_2_yosys.v,$(REPORTS)/synth,$(FLOW_BUILD)/synth_stages)
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(call unmatched_constraints,$(FLOW_BUILD)/logs/1_*.log)
	cp $(RESULTS)/1_2_yosys.v $@

synth: $(RESULTS)/1_synth.v

# EFFECTIVE SETTINGS
# The flow's scripts read the level's settings as make gives them, with the level's own values over the
# shared ones. The file is rewritten only when a value changes; the stages follow their stamps.
LEVEL_SETTINGS = flow/config.mk flow/$(LEVEL).mk
EFFECTIVE_SETTINGS = $(FLOW_BUILD)/settings.mk

$(EFFECTIVE_SETTINGS): FORCE
	@mkdir -p $(@D)
	@env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -s -f flow/print_setting.mk LEVEL=$(LEVEL) \
	  FLOW_BUILD=$(FLOW_BUILD) settings > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: settings
settings: $(EFFECTIVE_SETTINGS)
	cat $<

# FLOORPLAN
PIN_TABLE := $(patsubst $(CURDIR)/%,%,$(call level_setting,PIN_TABLE))
FLOORPLAN_INPUTS = $(STAMPS)/synth.sha flow/floorplan.py $(LEVEL_SETTINGS) flow/pins.tcl flow/macros.tcl \
  flow/pdn.tcl flow/supplies.tcl flow/scan_swap.tcl flow/checks.tcl tools/tools.mk $(PIN_TABLE)

$(STAMPS)/floorplan.sha: $(STAMPS)/synth.sha FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(PNR_SETTINGS))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha $(RESULTS)/1_synth.v | $(EFFECTIVE_SETTINGS)
	mkdir -p $(FLOW_BUILD)/floorplan
	python3 flow/floorplan.py --netlist $(RESULTS)/1_synth.v --lef $(CELL_LEF) $(MACRO_LEF) --config $(EFFECTIVE_SETTINGS) \
	  --tcl $(FLOW_BUILD)/floorplan/floorplan.tcl --json $(FLOW_BUILD)/floorplan/floorplan.json
	$(ORFS) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
	  do-2_floorplan do-2_floorplan.sdc
	$(call unmatched_constraints,$(FLOW_BUILD)/logs/2_*.log)

floorplan: $(RESULTS)/2_floorplan.odb

# GLOBAL PLACEMENT
PLACE_INPUTS = $(STAMPS)/floorplan.sha flow/scan_stitch.tcl flow/scan_chains.tcl flow/placed.tcl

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

# The estimated routing demand of the legalized placement east of the SRAM group, where the solver's
# register file and its read multiplexers stand.
$(REPORTS)/3_5_congestion.png: $(RESULTS)/6_final.def flow/congestion_picture.tcl
	cd $(REPORTS) && QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(RESULTS)/3_5_place_dp.def LAYOUT_PNG=$@ \
	  LAYOUT_AREA="$$(python3 -c 'import json; r = json.load(open("$(FLOW_BUILD)/floorplan/floorplan.json"))["regions"]["east_of_sram"]; \
	  c = json.load(open("$(FLOW_BUILD)/floorplan/floorplan.json"))["core"]; print(r["west"], c[1], r["east"], c[3])')" \
	  LAYOUT_LEF="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)" timeout 600 openroad -no_init -gui $(CURDIR)/flow/congestion_picture.tcl \
	  > $(REPORTS)/congestion_picture.log 2>&1 || { tail -20 $(REPORTS)/congestion_picture.log; exit 1; }
	test -s $@

picture: $(REPORTS)/3_3_place_gp.png

# CHECKS
# The global placement is checked against the trial chains, the legalized placement against the
# chains stitched before the tree, and the routed layout against the chains ordered on the tree.
# Once legalized, a cell in a halo fails. A level whose settings name a pin table has each pin held to it.
# $(1) DEF, $(2) chains, $(3) options
check_floorplan = python3 flow/check_floorplan.py $(3) --def $(1) --plan $(FLOW_BUILD)/floorplan/floorplan.json \
  --chains $(2) --config $(EFFECTIVE_SETTINGS) --level $(LEVEL) --lef $(CELL_LEF) $(MACRO_LEF) \
  $(if $(PIN_TABLE),--pins $(PIN_TABLE))

check-floorplan: $(RESULTS)/3_3_place_gp.def $(EFFECTIVE_SETTINGS)
	$(call check_floorplan,$<,$(REPORTS)/scan_chains_trial.tsv,--selftest)
	$(call check_floorplan,$<,$(REPORTS)/scan_chains_trial.tsv,)

check-layout: $(LAYOUT_RESULTS)/6_final.def $(EFFECTIVE_SETTINGS)
	$(call check_floorplan,$(RESULTS)/3_5_place_dp.def,$(REPORTS)/scan_chains_placed.tsv,--legal --selftest)
	$(call check_floorplan,$(RESULTS)/3_5_place_dp.def,$(REPORTS)/scan_chains_placed.tsv,--legal)
	$(call check_floorplan,$(LAYOUT_RESULTS)/6_final.def,$(REPORTS)/scan_chains.tsv,--legal)

equivalence: $(RESULTS)/3_3_place_gp.def
	$(call equivalence,$(FLOW_BUILD)/equivalence,$(addprefix $(CURDIR)/,$(SOURCES)),$(RESULTS)/3_3_place_gp.v,$(FLOW_BUILD)/synth_stages)

early: $(RESULTS)/3_3_place_gp.def
	$(foreach name,$(CONFIGURATION_NAMES),signoff run signoff/$(name).toml -j $(THREADS) --early $< --out build/$(name)/signoff-early &&) true

# BACK END
# The stages after global placement read flow/backend.mk, which takes in flow/config.mk.
BACKEND_INPUTS = flow/backend.mk flow/layout.sdc flow/summary.tcl constraints/func.sdc
ORFS_BACKEND = $(subst flow/config.mk,flow/backend.mk,$(ORFS))

# DETAILED PLACEMENT AND CLOCK TREE
CTS_INPUTS = $(STAMPS)/place.sha $(BACKEND_INPUTS) flow/clock_sinks.tcl flow/scan_chains.tcl flow/clock_tree.tcl \
  flow/checks.tcl flow/spares.py flow/gate_netlist.py flow/insert_spares.tcl

$(STAMPS)/cts.sha: $(STAMPS)/place.sha FORCE
	$(call content_stamp,$(CTS_INPUTS),$(PNR_SETTINGS))

# The spare cells are planned on the global placement and put in before legalization.
SPARE_TABLE = $(REPORTS)/spares.tsv

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha $(RESULTS)/3_3_place_gp.def | $(EFFECTIVE_SETTINGS)
	rm -f $@
	python3 flow/spares.py --def $(RESULTS)/3_3_place_gp.def --lef $(CELL_LEF) $(MACRO_LEF) \
	  --config $(EFFECTIVE_SETTINGS) --tcl $(FLOW_BUILD)/spares/spares.tcl --table $(SPARE_TABLE) \
	  --clusters $(REPORTS)/spare_clusters.tsv
	$(ORFS_BACKEND) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts
	$(call unmatched_constraints,$(FLOW_BUILD)/logs/3_4_*.log $(FLOW_BUILD)/logs/3_5_*.log $(FLOW_BUILD)/logs/4_*.log)
	test -f $@

cts: $(RESULTS)/4_cts.odb

# GLOBAL AND DETAILED ROUTING
ROUTE_INPUTS = $(STAMPS)/cts.sha flow/routed.tcl flow/eco.tcl

$(STAMPS)/route.sha: $(STAMPS)/cts.sha FORCE
	$(call content_stamp,$(ROUTE_INPUTS),$(PNR_SETTINGS))

$(RESULTS)/5_1_grt.odb: $(STAMPS)/route.sha $(RESULTS)/4_cts.odb
	rm -f $@
	$(ORFS_BACKEND) do-5_1_grt
	$(call unmatched_constraints,$(FLOW_BUILD)/logs/5_1_*.log)
	test -f $@

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb
	rm -f $@
	$(ORFS_BACKEND) do-5_2_route do-5_3_fillcell do-5_route.sdc
	test -f $@

# ECO
# The routed layout is timed on its extracted wires and repaired; when nothing fails it is copied
# unchanged. The changes and the slack before and after are in reports/5_4_eco.txt.
$(RESULTS)/5_route.odb: $(RESULTS)/5_3_fillcell.odb
	rm -f $@ $(REPORTS)/5_4_eco*
	$(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(call unmatched_constraints,$(FLOW_BUILD)/logs/5_4_eco.log)
	test -f $@ && touch $@

grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb

# FINAL REPORT AND GDS
FINAL_INPUTS = $(STAMPS)/route.sha flow/final.tcl flow/final_timing.tcl

$(STAMPS)/final.sha: $(STAMPS)/route.sha FORCE
	$(call content_stamp,$(FINAL_INPUTS),$(PNR_SETTINGS))

$(RESULTS)/6_final.def: $(STAMPS)/final.sha $(RESULTS)/5_route.odb
	rm -f $@
	$(ORFS_BACKEND) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call unmatched_constraints,$(FLOW_BUILD)/logs/6_*.log)
	test -f $@

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	rm -f $@
	$(ORFS_BACKEND) do-gds
	test -f $@

$(REPORTS)/6_final.png: $(RESULTS)/6_final.def flow/picture.tcl
	cd $(REPORTS) && QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$@ LAYOUT_LEF="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)" \
	  openroad -no_init -exit $(CURDIR)/flow/picture.tcl > $(REPORTS)/final_picture.log 2>&1 || { tail -20 $(REPORTS)/final_picture.log; exit 1; }

# The same picture with the spare cells highlighted. The highlight needs openroad's GUI, which keeps
# running after an error in the script, so the run has a time limit.
$(REPORTS)/6_final_spares.png: $(RESULTS)/6_final.def flow/picture.tcl
	rm -f $@
	cd $(REPORTS) && QT_QPA_PLATFORM=offscreen LAYOUT_HIGHLIGHT='spare_*' LAYOUT_DEF=$< LAYOUT_PNG=$@ \
	  LAYOUT_LEF="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)" timeout 600 openroad -no_init -gui $(CURDIR)/flow/picture.tcl \
	  > $(REPORTS)/final_spares_picture.log 2>&1 || { tail -20 $(REPORTS)/final_spares_picture.log; exit 1; }
	test -s $@

final: $(RESULTS)/6_final.gds $(REPORTS)/6_final.png $(REPORTS)/6_final_spares.png $(REPORTS)/3_5_congestion.png

# POWER-GRID REVISION
# A metal-only revision of the routed layout, for a level whose settings name one: the M8 and M9
# straps and the V7 and V8 cuts are built again at the widths, spacings and pitch of the level's
# GRID_* settings, and nothing on M1 to M7 or V1 to V6 changes. It starts from the routed database,
# only where the routed DEF has the SHA-256 that the level gives (runs/release.rst), and writes its
# own results, so that the frozen check compares the two.
GRID_BUILD = $(BUILD)/grid
GRID_RESULTS = $(CURDIR)/$(GRID_BUILD)/results
GRID_LAYER_SETTINGS = GRID_M8_WIDTH GRID_M8_SPACING GRID_M9_WIDTH GRID_M9_SPACING GRID_TOP_PITCH
GRID_SETTINGS = $(foreach setting,GRID_REVISION GRID_START_DIGEST $(GRID_LAYER_SETTINGS),$(setting)=$(call level_setting,$(setting)))

$(STAMPS)/grid.sha: $(STAMPS)/final.sha FORCE
	$(call content_stamp,$(STAMPS)/final.sha flow/grid.tcl,$(PNR_SETTINGS) $(GRID_SETTINGS))

$(GRID_RESULTS)/6_final.def: $(STAMPS)/grid.sha $(RESULTS)/6_final.def | $(EFFECTIVE_SETTINGS)
	@test -n "$(GRID_REVISION)" || { echo "flow/$(LEVEL).mk names no power-grid revision"; exit 1; }
	@echo "$(call level_setting,GRID_START_DIGEST)  $(RESULTS)/6_final.def" | sha256sum --check --quiet || \
	  { echo "the routed DEF is not the start that revision $(GRID_REVISION) names"; exit 1; }
	rm -rf $(GRID_BUILD)/results $(GRID_BUILD)/logs $(GRID_BUILD)/objects && mkdir -p $(GRID_RESULTS) $(GRID_BUILD)/logs
	cp $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc $(GRID_RESULTS)/
	GRID_START=$(RESULTS)/6_final.odb GRID_RESULTS=$(GRID_RESULTS) $(foreach setting,$(GRID_LAYER_SETTINGS),\
	  $(setting)=$(call level_setting,$(setting))) RCX_RULES=$(ASAP7)/rcx_patterns.rules \
	  $(call layout_script,flow/grid.tcl,$(GRID_BUILD)/logs/grid.log)
	grep "^removed:" $(GRID_BUILD)/logs/grid.log

$(GRID_RESULTS)/6_final.gds: $(GRID_RESULTS)/6_final.def
	rm -f $@
	$(ORFS_BACKEND) RESULTS_DIR=$(GRID_RESULTS) LOG_DIR=$(CURDIR)/$(GRID_BUILD)/logs OBJECTS_DIR=$(CURDIR)/$(GRID_BUILD)/objects do-gds
	test -f $@

$(GRID_BUILD)/grid.png: $(GRID_RESULTS)/6_final.def flow/grid_picture.tcl
	cd $(GRID_BUILD) && QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$(CURDIR)/$@ LAYOUT_LEF="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)" \
	  openroad -no_init -exit $(CURDIR)/flow/grid_picture.tcl > logs/grid_picture.log 2>&1 || { tail -20 logs/grid_picture.log; exit 1; }

# The straps above M6 of the start and of the revision, with widths, pitch, coverage and cuts. The
# damaged copy has no M9 wire.
$(GRID_BUILD)/grid_report.txt: $(GRID_RESULTS)/6_final.def flow/grid_report.py
	sed '/ M9 [0-9]/d' $< > $(GRID_BUILD)/damaged.def
	@echo "grid report of a layout without M9 straps, which must fail"
	@! python3 flow/grid_report.py $(GRID_BUILD)/damaged.def > $(GRID_BUILD)/damaged.log 2>&1
	grep "^GRID REPORT FAIL: .* no strap on M9" $(GRID_BUILD)/damaged.log
	rm $(GRID_BUILD)/damaged.def
	python3 flow/grid_report.py $(RESULTS)/6_final.def $< > $@

.PHONY: grid
grid: $(GRID_RESULTS)/6_final.gds $(GRID_BUILD)/grid.png $(GRID_BUILD)/grid_report.txt

# BUMP-ROW SWEEP
# The drop of the routed layout with one bump row per rail at every sampled offset, one analysis a
# sample, each written by flow/bump_rows.py from the configuration it analyses (NAME:STEP in the
# level's BUMP_SWEEP, or GRID_BUMP_SWEEP for the power-grid revision) with the columns of the
# configuration named by BUMP_COLUMNS. The analyses read a copy of the layout, so that a build can go
# on beside them. They run side by side, and a run that has a report is kept. drops.tsv holds the
# table.
SWEEP_SETTING := $(call level_setting,$(if $(REVISION),GRID_BUMP_SWEEP,BUMP_SWEEP))
SWEEP_CONFIGURATION = $(call configuration_name,$(SWEEP_SETTING))
SWEEP_STEP = $(call configuration_grade,$(SWEEP_SETTING))
SWEEP_PREFIX = $(shell echo $(LAYOUT_REVISION) | tr A-Z a-z)s
SWEEP_DIR = build/$(SWEEP_CONFIGURATION)/sweep
SWEEP_JOBS ?= 11

.PHONY: bump-sweep
bump-sweep: $(LAYOUT_RESULTS)/6_final.gds
	@test -n "$(SWEEP_SETTING)" || { echo "flow/$(LEVEL).mk names no bump-row sweep for this revision"; exit 1; }
	mkdir -p $(SWEEP_DIR)/layout
	cp $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_RESULTS)/6_final.gds $(RESULTS)/1_synth.v $(SWEEP_DIR)/layout/
	python3 flow/bump_rows.py $(LAYOUT_RESULTS)/6_final.def --columns-from $(call level_setting,BUMP_COLUMNS) \
	  --sweep $(SWEEP_STEP) --base signoff/$(SWEEP_CONFIGURATION).toml --files $(SWEEP_DIR)/layout \
	  --write-dir $(SWEEP_DIR) --prefix $(SWEEP_PREFIX)
	python3 flow/bump_sweep.py --samples $(SWEEP_DIR)/samples.tsv --out $(SWEEP_DIR)/runs --run --jobs $(SWEEP_JOBS) \
	  --table $(SWEEP_DIR)/drops.tsv

# HAND-OFF VIEWS
# Each corner's timing model is written in a session that has loaded that corner alone, from the
# functional constraints without the input drivers, which the block's user supplies, and without the
# case analysis, so that scan_en gets its arcs too. The kit has one set of extraction rules, so every
# corner's parasitics are the same file. The timing models are written at the grade at which the
# layout is closed and serve every grade, while the functional constraints are written once for each
# configuration at its grade, as NAME_func.sdc. The shift mode has one period at every grade.
# The layout scripts write their views under the design's name into $(DESIGN_VIEWS). Every view is
# then copied under the level's name, with the block renamed to the level in it (GDS top cell, LEF
# macro, Liberty library and cell, netlist module, SPEF and SDC design), so that one library can hold
# both blocks. The copy fails where a view lacks the name at one of its places or holds it anywhere
# else.
HANDOFF = $(LAYOUT_BUILD)/handoff
DESIGN_VIEWS = $(HANDOFF)/design
HANDOFF_CORNERS = SS TT FF
HANDOFF_VIEWS = $(HANDOFF)/$(LEVEL).gds $(HANDOFF)/$(LEVEL).v $(HANDOFF)/$(LEVEL).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(LEVEL)_$(corner).lib $(HANDOFF)/$(LEVEL)_$(corner).spef) \
  $(foreach name,$(CONFIGURATION_NAMES),$(HANDOFF)/$(name)_func.sdc) $(HANDOFF)/$(LEVEL)_shift.sdc
VIEW_SETTINGS = VIEW_DIR=$(DESIGN_VIEWS) RESULTS_DIR=$(LAYOUT_RESULTS) DESIGN_NAME=$(DESIGN)
DESIGN_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN_VIEWS)/$(DESIGN)_$(corner).lib)
DESIGN_SDC = $(foreach grade,$(GRADES),$(DESIGN_VIEWS)/$(grade)/$(DESIGN)_func.sdc) $(DESIGN_VIEWS)/$(DESIGN)_shift.sdc

# $(1) kind of view, $(2) view under the design's name, $(3) view under the level's name
rename_block = python3 flow/rename_block.py --kind $(1) --old $(DESIGN) --new $(LEVEL) $(2) $(3)

# VIEWS UNDER THE DESIGN NAME
$(DESIGN_LIBERTY): $(DESIGN_VIEWS)/$(DESIGN)_%.lib: $(LAYOUT_RESULTS)/6_final.def flow/timing_model.tcl constraints/func.sdc
	mkdir -p $(HANDOFF)/logs $(DESIGN_VIEWS)/logs
	$(VIEW_SETTINGS) VIEW_CORNER=$* VIEW_LIBERTY="$(VIEW_LIBERTY_$*)" VIEW_SDC=$(CURDIR)/constraints/func.sdc \
	  $(call layout_script,flow/timing_model.tcl,$(HANDOFF)/logs/model_$*.log)

$(DESIGN_VIEWS)/%/$(DESIGN)_func.sdc: $(LAYOUT_RESULTS)/6_final.def flow/mode_constraints.tcl constraints/func.sdc
	mkdir -p $(HANDOFF)/logs $(@D)
	$(VIEW_SETTINGS) VIEW_DIR=$(@D) SPEED_GRADE=$* VIEW_MODE=func VIEW_LIBERTY="$(VIEW_LIBERTY_SS)" \
	  VIEW_SDC=$(CURDIR)/constraints/func.sdc $(call layout_script,flow/mode_constraints.tcl,$(HANDOFF)/logs/constraints_func_$*.log)

$(DESIGN_VIEWS)/$(DESIGN)_shift.sdc: $(LAYOUT_RESULTS)/6_final.def flow/mode_constraints.tcl constraints/shift.sdc
	mkdir -p $(HANDOFF)/logs $(DESIGN_VIEWS)
	$(VIEW_SETTINGS) VIEW_MODE=shift VIEW_LIBERTY="$(VIEW_LIBERTY_SS)" VIEW_SDC=$(CURDIR)/constraints/shift.sdc \
	  $(call layout_script,flow/mode_constraints.tcl,$(HANDOFF)/logs/constraints_shift.log)

$(DESIGN_VIEWS)/$(DESIGN).lef: $(LAYOUT_RESULTS)/6_final.def flow/abstract.tcl
	mkdir -p $(HANDOFF)/logs $(DESIGN_VIEWS)
	$(VIEW_SETTINGS) $(call layout_script,flow/abstract.tcl,$(HANDOFF)/logs/abstract.log)

# VIEWS UNDER THE LEVEL NAME
$(HANDOFF)/$(LEVEL)_%.lib: $(DESIGN_VIEWS)/$(DESIGN)_%.lib flow/rename_block.py
	$(call rename_block,lib,$<,$@)

$(HANDOFF)/$(LEVEL)_shift.sdc: $(DESIGN_VIEWS)/$(DESIGN)_shift.sdc flow/rename_block.py
	$(call rename_block,sdc,$<,$@)

# $(1) configuration, $(2) its grade
define configuration_constraints
$(HANDOFF)/$(1)_func.sdc: $(DESIGN_VIEWS)/$(2)/$(DESIGN)_func.sdc flow/rename_block.py
	$$(call rename_block,sdc,$$<,$$@)
endef
$(foreach configuration,$(CONFIGURATIONS),$(eval $(call configuration_constraints,$(call \
  configuration_name,$(configuration)),$(call configuration_grade,$(configuration)))))

$(HANDOFF)/$(LEVEL).lef: $(DESIGN_VIEWS)/$(DESIGN).lef flow/rename_block.py
	$(call rename_block,lef,$<,$@)

$(HANDOFF)/$(LEVEL)_%.spef: $(LAYOUT_RESULTS)/6_final.def flow/rename_block.py
	mkdir -p $(HANDOFF)
	$(call rename_block,spef,$(LAYOUT_RESULTS)/6_final.spef,$@)

$(HANDOFF)/$(LEVEL).gds: $(LAYOUT_RESULTS)/6_final.gds flow/rename_block.py
	mkdir -p $(HANDOFF)
	$(call rename_block,gds,$<,$@)

$(HANDOFF)/$(LEVEL).v: $(LAYOUT_RESULTS)/6_final.def flow/rename_block.py
	mkdir -p $(HANDOFF)
	$(call rename_block,verilog,$(LAYOUT_RESULTS)/6_final.v,$@)

views: $(HANDOFF_VIEWS)

# RENAME CHECK
# Each view under the design's name is damaged once, with a second line at the block name's first
# place (a GDS with a cell that holds a reference to the top), and its rename must fail. The check
# renames to the one-lane level, so that it tests the renaming path at either level.
RENAME_CHECK = $(HANDOFF)/rename_check
RENAME_CHECK_LEVEL = $(firstword $(filter-out $(DESIGN),$(LEVELS)))
RENAME_SOURCES = gds:$(LAYOUT_RESULTS)/6_final.gds verilog:$(LAYOUT_RESULTS)/6_final.v lef:$(DESIGN_VIEWS)/$(DESIGN).lef \
  lib:$(firstword $(DESIGN_LIBERTY)) sdc:$(firstword $(DESIGN_SDC)) spef:$(LAYOUT_RESULTS)/6_final.spef

.PHONY: check-rename
check-rename: $(DESIGN_VIEWS)/$(DESIGN).lef $(DESIGN_LIBERTY) $(DESIGN_SDC)
	rm -rf $(RENAME_CHECK) && mkdir -p $(RENAME_CHECK)
	@for source in $(RENAME_SOURCES); do \
	  kind=$${source%%:*}; file=$${source#*:}; damaged=$(RENAME_CHECK)/damaged_$$kind; \
	  python3 flow/rename_block.py --damage --kind $$kind --old $(DESIGN) --new $(DESIGN) $$file $$damaged || exit 1; \
	  echo "rename of the damaged $$kind view, which must fail"; \
	  ! python3 flow/rename_block.py --kind $$kind --old $(DESIGN) --new $(RENAME_CHECK_LEVEL) $$damaged \
	    $(RENAME_CHECK)/renamed_$$kind > $(RENAME_CHECK)/$$kind.log 2>&1 || exit 1; \
	  grep "^rename of $$damaged: " $(RENAME_CHECK)/$$kind.log || exit 1; \
	  rm -f $$damaged; \
	done

# MODELS ACROSS GRADES
# The timing models written at the layout's grade serve every grade of the level. Each corner's model
# is written again at every grade into a folder of its own and compared with the one written at
# SPEED_GRADE, each table at the other's breakpoints. The damaged copies of the SS model have one
# arc's delays 10 ps later or one setup arc removed. MODEL_RESULTS names the routed layout, which the
# target reads but never builds.
# The tolerance of 1 ps lies above the 0.8 ps that interpolation alone gives where one model's table
# lacks the other's slew breakpoint at 20 ps, and well below the damaged copy's 10 ps.
MODEL_CHECK = $(LAYOUT_BUILD)/model_check
MODEL_RESULTS ?= $(LAYOUT_RESULTS)
MODEL_GRADES = $(GRADES) $(filter-out $(GRADES),$(SPEED_GRADE))
MODEL_FILES = $(foreach grade,$(MODEL_GRADES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(MODEL_CHECK)/$(grade)/$(DESIGN)_$(corner).lib))
MODEL_REFERENCE = $(MODEL_CHECK)/$(SPEED_GRADE)/$(DESIGN)
compare_models = python3 flow/compare_models.py --tolerance 1 --capacitance-tolerance 0.01

# $(1) grade
define grade_models
$(MODEL_CHECK)/$(1)/$(DESIGN)_%.lib: FORCE
	rm -f $$@ && mkdir -p $$(@D)/logs
	VIEW_DIR=$$(@D) RESULTS_DIR=$(MODEL_RESULTS) DESIGN_NAME=$(DESIGN) SPEED_GRADE=$(1) VIEW_CORNER=$$* \
	  VIEW_LIBERTY="$$(VIEW_LIBERTY_$$*)" VIEW_SDC=$(CURDIR)/constraints/func.sdc \
	  $$(call layout_script,flow/timing_model.tcl,$$(@D)/logs/model_$$*.log)
endef
$(foreach grade,$(MODEL_GRADES),$(eval $(call grade_models,$(grade))))

# $(1) kind of damage, $(2) failure that it must give
define damaged_model
	python3 flow/compare_models.py --damage $(1) $(MODEL_REFERENCE)_SS.lib $(MODEL_CHECK)/damaged_$(1).lib
	@echo "comparison with the damaged model, which must fail"
	@! $(compare_models) $(MODEL_REFERENCE)_SS.lib $(MODEL_CHECK)/damaged_$(1).lib > $(MODEL_CHECK)/damaged_$(1).log
	grep "^FAIL .*$(2)" $(MODEL_CHECK)/damaged_$(1).log
endef

.PHONY: check-models
check-models: $(MODEL_FILES)
	$(call damaged_model,shift,cell_rise differs by 10.0000 ps)
	$(call damaged_model,remove,setup_rising\] missing in)
	@status=0; for grade in $(MODEL_GRADES); do for corner in $(HANDOFF_CORNERS); do \
	  echo "models at corner $$corner, grade $$grade against $(SPEED_GRADE)"; \
	  $(compare_models) $(MODEL_REFERENCE)_$$corner.lib $(MODEL_CHECK)/$$grade/$(DESIGN)_$$corner.lib \
	    > $(MODEL_CHECK)/$${corner}_$$grade.txt || status=1; \
	  cat $(MODEL_CHECK)/$${corner}_$$grade.txt; \
	done; done; exit $$status

# The register-file report of each configuration comes from the own checks on the routed layout at
# its grade. The chains' order goes with the views, for the chip's scan patterns.
handoff:
	$(foreach level,$(LEVELS),$(MAKE) LEVEL=$(level) level-handoff && \
	  $(if $(call level_setting,GRID_REVISION,$(level)),$(MAKE) LEVEL=$(level) REVISION=grid level-handoff &&)) true

.PHONY: level-handoff
level-handoff: views check-rename check-models
	$(MAKE) own-checks $(ROUTED_LAYOUT)
	$(foreach configuration,$(CONFIGURATIONS),$(call rename_block,regfile,$(CHECK_REPORTS)/$(call \
	  configuration_grade,$(configuration))/regfile.txt,$(HANDOFF)/$(call configuration_name,$(configuration))_regfile_report.txt) &&) true
	$(call rename_block,chains,$(REPORTS)/scan_chains.tsv,$(HANDOFF)/$(LEVEL)_scan_chains.tsv)

# The abstract and the timing models are also committed in views/, and sign-off compares them with
# the ones just built. After a change of the layout, update-views copies the new ones there.
COMMITTED_VIEWS = $(HANDOFF)/$(LEVEL).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(LEVEL)_$(corner).lib)

.PHONY: update-views
update-views: $(COMMITTED_VIEWS)
	mkdir -p $(COMMITTED_VIEW_DIR)
	cp $^ $(COMMITTED_VIEW_DIR)/

# SIGN-OFF
# The project's own checks run after the sign-off run, whatever its verdict, where the makefile has
# them, on the routed netlist and layout; the target fails if either fails. The run stays on a line
# of its own, so that make -n only prints it. The views are built first, because the run compares
# the committed ones with them. The two blocks are signed off in turn, each with the configuration
# of every grade, own checks and layout check. A configuration's runs go to build/NAME/.
ROUTED_LAYOUT = NETLIST=$(LAYOUT_RESULTS)/6_final.v DEF=$(LAYOUT_RESULTS)/6_final.def SPEF=$(LAYOUT_RESULTS)/6_final.spef \
  SCAN_CHAINS=$(REPORTS)/scan_chains.tsv

.PHONY: level-signoff level-release level-build
signoff:
	rm -f build/signoff.failed
	$(foreach level,$(LEVELS),$(MAKE) LEVEL=$(level) level-signoff || touch build/signoff.failed;\
	  $(if $(call level_setting,GRID_REVISION,$(level)),$(MAKE) LEVEL=$(level) REVISION=grid level-signoff || touch build/signoff.failed;))
	$(MAKE) check-latency LATENCY_RUN=signoff || touch build/signoff.failed
	@! test -f build/signoff.failed

level-signoff: $(LAYOUT_TARGET) views $(HOLD_REPORTS)/hold_buffers.tsv
	rm -f $(LAYOUT_BUILD)/signoff.failed
	$(foreach name,$(CONFIGURATION_NAMES),signoff run signoff/$(name).toml -j $(SIGNOFF_THREADS) --out build/$(name)/signoff || touch $(LAYOUT_BUILD)/signoff.failed;)
	$(MAKE) own-checks $(ROUTED_LAYOUT) || touch $(LAYOUT_BUILD)/signoff.failed
	$(MAKE) check-layout || touch $(LAYOUT_BUILD)/signoff.failed
	@! test -f $(LAYOUT_BUILD)/signoff.failed

# Hold buffers of the routed netlist by the kind of endpoint that their strings end at.
.PHONY: hold-buffers
hold-buffers: $(HOLD_REPORTS)/hold_buffers.tsv

$(HOLD_REPORTS)/hold_buffers.tsv: $(LAYOUT_RESULTS)/6_final.def flow/hold_buffers.py
	mkdir -p $(@D)
	python3 flow/hold_buffers.py --netlist $(LAYOUT_RESULTS)/6_final.v --lef $(CELL_LEF) $(MACRO_LEF) --out $@ \
	  --units $(HOLD_REPORTS)/hold_buffers_units.tsv

# RELEASE
# From empty build folders: both blocks' flows to GDS side by side, then for each block the views
# with the register-file reports, the sign-off run of every configuration with the release bars, in
# which nothing may be open, and the layout check. The sign-off runs take turns, because each holds
# the layout in every job.
release:
	rm -rf $(addprefix build/,$(ALL_CONFIGURATION_NAMES)) build/release.failed
	$(MAKE) -j 2 $(addprefix level-build-,$(LEVELS))
	$(foreach level,$(LEVELS),$(MAKE) LEVEL=$(level) level-release || touch build/release.failed;\
	  $(if $(call level_setting,GRID_REVISION,$(level)),$(MAKE) LEVEL=$(level) REVISION=grid level-release || touch build/release.failed;))
	$(MAKE) check-latency LATENCY_RUN=release || touch build/release.failed
	@! test -f build/release.failed

level-build-%:
	$(MAKE) LEVEL=$* final hold-buffers
	$(if $(call level_setting,GRID_REVISION,$*),$(MAKE) LEVEL=$* REVISION=grid grid hold-buffers)

level-release:
	rm -f $(LAYOUT_BUILD)/release.failed
	$(MAKE) level-handoff || touch $(LAYOUT_BUILD)/release.failed
	$(foreach name,$(CONFIGURATION_NAMES),signoff run signoff/$(name).toml -j $(SIGNOFF_THREADS) --release --out build/$(name)/release || touch $(LAYOUT_BUILD)/release.failed;)
	$(MAKE) check-layout || touch $(LAYOUT_BUILD)/release.failed
	@! test -f $(LAYOUT_BUILD)/release.failed

# LATENCY ACROSS ENGINES
# A beam sample must leave every engine of the panel the same number of cycles after its input, at
# either lane count and grade, so the sign-off reports of one kind of run (LATENCY_RUN) must give the
# same beam latency with no spread. The damaged copy has one report's greatest latency a cycle longer.
LATENCY_RUN ?= signoff
LATENCY_CONFIGURATIONS ?= $(ALL_CONFIGURATION_NAMES)
# In CI a level that names a FUNCTION_LEVEL has that level's function run read for it, since the two
# share their design file, sources and bench.
latency_report_level = $(if $(filter signoff-function,$(LATENCY_RUN)),$(or $(call level_setting,FUNCTION_LEVEL,$(1)),$(1)),$(1))
LATENCY_REPORTS = $(foreach name,$(LATENCY_CONFIGURATIONS),build/$(call latency_report_level,$(name))/$(LATENCY_RUN)/report.json)

.PHONY: check-latency
check-latency:
	mkdir -p build/latency
	python3 tests/latency/latency_identity.py --reports $(LATENCY_REPORTS) --damage build/latency/damaged.json
	@echo "latency across engines with a damaged report, which must fail"
	@! python3 tests/latency/latency_identity.py --reports $(LATENCY_REPORTS) build/latency/damaged.json \
	  > build/latency/damaged.log
	grep "LATENCY FAIL" build/latency/damaged.log
	python3 tests/latency/latency_identity.py --reports $(LATENCY_REPORTS)

# OWN CHECKS
# Scan shift through every chain, unknown outputs after reset on the RTL and the netlist, the
# register-file report and the clock figures, on the netlist and layout given by NETLIST, DEF and
# SPEF. The clock figures need extracted wires, so the target is meant for the routed layout. Each
# check runs first on a damaged copy of its input, where it must fail. Every check runs, and the
# target fails if any of them fails.
include tools/checks.mk

NETLIST ?= $(RESULTS)/3_3_place_gp.v
DEF ?= $(RESULTS)/3_3_place_gp.def
SPEF ?=
SCAN_CHAINS ?= $(REPORTS)/scan_chains_trial.tsv
CHECKS = $(LAYOUT_BUILD)/own_checks
CHECK_REPORTS = $(LAYOUT_REPORTS)
CHECK_THREADS ?= 4
CHECK_SYNTH ?= $(RESULTS)/1_synth.v
CHECK_LEF = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)
MACRO_MODELS = macros/fakeram7_128x64.sv macros/fakeregfile_32x46.sv
KIT_MODELS = $(ASAP7)/verilog/stdcell

own-checks:
	rm -rf $(CHECKS) && mkdir -p $(CHECKS) $(CHECK_REPORTS)
	$(MAKE) --no-print-directory -k $(CHECKS)/spares.pass $(CHECKS)/scan_shift.pass $(CHECKS)/reset_x.pass \
	  $(CHECKS)/reset_x_gates.pass $(CHECKS)/reset_weights.pass \
	  $(foreach grade,$(GRADES),$(CHECKS)/regfile_$(grade).pass $(CHECKS)/clock_$(grade).pass)

# The kit's models carry the regular threshold's suffix, so the copy repeats them for LVT and SLVT.
$(CHECKS)/cells.v:
	mkdir -p $(@D)
	for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(KIT_MODELS)/asap7sc7p5t_*.v $(KIT_MODELS)/empty.v; done > $@

# SPARE CELLS
# Every planned spare is in the layout with its master and unused, or used exactly as the ECO's
# mapping in SPARE_MAPPING lists, and no row site lies farther than 20 um from a cluster centre. The
# damaged copy of the DEF has the input of one spare NAND2 that the mapping leaves unused moved off
# its tie onto a functional net.
SPARE_MAPPING ?=
check_spares = python3 flow/check_spares.py --def $(1) --lef $(CHECK_LEF) --spares $(SPARE_TABLE) \
  $(if $(SPARE_MAPPING),--mapping $(SPARE_MAPPING)) --report $(2)

$(CHECKS)/spares.pass:
	python3 flow/check_spares.py --def $(DEF) --lef $(CHECK_LEF) --spares $(SPARE_TABLE) \
	  $(if $(SPARE_MAPPING),--mapping $(SPARE_MAPPING)) --damage $(CHECKS)/spares_damaged.def
	@echo "spare check of the damaged layout, which must fail"
	@! $(call check_spares,$(CHECKS)/spares_damaged.def,$(CHECKS)/spares_damaged.txt) > $(CHECKS)/spares_damaged.log
	grep "^FAIL spare_.* is used" $(CHECKS)/spares_damaged.txt
	@echo "spare check of $(DEF)"
	@$(call check_spares,$(DEF),$(CHECK_REPORTS)/spares.txt)
	touch $@

# SCAN SHIFT
# The damaged copy has the scan inputs of two flops on different chains swapped.
# $(1) netlist, $(2) run
scan_shift = { python3 flow/scan_expect.py --netlist $(1) --lef $(CHECK_LEF) --chains $(SCAN_CHAINS) \
  --out $(CHECKS)/$(2).hex > $(CHECKS)/$(2).trace && \
  $(call simulate_gates,scan_shift_tb,$(CHECKS)/cells.v $(MACRO_MODELS) $(1) tests/scan_shift/scan_shift_tb.sv,\
  +expect=$(CHECKS)/$(2).hex,$(CHECKS)/$(2).log) && grep -q "^SCAN PASS" $(CHECKS)/$(2).log; }

$(CHECKS)/scan_shift.pass: $(CHECKS)/cells.v
	python3 flow/scan_expect.py --damage swap --netlist $(NETLIST) --chains $(SCAN_CHAINS) --out $(CHECKS)/scan_swapped.v
	@echo "scan shift of the damaged netlist, which must fail"
	@! $(call scan_shift,$(CHECKS)/scan_swapped.v,scan_swapped)
	grep -E "fails in|SCAN FAIL" $(CHECKS)/scan_swapped.log
	@echo "scan shift of $(NETLIST)"
	@$(call scan_shift,$(NETLIST),scan_shift) || { cat $(CHECKS)/scan_shift.trace; tail -30 $(CHECKS)/scan_shift.log; exit 1; }
	grep -E "^chain|SCAN PASS" $(CHECKS)/scan_shift.log
	touch $@

# UNKNOWN OUTPUTS AFTER RESET
# The damaged copy of the RTL has the reset of beam_valid removed.
# $(1) sources, $(2) run
RESET_X_DIR ?= tests/reset_x
RESET_X_BENCH = $(MACRO_MODELS) $(RESET_X_DIR)/clock_gate_cell.sv $(RESET_X_DIR)/reset_x_tb.sv
reset_x = { $(call simulate,reset_x_tb,$(1) $(RESET_X_BENCH),,$(CHECKS)/$(2).log) && grep -q "^RESET X PASS" $(CHECKS)/$(2).log; }

$(CHECKS)/reset_x.pass:
	mkdir -p $(CHECKS)/reset_damaged
	sed '/^ *beam_valid <= 1.b0;/d' $(filter %/mvdr_output.sv,$(SOURCES)) > $(CHECKS)/reset_damaged/mvdr_output.sv
	! cmp -s $(filter %/mvdr_output.sv,$(SOURCES)) $(CHECKS)/reset_damaged/mvdr_output.sv
	@echo "reset simulation of the damaged RTL, which must fail"
	@! $(call reset_x,$(patsubst %/mvdr_output.sv,$(CHECKS)/reset_damaged/mvdr_output.sv,$(SOURCES)),reset_damaged)
	grep "RESET X FAIL: unknown" $(CHECKS)/reset_damaged.log
	@echo "reset simulation of the RTL"
	@$(call reset_x,$(SOURCES),reset_x) || { tail -30 $(CHECKS)/reset_x.log; exit 1; }
	grep -E "cycles checked|RESET X PASS" $(CHECKS)/reset_x.log
	touch $@

# The netlist runs with the kit's clock gate and the memory models, from unknown flops. Its damaged
# copy has the reset input of the gate in front of the beam_valid flop tied to its idle value.
# $(1) netlist, $(2) run
reset_x_gates = { $(call simulate_gates,reset_x_tb,$(CHECKS)/cells.v $(MACRO_MODELS) $(1) $(RESET_X_DIR)/reset_x_tb.sv,,\
  $(CHECKS)/$(2).log) && grep -q "^RESET X PASS" $(CHECKS)/$(2).log; }

$(CHECKS)/reset_x_gates.pass: $(CHECKS)/cells.v
	python3 tests/reset_x/cut_reset.py --netlist $(NETLIST) --lef $(CHECK_LEF) --out $(CHECKS)/reset_cut.v
	@echo "reset simulation of the damaged netlist, which must fail"
	@! $(call reset_x_gates,$(CHECKS)/reset_cut.v,reset_cut)
	grep "RESET X FAIL: unknown" $(CHECKS)/reset_cut.log
	@echo "reset simulation of $(NETLIST)"
	@$(call reset_x_gates,$(NETLIST),reset_x_gates) || { tail -30 $(CHECKS)/reset_x_gates.log; exit 1; }
	grep -E "cycles checked|RESET X PASS" $(CHECKS)/reset_x_gates.log
	touch $@

# WEIGHTS IN USE AFTER RESET
# The reset testbench runs with a check bound into it that holds the weights in use at their
# broadside reset value until the first swap. It reads them from the RTL, or from the flops of
# u_beamformer.active found by name in the netlist, whose weights after the swap must equal the
# RTL's bit for bit. The damaged copy of the RTL resets the weights in use to zero.
RESET_WEIGHTS_CHECK = $(RESET_X_DIR)/reset_x_tb.sv $(RESET_X_DIR)/weight_check.sv
reset_weights_passed = grep -q "^RESET X PASS" $(1) && grep -q "^RESET X WEIGHTS PASS" $(1)

# $(1) sources, $(2) run
reset_weights_rtl = { $(call simulate,reset_x_tb,$(1) $(MACRO_MODELS) $(RESET_X_DIR)/clock_gate_cell.sv \
  $(RESET_X_DIR)/reset_weights.sv $(RESET_WEIGHTS_CHECK),,$(CHECKS)/$(2).log) && \
  $(call reset_weights_passed,$(CHECKS)/$(2).log); }

# $(1) netlist, $(2) run
reset_weights_gates = { python3 $(RESET_X_DIR)/weight_probe.py --netlist $(1) --out $(CHECKS)/$(2)_probe.sv && \
  $(call simulate_gates,reset_x_tb,$(CHECKS)/cells.v $(MACRO_MODELS) $(1) $(CHECKS)/$(2)_probe.sv \
  $(RESET_WEIGHTS_CHECK),,$(CHECKS)/$(2).log) && $(call reset_weights_passed,$(CHECKS)/$(2).log); }

$(CHECKS)/reset_weights.pass: $(CHECKS)/cells.v
	mkdir -p $(CHECKS)/weights_damaged
	sed 's/active\[e\] <= {16.sd2048, 16.sd0};/active[e] <= 32'"'"'d0;/' $(filter %/mvdr_beamformer.sv,$(SOURCES)) \
	  > $(CHECKS)/weights_damaged/mvdr_beamformer.sv
	! cmp -s $(filter %/mvdr_beamformer.sv,$(SOURCES)) $(CHECKS)/weights_damaged/mvdr_beamformer.sv
	@echo "weights after reset in the damaged RTL, which must fail"
	@! $(call reset_weights_rtl,$(patsubst %/mvdr_beamformer.sv,$(CHECKS)/weights_damaged/mvdr_beamformer.sv,$(SOURCES)),weights_damaged)
	grep "RESET X FAIL: weights in use off their reset value" $(CHECKS)/weights_damaged.log
	@echo "weights after reset in the RTL"
	@$(call reset_weights_rtl,$(SOURCES),weights_rtl) || { tail -30 $(CHECKS)/weights_rtl.log; exit 1; }
	grep -E "weights in use checked|RESET X WEIGHTS PASS" $(CHECKS)/weights_rtl.log
	@echo "weights after reset in $(NETLIST)"
	@$(call reset_weights_gates,$(NETLIST),weights_gates) || { tail -30 $(CHECKS)/weights_gates.log; exit 1; }
	grep -E "weights in use checked|RESET X WEIGHTS PASS" $(CHECKS)/weights_gates.log
	grep "^weights in use at the end" $(CHECKS)/weights_rtl.log > $(CHECKS)/weights_rtl_end.txt
	grep "^weights in use at the end" $(CHECKS)/weights_gates.log > $(CHECKS)/weights_gates_end.txt
	cmp $(CHECKS)/weights_rtl_end.txt $(CHECKS)/weights_gates_end.txt
	touch $@

# REGISTER-FILE REPORT
# The report is made at each grade of the level, into reports/GRADE/. The damaged copy of the
# functional constraints adds a multicycle path to the x operand.
# $(1) constraints timed, $(2) constraints searched for exceptions, $(3) folder, $(4) grade
regfile_report = { SPEED_GRADE=$(4) LAYOUT_LEF="$(CHECK_LEF)" LAYOUT_DEF=$(DEF) TIMING_LIBERTY="$(SLOW_LIBERTY) $(MACRO_LIBERTY)" \
  TIMING_SDC="$(1)" TIMING_SPEF="$(SPEF)" REGFILE_TIMING=$(3)/regfile_timing.tsv REGFILE_PATHS=$(3)/regfile_paths.txt \
  $(call timing_script,flow/regfile_timing.tcl,$(3)/regfile_timing.log) && \
  python3 flow/regfile_report.py --synth $(CHECK_SYNTH) --netlist $(NETLIST) --def $(DEF) --lef $(CHECK_LEF) \
  --timing $(3)/regfile_timing.tsv --paths $(3)/regfile_paths.txt --sdc $(2) --out $(3)/regfile.txt; }

$(CHECKS)/regfile_%.pass:
	mkdir -p $(CHECKS)/regfile_damaged_$* $(CHECK_REPORTS)/$*
	{ cat constraints/func.sdc; echo 'set_multicycle_path 2 -setup -to [get_cells u_solver.u_lane.x_re*]'; } \
	  > $(CHECKS)/regfile_damaged_$*/func.sdc
	@echo "register-file report at grade $* with damaged constraints, which must fail"
	@! $(call regfile_report,$(CHECKS)/regfile_damaged_$*/func.sdc,$(CHECKS)/regfile_damaged_$*/func.sdc,$(CHECKS)/regfile_damaged_$*,$*) \
	  > $(CHECKS)/regfile_damaged_$*/report.log 2>&1
	grep -E "^FAIL|REGFILE FAIL" $(CHECKS)/regfile_damaged_$*/regfile.txt
	@echo "register-file report at grade $* of $(NETLIST) and $(DEF)"
	@$(call regfile_report,constraints/func.sdc,$(wildcard constraints/*.sdc),$(CHECK_REPORTS)/$*,$*) || \
	  { tail -30 $(CHECK_REPORTS)/$*/regfile_timing.log; exit 1; }
	touch $@

# CLOCK FIGURES
# Insertion delay, skew and clock-pin slew of the routed tree at SS and FF, one corner in each
# session, because a session with both loaded mixes their latencies. The skew bound follows the
# period, so the figures are judged at each grade of the level, into reports/GRADE/. The figures need
# extracted wires, so the check fails without SPEF. The damaged copy of the SPEF has the capacitance
# of one transform SRAM's clock net multiplied by 1,000. A factor of 100 left the one-lane layout of
# the moved bank group inside the bounds (slew 55.5 ps), so that damage no longer showed.
# $(1) SPEF, $(2) folder, $(3) grade
CLOCK_CORNERS = SS FF
clock_report = { $(foreach corner,$(CLOCK_CORNERS),SPEED_GRADE=$(3) LAYOUT_LEF="$(CHECK_LEF)" LAYOUT_DEF=$(DEF) \
  TIMING_LIBERTY="$(VIEW_LIBERTY_$(corner))" TIMING_SDC=constraints/func.sdc TIMING_SPEF=$(1) CLOCK_CORNER=$(corner) \
  CLOCK_TABLE=$(2)/clock_$(corner).tsv $(call timing_script,flow/clock_report.tcl,$(2)/clock_$(corner).log) &&) \
  python3 flow/clock_report.py --table $(foreach corner,$(CLOCK_CORNERS),$(corner)=$(2)/clock_$(corner).tsv) \
  --out $(2)/clock.txt; }

$(CHECKS)/clock_%.pass:
	@test -s "$(SPEF)" || { echo "clock figures need the extracted parasitics, and SPEF names no file with content"; exit 1; }
	rm -rf $(CHECKS)/clock_damaged_$* $(CHECK_REPORTS)/$*/clock.txt && mkdir -p $(CHECKS)/clock_damaged_$* $(CHECK_REPORTS)/$*
	python3 flow/clock_report.py --damage $(SPEF) --pin 'u_transform.g_sram[0].u_sram.u_macro:clk' --factor 1000 \
	  --out $(CHECKS)/clock_damaged_$*/damaged.spef
	@echo "clock figures at grade $* with a damaged SPEF, which must fail"
	@! $(call clock_report,$(CHECKS)/clock_damaged_$*/damaged.spef,$(CHECKS)/clock_damaged_$*,$*) \
	  > $(CHECKS)/clock_damaged_$*/report.log 2>&1
	grep -E "^FAIL|CLOCK FAIL" $(CHECKS)/clock_damaged_$*/clock.txt
	@echo "clock figures at grade $* of $(DEF) and $(SPEF)"
	@$(call clock_report,$(SPEF),$(CHECK_REPORTS)/$*,$*) || { tail -5 $(CHECK_REPORTS)/$*/clock_*.log; exit 1; }
	touch $@

# SETUP GAP REPORT
# The failing setup endpoints of a routed layout at a speed grade, by unit and cause, with the worst
# path of each class. GAP_LAYOUT is an ODB or a DEF. GAP_REFERENCE names a sign-off slack table of
# the same layout to compare with, and GAP_BEFORE the report folder of an earlier layout whose failing
# endpoints are looked up in this one. The damaged copy is the path table cut in half.
GAP_LAYOUT ?= $(RESULTS)/6_final.odb
GAP_SPEF ?= $(RESULTS)/6_final.spef
GAP_GRADE ?= $(SPEED_GRADE)
GAP_OUT ?= $(BUILD)/gap-$(GAP_GRADE)
GAP_REFERENCE ?=
GAP_BEFORE ?=
gap_report = python3 flow/gap_report.py --paths $(1) --endpoints $(GAP_OUT)/endpoints.tsv --out $(2) \
  $(if $(GAP_REFERENCE),--reference $(GAP_REFERENCE)) \
  $(if $(GAP_BEFORE),--before $(GAP_BEFORE)/paths.tsv --listing $(GAP_OUT)/before.tsv)

.PHONY: gap-report
gap-report:
	rm -rf $(GAP_OUT) && mkdir -p $(GAP_OUT)
	$(if $(filter %.odb,$(GAP_LAYOUT)),LAYOUT_ODB=$(GAP_LAYOUT),LAYOUT_LEF="$(CHECK_LEF)" LAYOUT_DEF=$(GAP_LAYOUT)) \
	  TIMING_LIBERTY="$(SLOW_LIBERTY) $(MACRO_LIBERTY)" TIMING_SDC=constraints/func.sdc TIMING_SPEF=$(GAP_SPEF) \
	  SPEED_GRADE=$(GAP_GRADE) GAP_PATHS=$(GAP_OUT)/paths.tsv GAP_ENDPOINTS=$(GAP_OUT)/endpoints.tsv \
	  $(call plain_timing_script,flow/gap_report.tcl,$(GAP_OUT)/timing.log) || { tail -5 $(GAP_OUT)/timing.log; exit 1; }
	head -c $$(( $$(wc -c < $(GAP_OUT)/paths.tsv) / 2 )) $(GAP_OUT)/paths.tsv > $(GAP_OUT)/damaged.tsv
	@echo "gap report of a path table cut in half, which must fail"
	@! $(call gap_report,$(GAP_OUT)/damaged.tsv,$(GAP_OUT)/damaged.txt) > $(GAP_OUT)/damaged.log
	grep "^GAP FAIL" $(GAP_OUT)/damaged.log
	@echo "gap report of $(GAP_LAYOUT) at grade $(GAP_GRADE)"
	$(call gap_report,$(GAP_OUT)/paths.tsv,$(GAP_OUT)/gap.txt)

# PLACED TIMING BY UNIT
# Every endpoint of the global placement at SS with an ideal clock and the placement's wire
# estimates, and each unit's worst slack and endpoints under 20 ps. Every level is timed at the
# compact block's grade, so that the levels compare. Inputs that carry one signal are timed as
# switching together, as in the run record, which leaves revision D's units up to 4 ps below the
# sign-off timer's view. The damaged copy is the endpoint table without the update lane's rows.
UNIT_TIMING_GRADE ?= 983
UNIT_TIMING_DEF ?= $(RESULTS)/3_3_place_gp.def
UNIT_TIMING_NETLIST ?= $(RESULTS)/3_3_place_gp.v
UNIT_TIMING_OUT = $(BUILD)/unit_timing
unit_timing = python3 flow/unit_timing.py --endpoints $(1) --netlist $(UNIT_TIMING_NETLIST) \
  --lef $(CELL_LEF) $(MACRO_LEF) --out $(2)

.PHONY: unit-timing
unit-timing:
	rm -rf $(UNIT_TIMING_OUT) && mkdir -p $(UNIT_TIMING_OUT)
	LAYOUT_LEF="$(CHECK_LEF)" LAYOUT_DEF=$(UNIT_TIMING_DEF) TIMING_LIBERTY="$(SLOW_LIBERTY) $(MACRO_LIBERTY)" \
	  TIMING_SDC=constraints/func.sdc SPEED_GRADE=$(UNIT_TIMING_GRADE) UNIT_ENDPOINTS=$(UNIT_TIMING_OUT)/endpoints.tsv \
	  $(call timing_script,flow/unit_timing.tcl,$(UNIT_TIMING_OUT)/timing.log) || { tail -5 $(UNIT_TIMING_OUT)/timing.log; exit 1; }
	grep -v "^u_solver\.u_lane\." $(UNIT_TIMING_OUT)/endpoints.tsv > $(UNIT_TIMING_OUT)/damaged.tsv
	@echo "unit timing of an endpoint table without the update lane, which must fail"
	@! $(call unit_timing,$(UNIT_TIMING_OUT)/damaged.tsv,$(UNIT_TIMING_OUT)/damaged.txt) > $(UNIT_TIMING_OUT)/damaged.log
	grep "^UNIT FAIL" $(UNIT_TIMING_OUT)/damaged.log
	@echo "unit timing of $(UNIT_TIMING_DEF) at grade $(UNIT_TIMING_GRADE)"
	$(call unit_timing,$(UNIT_TIMING_OUT)/endpoints.tsv,$(UNIT_TIMING_OUT)/units.txt)

# REGISTER FILE TO UPDATE LANE
# Manhattan distance between the centroids of the register file's flops and the update lane's flops.
# The damaged copy is the layout without the update lane's components.
REGFILE_DISTANCE_DEF ?= $(RESULTS)/6_final.def
REGFILE_DISTANCE_OUT = $(BUILD)/regfile_distance
regfile_distance = python3 flow/regfile_distance.py --def $(1) --lef $(CELL_LEF) $(MACRO_LEF) --out $(2)

.PHONY: regfile-distance
regfile-distance:
	rm -rf $(REGFILE_DISTANCE_OUT) && mkdir -p $(REGFILE_DISTANCE_OUT)
	grep -v "^ *- u_solver\.u_lane\." $(REGFILE_DISTANCE_DEF) > $(REGFILE_DISTANCE_OUT)/damaged.def
	@echo "register file to update lane in a layout without the update lane, which must fail"
	@! $(call regfile_distance,$(REGFILE_DISTANCE_OUT)/damaged.def,$(REGFILE_DISTANCE_OUT)/damaged.txt) \
	  > $(REGFILE_DISTANCE_OUT)/damaged.log
	grep "^REGFILE DISTANCE FAIL" $(REGFILE_DISTANCE_OUT)/damaged.log
	@echo "register file to update lane in $(REGFILE_DISTANCE_DEF)"
	$(call regfile_distance,$(REGFILE_DISTANCE_DEF),$(REGFILE_DISTANCE_OUT)/distance.txt)

# BUMP-ROW SCRIPT STOPS
# Each stop of flow/bump_rows.py and flow/bump_sweep.py must fire on its own damaged copy of a
# routed layout. No analysis is run, so the sweep's reports are made up.
BUMP_DEF ?= build/mvdr_engine/grid/results/6_final.def

.PHONY: check-bump-rows
check-bump-rows:
	python3 tests/bump_rows/check_stops.py $(BUMP_DEF) --out build/bump_rows_check

# SPARE-CELL ECO
# The proof of a netlist mapped onto the spare cells against a patched synthesis, for the next
# change in metal alone (flow/eco_spares.py and flow/eco_spares.tcl).
include tools/eco.mk

# CONTINUOUS INTEGRATION
# For each block: the model's own tests at its lane count, the function checks of sign-off and the
# lock check of its other configurations (its power-grid revision's too, which has no layout before
# routing), then the flow through global placement with its floorplan
# check, the equivalence proof and the early sign-off of the placed design in every configuration.
# A block whose FUNCTION_LEVEL shares its design file with another takes that block's function run
# and has only its lock checked here. The blocks run side by side.
test:
	$(MAKE) -j 3 $(addprefix level-test-,$(LEVELS))
	$(MAKE) check-latency LATENCY_RUN=signoff-function LATENCY_CONFIGURATIONS="$(LEVELS)"

level-test-%:
	$(MAKE) LEVEL=$* level-test

FUNCTION_LEVEL := $(call level_setting,FUNCTION_LEVEL)
GRID_CONFIGURATION_NAMES = $(foreach configuration,$(call level_setting,GRID_CONFIGURATIONS),$(call configuration_name,$(configuration)))

.PHONY: level-test
level-test:
ifeq ($(FUNCTION_LEVEL),)
	python3 model/test_model.py --lanes $(LANES)
	signoff run signoff/$(LEVEL).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-function
else
	@test "$(DESIGN_FILE)" = "$(call level_setting,DESIGN_FILE,$(FUNCTION_LEVEL))" || \
	  { echo "$(LEVEL) and $(FUNCTION_LEVEL) have different design files"; exit 1; }
	signoff run signoff/$(LEVEL).toml --only lock --out $(BUILD)/signoff-lock
endif
	$(foreach name,$(filter-out $(LEVEL),$(CONFIGURATION_NAMES) $(GRID_CONFIGURATION_NAMES)),signoff run signoff/$(name).toml \
	  --only lock --out build/$(name)/signoff-lock &&) true
	$(MAKE) place picture
	$(MAKE) check-floorplan
	$(MAKE) equivalence
	$(MAKE) early

clean:
	rm -rf $(BUILD)
