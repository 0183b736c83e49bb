# Kit-update ECO

ECO_SAVED_GOAL := $(.DEFAULT_GOAL)

# The ECO starts from the frozen final database as it stands, so that a
# newer flow script does not rebuild the frozen layout. Only a checkout
# without it builds it first.
ECO_DIR     ?= build/eco
ECO_START   ?= $(PNR_DIR)/6_final.odb
ECO_START_BUILD = $(if $(wildcard $(ECO_START)),,$(ECO_START))
ECO_LOGS     = $(ECO_DIR)/logs
ECO_KIT      = $(KIT_UPDATE)/asap7
ECO_KIT_DONE = $(KIT_UPDATE)/banned_cells.txt

# Libraries and RC of the updated kit
ECO_SLOW_LIBS = $(subst $(PLATFORM_DIR)/,$(ECO_KIT)/,$(PNR_SLOW_LIBS))
ECO_FAST_LIBS = $(subst $(PLATFORM_DIR)/,$(ECO_KIT)/,$(PNR_FAST_LIBS))

# Repair limits. The defaults repair until done; a layout that cannot close
# is bounded with ECO_SETUP_PASSES and ECO_SETUP_TNS (percent of the
# failing endpoints).
export ECO_SETUP_TNS    ?= 100
export ECO_SETUP_PASSES ?= 10000
export ECO_HOLD_PASSES  ?= 1000000
export ECO_ROUTE_ITERATIONS ?= 64

ECO_RUN = PLATFORM_DIR=$(ECO_KIT) PNR_SLOW_LIBS="$(ECO_SLOW_LIBS)" PNR_FAST_LIBS="$(ECO_FAST_LIBS)" \
          PNR_RESULTS=$(ECO_DIR) ECO_START=$(ECO_START) ECO_BANNED=$(ECO_KIT_DONE) \
          $(PNR_RUN)

$(ECO_LOGS):
	mkdir -p $@

$(ECO_KIT_DONE): flow/kit_update.py
	$(MAKE) --no-print-directory kit-update

# One database for each step
$(ECO_DIR)/1_swap.odb: $(ECO_KIT_DONE) $(PNR_SCRIPTS)/eco_swap.tcl | $(ECO_START_BUILD) $(ECO_LOGS)
	$(ECO_RUN) -log $(ECO_LOGS)/1_swap.log $(PNR_SCRIPTS)/eco_swap.tcl

$(ECO_DIR)/2_repair.odb: $(ECO_DIR)/1_swap.odb $(PNR_SDC) $(PNR_SCRIPTS)/eco_repair.tcl | $(ECO_LOGS)
	$(ECO_RUN) -log $(ECO_LOGS)/2_repair.log $(PNR_SCRIPTS)/eco_repair.tcl

$(ECO_DIR)/3_route.odb: $(ECO_DIR)/2_repair.odb $(PNR_SCRIPTS)/eco_route.tcl | $(ECO_LOGS)
	$(ECO_RUN) -log $(ECO_LOGS)/3_route.log $(PNR_SCRIPTS)/eco_route.tcl

$(ECO_DIR)/4_fill.odb: $(ECO_DIR)/3_route.odb $(PNR_SCRIPTS)/eco_fill.tcl | $(ECO_LOGS)
	$(ECO_RUN) -log $(ECO_LOGS)/4_fill.log $(PNR_SCRIPTS)/eco_fill.tcl

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/4_fill.odb $(PNR_SCRIPTS)/eco_final.tcl | $(ECO_LOGS)
	$(ECO_RUN) -log $(ECO_LOGS)/6_final.log $(PNR_SCRIPTS)/eco_final.tcl

$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef: $(ECO_DIR)/6_final.odb

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.def $(PNR_SCRIPTS)/stream_gds.py | $(ECO_LOGS)
	$(PYTHON_EXE) $(PNR_SCRIPTS)/stream_gds.py --def $< --top $(ROUTE_TOP) --output $@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(ROUTE_LEF_FILES) \
	  --gds $(ROUTE_GDS_FILES) --allow-empty 'fakeregfile_.*' 2>&1 | tee $(ECO_LOGS)/6_gds.log; \
	  test $${PIPESTATUS[0]} -eq 0

.PHONY: eco eco-swap eco-repair eco-route eco-fill eco-final clean-eco

eco: $(ECO_DIR)/6_final.gds
eco-swap: $(ECO_DIR)/1_swap.odb
eco-repair: $(ECO_DIR)/2_repair.odb
eco-route: $(ECO_DIR)/3_route.odb
eco-fill: $(ECO_DIR)/4_fill.odb
eco-final: $(ECO_DIR)/6_final.odb

clean-eco:
	rm -rf $(ECO_DIR)

.DEFAULT_GOAL := $(ECO_SAVED_GOAL)
