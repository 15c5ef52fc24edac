# Hornet-PZU flow settings, final revision

include $(dir $(DESIGN_CONFIG))config.mk

# The die, rows, tracks, macro places, pin shapes and power grid come from the base revision's database.
export FLOORPLAN_DEF = $(BASE_FLOORPLAN_DEF)
export BASE_GRID_DEF
export PRE_FLOORPLAN_TCL =
export POST_FLOORPLAN_TCL = $(dir $(DESIGN_CONFIG))floorplan_from_base.tcl
export PDN_TCL = $(dir $(DESIGN_CONFIG))grid_from_base.tcl

# placement
# Buffer the ports with a real buffer. Left to choose, placement took delay cells, which cost the source ports'
# setup into the stage 15 to 20 ps (run r18).
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L

# clock trees
# Keep delay cells out of the trees, which the final revision's flow no longer bars, and give the tree the base
# revision's buffer kinds.
export CTS_ARGS = -max_skew 30 -buf_list {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
    BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L \
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# The stage's lane gates took their registers about 30 ps past the mean arrival and launched the conversion late,
# so they hang two buffers higher (run r17). Through one small buffer they came 37 ps before the mean, at the
# sign-off's port-register limit (run r18), so they take two.
export PORT_REGISTER_LEVELS = 2
export PORT_REGISTER_BUFFERS = 2

# routing
# The base revision's reserves. Global routing may end with a few dozen tracks over in the west region, which
# detailed routing takes (run r17).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -allow_congestion -verbose
