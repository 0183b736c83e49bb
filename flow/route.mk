# Scan stitching to GDS

ROUTE_SAVED_GOAL := $(.DEFAULT_GOAL)

# Each stage reads the database before it in ROUTE_DIR. A scratch run takes
# a copy of a placed database, for example
#   make route ROUTE_DIR=build/route_stub
ROUTE_DIR   ?= $(PNR_DIR)
ROUTE_START ?= $(ROUTE_DIR)/5_detail_place.odb
ROUTE_LOGS   = $(ROUTE_DIR)/logs
export PNR_ROUTE_START = $(ROUTE_START)

# Corners for repair and reports: the platform's WC and BC lists in every
# Vt, and the register file's only view in both
ROUTE_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
ROUTE_VTS     = RVT LVT SLVT
route_libs = $(foreach vt,$(ROUTE_VTS), \
               $(ROUTE_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
               $(ROUTE_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
               $(ROUTE_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
               $(ROUTE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
               $(ROUTE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
             $(ROUTE_LIB_DIR)/fakeregfile_128x64.lib
export PNR_SLOW_LIBS ?= $(strip $(call route_libs,SS))
export PNR_FAST_LIBS ?= $(strip $(call route_libs,FF))

# Scan stitching
export PNR_CORE_CLOCK    ?= core_clk
export PNR_CFG_CLOCK     ?= cfg_clk
export PNR_SCAN_BUFFER   ?= BUFx2_ASAP7_75t_L
export PNR_SYNC_FIRST    ?= *sync_first*
export PNR_SYNC_DEPTH    ?= 3
# Each chain ends on a flop that synthesis mapped from an active-low
# synchronous reset, so that scan_out is known once the core is out of
# reset. A chain that ended on a flop without reset left scan_out unknown
# in the four-state run of every final netlist (runs final_snapshot,
# vt_repair and eco_vt).
export PNR_CHAIN_END_FLOPS ?= *$$_SDFF_PN0_ *$$_SDFF_PN1_ *$$_SDFFE_PN0P_ *$$_SDFFE_PN1P_

# Chains restitched after the tree: a flop's branch is its clock ancestor
# this many stages up (run chain_branches)
export PNR_CHAIN_BRANCH_LEVEL ?= 2

# Clock tree, targets in ps at SS
export PNR_CLOCK_BUFFER     ?= BUFx16f_ASAP7_75t_SL
export PNR_CLOCK_WIRE_LAYER ?= M5
export PNR_CLOCK_LAYERS     ?= M5-M7
# The clock rule doubles the spacing on every clock layer, and the width on
# the layers given here (none). The kit allows only the default width and
# five times it and more on M4 to M7 (their width tables), so a double-width
# wire there is illegal. The detailed router marked such wires as Rect
# Only, and on M5 that class hardly fell between passes (runs route_final,
# route_rule_m5, route_clock_rule).
export PNR_CLOCK_WIDE_LAYERS ?= none
export PNR_CLOCK_NDR_NETS   ?= all
export PNR_INSERTION_TARGET ?= 300
export PNR_SKEW_TARGET      ?= 60

# Buffer of the delay line that brings the cfg_clk tree to core_clk's mean
export PNR_CLOCK_DELAY_BUFFER ?= BUFx2_ASAP7_75t_L

# Clock gates with more registers, or registers further apart, than this
# are split by location. With PNR_GATE_TREES=0 the gates drive their
# registers with no tree below them.
export PNR_GATE_SINKS       ?= 24
export PNR_GATE_SPAN        ?= 25
export PNR_GATE_MASTER      ?= ICGx3_ASAP7_75t_SL
export PNR_GATE_TREES       ?= 0
export PNR_CTS_OPTIONS      ?=

# Timing repair, margins in ps. A scratch run on a database whose timing
# does not matter can leave setup alone with PNR_REPAIR_SETUP=0.
export PNR_REPAIR_SETUP ?= 1
export PNR_SETUP_MARGIN ?= 0
# How far, in um, the repair's legalization may move a cell that finds no
# site within the default reach
export PNR_REPAIR_REACH ?= 80
export PNR_HOLD_MARGIN  ?= 10
# A cell that only the hold repair may use (run hold_buffer_vt)
export PNR_HOLD_BUFFER  ?= BUFx2_ASAP7_75t_R

# Slew repair once more before global routing, with the signal wire RC per
# micron scaled by the ratio of the extraction's wire capacitance to the
# placement estimate's on the routed banked layout (run route_fix)
export PNR_SIGNAL_RC_SCALE ?= 1.285

# Global route, and the gate to detailed routing (run route_resistance).
# At an adjustment of 0.25 the route after the tree and repair, with the
# clock rule on, overflowed in one spot and ran its congestion iterations
# for over an hour; at 0.15 it ends with none. The resistance-aware layer
# assignment puts the worst tenth of the nets by slack on the upper,
# less resistive layers: setup at the routed estimate went from -300.6 ps
# to -24.1 ps.
export PNR_LAYER_ADJUSTMENT ?= 0.15
export PNR_CONGESTION_ITERATIONS ?= 30
# No square is derated by default: derating the square that held most of
# a route's last markers moved its congestion into a ring around it (run
# route_derate). A square is given as x0 y0 x1 y1 in um and an adjustment.
export PNR_ROUTE_DERATE  ?= none
export PNR_DERATE_LAYERS ?= M2-M5
export PNR_GLOBAL_ROUTE_OPTIONS ?= -resistance_aware -critical_nets_percentage 10
# The repair on the routed estimate is off: with the clock rule on, the
# incremental router stopped inside it (GRT-0229), and the post-route
# repair below works from the extraction instead
export PNR_GLOBAL_ROUTE_REPAIR   ?= 0
export PNR_ROUTE_MIN_WNS    ?= -50

# With PNR_ROUTE_GATE=0 detailed routing runs past the gate, in at most
# PNR_ROUTE_ITERATIONS passes, so that a layout that misses the gate can
# still be taken to GDS and judged. `make signoff` builds its layouts so,
# and its check-route-gate (tests/layout.mk) fails on a miss of the gate.
export PNR_ROUTE_GATE       ?= 1
export PNR_ROUTE_ITERATIONS ?= 64

# Detailed route on a fixed thread count, so that a rerun gives the same wires.
# The router held 29 GB on eight threads in its second pass over the banked
# layout (run route_final), and each thread adds about 2 GB; on twelve it
# held 31 GB of the machine's 47 (run route_clock_rule). Fourteen of the
# fifteen cores, with nothing else running beside it (run route_derate).
export PNR_ROUTE_THREADS ?= 14

# Fill and layout
# Fill after routing takes no decap cell: their M1 obstructions would
# meet the routed wires. Each Vt has its own implant, and the placer fills
# a gap only with a filler of the implant beside it, so every Vt in use
# needs its fillers.
export PNR_FILL_CELLS ?= $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
ROUTE_TOP      ?= ptb
ROUTE_GDS_FILES = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ROUTE_LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
PYTHON_EXE ?= python3

ROUTE_RUN = PNR_RESULTS=$(ROUTE_DIR) $(PNR_RUN)

ifneq ($(ROUTE_LOGS),$(PNR_LOGS))
$(ROUTE_LOGS):
	mkdir -p $@
endif

# One database for each stage
$(ROUTE_DIR)/6_scan_stitch.odb: $(ROUTE_START) $(PNR_SCRIPTS)/scan_stitch.tcl $(PNR_SCRIPTS)/route_common.tcl | $(ROUTE_LOGS)
	$(ROUTE_RUN) -log $(ROUTE_LOGS)/6_scan_stitch.log $(PNR_SCRIPTS)/scan_stitch.tcl

$(ROUTE_DIR)/7_cts.odb: $(ROUTE_DIR)/6_scan_stitch.odb $(PNR_SDC) $(PNR_SCRIPTS)/cts.tcl | $(ROUTE_LOGS)
	$(ROUTE_RUN) -log $(ROUTE_LOGS)/7_cts.log $(PNR_SCRIPTS)/cts.tcl

$(ROUTE_DIR)/8_repair.odb: $(ROUTE_DIR)/7_cts.odb $(PNR_SCRIPTS)/repair.tcl $(PNR_SCRIPTS)/hold_classes.tcl | $(ROUTE_LOGS)
	$(ROUTE_RUN) -log $(ROUTE_LOGS)/8_repair.log $(PNR_SCRIPTS)/repair.tcl

$(ROUTE_DIR)/8_1_slew.odb: $(ROUTE_DIR)/8_repair.odb $(PNR_SCRIPTS)/slew_repair.tcl $(PNR_SCRIPTS)/eco_common.tcl | $(ROUTE_LOGS)
	$(ROUTE_RUN) -log $(ROUTE_LOGS)/8_1_slew.log $(PNR_SCRIPTS)/slew_repair.tcl

$(ROUTE_DIR)/9_1_global_route.odb: $(ROUTE_DIR)/8_1_slew.odb $(PNR_SCRIPTS)/global_route.tcl | $(ROUTE_LOGS)
	$(ROUTE_RUN) -log $(ROUTE_LOGS)/9_1_global_route.log $(PNR_SCRIPTS)/global_route.tcl

$(ROUTE_DIR)/9_global_route.odb: $(ROUTE_DIR)/9_1_global_route.odb $(PNR_SCRIPTS)/global_route_repair.tcl | $(ROUTE_LOGS)
	$(ROUTE_RUN) -log $(ROUTE_LOGS)/9_global_route.log $(PNR_SCRIPTS)/global_route_repair.tcl

$(ROUTE_DIR)/10_detail_route.odb: $(ROUTE_DIR)/9_global_route.odb $(PNR_SCRIPTS)/detail_route.tcl $(PNR_SCRIPTS)/eco_common.tcl | $(ROUTE_LOGS)
	$(ROUTE_RUN) -log $(ROUTE_LOGS)/10_detail_route.log $(PNR_SCRIPTS)/detail_route.tcl

# Continue a detailed route from the newest database that a run of it wrote
# (its snapshot after a pass, or 10_detail_route.odb), or from
# PNR_ROUTE_RESUME when given. The log of each continuation is kept.
ROUTE_NEWEST = $(shell ls -t $(ROUTE_DIR)/10_detail_route_snapshots/*/drt_iter*.odb \
                 $(wildcard $(ROUTE_DIR)/10_detail_route.odb) 2>/dev/null | head -1)
detail-route-resume: | $(ROUTE_LOGS)
	@resume="$${PNR_ROUTE_RESUME:-$(ROUTE_NEWEST)}"; \
	if [ -z "$$resume" ]; then echo "no detailed-route database to continue from in $(ROUTE_DIR)"; exit 1; fi; \
	log=$(ROUTE_LOGS)/10_detail_route_resume_$$(date +%Y%m%d_%H%M%S).log; \
	echo "Continuing the detailed route from $$resume, log $$log"; \
	PNR_ROUTE_RESUME=$$resume $(ROUTE_RUN) -log $$log $(PNR_SCRIPTS)/detail_route.tcl

# Post-route repair: the ECO's repair and route steps (flow/eco.mk) on the
# routed database, with the installed kit and its extraction, for what
# the routed wires broke
ROUTE_FIX_RUN = ECO_REPAIR_IN=10_detail_route ECO_REPAIR_OUT=10_1_fix \
                ECO_ROUTE_IN=10_1_fix ECO_ROUTE_OUT=10_2_fix_route $(ROUTE_RUN)

# PNR_POST_ROUTE_REPAIR selects the post-route repair:
#  vt  swaps cells between Vt flavours only, on the extraction of the
#      routed database (flow/scripts/vt_repair.tcl decides the swaps,
#      flow/scripts/vt_apply.tcl makes them on the routed database). The
#      flavours share one layout, so no wire changes and the route step
#      copies the database;
#  1   buffers and resizes on a calibrated estimate, then routes the
#      changed nets again (the ECO's repair and route steps), which costs
#      a detailed route as long as the first on this layout (run route_fix);
#  0   copies the routed database as it is.
export PNR_POST_ROUTE_REPAIR ?= vt
# Hold slack that the Vt repair aims at on the extraction, and the setup
# slack that a hold swap must leave at the swapped cell, in ps
export PNR_VT_HOLD_MARGIN ?= 2
export PNR_VT_SETUP_GUARD ?= 20

ifeq ($(PNR_POST_ROUTE_REPAIR),0)
$(ROUTE_DIR)/10_1_fix.odb: $(ROUTE_DIR)/10_detail_route.odb
	cp $< $@

$(ROUTE_DIR)/10_2_fix_route.odb: $(ROUTE_DIR)/10_1_fix.odb
	cp $< $@
else ifeq ($(PNR_POST_ROUTE_REPAIR),vt)
$(ROUTE_DIR)/10_1_fix.odb: $(ROUTE_DIR)/10_detail_route.odb $(PNR_SCRIPTS)/vt_repair.tcl $(PNR_SCRIPTS)/vt_apply.tcl $(PNR_SCRIPTS)/eco_common.tcl | $(ROUTE_LOGS)
	$(ROUTE_RUN) -log $(ROUTE_LOGS)/10_1_fix.log $(PNR_SCRIPTS)/vt_repair.tcl
	$(ROUTE_RUN) -log $(ROUTE_LOGS)/10_1_fix_apply.log $(PNR_SCRIPTS)/vt_apply.tcl

$(ROUTE_DIR)/10_2_fix_route.odb: $(ROUTE_DIR)/10_1_fix.odb
	cp $< $@
else
$(ROUTE_DIR)/10_1_fix.odb: $(ROUTE_DIR)/10_detail_route.odb $(PNR_SCRIPTS)/eco_repair.tcl $(PNR_SCRIPTS)/eco_common.tcl | $(ROUTE_LOGS)
	$(ROUTE_FIX_RUN) -log $(ROUTE_LOGS)/10_1_fix.log $(PNR_SCRIPTS)/eco_repair.tcl

$(ROUTE_DIR)/10_2_fix_route.odb: $(ROUTE_DIR)/10_1_fix.odb $(PNR_SCRIPTS)/eco_route.tcl $(PNR_SCRIPTS)/eco_common.tcl | $(ROUTE_LOGS)
	$(ROUTE_FIX_RUN) -log $(ROUTE_LOGS)/10_2_fix_route.log $(PNR_SCRIPTS)/eco_route.tcl
endif

$(ROUTE_DIR)/11_fill.odb: $(ROUTE_DIR)/10_2_fix_route.odb $(PNR_SCRIPTS)/fill.tcl | $(ROUTE_LOGS)
	$(ROUTE_RUN) -log $(ROUTE_LOGS)/11_fill.log $(PNR_SCRIPTS)/fill.tcl

$(ROUTE_DIR)/6_final.odb: $(ROUTE_DIR)/11_fill.odb $(PNR_SCRIPTS)/final.tcl | $(ROUTE_LOGS)
	$(ROUTE_RUN) -log $(ROUTE_LOGS)/6_final.log $(PNR_SCRIPTS)/final.tcl

$(ROUTE_DIR)/6_final.def $(ROUTE_DIR)/6_final.v: $(ROUTE_DIR)/6_final.odb

# Stream the layout with the kit's cells as instances
$(ROUTE_DIR)/6_final.gds: $(ROUTE_DIR)/6_final.def $(PNR_SCRIPTS)/stream_gds.py | $(ROUTE_LOGS)
	$(PYTHON_EXE) $(PNR_SCRIPTS)/stream_gds.py --def $< --top $(ROUTE_TOP) --output $@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(ROUTE_LEF_FILES) \
	  --gds $(ROUTE_GDS_FILES) --allow-empty 'fakeregfile_.*' 2>&1 | tee $(ROUTE_LOGS)/6_gds.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Congestion probe: a quick global route of any stage's database, with the
# report and an overflow map under PNR_PROBE_DIR
export PNR_PROBE_DB ?= $(ROUTE_DIR)/8_repair.odb
export PNR_PROBE_DIR ?= $(ROUTE_DIR)/probe
export PNR_PROBE_ITERATIONS ?= 3

route-probe: | $(ROUTE_LOGS)
	mkdir -p $(PNR_PROBE_DIR)
	$(ROUTE_RUN) -log $(PNR_PROBE_DIR)/route_probe.log $(PNR_SCRIPTS)/route_probe.tcl
	$(PYTHON_EXE) $(PNR_SCRIPTS)/congestion_map.py $(PNR_PROBE_DIR)/congestion.rpt \
	  $$(cut -d' ' -f1 $(PNR_DIR)/OUTLINE) $$(cut -d' ' -f2 $(PNR_DIR)/OUTLINE) $(PNR_PROBE_DIR)/congestion.png

# Usage map of a global route, rebuilt from its stored guides
export PNR_USAGE_DB   ?= $(ROUTE_DIR)/9_1_global_route.odb
export PNR_USAGE_FILE ?= $(ROUTE_DIR)/reports/9_usage.txt
USAGE_PNG ?= $(ROUTE_DIR)/usage_map.png

usage-map: | $(ROUTE_LOGS)
	$(ROUTE_RUN) -log $(ROUTE_LOGS)/usage_map.log $(PNR_SCRIPTS)/route_usage.tcl
	$(PYTHON_EXE) $(PNR_SCRIPTS)/usage_map.py $(PNR_USAGE_FILE) $(USAGE_PNG)

# Picture of a placed or routed database with the cells coloured by unit.
# It does not build the database, so that a picture never starts the flow.
PICTURE_DB    ?= $(ROUTE_DIR)/6_final.odb
PICTURE_PNG   ?= $(PNR_DIR)/unit_picture.png
PICTURE_WIDTH ?= 800

picture:
	$(PYTHON_EXE) $(PNR_SCRIPTS)/unit_picture.py $(PICTURE_DB) $(PICTURE_PNG) --width $(PICTURE_WIDTH) --openroad $(OPENROAD)

# Run figures of every stage that has run
$(ROUTE_DIR)/reports/route.rpt: $(PNR_SCRIPTS)/report_route.tcl FORCE | $(ROUTE_LOGS)
	$(ROUTE_RUN) -log $(ROUTE_LOGS)/report_route.log $(PNR_SCRIPTS)/report_route.tcl

.PHONY: scan-stitch cts repair global-route detail-route detail-route-resume fix fill final gds route route-report route-probe usage-map picture clean-route FORCE

FORCE:

scan-stitch: $(ROUTE_DIR)/6_scan_stitch.odb
cts: $(ROUTE_DIR)/7_cts.odb
repair: $(ROUTE_DIR)/8_repair.odb
global-route: $(ROUTE_DIR)/9_global_route.odb
detail-route: $(ROUTE_DIR)/10_detail_route.odb
fix: $(ROUTE_DIR)/10_2_fix_route.odb
fill: $(ROUTE_DIR)/11_fill.odb
final: $(ROUTE_DIR)/6_final.odb
gds: $(ROUTE_DIR)/6_final.gds
route: $(ROUTE_DIR)/6_final.gds
route-report: $(ROUTE_DIR)/reports/route.rpt

clean-route:
	rm -f $(foreach stage,6_scan_stitch 7_cts 8_repair 9_1_global_route 9_global_route 10_detail_route 10_1_fix 10_2_fix_route 11_fill 6_final, \
	        $(ROUTE_DIR)/$(stage).odb) $(ROUTE_DIR)/6_final.{def,v,gds,spef}
	rm -rf $(ROUTE_DIR)/10_detail_route_snapshots

.DEFAULT_GOAL := $(ROUTE_SAVED_GOAL)
