# nantokite-phv build: both levels from RTL to placement, and the checks that CI runs

SHELL := /bin/bash
THREADS ?= 8
BUILD := build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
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

.PHONY: all tile top synth place views clean FORCE
all: place
synth: $(TILE)/synth.v $(TOP)/synth.v
place: $(TILE)/place.odb $(TOP)/place.odb
tile: $(TILE)/place.odb
top: $(TOP)/place.odb
views: $(TILE)/views/phv_tile.lef $(TILE)/views/phv_tile_SS.lib $(TILE)/views/phv_tile_TT.lib $(TILE)/views/phv_tile_FF.lib

stamp = @flow/stamp.sh $@ $(filter-out FORCE,$^)
LAYOUT_SCRIPTS := flow/setup.tcl flow/pins.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/place.tcl

# Tile: synthesis
$(TILE)/synth.stamp: $(TILE_RTL) $(RTL_COMMON) constraints/phv_tile.sdc tools/synth.tcl tools/tools.mk FORCE
	$(stamp)
$(TILE)/synth.v: $(TILE)/synth.stamp
	$(call synthesize,phv_tile,$(TILE_RTL),constraints/phv_tile.sdc,$@)

# Tile: floorplan, pins, taps, scan flops, grid
$(TILE)/floorplan.stamp: $(LAYOUT_SCRIPTS) flow/tile_settings.tcl flow/tile_floorplan.tcl flow/tile_pdn.tcl constraints/phv_tile.sdc FORCE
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

# Tile: abstract and timing views, one session for each corner
$(TILE)/views/phv_tile.lef: $(TILE)/place.odb flow/views.tcl
	mkdir -p $(TILE)/views
	LEVEL=phv_tile SDC=constraints/phv_tile.sdc IN_DB=$< OUT_LEF=$@ PHV_NO_DRIVERS=1 CORNER=SS \
	$(call layout,flow/views.tcl,$(TILE)/views/lef.log)
$(TILE)/views/phv_tile_%.lib: $(TILE)/place.odb flow/views.tcl
	mkdir -p $(TILE)/views
	LEVEL=phv_tile SDC=constraints/phv_tile.sdc IN_DB=$< OUT_LIB=$@ PHV_NO_DRIVERS=1 CORNER=$* \
	$(call layout,flow/views.tcl,$(TILE)/views/lib_$*.log)

# Top: synthesis on the tile's slow view
TILE_VIEW_SS := $(TILE)/views/phv_tile_SS.lib
$(TOP)/synth.stamp: $(TOP_RTL) $(RTL_COMMON) constraints/phv_top.sdc tools/synth.tcl tools/tools.mk FORCE
	$(stamp)
$(TOP)/synth.v: $(TOP)/synth.stamp $(TILE_VIEW_SS) $(TILE)/views/phv_tile.lef
	$(call synthesize,phv_top,$(filter-out rtl/phv_tile.v,$(TOP_RTL)),constraints/phv_top.sdc,$@,$(TILE_VIEW_SS),$(TILE)/views/phv_tile.lef)

# Top: floorplan, tiles in a row, pins, taps, scan flops, grid
$(TOP)/floorplan.stamp: $(LAYOUT_SCRIPTS) flow/top_settings.tcl flow/top_floorplan.tcl flow/top_pdn.tcl constraints/phv_top.sdc FORCE
	$(stamp)
$(TOP)/floorplan.odb: $(TOP)/synth.v $(TOP)/floorplan.stamp $(TILE)/views/phv_tile.lef \
                      $(TILE)/views/phv_tile_TT.lib $(TILE)/views/phv_tile_FF.lib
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
