# Pediment-ABE build

.DEFAULT_GOAL := ci

# Installed flow scripts and kit, where the environment does not name them
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# A Python with the klayout module, for the GDS merge and the view check
PYTHON_EXE ?= python3
export PYTHON_EXE

include tools/tools.mk
include flow/flow.mk
include flow/engine.mk
include flow/eco.mk
include scripts/checks.mk
include flow/views.mk
include tb/unit/unit.mk
include tools/unit-sim.mk
include tools/bench-sim.mk
include tb/bench.mk
include tb/reset_output.mk
include tests/eco_patch.mk

SIGNOFF_OUT := build/signoff

# Reference model against its typed cases
.PHONY: model-test
model-test:
	python3 tests/test_model.py

# Locked limits against the project's copies
.PHONY: lock
lock:
	signoff lock

# Bench, mutants and coverage on the RTL, each level in a folder of its own
.PHONY: function-ci function-tile function-engine
function-tile:
	signoff run signoff/abe_tile.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-abe_tile-function

function-engine:
	signoff run signoff/abe_engine.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-abe_engine-function

function-ci: function-tile function-engine eco-mutants eco-mutants-cases

# Constraints of the engine on its synthesized netlist
.PHONY: engine-early-synth
engine-early-synth: $(ENGINE)/synth/abe_engine.v
	signoff run signoff/abe_engine.toml --early $(ENGINE)/synth/abe_engine.v --out $(SIGNOFF_OUT)/ci-abe_engine-early

# The landing check
.PHONY: ci
ci: lock model-test function-ci credit reset-output reset-output-cases tile-ci engine-early-synth engine-check

# Hand-off views of both levels: GDS, LEF, Liberty, netlists, SPEF and SDC
.PHONY: views
views: tile-views engine-views

# Every level from the RTL to GDS, the sign-off command on each with its
# figures recorded in runs/signoff.csv, then the hand-off views with their
# load check, the pins against the committed pin map, the project's own
# checks on the final layout, the clock insertion by segment, the hold
# cells and the clock power, and last the patch script on its test change
# and bad inputs. A failure here is the next work, not a landing bar.
.PHONY: signoff
signoff:
	$(MAKE) tile-signoff SIGNOFF_RECORD=--record
	$(MAKE) engine-signoff SIGNOFF_RECORD=--record
	$(MAKE) views
	$(MAKE) pin-compare pin-compare-cases
	$(MAKE) checks
	$(MAKE) tile-final-timing
	$(MAKE) engine-check ENGINE_CHECK_DEF=$(ENGINE)/final/abe_engine.def \
	ENGINE_CHECK_TILE_SUMMARY=$(TILE)/final/reports/summary.rpt ENGINE_CHECK_LOG=$(ENGINE)/logs/final_floorplan_check.log
	$(MAKE) credit-netlist reset-output-netlist
	$(MAKE) clock-report clock-power
	$(MAKE) eco-patch-cases
