# Repair on extracted wires

# Mend the hold misses of a few picoseconds that extraction shows on scan inputs after routing, give setup at the
# slow corner a margin for the fast-corner hold ECO that follows, and route the changed nets again. The hold
# buffer cells are freed here too.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_routed_timing -hold_margin 5 -setup_margin 10 \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
