# Equivalence of a level's netlist with its RTL

REFERENCE = gatesyn ref
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 900

# Levels
EQUIV_RTL_phv_tile    = $(TILE_RTL)
EQUIV_CLOCKS_phv_tile = clk
EQUIV_RTL_phv_top     = $(TOP_RTL)
EQUIV_CLOCKS_phv_top  = clk reg_clk
EQUIV_BOXES_phv_top   = phv_tile
EQUIV_BOX_LIBS_phv_top = $(TILE_VIEW_SS)

# The RTL ties scan_out low and the chains are stitched in layout, so both sides lose these ports.
EQUIV_SCAN_OUTPUTS = scan_out
EQUIV_PHYSICAL_CELLS = TAPCELL_ASAP7_75t_* DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*

equiv_comma := ,
equiv_space := $(subst x,,x x)
equiv_list = [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(foreach item,$(1),'$(item)'))]

# prove_equivalence LEVEL,NETLIST,DIR
# The prover refuses paths through a symbolic link and inputs in its own folder, and build/ is a
# link, so it runs in the real DIR with every input in DIR/in and every outside path resolved.
define prove_equivalence
	test -n "$(EQUIV_RTL_$(1))" || { echo "FAIL equivalence: no sources for level '$(1)'"; exit 1; }
	test -s "$(2)" || { echo "FAIL equivalence $(1): no netlist $(2)"; exit 1; }
	test -z "$(EQUIV_BOX_LIBS_$(1))" || test -s "$(EQUIV_BOX_LIBS_$(1))" || \
	  { echo "FAIL equivalence $(1): no timing view $(EQUIV_BOX_LIBS_$(1))"; exit 1; }
	rm -rf $(3)
	mkdir -p $(3)/in

	$(REFERENCE) --top $(1) -I rtl $(addprefix --lib ,$(SYNTH_LIBS_SS)) $(addprefix --blackbox ,$(EQUIV_BOXES_$(1))) \
	  --remove-port $(EQUIV_SCAN_OUTPUTS) --threads $(EQUIV_THREADS) --findings $(3)/in/ref.found \
	  -o $(3)/in/ref.v $(EQUIV_RTL_$(1)) > $(3)/ref.log 2>&1 || (tail -20 $(3)/ref.log; exit 1)
	python3 tools/remove_ports.py $(2) $(3)/in/net.v $(EQUIV_SCAN_OUTPUTS)

	{ echo "input_paths: ['in/ref.v', 'in/net.v']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: $(call equiv_list,$(SYNTH_LIBS_SS) $(realpath $(EQUIV_BOX_LIBS_$(1))))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call equiv_list,$(EQUIV_CLOCKS_$(1)))"; \
	  $(if $(word 2,$(EQUIV_CLOCKS_$(1))),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: $(call equiv_list,$(EQUIV_PHYSICAL_CELLS))"; \
	  $(if $(wildcard $(BUILD)/$(1)/synth.v.stages/hints.lec),echo "hints: ['$(realpath $(BUILD)/$(1)/synth.v.stages)']";) \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	} > $(3)/job.yaml

	cd -P $(3) && { timeout $$(($(EQUIV_BUDGET_S) + 300)) $(PROVE) job.yaml > prove.log 2>&1; status=$$?; \
	  sed -n 's/.*Verdict: //p' prove.log | cut -c1-600; \
	  case $$status in \
	    0) echo "PASS equivalence $(1): $(2) equals the RTL" ;; \
	    1) echo "FAIL equivalence $(1): $(2) differs from the RTL (report $(3)/report.json)" ;; \
	    *) echo "FAIL equivalence $(1): no answer, exit $$status (log $(3)/prove.log)"; tail -20 prove.log ;; \
	  esac; \
	  exit $$status; }
endef
