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
CELL_LEFS := $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
slow_libs = $(KIT_LIB)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
            $(KIT_LIB)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
            $(KIT_LIB)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
            $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
            $(KIT_LIB)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
SLOW_LIBS := $(call slow_libs,LVT) $(call slow_libs,RVT) $(call slow_libs,SLVT)
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))
TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))
CELL_GDS := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
    $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
LAYER_TECH := $(KIT_DIR)/KLayout/asap7.lyt
EXTRACTION_RULES := $(KIT_DIR)/rcx_patterns.rules
export KIT_DIR TECH_LEF CELL_LEFS SLOW_LIBS FAST_LIBS TYPICAL_LIBS CELL_GDS LAYER_TECH EXTRACTION_RULES

# Synthesis
# Flip-flops map to DFFHQNx1 and x2, whose scan twins replace them after the
# floorplan, and clock gates come only from the RTL. RVT is read for the
# clock gate cell and the port driver, and is kept out of the logic. Logic
# may take SLVT where LVT misses the 1.000 ns clock, but flip-flops stay LVT,
# so that hold at FF does not move with the logic's threshold.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx3* DFFL* DFFASR* DHL* DLL* *_R DFF*_SL

# Layout
# Repairs may resize the scan flip-flops and use RVT and SLVT, and add no
# other sequential cell. Scan flip-flops stay LVT.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFF* ICG* DHL* DLL* SDF*_SL
ROUTING_LAYERS := M2-M5
CLOCK_ROUTING_LAYERS := M4-M5
CLOCK_WIRE_LAYER := M5
PHYSICAL_CELLS := TAPCELL* FILLER* DECAP*
export LAYOUT_DONT_USE ROUTING_LAYERS CLOCK_ROUTING_LAYERS CLOCK_WIRE_LAYER PHYSICAL_CELLS

# Floorplan
TILE_HEIGHT := 80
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

# Spare cells
# Each group holds a tie cell, thirteen gates and flip-flops. A group is
# placed only where a square of the grid holds this many logic cells, and
# this far from any macro.
SPARE_GATES := INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 \
    AND2x2_ASAP7_75t_L 1 OR2x2_ASAP7_75t_L 1 AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1
SPARE_FLOP := SDFHx1_ASAP7_75t_L
SPARE_SYNC_FLOP := DFFHQNx1_ASAP7_75t_L
SPARE_TIE := TIELOx1_ASAP7_75t_L
SPARE_MIN_CELLS := 100
SPARE_HALO := 2.0
SPARE_SETTINGS = $(SPARE_GATES) $(SPARE_FLOP) $(SPARE_SYNC_FLOP) $(SPARE_TIE) $(SPARE_MIN_CELLS) $(SPARE_HALO)
SPARE_ENV = SPARE_GATES="$(SPARE_GATES)" SPARE_FLOP=$(SPARE_FLOP) SPARE_SYNC_FLOP=$(SPARE_SYNC_FLOP) \
    SPARE_TIE=$(SPARE_TIE) SPARE_MIN_CELLS=$(SPARE_MIN_CELLS) SPARE_HALO=$(SPARE_HALO)

# Clock tree and repair, times in ps
# The tree is built from LVT buffers. Hold keeps a margin inside the tile
# for flat timing of the engine, which reads it a few picoseconds worse.
# The margin is repaired on estimated wires, and with 10 ps the extracted
# layout kept only 9.4 ps at FF, so the repair aims at 15.
CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CLOCK_ROOT_BUFFER := BUFx12_ASAP7_75t_L
CLOCK_MAX_SKEW := 30
SETUP_MARGIN := 0
HOLD_MARGIN := 15
# Hold is repaired with the kit's delay cells, which the bar on fractional
# drives keeps out of every other repair. With buffers alone the tile took
# 759 hold buffers (63 um2) at this margin and routed at 64.9%.
HOLD_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
LAYOUT_HOLD_CELLS := $(HOLD_CELLS)
export LAYOUT_HOLD_CELLS
export CLOCK_BUFFERS CLOCK_ROOT_BUFFER CLOCK_MAX_SKEW SETUP_MARGIN HOLD_MARGIN

# Tile clock tree
# The tile's own tree, whose insertion delay the engine's tree waits for. Its
# gates are swapped for a strong LVT gate, and its leaves may be BUFx16f, so
# that the tree needs fewer and faster stages than the engine's buffer list
# gives. The engine keeps CLOCK_BUFFERS and CLOCK_ROOT_BUFFER.
TILE_CLOCK_GATE := ICGx8DC_ASAP7_75t_L
TILE_CLOCK_BUFFERS := BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
TILE_CLOCK_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
TILE_CLOCK_SETTINGS = $(TILE_CLOCK_GATE) $(TILE_CLOCK_BUFFERS) $(TILE_CLOCK_ROOT_BUFFER)
TILE_CLOCK_ENV = CLOCK_GATE_CELL=$(TILE_CLOCK_GATE) CLOCK_BUFFERS="$(TILE_CLOCK_BUFFERS)" \
    CLOCK_ROOT_BUFFER=$(TILE_CLOCK_ROOT_BUFFER)

# Routing
# Global routing keeps back a share of every layer for the detailed router.
ROUTE_ADJUSTMENT := 0.25
ROUTE_SLACK_FLOOR := 20
# Each gap takes fill of the threshold voltage of the cells beside it.
FILL_CELLS := $(foreach vt,L R SL,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
    DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export ROUTE_ADJUSTMENT ROUTE_SLACK_FLOOR FILL_CELLS

FLOW_SETTINGS = $(TOOL_VERSIONS) $(THREADS) $(KIT_DIR) $(SLOW_LIBS) $(SYNTH_DONT_USE) \
    $(LAYOUT_DONT_USE) $(ROUTING_LAYERS) $(PHYSICAL_CELLS) $(TILE_HEIGHT) $(UTILIZATION) \
    $(SITE) $(TAP_CELL) $(TAP_DISTANCE) $(PIN_LAYER) $(PLACE_DENSITY) $(PLACE_REPAIR_TIMING) \
    $(SCAN_COLUMNS) $(FAST_LIBS) $(CELL_GDS) $(LAYER_TECH) $(EXTRACTION_RULES) $(CLOCK_ROUTING_LAYERS) \
    $(CLOCK_WIRE_LAYER) $(CLOCK_BUFFERS) $(CLOCK_ROOT_BUFFER) $(CLOCK_MAX_SKEW) $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_CELLS) \
    $(ROUTE_ADJUSTMENT) $(ROUTE_SLACK_FLOOR) $(FILL_CELLS)

# Stamp of the prerequisites' checksums and the settings. A stage with
# settings of its own names them in STAGE_SETTINGS.
define stamp
	@mkdir -p $(@D)/logs
	@{ sha256sum $(filter-out FORCE,$^); echo '$(FLOW_SETTINGS)'; $(if $(STAGE_SETTINGS),echo '$(STAGE_SETTINGS)';) } > $@.new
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

# The outline counts the spare groups, which are placed later
$(TILE)/floorplan.sum: private STAGE_SETTINGS = $(TILE_SPARE_SETTINGS)
$(TILE)/floorplan.sum: $(TILE)/synth/abe_tile.v $(TILE_FUNC_SDC) flow/common.tcl flow/tile_floorplan.tcl FORCE
	$(stamp)

$(TILE)/floorplan.odb: $(TILE)/floorplan.sum
	@echo "Floorplan of abe_tile"
	@$(TILE_ENV) $(SPARE_ENV) SPARE_FLOPS=$(TILE_SPARE_FLOPS) SPARE_PITCH="$(TILE_SPARE_PITCH)" SPARE_FOCUS='$(TILE_SPARE_FOCUS)' \
	NETLIST=$(TILE)/synth/abe_tile.v $(call layout,flow/tile_floorplan.tcl,$(TILE)/logs/floorplan.log)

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

# Spare cells: six groups over the lanes, one in each 17 x 27 um square, and
# two beside the control and stall registers, each with one flip-flop
TILE_SPARE_PITCH := 17 27
TILE_SPARE_FLOPS := 1
TILE_SPARE_FOCUS := control {^(stall_q|reset_q|port_valid_q|stage_valid_q|phase_q|res_valid|stage_column_q)} clk 2 0
TILE_SPARE_SETTINGS = $(SPARE_SETTINGS) $(TILE_SPARE_PITCH) $(TILE_SPARE_FOCUS) $(TILE_SPARE_FLOPS)

$(TILE)/spares.sum: private STAGE_SETTINGS = $(TILE_SPARE_SETTINGS)
$(TILE)/spares.sum: $(TILE)/global.odb flow/common.tcl flow/spares.tcl FORCE
	$(stamp)

$(TILE)/spares.odb: $(TILE)/spares.sum
	@echo "Spare cells of abe_tile"
	@$(TILE_ENV) $(SPARE_ENV) SPARE_FLOPS=$(TILE_SPARE_FLOPS) SPARE_PITCH="$(TILE_SPARE_PITCH)" SPARE_FOCUS='$(TILE_SPARE_FOCUS)' SPARE_CLOCK=clk \
	INPUT_DB=$(TILE)/global.odb $(call layout,flow/spares.tcl,$(TILE)/logs/spares.log)

$(TILE)/stitched.sum: $(TILE)/spares.odb flow/common.tcl flow/scan_stitch.tcl FORCE
	$(stamp)

$(TILE)/stitched.odb: $(TILE)/stitched.sum
	@echo "Scan chains of abe_tile"
	@$(TILE_ENV) INPUT_DB=$(TILE)/spares.odb $(call layout,flow/scan_stitch.tcl,$(TILE)/logs/stitched.log)

$(TILE)/placed.sum: $(TILE)/stitched.odb $(TILE_FUNC_SDC) flow/common.tcl flow/detail_place.tcl FORCE
	$(stamp)

$(TILE)/placed.odb: $(TILE)/placed.sum
	@echo "Detailed placement of abe_tile"
	@$(TILE_ENV) INPUT_DB=$(TILE)/stitched.odb $(call layout,flow/detail_place.tcl,$(TILE)/logs/placed.log)

$(TILE)/placed.def $(TILE)/placed.v: $(TILE)/placed.odb ;

$(TILE)/clock.sum: private STAGE_SETTINGS = $(TILE_CLOCK_SETTINGS)
$(TILE)/clock.sum: $(TILE)/placed.odb $(TILE_FUNC_SDC) flow/common.tcl flow/clock_tree.tcl FORCE
	$(stamp)

$(TILE)/clock.odb: $(TILE)/clock.sum
	@echo "Clock tree of abe_tile"
	@$(TILE_ENV) $(TILE_CLOCK_ENV) INPUT_DB=$(TILE)/placed.odb $(call layout,flow/clock_tree.tcl,$(TILE)/logs/clock.log)

$(TILE)/routes.sum: $(TILE)/clock.odb $(TILE_FUNC_SDC) flow/common.tcl flow/global_route.tcl FORCE
	$(stamp)

$(TILE)/routes.odb: $(TILE)/routes.sum
	@echo "Global routing of abe_tile"
	@$(TILE_ENV) INPUT_DB=$(TILE)/clock.odb $(call layout,flow/global_route.tcl,$(TILE)/logs/routes.log)

$(TILE)/routed.sum: $(TILE)/routes.odb $(TILE_FUNC_SDC) flow/common.tcl flow/detail_route.tcl FORCE
	$(stamp)

$(TILE)/routed.odb: $(TILE)/routed.sum
	@echo "Detailed routing of abe_tile"
	@$(TILE_ENV) INPUT_DB=$(TILE)/routes.odb $(call layout,flow/detail_route.tcl,$(TILE)/logs/routed.log)

$(TILE)/final/abe_tile.def $(TILE)/final/abe_tile.odb $(TILE)/final/abe_tile.v: $(TILE)/routed.odb ;

$(TILE)/final_timing.sum: $(TILE)/routed.odb $(TILE_FUNC_SDC) flow/common.tcl flow/timing.tcl FORCE
	$(stamp)

$(TILE)/final/reports/summary.rpt: $(TILE)/final_timing.sum
	@echo "Timing of the routed abe_tile at SS and FF"
	@$(TILE_ENV) INPUT_DB=$(TILE)/final/abe_tile.odb REPORT_DIR=$(TILE)/final/reports CORNERS="slow fast" \
	CLOCK_TREE_BUILT=1 PARASITICS=extracted $(call layout,flow/timing.tcl,$(TILE)/logs/final_timing.log)
	@cat $@

$(TILE)/timing.sum: $(TILE)/placed.odb $(TILE_FUNC_SDC) flow/common.tcl flow/timing.tcl FORCE
	$(stamp)

$(TILE)/reports/summary.rpt: $(TILE)/timing.sum
	@echo "Timing of abe_tile at SS"
	@$(TILE_ENV) INPUT_DB=$(TILE)/placed.odb REPORT_DIR=$(TILE)/reports \
	$(call layout,flow/timing.tcl,$(TILE)/logs/timing.log)
	@cat $@

# GDS, merged with the kit's cell layouts
$(TILE)/gds.sum: $(TILE)/final/abe_tile.def flow/stream_gds.py FORCE
	$(stamp)

$(TILE)/final/abe_tile.gds: $(TILE)/gds.sum
	@echo "GDS of abe_tile"
	@$(PYTHON_EXE) flow/stream_gds.py --tech $(LAYER_TECH) --lef $(TECH_LEF) $(CELL_LEFS) --cells $(CELL_GDS) \
	--top abe_tile --output $@ $(TILE)/final/abe_tile.def > $(TILE)/logs/gds.log 2>&1 \
	|| { tail -n 20 $(TILE)/logs/gds.log; exit 1; }

# Picture of the routed tile, drawn by OpenROAD from the DEF
$(TILE)/picture.sum: $(TILE)/final/abe_tile.def flow/picture.tcl FORCE
	$(stamp)

$(TILE)/abe_tile.png: $(TILE)/picture.sum
	@echo "Picture of abe_tile"
	@QT_QPA_PLATFORM=offscreen DEF=$(TILE)/final/abe_tile.def IMAGE=$(abspath $@) IMAGE_WIDTH=300 \
	openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(TILE)/logs/picture.log 2>&1 \
	|| { tail -n 20 $(TILE)/logs/picture.log; exit 1; }

# Hand-off views for the engine
TILE_VIEWS_SDC := constraints/abe_tile.views.sdc

$(TILE)/abstract.sum: $(TILE)/routed.odb flow/common.tcl flow/abstract.tcl FORCE
	$(stamp)

$(TILE)/abe_tile.lef: $(TILE)/abstract.sum
	@echo "Abstract of abe_tile"
	@$(TILE_ENV) INPUT_DB=$(TILE)/final/abe_tile.odb LEF=$@ $(call layout,flow/abstract.tcl,$(TILE)/logs/abstract.log)

$(TILE)/views_%.sum: $(TILE)/routed.odb $(TILE_VIEWS_SDC) $(TILE_FUNC_SDC) flow/common.tcl flow/views.tcl FORCE
	$(stamp)

.PRECIOUS: $(TILE)/views_%.sum

$(TILE)/abe_tile_%.lib $(TILE)/abe_tile_%.spef: $(TILE)/views_%.sum
	@echo "Timing view of abe_tile, $* corner"
	@$(TILE_ENV) SDC=$(TILE_VIEWS_SDC) INPUT_DB=$(TILE)/final/abe_tile.odb CORNER=$* \
	LIBERTY=$(TILE)/abe_tile_$*.lib SPEF=$(TILE)/abe_tile_$*.spef \
	$(call layout,flow/views.tcl,$(TILE)/logs/views_$*.log)

$(TILE)/abe_tile.v: $(TILE)/final/abe_tile.v
	@cp $< $@

TILE_HANDOFF := $(addprefix $(TILE)/,abe_tile.lef abe_tile_slow.lib abe_tile_fast.lib abe_tile_typical.lib \
    abe_tile_slow.spef abe_tile_fast.spef abe_tile.v abe_tile.png final/abe_tile.gds)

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

# Whole sign-off of the routed tile, which takes several minutes
.PHONY: tile-signoff
tile-signoff: $(TILE)/synth/abe_tile.v $(TILE)/final/abe_tile.def $(TILE)/final/abe_tile.gds
	signoff run signoff/abe_tile.toml $(SIGNOFF_RECORD)

# Constraints and taps by the sign-off command, before routing
.PHONY: tile-early
tile-early: $(TILE)/placed.def
	signoff run signoff/abe_tile.toml --early $(TILE)/placed.def

.PHONY: tile-synth tile-floorplan tile-place tile-timing tile-clock tile-route tile-final-timing tile-views \
    tile-check tile-equivalence tile-ci
tile-synth: $(TILE)/synth/abe_tile.v
tile-floorplan: $(TILE)/grid.odb
tile-place: $(TILE)/placed.odb
tile-timing: $(TILE)/reports/summary.rpt
tile-clock: $(TILE)/clock.odb
tile-route: $(TILE)/routed.odb
tile-final-timing: $(TILE)/final/reports/summary.rpt
tile-views: $(TILE_HANDOFF)
tile-check: $(TILE)/check.ok
tile-equivalence: $(TILE)/equivalence.ok
tile-ci: tile-check tile-equivalence tile-early
