# The top's routed-database ECO: the shared stage (flow/scripts/eco.tcl), then
# the transition buffers (flow/gru_top/eco_slew.tcl), in one session
set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. scripts eco.tcl]
source [file join $eco_dir eco_slew.tcl]
