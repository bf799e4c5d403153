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

source [file join $eco_dir .. scripts eco.tcl]
source [file join $eco_dir eco_slew.tcl]
