# Timing and slew repair on the routed database, before the filler cells
#
# The flow's last repair ran after the clock tree, on placement parasitics.
# This stage extracts the routed wires, reads them at each corner, repairs
# slew, setup and hold against them, legalizes the new and resized cells, and
# routes the block again from global routing on. It runs as the PRE_FILLCELL
# hook, so 5_2_route.odb stays the router's own result and a change here redoes
# this stage alone.
#
# Routing again only the nets whose pins changed or moved did not serve: on the
# slice of run S6 the incremental global route reported congestion that the
# full route had not, and the detailed route of the 1,308 unrouted nets stood
# at 974,215 violations after 19 minutes of its first pass. Routing every net
# again takes about as long as the flow's own route stage.
#
# ECO_SDC names the constraints (read with the clock tree built) and
# ECO_HOLD_MARGIN the hold margin in ps. ECO_ROUNDS bounds the rounds of
# antenna repair after the new routing. ECO_GLOBAL_ROUTE_ARGS carries the
# global route's arguments, since the flow unsets GLOBAL_ROUTE_ARGS outside
# its global route stage.

proc eco_extract {name} {
    set spef $::env(RESULTS_DIR)/$name.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc eco_report {label} {
    utl::info FLW 1401 "$label:"
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    report_check_types -max_slew -max_capacitance -violators
}

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

eco_extract 5_eco_before
eco_report "Routed"

# The repair's cell swaps call back into the global router, which crashed
# (signal 11 in GlobalRouter::addDirtyNet) unless an incremental session was
# open, so one is opened and closed around the repair
set instances_before [llength [$block getInsts]]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement
global_route -end_incremental -allow_congestion
utl::info FLW 1405 "[expr {[llength [$block getInsts]] - $instances_before}] instances added by the repair."

# Route every signal net again, as the flow's route stage does
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
utl::info FLW 1402 "$unrouted nets unrouted for the new route."
# The layer adjustments of the first global route are kept in the database
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(ECO_GLOBAL_ROUTE_ARGS)
set drt_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} {
    lappend drt_args -or_seed $::env(OR_SEED)
}
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] && $::env(DETAILED_ROUTE_END_ITERATION) ne ""} {
    lappend drt_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$drt_args
for {set round 0} {$round < $::env(ECO_ROUNDS) && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$drt_args
}
if {[check_antennas]} {
    utl::warn FLW 1403 "Antenna violations remain after $::env(ECO_ROUNDS) rounds of repair."
}
if {![design_is_routed]} {
    utl::error FLW 1404 "Nets are unrouted after the ECO's detailed route."
}
global_connect

eco_extract 5_eco_after
eco_report "After the ECO"
