# Bad inputs for the ECO patch script, each of which it must refuse, and
# mutants of the change

ECO_PATCH_CASES = $(CHANGE)/patch_cases
ECO_BASE_NETLIST ?= $(ENGINE)/final/abe_engine.v
ECO_BASE_DEF ?= $(ENGINE)/final/abe_engine.def
ECO_NEW_NETLIST ?= $(CHANGE)/synth/abe_engine.v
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

eco-patch-cases: $(ECO_BASE_NETLIST) $(ECO_BASE_DEF) $(ECO_NEW_NETLIST) $(ECO_SPARE_TABLE)
	@mkdir -p $(ECO_PATCH_CASES)
	awk -F '\t' '!($$1 ~ /_sync_[0-9]+$$/ && $$5 == "apb_clk")' $(ECO_SPARE_TABLE) > $(ECO_PATCH_CASES)/spares_short.tsv
	{ cat $(ECO_SPARE_TABLE); printf 'spare_none_00_nand2x1_0\tNAND2x1_ASAP7_75t_L\t1.000\t1.000\t-\n'; } \
	> $(ECO_PATCH_CASES)/spares_unknown.tsv
	awk -F '\t' 'NR == 1 || $$1 ~ /_(flop|sync|invx2)_[0-9]+$$/' $(ECO_SPARE_TABLE) > $(ECO_PATCH_CASES)/gates_short.tsv
	sed -f tests/cases/eco_clock_moved.sed $(ECO_NEW_NETLIST) > $(ECO_PATCH_CASES)/clock_moved.v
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
