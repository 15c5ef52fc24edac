# Hornet-PZU flow settings, final revision

include $(dir $(DESIGN_CONFIG))config.mk

# The die, rows, tracks, macro places, pin shapes and power grid come from the base revision's database.
export FLOORPLAN_DEF = $(BASE_FLOORPLAN_DEF)
export BASE_GRID_DEF
export PRE_FLOORPLAN_TCL =
export POST_FLOORPLAN_TCL = $(dir $(DESIGN_CONFIG))floorplan_from_base.tcl
export PDN_TCL = $(dir $(DESIGN_CONFIG))grid_from_base.tcl

# routing
# The base revision's reserves. Global routing may end with a few dozen tracks over in the west region, which
# detailed routing takes (run r17).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -allow_congestion -verbose
