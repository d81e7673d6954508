# Tool commands and their options; every other file names only these variables

SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT     = laypnr -exit
SIMULATE   = poppy sim
PROVE      = eqcheck --config

# Liberty for synthesis: LVT at the slow corner
NLDM = $(PLATFORM_DIR)/lib/NLDM
SYNTH_LIBS_SS = $(NLDM)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
                $(NLDM)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
                $(NLDM)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
                $(NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
                $(NLDM)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz

# synthesize TOP,RTL,SDC,OUT[,MACRO_LIBS]
define synthesize
	mkdir -p $(dir $(4))
	SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_MACRO_LIBS="$(5)" \
	SYNTH_LIBS="$(SYNTH_LIBS_SS)" SYNTH_INCLUDE=rtl SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=medium \
	SYNTH_TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	SYNTH_CELL_LEFS="$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(6)" \
	$(SYNTHESIZE) > $(4).log 2>&1 || (tail -30 $(4).log; exit 1)
	grep -E "FLOW-04[0-2]|SDC-002" $(4).log || true
endef

# layout SCRIPT,LOG: runs one stage script with the variables already in the environment
define layout
	$(LAYOUT) -threads $(THREADS) $(1) > $(2) 2>&1 || (tail -40 $(2); exit 1)
endef
