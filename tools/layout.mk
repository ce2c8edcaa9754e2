# LIBRARIES OF THE FAST CORNER
FAST_LIBERTY = $(foreach vt,LVT SLVT,\
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz)

# LIBRARIES OF THE TYPICAL CORNER
TYPICAL_LIBERTY = $(foreach vt,LVT SLVT,\
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz)

# LAYOUT SCRIPTS AND VIEWS
# A script of the flow's own, run on the routed design outside the stock stages.
# $(1) script, $(2) log
define layout_script
	$(LAYPNR) -no_init -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

VIEW_LIBERTY_SS = $(SLOW_LIBERTY) $(MACRO_LIBERTY)
VIEW_LIBERTY_TT = $(TYPICAL_LIBERTY) $(MACRO_LIBERTY)
VIEW_LIBERTY_FF = $(FAST_LIBERTY) $(MACRO_LIBERTY)

# SIGN-OFF
# Memory rather than cores bounds a whole run, since every job holds its own copy of the layout. A
# whole run of mvdr_engine at four jobs held about 10 GB, so six leave room for analyses beside it.
SIGNOFF_THREADS = 6
