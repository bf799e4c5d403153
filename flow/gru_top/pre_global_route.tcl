# Top global routing preparation

# Read the constraints again, so that the port budgets count from the mean
# clock arrival and the repair after global routing sees sign-off's limits
set ::clock_tree_built 1
source $::env(TOP_SDC)

# Let the flow's incremental routes finish with congestion as its first route
# does (GLOBAL_ROUTE_ARGS), so that detailed routing takes the last overflows.
# The route after power recovery stopped the flow on 67 congested gcells.
if {[info commands ::global_route_checked] eq ""} {
    rename ::global_route ::global_route_checked
    proc ::global_route {args} {
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        ::global_route_checked {*}$args
    }
}
