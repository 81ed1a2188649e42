# Bourke-MTX build
# build/ may be a link to a cache folder; every result is rebuilt from the checkout.

SHELL := /bin/bash
export TMPDIR := /tmp
BUILD ?= build
THREADS ?= 8

.PHONY: all test lint model-test bench ci signoff handoff clean

all: port-place top-place

include flow/port/port.mk
include flow/port/scan_sim.mk
include tb/four_state.mk
include flow/top/top.mk
include flow/top/gatesim.mk
include flow/top/flat.mk
include flow/handoff.mk

model-test:
	python3 -m unittest discover -s model -v

RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/bmtx.json'))['files']))")

# unread bits: reg_wdata above bit 0 and the top scan inputs are left by the interface, and the
# scheduler and the statistics read only some bits of a few records; any other warning fails
lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module bmtx $(RTL_FILES) sim/*.v

ci:
	THREADS=$(THREADS) scripts/ci.sh

# Both levels from the checkout to GDS, ECO stages included, sign-off at each
# level and the project's own checks on the routed results. Every step runs
# after a failure except those that need a level that did not build, since
# their targets would start that level's flow again. The summary fails on any
# failed step and on any log it cannot read.
SIGNOFF_THREADS = 4
SIGNOFF_LOGS = $(BUILD)/signoff_logs
SIGNOFF_MAKE = $(MAKE) --no-print-directory THREADS=$(SIGNOFF_THREADS) SCAN_SIM_THREADS=$(SIGNOFF_THREADS) \
  GATESIM_THREADS=$(SIGNOFF_THREADS)

signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@step() { \
	  name=$$1; needs=$$2; shift 2; \
	  echo "signoff step $$name, $$(date +%H:%M)"; \
	  if [ -n "$$needs" ] && ! grep -qx 'step exit 0' $(SIGNOFF_LOGS)/$$needs.log; then \
	    printf 'not run, since %s failed\nstep not run\n' $$needs > $(SIGNOFF_LOGS)/$$name.log; return; \
	  fi; \
	  "$$@" > $(SIGNOFF_LOGS)/$$name.log 2>&1; \
	  echo "step exit $$?" >> $(SIGNOFF_LOGS)/$$name.log; \
	}; \
	step port-build "" $(SIGNOFF_MAKE) port-final port-gds port-abstract; \
	step port-signoff port-build signoff run signoff/bmtx_port.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/bmtx_port; \
	step top-build port-build $(SIGNOFF_MAKE) top-final top-gds TOP_PORT_GDS=$(PORT_BUILD)/6_final.gds; \
	step top-signoff top-build signoff run signoff/bmtx.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/bmtx; \
	step port-scan-sim port-build $(SIGNOFF_MAKE) port-scan-sim; \
	step top-scan-sim top-build $(SIGNOFF_MAKE) top-scan-sim; \
	step four-state-sim "" $(SIGNOFF_MAKE) four-state-sim; \
	step top-flat-timing top-build $(SIGNOFF_MAKE) top-flat-timing; \
	step top-clock-report top-build $(SIGNOFF_MAKE) top-clock-report TOP_CLOCK_DB=$(TOP_BUILD)/6_final.odb; \
	step top-channels top-build $(SIGNOFF_MAKE) top-channels TOP_CHANNEL_DB=$(TOP_BUILD)/6_final.odb; \
	step top-rate-switch-sim top-build $(SIGNOFF_MAKE) top-rate-switch-sim
	@python3 scripts/signoff_summary.py $(SIGNOFF_LOGS)

test: ci

clean:
	rm -rf $(BUILD)/*
