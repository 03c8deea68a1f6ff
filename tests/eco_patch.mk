# The ECO patch script on a test change of the RTL, which it must patch, and
# on bad inputs derived from that change, each of which it must refuse, and
# mutants of the credit-overflow logic

ECO_CASE := build/eco_case
ECO_CASE_PATCHES := tests/cases/eco_stall_raised.patch
$(eval $(call change_copy,$(ECO_CASE),$(ECO_CASE_PATCHES)))

ECO_PATCH_CASES = $(ECO_CASE)/patch_cases
ECO_BASE_NETLIST ?= $(ENGINE)/final/abe_engine.v
ECO_BASE_DEF ?= $(ENGINE)/final/abe_engine.def
ECO_NEW_NETLIST ?= $(ECO_CASE)/synth/abe_engine.v
ECO_SPARE_TABLE ?= $(CHANGE)/spares.tsv
ECO_PATCH = python3 scripts/eco_patch.py --def $(ECO_BASE_DEF)

# $(call eco_patch_refuses,NAME,MESSAGE,ARGUMENTS)
# The script must exit with status 1, give the reason named and write no
# patch file.
define eco_patch_refuses
	@mkdir -p $(ECO_PATCH_CASES)
	@rm -f $(ECO_PATCH_CASES)/$(1).tcl
	@$(ECO_PATCH) --tcl $(ECO_PATCH_CASES)/$(1).tcl --report $(ECO_PATCH_CASES)/$(1).rpt $(3) \
	> $(ECO_PATCH_CASES)/$(1).log 2>&1; status=$$?; if [ $$status -ne 1 ]; then \
	tail -n 20 $(ECO_PATCH_CASES)/$(1).log; echo "$(1): the script exited with status $$status, not 1"; exit 1; fi
	@grep -q -E '$(2)' $(ECO_PATCH_CASES)/$(1).log || \
	{ tail -n 20 $(ECO_PATCH_CASES)/$(1).log; echo "$(1): refused for another reason"; exit 1; }
	@if [ -e $(ECO_PATCH_CASES)/$(1).tcl ]; then echo "$(1): a patch file was written"; exit 1; fi
	@echo "$(1): refused as it must: $$(grep -m 1 -E '$(2)' $(ECO_PATCH_CASES)/$(1).log)"
endef

.PHONY: eco-patch-cases

# The test change is patched first with the full spare table, so that the
# refusals below are seen to come from a working script. Each of its new
# registers must sit on a spare flip-flop of its own clock.
eco-patch-cases: $(ECO_BASE_NETLIST) $(ECO_BASE_DEF) $(ECO_NEW_NETLIST) $(ECO_SPARE_TABLE)
	@mkdir -p $(ECO_PATCH_CASES)
	@rm -f $(ECO_PATCH_CASES)/stall_raised.tcl $(ECO_PATCH_CASES)/stall_raised.rpt
	@$(ECO_PATCH) --base $(ECO_BASE_NETLIST) --new $(ECO_NEW_NETLIST) --spares $(ECO_SPARE_TABLE) \
	--liberty $(SLOW_LIBS) --tcl $(ECO_PATCH_CASES)/stall_raised.tcl --report $(ECO_PATCH_CASES)/stall_raised.rpt \
	> $(ECO_PATCH_CASES)/stall_raised.log 2>&1 || \
	{ tail -n 20 $(ECO_PATCH_CASES)/stall_raised.log; echo "stall_raised: the script found no patch"; exit 1; }
	@test -s $(ECO_PATCH_CASES)/stall_raised.tcl || { echo "stall_raised: the patch file is empty"; exit 1; }
	@grep -q 'compare points, all equal' $(ECO_PATCH_CASES)/stall_raised.rpt || \
	{ echo "stall_raised: the report shows no passing check of the patched base"; exit 1; }
	@for register in stall_raised=clk apb.stall_raised_sync.meta_q=apb_clk apb.stall_raised_sync.q=apb_clk; do \
	grep -q -E "^  $${register%=*} +$${register#*=} " $(ECO_PATCH_CASES)/stall_raised.rpt || \
	{ echo "stall_raised: no spare flip-flop in $${register#*=} for $${register%=*}"; exit 1; }; done
	@echo "stall_raised: patched as it must: $$(tail -n 1 $(ECO_PATCH_CASES)/stall_raised.log)"
	awk -F '\t' '!($$1 ~ /_sync_[0-9]+$$/ && $$5 == "apb_clk")' $(ECO_SPARE_TABLE) > $(ECO_PATCH_CASES)/spares_short.tsv
	{ cat $(ECO_SPARE_TABLE); printf 'spare_none_00_nand2x1_0\tNAND2x1_ASAP7_75t_L\t1.000\t1.000\t-\n'; } \
	> $(ECO_PATCH_CASES)/spares_unknown.tsv
	awk -F '\t' 'NR == 1 || $$1 ~ /_(flop|sync|invx2)_[0-9]+$$/' $(ECO_SPARE_TABLE) > $(ECO_PATCH_CASES)/gates_short.tsv
	sed -f tests/cases/eco_clock_moved.sed $(ECO_NEW_NETLIST) > $(ECO_PATCH_CASES)/clock_moved.v
	@! cmp -s $(ECO_NEW_NETLIST) $(ECO_PATCH_CASES)/clock_moved.v || { echo "clock_moved: the edit matched no register"; exit 1; }
	$(call eco_patch_refuses,spares_short,too few spare sync flip-flops in clock domain apb_clk,\
	--base $(ECO_BASE_NETLIST) --new $(ECO_NEW_NETLIST) --spares $(ECO_PATCH_CASES)/spares_short.tsv --liberty $(SLOW_LIBS))
	$(call eco_patch_refuses,gates_short,spares ran out: the free spare gates .* cannot build the patch logic,\
	--base $(ECO_BASE_NETLIST) --new $(ECO_NEW_NETLIST) --spares $(ECO_PATCH_CASES)/gates_short.tsv --liberty $(SLOW_LIBS))
	$(call eco_patch_refuses,spares_unknown,spare spare_none_00_nand2x1_0 is not in the base netlist,\
	--base $(ECO_BASE_NETLIST) --new $(ECO_NEW_NETLIST) --spares $(ECO_PATCH_CASES)/spares_unknown.tsv --liberty $(SLOW_LIBS))
	$(call eco_patch_refuses,clock_moved,register staging.credits.0. changed its clock from clk to apb_clk,\
	--base $(ECO_BASE_NETLIST) --new $(ECO_PATCH_CASES)/clock_moved.v --spares $(ECO_SPARE_TABLE) --liberty $(SLOW_LIBS))
	$(call eco_patch_refuses,broken_function,NAND2x1_ASAP7_75t_L pin Y: cannot parse function,\
	--base $(ECO_BASE_NETLIST) --new $(ECO_NEW_NETLIST) --spares $(ECO_SPARE_TABLE) \
	--liberty $(SLOW_LIBS) tests/cases/eco_broken_function.lib)

# Mutants of the change's logic, each of which the change's bench must
# catch, and the check seen to fail on a mutant that changes nothing
ECO_MUTANTS = python3 tests/eco_mutants.py --source . --design designs/abe_engine.json \
    --simulate "$(BENCH_SIM)"

.PHONY: eco-mutants eco-mutants-cases

eco-mutants:
	$(ECO_MUTANTS) --work build/mutants/credit

eco-mutants-cases:
	@mkdir -p build/mutants
	@if $(ECO_MUTANTS) --work build/mutants/credit_null --null > build/mutants/credit_null.log 2>&1; then \
	    cat build/mutants/credit_null.log; echo "eco-mutants-cases: a mutant that changes nothing was caught"; exit 1; fi
	@grep -q 'survived: null' build/mutants/credit_null.log || { cat build/mutants/credit_null.log; echo "eco-mutants-cases: failed for another reason"; exit 1; }
	@echo "eco-mutants-cases: a mutant that changes nothing survives, as it must"
