# Transition buffers on the routed database, after the routed-database ECO
#
# The top's filler-stage hook (flow/gru_top/eco_stage.tcl) sources this after
# flow/scripts/eco.tcl, in the same session, whose extracted wires and
# constraints are still loaded. It is a step of its own, with a detailed route
# of its own, so that eco.tcl, which the slice's filler stage runs too, stays
# as the slice's signed-off run used it.
#
# Nets whose transition at a pin is over the slew limit less
# ECO_SLEW_BUFFER_MARGIN (%) get buffers (ECO_SLEW_BUFFERS = 1, cell
# ECO_SLEW_CELL). A net of more than ECO_SLEW_FANOUT loads is cut into groups
# of at most that many along the longer side of its loads' box, each with a
# buffer at the group's centre; a smaller net gets one buffer beside its
# driver for the loads over the margin, or for all of them where the driver's
# own pin is over it. A group whose loads' setup slack is under
# ECO_SETUP_GUARD plus ECO_HOLD_COST keeps its transition, with a warning.
#
# T21's routed database read 126 pins over the 320 ps limit after eco.tcl:
# 50 on one scan enable net of 50 loads, where the routed wire (about 100 um,
# most of it on M3) took a 229 ps edge at its BUFx5 driver to 634 ps at the
# far flip-flops, 63 on two more scan enable nets of that buffer chain, and
# 13 on flip-flop outputs, scan inputs and gate inputs among the crossbar
# entries under the north slices. Clock nets are left to the tree and port nets to the port
# buffers. The new buffers are legalized with every other cell locked, the
# nets that they touch lose their wires and are routed again.

# The slice clock trim comes first: it swaps clock buffers between flavours of
# one footprint, which moves no wire
source [file join [file dirname [file normalize [info script]]] eco_clock.tcl]

if {![info exists ::env(ECO_SLEW_BUFFERS)] || !$::env(ECO_SLEW_BUFFERS)} {
    return
}

# The shared stage's buffer step defines the helpers used here, and has run
# through its own route where they exist
foreach helper {eco_pin_xy eco_note eco_unroute eco_pin_net} {
    if {[info procs $helper] eq ""} {
        utl::error FLW 1431 "The transition buffers need eco.tcl's buffer step (ECO_BUFFERS = 1, with buffers routed); $helper is not defined."
    }
}

set ::eco_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set ::eco_touched [dict create]
set ::eco_new [list]
set ::eco_log [open $::env(REPORTS_DIR)/5_eco_slew.txt w]

proc eco_slew_pins {cap} {
    # The violators' report under a design limit tightened to the cap, in
    # this search only. The constraints set no design limit, so the cells'
    # own limits hold and ports have none; a limit far above every transition
    # then leaves the checks as they were, since the tighter limit of a pin
    # holds.
    set_max_transition $cap [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1
    set report [sta::redirect_string_end]
    set_max_transition 1e6 [current_design]
    set pins [list]
    foreach line [split $report "\n"] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin slew]} {
            lappend pins [list $pin $slew]
        } elseif {[string match *VIOLATED* $line]} {
            utl::error FLW 1426 "Unparsed line in the transition report: $line"
        }
    }
    return $pins
}

proc eco_slew_buffers {} {
    set cap [expr {$::env(ECO_SLEW_LIMIT) * (100 - $::env(ECO_SLEW_BUFFER_MARGIN)) / 100.0}]
    set fanout $::env(ECO_SLEW_FANOUT)
    # The nets of the pins over the cap, with those pins
    set nets [dict create]
    foreach entry [eco_slew_pins $cap] {
        lassign $entry pin_name slew
        set pin [sta::find_pin $pin_name]
        if {$pin eq "NULL" || $pin eq ""} {
            utl::error FLW 1430 "No timing pin $pin_name from the transition report."
        }
        if {[$pin is_top_level_port]} {
            puts $::eco_log [format "slew skip %s: %.1f ps, port, left to the port buffers" $pin_name $slew]
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
            puts $::eco_log [format "slew skip %s: %.1f ps, clock or supply net" $pin_name $slew]
            continue
        }
        dict lappend nets [$net getName] [list $iterm $slew]
    }
    set block [ord::get_db_block]
    set added 0
    dict for {net_name over} $nets {
        set net [$block findNet $net_name]
        if {[llength [$net getBTerms]]} {
            puts $::eco_log "slew skip $net_name: port net, left to the port buffers"
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            utl::error FLW 1427 "The net $net_name has no driver."
        }
        set loads [list]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set worst 0
        set driver_over 0
        foreach entry $over {
            lassign $entry iterm slew
            set worst [expr {max($worst, $slew)}]
            if {$iterm eq $driver} {
                set driver_over 1
            }
        }
        # The groups, each a list of load pins, and where each buffer goes
        set groups [list]
        if {[llength $loads] > $fanout} {
            set xs [list]
            set ys [list]
            set keyed [list]
            foreach iterm $loads {
                lassign [eco_pin_xy $iterm] x y
                lappend xs $x
                lappend ys $y
                lappend keyed [list $iterm $x $y]
            }
            set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
            set keyed [lsort -real -index $axis $keyed]
            set count [expr {int(ceil([llength $keyed] / double($fanout)))}]
            set size [expr {int(ceil([llength $keyed] / double($count)))}]
            for {set first 0} {$first < [llength $keyed]} {incr first $size} {
                set chunk [lrange $keyed $first [expr {$first + $size - 1}]]
                set cx 0.0
                set cy 0.0
                set pins [list]
                foreach entry $chunk {
                    lassign $entry iterm x y
                    set cx [expr {$cx + $x / [llength $chunk]}]
                    set cy [expr {$cy + $y / [llength $chunk]}]
                    lappend pins $iterm
                }
                lappend groups [list $pins $cx $cy]
            }
        } else {
            set pins [list]
            if {$driver_over} {
                set pins $loads
            } else {
                foreach entry $over {
                    lappend pins [lindex $entry 0]
                }
            }
            lassign [eco_pin_xy $driver] x y
            lappend groups [list $pins $x $y]
        }
        foreach group $groups {
            lassign $group pins x y
            set sta_pins [list]
            set setup 1e30
            foreach iterm $pins {
                set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                lappend sta_pins $pin
                set setup [expr {min($setup, [get_property $pin slack_max])}]
            }
            if {$setup < $::env(ECO_SETUP_GUARD) + $::env(ECO_HOLD_COST)} {
                utl::warn FLW 1428 [format "Net %s keeps its transition of %.1f ps: its loads' setup slack is %.1f ps." \
                    $net_name $worst $setup]
                puts $::eco_log [format "slew skip %s: %d loads, setup %.1f ps" $net_name [llength $pins] $setup]
                continue
            }
            set name eco_slew_$added
            set name [eco_note [insert_buffer -load_pins $sta_pins -buffer_cell $::env(ECO_SLEW_CELL) \
                -location [list $x $y] -buffer_name $name -net_name ${name}_net]]
            puts $::eco_log [format "slew %s %s: %d of %d loads, worst transition %.1f ps, setup %.1f ps" \
                $name $net_name [llength $pins] [llength $loads] $worst $setup]
            incr added
        }
        # The driver's net loses its wires too
        dict set ::eco_touched $net_name 1
    }
    flush $::eco_log
    return $added
}


global_route -start_incremental
set added [eco_slew_buffers]
close $::eco_log
utl::info FLW 1429 "$added buffers inserted for transition."
if {!$added} {
    global_route -end_incremental -allow_congestion
    return
}

# Legalize the new buffers with every other cell locked, a free site on
# either side of each (as in eco.tcl)
set block [ord::get_db_block]
set new_names [dict create]
foreach inst $::eco_new {
    dict set new_names [$inst getName] 1
}
set_placement_padding -instances [get_cells [dict keys $new_names]] -left 1 -right 1
set locked [list]
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
foreach inst $::eco_new {
    set box [$inst getBBox]
    utl::info FLW 1413 [format "%s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($::eco_dbu)}] [expr {[$box yMin] / double($::eco_dbu)}]]
}

# The touched nets lose their wires and are routed again
set unrouted [eco_unroute [dict keys $::eco_touched]]
utl::info FLW 1414 "[dict size $::eco_touched] nets touched, $unrouted of them lost their wires."
global_route -end_incremental -allow_congestion

set drt_args [list -output_drc $::env(REPORTS_DIR)/5_eco_slew_drc.rpt -verbose 1]
foreach {variable flag} {OR_SEED -or_seed OR_K -or_k DETAILED_ROUTE_END_ITERATION -droute_end_iter \
        VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        lappend drt_args $flag $::env($variable)
    }
}
# A pin without access (DRT-1231) gets its net routed again, up to three times
for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$drt_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {$attempt >= 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name]} {
        error $message
    }
    utl::warn FLW 1422 "Detailed route stopped on $pin_name without access; its net is routed again."
    eco_unroute [list [eco_pin_net $pin_name]]
}
unset output
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$drt_args
}
if {[check_antennas]} {
    utl::error FLW 1415 "Antenna violations remain after the transition buffers' route."
}
if {![design_is_routed]} {
    utl::error FLW 1416 "Nets are unrouted after the transition buffers' route."
}
global_connect

# Extract the new wires in a session of their own, and report
set routed $::env(RESULTS_DIR)/5_eco_routed.odb
set spef $::env(RESULTS_DIR)/5_eco.spef
set extraction $::env(RESULTS_DIR)/5_eco_extract.tcl
write_db $routed
set channel [open $extraction w]
puts $channel "read_db $routed"
puts $channel "define_process_corner -ext_model_index 0 X"
puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $channel "write_spef $spef"
close $channel
exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) $extraction >@ stdout 2>@ stderr
file delete $routed
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
foreach side {max min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set endpoint [get_full_name [get_property $path endpoint]]
        }
    }
    utl::info FLW 1417 [format "After the transition buffers, worst %s slack %.1f ps at %s." $side $worst $endpoint]
}
report_check_types -max_slew -max_capacitance -violators
