# Hornet-PZU flow settings, speed grade at 1,500 MHz

# The power-recovery revision's settings with the speed grade's constraints.
include $(dir $(DESIGN_CONFIG))config_final_lp.mk

export SDC_FILE = $(dir $(DESIGN_CONFIG))../constraints/func_1500.sdc
export FUNC_SDC_FILE = $(dir $(DESIGN_CONFIG))../constraints/func_1500.sdc

# clock trees
# Size up the egress head gate before the tree is built.
export PRE_CTS_TCL = $(dir $(DESIGN_CONFIG))pre_cts_1500.tcl
export EGRESS_GATE_MASTER = ICGx4_ASAP7_75t_L
# Hang the source lanes' gates 20 ps ahead of the mean: their input paths carried up to 210 ps of hold cells at the
# slow corner, and the clamp paths that miss start at their registers (run r35).
export PORT_REGISTER_TARGET = -20
