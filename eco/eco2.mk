# ECO 2
# Tagged configuration words are dropped, made on base revision B's routed database with its spare
# cells and metal alone. The frozen sources stay as they are: the patch set in eco/eco2/ is applied
# to a copy of them under build/eco2/src, whose model then writes its own test cases.
ECO2 = $(BUILD)/eco2
ECO2_SRC = $(ECO2)/src
ECO2_PATCHES = $(sort $(wildcard eco/eco2/*.patch))
ECO2_COPIED = design.json rtl tb model tests
ECO2_SOURCES = $(addprefix $(ECO2_SRC)/,$(SOURCES))

# The base is the project's own build of revision B. BASE_FLOW can name another build of the same
# sources, which is then only read.
BASE_FLOW ?= $(FLOW_BUILD)
BASE_RESULTS = $(BASE_FLOW)/results
BASE_REPORTS = $(BASE_FLOW)/reports

.PHONY: eco2-src eco2-synth

$(ECO2)/src.sha: FORCE
	$(call content_stamp,$(ECO2_PATCHES) eco/copy_design.py $(sort $(shell find $(ECO2_COPIED) -type f)),$(ECO2_PATCHES))

$(ECO2_SRC)/design.json: $(ECO2)/src.sha
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r $(ECO2_COPIED) $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -d $(ECO2_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	python3 $(ECO2_SRC)/model/gen_cases.py > $(ECO2)/cases.txt
	python3 eco/copy_design.py --design $(ECO2_SRC)/design.json --root $(ECO2_SRC) --out $(ECO2)/design.json
	mv $(ECO2)/design.json $@

eco2-src: $(ECO2_SRC)/design.json

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as the base flow's synthesis.
$(ECO2)/synth/1_synth.v: $(ECO2_SRC)/design.json $(SYNTH_SCRIPT) constraints/func.sdc tools/tools.mk
	$(call synthesize,$(ECO2_SOURCES),constraints/func.sdc,$@,$(ECO2)/synth/reports,$(ECO2)/synth/stages)

eco2-synth: $(ECO2)/synth/1_synth.v

# PLAN
# The written change at config_valid's input, mapped onto base B's spare cells by kind, distance and
# drive. The planner must first refuse a patched netlist that changes nothing, and a spare table
# without one of the kinds that the change needs. The routed netlist with the plan applied is then
# proved equal to the patched synthesis, after a copy with two of its connections exchanged has
# been proved different.
ECO2_PLAN = $(ECO2)/plan
ECO2_CHANGE = eco/eco2/netlist_change.txt
ECO2_MISSING_KIND = and2
BASE_SPARES = $(BASE_REPORTS)/spares.tsv
ECO2_PLAN_INPUTS = $(BASE_RESULTS)/1_synth.v $(ECO2)/synth/1_synth.v $(BASE_RESULTS)/6_final.v \
  $(BASE_RESULTS)/6_final.def $(BASE_RESULTS)/6_final.spef $(BASE_SPARES) $(ECO2_CHANGE) flow/eco_spares.py \
  flow/eco_netlist.py flow/worst_slew.tcl $(NETLIST_EQUIVALENCE_INPUTS)

.PHONY: eco2-plan

$(ECO2)/plan.sha: $(BASE_RESULTS)/6_final.def $(ECO2)/synth/1_synth.v FORCE
	$(call content_stamp,$(ECO2_PLAN_INPUTS),eco2 $(ECO2_MISSING_KIND))

# The bound on the slew of every touched net is base B's worst at SS.
$(ECO2_PLAN)/base_slew.txt: $(ECO2)/plan.sha
	rm -rf $(ECO2_PLAN) && mkdir -p $(ECO2_PLAN)
	LAYOUT_LEF="$(CHECK_LEF)" LAYOUT_DEF=$(BASE_RESULTS)/6_final.def TIMING_LIBERTY="$(SLOW_LIBERTY) $(MACRO_LIBERTY)" \
	  TIMING_SDC=constraints/func.sdc TIMING_SPEF=$(BASE_RESULTS)/6_final.spef SLEW_REPORT=$@ \
	  $(call timing_script,flow/worst_slew.tcl,$(ECO2_PLAN)/base_slew.log) || { tail -5 $(ECO2_PLAN)/base_slew.log; exit 1; }
	cat $@

# $(1) patched netlist, $(2) spare table, $(3) folder
eco2_plan = { mkdir -p $(3) && python3 flow/eco_spares.py --base $(BASE_RESULTS)/1_synth.v --patched $(1) \
  --routed $(BASE_RESULTS)/6_final.v --def $(BASE_RESULTS)/6_final.def --lef $(CELL_LEF) $(MACRO_LEF) \
  --liberty $(SLOW_LIBERTY) $(MACRO_LIBERTY) --spares $(2) --change $(ECO2_CHANGE) \
  --max-slew-ps $$(awk '{print $$2}' $(ECO2_PLAN)/base_slew.txt) --prefix eco2 --plan $(3)/plan.tcl \
  --mapping $(3)/mapping.tsv --summary $(3)/plan.txt --mapped $(3)/mapped.v --damaged $(3)/damaged.v \
  --work $(3)/cones > $(3)/plan.log 2>&1; }

$(ECO2_PLAN)/plan.tcl: $(ECO2_PLAN)/base_slew.txt
	rm -rf $(ECO2_PLAN)/unchanged $(ECO2_PLAN)/missing && mkdir -p $(ECO2_PLAN)/missing
	@echo "plan with the base synthesis as the patched one, which must fail"
	@! $(call eco2_plan,$(BASE_RESULTS)/1_synth.v,$(BASE_SPARES),$(ECO2_PLAN)/unchanged)
	grep "no endpoint differs" $(ECO2_PLAN)/unchanged/plan.log
	awk -F'\t' '$$2 != "$(ECO2_MISSING_KIND)"' $(BASE_SPARES) > $(ECO2_PLAN)/missing/spares.tsv
	@echo "plan on a spare table without $(ECO2_MISSING_KIND) cells, which must fail"
	@! $(call eco2_plan,$(ECO2)/synth/1_synth.v,$(ECO2_PLAN)/missing/spares.tsv,$(ECO2_PLAN)/missing)
	grep "spare cells of kind $(ECO2_MISSING_KIND)" $(ECO2_PLAN)/missing/plan.log
	$(call eco2_plan,$(ECO2)/synth/1_synth.v,$(BASE_SPARES),$(ECO2_PLAN)) || { tail -5 $(ECO2_PLAN)/plan.log; exit 1; }
	cat $(ECO2_PLAN)/plan.log
	@echo "proof of the damaged mapping against the patched synthesis, which must fail"
	@! $(call netlist_equivalence,$(ECO2_PLAN)/proof_damaged,$(ECO2)/synth/1_synth.v,$(ECO2_PLAN)/damaged.v)
	grep -x different $(ECO2_PLAN)/proof_damaged/verdict.txt
	@echo "proof of the mapped netlist against the patched synthesis"
	$(call netlist_equivalence,$(ECO2_PLAN)/proof,$(ECO2)/synth/1_synth.v,$(ECO2_PLAN)/mapped.v)
	cat $(ECO2_PLAN)/mapping.tsv
	grep -vE "^(nets|existing) " $(ECO2_PLAN)/plan.txt

eco2-plan: $(ECO2_PLAN)/plan.tcl

# LAYOUT
# The change is made on base B's routed database and finished as the base flow finishes, in a flow
# folder of its own with the same back-end settings.
ECO2_FLOW = $(CURDIR)/$(ECO2)/flow
ECO2_RESULTS = $(ECO2_FLOW)/results
ECO2_REPORTS = $(ECO2_FLOW)/reports
ECO2_STAMPS = $(ECO2_FLOW)/stamps
ECO2_ORFS = $(ORFS_BACKEND) FLOW_BUILD=$(ECO2_FLOW) WORK_HOME=$(ECO2_FLOW) RESULTS_DIR=$(ECO2_RESULTS) \
  REPORTS_DIR=$(ECO2_REPORTS) LOG_DIR=$(ECO2_FLOW)/logs OBJECTS_DIR=$(ECO2_FLOW)/objects

.PHONY: eco2-route eco2-final eco2-views

# CHANGE AND ROUTING
# Only the nets that the plan counts are routed again, and nothing is repaired. The final stages read
# the routed stage's constraints from the results folder, so they are copied from base B.
ECO2_ROUTE_INPUTS = $(ECO2_PLAN)/plan.tcl flow/eco_spares.tcl $(BASE_RESULTS)/6_final.odb \
  $(BASE_RESULTS)/6_final.spef $(BASE_RESULTS)/5_route.sdc $(BACKEND_INPUTS)

$(ECO2_STAMPS)/route.sha: $(ECO2_PLAN)/plan.tcl FORCE
	$(call content_stamp,$(ECO2_ROUTE_INPUTS),$(PNR_SETTINGS))

$(ECO2_RESULTS)/5_route.odb: $(ECO2_STAMPS)/route.sha
	rm -f $@ $(ECO2_REPORTS)/5_4_eco*
	mkdir -p $(ECO2_RESULTS)
	cp $(BASE_RESULTS)/5_route.sdc $(ECO2_RESULTS)/5_route.sdc
	ECO_START_DB=$(BASE_RESULTS)/6_final.odb ECO_START_SPEF=$(BASE_RESULTS)/6_final.spef \
	  ECO_PLAN=$(CURDIR)/$(ECO2_PLAN)/plan.tcl ECO_PLAN_SUMMARY=$(CURDIR)/$(ECO2_PLAN)/plan.txt \
	  $(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_spares.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(call unmatched_constraints,$(ECO2_FLOW)/logs/5_4_eco.log)
	test -f $@

eco2-route: $(ECO2_RESULTS)/5_route.odb

# FINAL REPORT, GDS AND PICTURE
$(ECO2_STAMPS)/final.sha: $(ECO2_STAMPS)/route.sha FORCE
	$(call content_stamp,$(ECO2_STAMPS)/route.sha $(FINAL_INPUTS),$(PNR_SETTINGS))

$(ECO2_RESULTS)/6_final.def: $(ECO2_STAMPS)/final.sha $(ECO2_RESULTS)/5_route.odb
	rm -f $@
	$(ECO2_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call unmatched_constraints,$(ECO2_FLOW)/logs/6_*.log)
	test -f $@

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_final.def
	rm -f $@
	$(ECO2_ORFS) do-gds
	test -f $@

$(ECO2_REPORTS)/6_final.png: $(ECO2_RESULTS)/6_final.def flow/picture.tcl
	cd $(ECO2_REPORTS) && QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$@ \
	  LAYOUT_LEF="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)" openroad -no_init -exit $(CURDIR)/flow/picture.tcl \
	  > $(ECO2_REPORTS)/final_picture.log 2>&1 || { tail -20 $(ECO2_REPORTS)/final_picture.log; exit 1; }

eco2-final: $(ECO2_RESULTS)/6_final.gds $(ECO2_REPORTS)/6_final.png

# HAND-OFF VIEWS
# Written by the base flow's view scripts, each corner's timing model in a session of its own.
ECO2_HANDOFF = $(ECO2)/handoff
ECO2_VIEWS = $(ECO2_HANDOFF)/$(DESIGN).gds $(ECO2_HANDOFF)/$(DESIGN).v $(ECO2_HANDOFF)/$(DESIGN).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(ECO2_HANDOFF)/$(DESIGN)_$(corner).lib $(ECO2_HANDOFF)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(ECO2_HANDOFF)/$(DESIGN)_$(mode).sdc)
ECO2_VIEW_SETTINGS = VIEW_DIR=$(ECO2_HANDOFF) RESULTS_DIR=$(ECO2_RESULTS) DESIGN_NAME=$(DESIGN)

$(ECO2_HANDOFF)/$(DESIGN)_%.lib: $(ECO2_RESULTS)/6_final.def flow/timing_model.tcl constraints/func.sdc
	mkdir -p $(ECO2_HANDOFF)/logs
	$(ECO2_VIEW_SETTINGS) VIEW_CORNER=$* VIEW_LIBERTY="$(VIEW_LIBERTY_$*)" VIEW_SDC=$(CURDIR)/constraints/func.sdc \
	  $(call layout_script,flow/timing_model.tcl,$(ECO2_HANDOFF)/logs/model_$*.log)

$(ECO2_HANDOFF)/$(DESIGN)_%.sdc: $(ECO2_RESULTS)/6_final.def flow/mode_constraints.tcl constraints/%.sdc
	mkdir -p $(ECO2_HANDOFF)/logs
	$(ECO2_VIEW_SETTINGS) VIEW_MODE=$* VIEW_LIBERTY="$(VIEW_LIBERTY_SS)" VIEW_SDC=$(CURDIR)/constraints/$*.sdc \
	  $(call layout_script,flow/mode_constraints.tcl,$(ECO2_HANDOFF)/logs/constraints_$*.log)

$(ECO2_HANDOFF)/$(DESIGN).lef: $(ECO2_RESULTS)/6_final.def flow/abstract.tcl
	mkdir -p $(ECO2_HANDOFF)/logs
	$(ECO2_VIEW_SETTINGS) $(call layout_script,flow/abstract.tcl,$(ECO2_HANDOFF)/logs/abstract.log)

$(ECO2_HANDOFF)/$(DESIGN)_%.spef: $(ECO2_RESULTS)/6_final.def
	mkdir -p $(ECO2_HANDOFF)
	cp $(ECO2_RESULTS)/6_final.spef $@

$(ECO2_HANDOFF)/$(DESIGN).gds: $(ECO2_RESULTS)/6_final.gds
	mkdir -p $(ECO2_HANDOFF)
	cp $< $@

$(ECO2_HANDOFF)/$(DESIGN).v: $(ECO2_RESULTS)/6_final.def
	mkdir -p $(ECO2_HANDOFF)
	cp $(ECO2_RESULTS)/6_final.v $@

eco2-views: $(ECO2_VIEWS)

# OWN CHECKS AND HAND-OFF
# The same checks as on the base layout, with the patched sources and reset bench. The scan chains
# are base B's, which the ECO leaves as they are, and the spare check reads the plan's mapping:
# exactly the mapped spares are in use.
ECO2_LAYOUT = NETLIST=$(ECO2_RESULTS)/6_final.v DEF=$(ECO2_RESULTS)/6_final.def SPEF=$(ECO2_RESULTS)/6_final.spef \
  SCAN_CHAINS=$(BASE_REPORTS)/scan_chains.tsv CHECKS=$(ECO2)/own_checks CHECK_REPORTS=$(ECO2)/reports \
  SOURCES="$(ECO2_SOURCES)" RESET_X_DIR=$(ECO2_SRC)/tests/reset_x CHECK_SYNTH=$(ECO2)/synth/1_synth.v \
  SPARE_TABLE=$(BASE_SPARES) SPARE_MAPPING=$(ECO2_PLAN)/mapping.tsv

.PHONY: eco2-own-checks eco2-check-layout eco2-handoff
eco2-own-checks: eco2-src
	$(MAKE) own-checks $(ECO2_LAYOUT)

eco2-check-layout:
	$(call check_floorplan,$(ECO2_RESULTS)/6_final.def,$(BASE_REPORTS)/scan_chains.tsv,--legal)

eco2-handoff: eco2-views
	$(MAKE) eco2-own-checks
	cp $(ECO2)/reports/regfile.txt $(ECO2_HANDOFF)/$(DESIGN)_regfile_report.txt
	cp $(BASE_REPORTS)/scan_chains.tsv $(ECO2_HANDOFF)/$(DESIGN)_scan_chains.tsv
