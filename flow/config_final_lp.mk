# Hornet-PZU flow settings, power-recovery revision

# The final revision's settings, on the base revision's floorplan. The macro clock gates of this revision are
# found by the detach and branch steps of the clock tree stage, which hang the gates' clock pins on the early
# macro branch.
include $(dir $(DESIGN_CONFIG))config_final.mk
