# Own checks of the targets that the sign-off command does not measure
#
# Include tools/tools.mk first. Every check runs from the final netlists and
# parasitics of both levels, and fails when one of them is missing.

CHECKS := build/checks
CHECK_TIMEOUT := 3600

# Inputs
TILE_FINAL_NETLIST ?= build/tile/final/abe_tile.v
ENGINE_FINAL_NETLIST ?= build/engine/final/abe_engine.v
TILE_SPEF_SS ?= build/tile/abe_tile_slow.spef
TILE_SPEF_TT ?= $(TILE_SPEF_SS)
TILE_SPEF_FF ?= build/tile/abe_tile_fast.spef
ENGINE_SPEF_SS ?= build/engine/abe_engine_slow.spef
ENGINE_SPEF_TT ?= $(ENGINE_SPEF_SS)
ENGINE_SPEF_FF ?= build/engine/abe_engine_fast.spef
ENGINE_CHECK_SDC ?= constraints/abe_engine.func.sdc
FLAT_TIMING_SDC ?= $(ENGINE_CHECK_SDC)
CLOCK_SKEW_SDC ?= $(ENGINE_CHECK_SDC)

# Kit libraries of one corner, every threshold voltage, and the macros'
# typical view
CHECK_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_SRAM_LIBS := $(foreach macro,fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64,$(CHECK_KIT_LIB)/$(macro).lib)
check_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(CHECK_KIT_LIB)/asap7sc7p5t_,\
    AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
    SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib)) $(CHECK_SRAM_LIBS)
CHECK_CORNERS := SS TT FF

# Simulation models: the kit's cells from their Liberty, the project's clock
# gate and macro models
CHECK_CELLS := $(CHECKS)/cells.v
CHECK_MODELS := $(CHECK_CELLS) tb/cells/ICGx1_ASAP7_75t_R.v tb/cells/ICGx4_ASAP7_75t_R.v tb/cells/ICGx4_ASAP7_75t_L.v \
    tb/cells/ICGx8DC_ASAP7_75t_L.v \
    sram/fakeram7_64x256.sv sram/fakeram_256x128.sv \
    sram/fakeram_256x64.sv sram/fakeram7_128x64.sv
CHECK_RTL = $(shell python3 -c 'import json; print(*json.load(open("designs/abe_engine.json"))["files"])')

check_env = ENGINE_NETLIST=$(ENGINE_FINAL_NETLIST) TILE_NETLIST=$(TILE_FINAL_NETLIST)

.PHONY: checks flat-timing flat-timing-FF clock-skew slvt-share four-state four-state-rtl four-state-netlist \
    scan-shift scan-shift-tile scan-shift-engine $(CHECK_CORNERS:%=clock-skew-%)

checks: flat-timing clock-skew slvt-share four-state scan-shift

# Every timing run takes 4 threads
flat-timing flat-timing-FF $(CHECK_CORNERS:%=clock-skew-%) slvt-share: THREADS := 4

$(CHECK_CELLS): $(call check_libs,TT)
	@mkdir -p $(@D)
	$(if $(cell_models),,$(error tools/tools.mk gives no cell_models recipe))
	@$(call cell_models,$@,$(filter-out $(CHECK_SRAM_LIBS),$^))

# Flat timing across the tile boundary: hold at FF in a session of its own,
# then setup and hold at SS and the table of both corners
FLAT_TIMING_FF_RESULTS = $(CHECKS)/flat_timing_FF.dict

flat-timing: flat-timing-FF
	@mkdir -p $(CHECKS)
	@echo "Flat timing of abe_engine at SS"
	@$(check_env) CORNER=SS LIBERTY="$(call check_libs,SS)" ENGINE_SPEF=$(ENGINE_SPEF_SS) TILE_SPEF=$(TILE_SPEF_SS) \
	SDC=$(FLAT_TIMING_SDC) HOLD_FF_RESULTS=$(FLAT_TIMING_FF_RESULTS) \
	timeout $(CHECK_TIMEOUT) $(call layout,scripts/flat_timing.tcl,$(CHECKS)/flat_timing.log)
	@grep -E '^(setup|hold|flat timing)' $(CHECKS)/flat_timing.log
	@sed -n '/^====/,/^$$/p' $(CHECKS)/flat_timing.log

flat-timing-FF:
	@mkdir -p $(CHECKS)
	@echo "Flat hold timing of abe_engine at FF"
	@$(check_env) CORNER=FF LIBERTY="$(call check_libs,FF)" ENGINE_SPEF=$(ENGINE_SPEF_FF) TILE_SPEF=$(TILE_SPEF_FF) \
	SDC=$(FLAT_TIMING_SDC) HOLD_FF_RESULTS=$(FLAT_TIMING_FF_RESULTS) \
	timeout $(CHECK_TIMEOUT) $(call layout,scripts/flat_timing.tcl,$(CHECKS)/flat_timing_FF.log)
	@grep -E '^(hold|flat timing)' $(CHECKS)/flat_timing_FF.log

# Clock skew over the flat engine, one session a corner
clock-skew: $(CHECK_CORNERS:%=clock-skew-%)

$(CHECK_CORNERS:%=clock-skew-%): clock-skew-%:
	@mkdir -p $(CHECKS)
	@$(check_env) CORNER=$* LIBERTY="$(call check_libs,$*)" ENGINE_SPEF=$(ENGINE_SPEF_$*) TILE_SPEF=$(TILE_SPEF_$*) \
	SDC=$(CLOCK_SKEW_SDC) timeout $(CHECK_TIMEOUT) $(call layout,scripts/clock_skew.tcl,$(CHECKS)/clock_skew_$*.log)
	@grep '^clock skew' $(CHECKS)/clock_skew_$*.log

# SLVT share of the flat engine
slvt-share:
	@mkdir -p $(CHECKS)
	@$(check_env) LIBERTY="$(call check_libs,TT)" \
	timeout $(CHECK_TIMEOUT) $(call layout,scripts/slvt_share.tcl,$(CHECKS)/slvt_share.log)
	@grep '^SLVT share' $(CHECKS)/slvt_share.log

# Four-state run, no unknown control output after reset
four-state: four-state-rtl four-state-netlist

four-state-rtl:
	@mkdir -p $(CHECKS)
	@SIMULATE="$(call simulate,abe_four_state_tb,1,)" scripts/four_state.sh $(CHECKS)/four_state_rtl.log \
	$(CHECK_RTL) $(filter-out $(CHECK_CELLS),$(CHECK_MODELS))

four-state-netlist: $(CHECK_CELLS)
	@mkdir -p $(CHECKS)
	@SIMULATE="$(call simulate,abe_four_state_tb,1,)" scripts/four_state.sh $(CHECKS)/four_state_netlist.log \
	$(ENGINE_FINAL_NETLIST) $(TILE_FINAL_NETLIST) $(CHECK_MODELS)

# Scan shift through every chain of the final netlists
scan-shift: scan-shift-tile scan-shift-engine

scan-shift-tile: $(CHECK_CELLS)
	@mkdir -p $(CHECKS)
	@SIMULATE="$(call simulate,abe_tile_scan_tb,1,)" scripts/scan_shift.sh abe_tile 4 $(CHECKS)/scan_tile \
	$(TILE_FINAL_NETLIST) -- $(CHECK_MODELS)

scan-shift-engine: $(CHECK_CELLS)
	@mkdir -p $(CHECKS)
	@SIMULATE="$(call simulate,abe_engine_scan_tb,1,)" scripts/scan_shift.sh abe_engine 5 $(CHECKS)/scan_engine \
	$(ENGINE_FINAL_NETLIST) $(TILE_FINAL_NETLIST) -- $(CHECK_MODELS)

# Bad inputs from tests/cases, each of which its check must fail for the
# reason named
CASES := $(CHECKS)/cases
CASE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) CHECK_CELLS=$(CHECK_CELLS)

# $(call expect_failure,NAME,MESSAGE,COMMAND)
define expect_failure
	@mkdir -p $(CASES)
	@if $(3) > $(CASES)/$(1).log 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -q -E '$(2)' $(CASES)/$(1).log || { tail -n 20 $(CASES)/$(1).log; echo "$(1): failed for another reason"; exit 1; }
	@echo "$(1): failed as it must: $$(grep -m 1 -E '$(2)' $(CASES)/$(1).log)"
endef

.PHONY: check-cases flat-timing-cases clock-skew-case slvt-share-case four-state-case scan-shift-cases

check-cases: flat-timing-cases clock-skew-case slvt-share-case four-state-case scan-shift-cases

flat-timing-cases:
	$(call expect_failure,flat_timing_tight,worst +-[0-9],\
	$(CASE_MAKE) flat-timing CHECKS=$(CASES)/flat_timing_tight FLAT_TIMING_SDC=tests/cases/flat_timing_tight.sdc)
	$(call expect_failure,flat_timing_cut,no paths,\
	$(CASE_MAKE) flat-timing CHECKS=$(CASES)/flat_timing_cut FLAT_TIMING_SDC=tests/cases/flat_timing_cut.sdc)
	$(call expect_failure,flat_timing_hold,flat timing at FF: [0-9]+ groups with negative slack,\
	$(CASE_MAKE) flat-timing CHECKS=$(CASES)/flat_timing_hold FLAT_TIMING_SDC=tests/cases/flat_timing_hold.sdc)

clock-skew-case:
	$(call expect_failure,clock_skew_slow_tile,clock skew: .* is over,\
	$(CASE_MAKE) clock-skew-SS CHECKS=$(CASES)/clock_skew_slow_tile CLOCK_SKEW_SDC=tests/cases/clock_skew_slow_tile.sdc)

slvt-share-case:
	@mkdir -p $(CASES)
	sed -f tests/cases/slvt_tile.sed $(TILE_FINAL_NETLIST) > $(CASES)/slvt_tile.v
	$(call expect_failure,slvt_tile,SLVT share: .* is over,\
	$(CASE_MAKE) slvt-share CHECKS=$(CASES)/slvt_tile TILE_FINAL_NETLIST=$(CASES)/slvt_tile.v)

four-state-case:
	$(call expect_failure,four_state_reset_sync,unknown core output,\
	$(CASE_MAKE) four-state-rtl CHECKS=$(CASES)/four_state_reset_sync \
	CHECK_RTL="$(filter-out rtl/abe_reset_sync.sv,$(CHECK_RTL)) tests/cases/four_state_reset_sync.sv")

scan-shift-cases:
	@mkdir -p $(CASES)
	sed -f tests/cases/scan_chain_cut.sed $(TILE_FINAL_NETLIST) > $(CASES)/scan_chain_cut.v
	sed -f tests/cases/scan_enable_tied.sed $(TILE_FINAL_NETLIST) > $(CASES)/scan_enable_tied.v
	$(call expect_failure,scan_chain_cut,chain broken,\
	$(CASE_MAKE) scan-shift-tile CHECKS=$(CASES)/scan_chain_cut TILE_FINAL_NETLIST=$(CASES)/scan_chain_cut.v)
	$(call expect_failure,scan_enable_tied,SCAN SHIFT FAIL,\
	$(CASE_MAKE) scan-shift-tile CHECKS=$(CASES)/scan_enable_tied TILE_FINAL_NETLIST=$(CASES)/scan_enable_tied.v)

# Clock insertion by segment, the routed clock wires and the hold cells of
# the engine, one timing session a corner
CLOCK_ENGINE_DEF ?= build/engine/final/abe_engine.def
CLOCK_TILE_LEF ?= $(TILE_LEF)
CLOCK_LEFS = $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SRAM_LEFS) $(CLOCK_TILE_LEF)
CLOCK_SDC ?= $(ENGINE_CHECK_SDC)
CLOCK_SEGMENTS = $(CHECKS)/clock_segments.tcl
CLOCK_REPORT_CORNERS := SS FF

# Power of the clock networks and hold cells at TT, from the workload's
# activity of the sign-off run
TILE_FINAL_SPEF_TT ?= $(TILE_SPEF_TT)
TILE_CHECK_SDC ?= constraints/abe_tile.func.sdc
TILE_TYPICAL_LIB ?= $(TILE)/abe_tile_typical.lib
ENGINE_ACTIVITY ?= build/signoff/abe_engine/activity/activity.tcl
TILE_ACTIVITY ?= build/signoff/abe_tile/activity/activity.tcl

.PHONY: clock-report clock-routes clock-power $(CLOCK_REPORT_CORNERS:%=clock-report-%)

clock-report: $(CLOCK_REPORT_CORNERS:%=clock-report-%)

$(CLOCK_REPORT_CORNERS:%=clock-report-%) clock-power: THREADS := 4

clock-routes:
	@mkdir -p $(CHECKS)
	@python3 scripts/clock_routes.py --def $(CLOCK_ENGINE_DEF) --lef $(CLOCK_LEFS) --segments $(CLOCK_SEGMENTS) \
	> $(CHECKS)/clock_routes.log 2>&1 || { cat $(CHECKS)/clock_routes.log; exit 1; }
	@grep -v -E '^[a-z_]+[A-Za-z0-9_]* -?[0-9.]+$$' $(CHECKS)/clock_routes.log

$(CLOCK_REPORT_CORNERS:%=clock-report-%): clock-report-%: clock-routes
	@$(check_env) CORNER=$* LIBERTY="$(call check_libs,$*)" ENGINE_SPEF=$(ENGINE_SPEF_$*) TILE_SPEF=$(TILE_SPEF_$*) \
	SDC=$(CLOCK_SDC) CLOCK_SEGMENTS=$(CLOCK_SEGMENTS) \
	timeout $(CHECK_TIMEOUT) $(call layout,scripts/clock_tree_report.tcl,$(CHECKS)/clock_report_$*.log)
	@sed -n '/^Clock insertion/,/^$$/p' $(CHECKS)/clock_report_$*.log
	@grep -E '^(clock_$*_(top|tile)_mean|clock_$*_skew|stages_|hold_$*_)' $(CHECKS)/clock_report_$*.log

clock-power: clock-routes
	@$(check_env) LEVEL=engine LIBERTY="$(call check_libs,TT)" NETLIST=$(ENGINE_FINAL_NETLIST) TILE_LIB=$(TILE_TYPICAL_LIB) \
	SPEF=$(ENGINE_SPEF_TT) SDC=$(CLOCK_SDC) ACTIVITY=$(ENGINE_ACTIVITY) CLOCK_SEGMENTS=$(CLOCK_SEGMENTS) \
	timeout $(CHECK_TIMEOUT) $(call layout,scripts/clock_power.tcl,$(CHECKS)/clock_power_engine.log)
	@$(check_env) LEVEL=tile LIBERTY="$(call check_libs,TT)" NETLIST=$(TILE_FINAL_NETLIST) \
	SPEF=$(TILE_FINAL_SPEF_TT) SDC=$(TILE_CHECK_SDC) ACTIVITY=$(TILE_ACTIVITY) \
	timeout $(CHECK_TIMEOUT) $(call layout,scripts/clock_power.tcl,$(CHECKS)/clock_power_tile.log)
	@sed -n '/^Power at TT/,$$p' $(CHECKS)/clock_power_engine.log $(CHECKS)/clock_power_tile.log

.PHONY: clock-report-cases

clock-report-cases:
	@mkdir -p $(CASES)
	sed -f tests/cases/clock_routes_removed.sed $(CLOCK_ENGINE_DEF) > $(CASES)/clock_routes_removed.def
	sed -f tests/cases/clock_port_open.sed $(CLOCK_ENGINE_DEF) > $(CASES)/clock_port_open.def
	$(call expect_failure,clock_def_missing,clock routes: .*No such file,\
	$(CASE_MAKE) clock-report-SS CHECKS=$(CASES)/clock_def_missing CLOCK_ENGINE_DEF=$(CASES)/missing.def)
	$(call expect_failure,clock_routes_removed,clock routes: [a-z]+: [0-9]+ of [0-9]+ clock nets have no routes,\
	$(CASE_MAKE) clock-report-SS CHECKS=$(CASES)/clock_routes_removed CLOCK_ENGINE_DEF=$(CASES)/clock_routes_removed.def)
	$(call expect_failure,clock_port_open,clock routes: clock port clk drives nothing,\
	$(CASE_MAKE) clock-report-SS CHECKS=$(CASES)/clock_port_open CLOCK_ENGINE_DEF=$(CASES)/clock_port_open.def)
	$(call expect_failure,clock_activity_missing,ACTIVITY is missing,\
	$(CASE_MAKE) clock-power CHECKS=$(CASES)/clock_activity_missing ENGINE_ACTIVITY=$(CASES)/missing.tcl)
