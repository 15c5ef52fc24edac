# Repair on extracted wires

# Mend the hold misses of a few picoseconds that extraction shows on scan inputs after routing, at both corners,
# and route the changed nets again.
repair_routed_timing -hold_margin 5 -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
