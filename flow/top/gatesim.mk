TOP_NETLIST ?= $(BUILD)/bmtx/6_final.v
PORT_NETLIST ?= $(BUILD)/bmtx_port/6_final.v
GATESIM_BUILD ?= $(BUILD)/gatesim
GATESIM_THREADS ?= 4
GATESIM_BUILD_SECONDS ?= 5400
GATESIM_RUN_SECONDS ?= 1800
GATESIM_START ?= zero
GATESIM_SEED ?= 1
GATESIM_BENCH = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/bmtx.json'))['bench']['files']))")
GATESIM_PLUSARGS = $(shell python3 -c "import json; d = json.load(open('designs/bmtx.json')); \
  print(*[p for p in d['bench']['plusargs'] if '+test=rateswitch' in p.split()], '+period_ns=%g' % d['clocks'][0]['period_ns'])")
GATESIM_MODELS = $(GATESIM_BUILD)/cells.v $(GATESIM_BUILD)/extra_cells.v sim/fakeregfile_64x64.v
GATESIM_BINARY = $(GATESIM_BUILD)/obj/bmtx_gatesim
GATESIM_LOG = $(GATESIM_BUILD)/rate_switch.log

# power-up state of flops, latches and memories: zero, ones, or random from GATESIM_SEED
GATESIM_START_ARGS_zero =
GATESIM_START_ARGS_ones = +verilator+rand+reset+1
GATESIM_START_ARGS_random = +verilator+rand+reset+2 +verilator+seed+$(GATESIM_SEED)
GATESIM_START_ARGS = $(GATESIM_START_ARGS_$(GATESIM_START))

.PHONY: top-rate-switch-sim gatesim-force

gatesim-force:

# inputs by content, so that another netlist of an older date still rebuilds
$(GATESIM_BUILD)/inputs.hash: gatesim-force
	@mkdir -p $(dir $@)
	@case " $(GATESIM_PLUSARGS) " in *" +test=rateswitch "*) ;; \
	  *) echo "top-rate-switch-sim: FAIL, no rate-switch run in designs/bmtx.json"; exit 1;; esac
	@case "$(GATESIM_START)" in zero|ones|random) ;; \
	  *) echo "top-rate-switch-sim: FAIL, GATESIM_START is zero, ones or random"; exit 1;; esac
	@for netlist in $(TOP_NETLIST) $(PORT_NETLIST); do \
	  [ -f $$netlist ] || { echo "top-rate-switch-sim: FAIL, no netlist $$netlist"; exit 1; }; \
	done
	@{ sha256sum $(TOP_NETLIST) $(PORT_NETLIST) $(GATESIM_BENCH) sim/*.v rtl/top/bmtx.sv rtl/port/bmtx_port.sv \
	  scripts/gatesim/netlist_models.py flow/top/gatesim.mk; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GATESIM_BUILD)/cells.v: scripts/scan_sim/cells.tcl flow/lib/asap7.tcl
	@mkdir -p $(dir $@)
	SCAN_SIM_CELLS=$@ yosys -q -l $(GATESIM_BUILD)/cells.log -c scripts/scan_sim/cells.tcl

$(GATESIM_BUILD)/extra_cells.v: $(GATESIM_BUILD)/inputs.hash $(GATESIM_BUILD)/cells.v
	python3 scripts/gatesim/netlist_models.py --top-netlist $(TOP_NETLIST) --port-netlist $(PORT_NETLIST) \
	  --top-rtl rtl/top/bmtx.sv --port-rtl rtl/port/bmtx_port.sv --cells $(GATESIM_BUILD)/cells.v \
	  --icg sim/ICGx1_ASAP7_75t_R.v --model sim/fakeregfile_64x64.v --out $@

# The bench is built as for RTL, with the netlists in place of the RTL files. DFG optimization is off
# because on these netlists it takes about 10 of the 13 minutes of conversion, and -O1 halves the C++
# compile against the default, with no loss in the run.
$(GATESIM_BINARY): $(GATESIM_BUILD)/extra_cells.v
	@echo "verilator build of the netlists, about 10 minutes on $(GATESIM_THREADS) threads"
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(GATESIM_BUILD_SECONDS) verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module bmtx_tb -Mdir $(GATESIM_BUILD)/obj -o bmtx_gatesim \
	  -fno-dfg -j $(GATESIM_THREADS) --build-jobs $(GATESIM_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
	  $(GATESIM_BENCH) $(GATESIM_MODELS) $(TOP_NETLIST) $(PORT_NETLIST) > $(GATESIM_BUILD)/verilator.log 2>&1; \
	status=$$?; \
	echo "verilator build: exit $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then \
	  tail -30 $(GATESIM_BUILD)/verilator.log; \
	  echo "top-rate-switch-sim: FAIL, verilator build (exit 124 is the $(GATESIM_BUILD_SECONDS) s limit)"; exit 1; \
	fi

# zero-delay: the netlists are simulated without SDF, and every check of the bench is made at the pins
top-rate-switch-sim: $(GATESIM_BINARY)
	@echo "top-rate-switch-sim: zero-delay gate level, no SDF, $(GATESIM_START) start; cell and wire delays, setup and hold are not simulated"
	@echo "top-rate-switch-sim: $(TOP_NETLIST) with $(PORT_NETLIST) bound to u_port0 to u_port7"
	@echo "top-rate-switch-sim: $(GATESIM_PLUSARGS) $(GATESIM_START_ARGS)"
	@start=$$(date +%s); \
	timeout $(GATESIM_RUN_SECONDS) $(GATESIM_BINARY) $(GATESIM_PLUSARGS) $(GATESIM_START_ARGS) > $(GATESIM_LOG) 2>&1; \
	status=$$?; \
	echo "simulation: exit $$status after $$(( $$(date +%s) - start )) s, log $(GATESIM_LOG)"; \
	grep -E 'BENCH|rate switches|first start|^test ' $(GATESIM_LOG) | head -20; \
	echo "top-rate-switch-sim: not run on the netlist: the partition's latency assertion, which synthesis removes with its counters"; \
	if [ $$status -eq 0 ] && grep -q '^test rateswitch ' $(GATESIM_LOG) && grep -qx 'BENCH PASS' $(GATESIM_LOG) \
	  && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $(GATESIM_LOG); then \
	  echo "top-rate-switch-sim: PASS"; \
	else \
	  [ $$status -eq 124 ] && echo "simulation stopped at the $(GATESIM_RUN_SECONDS) s limit"; \
	  tail -20 $(GATESIM_LOG); \
	  echo "top-rate-switch-sim: FAIL"; exit 1; \
	fi
