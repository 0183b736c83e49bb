# Layout and clock check

# The check reads the final database and its extraction, for example
#   make check-layout LAYOUT_CHECK_DB=build/route_stub/6_final.odb
# A database without an extraction is timed on placement estimates with
# LAYOUT_CHECK_SPEF=placement.
export LAYOUT_CHECK_DB   ?= $(PNR_DIR)/6_final.odb
export LAYOUT_CHECK_SPEF ?= $(basename $(LAYOUT_CHECK_DB)).spef

# Modes as NAME=SDC, the main one first
LAYOUT_MODES ?= func=constraints/func.sdc shift=constraints/shift.sdc
export LAYOUT_CHECK_MODES = $(LAYOUT_MODES)
LAYOUT_MODE_NAMES = $(foreach mode,$(LAYOUT_MODES),$(firstword $(subst =, ,$(mode))))

# The specification's caps, in ps and percent. The tree's design targets
# are PNR_INSERTION_TARGET and PNR_SKEW_TARGET.
export LAYOUT_INSERTION_LIMIT ?= 350
export LAYOUT_SKEW_LIMIT      ?= 80
export LAYOUT_SLVT_LIMIT      ?= 35

# The kit's Liberty files, from which the banned list is taken
export BANNED_LIB_DIR ?= $(PLATFORM_DIR)/lib/NLDM

# A run that hangs is stopped after LAYOUT_TIMEOUT seconds, and fails
LAYOUT_TIMEOUT ?= 3600
LAYOUT_CHECK = timeout $(LAYOUT_TIMEOUT) $(PNR_RUN) tests/check_layout.tcl

.PHONY: check-layout check-layout-cases

# Run the check once for each mode
check-layout:
	@status=0; \
	for mode in $(LAYOUT_MODE_NAMES); do \
	  echo "check-layout: mode $$mode on $(LAYOUT_CHECK_DB)"; \
	  LAYOUT_CHECK_MODE=$$mode $(LAYOUT_CHECK) || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-layout: FAIL"; exit 1; fi; \
	echo "check-layout: PASS"

# Every bad input must end the check with a failure and its own FAIL line.
# Edited copies of the checked database are timed on placement estimates,
# because its extraction no longer matches them.
LAYOUT_CASES     ?= $(PNR_DIR)/cases/layout
LAYOUT_FAULTS     = clock_moved slvt_swapped banned_added clock_cut
LAYOUT_MAIN_MODE  = $(firstword $(LAYOUT_MODE_NAMES))

# Run the check on a case and demand a failure with the given FAIL line
define layout_case
	@echo "check-layout-cases: $(1) must fail"
	@$(2) LAYOUT_CHECK_MODE=$(LAYOUT_MAIN_MODE) $(LAYOUT_CHECK) > $(LAYOUT_CASES)/$(1).log 2>&1; \
	status=$$?; grep 'check_layout:' $(LAYOUT_CASES)/$(1).log; \
	if [ $$status -ne 0 ] && grep -q '$(3)' $(LAYOUT_CASES)/$(1).log; then \
	  echo "check-layout-cases: $(1) was refused"; \
	else \
	  echo "check-layout-cases: FAIL: $(1) was not refused with '$(3)'"; exit 1; \
	fi
endef

# Leave out the LVT buffers and inverters at both corners, or at SS alone
LAYOUT_LVT_BUFFERS = %/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz %/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz
LAYOUT_SLOW_PART = $(filter-out $(LAYOUT_LVT_BUFFERS),$(PNR_SLOW_LIBS))
LAYOUT_FAST_PART = $(filter-out $(LAYOUT_LVT_BUFFERS),$(PNR_FAST_LIBS))

# Write the faulty copies afresh each time, so that they follow the database
check-layout-cases:
	mkdir -p $(LAYOUT_CASES)
	for fault in $(LAYOUT_FAULTS); do \
	  LAYOUT_CASE=$$fault LAYOUT_CASE_BASE=$(LAYOUT_CHECK_DB) LAYOUT_CASE_OUTPUT=$(LAYOUT_CASES)/$$fault.odb \
	    $(PNR_RUN) -log $(LAYOUT_CASES)/$${fault}_write.log tests/cases/layout_faults.tcl > /dev/null || exit 1; \
	  grep -E '^(Moved|Swapped|Took|Wrote)' $(LAYOUT_CASES)/$${fault}_write.log; \
	done
	$(call layout_case,clock_moved,LAYOUT_CHECK_DB=$(LAYOUT_CASES)/clock_moved.odb LAYOUT_CHECK_SPEF=placement,FAIL clock \(insertion\|skew\))
	$(call layout_case,slvt_swapped,LAYOUT_CHECK_DB=$(LAYOUT_CASES)/slvt_swapped.odb LAYOUT_CHECK_SPEF=placement,FAIL SLVT share)
	$(call layout_case,banned_added,LAYOUT_CHECK_DB=$(LAYOUT_CASES)/banned_added.odb LAYOUT_CHECK_SPEF=placement,FAIL banned cells: 1 found)
	$(call layout_case,clock_cut,LAYOUT_CHECK_DB=$(LAYOUT_CASES)/clock_cut.odb LAYOUT_CHECK_SPEF=placement,FAIL clock pins)
	$(call layout_case,clock_slew,LAYOUT_CHECK_MODES="$(LAYOUT_MAIN_MODE)=tests/cases/clock_slew.sdc",FAIL clock-path slew $(LAYOUT_MAIN_MODE) SS)
	$(call layout_case,missing_database,LAYOUT_CHECK_DB=$(LAYOUT_CASES)/missing.odb,FAIL: cannot run: cannot read)
	$(call layout_case,missing_liberty,PNR_SLOW_LIBS="$(LAYOUT_SLOW_PART)" PNR_FAST_LIBS="$(LAYOUT_FAST_PART)",FAIL liberty)
	$(call layout_case,missing_slow_liberty,PNR_SLOW_LIBS="$(LAYOUT_SLOW_PART)",FAIL: cannot run)
	$(call layout_case,broken_sdc,LAYOUT_CHECK_MODES="$(LAYOUT_MAIN_MODE)=tests/cases/broken.sdc",FAIL: cannot run)
	@echo "check-layout-cases: every bad input was refused"

# Route gate check: the global route that the detailed route started from,
# held to the gate of detailed routing (no overflow, setup WNS at SS on the
# routed estimate no worse than PNR_ROUTE_MIN_WNS, flow/route.mk). `make
# signoff` routes past the gate, so this check is what reports a miss of it.
ROUTE_GATE_REPORT ?= $(ROUTE_DIR)/reports/9_global_route.rpt
ROUTE_GATE_RUN     = python3 tests/check_route_gate.py --min-wns $(PNR_ROUTE_MIN_WNS)
ROUTE_GATE_CASES   = tests/cases/route_gate

# Items of the route gate check that are known misses, separated by
# semicolons (overflow; setup WNS). A listed item still prints its figure,
# and one that passes fails the check, so the listing goes once it is mended.
# Setup is one: paths of the host data picker still miss by about 200 ps
# after the repair that follows the tree (run signoff_gate), and the picker
# must be rebuilt for timing before the gate can be met.
ROUTE_GATE_LISTED ?= setup WNS

.PHONY: check-route-gate check-route-gate-cases

check-route-gate: check-route-gate-cases
	@$(ROUTE_GATE_RUN) --listed "$(ROUTE_GATE_LISTED)" $(ROUTE_GATE_REPORT)

# Run the check on a case with a listing, and demand the given status and line
define route_gate_case
	@$(ROUTE_GATE_RUN) --listed "$(2)" $(ROUTE_GATE_CASES)/$(1) > $(TMPDIR)/route_gate_case.log 2>&1; \
	status=$$?; \
	if [ $$status -eq $(3) ] && grep -q '$(4)' $(TMPDIR)/route_gate_case.log; then \
	  echo "check-route-gate-cases: $(1), listed '$(2)': status $(3) with '$(4)'"; \
	else \
	  cat $(TMPDIR)/route_gate_case.log; \
	  echo "check-route-gate-cases: FAIL: $(1), listed '$(2)': status $$status, not $(3) with '$(4)'"; exit 1; \
	fi
endef

# Each case gives its listing itself, so that the cases do not follow
# ROUTE_GATE_LISTED
check-route-gate-cases:
	$(call route_gate_case,met.rpt,,0,^check_route_gate: PASS$$)
	$(call route_gate_case,wns_missed.rpt,,1,FAIL setup WNS: -203.5 ps against -50 ps)
	$(call route_gate_case,wns_missed.rpt,setup WNS,0,MISS (listed) setup WNS: -203.5 ps against -50 ps)
	$(call route_gate_case,met.rpt,setup WNS,1,FAIL setup WNS: listed as a miss but passes)
	$(call route_gate_case,met.rpt,hold WNS,1,FAIL listed item hold WNS is not an item)
	$(call route_gate_case,overflow_left.rpt,,1,FAIL overflow: 12 against 0)
	$(call route_gate_case,wns_absent.rpt,setup WNS,1,FAIL: cannot run: .* gives no figure setup_wns_ps)
	$(call route_gate_case,wns_twice.rpt,,1,FAIL: cannot run: .* a second time)
	$(call route_gate_case,wns_garbled.rpt,setup WNS,1,FAIL: cannot run: .* not a number)
	$(call route_gate_case,missing.rpt,setup WNS,1,FAIL: cannot run: cannot read)
	@echo "check-route-gate-cases: every case gave its verdict"
