# Metal-only change of the engine, from the release's routed layout
#
# Include flow/engine.mk first. The release's RTL and testbench stay as they
# are, and a change's RTL and tests are patches in eco/, applied here to a
# copy of both. The changed RTL is synthesized as the release was, the patch
# is computed from that netlist onto the spare cells, and the router makes
# it on the routed database. The patch script's test change takes the same
# copy and synthesis in a folder of its own.

CHANGE := build/eco

# New connections longer than this, in um, get spare buffers on the way
CHANGE_REPEATER_DISTANCE := 60
CHANGE_SETTINGS = $(ENGINE_SETTINGS) $(CHANGE_REPEATER_DISTANCE)

define change_stamp
	@mkdir -p $(@D)/logs
	@{ sha256sum $(filter-out FORCE,$^); echo '$(CHANGE_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef
CHANGE_PATCHES := $(sort $(wildcard eco/*.patch))
CHANGE_SOURCES := $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/cells/*.v)

# $(call change_copy,FOLDER,PATCHES)
# A copy of the RTL and the testbench with the patches applied, and the
# changed RTL synthesized with the release's script and settings. Patches
# must apply without fuzz, so that a hunk whose context has moved on stops
# the build instead of landing on the wrong lines.
define change_copy
$(1)/%: private THREADS := 4

$(1)/source.sum: $(2) $$(CHANGE_SOURCES) FORCE
	$$(stamp)

$(1)/source/patched: $(1)/source.sum
	@echo "Patches of $(1) on a copy of the RTL and the testbench"
	@rm -rf $(1)/source
	@mkdir -p $(1)/source
	@cp -r rtl tb $(1)/source/
	@$(foreach patch,$(2),patch --silent --batch --forward --fuzz=0 -p1 -d $(1)/source < $(patch) \
	    || { echo "$(patch) does not apply to rtl/ and tb/"; exit 1; };)
	@touch $$@

$$(ENGINE_RTL:%=$(1)/source/%): $(1)/source/patched ;

$(1)/synth.sum: $$(ENGINE_RTL:%=$(1)/source/%) $$(ENGINE_FUNC_SDC) tools/synth.tcl FORCE
	$$(change_stamp)

$(1)/synth/abe_engine.v: $(1)/synth.sum
	@echo "Synthesis of the changed abe_engine in $(1)"
	@SYNTH_TOP=abe_engine SYNTH_RTL="$$(ENGINE_RTL:%=$(1)/source/%)" SYNTH_BLACKBOXES=abe_tile \
	SYNTH_SDC=$$(ENGINE_FUNC_SDC) SYNTH_RESETS="rst_n apb_rst_n" SYNTH_LIBS="$$(SLOW_LIBS) $$(SRAM_LIBS)" \
	SYNTH_LEFS="$$(TECH_LEF) $$(CELL_LEFS) $$(SRAM_LEFS)" SYNTH_DONT_USE="$$(ENGINE_SYNTH_DONT_USE)" \
	SYNTH_NETLIST=$$@ SYNTH_STAGES=$(1)/synth/stages SYNTH_REPORTS=$(1)/synth/reports \
	$$(call synthesize,$(1)/logs/synth.log)
endef

$(eval $(call change_copy,$(CHANGE),$(CHANGE_PATCHES)))
CHANGE_RTL := $(ENGINE_RTL:%=$(CHANGE)/source/%)

# Spares of the base that are still free
$(CHANGE)/spares.sum: $(ENGINE)/final/abe_engine.odb flow/engine/spare_table.tcl $(ENGINE_SCRIPTS) FORCE
	$(change_stamp)

$(CHANGE)/spares.tsv: $(CHANGE)/spares.sum
	@echo "Spare table of the base abe_engine"
	@$(ENGINE_ENV) INPUT_DB=$(ENGINE)/final/abe_engine.odb OUTPUT=$@ \
	$(call layout,flow/engine/spare_table.tcl,$(CHANGE)/logs/spares.log)

# The patch
$(CHANGE)/patch.sum: $(CHANGE)/synth/abe_engine.v $(ENGINE)/final/abe_engine.v $(ENGINE)/final/abe_engine.def \
    $(CHANGE)/spares.tsv scripts/eco_patch.py FORCE
	$(change_stamp)

$(CHANGE)/patch.tcl: $(CHANGE)/patch.sum
	@echo "Patch of the change onto the spares"
	@python3 scripts/eco_patch.py --base $(ENGINE)/final/abe_engine.v --new $(CHANGE)/synth/abe_engine.v \
	--def $(ENGINE)/final/abe_engine.def --spares $(CHANGE)/spares.tsv --liberty $(SLOW_LIBS) \
	--tcl $@ --report $(CHANGE)/patch.rpt > $(CHANGE)/logs/patch.log 2>&1 || { tail -n 20 $(CHANGE)/logs/patch.log; exit 1; }

# The change on the base's routed database, whose result is the layout of
# the release
$(CHANGE)/change.sum: $(ENGINE)/final/abe_engine.odb $(CHANGE)/patch.tcl flow/engine/change.tcl $(ENGINE_SCRIPTS) \
    $(ENGINE_TREE_INPUTS) FORCE
	$(change_stamp)

$(CHANGE)/change.odb: $(CHANGE)/change.sum
	@echo "Metal-only change of abe_engine"
	@$(ENGINE_ENV) $(ENGINE_REPAIR_ENV) STAGE_DIR=$(CHANGE) INPUT_DB=$(ENGINE)/final/abe_engine.odb PATCH=$(CHANGE)/patch.tcl \
	REPEATER_DISTANCE=$(CHANGE_REPEATER_DISTANCE) \
	$(call layout,flow/engine/change.tcl,$(CHANGE)/logs/change.log)

$(CHANGE)/final/abe_engine.def $(CHANGE)/final/abe_engine.odb $(CHANGE)/final/abe_engine.v: $(CHANGE)/change.odb ;

.PHONY: change
change: $(CHANGE)/final/abe_engine.odb

# Floorplan picture of the release with the spare groups marked
$(ENGINE)/abe_engine_spares.png: $(ENGINE)/abe_engine_floorplan.png $(ENGINE)/final/abe_engine.def scripts/spare_picture.py
	@echo "Spare groups on the floorplan picture"
	@python3 scripts/spare_picture.py --def $(ENGINE)/final/abe_engine.def \
	--picture $(ENGINE)/abe_engine_floorplan_small.png --output $@

.PHONY: engine-spare-picture
engine-spare-picture: $(ENGINE)/abe_engine_spares.png
