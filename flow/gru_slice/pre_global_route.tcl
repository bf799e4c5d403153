# Slice global routing preparation

# The stage reads the SDC that the flow wrote after the clock tree, whose port
# delays name one register's clock pin. Read the constraints again, so that the
# port budgets count from the mean arrival at this stage's parasitics and the
# repair after global routing sees the same limits as sign-off.
set ::clock_tree_built 1
source $::env(SLICE_SDC)

# Setup margin of the repair after global routing (config.mk)
set ::env(SETUP_SLACK_MARGIN) $::env(ROUTE_SETUP_MARGIN)

# Transition margin of the same repair. S11, built without it, read three pins
# at sign-off up to 0.3247 ns against the 0.32 ns limit.
set ::env(SLEW_MARGIN) $::env(ROUTE_SLEW_MARGIN)
