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
CHECK_MODELS := $(CHECK_CELLS) tb/cells/ICGx1_ASAP7_75t_R.v tb/cells/ICGx4_ASAP7_75t_R.v sram/fakeram7_64x256.sv sram/fakeram_256x128.sv \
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
