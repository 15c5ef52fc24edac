# Hornet-PZU flow settings, power-recovery revision

# The final revision's settings, on the base revision's floorplan. The macro clock gates of this revision are
# found by the detach and branch steps of the clock tree stage, which hang the gates' clock pins on the early
# macro branch.
include $(dir $(DESIGN_CONFIG))config_final.mk

# placement
# Hold the west-edge port registers at their pins through global placement, from the chain stitching step.
export PORT_REGISTER_PLACE = 1
# Set the macro clock gates beside their macros ahead of legalization, then release the fences and add the spares.
export PRE_DETAIL_PLACE_TCL = $(dir $(DESIGN_CONFIG))macro_gate_place.tcl
# Hold the spare cells where detailed placement put them, so that later legalization moves other cells around the
# clusters, and add clusters beside the register block, sequencer, operation decoder and egress.
export POST_DETAIL_PLACE_TCL = $(dir $(DESIGN_CONFIG))spare_hold.tcl
export SPARE_UNITS = register_block u_axi_regs.*,u_core_regs.* sequencer u_ingress.u_sequencer.* \
    operation_decoder u_ingress.u_op_decode.* egress u_egress.*

# clock trees
# Tap each gate of input port registers where its registers' mean arrival at the slow corner comes nearest the
# target, and never more than the window from the mean at either corner. Counting levels put them 34 ps early to
# 22 ps late (run r25).
export PORT_REGISTER_TARGET = -5
export PORT_REGISTER_WINDOW = 25
