# Placement fanout bound

# Bound the fanout in the placement repairs only. The tree builder clusters
# its sinks to a fanout limit of the design, so the limit would also rebuild
# the clock tree if the flow constraints carried it.
set_max_fanout $::env(PLACE_MAX_FANOUT) [current_design]
