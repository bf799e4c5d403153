# Placement repair limits

# Bound the fanout in the placement repairs only. The tree builder clusters
# its sinks to a fanout limit of the design, so the limit would also rebuild
# the clock tree if the flow constraints carried it.
set_max_fanout $::env(PLACE_MAX_FANOUT) [current_design]

# Hold the slice pins and the ports to the cells' transition limit, since
# their views carry none. Without it the placement left the clear-error,
# drain and test-mode nets at 320 to 420 ps on the slices' pins.
set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
