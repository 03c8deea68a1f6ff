# Hand-off views of both levels and their load check
#
# Include flow/flow.mk, flow/engine.mk and scripts/checks.mk first.

# Modes that sign-off times, and the SDC files of each, from its configuration
signoff_modes = $(shell python3 -c 'import sys, tomllib; \
    print(*(mode["name"] for mode in tomllib.load(open(sys.argv[1], "rb")).get("mode", [])))' signoff/$(1).toml)
signoff_mode_sdcs = $(shell python3 -c 'import sys, tomllib; \
    print(*next(mode["sdc"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"] if mode["name"] == sys.argv[2]))' \
    signoff/$(1).toml $(2))

TILE_MODES := $(call signoff_modes,abe_tile)
ENGINE_MODES := $(call signoff_modes,abe_engine)
$(if $(TILE_MODES),,$(error signoff/abe_tile.toml names no mode))
$(if $(ENGINE_MODES),,$(error signoff/abe_engine.toml names no mode))

# Constraints of each mode, written from the routed layout
# $(call mode_sdc,FOLDER,DESIGN,MODE,LAYOUT,STAMP,ENVIRONMENT,PREREQUISITES)
define mode_sdc
$(1)/sdc_$(3).sum: $(4) $(1)/$(2)_slow.spef $(call signoff_mode_sdcs,$(2),$(3)) flow/common.tcl flow/mode_sdc.tcl $(7) FORCE
	$$($(5))

$(1)/$(2)_$(3).sdc: $(1)/sdc_$(3).sum
	@echo "Constraints of $(2), $(3) mode"
	@$$($(6)) INPUT_DB=$(1)/final/$(2).odb SPEF=$(1)/$(2)_slow.spef MODE_SDCS="$(call signoff_mode_sdcs,$(2),$(3))" \
	OUTPUT=$$@ $$(call layout,flow/mode_sdc.tcl,$(1)/logs/sdc_$(3).log)
endef

$(foreach mode,$(TILE_MODES),$(eval $(call mode_sdc,$(TILE),abe_tile,$(mode),$(TILE)/routed.odb,stamp,TILE_ENV,)))
$(foreach mode,$(ENGINE_MODES),$(eval $(call mode_sdc,$(ENGINE),abe_engine,$(mode),$(ENGINE)/final/abe_engine.odb,engine_stamp,ENGINE_ENV,$(ENGINE_SCRIPTS))))

TILE_MODE_SDCS := $(TILE_MODES:%=$(TILE)/abe_tile_%.sdc)
ENGINE_MODE_SDCS := $(ENGINE_MODES:%=$(ENGINE)/abe_engine_%.sdc)

tile-views: $(TILE_MODE_SDCS)
engine-views: $(ENGINE_MODE_SDCS)

# Each corner's stamp is named as a target here. Left to the pattern rules
# alone it is an intermediate file, and make then writes that corner's
# Liberty and SPEF again on every run that asks for both.
$(foreach corner,slow fast typical,$(TILE)/views_$(corner).sum) $(foreach corner,slow fast,$(ENGINE)/views_$(corner).sum):

# Load check
# Each view must exist and load: the abstract and every timing view in the
# layout tool, the GDS in KLayout, and the netlist, parasitics and
# constraints must name their level. Sign-off judges what they contain.
TILE_VIEW_LEF ?= $(TILE)/abe_tile.lef
TILE_VIEW_LIBS ?= $(TILE)/abe_tile_slow.lib $(TILE)/abe_tile_fast.lib $(TILE)/abe_tile_typical.lib
TILE_VIEW_GDS ?= $(TILE)/final/abe_tile.gds
TILE_VIEW_FILES ?= $(TILE)/abe_tile.v $(TILE)/abe_tile_slow.spef $(TILE)/abe_tile_fast.spef $(TILE_MODE_SDCS)
TILE_VIEW_LOG ?= $(TILE)/logs/view_check.log

ENGINE_VIEW_LEF ?= $(ENGINE)/abe_engine.lef
ENGINE_VIEW_LIBS ?= $(ENGINE)/abe_engine_slow.lib $(ENGINE)/abe_engine_fast.lib
ENGINE_VIEW_GDS ?= $(ENGINE_GDS)
ENGINE_VIEW_FILES ?= $(ENGINE)/abe_engine.v $(ENGINE)/abe_engine_slow.spef $(ENGINE)/abe_engine_fast.spef \
    $(ENGINE_MODE_SDCS)
ENGINE_VIEW_LOG ?= $(ENGINE)/logs/view_check.log

# $(call check_views,DESIGN,LEF,LIBERTY,GDS,OTHERS,LOG)
define check_views
	@echo "Load check of the views of $(1)"
	@mkdir -p $(dir $(6))
	@DESIGN=$(1) VIEW_LEF=$(2) VIEW_LIBS="$(3)" VIEW_FILES="$(5)" $(call layout,flow/view_check.tcl,$(6))
	@$(PYTHON_EXE) flow/view_check_gds.py --top $(1) $(4) >> $(6) 2>&1 || { tail -n 5 $(6); exit 1; }
	@grep -h -e '^view check of' -e '\.gds: ' $(6)
endef

.PHONY: tile-view-check engine-view-check view-check view-check-cases

tile-view-check:
	$(call check_views,abe_tile,$(TILE_VIEW_LEF),$(TILE_VIEW_LIBS),$(TILE_VIEW_GDS),$(TILE_VIEW_FILES),$(TILE_VIEW_LOG))

engine-view-check:
	$(call check_views,abe_engine,$(ENGINE_VIEW_LEF),$(ENGINE_VIEW_LIBS),$(ENGINE_VIEW_GDS),$(ENGINE_VIEW_FILES),$(ENGINE_VIEW_LOG))

view-check: tile-view-check engine-view-check

tile-view-check engine-view-check: THREADS := 4
$(TILE)/views.ok: private THREADS := 4

# The same check as a step of make views, after every view is built
$(TILE)/views.ok: $(TILE_HANDOFF) $(TILE_MODE_SDCS) flow/view_check.tcl flow/view_check_gds.py
	$(call check_views,abe_tile,$(TILE_VIEW_LEF),$(TILE_VIEW_LIBS),$(TILE_VIEW_GDS),$(TILE_VIEW_FILES),$(TILE_VIEW_LOG))
	@touch $@

$(ENGINE)/views.ok: $(ENGINE_HANDOFF) $(ENGINE_MODE_SDCS) flow/view_check.tcl flow/view_check_gds.py
	$(call check_views,abe_engine,$(ENGINE_VIEW_LEF),$(ENGINE_VIEW_LIBS),$(ENGINE_VIEW_GDS),$(ENGINE_VIEW_FILES),$(ENGINE_VIEW_LOG))
	@touch $@

views: $(TILE)/views.ok $(ENGINE)/views.ok

# Bad views that the load check must fail: a cut abstract, a cut timing
# view, a GDS of the wrong level and a missing GDS
view-check-cases:
	@mkdir -p $(CASES)
	sed -f tests/cases/view_truncated_lef.sed $(TILE)/abe_tile.lef > $(CASES)/view_truncated.lef
	sed -f tests/cases/view_truncated_lib.sed $(TILE)/abe_tile_slow.lib > $(CASES)/view_truncated_slow.lib
	$(call expect_failure,view_truncated_lef,view_truncated.lef does not load,\
	$(CASE_MAKE) tile-view-check TILE_VIEW_LEF=$(CASES)/view_truncated.lef TILE_VIEW_LOG=$(CASES)/view_truncated_lef/check.log)
	$(call expect_failure,view_truncated_lib,view_truncated_slow.lib does not load,\
	$(CASE_MAKE) tile-view-check TILE_VIEW_LIBS="$(CASES)/view_truncated_slow.lib $(TILE)/abe_tile_fast.lib" \
	TILE_VIEW_LOG=$(CASES)/view_truncated_lib/check.log)
	$(call expect_failure,view_wrong_top,has top cells abe_tile. not abe_engine,\
	$(CASE_MAKE) engine-view-check ENGINE_VIEW_GDS=$(TILE)/final/abe_tile.gds ENGINE_VIEW_LOG=$(CASES)/view_wrong_top/check.log)
	$(call expect_failure,view_missing_gds,no_such.gds is missing,\
	$(CASE_MAKE) tile-view-check TILE_VIEW_GDS=$(CASES)/no_such.gds TILE_VIEW_LOG=$(CASES)/view_missing_gds/check.log)

# Pin map of the engine for the integration notes, from its checked views.
# RUN names the run whose layout they come from.
.PHONY: pin-map
pin-map: $(ENGINE)/views.ok
	$(if $(RUN),,$(error give the run of the layout, as in make pin-map RUN=engine-signoff-4))
	python3 scripts/pin_map.py --design abe_engine --lef $(ENGINE_VIEW_LEF) \
	--liberty SS $(ENGINE)/abe_engine_slow.lib --liberty FF $(ENGINE)/abe_engine_fast.lib \
	--columns mc_in_data 32 16 --columns mc_out_data 16 16 --sdc $(firstword $(ENGINE_MODE_SDCS)) --run $(RUN) \
	--csv doc/abe_engine_pins.csv --rst doc/abe_engine_pins.rst

# The engine's pins against the committed pin map, which the chip's
# floorplan follows: name, direction, edge, layer and position
PIN_REFERENCE ?= doc/abe_engine_pins.csv
PIN_CHECK := $(ENGINE)/pins_check

.PHONY: pin-compare pin-compare-cases
pin-compare: $(ENGINE)/views.ok
	@mkdir -p $(PIN_CHECK)
	@python3 scripts/pin_map.py --design abe_engine --lef $(ENGINE_VIEW_LEF) \
	--liberty SS $(ENGINE)/abe_engine_slow.lib --liberty FF $(ENGINE)/abe_engine_fast.lib \
	--columns mc_in_data 32 16 --columns mc_out_data 16 16 --sdc $(firstword $(ENGINE_MODE_SDCS)) --run check \
	--csv $(PIN_CHECK)/pins.csv --rst $(PIN_CHECK)/pins.rst > $(PIN_CHECK)/pin_map.log 2>&1 \
	|| { tail -n 20 $(PIN_CHECK)/pin_map.log; exit 1; }
	python3 scripts/pin_compare.py --reference $(PIN_REFERENCE) --layout $(PIN_CHECK)/pins.csv

# A pin map with one pin moved by one track, which the comparison must fail
pin-compare-cases: CASES := $(ENGINE)/cases
pin-compare-cases: $(ENGINE)/views.ok
	@mkdir -p $(CASES)
	sed -f tests/cases/pin_moved.sed $(PIN_REFERENCE) > $(CASES)/pin_moved.csv
	$(call expect_failure,pin_moved,mc_in_valid moved,\
	$(CASE_MAKE) pin-compare PIN_REFERENCE=$(CASES)/pin_moved.csv)
