HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_CHECK = $(BUILD)/handoff_check
HANDOFF_CORNERS = slow typ fast
PORT_HANDOFF_OUT = $(PORT_BUILD)/handoff
PORT_HANDOFF_SESSIONS = $(foreach mode,400g 200g shift,$(HANDOFF_CORNERS:%=$(mode)_%))
HANDOFF_MACRO_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
HANDOFF_MACRO_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef

.PHONY: handoff handoff-port handoff-top

handoff: handoff-port handoff-top

# partition Liberty for each mode and corner, its SDC and netlists, one session a mode and corner
$(PORT_HANDOFF_OUT)/handoff.hash: port-force | $(PORT_BUILD)/6_final.odb
	$(call port_stamp,$(PORT_BUILD)/6_final.odb $(PORT_BUILD)/6_final.spef $(PORT_FLOW)/handoff.tcl $(PORT_SETUP) $(PORT_SDC))

$(PORT_HANDOFF_OUT)/%.done: $(PORT_HANDOFF_OUT)/handoff.hash
	$(call port_run,$(PORT_HANDOFF_OUT)/$*.log,$(PORT_ENV) HANDOFF_OUT=$(PORT_HANDOFF_OUT) \
	  HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
	  openroad -no_init -exit $(PORT_FLOW)/handoff.tcl)
	@touch $@

# $(1) level, $(2) modes with a Liberty view, $(3) modes with an SDC alone, $(4) libraries below the
# level (CORNER stands for the corner), $(5) LEF files below the level, $(6) settings of the LEF check,
# $(7) GDS cells that may be empty
define handoff_check
	@rm -rf $(HANDOFF_CHECK)/$(1) && mkdir -p $(HANDOFF_CHECK)/$(1)
	@for mode in $(2) $(3); do for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff read back $(1) $$mode $$corner"; \
	  THREADS=$(THREADS) HANDOFF_LEVEL=$(1) HANDOFF_VIEWS=$(HANDOFF_DIR)/$(1) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	    HANDOFF_MODEL=$$(case " $(2) " in *" $$mode "*) echo 1;; *) echo 0;; esac) HANDOFF_LIBS="$(4)" \
	    sta -no_init -no_splash -exit scripts/handoff/sta.tcl > $(HANDOFF_CHECK)/$(1)/sta_$${mode}_$$corner.log 2>&1 \
	    || { tail -12 $(HANDOFF_CHECK)/$(1)/sta_$${mode}_$$corner.log; exit 1; }; \
	  tail -1 $(HANDOFF_CHECK)/$(1)/sta_$${mode}_$$corner.log >> $(HANDOFF_DIR)/$(1)/read_back.txt; \
	done; done
	@echo "handoff read back $(1) lef"
	@HANDOFF_LEVEL=$(1) HANDOFF_VIEWS=$(HANDOFF_DIR)/$(1) HANDOFF_LEFS="$(5)" $(6) \
	  openroad -no_init -threads 1 -exit scripts/handoff/lef.tcl > $(HANDOFF_CHECK)/$(1)/lef.log 2>&1 \
	  || { tail -12 $(HANDOFF_CHECK)/$(1)/lef.log; exit 1; }
	@tail -1 $(HANDOFF_CHECK)/$(1)/lef.log >> $(HANDOFF_DIR)/$(1)/read_back.txt
	@echo "handoff read back $(1) gds"
	@$(PYTHON_EXE) scripts/handoff/gds.py --gds $(HANDOFF_DIR)/$(1)/$(1).gds --lef $(HANDOFF_DIR)/$(1)/$(1).lef \
	  --cell $(1) --allow-empty '$(7)' > $(HANDOFF_CHECK)/$(1)/gds.log 2>&1 || { tail -12 $(HANDOFF_CHECK)/$(1)/gds.log; exit 1; }
	@tail -1 $(HANDOFF_CHECK)/$(1)/gds.log >> $(HANDOFF_DIR)/$(1)/read_back.txt
	@cat $(HANDOFF_DIR)/$(1)/read_back.txt
endef

# The views are gathered afresh, so that none is left from an earlier run. The
# LEF and the three Liberty views without a mode are those the top is built on,
# written with scan_en free.
handoff-port: port-abstract $(PORT_BUILD)/6_final.gds $(PORT_HANDOFF_SESSIONS:%=$(PORT_HANDOFF_OUT)/%.done)
	@rm -rf $(HANDOFF_DIR)/bmtx_port && mkdir -p $(HANDOFF_DIR)/bmtx_port
	@cp $(TOP_VIEWS)/bmtx_port.lef $(HANDOFF_CORNERS:%=$(TOP_VIEWS)/bmtx_port_%.lib) $(HANDOFF_DIR)/bmtx_port/
	@cp $(PORT_HANDOFF_OUT)/*.lib $(PORT_HANDOFF_OUT)/*.sdc $(PORT_HANDOFF_OUT)/*.v $(HANDOFF_DIR)/bmtx_port/
	@cp $(PORT_BUILD)/6_final.gds $(HANDOFF_DIR)/bmtx_port/bmtx_port.gds
	@for corner in $(HANDOFF_CORNERS); do cp $(PORT_BUILD)/6_final.spef $(HANDOFF_DIR)/bmtx_port/bmtx_port_$$corner.spef; done
	@printf '%s\n' "bmtx_port_*.spef: one extraction for every corner, since the kit has one set of extraction rules" \
	  > $(HANDOFF_DIR)/bmtx_port/notes.txt
	$(call handoff_check,bmtx_port,400g 200g shift,,,,,)

# The top keeps no Liberty view in shift mode (top-handoff writes its SDC
# alone). Its Liberty views rest on the partitions' Liberty and on the FIFO
# macro's typical view, used at every corner, so they are estimates.
handoff-top: handoff-port top-handoff $(TOP_BUILD)/6_final.gds
	@rm -rf $(HANDOFF_DIR)/bmtx && mkdir -p $(HANDOFF_DIR)/bmtx
	@cp $(HANDOFF_OUT)/*.lib $(HANDOFF_OUT)/*.sdc $(HANDOFF_OUT)/*.v $(HANDOFF_OUT)/bmtx.lef $(HANDOFF_DIR)/bmtx/
	@cp $(TOP_BUILD)/6_final.gds $(HANDOFF_DIR)/bmtx/bmtx.gds
	@for corner in $(HANDOFF_CORNERS); do cp $(TOP_BUILD)/6_final.spef $(HANDOFF_DIR)/bmtx/bmtx_$$corner.spef; done
	@printf '%s\n' \
	  "bmtx_400g_*.lib, bmtx_200g_*.lib: estimates, timed with the FIFO macro's typical view at every corner and with the partitions' Liberty views" \
	  "bmtx_*.spef: one extraction for every corner, since the kit has one set of extraction rules" \
	  "bmtx.gds: the 48 fakeregfile_64x64 cells are empty, since the kit has no layout of the macro" \
	  "shift mode: SDC only, no Liberty view" > $(HANDOFF_DIR)/bmtx/notes.txt
	$(call handoff_check,bmtx,400g 200g,shift,$(HANDOFF_MACRO_LIB) $(HANDOFF_DIR)/bmtx_port/bmtx_port_CORNER.lib,$(HANDOFF_MACRO_LEF) $(HANDOFF_DIR)/bmtx_port/bmtx_port.lef,HANDOFF_NOTCH=1,fakeregfile_64x64)
