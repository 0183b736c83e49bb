# Synthesis and kit update

FLOW_HOME     ?= /opt/orfs/flow
ORFS_WORK      = build/orfs
SYNTH_NETLIST  = $(ORFS_WORK)/results/asap7/ptb/$(or $(FLOW_VARIANT),base)/1_2_yosys.v
KIT_UPDATE     = build/kit_update

# The platform assigns DONT_USE_CELLS outright, so the whole list goes on
# the command line. DFFHQx4 has no scan twin, and the RVT cells are read
# only for the ports' driving cell.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R \
                 FAx1_ASAP7_75t_SL MAJ*_ASAP7_75t_SL

ORFS = TMPDIR=/tmp TERM=$${TERM:-xterm} $(MAKE) --no-print-directory \
       -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
       DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ORFS_WORK) \
       DONT_USE_CELLS="$(SYNTH_DONT_USE)"

.PHONY: synth kit-update clean-synth

# ORFS checks its own dependencies, so synth always asks it
synth:
	$(ORFS) synth
	@echo "Netlist: $(SYNTH_NETLIST)"

$(SYNTH_NETLIST):
	$(ORFS) synth

kit-update:
	flow/kit_update.py $(KIT_UPDATE)

clean-synth:
	$(ORFS) clean_synth
