# Simulation of netlists and RTL for the scan shift and reset checks

SIM_THREADS ?= 4
SIM_TIME_LIMIT ?= 120
SIM_CELLS ?= $(BUILD)/sim/asap7_cells.v
SIM_CELL_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

# The kit models its cells under the regular-Vt names only. The low and super-low Vt cells have the
# same functions, so the models are repeated under their names.
$(SIM_CELLS): $(SIM_CELL_MODELS)
	mkdir -p $(dir $@)
	for flavour in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $^; done > $@.part
	mv $@.part $@

# simulate LOG,TESTBENCH,LEVEL,FILES,PLUSARGS
# Four states from X with the cell models' timing off. The run never stops make: its exit status
# goes to LOG.status, and the checks fail on anything but 0.
simulate = rm -f $(1) $(1).status; \
  timeout $(SIM_TIME_LIMIT) $(SIMULATE) -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  -I rtl $(if $(filter phv_top,$(3)),-D PHV_TOP) --top $(2) $(4) -v $(SIM_CELLS) $(5) > $(1) 2>&1; \
  echo $$? > $(1).status

# check_scan LEVEL,NETLISTS,DIR,CLOCKS
define check_scan
	rm -rf $(3)
	mkdir -p $(3)
	python3 checks/scan_shift.py trace --top $(1) --cells $(SIM_CELLS) $(addprefix --clock ,$(4)) --out $(3) $(2)
	$(call simulate,$(3)/sim.log,scan_shift_tb,$(1),checks/scan_shift_tb.sv $(2),\
	  +shift_cycles=$$(cat $(3)/shift_cycles) +shift_log=$(3)/shift.txt)
	python3 checks/scan_shift.py compare $(3)
endef

# check_xprop LEVEL,RTL,NETLISTS,DIR
define check_xprop
	rm -rf $(4)
	mkdir -p $(4)
	$(call simulate,$(4)/rtl.log,reset_xprop_tb,$(1),checks/reset_xprop_tb.sv $(2))
	$(call simulate,$(4)/netlist.log,reset_xprop_tb,$(1),checks/reset_xprop_tb.sv $(3))
	checks/reset_xprop.sh RTL $(4)/rtl.log "netlist $(3)" $(4)/netlist.log
endef
