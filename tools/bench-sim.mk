# Every run of the engine bench in Poppy, four-state, with the runs that
# designs/abe_engine.json lists

BENCH_SIM := poppy sim --threads 1 --seed 1
BENCH_RUNS := $(shell python3 -c 'import json; print("\n".join(json.load(open("designs/abe_engine.json"))["bench"]["plusargs"]))' | tr ' ' '~')

.PHONY: bench-sim

bench-sim:
	@for run in $(BENCH_RUNS); do \
	    args=$$(echo $$run | tr '~' ' ' | sed 's/+verilator+[^ ]*//g'); \
	    echo "bench run $$args"; \
	    $(BENCH_SIM) -f tb/engine_tb.f --top abe_engine_tb $$args +period_ns=1.000 > build/bench-sim.log 2>&1 || { tail -n 20 build/bench-sim.log; exit 1; }; \
	    tail -n 1 build/bench-sim.log | grep -qx 'BENCH PASS' || { tail -n 20 build/bench-sim.log; exit 1; }; \
	done
