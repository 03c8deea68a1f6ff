# Hand-off views of both levels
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
$(foreach mode,$(ENGINE_MODES),$(eval $(call mode_sdc,$(ENGINE),abe_engine,$(mode),$(ENGINE)/eco.odb,engine_stamp,ENGINE_ENV,$(ENGINE_SCRIPTS))))

TILE_MODE_SDCS := $(TILE_MODES:%=$(TILE)/abe_tile_%.sdc)
ENGINE_MODE_SDCS := $(ENGINE_MODES:%=$(ENGINE)/abe_engine_%.sdc)

tile-views: $(TILE_MODE_SDCS)
engine-views: $(ENGINE_MODE_SDCS)

# Each corner's stamp is named as a target here. Left to the pattern rules
# alone it is an intermediate file, and make then writes that corner's
# Liberty and SPEF again on every run that asks for both.
$(foreach corner,slow fast typical,$(TILE)/views_$(corner).sum) $(foreach corner,slow fast,$(ENGINE)/views_$(corner).sum):
