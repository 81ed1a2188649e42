TOP_NETLIST ?= $(BUILD)/bmtx/6_final.v
TOP_SPEF ?= $(BUILD)/bmtx/6_final.spef
PORT_NETLIST ?= $(BUILD)/bmtx_port/6_final.v
PORT_SPEF ?= $(BUILD)/bmtx_port/6_final.spef
FLAT_BUILD ?= $(BUILD)/bmtx_flat
FLAT_THREADS = $(shell t=$(THREADS); echo $$(( t > 8 ? 8 : t )))
FLAT_SESSIONS = $(foreach mode,400g 200g shift,$(mode)_slow $(mode)_fast)

# TOP_SPEF=none times the top without wires, for trials before it is routed
FLAT_INPUTS = $(TOP_NETLIST) $(filter-out none,$(TOP_SPEF)) $(PORT_NETLIST) $(PORT_SPEF)
FLAT_FILES = $(FLAT_INPUTS) flow/top/flat.tcl flow/lib/asap7.tcl constraints/bmtx.sdc constraints/bmtx_shift.sdc
FLAT_ENV = TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) PORT_NETLIST=$(PORT_NETLIST) \
  PORT_SPEF=$(PORT_SPEF) FLAT_OUT=$(FLAT_BUILD) THREADS=$(FLAT_THREADS) TMPDIR=/tmp

.PHONY: top-flat-timing flat-force

top-flat-timing: $(FLAT_SESSIONS:%=$(FLAT_BUILD)/%.figures)
	@cat $(FLAT_SESSIONS:%=$(FLAT_BUILD)/%.summary) > $(FLAT_BUILD)/flat.summary
	@cat $(FLAT_BUILD)/flat.summary

flat-force:

# The sessions run again when the inputs' content or TOP_SPEF changes: the
# .hash file is rewritten only when its hash differs from the last one, and
# the figures of the earlier inputs are removed with it.
$(FLAT_BUILD)/flat.hash: flat-force
	@rm -f $(FLAT_BUILD)/flat.summary
	@for file in $(FLAT_INPUTS); do [ -s $$file ] || { echo "flat: no input $$file"; exit 1; }; done
	@mkdir -p $(dir $@)
	@{ sha256sum $(FLAT_FILES); echo 'TOP_SPEF=$(TOP_SPEF)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; rm -f $(FLAT_BUILD)/*.figures $(FLAT_BUILD)/*.summary; fi

# one sta session a mode and corner; its figures are written last, on success only
$(FLAT_BUILD)/%.figures: $(FLAT_BUILD)/flat.hash
	@echo "flat $*"
	@$(FLAT_ENV) SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  sta -no_init -no_splash -exit flow/top/flat.tcl > $(FLAT_BUILD)/$*.log 2>&1 \
	  || { tail -30 $(FLAT_BUILD)/$*.log; exit 1; }
	@test -s $@ || { echo "flat: $* wrote no figures"; exit 1; }
