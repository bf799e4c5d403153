# The top's routed-database ECO: the shared stage (flow/scripts/eco.tcl), then
# the transition buffers (flow/gru_top/eco_slew.tcl), in one session
set eco_dir [file dirname [file normalize [info script]]]

# Let the stage's cells into the port rows. Every dense-vector bus buffer has
# its place by now, and a hold buffer on a dense input belongs beside it, but
# an exclusive region would push it into the spine.
foreach region [[ord::get_db_block] getRegions] {
    if {[$region getName] eq "dense_port_rows"} {
        $region setRegionType INCLUSIVE
    }
}

# Nets of pins where this layout's ECO route found no access (DRT-1231, run
# T24) lose their wires before the first route. The shared stage's retry in
# the same session after DRT-1231 left the router at a fixed count of
# violations to its last round (T15: 723, T24: 690).
lappend ::env(ECO_UNROUTE_PINS) \
    {u_drain_arbiter.g_buffer[0].first_entry[74]$_DFF_P_/SE} \
    {u_return_xbar.g_slice[0].g_entry[1].stored[304]$_DFF_P_/SI}

# Every detailed route of the stage must end clean in its first run. A route
# that stops (DRT-1231 or another error) ends the session, so that no retry
# runs in it: name the pin above and run the stage again. A route that ends
# with violations stops the stage.
rename detailed_route eco_stage_detailed_route
proc detailed_route {args} {
    set index [lsearch -exact $args -output_drc]
    if {$index < 0} {
        utl::error FLW 1432 "An ECO route without -output_drc cannot be checked."
    }
    set report [lindex $args [expr {$index + 1}]]
    file delete -force $report
    if {[catch {eco_stage_detailed_route {*}$args} message]} {
        puts "\[ERROR FLW-1433\] The ECO's detailed route stopped: $message"
        puts "\[ERROR FLW-1433\] The stage ends here; a pin without access goes into ECO_UNROUTE_PINS in flow/gru_top/eco_stage.tcl."
        exit 1
    }
    if {![file exists $report]} {
        utl::error FLW 1434 "The ECO's detailed route wrote no report $report."
    }
    set channel [open $report]
    set violations [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    if {$violations} {
        utl::error FLW 1435 "The ECO's detailed route ended with $violations violations ($report)."
    }
    utl::info FLW 1436 "The ECO's detailed route ended with no violations ($report)."
}

source [file join $eco_dir .. scripts eco.tcl]
source [file join $eco_dir eco_slew.tcl]
