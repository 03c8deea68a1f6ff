# Credit-withdrawal run of the engine bench in the simulator, included after
# tools/tools.mk and scripts/checks.mk

CREDIT := build/credit
CREDIT_SEEDS := 2 3
CREDIT_ARGS = +test=credit +seed=$(1) +period_ns=1.000

CREDIT_BENCH := tb/abe_tb_pkg.sv tb/abe_ref_pkg.sv tb/abe_sink_model_pkg.sv tb/abe_port_monitor.sv tb/abe_engine_tb.sv
CREDIT_RTL_FILES := $(shell cat tb/engine_tb.f)
CREDIT_NETLIST_FILES = rtl/abe_pkg.sv $(ENGINE_FINAL_NETLIST) $(TILE_FINAL_NETLIST) $(CHECK_MODELS) $(CREDIT_BENCH)

# $(call credit_run,NAME,FILES), every seed, each passing with its figures
define credit_run
	@mkdir -p $(CREDIT)
	@for file in $(2); do test -f $$file || { echo "credit: $$file is missing"; exit 1; }; done
	@for seed in $(CREDIT_SEEDS); do \
	    log=$(CREDIT)/$(1)_seed$$seed.log; \
	    $(call simulate,abe_engine_tb,1,$(2)) $(call CREDIT_ARGS,$$seed) > $$log 2>&1 || \
	        { tail -n 20 $$log; echo "credit: $(1), seed $$seed failed, see $$log"; exit 1; }; \
	    tail -n 1 $$log | grep -qx 'BENCH PASS' || { tail -n 20 $$log; echo "credit: $(1), seed $$seed has no pass"; exit 1; }; \
	    grep -q '^CREDIT ' $$log || { echo "credit: $(1), seed $$seed printed no figures"; exit 1; }; \
	    echo "credit $(1) seed $$seed: $$(grep '^CREDIT ' $$log | cut -d ' ' -f 2-)"; \
	    grep '^credit: ' $$log | grep -v -e 'latency' -e 'sink store'; \
	done
endef

.PHONY: credit credit-rtl credit-netlist credit-fault

credit: credit-rtl credit-fault

# The RTL build binds the staging probe, the netlist build has none
credit-rtl:
	$(call credit_run,rtl,$(CREDIT_RTL_FILES))

credit-netlist: $(CHECK_CELLS)
	@echo "credit: engine $(ENGINE_FINAL_NETLIST), tile $(TILE_FINAL_NETLIST)"
	$(call credit_run,netlist,$(CREDIT_NETLIST_FILES))

# Faults planted in a copy of the staging, one beat dropped or repeated at a
# stall, each of which the run must report
CREDIT_FAULTS := stall_late repeat
credit_fault_message_stall_late := dS beat [0-9]+ .*the beat due now was lost or overwritten
credit_fault_message_repeat := dS beat [0-9]+ .*repeats a beat already returned

credit-fault: $(CREDIT_FAULTS:%=credit-fault-%)

$(CREDIT_FAULTS:%=credit-fault-%): credit-fault-%:
	@mkdir -p $(CREDIT)
	sed -f tests/cases/credit_$*.sed rtl/abe_staging.sv > $(CREDIT)/abe_staging_$*.sv
	$(call expect_failure,credit_$*,$(credit_fault_message_$*),\
	$(call simulate,abe_engine_tb,1,$(patsubst rtl/abe_staging.sv,$(CREDIT)/abe_staging_$*.sv,$(CREDIT_RTL_FILES))) \
	$(call CREDIT_ARGS,3))
