# Gate-level simulation checks

SCAN_NETLIST  ?= build/pnr/6_final.v
SCAN_CHAINS   ?= $(dir $(SCAN_NETLIST))reports/scan_chains.txt
XPROP_NETLIST ?= build/orfs/results/asap7/ptb/base/1_2_yosys.v

.PHONY: check-scan check-xprop check-xprop-rtl check-sim-cases

# Shift through every chain of the stitched netlist
check-scan:
	tests/scan_shift/run.sh $(SCAN_NETLIST) $(SCAN_CHAINS)

# Hold the control outputs known after reset, four-state
check-xprop:
	tests/xprop/run.sh netlist $(XPROP_NETLIST)

check-xprop-rtl:
	tests/xprop/run.sh rtl

# Feed both checks bad inputs, each of which they must refuse
check-sim-cases:
	tests/cases/sim_checks.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(XPROP_NETLIST)
