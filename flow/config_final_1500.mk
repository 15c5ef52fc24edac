# Hornet-PZU flow settings, speed grade at 1,500 MHz

# The power-recovery revision's settings with the speed grade's constraints.
include $(dir $(DESIGN_CONFIG))config_final_lp.mk

export SDC_FILE = $(dir $(DESIGN_CONFIG))../constraints/func_1500.sdc
export FUNC_SDC_FILE = $(dir $(DESIGN_CONFIG))../constraints/func_1500.sdc
