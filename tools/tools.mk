# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck

TOOLS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
THREADS ?= 8

# LIBRARIES
ASAP7 = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB = $(ASAP7)/lib/NLDM
SLOW_LIBERTY = $(foreach vt,LVT SLVT,\
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBERTY = $(ASAP7_LIB)/fakeram7_128x64.lib $(ASAP7_LIB)/fakeregfile_32x46.lib
CELL_LEF = $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEF = $(ASAP7)/lef/fakeram7_128x64.lef $(ASAP7)/lef/fakeregfile_32x46.lef
TECH_LEF = $(ASAP7)/lef/asap7_tech_1x_201209.lef

# SYNTHESIS
# Scan flops, latches, negative-edge flops and DFFHQx4 (no scan twin) are barred; of the clock
# gates only ICGx1 stays, which synthesis uses for the gates that it infers.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*
SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_L
SYNTH_CLOCK_GATE_MIN_BITS = 8
SYNTH_SETTINGS = $(SYNTH_DONT_USE) $(SYNTH_CLOCK_GATE) $(SYNTH_CLOCK_GATE_MIN_BITS) $(THREADS) $(RTL_DEFINES)
SYNTH_SCRIPT = $(TOOLS_DIR)/synth.tcl

# $(1) sources, $(2) constraints, $(3) netlist, $(4) reports folder, $(5) stages folder
define synthesize
	rm -rf $(5) && mkdir -p $(4) $(5) $(dir $(3))
	SYNTH_LIBERTY="$(SLOW_LIBERTY) $(MACRO_LIBERTY)" SYNTH_LEF="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)" \
	SYNTH_THREADS=$(THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
	SYNTH_CLOCK_GATE_MIN_BITS=$(SYNTH_CLOCK_GATE_MIN_BITS) DESIGN_NAME=$(DESIGN) SYNTH_SOURCES="$(1)" SYNTH_DEFINES="$(RTL_DEFINES)" \
	SYNTH_SDC=$(2) SYNTH_NETLIST=$(3) SYNTH_REPORTS=$(4) SYNTH_STAGES=$(5) \
	$(GATESYN) $(SYNTH_SCRIPT) > $(4)/synth.log 2>&1 || { tail -30 $(4)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]" $(4)/synth.log || true
	$(call unmatched_constraints,$(4)/synth.log)
endef

# A constraint whose name matches nothing is only a warning in gatesyn and laypnr, so their logs are
# searched for it. $(1) logs
define unmatched_constraints
	@! grep -HE "SDC-002.*nothing is named|WARNING STA-[0-9]+\] .* not found" $(1)
endef

# PLACE AND ROUTE
# The stock flow runs on laypnr. The platform's own dont-use list is replaced on the command line:
# SDFH must stay free for the scan flops and DFFHQx4, which has no scan twin, is barred. Repair
# before the tree sizes each clock gate for the flops that it drives, and the DC gates' clock pins
# load the tree's leaves with 5.75 fF against 2.13 fF for ICGx1 to ICGx5, so they are barred too.
PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* ICGx*DC_ASAP7*
ORFS_TOOLS = OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(PNR_DONT_USE)"
PNR_SETTINGS = $(LAYPNR) $(PNR_DONT_USE) $(THREADS)

# The level's macro definitions, such as the lane count, as the tools' options.
DEFINE_OPTIONS = $(foreach define,$(RTL_DEFINES),-D $(define))

# EQUIVALENCE
# eqcheck refuses paths through symbolic links and inputs in its working folder, so it runs in the
# real folder with its inputs one folder below. Scan is held off and the scan outputs are taken off
# both sides; the stages of synthesis guide the proof.
EQCHECK_WALL = 1500

# $(1) work folder, $(2) sources, $(3) netlist of the flow, $(4) synthesis stages
define equivalence
	rm -rf $(1) && mkdir -p $(1)/reference $(1)/netlist
	$(GATESYN) ref --top $(DESIGN) $(foreach lib,$(SLOW_LIBERTY) $(MACRO_LIBERTY),--lib $(lib)) $(DEFINE_OPTIONS) \
	  --remove-port scan_out --findings $(1)/reference/findings.txt -o $(1)/reference/reference.v $(2) \
	  > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	python3 flow/cut_scan_outputs.py $(3) $(1)/netlist/netlist.v
	cp -r $(4) $(1)/stages
	python3 $(TOOLS_DIR)/eqcheck_job.py --top $(DESIGN) --liberty $(SLOW_LIBERTY) $(MACRO_LIBERTY) \
	  --wall $(EQCHECK_WALL) --threads $(THREADS) --findings $(1)/reference/findings.txt > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -15 eqcheck.log; exit $$status
endef
