# ECO 1 LAYOUT
# The change is made on release 1.1's routed database and finished as the base flow finishes, in a
# flow folder of its own with the same back-end settings.
ECO1_FLOW = $(CURDIR)/$(ECO1)/flow
ECO1_RESULTS = $(ECO1_FLOW)/results
ECO1_REPORTS = $(ECO1_FLOW)/reports
ECO1_STAMPS = $(ECO1_FLOW)/stamps
ECO1_ORFS = $(ORFS_BACKEND) FLOW_BUILD=$(ECO1_FLOW) WORK_HOME=$(ECO1_FLOW) RESULTS_DIR=$(ECO1_RESULTS) \
  REPORTS_DIR=$(ECO1_REPORTS) LOG_DIR=$(ECO1_FLOW)/logs OBJECTS_DIR=$(ECO1_FLOW)/objects

.PHONY: eco1-plan eco1-route eco1-final eco1-views

# PLAN
# The endpoints whose logic differs between the two syntheses, their new cones mapped onto the routed
# netlist, and the dead gates. The planner must first refuse a patched netlist that changes nothing.
ECO1_PLAN = $(ECO1)/plan
ECO1_PLAN_INPUTS = $(RESULTS)/1_synth.v $(ECO1)/synth/1_synth.v $(RESULTS)/6_final.v flow/eco_cones.py \
  $(SLOW_LIBERTY) $(MACRO_LIBERTY)

# $(1) patched netlist, $(2) folder
eco1_plan = python3 flow/eco_cones.py --base $(RESULTS)/1_synth.v --patched $(1) --routed $(RESULTS)/6_final.v \
  --liberty $(SLOW_LIBERTY) $(MACRO_LIBERTY) --prefix eco1 --plan $(2)/plan.tcl --summary $(2)/plan.txt \
  --work $(2)/proof > $(2)/plan.log 2>&1

$(ECO1_STAMPS)/plan.sha: $(RESULTS)/6_final.def $(ECO1)/synth/1_synth.v FORCE
	$(call content_stamp,$(ECO1_PLAN_INPUTS),eco1)

$(ECO1_PLAN)/plan.tcl: $(ECO1_STAMPS)/plan.sha
	rm -rf $(ECO1_PLAN) && mkdir -p $(ECO1_PLAN)/unchanged
	@echo "plan with the base netlist as the patched one, which must fail"
	@! $(call eco1_plan,$(RESULTS)/1_synth.v,$(ECO1_PLAN)/unchanged)
	grep "no endpoint differs" $(ECO1_PLAN)/unchanged/plan.log
	$(call eco1_plan,$(ECO1)/synth/1_synth.v,$(ECO1_PLAN)) || { tail -5 $(ECO1_PLAN)/plan.log; exit 1; }
	cat $(ECO1_PLAN)/plan.log
	grep -E "^(endpoints|cells|nets|proof)" $(ECO1_PLAN)/plan.txt

eco1-plan: $(ECO1_PLAN)/plan.tcl

# CHANGE, ROUTING AND REPAIR
# The final stages read the routed stage's constraints from the results folder, so they are copied
# from the release.
ECO1_ROUTE_INPUTS = $(ECO1_PLAN)/plan.tcl flow/eco_change.tcl $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef \
  $(RESULTS)/5_route.sdc $(BACKEND_INPUTS)

$(ECO1_STAMPS)/route.sha: $(ECO1_PLAN)/plan.tcl FORCE
	$(call content_stamp,$(ECO1_ROUTE_INPUTS),$(PNR_SETTINGS))

$(ECO1_RESULTS)/5_route.odb: $(ECO1_STAMPS)/route.sha
	rm -f $@ $(ECO1_REPORTS)/5_4_eco*
	mkdir -p $(ECO1_RESULTS)
	cp $(RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	ECO_START_DB=$(RESULTS)/6_final.odb ECO_START_SPEF=$(RESULTS)/6_final.spef ECO_PLAN=$(CURDIR)/$(ECO1_PLAN)/plan.tcl \
	  $(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_change.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(call unmatched_constraints,$(ECO1_FLOW)/logs/5_4_eco.log)
	test -f $@

eco1-route: $(ECO1_RESULTS)/5_route.odb

# FINAL REPORT, GDS AND PICTURE
$(ECO1_STAMPS)/final.sha: $(ECO1_STAMPS)/route.sha FORCE
	$(call content_stamp,$(ECO1_STAMPS)/route.sha $(FINAL_INPUTS),$(PNR_SETTINGS))

$(ECO1_RESULTS)/6_final.def: $(ECO1_STAMPS)/final.sha $(ECO1_RESULTS)/5_route.odb
	rm -f $@
	$(ECO1_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call unmatched_constraints,$(ECO1_FLOW)/logs/6_*.log)
	test -f $@

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.def
	rm -f $@
	$(ECO1_ORFS) do-gds
	test -f $@

$(ECO1_REPORTS)/6_final.png: $(ECO1_RESULTS)/6_final.def flow/picture.tcl
	cd $(ECO1_REPORTS) && QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$@ \
	  LAYOUT_LEF="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)" openroad -no_init -exit $(CURDIR)/flow/picture.tcl \
	  > $(ECO1_REPORTS)/final_picture.log 2>&1 || { tail -20 $(ECO1_REPORTS)/final_picture.log; exit 1; }

eco1-final: $(ECO1_RESULTS)/6_final.gds $(ECO1_REPORTS)/6_final.png

# HAND-OFF VIEWS
# Written by the base flow's view scripts, each corner's timing model in a session of its own.
ECO1_HANDOFF = $(ECO1)/handoff
ECO1_VIEWS = $(ECO1_HANDOFF)/$(DESIGN).gds $(ECO1_HANDOFF)/$(DESIGN).v $(ECO1_HANDOFF)/$(DESIGN).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(ECO1_HANDOFF)/$(DESIGN)_$(corner).lib $(ECO1_HANDOFF)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(ECO1_HANDOFF)/$(DESIGN)_$(mode).sdc)
ECO1_VIEW_SETTINGS = VIEW_DIR=$(ECO1_HANDOFF) RESULTS_DIR=$(ECO1_RESULTS) DESIGN_NAME=$(DESIGN)

$(ECO1_HANDOFF)/$(DESIGN)_%.lib: $(ECO1_RESULTS)/6_final.def flow/timing_model.tcl constraints/func.sdc
	mkdir -p $(ECO1_HANDOFF)/logs
	$(ECO1_VIEW_SETTINGS) VIEW_CORNER=$* VIEW_LIBERTY="$(VIEW_LIBERTY_$*)" VIEW_SDC=$(CURDIR)/constraints/func.sdc \
	  $(call layout_script,flow/timing_model.tcl,$(ECO1_HANDOFF)/logs/model_$*.log)

$(ECO1_HANDOFF)/$(DESIGN)_%.sdc: $(ECO1_RESULTS)/6_final.def flow/mode_constraints.tcl constraints/%.sdc
	mkdir -p $(ECO1_HANDOFF)/logs
	$(ECO1_VIEW_SETTINGS) VIEW_MODE=$* VIEW_LIBERTY="$(VIEW_LIBERTY_SS)" VIEW_SDC=$(CURDIR)/constraints/$*.sdc \
	  $(call layout_script,flow/mode_constraints.tcl,$(ECO1_HANDOFF)/logs/constraints_$*.log)

$(ECO1_HANDOFF)/$(DESIGN).lef: $(ECO1_RESULTS)/6_final.def flow/abstract.tcl
	mkdir -p $(ECO1_HANDOFF)/logs
	$(ECO1_VIEW_SETTINGS) $(call layout_script,flow/abstract.tcl,$(ECO1_HANDOFF)/logs/abstract.log)

$(ECO1_HANDOFF)/$(DESIGN)_%.spef: $(ECO1_RESULTS)/6_final.def
	mkdir -p $(ECO1_HANDOFF)
	cp $(ECO1_RESULTS)/6_final.spef $@

$(ECO1_HANDOFF)/$(DESIGN).gds: $(ECO1_RESULTS)/6_final.gds
	mkdir -p $(ECO1_HANDOFF)
	cp $< $@

$(ECO1_HANDOFF)/$(DESIGN).v: $(ECO1_RESULTS)/6_final.def
	mkdir -p $(ECO1_HANDOFF)
	cp $(ECO1_RESULTS)/6_final.v $@

eco1-views: $(ECO1_VIEWS)
