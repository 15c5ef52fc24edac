# Hornet-PZU flow settings, power-recovery revision

# The final revision's settings, on the base revision's floorplan. The macro clock gates of this revision are
# found by the detach and branch steps of the clock tree stage, which hang the gates' clock pins on the early
# macro branch.
include $(dir $(DESIGN_CONFIG))config_final.mk

# placement
# Set the macro clock gates beside their macros ahead of legalization, then release the fences and add the spares.
export PRE_DETAIL_PLACE_TCL = $(dir $(DESIGN_CONFIG))macro_gate_place.tcl
