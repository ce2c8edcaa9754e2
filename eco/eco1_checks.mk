# ECO 1 RESET SIMULATION
# The reset testbench runs with a check bound into it that holds the weights in use at their
# broadside reset value until the first swap. The check reads them from the RTL, or from the flops
# of u_beamformer.active that are found by name in a netlist. The frozen RTL and the release 1.1
# routed netlist, whose weights reset to zero, must fail it before the patched RTL and the netlist
# are run. The netlist is the ECO's routed one unless NETLIST is given on the command line. Its
# weights after the swap must equal the RTL's bit for bit, which also confirms how its flops are read.
ECO1_RESET_X ?= $(ECO1)/reset_x
ECO1_RESET_X_BENCH = $(ECO1_SRC)/tests/reset_x
ECO1_RESET_X_RELEASE = $(RESULTS)/6_final.v
ECO1_RESET_X_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(ECO1)/flow/results/6_final.v)

.PHONY: eco1-reset-x

$(ECO1_RESET_X)/cells.v:
	mkdir -p $(@D)
	for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(KIT_MODELS)/asap7sc7p5t_*.v $(KIT_MODELS)/empty.v; done > $@

ECO1_RESET_X_CHECK = $(ECO1_RESET_X_BENCH)/reset_x_tb.sv $(ECO1_RESET_X_BENCH)/weight_check.sv
eco1_reset_x_passed = grep -q "^RESET X PASS" $(1) && grep -q "^RESET X WEIGHTS PASS" $(1)

# $(1) sources, $(2) run
eco1_reset_x_rtl = { $(call simulate,reset_x_tb,$(1) $(MACRO_MODELS) $(ECO1_RESET_X_BENCH)/clock_gate_cell.sv \
  $(ECO1_RESET_X_BENCH)/reset_weights.sv $(ECO1_RESET_X_CHECK),,$(ECO1_RESET_X)/$(2).log) && \
  $(call eco1_reset_x_passed,$(ECO1_RESET_X)/$(2).log); }

# $(1) netlist, $(2) run
eco1_reset_x_gates = { python3 $(ECO1_RESET_X_BENCH)/weight_probe.py --netlist $(1) --out $(ECO1_RESET_X)/$(2)_weights.sv && \
  $(call simulate_gates,reset_x_tb,$(ECO1_RESET_X)/cells.v $(MACRO_MODELS) $(1) $(ECO1_RESET_X)/$(2)_weights.sv \
  $(ECO1_RESET_X_CHECK),,$(ECO1_RESET_X)/$(2).log) && $(call eco1_reset_x_passed,$(ECO1_RESET_X)/$(2).log); }

eco1-reset-x: $(ECO1_SRC)/design.json $(ECO1_RESET_X)/cells.v
	rm -f $(ECO1_RESET_X)/*.log $(ECO1_RESET_X)/*_weights.sv $(ECO1_RESET_X)/*_end.txt
	@echo "reset simulation of the frozen RTL, which must fail"
	@! $(call eco1_reset_x_rtl,$(SOURCES),frozen_rtl)
	grep "RESET X FAIL: weights in use off their reset value" $(ECO1_RESET_X)/frozen_rtl.log
	@echo "reset simulation of the release 1.1 netlist $(ECO1_RESET_X_RELEASE), which must fail"
	@! $(call eco1_reset_x_gates,$(ECO1_RESET_X_RELEASE),release_netlist)
	grep "RESET X FAIL: weights in use off their reset value" $(ECO1_RESET_X)/release_netlist.log
	@echo "reset simulation of the patched RTL"
	@$(call eco1_reset_x_rtl,$(ECO1_SOURCES),rtl) || { tail -30 $(ECO1_RESET_X)/rtl.log; exit 1; }
	grep -E "cycles checked|weights in use checked|RESET X (WEIGHTS )?PASS" $(ECO1_RESET_X)/rtl.log
	@echo "reset simulation of $(ECO1_RESET_X_NETLIST)"
	@$(call eco1_reset_x_gates,$(ECO1_RESET_X_NETLIST),netlist) || { tail -30 $(ECO1_RESET_X)/netlist.log; exit 1; }
	grep -E "cycles checked|weights in use checked|RESET X (WEIGHTS )?PASS" $(ECO1_RESET_X)/netlist.log
	grep "^weights in use at the end" $(ECO1_RESET_X)/rtl.log > $(ECO1_RESET_X)/rtl_end.txt
	grep "^weights in use at the end" $(ECO1_RESET_X)/netlist.log > $(ECO1_RESET_X)/netlist_end.txt
	cmp $(ECO1_RESET_X)/rtl_end.txt $(ECO1_RESET_X)/netlist_end.txt
