# Simulation targets

SIM_BUILD ?= build/tb
SIM_JOBS ?= 4
RTL_FILES ?= $(sort $(wildcard rtl/*.v rtl/*.sv)) $(sort $(wildcard rtl/sim/*.v))
BENCH_TOP ?= lff_tb
BENCH_FILES ?= tb/lff_tb.sv
XCHECK_TOP ?= lff_xcheck_tb
XCHECK_FILES ?= tb/lff_xcheck_tb.sv
XCHECK_SEED ?= 1

# Bench runs, one a line, as the sign-off configuration lists them
define BENCH_RUNS
+test=workload +case=workload
+test=mapoff +case=mapoff
+test=lengths +case=lengths
+test=stalls +case=stalls +seed=1
+test=stalls +case=sizes +seed=2
+test=wide +case=wide
+test=scale +case=scale
+test=resets +case=resets +seed=3 +verilator+rand+reset+2
+test=axi +case=resets
+test=stalls +case=dbf_pictures +seed=112
+test=mapoff +case=dbf_pictures
+test=resets +case=dbf_pictures +seed=3 +verilator+rand+reset+2
endef
export BENCH_RUNS

VERILATOR ?= verilator
VERILATOR_FLAGS ?= --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--x-assign unique --x-initial unique --build-jobs $(SIM_JOBS) -CFLAGS -O1

POPPY ?= poppy

.PHONY: bench bench-build xcheck

bench xcheck: SHELL := /bin/bash

bench-build: $(SIM_BUILD)/obj/V$(BENCH_TOP)

$(SIM_BUILD)/obj/V$(BENCH_TOP): $(BENCH_FILES) $(RTL_FILES)
	@mkdir -p $(SIM_BUILD)
	@echo "bench: building $(BENCH_TOP) in $(SIM_BUILD)/obj"
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) --Mdir $(SIM_BUILD)/obj \
		$(BENCH_FILES) $(RTL_FILES) > $(SIM_BUILD)/build.log 2>&1 || (tail -30 $(SIM_BUILD)/build.log; exit 1)

# Registers start at zero as in sign-off's RTL runs, and BENCH_INIT=random starts them random as in its netlist runs
BENCH_INIT ?= zero
BENCH_INIT_ARGS_zero :=
BENCH_INIT_ARGS_random := +verilator+rand+reset+2 +verilator+seed+7

# Run every bench run from the project root.
# A run passes when its last line, less the simulator's own report, is BENCH PASS.
bench: bench-build
	@passed=0; failed=0; start=$$(date +%s); \
	while read -r args; do \
	  [ -n "$$args" ] || continue; \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(SIM_BUILD)/$$name.log; \
	  echo "bench: running $$args"; \
	  timeout 120 $(SIM_BUILD)/obj/V$(BENCH_TOP) $$args +period_ns=1 $(BENCH_INIT_ARGS_$(BENCH_INIT)) > $$log 2>&1; \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "%Fatal" $$log; then \
	    passed=$$((passed + 1)); echo "bench: $$name passed"; \
	  else \
	    failed=$$((failed + 1)); echo "bench: $$name FAILED"; grep -m 1 "BENCH FAIL" $$log || tail -n 3 $$log; \
	  fi; \
	done <<< "$$BENCH_RUNS"; \
	echo "bench: $$(( $$(date +%s) - start )) s for all runs"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Four-state check that no control output is unknown after reset
xcheck:
	@mkdir -p $(SIM_BUILD)
	@printf '%s\n' $(XCHECK_FILES) $(RTL_FILES) > $(SIM_BUILD)/xcheck.f
	$(POPPY) sim -f $(SIM_BUILD)/xcheck.f --top $(XCHECK_TOP) --seed $(XCHECK_SEED) 2>&1 | tee $(SIM_BUILD)/xcheck.log; \
	status=$${PIPESTATUS[0]}; \
	grep -q "^XCHECK PASS" $(SIM_BUILD)/xcheck.log && [ $$status -eq 0 ]

# Scan shift flush of a gate-level netlist in the four-state simulator. Cell models come
# from the platform at run time, renamed for the L and SL flavours, which it lacks.
SCAN_NETLIST ?= build/flow/place/loop_filter_front.v
SCAN_BUILD ?= build/scan/$(subst /,-,$(patsubst build/%,%,$(patsubst %/,%,$(dir $(SCAN_NETLIST)))))
SCAN_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SEED ?= 1
# A spare list (SCAN_SPARES) names the spare flops that are still spare; without one, every flop
# named as a spare is taken to be off the chains.
SCAN_SPARES ?=

.PHONY: scan-flush

scan-flush: SHELL := /bin/bash
scan-flush:
	@test -s $(SCAN_NETLIST) || { echo "scan-flush: no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_BUILD)
	@echo "scan-flush: $(SCAN_NETLIST) in $(SCAN_BUILD)"
	$(PYTHON) scripts/scan_cells.py $(SCAN_NETLIST) $(SCAN_BUILD)/cells.v --models $(SCAN_MODELS) --own rtl/sim/*.v
	@printf '%s\n' tb/lff_scan_tb.sv $(SCAN_NETLIST) $(SCAN_BUILD)/cells.v rtl/sim/*.v > $(SCAN_BUILD)/flush.f
	@if [ -n "$(SCAN_SPARES)" ]; then spares=$$(grep -c -E '^spare_g[0-9]+_\S+ +SDFH' $(SCAN_SPARES)); \
	else spares=$$(grep -c -E '^ *SDFH\S* +\\?spare_g[0-9]+_' $(SCAN_NETLIST)); fi; \
	flops=$$(( $$(grep -c -E '^ *SDFH' $(SCAN_NETLIST)) - spares )); \
	echo "scan-flush: $$flops scan flops on the chains' count, $$spares spare flops left out by plan"; \
	$(POPPY) sim -f $(SCAN_BUILD)/flush.f --top lff_scan_tb -nospecify --timescale 1ns/1ps --threads $(SIM_JOBS) \
		+flops=$$flops +seed=$(SCAN_SEED) 2>&1 | tee $(SCAN_BUILD)/flush.log; \
	status=$${PIPESTATUS[0]}; \
	grep -q "^16 passed, 0 failed" $(SCAN_BUILD)/flush.log && [ $$status -eq 0 ]
