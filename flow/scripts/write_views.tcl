# Timing view of one level at one corner

# Read one corner's libraries only. With several corners loaded, the fast view
# got the slow corner's clock-to-output, which hides hold misses above.
set corner $::env(VIEW_CORNER)
set library_files [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TYPICAL_LIB_FILES} $corner]
foreach library $::env($library_files) {
    read_liberty $library
}

# Load the routed level and its parasitics
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)
set level [[ord::get_db_block] getName]

# Read the constraints with the test inputs free, so that the view keeps the
# shift arcs, and without the driving cell
set ::clock_tree_built 1
set slice_mode flow
set slice_views 1
set top_views 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_parasitic_annotation

# Write the registers' mean clock arrival beside the view. The level above
# feeds the clk pin earlier than its own registers by this much.
set insertion [mean_clock_arrival clk]
set channel [open $::env(VIEW_DIR)/${level}_$corner.insertion w]
puts $channel [format %.1f $insertion]
close $channel
utl::info FLW 960 "Mean clock arrival at the $level registers ($corner): [format %.1f $insertion] ps."

# Write the timing view and the abstract
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $::env(VIEW_DIR)/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$level.lef
}
