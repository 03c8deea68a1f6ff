# Engine flow from synthesis to the hand-off views
#
# Include tools/tools.mk and flow/flow.mk first. Stages follow the tile
# flow's rule: each depends on a stamp of its inputs' checksums and the
# settings, which is rewritten only when one of them changes.

ENGINE := build/engine
ENGINE_RTL := $(shell python3 -c 'import json; print(*json.load(open("designs/abe_engine.json"))["files"])')
ENGINE_FUNC_SDC := constraints/abe_engine.func.sdc
ENGINE_LIMITS := signoff/abe_engine.limits.toml

SRAM_MASTERS := fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64
SRAM_LEFS := $(SRAM_MASTERS:%=$(KIT_DIR)/lef/%.lef)
SRAM_LIBS := $(SRAM_MASTERS:%=$(KIT_LIB)/%.lib)

# The tile's abstract and timing views, written by the tile flow
TILE_LEF := $(TILE)/abe_tile.lef
TILE_SLOW_LIB := $(TILE)/abe_tile_slow.lib
TILE_FAST_LIB := $(TILE)/abe_tile_fast.lib

# The reset synchronizers are the only flip-flops with a clear
ENGINE_SYNTH_DONT_USE := $(filter-out DFFASR*,$(SYNTH_DONT_USE))

# Outline width in um, that of releases 1.0 to 1.2, which the chip's floorplan
# holds for the engine
ENGINE_WIDTH := 631.368

ENGINE_ROUTING_LAYERS := M2-M7
ENGINE_CLOCK_ROUTING_LAYERS := M4-M7
ENGINE_CLOCK_WIRE_LAYER := M6
ENGINE_PLACE_DENSITY := 0.60

# Clock tree and repair, times in ps
ENGINE_CLOCK_MAX_SKEW := 30
ENGINE_HOLD_MARGIN := 10
# Hold margin of the core-clock inputs beyond ENGINE_HOLD_MARGIN, in ps.
# With 12 the flow read mc_in_tag[2] at +22.6 ps at FF and sign-off at
# +5.3, since the two take their port reference from different registers
# near the mean (251.7 ps against 238.4 ps at FF). With 22 no input was
# among sign-off's worst.
ENGINE_PORT_HOLD_MARGIN := 22
# Hold cells are taken out on the extracted wires where this much slack
# beyond the margin stays without them, in ps
ENGINE_HOLD_REMOVAL_GUARD := 5
# The kit's delay cells, which the tile's bar on fractional drives keeps
# out, serve the engine's hold repair at the ports
ENGINE_HOLD_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
# The tiles' trunk is repeated every 100 um on M6 and M7 under a rule of
# double spacing, and its branch ends on buffers that each drive
# four tile clock pins. Stages of about 170 um give the least delay per um
# by the flow's parasitics, but sign-off's read them up to 22 ps slower at
# FF, which hold into the tiles could not bear. The top's tree waits for the
# tiles behind a chain of buffers. The layers' tables of widths have no
# double width, and the router wrote wires of such a rule at the least width
# without the rule's spacing, so the rule keeps the width.
ENGINE_CLOCK_TRUNK_STEP := 100
ENGINE_CLOCK_TRUNK_BUFFER := BUFx12f_ASAP7_75t_L
ENGINE_CLOCK_BRANCH_GROUP := 4
ENGINE_CLOCK_TRUNK_LAYERS := M6-M7
ENGINE_CLOCK_TRUNK_WIDTH := M6:M7 *1
ENGINE_CLOCK_TRUNK_SPACING := M6:M7 *2
ENGINE_CLOCK_CHAIN_BUFFER := BUFx4_ASAP7_75t_L
# Routing
ENGINE_ROUTE_ADJUSTMENT := 0.20
# Rounds of repair and incremental routing at most on the global routes.
# The rounds stop once setup and hold are met. Each reroute of the repaired
# nets can move detours through the crowded input-buffer channels, so the
# slack does not fall steadily: after the output-register fix the rounds
# read -68.3, -123.0, -35.6, -114.0 and +1.0 ps.
ENGINE_ROUTE_REPAIR_ROUNDS := 8
ENGINE_UPPER_LAYERS := M6-M7
ENGINE_UPPER_ROUTE_ADJUSTMENT := 0.05

# The top's tree is built of the kit's fast buffers, in clusters of at most
# 30 sinks within 40 um. The builder's own clusters took two more levels
# from the west pin to the east strip.
ENGINE_CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
ENGINE_CLOCK_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
ENGINE_CLOCK_CLUSTER_SIZE := 30
ENGINE_CLOCK_CLUSTER_DIAMETER := 40

# Clock gates of the top, stronger than the RTL's, and LVT, whose enable
# setup at SS is 44 ps against RVT's 60, for the port registers' gates that
# mc_in_valid enables
ENGINE_CLOCK_GATE := ICGx4_ASAP7_75t_L
# SRAMs are clocked this much ahead of the registers that feed them, in ns
ENGINE_SRAM_CLOCK_LEAD := 0.100
SRAM_TREE_LIBS := $(SRAM_MASTERS:%=$(ENGINE)/sram_views/%.lib)
ENGINE_REPAIR_ENV = CORNERS="slow fast" CLOCK_MAX_SKEW=$(ENGINE_CLOCK_MAX_SKEW) HOLD_MARGIN=$(ENGINE_HOLD_MARGIN) \
    PORT_HOLD_MARGIN=$(ENGINE_PORT_HOLD_MARGIN) \
    HOLD_REMOVAL_GUARD=$(ENGINE_HOLD_REMOVAL_GUARD) \
    CLOCK_GATE_CELL=$(ENGINE_CLOCK_GATE) CLOCK_TRUNK_STEP=$(ENGINE_CLOCK_TRUNK_STEP) \
    CLOCK_CHAIN_BUFFER=$(ENGINE_CLOCK_CHAIN_BUFFER) SRAM_LIBS="$(SRAM_TREE_LIBS)" LAYOUT_HOLD_CELLS="$(ENGINE_HOLD_CELLS)" \
    CLOCK_TRUNK_BUFFER=$(ENGINE_CLOCK_TRUNK_BUFFER) CLOCK_BRANCH_GROUP=$(ENGINE_CLOCK_BRANCH_GROUP) \
    CLOCK_TRUNK_LAYERS=$(ENGINE_CLOCK_TRUNK_LAYERS) CLOCK_TRUNK_WIDTH="$(ENGINE_CLOCK_TRUNK_WIDTH)" \
    CLOCK_TRUNK_SPACING="$(ENGINE_CLOCK_TRUNK_SPACING)" CLOCK_BUFFERS="$(ENGINE_CLOCK_BUFFERS)" \
    CLOCK_ROOT_BUFFER=$(ENGINE_CLOCK_ROOT_BUFFER) CLOCK_CLUSTER_SIZE=$(ENGINE_CLOCK_CLUSTER_SIZE) \
    CLOCK_CLUSTER_DIAMETER=$(ENGINE_CLOCK_CLUSTER_DIAMETER)

# Every engine run takes 4 threads. The setting is private, so that the
# tile's stages, which are prerequisites here, keep their own count and stamp.
$(ENGINE)/%: private THREADS := 4

ENGINE_SETTINGS = $(FLOW_SETTINGS) $(ENGINE_WIDTH) $(SRAM_MASTERS) $(ENGINE_SYNTH_DONT_USE) $(ENGINE_ROUTING_LAYERS) \
    $(ENGINE_CLOCK_ROUTING_LAYERS) $(ENGINE_PLACE_DENSITY) $(ENGINE_CLOCK_MAX_SKEW) $(ENGINE_HOLD_MARGIN) $(ENGINE_PORT_HOLD_MARGIN) $(ENGINE_HOLD_REMOVAL_GUARD) \
    $(ENGINE_SRAM_CLOCK_LEAD) $(ENGINE_HOLD_CELLS) $(ENGINE_CLOCK_GATE) $(ENGINE_CLOCK_TRUNK_STEP) \
    $(ENGINE_CLOCK_CHAIN_BUFFER) $(ENGINE_CLOCK_TRUNK_BUFFER) $(ENGINE_CLOCK_BRANCH_GROUP) $(ENGINE_CLOCK_TRUNK_LAYERS) \
    $(ENGINE_CLOCK_TRUNK_WIDTH) $(ENGINE_CLOCK_TRUNK_SPACING) $(ENGINE_CLOCK_WIRE_LAYER) $(ENGINE_CLOCK_BUFFERS) $(ENGINE_CLOCK_ROOT_BUFFER) \
    $(ENGINE_CLOCK_CLUSTER_SIZE) $(ENGINE_CLOCK_CLUSTER_DIAMETER) \
    $(ENGINE_ROUTE_ADJUSTMENT) $(ENGINE_ROUTE_REPAIR_ROUNDS) $(ENGINE_ECO_SETUP_ROUNDS) $(ENGINE_ECO_SETUP_MARGIN) $(ENGINE_ECO_HOLD_MARGIN) $(ENGINE_UPPER_LAYERS) $(ENGINE_UPPER_ROUTE_ADJUSTMENT) \
    $(SPARE_SETTINGS) $(ENGINE_SPARE_PITCH) $(ENGINE_SPARE_FLOPS) $(ENGINE_SPARE_FOCUS)

define engine_stamp
	@mkdir -p $(@D)/logs
	@{ sha256sum $(filter-out FORCE,$^); echo '$(ENGINE_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

ENGINE_ENV = DESIGN=abe_engine SDC=$(ENGINE_FUNC_SDC) STAGE_DIR=$(ENGINE) ENGINE_WIDTH=$(ENGINE_WIDTH) \
    SRAM_LEFS="$(SRAM_LEFS)" SRAM_LIBS="$(SRAM_LIBS)" TILE_LEF=$(TILE_LEF) \
    TILE_SLOW_LIB=$(TILE_SLOW_LIB) TILE_FAST_LIB=$(TILE_FAST_LIB) \
    ROUTING_LAYERS=$(ENGINE_ROUTING_LAYERS) CLOCK_ROUTING_LAYERS=$(ENGINE_CLOCK_ROUTING_LAYERS) \
    CLOCK_WIRE_LAYER=$(ENGINE_CLOCK_WIRE_LAYER) \
    PLACE_DENSITY=$(ENGINE_PLACE_DENSITY)
ENGINE_SCRIPTS := flow/common.tcl flow/engine/setup.tcl $(TILE_LEF) $(TILE_SLOW_LIB)

# Synthesis, with the tile as a black box
$(ENGINE)/synth.sum: $(ENGINE_RTL) $(ENGINE_FUNC_SDC) tools/synth.tcl FORCE
	$(engine_stamp)

$(ENGINE)/synth/abe_engine.v: $(ENGINE)/synth.sum
	@echo "Synthesis of abe_engine"
	@SYNTH_TOP=abe_engine SYNTH_RTL="$(ENGINE_RTL)" SYNTH_BLACKBOXES=abe_tile SYNTH_SDC=$(ENGINE_FUNC_SDC) \
	SYNTH_RESETS="rst_n apb_rst_n" SYNTH_LIBS="$(SLOW_LIBS) $(SRAM_LIBS)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" SYNTH_DONT_USE="$(ENGINE_SYNTH_DONT_USE)" \
	SYNTH_NETLIST=$@ SYNTH_STAGES=$(ENGINE)/synth/stages SYNTH_REPORTS=$(ENGINE)/synth/reports \
	$(call synthesize,$(ENGINE)/logs/synth.log)

# $(call engine_stage,NAME,INPUT,SCRIPT,EXTRA_PREREQUISITES,TITLE[,ENVIRONMENT])
define engine_stage
$(ENGINE)/$(1).sum: $(2) $(3) $(ENGINE_SCRIPTS) $(4) FORCE
	$$(engine_stamp)

$(ENGINE)/$(1).odb: $(ENGINE)/$(1).sum
	@echo "$(5) of abe_engine"
	@$$(ENGINE_ENV) $(6) INPUT_DB=$(2) NETLIST=$(2) $$(call layout,$(3),$(ENGINE)/logs/$(1).log)
endef

$(eval $(call engine_stage,floorplan,$(ENGINE)/synth/abe_engine.v,flow/engine/floorplan.tcl,flow/engine/outline.tcl $(ENGINE_FUNC_SDC),Floorplan))
$(eval $(call engine_stage,scan,$(ENGINE)/floorplan.odb,flow/engine/scan_swap.tcl,,Scan flip-flops))
$(eval $(call engine_stage,macros,$(ENGINE)/scan.odb,flow/engine/macros.tcl,flow/engine/outline.tcl,SRAM placement))
$(eval $(call engine_stage,tiles,$(ENGINE)/macros.odb,flow/engine/tiles.tcl,flow/engine/outline.tcl,Tile placement))
$(eval $(call engine_stage,pins,$(ENGINE)/tiles.odb,flow/engine/pins.tcl,flow/engine/outline.tcl,Pin placement))
$(eval $(call engine_stage,grid,$(ENGINE)/pins.odb,flow/engine/power_grid.tcl,flow/engine/outline.tcl,Power grid))
$(eval $(call engine_stage,global,$(ENGINE)/grid.odb,flow/engine/global_place.tcl,$(ENGINE_FUNC_SDC),Global placement))
# Spare cells: groups about every 50 um over the logic, and more beside the
# logic that a late change most likely touches, those of the APB slave with
# flip-flops of its own clock. The APB slave and the sink, which hold the
# crossings, also get plain flip-flops for a synchronizer.
ENGINE_SPARE_PITCH := 40
ENGINE_SPARE_FLOPS := 2
ENGINE_SPARE_FOCUS := apb {^apb\.} apb_clk 2 2 \
    credit {^staging\.(credit|read_pointer|read_enable_q|read_pair_q|queue_reserved)} clk 1 0 \
    staging {^staging\.(occupancy|stall|throttle|write_pointer|shadow|presented|collect_valid)} clk 2 0 \
    sink {^sink\.(operation|acknowledge|pending_valid|armed|slot|stage_valid|merge_valid|request_sync)} clk 2 2 \
    buffer {^input_buffer\.(front_|held_count|stored_count|ready_q|port_valid|link_|next_first|written_q|row_(count|front|write))} clk 4 0 \
    reads {^input_buffer\.read_(valid|enable_q|first|last|sink|yield_q|bank_q)} clk 2 0 \
    broadcast {^broadcast\.bc_(valid|last)} clk 1 0
ENGINE_SPARE_ENV = SPARE_PITCH=$(ENGINE_SPARE_PITCH) SPARE_FLOPS=$(ENGINE_SPARE_FLOPS) SPARE_FOCUS='$(ENGINE_SPARE_FOCUS)' SPARE_CLOCK=clk $(SPARE_ENV)

$(eval $(call engine_stage,spares,$(ENGINE)/global.odb,flow/spares.tcl,,Spare cells,$(ENGINE_SPARE_ENV)))
$(eval $(call engine_stage,stitched,$(ENGINE)/spares.odb,flow/engine/scan_stitch.tcl,,Scan chains))
$(eval $(call engine_stage,placed,$(ENGINE)/stitched.odb,flow/engine/detail_place.tcl,$(ENGINE_FUNC_SDC),Detailed placement))

# SRAM views for the tree builder, with the lead as the clock pin's
# insertion delay, copied from the kit's at run time
$(ENGINE)/sram_views/%.lib: $(KIT_LIB)/%.lib flow/engine/sram_tree_view.py flow/engine.mk
	@mkdir -p $(@D)
	@python3 flow/engine/sram_tree_view.py --delay-ns $(ENGINE_SRAM_CLOCK_LEAD) --output $@ $<

ENGINE_TREE_INPUTS := $(ENGINE_FUNC_SDC) $(TILE_FAST_LIB) $(SRAM_TREE_LIBS)

$(eval $(call engine_stage,clock,$(ENGINE)/placed.odb,flow/engine/clock_tree.tcl,$(ENGINE_TREE_INPUTS),Clock tree,$(ENGINE_REPAIR_ENV)))
$(eval $(call engine_stage,routes,$(ENGINE)/clock.odb,flow/engine/global_route.tcl,$(ENGINE_TREE_INPUTS),Global routing,$(ENGINE_REPAIR_ENV) ROUTE_SLACK_FLOOR=$(ROUTE_SLACK_FLOOR) \
    ROUTE_ADJUSTMENT=$(ENGINE_ROUTE_ADJUSTMENT) UPPER_LAYERS=$(ENGINE_UPPER_LAYERS) UPPER_ROUTE_ADJUSTMENT=$(ENGINE_UPPER_ROUTE_ADJUSTMENT) \
    ROUTE_REPAIR_ROUNDS=$(ENGINE_ROUTE_REPAIR_ROUNDS)))
$(eval $(call engine_stage,routed,$(ENGINE)/routes.odb,flow/engine/detail_route.tcl,$(ENGINE_TREE_INPUTS),Detailed routing,$(ENGINE_REPAIR_ENV)))

# Rounds at most of repair on the extracted wires, each with the changes
# routed again, and the setup slack in ps they aim at, since sign-off's
# extraction parts from the flow's by up to 10 ps
ENGINE_ECO_SETUP_ROUNDS := 5
ENGINE_ECO_SETUP_MARGIN := 10
# Hold margin on the extracted wires, in ps. With 10, sign-off read +8.0 ps
# at FF on staging.collect_data[80] where the flow read +10.2.
ENGINE_ECO_HOLD_MARGIN := 13
$(eval $(call engine_stage,eco,$(ENGINE)/routed.odb,flow/engine/eco.tcl,$(ENGINE_TREE_INPUTS),Clock balance and hold ECO,$(ENGINE_REPAIR_ENV) \
    ECO_SETUP_ROUNDS=$(ENGINE_ECO_SETUP_ROUNDS) ECO_SETUP_MARGIN=$(ENGINE_ECO_SETUP_MARGIN) HOLD_MARGIN=$(ENGINE_ECO_HOLD_MARGIN)))

# The routed layout of the release, from which a metal-only change starts
$(ENGINE)/final/abe_engine.def $(ENGINE)/final/abe_engine.odb $(ENGINE)/final/abe_engine.v: $(ENGINE)/eco.odb ;

# Timing of the routed engine at SS and FF
$(ENGINE)/final_timing.sum: $(ENGINE)/final/abe_engine.odb $(ENGINE_FUNC_SDC) $(ENGINE_SCRIPTS) $(ENGINE_TREE_INPUTS) \
    flow/engine/final_timing.tcl FORCE
	$(engine_stamp)

$(ENGINE)/final/reports/summary.rpt: $(ENGINE)/final_timing.sum
	@echo "Timing of the routed abe_engine at SS and FF"
	@$(ENGINE_ENV) CORNERS="slow fast" INPUT_DB=$(ENGINE)/final/abe_engine.odb REPORT_DIR=$(ENGINE)/final/reports \
	$(call layout,flow/engine/final_timing.tcl,$(ENGINE)/logs/final_timing.log)
	@cat $@

# GDS, merged with the kit's cells and the tile's GDS. The kit has no
# layout of the SRAMs, so they stay empty cells, which sign-off takes as
# black boxes. The LEF paths are absolute, since the reader takes them from
# the DEF's folder.
ENGINE_GDS := $(ENGINE)/final/abe_engine.gds

$(ENGINE)/gds.sum: $(ENGINE)/final/abe_engine.def $(TILE)/final/abe_tile.gds $(TILE_LEF) flow/stream_gds.py FORCE
	$(engine_stamp)

$(ENGINE_GDS): $(ENGINE)/gds.sum
	@echo "GDS of abe_engine"
	@$(PYTHON_EXE) flow/stream_gds.py --tech $(LAYER_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) \
	$(abspath $(TILE_LEF)) --cells $(CELL_GDS) --blocks $(TILE)/final/abe_tile.gds --black-boxes $(SRAM_MASTERS) \
	--top abe_engine \
	--output $@ $(ENGINE)/final/abe_engine.def > $(ENGINE)/logs/gds.log 2>&1 || { tail -n 20 $(ENGINE)/logs/gds.log; exit 1; }

# Picture of the routed engine
$(ENGINE)/abe_engine.png: $(ENGINE)/final/abe_engine.def flow/engine/picture.tcl
	@echo "Picture of the routed abe_engine"
	@QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	SRAM_LEFS="$(SRAM_LEFS)" TILE_LEF=$(TILE_LEF) DEF=$< IMAGE=$(abspath $@) \
	openroad -no_init -no_splash -threads 4 -exit flow/engine/picture.tcl > $(ENGINE)/logs/final_picture.log 2>&1 \
	|| { tail -n 20 $(ENGINE)/logs/final_picture.log; exit 1; }

# Floorplan picture of the routed engine, without the wires
$(ENGINE)/abe_engine_floorplan.png: $(ENGINE)/final/abe_engine.def flow/engine/picture.tcl
	@echo "Floorplan picture of the routed abe_engine"
	@QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	SRAM_LEFS="$(SRAM_LEFS)" TILE_LEF=$(TILE_LEF) DEF=$< IMAGE=$(abspath $@) HIDE_ROUTING=1 \
	openroad -no_init -no_splash -threads 4 -exit flow/engine/picture.tcl > $(ENGINE)/logs/floorplan_picture.log 2>&1 \
	|| { tail -n 20 $(ENGINE)/logs/floorplan_picture.log; exit 1; }

# Hand-off views
ENGINE_VIEWS_SDC := constraints/abe_engine.views.sdc

$(ENGINE)/abstract.sum: $(ENGINE)/final/abe_engine.odb $(ENGINE_SCRIPTS) flow/abstract.tcl FORCE
	$(engine_stamp)

$(ENGINE)/abe_engine.lef: $(ENGINE)/abstract.sum
	@echo "Abstract of abe_engine"
	@$(ENGINE_ENV) INPUT_DB=$(ENGINE)/final/abe_engine.odb LEF=$@ $(call layout,flow/abstract.tcl,$(ENGINE)/logs/abstract.log)

$(ENGINE)/views_%.sum: $(ENGINE)/final/abe_engine.odb $(ENGINE_VIEWS_SDC) $(ENGINE_FUNC_SDC) $(ENGINE_SCRIPTS) $(TILE_FAST_LIB) \
    flow/engine/views.tcl FORCE
	$(engine_stamp)

.PRECIOUS: $(ENGINE)/views_%.sum

$(ENGINE)/abe_engine_%.lib $(ENGINE)/abe_engine_%.spef: $(ENGINE)/views_%.sum
	@echo "Timing view of abe_engine, $* corner"
	@$(ENGINE_ENV) SDC=$(ENGINE_VIEWS_SDC) CORNERS=$* INPUT_DB=$(ENGINE)/final/abe_engine.odb \
	LIBERTY=$(ENGINE)/abe_engine_$*.lib SPEF=$(ENGINE)/abe_engine_$*.spef \
	$(call layout,flow/engine/views.tcl,$(ENGINE)/logs/views_$*.log)

$(ENGINE)/abe_engine.v: $(ENGINE)/final/abe_engine.v
	@cp $< $@

ENGINE_HANDOFF := $(addprefix $(ENGINE)/,abe_engine.lef abe_engine_slow.lib abe_engine_fast.lib abe_engine_slow.spef \
    abe_engine_fast.spef abe_engine.v abe_engine.png final/abe_engine.gds)

# Whole sign-off of the routed engine, which takes a long time
.PHONY: engine-signoff
# The configuration also reads the tile's views at every corner, typical too
engine-signoff: $(ENGINE)/synth/abe_engine.v $(ENGINE)/final/abe_engine.def $(ENGINE_GDS) $(ENGINE_HANDOFF) $(TILE_HANDOFF)
	signoff run signoff/abe_engine.toml $(SIGNOFF_RECORD)

$(ENGINE)/grid.def: $(ENGINE)/grid.odb ;
$(ENGINE)/placed.def $(ENGINE)/placed.v: $(ENGINE)/placed.odb ;

# Timing at SS and the wire count at global routing
$(ENGINE)/timing.sum: $(ENGINE)/placed.odb $(ENGINE_FUNC_SDC) $(ENGINE_SCRIPTS) flow/engine/timing.tcl \
    flow/engine/outline.tcl $(ENGINE_LIMITS) FORCE
	$(engine_stamp)

$(ENGINE)/reports/summary.rpt: $(ENGINE)/timing.sum
	@echo "Timing of abe_engine at SS"
	@$(ENGINE_ENV) INPUT_DB=$(ENGINE)/placed.odb REPORT_DIR=$(ENGINE)/reports LIMITS=$(ENGINE_LIMITS) \
	$(call layout,flow/engine/timing.tcl,$(ENGINE)/logs/timing.log)
	@cat $@

# Picture of the placed engine, drawn by OpenROAD from the DEF
$(ENGINE)/placed.png: $(ENGINE)/placed.def flow/engine/picture.tcl
	@echo "Picture of abe_engine"
	@QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	SRAM_LEFS="$(SRAM_LEFS)" TILE_LEF=$(TILE_LEF) DEF=$< IMAGE=$(abspath $@) \
	openroad -no_init -no_splash -threads 4 -exit flow/engine/picture.tcl > $(ENGINE)/logs/picture.log 2>&1 \
	|| { tail -n 20 $(ENGINE)/logs/picture.log; exit 1; }

# Floorplan and scan targets on the placed engine
ENGINE_CHECK_DEF ?= $(ENGINE)/placed.def
ENGINE_CHECK_TILE_SUMMARY ?= $(TILE)/reports/summary.rpt
ENGINE_CHECK_LOG ?= $(ENGINE)/logs/floorplan_check.log

.PHONY: engine-check
engine-check: $(ENGINE_CHECK_DEF) $(ENGINE)/reports/summary.rpt $(TILE)/reports/summary.rpt $(TILE_LEF)
	@mkdir -p $(dir $(ENGINE_CHECK_LOG))
	@$(ENGINE_ENV) DEF=$(ENGINE_CHECK_DEF) ENGINE_SUMMARY=$(ENGINE)/reports/summary.rpt \
	TILE_SUMMARY=$(ENGINE_CHECK_TILE_SUMMARY) TILE_ROUTING_LAYERS=$(ROUTING_LAYERS) \
	$(call layout,scripts/check_floorplan.tcl,$(ENGINE_CHECK_LOG))
	@tail -n 1 $(ENGINE_CHECK_LOG)

# Bad inputs that the floorplan check must fail: a macro in R180, a missing
# tile report and a tile report without its utilization
.PHONY: engine-check-cases
engine-check-cases: CASES := $(ENGINE)/cases
engine-check-cases: $(ENGINE)/placed.def $(TILE)/reports/summary.rpt
	@mkdir -p $(CASES)
	sed -f tests/cases/floorplan_r180.sed $(ENGINE)/placed.def > $(CASES)/floorplan_r180.def
	grep -v '^utilization_pct' $(TILE)/reports/summary.rpt > $(CASES)/floorplan_no_utilization.rpt
	$(call expect_failure,floorplan_r180,is in R180,\
	$(CASE_MAKE) engine-check ENGINE_CHECK_DEF=$(CASES)/floorplan_r180.def ENGINE_CHECK_LOG=$(CASES)/floorplan_r180/check.log)
	$(call expect_failure,floorplan_missing_report,is missing,\
	$(CASE_MAKE) engine-check ENGINE_CHECK_TILE_SUMMARY=$(CASES)/no_such_summary.rpt \
	ENGINE_CHECK_LOG=$(CASES)/floorplan_missing_report/check.log)
	$(call expect_failure,floorplan_no_utilization,has no utilization_pct,\
	$(CASE_MAKE) engine-check ENGINE_CHECK_TILE_SUMMARY=$(CASES)/floorplan_no_utilization.rpt \
	ENGINE_CHECK_LOG=$(CASES)/floorplan_no_utilization/check.log)

# Constraints and taps by the sign-off command, before routing
.PHONY: engine-early
engine-early: $(ENGINE)/placed.def
	signoff run signoff/abe_engine.toml --early $(ENGINE)/placed.def

.PHONY: engine-synth engine-floorplan engine-place engine-timing engine-picture engine-clock engine-routes engine-route \
    engine-final-timing engine-views engine-eco engine-floorplan-picture
engine-floorplan-picture: $(ENGINE)/abe_engine_floorplan.png
engine-synth: $(ENGINE)/synth/abe_engine.v
engine-floorplan: $(ENGINE)/grid.odb
engine-place: $(ENGINE)/placed.odb
engine-timing: $(ENGINE)/reports/summary.rpt
engine-picture: $(ENGINE)/placed.png
engine-clock: $(ENGINE)/clock.odb
engine-routes: $(ENGINE)/routes.odb
engine-route: $(ENGINE)/routed.odb
engine-final-timing: $(ENGINE)/final/reports/summary.rpt
engine-views: $(ENGINE_HANDOFF)
engine-eco: $(ENGINE)/eco.odb
