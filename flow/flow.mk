# Tile flow through placement
#
# Include tools/tools.mk first. A stage is made again when the content of
# its inputs or settings changes, not their dates. Each stage depends on a
# stamp of checksums, which is rewritten only when a checksum changes.

.DELETE_ON_ERROR:

# Kit
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT_DIR)/lib/NLDM
TECH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
slow_libs = $(KIT_LIB)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
            $(KIT_LIB)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
            $(KIT_LIB)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
            $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
            $(KIT_LIB)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
SLOW_LIBS := $(call slow_libs,LVT) $(call slow_libs,RVT)
export KIT_DIR TECH_LEF CELL_LEFS SLOW_LIBS

# Synthesis
# Flip-flops map to DFFHQNx1 and x2, whose scan twins replace them after the
# floorplan, and clock gates come only from the RTL. RVT is read for the
# clock gate cell and the port driver, and is kept out of the logic.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx3* DFFL* DFFASR* DHL* DLL* *_R

# Layout
# Repairs may resize the scan flip-flops and use RVT, and add no other
# sequential cell.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFF* ICG* DHL* DLL*
ROUTING_LAYERS := M2-M5
PHYSICAL_CELLS := TAPCELL*
export LAYOUT_DONT_USE ROUTING_LAYERS PHYSICAL_CELLS

# Floorplan
TILE_HEIGHT := 100
UTILIZATION := 0.60
SITE := asap7sc7p5t
TAP_CELL := TAPCELL_ASAP7_75t_L
TAP_DISTANCE := 25
PIN_LAYER := M3
export TILE_HEIGHT UTILIZATION SITE TAP_CELL TAP_DISTANCE PIN_LAYER

# Placement and scan
PLACE_DENSITY := 0.68
PLACE_REPAIR_TIMING := 1
SCAN_COLUMNS := 6
export PLACE_DENSITY PLACE_REPAIR_TIMING SCAN_COLUMNS

FLOW_SETTINGS = $(TOOL_VERSIONS) $(THREADS) $(KIT_DIR) $(SLOW_LIBS) $(SYNTH_DONT_USE) \
    $(LAYOUT_DONT_USE) $(ROUTING_LAYERS) $(PHYSICAL_CELLS) $(TILE_HEIGHT) $(UTILIZATION) \
    $(SITE) $(TAP_CELL) $(TAP_DISTANCE) $(PIN_LAYER) $(PLACE_DENSITY) $(PLACE_REPAIR_TIMING) \
    $(SCAN_COLUMNS)

# Stamp of the prerequisites' checksums and the settings
define stamp
	@mkdir -p $(@D)/logs
	@{ sha256sum $(filter-out FORCE,$^); echo '$(FLOW_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

FORCE:
.PHONY: FORCE

# Tile
TILE := build/tile
TILE_RTL := $(shell python3 -c 'import json; print(*json.load(open("designs/abe_tile.json"))["files"])')
TILE_FUNC_SDC := constraints/abe_tile.func.sdc
TILE_SHIFT_SDC := constraints/abe_tile.shift.sdc
TILE_ENV = DESIGN=abe_tile SDC=$(TILE_FUNC_SDC) STAGE_DIR=$(TILE)

$(TILE)/synth.sum: $(TILE_RTL) $(TILE_FUNC_SDC) tools/synth.tcl FORCE
	$(stamp)

$(TILE)/synth/abe_tile.v: $(TILE)/synth.sum
	@echo "Synthesis of abe_tile"
	@SYNTH_TOP=abe_tile SYNTH_RTL="$(TILE_RTL)" SYNTH_SDC=$(TILE_FUNC_SDC) SYNTH_RESETS=rst_n \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_NETLIST=$@ SYNTH_STAGES=$(TILE)/synth/stages SYNTH_REPORTS=$(TILE)/synth/reports \
	$(call synthesize,$(TILE)/logs/synth.log)

$(TILE)/floorplan.sum: $(TILE)/synth/abe_tile.v $(TILE_FUNC_SDC) flow/common.tcl flow/tile_floorplan.tcl FORCE
	$(stamp)

$(TILE)/floorplan.odb: $(TILE)/floorplan.sum
	@echo "Floorplan of abe_tile"
	@$(TILE_ENV) NETLIST=$(TILE)/synth/abe_tile.v $(call layout,flow/tile_floorplan.tcl,$(TILE)/logs/floorplan.log)

$(TILE)/scan.sum: $(TILE)/floorplan.odb flow/common.tcl flow/scan_swap.tcl FORCE
	$(stamp)

$(TILE)/scan.odb: $(TILE)/scan.sum
	@echo "Scan flip-flops of abe_tile"
	@$(TILE_ENV) INPUT_DB=$(TILE)/floorplan.odb $(call layout,flow/scan_swap.tcl,$(TILE)/logs/scan.log)

$(TILE)/grid.sum: $(TILE)/scan.odb flow/common.tcl flow/tile_power_grid.tcl FORCE
	$(stamp)

$(TILE)/grid.odb: $(TILE)/grid.sum
	@echo "Power grid of abe_tile"
	@$(TILE_ENV) INPUT_DB=$(TILE)/scan.odb $(call layout,flow/tile_power_grid.tcl,$(TILE)/logs/grid.log)

$(TILE)/global.sum: $(TILE)/grid.odb $(TILE_FUNC_SDC) flow/common.tcl flow/global_place.tcl FORCE
	$(stamp)

$(TILE)/global.odb: $(TILE)/global.sum
	@echo "Global placement of abe_tile"
	@$(TILE_ENV) INPUT_DB=$(TILE)/grid.odb $(call layout,flow/global_place.tcl,$(TILE)/logs/global.log)

$(TILE)/stitched.sum: $(TILE)/global.odb flow/common.tcl flow/scan_stitch.tcl FORCE
	$(stamp)

$(TILE)/stitched.odb: $(TILE)/stitched.sum
	@echo "Scan chains of abe_tile"
	@$(TILE_ENV) INPUT_DB=$(TILE)/global.odb $(call layout,flow/scan_stitch.tcl,$(TILE)/logs/stitched.log)

$(TILE)/placed.sum: $(TILE)/stitched.odb $(TILE_FUNC_SDC) flow/common.tcl flow/detail_place.tcl FORCE
	$(stamp)

$(TILE)/placed.odb: $(TILE)/placed.sum
	@echo "Detailed placement of abe_tile"
	@$(TILE_ENV) INPUT_DB=$(TILE)/stitched.odb $(call layout,flow/detail_place.tcl,$(TILE)/logs/placed.log)

$(TILE)/placed.def $(TILE)/placed.v: $(TILE)/placed.odb ;

$(TILE)/timing.sum: $(TILE)/placed.odb $(TILE_FUNC_SDC) flow/common.tcl flow/timing.tcl FORCE
	$(stamp)

$(TILE)/reports/summary.rpt: $(TILE)/timing.sum
	@echo "Timing of abe_tile at SS"
	@$(TILE_ENV) INPUT_DB=$(TILE)/placed.odb REPORT_DIR=$(TILE)/reports \
	$(call layout,flow/timing.tcl,$(TILE)/logs/timing.log)
	@cat $@

# Placement checks in every mode
TILE_CHECK_DB ?= $(TILE)/placed.odb

$(TILE)/check.sum: $(TILE_CHECK_DB) $(TILE_FUNC_SDC) $(TILE_SHIFT_SDC) flow/common.tcl flow/check_place.tcl FORCE
	$(stamp)

$(TILE)/check.ok: $(TILE)/check.sum
	@$(foreach sdc,$(TILE_FUNC_SDC) $(TILE_SHIFT_SDC),\
	$(TILE_ENV) SDC=$(sdc) INPUT_DB=$(TILE_CHECK_DB) \
	$(call layout,flow/check_place.tcl,$(TILE)/logs/check_$(notdir $(sdc)).log) && \
	tail -n 1 $(TILE)/logs/check_$(notdir $(sdc)).log &&) true
	@touch $@

# Equivalence of the placed netlist with the RTL, scan held off
$(TILE)/equivalence.sum: $(TILE)/placed.odb $(TILE)/synth/abe_tile.v $(TILE_RTL) \
    flow/common.tcl flow/equivalence_netlist.tcl tools/equivalence.sh FORCE
	$(stamp)

$(TILE)/equivalence.ok: $(TILE)/equivalence.sum
	@echo "Equivalence of abe_tile"
	@$(TILE_ENV) INPUT_DB=$(TILE)/placed.odb OUTPUT=$(TILE)/equivalence.v SCAN_OUTPUTS='scan_out*' \
	$(call layout,flow/equivalence_netlist.tcl,$(TILE)/logs/equivalence_netlist.log)
	@EQUIV_TOP=abe_tile EQUIV_RTL="$(TILE_RTL)" EQUIV_LIBS="$(SLOW_LIBS)" EQUIV_NETLIST=$(TILE)/equivalence.v \
	EQUIV_STAGES=$(TILE)/synth/stages EQUIV_CLOCKS=clk EQUIV_CONSTANTS="scan_en: 0" EQUIV_REMOVE_PORTS=scan_out \
	$(call equivalence,$(TILE)/equivalence)
	@touch $@

# Constraints and taps by the sign-off command, before routing
.PHONY: tile-early
tile-early: $(TILE)/placed.def
	signoff run signoff/abe_tile.toml --early $(TILE)/placed.def

.PHONY: tile-synth tile-floorplan tile-place tile-timing tile-check tile-equivalence tile-ci
tile-synth: $(TILE)/synth/abe_tile.v
tile-floorplan: $(TILE)/grid.odb
tile-place: $(TILE)/placed.odb
tile-timing: $(TILE)/reports/summary.rpt
tile-check: $(TILE)/check.ok
tile-equivalence: $(TILE)/equivalence.ok
tile-ci: tile-check tile-equivalence tile-early
