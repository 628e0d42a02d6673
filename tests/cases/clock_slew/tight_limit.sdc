# =============================================================================
# tight_limit.sdc            Bad clock slew input, limit below the tree's edges
# =============================================================================

# Read after a mode's constraints. The check takes the smallest clock-path
# limit that the constraints set, and no tree built for 0.20 ns at the slow
# corner has every pin under 0.10 ns at the typical one.
set_max_transition -clock_path 0.10 [all_clocks]
