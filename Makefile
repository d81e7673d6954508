# nantokite-phv build: both levels from RTL to placement, and the checks that CI runs

SHELL := /bin/bash
THREADS := 8
BUILD := build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= /opt/eda/bin/python
export FLOW_DIR := $(CURDIR)/flow
export PLATFORM_DIR

include tools/tools.mk

TILE_RTL := rtl/phv_clock_gate.v rtl/phv_crossbar.v rtl/phv_thread_maps.v rtl/phv_dep_check.v \
            rtl/phv_merge.v rtl/phv_wait_line.v rtl/phv_payload_stage.v rtl/phv_tile.v
TOP_RTL  := rtl/phv_clock_gate.v rtl/phv_sync.v rtl/phv_reset_sync.v rtl/phv_head.v rtl/phv_tail.v \
            rtl/phv_regport.v rtl/phv_top.v rtl/phv_tile.v
RTL_COMMON := rtl/phv_config.vh

TILE := $(BUILD)/phv_tile
TOP  := $(BUILD)/phv_top

.PHONY: all tile top synth place route gds views clean FORCE
all: gds
synth: $(TILE)/synth.v $(TOP)/synth.v
place: $(TILE)/place.odb $(TOP)/place.odb
route: $(TILE)/final.odb $(TOP)/final.odb
gds: $(TILE)/final.gds $(TOP)/final.gds
tile: $(TILE)/final.gds
top: $(TOP)/final.gds
views: $(TILE)/views/phv_tile.lef $(TILE)/views/phv_tile_SS.lib $(TILE)/views/phv_tile_TT.lib $(TILE)/views/phv_tile_FF.lib

stamp = @flow/stamp.sh $@ $(filter-out FORCE,$^)
LAYOUT_SCRIPTS := flow/setup.tcl flow/pins.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/place.tcl

# Tile: synthesis
$(TILE)/synth.stamp: $(TILE_RTL) $(RTL_COMMON) constraints/phv_tile.sdc tools/synth.tcl tools/tools.mk FORCE
	$(stamp)
$(TILE)/synth.v: $(TILE)/synth.stamp
	$(call synthesize,phv_tile,$(TILE_RTL),constraints/phv_tile.sdc,$@)

# Tile: floorplan, pins, taps, scan flops, grid
$(TILE)/floorplan.stamp: $(LAYOUT_SCRIPTS) flow/bumps.tcl flow/tile_settings.tcl flow/tile_floorplan.tcl flow/tile_pdn.tcl constraints/phv_tile.sdc FORCE
	$(stamp)
$(TILE)/floorplan.odb: $(TILE)/synth.v $(TILE)/floorplan.stamp
	LEVEL=phv_tile NETLIST=$< SDC=constraints/phv_tile.sdc OUT_DB=$@ \
	$(call layout,flow/tile_floorplan.tcl,$(TILE)/floorplan.log)

# Tile: placement
$(TILE)/place.stamp: $(LAYOUT_SCRIPTS) constraints/phv_tile.sdc FORCE
	$(stamp)
$(TILE)/place.odb: $(TILE)/floorplan.odb $(TILE)/place.stamp
	mkdir -p $(TILE)/reports
	LEVEL=phv_tile SDC=constraints/phv_tile.sdc IN_DB=$< OUT_DB=$@ OUT_DEF=$(TILE)/place.def \
	OUT_NETLIST=$(TILE)/place.v REPORT_DIR=$(TILE)/reports SCAN_CHAINS="clk 20" \
	$(call layout,flow/place.tcl,$(TILE)/place.log)

$(TILE)/place.def $(TILE)/place.v: $(TILE)/place.odb ;

# Tile: clock tree and repair, routing, GDS
$(TILE)/cts.stamp: flow/setup.tcl flow/cts.tcl constraints/phv_tile.sdc FORCE
	$(stamp)
$(TILE)/cts.odb: $(TILE)/place.odb $(TILE)/cts.stamp
	LEVEL=phv_tile SDC=constraints/phv_tile.sdc IN_DB=$< OUT_DB=$@ REPORT_DIR=$(TILE)/reports \
	$(call layout,flow/cts.tcl,$(TILE)/cts.log)
$(TILE)/route.stamp: flow/setup.tcl flow/route.tcl constraints/phv_tile.sdc FORCE
	$(stamp)
$(TILE)/route.odb: $(TILE)/cts.odb $(TILE)/route.stamp
	LEVEL=phv_tile SDC=constraints/phv_tile.sdc IN_DB=$< OUT_DB=$@ OUT_DIR=$(TILE) REPORT_DIR=$(TILE)/reports \
	TOP_ROUTING_LAYER=M6 $(call layout,flow/route.tcl,$(TILE)/route.log)
$(TILE)/eco.stamp: flow/setup.tcl flow/eco.tcl constraints/phv_tile.sdc FORCE
	$(stamp)
$(TILE)/final.odb: $(TILE)/route.odb $(TILE)/eco.stamp
	LEVEL=phv_tile SDC=constraints/phv_tile.sdc IN_DB=$< OUT_DB=$@ OUT_DIR=$(TILE) REPORT_DIR=$(TILE)/reports \
	$(call layout,flow/eco.tcl,$(TILE)/eco.log)
$(TILE)/final.def $(TILE)/final.v: $(TILE)/final.odb ;
$(TILE)/final.gds: $(TILE)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@ > $(TILE)/gds.log 2>&1 || (tail -20 $(TILE)/gds.log; exit 1)

# Tile: abstract and timing views, one session for each corner
$(TILE)/views/phv_tile.lef: $(TILE)/final.odb flow/views.tcl
	mkdir -p $(TILE)/views
	LEVEL=phv_tile SDC=constraints/phv_tile.sdc IN_DB=$< OUT_LEF=$@ PHV_NO_DRIVERS=1 CORNER=SS \
	$(call layout,flow/views.tcl,$(TILE)/views/lef.log)
$(TILE)/views/phv_tile_%.lib: $(TILE)/final.odb flow/views.tcl
	mkdir -p $(TILE)/views
	LEVEL=phv_tile SDC=constraints/phv_tile.sdc IN_DB=$< OUT_LIB=$@ PHV_NO_DRIVERS=1 CORNER=$* \
	$(call layout,flow/views.tcl,$(TILE)/views/lib_$*.log)

# Top: synthesis on the tile's slow view
# The top follows the content of the tile's views, so a rerun of the tile that leaves them as they
# were does not rebuild it.
TILE_VIEW_SS := $(TILE)/views/phv_tile_SS.lib
TILE_VIEWS := $(TILE)/views/phv_tile.lef $(TILE)/views/phv_tile_SS.lib $(TILE)/views/phv_tile_TT.lib $(TILE)/views/phv_tile_FF.lib
$(TOP)/tile_views.stamp: $(TILE_VIEWS) FORCE
	$(stamp)
$(TOP)/tile_gds.stamp: $(TILE)/final.gds FORCE
	$(stamp)
$(TOP)/synth.stamp: $(TOP_RTL) $(RTL_COMMON) constraints/phv_top.sdc tools/synth.tcl tools/tools.mk FORCE
	$(stamp)
$(TOP)/synth.v: $(TOP)/synth.stamp $(TOP)/tile_views.stamp
	$(call synthesize,phv_top,$(filter-out rtl/phv_tile.v,$(TOP_RTL)),constraints/phv_top.sdc,$@,$(TILE_VIEW_SS),$(TILE)/views/phv_tile.lef)

# Top: floorplan, tiles in a row, pins, taps, scan flops, grid
$(TOP)/floorplan.stamp: $(LAYOUT_SCRIPTS) flow/bumps.tcl flow/top_settings.tcl flow/top_floorplan.tcl flow/top_pdn.tcl constraints/phv_top.sdc FORCE
	$(stamp)
$(TOP)/floorplan.odb: $(TOP)/synth.v $(TOP)/floorplan.stamp $(TOP)/tile_views.stamp
	LEVEL=phv_top NETLIST=$< SDC=constraints/phv_top.sdc OUT_DB=$@ \
	MACRO_LEFS=$(TILE)/views/phv_tile.lef MACRO_LIBS='$(TILE)/views/phv_tile_@.lib' \
	$(call layout,flow/top_floorplan.tcl,$(TOP)/floorplan.log)

# Top: placement
$(TOP)/place.stamp: $(LAYOUT_SCRIPTS) constraints/phv_top.sdc FORCE
	$(stamp)
$(TOP)/place.odb: $(TOP)/floorplan.odb $(TOP)/place.stamp
	mkdir -p $(TOP)/reports
	LEVEL=phv_top SDC=constraints/phv_top.sdc IN_DB=$< OUT_DB=$@ OUT_DEF=$(TOP)/place.def \
	OUT_NETLIST=$(TOP)/place.v REPORT_DIR=$(TOP)/reports SCAN_CHAINS="clk 14 reg_clk 1" SCAN_FIRST_BIT=160 \
	MACRO_LEFS=$(TILE)/views/phv_tile.lef MACRO_LIBS='$(TILE)/views/phv_tile_@.lib' \
	$(call layout,flow/place.tcl,$(TOP)/place.log)

# Top: clock tree and repair, routing, GDS
TOP_VIEWS = MACRO_LEFS=$(TILE)/views/phv_tile.lef MACRO_LIBS='$(TILE)/views/phv_tile_@.lib'
$(TOP)/cts.stamp: flow/setup.tcl flow/cts.tcl constraints/phv_top.sdc FORCE
	$(stamp)
$(TOP)/cts.odb: $(TOP)/place.odb $(TOP)/cts.stamp
	LEVEL=phv_top SDC=constraints/phv_top.sdc IN_DB=$< OUT_DB=$@ REPORT_DIR=$(TOP)/reports $(TOP_VIEWS) \
	$(call layout,flow/cts.tcl,$(TOP)/cts.log)
$(TOP)/route.stamp: flow/setup.tcl flow/route.tcl constraints/phv_top.sdc FORCE
	$(stamp)
$(TOP)/route.odb: $(TOP)/cts.odb $(TOP)/route.stamp
	LEVEL=phv_top SDC=constraints/phv_top.sdc IN_DB=$< OUT_DB=$@ OUT_DIR=$(TOP) REPORT_DIR=$(TOP)/reports $(TOP_VIEWS) \
	TOP_ROUTING_LAYER=M7 $(call layout,flow/route.tcl,$(TOP)/route.log)
$(TOP)/eco.stamp: flow/setup.tcl flow/eco.tcl constraints/phv_top.sdc FORCE
	$(stamp)
$(TOP)/final.odb: $(TOP)/route.odb $(TOP)/eco.stamp
	LEVEL=phv_top SDC=constraints/phv_top.sdc IN_DB=$< OUT_DB=$@ OUT_DIR=$(TOP) REPORT_DIR=$(TOP)/reports $(TOP_VIEWS) \
	$(call layout,flow/eco.tcl,$(TOP)/eco.log)
$(TOP)/final.def $(TOP)/final.v: $(TOP)/final.odb ;
$(TOP)/final.gds: $(TOP)/final.def $(TOP)/tile_gds.stamp flow/gds.py
	MACRO_LEFS=$(TILE)/views/phv_tile.lef $(PYTHON_EXE) flow/gds.py $< $@ $(TILE)/final.gds > $(TOP)/gds.log 2>&1 || (tail -20 $(TOP)/gds.log; exit 1)

clean:
	rm -rf $(TILE) $(TOP)

# Project checks
.PHONY: check-floorplan ci
DEF ?= $(BUILD)/$(LEVEL)/place.def
# Placed tile: the tree and repair buffers still to come; final: 60% within 3 points
UTILIZATION_RANGE ?= 50 65
check-floorplan:
	LEVEL=$(LEVEL) IN_DEF=$(DEF) UTILIZATION_RANGE="$(UTILIZATION_RANGE)" MACRO_LEFS="$(if $(filter phv_top,$(LEVEL)),$(TILE)/views/phv_tile.lef)" \
	openroad -exit -no_splash checks/floorplan_check.tcl 2>&1 | grep -vE '^\[INFO|^$$' ; test $${PIPESTATUS[0]} -eq 0

ci:
	checks/ci.sh

# Equivalence
include tools/equiv.mk
NETLIST ?= $(firstword $(wildcard $(BUILD)/$(LEVEL)/final.v) $(BUILD)/$(LEVEL)/place.v)
EQUIV_DIR ?= $(BUILD)/$(LEVEL)/equiv
.PHONY: equiv
equiv:
	$(call prove_equivalence,$(LEVEL),$(NETLIST),$(EQUIV_DIR))

# Layout pictures for the documents (committed, made from the routed DEFs)
.PHONY: pictures
pictures: $(TILE)/final.def $(TOP)/final.def
	mkdir -p doc/images
	IN_DEF=$(TILE)/final.def OUT_PNG=doc/images/tile.png WIDTH=360 QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_splash flow/picture.tcl > $(TILE)/picture.log 2>&1
	IN_DEF=$(TOP)/final.def OUT_PNG=doc/images/top.png WIDTH=900 MACRO_LEFS=$(TILE)/views/phv_tile.lef \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(TOP)/picture.log 2>&1
	IN_DEF=$(TILE)/final.def OUT_PNG=doc/images/tile_units.png WIDTH=400 \
	openroad -python -exit -no_splash flow/picture_units.py > $(TILE)/picture_units.log 2>&1

# Simulation checks
include tools/sim.mk
.PHONY: check-scan check-xprop
TILE_NETLIST ?= $(firstword $(wildcard $(TILE)/final.v) $(TILE)/place.v)
SIM_NETLISTS = $(strip $(NETLIST) $(if $(filter phv_top,$(LEVEL)),$(TILE_NETLIST)))
SCAN_DIR ?= $(BUILD)/$(LEVEL)/scan
XPROP_DIR ?= $(BUILD)/$(LEVEL)/xprop
XPROP_RTL ?= $(if $(filter phv_top,$(LEVEL)),$(sort $(TILE_RTL) $(TOP_RTL)),$(TILE_RTL))
# The top's last chain shifts on reg_clk, every other chain on clk
SCAN_CLOCKS_phv_top = 174=reg_clk
check-scan: $(SIM_CELLS)
	$(call check_scan,$(LEVEL),$(SIM_NETLISTS),$(SCAN_DIR),$(SCAN_CLOCKS_$(LEVEL)))
check-xprop: $(SIM_CELLS)
	$(call check_xprop,$(LEVEL),$(XPROP_RTL),$(SIM_NETLISTS),$(XPROP_DIR))

# Tile supply feeds, one file for each copy's bump alignment (committed, made from the layouts)
.PHONY: feeds
feeds: $(TILE)/final.def $(TOP)/final.def flow/tile_feeds.py flow/top_feeds.py
	python3 flow/tile_feeds.py $(TILE)/final.def $(TOP)/final.def signoff/feeds
	python3 flow/top_feeds.py $(TOP)/final.def signoff/feeds/feed_top.toml

# Sign-off scripts
SIGNOFF_OUT ?= $(BUILD)/signoff
CHECKS_OUT ?= $(BUILD)/checks
STA_SESSION := timeout 2h sta -no_splash -threads 4 -exit
.PHONY: sign-off-scripts flat-timing skew slvt ir-sum ir-maps sign-off-scripts-selftest
sign-off-scripts: flat-timing skew slvt ir-sum ir-maps

# The two modes of a corner run side by side
flat-timing:
	@status=0; for corner in SS FF; do \
	  for mode in func shift; do \
	    out=$(CHECKS_OUT)/flat_timing/$$mode/$$corner; mkdir -p $$out; \
	    SIGNOFF_MODE=$$mode CORNER=$$corner SIGNOFF_DIR=$(SIGNOFF_OUT) REPORT_DIR=$$out PYTHON_EXE=$(PYTHON_EXE) \
	    $(STA_SESSION) checks/flat_timing.tcl > $$out/sta.log 2>&1 & \
	  done; \
	  for mode in func shift; do wait -n || status=1; done; \
	  for mode in func shift; do \
	    out=$(CHECKS_OUT)/flat_timing/$$mode/$$corner; \
	    grep -E '^(PASS|OPEN|FAIL|flat_timing) |^ +-?[0-9.]+  ' $$out/sta.log; \
	    grep -qE "^(PASS|OPEN) flat_timing $$mode $$corner" $$out/sta.log || status=1; \
	  done; \
	done; exit $$status

skew:
	@status=0; for view in phv_tile flat; do \
	  out=$(CHECKS_OUT)/clock_skew/$$view; mkdir -p $$out; \
	  VIEW=$$view SIGNOFF_DIR=$(SIGNOFF_OUT) REPORT_DIR=$$out PYTHON_EXE=$(PYTHON_EXE) \
	  $(STA_SESSION) checks/clock_skew.tcl > $$out/sta.log 2>&1 || status=1; \
	  grep -E '^(PASS|OPEN|FAIL|MISS|INFO) |^ +[-+][0-9.]+  ' $$out/sta.log; \
	  grep -qE "^(PASS clock_skew $${view}\$$|OPEN clock_skew $$view skew_)" $$out/sta.log || status=1; \
	done; exit $$status

slvt:
	$(PYTHON_EXE) checks/slvt_share.py --signoff $(SIGNOFF_OUT) phv_tile phv_top

# The tile's IR run at each copy's bump alignment has its own folder, by default made with
#   signoff run signoff/phv_tile.toml --only ir -D copy=u_tile_K --out $(SIGNOFF_OUT)/ir_copies/u_tile_K
# and IR_COPIES="u_tile_0=FOLDER ..." names others.
ir-sum:
	$(PYTHON_EXE) checks/ir_sum.py --top $(SIGNOFF_OUT)/phv_top \
	  $(or $(IR_COPIES),$(foreach copy,0 1 2 3 4 5 6 7,u_tile_$(copy)=$(SIGNOFF_OUT)/ir_copies/u_tile_$(copy)))

ir-maps:
	$(PYTHON_EXE) checks/ir_maps.py --signoff $(SIGNOFF_OUT) --out doc/images

sign-off-scripts-selftest:
	checks/sign_off_scripts_selftest.sh

# Full sign-off: every level from the sources to GDS, the sign-off command at each level, tile first,
# then the project's own scripts. The tile's sign-off runs beside the top's layout, and the tile's IR
# runs at the eight bump alignments after the top's sign-off: beside it, their simulator builds and the
# top's IR analysis (11 GB) ran the 47 GB machine out of memory. A failing step does not stop the ones
# after it; the target fails at the end if any step failed.
.PHONY: signoff
signoff: $(TILE)/final.gds
	@status=0; mkdir -p $(SIGNOFF_OUT); \
	signoff run signoff/phv_tile.toml --out $(SIGNOFF_OUT)/phv_tile > $(SIGNOFF_OUT)/phv_tile.log 2>&1 & tile=$$!; \
	$(MAKE) gds || status=1; \
	wait $$tile || status=1; cat $(SIGNOFF_OUT)/phv_tile.log; \
	signoff run signoff/phv_top.toml --out $(SIGNOFF_OUT)/phv_top || status=1; \
	$(MAKE) ir-copies || status=1; \
	$(MAKE) -k -j3 -Otarget sign-off-scripts || status=1; \
	for level in phv_tile phv_top; do \
	  $(MAKE) check-scan LEVEL=$$level || status=1; \
	  $(MAKE) check-xprop LEVEL=$$level || status=1; \
	done; \
	exit $$status

# The tile's power and IR run at each copy's bump alignment, four at a time
.PHONY: ir-copies
ir-copies:
	@mkdir -p $(SIGNOFF_OUT)/ir_copies; status=0; for wave in "0 1 2 3" "4 5 6 7"; do \
	  for copy in $$wave; do \
	    signoff run signoff/phv_tile.toml --only power,ir -D copy=u_tile_$$copy -j 3 \
	      --out $(SIGNOFF_OUT)/ir_copies/u_tile_$$copy > $(SIGNOFF_OUT)/ir_copies_u_tile_$$copy.log 2>&1 & \
	  done; \
	  for copy in $$wave; do wait -n || status=1; done; \
	done; grep -h "drop/" $(SIGNOFF_OUT)/ir_copies_u_tile_*.log; exit $$status

# Hand-off views for chip integration: GDS, LEF, Liberty, netlist, SPEF and SDC of each level
# The top's GDS holds the tile merged in, and its Liberty is written over the tile's view of the same corner.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_THREADS := 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_FILES := $(foreach level,phv_tile phv_top,$(addprefix $(HANDOFF)/$(level),.gds .lef .v \
                   $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef \
                     $(foreach mode,$(HANDOFF_MODES),_$(mode)_$(corner).sdc)))) \
                 $(HANDOFF)/sources.sha256
handoff_layout = $(LAYOUT) -threads $(HANDOFF_THREADS) $(1) > $(2) 2>&1 || (tail -40 $(2); exit 1)
.PHONY: handoff
handoff: gds views $(HANDOFF_FILES)

# Layouts, netlists and the tile's views as built
HANDOFF_COPIES := $(addprefix $(HANDOFF)/,phv_tile.gds phv_top.gds phv_tile.v phv_top.v phv_tile.lef)
$(HANDOFF)/phv_tile.gds: $(TILE)/final.gds
$(HANDOFF)/phv_top.gds: $(TOP)/final.gds
$(HANDOFF)/phv_tile.v: $(TILE)/final.v
$(HANDOFF)/phv_top.v: $(TOP)/final.v
$(HANDOFF)/phv_tile.lef: $(TILE)/views/phv_tile.lef
$(HANDOFF_COPIES):
	mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/phv_tile_%.lib: $(TILE)/views/phv_tile_%.lib
	mkdir -p $(@D)
	cp $< $@

# Top: abstract and timing views, one session for each corner
$(HANDOFF)/phv_top.lef: $(TOP)/final.odb $(TILE)/views/phv_tile.lef flow/views.tcl
	mkdir -p $(HANDOFF)/logs
	LEVEL=phv_top SDC=constraints/phv_top.sdc IN_DB=$< OUT_LEF=$@ PHV_NO_DRIVERS=1 CORNER=SS $(TOP_VIEWS) \
	$(call handoff_layout,flow/views.tcl,$(HANDOFF)/logs/phv_top_lef.log)
$(HANDOFF)/phv_top_%.lib: $(TOP)/final.odb $(TILE)/views/phv_tile_%.lib flow/views.tcl
	mkdir -p $(HANDOFF)/logs
	LEVEL=phv_top SDC=constraints/phv_top.sdc IN_DB=$< OUT_LIB=$@ PHV_NO_DRIVERS=1 CORNER=$* $(TOP_VIEWS) \
	$(call handoff_layout,flow/views.tcl,$(HANDOFF)/logs/phv_top_$*_lib.log)

# Parasitics
# ASAP7 has one set of extraction rules, so every corner gets the same SPEF.
$(HANDOFF)/phv_tile_SS.spef: $(TILE)/final.odb flow/spef.tcl
	mkdir -p $(HANDOFF)/logs
	LEVEL=phv_tile SDC=constraints/phv_tile.sdc IN_DB=$< CORNER=SS OUT_SPEF=$@ \
	$(call handoff_layout,flow/spef.tcl,$(HANDOFF)/logs/phv_tile_spef.log)
$(HANDOFF)/phv_top_SS.spef: $(TOP)/final.odb flow/spef.tcl
	mkdir -p $(HANDOFF)/logs
	LEVEL=phv_top SDC=constraints/phv_top.sdc IN_DB=$< CORNER=SS OUT_SPEF=$@ $(TOP_VIEWS) \
	$(call handoff_layout,flow/spef.tcl,$(HANDOFF)/logs/phv_top_spef.log)
$(HANDOFF)/%_TT.spef: $(HANDOFF)/%_SS.spef
	cp $< $@
$(HANDOFF)/%_FF.spef: $(HANDOFF)/%_SS.spef
	cp $< $@

# Constraints for each mode and corner, with the clock arrivals of the port budgets as numbers
handoff_sdc_vars = PHV_MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) OUT_SDC=$@
$(HANDOFF)/phv_tile_%.sdc: $(TILE)/final.odb constraints/phv_tile.sdc flow/handoff_sdc.tcl
	mkdir -p $(HANDOFF)/logs
	LEVEL=phv_tile SDC=constraints/phv_tile.sdc IN_DB=$< $(handoff_sdc_vars) \
	$(call handoff_layout,flow/handoff_sdc.tcl,$(HANDOFF)/logs/phv_tile_$*_sdc.log)
$(HANDOFF)/phv_top_%.sdc: $(TOP)/final.odb constraints/phv_top.sdc flow/handoff_sdc.tcl
	mkdir -p $(HANDOFF)/logs
	LEVEL=phv_top SDC=constraints/phv_top.sdc IN_DB=$< $(handoff_sdc_vars) $(TOP_VIEWS) \
	$(call handoff_layout,flow/handoff_sdc.tcl,$(HANDOFF)/logs/phv_top_$*_sdc.log)

# Contents of the sources, which a sign-off report's inputs must match for the hand-off check
$(HANDOFF)/sources.sha256: $(TILE)/final.def $(TILE)/final.gds $(TILE_VIEWS) $(TOP)/final.def $(TOP)/final.gds
	mkdir -p $(@D)
	sha256sum $^ > $@

# Hand-off views timed afresh, each mode and corner, against the sign-off report of each level
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)
HANDOFF_CHECK ?= $(CHECKS_OUT)/handoff_timing
.PHONY: handoff-check handoff-check-selftest
handoff-check:
	@status=0; for level in phv_tile phv_top; do \
	  out=$(HANDOFF_CHECK)/$$level; \
	  for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    log=$$out/$$mode/$$corner/sta.log; mkdir -p $$(dirname $$log); \
	    LEVEL=$$level MODE=$$mode CORNER=$$corner HANDOFF=$(HANDOFF) SIGNOFF_REPORT=$(HANDOFF_SIGNOFF)/$$level/report.json \
	    REPORT_DIR=$$out $(STA_SESSION) checks/handoff_timing.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|handoff_timing) ' $$log || { echo "FAIL handoff_timing $$level $$mode $$corner: no verdict in $$log"; status=1; }; \
	  done; done; \
	  LEVEL=$$level SUMMARY=1 HANDOFF=$(HANDOFF) SIGNOFF_REPORT=$(HANDOFF_SIGNOFF)/$$level/report.json REPORT_DIR=$$out \
	  $(STA_SESSION) checks/handoff_timing.tcl > $$out/summary.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|handoff_timing) ' $$out/summary.log || { echo "FAIL handoff_timing $$level: no verdict in $$out/summary.log"; status=1; }; \
	done; exit $$status

handoff-check-selftest:
	HANDOFF=$(HANDOFF) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) checks/handoff_selftest.sh $(CHECKS_OUT)/handoff_selftest
