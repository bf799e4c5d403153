# Routed-database ECO, before the filler cells
#
# The stage extracts the routed wires in a session of its own, reads them at
# each corner and then works in two steps. It runs as the PRE_FILLCELL hook, so
# 5_2_route.odb stays the router's own result.
#
# 1. Threshold voltage swaps. The platform's LVT and RVT cells of one function
#    and size differ only in their implant layers, so a swap keeps every pin
#    and wire where it is. A setup miss takes LVT cells where the hold slack
#    through the cell allows, a hold miss RVT cells where the setup slack
#    allows. A swap that leaves the other side's slack at the cell under that
#    side's margin is taken back.
# 2. Buffers (ECO_BUFFERS = 1), for what a swap cannot mend: a delay buffer in
#    front of each endpoint still under the hold margin, and a buffer midway
#    along each long port net whose transition is near the limit or whose port
#    path misses setup (near the port on an input, with
#    ECO_PORT_INPUT_FRACTION). Every other cell is locked while the new ones
#    are legalized, with a free site on either side of each. The nets that
#    they touch, those of their neighbours in the row (within ECO_NEIGHBOUR,
#    none at 0) and those of the pins in ECO_UNROUTE_PINS lose their wires,
#    and the global router routes those nets again, incrementally. The detailed
#    router then runs its rounds over the whole die: on T13's database its
#    first round took 25 minutes at 8 threads and ended at 792 violations,
#    where T13's own first round ended at 20,466.
#
# An earlier form that resized cells and re-routed the nets they touched stood
# at 787,908 router violations at 30% of its first pass (run T12). It
# extracted in the same session, which drops the router's patches from the
# database (run T13's first layout lost 75,877 of them), and that is the
# likely cause; extraction now runs in a session of its own.
#
# ECO_SDC names the constraints (read with the clock tree built). ECO_SETUP_MARGIN
# and ECO_HOLD_MARGIN (ps) are the slacks that the swaps and buffers aim for,
# and ECO_HOLD_GUARD and ECO_SETUP_GUARD (ps) the slack that a cell or endpoint
# must keep on the other side to be changed. ECO_ROUNDS bounds the rounds of
# each side. ECO_SWAPS_PER_PATH, where set, lets each round swap only that many
# cells of a path, so that a round does not spend one guard on several cells
# of the same path; with ECO_SLEW_SWAPS a hold swap also keeps the cell's
# transition within the slew margin. ECO_HOLD_CELL and ECO_PORT_CELL name the
# buffers,
# ECO_PORT_LENGTH (um) the port net length from which a midway buffer is
# considered, ECO_SLEW_LIMIT (ps) the cells' transition limit, ECO_SLEW_MARGIN
# (%) the margin below it and ECO_PORT_SETUP_MARGIN (ps) the port paths' setup
# margin. The flow's extraction read scan_out[22] 11.6 ps better than sign-off
# in run T13, so that margin is wider than the swaps'. ECO_NEIGHBOUR (um) is
# the reach in the row within which a cell's nets are routed again with a new
# buffer's.

set block [ord::get_db_block]

# Extract the routed wires in a session of their own and read them at each
# corner. Extraction drops the router's patches from the database it runs on:
# in run T13, extracted in this session, the written layout lost them and
# sign-off counted 19,903 M2 minimum-area faults.
set routed $::env(RESULTS_DIR)/5_eco_routed.odb
set spef $::env(RESULTS_DIR)/5_eco.spef
write_db $routed
set extraction $::env(RESULTS_DIR)/5_eco_extract.tcl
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

# Read the constraints on the extracted wires, so that each port budget's
# reference register is the one nearest the mean clock arrival as sign-off
# finds it. Read before the parasitics, the reference was chosen on unwired
# clock nets, and the top's port paths read about 12 ps better than at
# sign-off (run T17).
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

proc eco_report {label} {
    utl::info FLW 1401 "$label:"
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    report_check_types -max_slew -max_capacitance -violators
}
eco_report "Routed"

# Return the other threshold voltage's cell of a master, or nothing
proc eco_variant {master from to} {
    if {![regsub "_ASAP7_75t_$from\$" $master "_ASAP7_75t_$to" name]} {
        return ""
    }
    if {![llength [get_lib_cells -quiet */$name]]} {
        return ""
    }
    return $name
}

# Swap the logic cells on the worst paths of one side, and return how many.
# The cells are collected first, since a swap leaves the paths found stale.
set ::eco_swaps [open $::env(REPORTS_DIR)/5_eco_swaps.txt w]
proc eco_round {side margin guard from to} {
    set other [expr {$side eq "max" ? "slack_min" : "slack_max"}]
    set other_margin [expr {$side eq "max" ? $::env(ECO_HOLD_MARGIN) : $::env(ECO_SETUP_MARGIN)}]
    set per_path 0
    if {[info exists ::env(ECO_SWAPS_PER_PATH)] && $::env(ECO_SWAPS_PER_PATH) ne ""} {
        set per_path $::env(ECO_SWAPS_PER_PATH)
    }
    set slew_cap ""
    if {$side eq "min" && [info exists ::env(ECO_SLEW_SWAPS)] && $::env(ECO_SLEW_SWAPS)} {
        set slew_cap [expr {$::env(ECO_SLEW_LIMIT) * (100 - $::env(ECO_SLEW_MARGIN)) / 100.0}]
    }
    # The paths' output pins are read first: a slack query on the other side
    # updates the timing and leaves the paths found stale (reading one after
    # that crashed the session)
    set paths [find_timing_paths -path_delay $side -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $margin]
    set path_pins [list]
    foreach path $paths {
        set pins [list]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
                continue
            }
            set master [get_property [$pin instance] ref_name]
            if {[string match ICG* $master] || (!$::eco_swap_flops && [string match *DF* $master])} {
                continue
            }
            lappend pins [list [get_full_name [$pin instance]] [get_full_name $pin] $master]
        }
        lappend path_pins $pins
    }
    set outputs [dict create]
    foreach pins $path_pins {
        set taken 0
        foreach entry $pins {
            lassign $entry inst_name pin_name master
            if {$per_path} {
                # Only cells that can be swapped count towards the path's share
                set pin [sta::find_pin $pin_name]
                if {[eco_variant $master $from $to] eq "" || [get_property $pin $other] < $guard} {
                    continue
                }
                if {$slew_cap ne "" && [get_property $pin slew_max] > $slew_cap} {
                    continue
                }
                if {$taken >= $per_path} {
                    break
                }
                incr taken
            }
            dict set outputs $inst_name $pin_name
        }
    }
    set swapped 0
    dict for {name pin_name} $outputs {
        set inst [get_cells $name]
        set master [get_property $inst ref_name]
        set variant [eco_variant $master $from $to]
        set pin [get_pins $pin_name]
        if {$variant eq "" || [get_property $pin $other] < $guard} {
            continue
        }
        if {$slew_cap ne "" && [get_property $pin slew_max] > $slew_cap} {
            continue
        }
        replace_cell $inst $variant
        # The guard was read before the swap. A weak flip-flop on a long net
        # lost more than it: in run S13 a hold swap of SDFHx1 to RVT slowed
        # its output by 49 ps at SS against a 30 ps setup guard, and the slice
        # missed setup by 2.4 ps on that path. So the other side is read again.
        set after [get_property [get_pins $pin_name] $other]
        if {$after < $other_margin} {
            replace_cell $inst $master
            puts $::eco_swaps [format "%s back %s %s: %s slack %.1f ps after the swap" \
                $side $name $master $other $after]
            continue
        }
        incr swapped
        puts $::eco_swaps "$side $name $master $variant"
    }
    return $swapped
}

# Flip-flops are swapped too where ECO_SWAP_FLOPS is 1: a scan hop from a
# flip-flop's output straight to the next one's scan input has no other cell
set ::eco_swap_flops [expr {[info exists ::env(ECO_SWAP_FLOPS)] && $::env(ECO_SWAP_FLOPS)}]

# Swap for setup first, then for hold
foreach {side margin guard from to} [list \
        max $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_GUARD) R L \
        min $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_GUARD) L R] {
    set total 0
    for {set round 0} {$round < $::env(ECO_ROUNDS)} {incr round} {
        set count [eco_round $side $margin $guard $from $to]
        if {!$count} {
            break
        }
        incr total $count
    }
    utl::info FLW 1402 "$total cells swapped from $from to $to on $side paths in $round rounds."
}

# Where ECO_SLEW_SWAPS is 1, the RVT driver of each pin whose transition is
# within ECO_SLEW_MARGIN of ECO_SLEW_LIMIT takes its LVT twin, which drives
# harder from the same footprint, if the hold slack through it keeps
# ECO_HOLD_GUARD. The tighter limit holds in this session only, for the search.
proc eco_slew_swaps {} {
    set limit $::env(ECO_SLEW_LIMIT)
    set_max_transition [expr {$limit * (100 - $::env(ECO_SLEW_MARGIN)) / 100.0}] [current_design]
    utl::teeStringBegin
    report_check_types -max_slew -violators -digits 2
    set report [utl::teeStringEnd]
    set_max_transition $limit [current_design]
    set swapped 0
    set drivers [dict create]
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set pin [sta::find_pin $pin_name]
        if {$pin eq "NULL" || $pin eq ""} {
            utl::error FLW 1423 "The slew report names $pin_name, which is not a pin."
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            dict set drivers [get_full_name [$driver instance]] [get_full_name $driver]
        }
    }
    dict for {name pin_name} $drivers {
        set inst [get_cells $name]
        set master [get_property $inst ref_name]
        set variant [eco_variant $master R L]
        if {$variant eq "" || [string match ICG* $master]} {
            puts $::eco_swaps "slew skip $name $master"
            continue
        }
        if {[get_property [get_pins $pin_name] slack_min] < $::env(ECO_HOLD_GUARD)} {
            puts $::eco_swaps "slew skip $name $master: hold"
            continue
        }
        replace_cell $inst $variant
        incr swapped
        puts $::eco_swaps "slew $name $master $variant"
    }
    return $swapped
}
if {[info exists ::env(ECO_SLEW_SWAPS)] && $::env(ECO_SLEW_SWAPS)} {
    utl::info FLW 1424 "[eco_slew_swaps] drivers swapped from R to L for transition."
    report_check_types -max_slew -violators
}
close $::eco_swaps

# Report the worst paths after the swaps. The worst slack that report_worst_slack
# keeps is not updated by replace_cell: on T12 it read -1388.6 ps after the
# swaps, where a new session on the same database read +12.3 ps.
foreach side {max min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set endpoint [get_full_name [get_property $path endpoint]]
        }
    }
    utl::info FLW 1403 [format "After the swaps, worst %s slack %.1f ps at %s." $side $worst $endpoint]
}

# ---------------------------------------------------------------------------
# Buffers, for what the swaps left

if {![info exists ::env(ECO_BUFFERS)] || !$::env(ECO_BUFFERS)} {
    return
}

set ::eco_dbu [$block getDbUnitsPerMicron]
set ::eco_touched [dict create]
set ::eco_new [list]
set ::eco_log [open $::env(REPORTS_DIR)/5_eco_buffers.txt w]

# Centre of a pin's shapes, or of its instance, in um
proc eco_pin_xy {iterm} {
    set box [$iterm getBBox]
    if {[$box dx] == 0 && [$box dy] == 0} {
        set box [[$iterm getInst] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::eco_dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::eco_dbu}]]
}

# Note the nets on both sides of a new buffer, whose wires must go, and return
# its name. insert_buffer appends a number to the names that it is given.
proc eco_note {instance} {
    if {$instance eq "" || $instance eq "NULL"} {
        utl::error FLW 1410 "insert_buffer returned no instance."
    }
    set inst [sta::sta_to_db_inst $instance]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set ::eco_touched [$net getName] 1
        }
    }
    lappend ::eco_new $inst
    return [$inst getName]
}

# A delay buffer in front of each endpoint under the hold margin, where the
# endpoint's setup slack keeps ECO_SETUP_GUARD after the buffer's slow-corner
# delay (ECO_HOLD_COST, ps). A round that leaves an endpoint under the margin is
# followed by another, up to three.
proc eco_hold_round {round} {
    # The endpoints are collected first, since a new buffer leaves the paths
    # found stale (reading them after one crashed the session)
    set paths [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max $::env(ECO_HOLD_MARGIN)]
    set endpoints [list]
    foreach path $paths {
        set pin [get_property $path endpoint]
        lappend endpoints [list $pin [get_full_name $pin] [get_property $path slack] [$pin is_top_level_port]]
    }
    set added 0
    foreach endpoint $endpoints {
        lassign $endpoint pin pin_name slack is_port
        if {$is_port} {
            puts $::eco_log "hold skip $pin_name: output port"
            continue
        }
        set setup [get_property $pin slack_max]
        if {$setup < $::env(ECO_SETUP_GUARD) + $::env(ECO_HOLD_COST)} {
            puts $::eco_log [format "hold skip %s: hold %.1f ps, setup %.1f ps" $pin_name $slack $setup]
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        lassign [eco_pin_xy $iterm] x y
        set name eco_hold_${round}_$added
        set name [eco_note [insert_buffer -load_pins [list $pin] -buffer_cell $::env(ECO_HOLD_CELL) \
            -location [list $x $y] -buffer_name $name -net_name ${name}_net]]
        puts $::eco_log [format "hold %s %s: hold %.1f ps, setup %.1f ps" $name $pin_name $slack $setup]
        incr added
    }
    flush $::eco_log
    return $added
}

# Long port nets with a transition near the limit, or on a port path under the
# setup margin, get a buffer midway between the port and its farthest pin
proc eco_port_buffers {} {
    set block [ord::get_db_block]
    set clock_ports [list]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    # ECO_PORT_SLEW_MARGIN (%), where set, takes the place of ECO_SLEW_MARGIN
    # here: in run T17 the 15% margin put buffers on five scan inputs that were
    # within the limit, and one of them then missed setup in flat timing
    set margin $::env(ECO_SLEW_MARGIN)
    if {[info exists ::env(ECO_PORT_SLEW_MARGIN)] && $::env(ECO_PORT_SLEW_MARGIN) ne ""} {
        set margin $::env(ECO_PORT_SLEW_MARGIN)
    }
    set slew_limit [expr {$::env(ECO_SLEW_LIMIT) * (100 - $margin) / 100.0}]
    set added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        set port_name [$bterm getName]
        if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact $clock_ports $port_name] >= 0} {
            continue
        }
        set box [$bterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $::eco_dbu}]
        set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $::eco_dbu}]
        set far 0
        set slew 0
        foreach iterm [$net getITerms] {
            lassign [eco_pin_xy $iterm] x y
            set length [expr {abs($x - $px) + abs($y - $py)}]
            if {$length > $far} {
                set far $length
                set fx $x
                set fy $y
            }
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "NULL" || $pin eq ""} {
                utl::error FLW 1418 "No timing pin for [[$iterm getInst] getName] on port net $port_name."
            }
            set pin_slew [get_property $pin slew_max]
            if {$pin_slew > $slew} {
                set slew $pin_slew
            }
        }
        set setup [get_property [get_ports $port_name] slack_max]
        if {$far < $::env(ECO_PORT_LENGTH)} {
            continue
        }
        if {$slew < $slew_limit && $setup >= $::env(ECO_PORT_SETUP_MARGIN)} {
            continue
        }
        # An output port's buffer stands midway. An input port's stands
        # ECO_PORT_INPUT_FRACTION of the way from the port: midway, the port's
        # driving cell still drove half the wire and the new buffer's input,
        # and 19 pins went over the slew limit (run T15)
        set fraction 0.5
        if {[$bterm getIoType] eq "INPUT" && [info exists ::env(ECO_PORT_INPUT_FRACTION)]} {
            set fraction $::env(ECO_PORT_INPUT_FRACTION)
        }
        set name eco_port_$added
        set name [eco_note [insert_buffer -net [$net getName] -buffer_cell $::env(ECO_PORT_CELL) \
            -location [list [expr {$px + $fraction * ($fx - $px)}] [expr {$py + $fraction * ($fy - $py)}]] \
            -buffer_name $name -net_name ${name}_net]]
        puts $::eco_log [format "port %s %s (%s, at %.2f of the way): %.0f um, transition %.1f ps, setup %.1f ps" \
            $name $port_name [$bterm getIoType] $fraction $far $slew $setup]
        incr added
    }
    flush $::eco_log
    return $added
}

# The global router follows the nets that change from here on
global_route -start_incremental

set ports [eco_port_buffers]
utl::info FLW 1411 "$ports buffers inserted on long port nets."
set holds 0
for {set round 0} {$round < 3} {incr round} {
    set count [eco_hold_round $round]
    if {!$count} {
        break
    }
    incr holds $count
}
utl::info FLW 1412 "$holds hold buffers inserted in $round rounds."
close $::eco_log
if {![llength $::eco_new]} {
    global_route -end_incremental -allow_congestion
    utl::info FLW 1419 "No buffers needed, so nothing is routed again."
    return
}

# Legalize the new buffers with every other cell locked. Each new buffer keeps
# a site free on either side, so that its neighbours' pins keep the access
# that the router found for them: in the first try on T13's routed database
# (run T14), the router stopped in its third round with DRT-1231 on a scan
# enable pin beside a new buffer, on a net that the ECO had not touched.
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

# The neighbours of each new buffer in its row, within ECO_NEIGHBOUR um, lose
# their signal wires too, clock nets aside, and are routed again with it. At
# 0 none do: in run T15 the neighbours' placement buffer trees lost their wires
# and the router ended at 723 violations around them.
set rows [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [expr {round($::env(ECO_NEIGHBOUR) * $::eco_dbu)}]
set neighbours 0
if {$::env(ECO_NEIGHBOUR) <= 0} {
    set rows [dict create]
}
foreach inst $::eco_new {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} {
        continue
    }
    foreach entry [dict get $rows [$box yMin]] {
        lassign $entry x0 x1 other
        if {$x1 < [$box xMin] - $reach || $x0 > [$box xMax] + $reach} {
            continue
        }
        incr neighbours
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
                dict set ::eco_touched [$net getName] 1
            }
        }
    }
}
utl::info FLW 1420 "$neighbours cells stand within $::env(ECO_NEIGHBOUR) um of a new buffer in its row."

# The touched nets lose their wires and are routed again
proc eco_unroute {names} {
    set block [ord::get_db_block]
    set unrouted 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unrouted
        }
    }
    return $unrouted
}
# ECO_UNROUTE_PINS names pins whose nets lose their wires too: the router
# stopped on such a pin without access (DRT-1231) in earlier runs on the same
# database
proc eco_pin_net {pin_name} {
    set block [ord::get_db_block]
    # The database keeps bus brackets in instance names escaped; the router
    # prints them escaped, and a setting may not
    set iterm "NULL"
    foreach name [list $pin_name [string map {\\ ""} $pin_name] \
            [string map {[ \\[ ] \\]} [string map {\\ ""} $pin_name]]] {
        set iterm [$block findITerm $name]
        if {$iterm ne "NULL"} {
            break
        }
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    return [[$iterm getNet] getName]
}
# A pin that this layout does not have is named in the log and passed over,
# since the setting was made for the layout of an earlier run
if {[info exists ::env(ECO_UNROUTE_PINS)]} {
    foreach pin_name $::env(ECO_UNROUTE_PINS) {
        set net_name [eco_pin_net $pin_name]
        if {$net_name eq ""} {
            utl::warn FLW 1421 "The pin $pin_name has no net in this layout; nothing is routed again for it."
            continue
        }
        utl::info FLW 1425 "The net $net_name of $pin_name is routed again."
        dict set ::eco_touched $net_name 1
    }
}
set unrouted [eco_unroute [dict keys $::eco_touched]]
utl::info FLW 1414 "[dict size $::eco_touched] nets touched, $unrouted of them lost their wires."
global_route -end_incremental -allow_congestion

set drt_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
foreach {variable flag} {OR_SEED -or_seed OR_K -or_k DETAILED_ROUTE_END_ITERATION -droute_end_iter \
        VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        lappend drt_args $flag $::env($variable)
    }
}

# Should the router still stop on a pin without access (DRT-1231), that pin's
# net loses its wires too and the route runs again, up to three times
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
    utl::error FLW 1415 "Antenna violations remain after the ECO's route."
}
if {![design_is_routed]} {
    utl::error FLW 1416 "Nets are unrouted after the ECO's detailed route."
}
global_connect

# Extract the new wires, again in a session of their own, and report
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
    utl::info FLW 1417 [format "After the buffers, worst %s slack %.1f ps at %s." $side $worst $endpoint]
}
report_check_types -max_slew -max_capacitance -violators
