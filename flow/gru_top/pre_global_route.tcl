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

# Where incremental routes have ended congested, the antenna step after power
# recovery leaves the estimate without routes, and it stops the flow
# (EST-0005): run T21's route after the timing repair ended with 20 gcells
# over by one or two tracks, beside the four placement rows under the
# south-west slice, and stopped so twice. The whole design is then routed
# again as the first route was, congestion allowed, and estimated.
if {[info commands ::estimate_parasitics_checked] eq ""} {
    rename ::estimate_parasitics ::estimate_parasitics_checked
    proc ::estimate_parasitics {args} {
        if {"-global_routing" ni $args} {
            return [::estimate_parasitics_checked {*}$args]
        }
        if {![catch {::estimate_parasitics_checked {*}$args} message]} {
            return
        }
        utl::warn FLW 990 "The parasitic estimate found no routes ($message); routing the whole design again."
        ::global_route_checked {*}$::env(GLOBAL_ROUTE_ARGS) \
            -congestion_report_file $::env(REPORTS_DIR)/congestion_reroute.rpt
        ::estimate_parasitics_checked {*}$args
    }
}

# The platform reserves a quarter of every routing layer. Run T10 left 10
# gcells over capacity, all horizontal, on the spine's east edge beside the
# north-east slice's beat pins (x 199 um, y 197 to 231 um), naming beat_data
# bits and the crossbar's output nets. M4 to M7 keep 15% in reserve instead,
# which gives the horizontal layers above the cells' own M2 about an eighth
# more room; M2 and M3 keep the platform's reserve for pin access.
set_global_routing_layer_adjustment M4-M7 0.15

# Let the repair's hold fixes use the delay cells, as the tree stage's do.
# The stage sets the flow's dont-use list again after its first route, so
# the cells are freed after every such call.
if {[info exists ::env(HOLD_CELLS)] && [info commands ::set_dont_use_checked] eq ""} {
    rename ::set_dont_use ::set_dont_use_checked
    proc ::set_dont_use {args} {
        ::set_dont_use_checked {*}$args
        unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
    }
}

# Margins of the repair after global routing (config.mk)
set ::env(SETUP_SLACK_MARGIN) $::env(ROUTE_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(ROUTE_HOLD_MARGIN)
set ::env(SLEW_MARGIN) $::env(ROUTE_SLEW_MARGIN)
