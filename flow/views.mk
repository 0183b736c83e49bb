# Hand-off views of the frozen and the ECO layout

VIEWS_SAVED_GOAL := $(.DEFAULT_GOAL)

VIEWS_DIR     ?= build/views
VIEWS_CORNERS  = SS TT FF
VIEWS_MODES    = func=constraints/func.sdc shift=constraints/shift.sdc
VIEWS_SDC     ?= constraints/views.sdc

# Each session runs on one thread, so that make -j 4 stays on four
VIEWS_RUN = PNR_THREADS=1 $(OPENROAD) -no_init -no_splash -exit -threads 1

# Rules for one layout: its name, its folder, its platform, and the
# prerequisites that its files are made from
define views_rules
$(VIEWS_DIR)/$(1):
	mkdir -p $$@

$(VIEWS_DIR)/$(1)/ptb.gds: $(4) | $(VIEWS_DIR)/$(1)
	cp $(2)/6_final.gds $$@

$(VIEWS_DIR)/$(1)/ptb.lef $(VIEWS_DIR)/$(1)/ptb.v $(VIEWS_DIR)/$(1)/ptb_physical.v &: \
    $(4) $(PNR_SCRIPTS)/views_layout.tcl | $(VIEWS_DIR)/$(1)
	PLATFORM_DIR=$(3) PNR_RESULTS=$(VIEWS_DIR)/$(1) VIEWS_DB=$(2)/6_final.odb VIEWS_DIR=$(VIEWS_DIR)/$(1) \
	  $(VIEWS_RUN) -log $(VIEWS_DIR)/$(1)/layout.log $(PNR_SCRIPTS)/views_layout.tcl

$(VIEWS_DIR)/$(1)/ptb_pins.csv: $(VIEWS_DIR)/$(1)/ptb.lef

$(VIEWS_DIR)/$(1)/ptb_%.lib: $(4) $(VIEWS_SDC) $(PNR_SCRIPTS)/views_model.tcl | $(VIEWS_DIR)/$(1)
	PLATFORM_DIR=$(3) PNR_RESULTS=$(VIEWS_DIR)/$(1) VIEWS_DB=$(2)/6_final.odb VIEWS_SPEF=$(2)/6_final.spef \
	  VIEWS_SDC=$(VIEWS_SDC) VIEWS_CORNER=$$* VIEWS_DIR=$(VIEWS_DIR)/$(1) \
	  $(VIEWS_RUN) -log $(VIEWS_DIR)/$(1)/model_$$*.log $(PNR_SCRIPTS)/views_model.tcl

# ASAP7 has one set of extraction rules, so every corner's SPEF is the
# same extraction
$(VIEWS_DIR)/$(1)/ptb_%.spef: $(4) | $(VIEWS_DIR)/$(1)
	cp $(2)/6_final.spef $$@

$(VIEWS_DIR)/$(1)/ptb_%.sdc: $(4) $(PNR_SDC_FILES) $(PNR_SCRIPTS)/views_sdc.tcl | $(VIEWS_DIR)/$(1)
	PLATFORM_DIR=$(3) PNR_RESULTS=$(VIEWS_DIR)/$(1) PNR_SLOW_LIBS="$(5)" PNR_FAST_LIBS="$(6)" \
	  VIEWS_DB=$(2)/6_final.odb VIEWS_SPEF=$(2)/6_final.spef VIEWS_DIR=$(VIEWS_DIR)/$(1) VIEWS_MODE=$$* \
	  VIEWS_MODE_SDC=$$(patsubst $$*=%,%,$$(filter $$*=%,$(VIEWS_MODES))) \
	  $(VIEWS_RUN) -log $(VIEWS_DIR)/$(1)/sdc_$$*.log $(PNR_SCRIPTS)/views_sdc.tcl

views-$(1): $(addprefix $(VIEWS_DIR)/$(1)/,ptb.gds ptb.lef ptb.v ptb_physical.v ptb_pins.csv \
    $(foreach corner,$(VIEWS_CORNERS),ptb_$(corner).lib ptb_$(corner).spef) \
    $(foreach mode,$(VIEWS_MODES),ptb_$(firstword $(subst =, ,$(mode))).sdc))
endef

$(eval $(call views_rules,frozen,$(PNR_DIR),$(PLATFORM_DIR),$(PNR_DIR)/6_final.gds,$(PNR_SLOW_LIBS),$(PNR_FAST_LIBS)))
$(eval $(call views_rules,eco,$(ECO_DIR),$(ECO_KIT),$(ECO_DIR)/6_final.gds,$(ECO_SLOW_LIBS),$(ECO_FAST_LIBS)))

.PHONY: views views-frozen views-eco clean-views

views: views-frozen views-eco

clean-views:
	rm -rf $(VIEWS_DIR)

.DEFAULT_GOAL := $(VIEWS_SAVED_GOAL)
