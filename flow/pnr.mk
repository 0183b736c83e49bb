# Floorplan to detailed placement

PNR_SAVED_GOAL := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow
OPENROAD  ?= openroad
PNR_DIR   ?= build/pnr

# Inputs
export PNR_NETLIST  ?= build/orfs/results/asap7/ptb/base/1_2_yosys.v
export PNR_SDC      ?= constraints/flow.sdc
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PNR_RESULTS  := $(PNR_DIR)
export PNR_THREADS  ?= 4
PNR_SDC_FILES        = $(PNR_SDC) $(wildcard constraints/*.sdc)

# Constraints: inputs bounded by set_max_delay alone, with no input delay
export PNR_ASYNC_INPUTS ?= core_rst_n cfg_rst_n

# Floorplan
export PNR_UTILIZATION  ?= 0.50
export PNR_ASPECT_RATIO ?= 1.4
# Die frozen at RTL freeze, width and height in um, or auto to size it from
# the netlist at PNR_UTILIZATION
export PNR_DIE_SIZE     ?= 189.540 265.410
export PNR_CORE_MARGIN  ?= 2.16

# Macros, in um
export PNR_MACRO_HALO   ?= 2.16
export PNR_SOUTH_STRIP  ?= 10.8
export PNR_EDGE_CHANNEL ?= 15.12
export PNR_LANE_CHANNEL ?= 8.64

# Pins, in tracks of each layer
export PNR_PIN_PITCH_M4 ?= 3
export PNR_PIN_PITCH_M6 ?= 2

# Scan
export PNR_SCAN_ENABLE ?= scan_en
export PNR_RESET_SYNC_FLOPS ?= 4
export PNR_CORE_CHAINS ?= 24
export PNR_CFG_CHAINS ?= 1
export PNR_CHAIN_LENGTH ?= 1000

# IR estimate, in mW and V: the workload power of run clean_8023950, of which
# the register files take their Liberty figure
export PNR_POWER_MW ?= 146
export PNR_SUPPLY_V ?= 0.70

# Placement and routing layers
export PNR_TAP_CELL      ?= TAPCELL_ASAP7_75t_L
export PNR_TAP_DISTANCE  ?= 25
# Target density of global placement. With the CompData requester IDs in
# the entries (16d5baa) the east edge's port box at (160, 50) to (189.5,
# 115) um placed at 68.4% against 61.1% before, and its global route after
# the repair kept its overflow at the east and west port edges. At 0.58
# that box placed at 64.2% and setup at -101.9 ps (TNS -11.5 ns) against
# -111.7 ps (TNS -13.5 ns) at 0.62; at 0.55, -116.6 ps with the same
# densities (runs place_density_58, place_density_55 and place_origin).
export PNR_PLACE_DENSITY ?= 0.58
export PNR_TIMING_DRIVEN ?= 1
export PNR_PLACE_REPAIR  ?= 1
export PNR_PLACE_REPAIR_TNS    ?= 20
export PNR_PLACE_REPAIR_PASSES ?= 6
# How far, in um, legalization may move a cell that finds no site within
# the default reach
export PNR_PLACE_REACH ?= 80
# Inflate cells where the placer's estimate is congested, which took the
# probe's overflow down by a factor of five (run place_routability)
export PNR_ROUTABILITY_DRIVEN ?= 1
export PNR_TIMING_OVERFLOW ?= 30
# Guide regions for global placement, as name x0 y0 x1 y1 (um) and instance
# patterns, guides separated by semicolons, or none. The data pickers are
# held over the tracker's middle: left alone they went to the north edge,
# 200 um from the lanes whose read address they drive, and placed setup
# was -288 ps on that address (runs place_repairs and place_guide). The box
# is about four times the guided cells' area, because no other cell enters
# it during global placement (runs place_sets_decode and place_sets_guide24).
export PNR_PLACE_GUIDES ?= data_pickers 78 136 102 154 \
  u_tracker.u_pick_chi_data.* u_tracker.u_pick_host_data.* \
  u_tracker.late_fast* u_tracker.retry* u_arbiter.retry*
# How a guide holds its instances: a region over its box (region), or
# fixed seeds on a grid over its box, released after global placement (seed)
export PNR_PLACE_GUIDE_MODE ?= region
# Boxes whose cell density global placement caps, as x0 y0 x1 y1 (um) and
# a percentage, boxes separated by semicolons, or none. The global routes
# of the repaired RTL overflowed at the host data ports in the south-west
# and the fabric data ports on the east edge, where placement had packed
# 64 to 70% of the free area against 57% over the core (record
# route_density.rst). These two boxes, capped at 80%, took the global
# placement of b95d604 from 66.6% to 56.0% in the west box and from 61.2%
# to 49.8% in the east box, and its setup on the placement's estimate from
# -486.3 to -426.5 ps (runs place_current and place_boxes).
export PNR_DENSITY_BOXES ?= 0 0 35 70 80; 160 50 189.54 115 80
# The fixed cell that stands in for the capped share of a box
export PNR_DENSITY_CELL ?= DECAPx10_ASAP7_75t_L
# More global placement options, appended to the ones above
export PNR_PLACE_OPTIONS ?=
export PNR_MIN_LAYER     ?= M2
export PNR_MAX_LAYER     ?= M7

# Repair cells: no fractional drives, no cell that the kit update bans, and
# no RVT, which synthesis reads only for the ports' driving cell. Repair may
# size the SDFH scan flops, whose one output is QN: an SDFHx1 drove the
# allocator's candidate compares over long wires in 139 ps (run place_origin).
export PNR_DONT_USE      ?= *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_* \
                            *_ASAP7_75t_R FAx1_ASAP7_75t_SL MAJ*_ASAP7_75t_SL

PNR_SCRIPTS = flow/scripts
PNR_RUN     = $(OPENROAD) -no_init -no_splash -exit -threads $(PNR_THREADS)
PNR_LOGS    = $(PNR_DIR)/logs

$(PNR_LOGS):
	mkdir -p $@

# One database for each stage
$(PNR_DIR)/2_floorplan.odb: $(PNR_NETLIST) $(PNR_SDC_FILES) $(PNR_SCRIPTS)/floorplan.tcl $(PNR_SCRIPTS)/common.tcl | $(PNR_LOGS)
	$(PNR_RUN) -log $(PNR_DIR)/logs/2_floorplan.log $(PNR_SCRIPTS)/floorplan.tcl

$(PNR_DIR)/3_place_macros.odb: $(PNR_DIR)/2_floorplan.odb $(PNR_SCRIPTS)/place_macros.tcl | $(PNR_LOGS)
	$(PNR_RUN) -log $(PNR_DIR)/logs/3_place_macros.log $(PNR_SCRIPTS)/place_macros.tcl

$(PNR_DIR)/3_place_pins.odb: $(PNR_DIR)/3_place_macros.odb $(PNR_SCRIPTS)/place_pins.tcl | $(PNR_LOGS)
	$(PNR_RUN) -log $(PNR_DIR)/logs/3_place_pins.log $(PNR_SCRIPTS)/place_pins.tcl

$(PNR_DIR)/3_scan_swap.odb: $(PNR_DIR)/3_place_pins.odb $(PNR_SCRIPTS)/scan_swap.tcl | $(PNR_LOGS)
	$(PNR_RUN) -log $(PNR_DIR)/logs/3_scan_swap.log $(PNR_SCRIPTS)/scan_swap.tcl

$(PNR_DIR)/3_tapcell.odb: $(PNR_DIR)/3_scan_swap.odb $(PNR_SCRIPTS)/tapcell.tcl | $(PNR_LOGS)
	$(PNR_RUN) -log $(PNR_DIR)/logs/3_tapcell.log $(PNR_SCRIPTS)/tapcell.tcl

$(PNR_DIR)/3_pdn.odb: $(PNR_DIR)/3_tapcell.odb $(PNR_SCRIPTS)/pdn.tcl | $(PNR_LOGS)
	$(PNR_RUN) -log $(PNR_DIR)/logs/3_pdn.log $(PNR_SCRIPTS)/pdn.tcl

$(PNR_DIR)/4_global_place.odb: $(PNR_DIR)/3_pdn.odb $(PNR_SDC_FILES) $(PNR_SCRIPTS)/global_place.tcl | $(PNR_LOGS)
	$(PNR_RUN) -log $(PNR_DIR)/logs/4_global_place.log $(PNR_SCRIPTS)/global_place.tcl

$(PNR_DIR)/5_detail_place.odb: $(PNR_DIR)/4_global_place.odb $(PNR_SCRIPTS)/detail_place.tcl | $(PNR_LOGS)
	$(PNR_RUN) -log $(PNR_DIR)/logs/5_detail_place.log $(PNR_SCRIPTS)/detail_place.tcl

# Reports on the placed database
$(PNR_DIR)/reports/placed.rpt: $(PNR_DIR)/5_detail_place.odb $(PNR_SCRIPTS)/report_placed.tcl | $(PNR_LOGS)
	$(PNR_RUN) -log $(PNR_DIR)/logs/report_placed.log $(PNR_SCRIPTS)/report_placed.tcl

$(PNR_DIR)/reports/ir_estimate.rpt: $(PNR_DIR)/5_detail_place.odb $(PNR_SCRIPTS)/ir_estimate.tcl | $(PNR_LOGS)
	$(PNR_RUN) -log $(PNR_DIR)/logs/ir_estimate.log $(PNR_SCRIPTS)/ir_estimate.tcl

# A database with one lane macro turned, which the check must refuse
$(PNR_DIR)/cases/turned_macro.odb: $(PNR_DIR)/5_detail_place.odb tests/cases/turned_macro.tcl | $(PNR_LOGS)
	$(PNR_RUN) -log $(PNR_DIR)/logs/turned_macro.log tests/cases/turned_macro.tcl

.PHONY: floorplan place ir-estimate check-floorplan clean-pnr

floorplan: $(PNR_DIR)/3_pdn.odb

place: $(PNR_DIR)/5_detail_place.odb $(PNR_DIR)/reports/placed.rpt

ir-estimate: $(PNR_DIR)/reports/ir_estimate.rpt

# Items of the floorplan check that are known misses, separated by
# semicolons. The start utilization is one: the outline was sized for 50% of
# the frozen netlist and is fixed by the specification's die-area goal,
# while the repairs since freeze add cells into it. Their last, the requester
# IDs that CompData takes from its entry (768 flops), took the start from
# 50.36% to 51.32%, outside the check's band of 49% to 51%.
export PNR_CHECK_LISTED ?= start utilization

# The check must pass on the placed database, and refuse the turned macro
# for its orientation
PNR_CHECK = PNR_CHECK_START_DB=$(PNR_DIR)/3_pdn.odb $(PNR_RUN) tests/check_floorplan.tcl

check-floorplan: $(PNR_DIR)/5_detail_place.odb $(PNR_DIR)/cases/turned_macro.odb | $(PNR_LOGS)
	PNR_CHECK_DB=$(PNR_DIR)/5_detail_place.odb $(PNR_CHECK)
	@echo "check-floorplan: the turned macro must fail"
	@PNR_CHECK_DB=$(PNR_DIR)/cases/turned_macro.odb $(PNR_CHECK) > $(PNR_DIR)/logs/turned_macro_check.log 2>&1; \
	status=$$?; grep 'check_floorplan:' $(PNR_DIR)/logs/turned_macro_check.log; \
	if [ $$status -ne 0 ] && grep -q 'FAIL macro orientation' $(PNR_DIR)/logs/turned_macro_check.log; then \
	  echo "check-floorplan: the turned macro was refused"; \
	else \
	  echo "check-floorplan: FAIL: the turned macro was not refused for its orientation"; exit 1; \
	fi

clean-pnr:
	rm -rf $(PNR_DIR)

.DEFAULT_GOAL := $(PNR_SAVED_GOAL)
