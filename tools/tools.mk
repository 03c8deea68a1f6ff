# Tools that run the flow's steps, and their command lines

THREADS := 8
export THREADS

SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# Router options beyond OpenROAD's, added to the layout steps
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS

# Timer options beyond OpenROAD's, for the own checks only. The file stays
# out of the stages' stamp, so that a change to it does not make the layout
# again.
TIMING_HOOKS := tools/timing_hooks.tcl
export TIMING_HOOKS

# A new tool version or a changed layout hook makes every stage again
TOOL_VERSIONS := $(shell $(SYNTHESIS) --version; $(LAYOUT) --version; $(EQUIVALENCE) --version; \
    sha256sum $(LAYOUT_HOOKS))

# $(call synthesize,LOG), with the SYNTH_ variables of tools/synth.tcl
synthesize = $(SYNTHESIS) tools/synth.tcl > $(1) 2>&1 || { tail -n 40 $(1); exit 1; }

# $(call layout,SCRIPT,LOG)
layout = $(LAYOUT) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }

# $(call simulate,TOP,SEED,FILES)
simulate = $(SIMULATOR) sim --threads 1 --top $(1) --seed $(2) $(3)

# $(call cell_models,OUTPUT,LIBERTY), simulation models of the kit's cells, without delays
cell_models = $(SYNTHESIS) models $(foreach library,$(2),--lib $(library)) -o $(1) > $(1).log 2>&1 || { tail -n 20 $(1).log; exit 1; }

# $(call equivalence,FOLDER), with the EQUIV_ variables of tools/equivalence.sh
equivalence = tools/equivalence.sh $(1)

# The tools above, installed and on PATH
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTHESIS) $(LAYOUT) $(SIMULATOR) $(EQUIVALENCE); do \
	command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
