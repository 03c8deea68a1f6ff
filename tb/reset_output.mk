# Output ports across resets: the engine's credit link and the tile's
# results, on the RTL and on the final netlists. Included after
# tools/tools.mk, scripts/checks.mk and tb/bench.mk.

RESET_OUTPUT := build/reset_output
RESET_OUTPUT_SEEDS := 1 2
RESET_OUTPUT_ARGS = +seed=$(1) +period_ns=1.000

# Folder of the RTL under test
RESET_OUTPUT_RTL ?= rtl

RESET_OUTPUT_ENGINE_BENCH := tb/abe_tb_pkg.sv tb/abe_ref_pkg.sv tb/abe_port_monitor.sv tb/abe_engine_reset_output_tb.sv
RESET_OUTPUT_TILE_BENCH := tb/abe_tb_pkg.sv tb/abe_ref_pkg.sv tb/abe_tile_reset_output_tb.sv

# The engine bench's file list without its own benches, and the tile's
# design files, whose package is copied for each lane count
RESET_OUTPUT_ENGINE_RTL = $(patsubst rtl/%,$(RESET_OUTPUT_RTL)/%,$(filter-out tb/abe_%,$(shell cat tb/engine_tb.f)))
RESET_OUTPUT_TILE_RTL = $(patsubst rtl/%,$(RESET_OUTPUT_RTL)/%,$(filter-out rtl/abe_pkg.sv,\
    $(shell python3 -c 'import json; print(*json.load(open("designs/abe_tile.json"))["files"])'))) \
    tb/cells/ICGx1_ASAP7_75t_R.v

# $(call reset_output_package,LANES,FOLDER)
define reset_output_package
	@mkdir -p $(2)
	@sed 's/localparam int LANES = [12];/localparam int LANES = $(1);/' $(RESET_OUTPUT_RTL)/abe_pkg.sv > $(2)/abe_pkg.sv
	@grep -q 'localparam int LANES = $(1);' $(2)/abe_pkg.sv || { echo "reset-output: no package with LANES = $(1)"; exit 1; }
endef

# $(call reset_output_run,NAME,TOP,FILES), every seed, each ending in a pass
define reset_output_run
	@mkdir -p $(RESET_OUTPUT)
	@for file in $(3); do test -f $$file || { echo "reset-output: $$file is missing"; exit 1; }; done
	@for seed in $(RESET_OUTPUT_SEEDS); do \
	    log=$(RESET_OUTPUT)/$(1)_seed$$seed.log; \
	    $(call simulate,$(2),1,$(3)) $(call RESET_OUTPUT_ARGS,$$seed) > $$log 2>&1 || \
	        { tail -n 20 $$log; echo "reset-output: $(1), seed $$seed failed, see $$log"; exit 1; }; \
	    tail -n 1 $$log | grep -qx 'BENCH PASS' || { tail -n 20 $$log; echo "reset-output: $(1), seed $$seed has no pass"; exit 1; }; \
	    echo "reset-output $(1) seed $$seed: pass"; \
	    grep -E '^(engine|tile) reset-output: ' $$log | tail -n +2; \
	done
endef

.PHONY: reset-output reset-output-engine reset-output-tile-lanes1 reset-output-tile-lanes2 \
    reset-output-netlist reset-output-cases

reset-output: reset-output-engine reset-output-tile-lanes2 reset-output-tile-lanes1

reset-output-engine:
	$(call reset_output_run,engine,abe_engine_reset_output_tb,$(RESET_OUTPUT_ENGINE_RTL) $(RESET_OUTPUT_ENGINE_BENCH))

reset-output-tile-lanes1 reset-output-tile-lanes2: reset-output-tile-lanes%:
	$(call reset_output_package,$*,$(RESET_OUTPUT)/lanes$*)
	$(call reset_output_run,tile_lanes$*,abe_tile_reset_output_tb,\
	$(RESET_OUTPUT)/lanes$*/abe_pkg.sv $(RESET_OUTPUT_TILE_RTL) $(RESET_OUTPUT_TILE_BENCH))

# Netlists as built, so the tile at the package's lane count
reset-output-netlist: $(CHECK_CELLS)
	@echo "reset-output: engine $(ENGINE_FINAL_NETLIST), tile $(TILE_FINAL_NETLIST)"
	$(call reset_output_run,engine_netlist,abe_engine_reset_output_tb,\
	rtl/abe_pkg.sv $(ENGINE_FINAL_NETLIST) $(TILE_FINAL_NETLIST) $(CHECK_MODELS) $(RESET_OUTPUT_ENGINE_BENCH))
	$(call reset_output_run,tile_netlist,abe_tile_reset_output_tb,\
	rtl/abe_pkg.sv $(TILE_FINAL_NETLIST) $(CHECK_MODELS) $(RESET_OUTPUT_TILE_BENCH))

# Each reset fix undone in a copy of its RTL, which the bench must fail
RESET_OUTPUT_CASES := $(RESET_OUTPUT)/cases
reset_output_engine_message := mc_out_data changed from [0-9a-f]+ to [0-9a-f]+
reset_output_tile_message := res_ds changed from [0-9a-f]+ to [0-9a-f]+ with res_valid low

reset-output-cases:
	@mkdir -p $(RESET_OUTPUT_CASES)
	sed -f tests/cases/reset_output_engine.sed $(RESET_OUTPUT_RTL)/abe_staging.sv > $(RESET_OUTPUT_CASES)/abe_staging.sv
	@! cmp -s $(RESET_OUTPUT_RTL)/abe_staging.sv $(RESET_OUTPUT_CASES)/abe_staging.sv && \
	    ! grep -q '!output_rst_n' $(RESET_OUTPUT_CASES)/abe_staging.sv || \
	    { echo "reset_output_engine: the sed script no longer undoes the fix"; exit 1; }
	sed -f tests/cases/reset_output_tile.sed $(RESET_OUTPUT_RTL)/abe_tile.sv > $(RESET_OUTPUT_CASES)/abe_tile.sv
	@! cmp -s $(RESET_OUTPUT_RTL)/abe_tile.sv $(RESET_OUTPUT_CASES)/abe_tile.sv && \
	    ! grep -q 'enable(output_advance' $(RESET_OUTPUT_CASES)/abe_tile.sv || \
	    { echo "reset_output_tile: the sed script no longer undoes the fix"; exit 1; }
	$(call reset_output_package,2,$(RESET_OUTPUT_CASES)/lanes2)
	$(call reset_output_package,1,$(RESET_OUTPUT_CASES)/lanes1)
	$(call expect_failure,reset_output_engine,$(reset_output_engine_message),\
	$(call simulate,abe_engine_reset_output_tb,1,\
	$(patsubst $(RESET_OUTPUT_RTL)/abe_staging.sv,$(RESET_OUTPUT_CASES)/abe_staging.sv,$(RESET_OUTPUT_ENGINE_RTL)) \
	$(RESET_OUTPUT_ENGINE_BENCH)) $(call RESET_OUTPUT_ARGS,1))
	$(call expect_failure,reset_output_tile_lanes2,$(reset_output_tile_message),\
	$(call simulate,abe_tile_reset_output_tb,1,$(RESET_OUTPUT_CASES)/lanes2/abe_pkg.sv \
	$(patsubst $(RESET_OUTPUT_RTL)/abe_tile.sv,$(RESET_OUTPUT_CASES)/abe_tile.sv,$(RESET_OUTPUT_TILE_RTL)) \
	$(RESET_OUTPUT_TILE_BENCH)) $(call RESET_OUTPUT_ARGS,1))
	$(call expect_failure,reset_output_tile_lanes1,$(reset_output_tile_message),\
	$(call simulate,abe_tile_reset_output_tb,1,$(RESET_OUTPUT_CASES)/lanes1/abe_pkg.sv \
	$(patsubst $(RESET_OUTPUT_RTL)/abe_tile.sv,$(RESET_OUTPUT_CASES)/abe_tile.sv,$(RESET_OUTPUT_TILE_RTL)) \
	$(RESET_OUTPUT_TILE_BENCH)) $(call RESET_OUTPUT_ARGS,1))
