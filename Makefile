# Bourke-MTX build
# build/ may be a link to a cache folder; every result is rebuilt from the checkout.

SHELL := /bin/bash
export TMPDIR := /tmp
BUILD ?= build
THREADS ?= 8

.PHONY: all test lint model-test bench ci signoff clean

all: port-place top-place

include flow/port/port.mk
include flow/port/scan_sim.mk
include tb/four_state.mk
include flow/top/top.mk
include flow/top/gatesim.mk
include flow/top/flat.mk

model-test:
	python3 -m unittest discover -s model -v

RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/bmtx.json'))['files']))")

# unread bits: reg_wdata above bit 0 and the top scan inputs are left by the interface, and the
# scheduler and the statistics read only some bits of a few records; any other warning fails
lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module bmtx $(RTL_FILES) sim/*.v

ci:
	THREADS=$(THREADS) scripts/ci.sh

test: ci

clean:
	rm -rf $(BUILD)/*
