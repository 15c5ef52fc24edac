# Global routing reserves

# Keep a quarter of M2 and M3 for pin access, and less on the layers above, which reach no cell pin. A uniform
# 25% left 20,700 tracks of overflow after the tree, none of them on an edge short of real tracks. Set here and
# not at the floorplan, so that the placer does not swell cells for it.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.1
