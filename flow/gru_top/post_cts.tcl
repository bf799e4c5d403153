# Top clock tree completion

# The flow sources this file inside a procedure, so the names that the
# procedures below share are global
set ::block [ord::get_db_block]
set ::buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set root_net [[$::block findBTerm clk] getNet]

proc add_clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

proc add_buffer {name location input output} {
    set buffer [odb::dbInst_create $::block $::buffer_master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Move the loads of a net behind a new buffer, and return the buffer's output net
proc buffer_ahead {loads net name location} {
    set output [add_clock_net net_$name]
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    add_buffer $name $location $net $output
    return $output
}

# Buffer the clock pin at the west edge, because the port's driver is weak
set core [$::block getCoreArea]
set port_box [lindex [[lindex [[$::block findBTerm clk] getBPins] 0] getBoxes] 0]
set port_location [list [expr {[$core xMin] + $dbu}] [$port_box yMin]]
set spine_loads [$root_net getITerms]
set spine_location [[[lindex $spine_loads 0] getInst] getLocation]
set root_net [buffer_ahead $spine_loads $root_net clkbuf_port $port_location]

# Return the point at a given distance along the path that runs level from
# one point, then upright to another
proc along {from to distance} {
    lassign $from x0 y0
    lassign $to x1 y1
    set level [expr {abs($x1 - $x0)}]
    if {$distance <= $level} {
        return [list [expr {$x0 + ($x1 > $x0 ? $distance : -$distance)}] $y0]
    }
    set distance [expr {$distance - $level}]
    return [list $x1 [expr {$y0 + ($y1 > $y0 ? $distance : -$distance)}]]
}

# Feed the slices from the middle of the spine, with a driver there for each
# slice and a buffer beside its clk pin. Repeaters at most 40 um apart keep
# the branch buffer-bound like the spine's tree. Unrepeated, the wire made
# the branch 0.75 times as fast at FF as at SS, against 0.59 for the spine, so
# the two sides matched at SS missed by 83 ps at FF.
set south [[$::block findInst u_slice_sw] getBBox]
set north [[$::block findInst u_slice_nw] getBBox]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$south yMax] + [$north yMin]) / 2}]]
set trunk_net [add_clock_net clknet_slice_trunk]
set trunk [add_buffer clkbuf_slice_trunk $middle $root_net $trunk_net]
set spacing [expr {40 * $dbu}]
foreach pin $::slice_clock_pins {
    set slice [$pin getInst]
    set name [$slice getName]
    set box [$slice getBBox]
    lassign [$pin getAvgXY] found pin_x pin_y
    if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
        set end [list [expr {[$box xMax] + $dbu}] $pin_y]
    } else {
        set end [list [expr {[$box xMin] - 2 * $dbu}] $pin_y]
    }
    set length [expr {abs([lindex $end 0] - [lindex $middle 0]) + abs([lindex $end 1] - [lindex $middle 1])}]
    set segments [expr {max(1, int(ceil(double($length) / $spacing)))}]
    set net [add_clock_net clknet_slice_${name}_0]
    add_buffer clkbuf_slice_${name}_0 $middle $trunk_net $net
    for {set index 1} {$index < $segments} {incr index} {
        set location [along $middle $end [expr {$length * $index / $segments}]]
        set next [add_clock_net clknet_slice_${name}_$index]
        add_buffer clkbuf_slice_${name}_$index $location $net $next
        set net $next
    }
    set leaf [add_clock_net clknet_slice_$name]
    add_buffer clkbuf_slice_$name $end $net $leaf
    $pin connect $leaf
    utl::info FLW 972 "[$slice getName]/clk fed over [expr {$length / $dbu}] um with [expr {$segments + 1}] buffers."
}

# Return the mean arrival at a corner over the slice clk pins
proc slice_pin_arrival {corner} {
    set times {}
    foreach pin $::slice_clock_pins {
        set vertex [lindex [[sta::find_pin "[[$pin getInst] getName]/clk"] vertices] 0]
        lappend times [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]
    }
    return [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# Return, for each corner, how much later the slice port registers see the
# clock than the spine's registers, less the aim of SLICE_CLOCK_AIM: slice pin
# arrival plus the slice's own mean register arrival from its view, less the
# spine registers' mean
proc lags {} {
    estimate_parasitics -placement
    set lags {}
    foreach corner {slow fast} {
        set channel [open $::env(SLICE_VIEWS)/gru_slice_$corner.insertion]
        set insertion [string trim [read $channel]]
        close $channel
        set spine [mean_clock_arrival clk $corner]
        set slices [expr {[slice_pin_arrival $corner] + $insertion}]
        set aim [dict get $::env(SLICE_CLOCK_AIM) $corner]
        utl::info FLW 971 [format "%s: spine registers at %.1f ps, slice registers at %.1f ps, aim %+.1f ps." \
            $corner $spine $slices $aim]
        dict set lags $corner [expr {$slices - $spine - $aim}]
    }
    return $lags
}

# Time the clock as built
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl

# Feed the return ports' clock gates from a branch of their own, so that their
# skid registers see the clock RETURN_CLOCK_LEAD ahead of the spine's mean.
# Their data comes straight from the ports, whose minimum input delay counts
# from that mean, and they launch only into the crossbar. On their own branch
# of the spine's tree, the repair put so many hold buffers on the 1,568 port
# inputs that the south edge could not be routed. Run T11 moved the gates up
# onto the root net instead, whose long wire then reached them 65 ps later on
# routed parasitics than on the placement estimate (DR-27). Repeaters at most
# 40 um apart keep this branch buffer-bound, so the estimate holds.
set return_gates {}
foreach inst [$::block getInsts] {
    if {[string match {u_return_xbar.g_port*_gate.u_icg} [$inst getName]]} {
        lappend return_gates $inst
    }
}

# Remove a clock buffer left without loads, and any above it left so
proc prune_driver {net} {
    while {[llength [$net getITerms]] == 1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return
        }
        set buffer [$driver getInst]
        set input [$buffer findITerm A]
        if {$input eq "NULL"} {
            return
        }
        set upper [$input getNet]
        utl::info FLW 976 "Removed [$buffer getName], left without loads."
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $upper
    }
}

# List the register clock pins behind a clock net, through its buffers
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            # Skip the tree's dummy loads, whose outputs are open
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend sinks {*}[clock_sinks $output]
            }
        } elseif {[string match DFF* [[$inst getMaster] getName]] || [string match SDF* [[$inst getMaster] getName]]} {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

# Take the gates off the spine's tree
set gate_x 0
set gate_y 0
set ::return_sinks {}
foreach gate $return_gates {
    set clock_pin [$gate findITerm CLK]
    set old_net [$clock_pin getNet]
    $clock_pin disconnect
    prune_driver $old_net
    lassign [$gate getLocation] x y
    incr gate_x $x
    incr gate_y $y
    lappend ::return_sinks {*}[clock_sinks [[$gate findITerm GCLK] getNet]]
}
set gate_end [list [expr {$gate_x / [llength $return_gates]}] [expr {$gate_y / [llength $return_gates]}]]

# Build the branch from the port buffer's net, ahead of the spine's delay
# buffers: a head beside the spine's first loads, repeaters along the way and
# a leaf beside the gates
set head_location $spine_location
set length [expr {abs([lindex $gate_end 0] - [lindex $head_location 0]) + abs([lindex $gate_end 1] - [lindex $head_location 1])}]
set segments [expr {max(1, int(ceil(double($length) / $spacing)))}]
set net [add_clock_net clknet_return_0]
set head [add_buffer clkbuf_return_0 $head_location $root_net $net]
for {set index 1} {$index < $segments} {incr index} {
    set location [along $head_location $gate_end [expr {$length * $index / $segments}]]
    set next [add_clock_net clknet_return_$index]
    add_buffer clkbuf_return_$index $location $net $next
    set net $next
}
set leaf [add_clock_net clknet_return_gates]
add_buffer clkbuf_return_gates $gate_end $net $leaf
foreach gate $return_gates {
    [$gate findITerm CLK] connect $leaf
}
utl::info FLW 975 "[llength $return_gates] return port clock gates fed over [expr {$length / $dbu}] um with [expr {$segments + 1}] buffers, [llength $::return_sinks] registers behind them."

# Return, for each corner, how much later the skid registers see the clock
# than the spine's mean less the lead
proc return_lags {} {
    estimate_parasitics -placement
    set lags {}
    foreach corner {slow fast} {
        # Read the spine's mean first, which brings the arrivals up to date
        set spine [mean_clock_arrival clk $corner]
        set times {}
        foreach name $::return_sinks {
            set pin [sta::find_pin $name]
            if {$pin in {"" NULL}} {
                utl::error FLW 979 "No timing pin $name."
            }
            lappend times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]
        }
        set skid [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
        utl::info FLW 977 [format "%s: spine registers at %.1f ps, return skid registers at %.1f ps." $corner $spine $skid]
        dict set lags $corner [expr {$skid - $spine + $::env(RETURN_CLOCK_LEAD)}]
    }
    return $lags
}

# Take back the delay buffer ahead of loads, whose input net is before
proc take_back_delay {loads before} {
    set after [[lindex $loads 0] getNet]
    set buffer [[$after getFirstOutput] getInst]
    foreach load $loads {
        $load disconnect
        $load connect $before
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $after
}

# Return how far the lags are from the aim, as a share of the slice clock
# offset limit at the worse corner
proc lag_score {lags} {
    set score 0.0
    dict for {corner lag} $lags {
        set score [expr {max($score, abs($lag) / [dict get $::env(SLICE_CLOCK_LIMIT) $corner])}]
    }
    return $score
}

# Return whether the lags, weighed against the limits, are late on the whole
proc lag_late {lags} {
    set sum 0.0
    dict for {corner lag} $lags {
        set sum [expr {$sum + $lag / [dict get $::env(SLICE_CLOCK_LIMIT) $corner]}]
    }
    return [expr {$sum > 0}]
}

# Add one delay buffer, and return what undo_delay needs to take it back:
#   slice   at the root, ahead of the slice trunk
#   common  at the root, ahead of everything else on it: the spine's tree and
#           the return branch, which so keeps its lead on the spine
#   tree    ahead of the spine tree's own loads, not the return branch
#   return  ahead of the return branch's head
proc add_delay {side} {
    switch $side {
        slice {
            set loads [list $::slice_top]
            set before $::root_net
            set location $::middle
        }
        common {
            set loads {}
            foreach iterm [$::root_net getITerms] {
                if {[$iterm isInputSignal] && $iterm ne $::slice_top} {
                    lappend loads $iterm
                }
            }
            set before $::root_net
            set location $::spine_location
        }
        tree {
            set loads $::tree_loads
            set before [[lindex $loads 0] getNet]
            set location $::spine_location
        }
        return {
            set loads [list $::head_input]
            set before [$::head_input getNet]
            set location $::head_location
        }
    }
    set output [buffer_ahead $loads $before clkbuf_${side}_delay_$::delays $location]
    incr ::delays
    if {$side eq "slice"} {
        set ::slice_top [[[$output getFirstOutput] getInst] findITerm A]
    }
    return [list $side $loads $before]
}

proc undo_delay {record} {
    lassign $record side loads before
    take_back_delay $loads $before
    if {$side eq "slice"} {
        set ::slice_top [lindex $loads 0]
    }
}

# Delay whichever side is early, one buffer at a time at the root, while that
# brings the worse corner closer to the aim, weighed against each corner's
# limit. A buffer that brings it no closer is taken back: run T13 kept one
# that moved the slices from 7.8 ps early to 14.4 ps late at SS.
proc balance_slices {} {
    set lags [lags]
    set score [lag_score $lags]
    set count 0
    while {$count < 16} {
        set record [add_delay [expr {[lag_late $lags] ? "common" : "slice"}]]
        set next_lags [lags]
        set next_score [lag_score $next_lags]
        if {$next_score >= $score} {
            undo_delay $record
            utl::info FLW 973 "The last delay buffer brought the corners no closer; it was taken back."
            break
        }
        incr count
        set lags $next_lags
        set score $next_score
    }
    utl::info FLW 974 [format "%d delay buffers; slice registers later than the aim by %.1f ps at slow and %.1f ps at fast." \
        $count [dict get $lags slow] [dict get $lags fast]]
}

# Move the skid registers to their lead, one buffer at a time while that
# brings the worse corner closer: ahead of the return branch when they are
# early, ahead of the spine's own tree when they are late
proc balance_return {} {
    set lags [return_lags]
    set score [tcl::mathfunc::max {*}[lmap lag [dict values $lags] {expr {abs($lag)}}]]
    set count 0
    while {$count < 16} {
        set late [expr {[tcl::mathop::+ {*}[dict values $lags]] > 0}]
        set record [add_delay [expr {$late ? "tree" : "return"}]]
        set next_lags [return_lags]
        set next_score [tcl::mathfunc::max {*}[lmap lag [dict values $next_lags] {expr {abs($lag)}}]]
        if {$next_score >= $score} {
            undo_delay $record
            break
        }
        incr count
        set lags $next_lags
        set score $next_score
    }
    utl::info FLW 978 [format "%d delay buffers; return skid registers later than the target by %.1f ps at slow and %.1f ps at fast." \
        $count [dict get $lags slow] [dict get $lags fast]]
}

# Size the slice trunk buffer, which all four slice branches share, for the
# best balance. A whole delay buffer moves the slices by 22 ps at SS and
# 13 ps at FF, which leaves up to half that, and both kinds of delay buffer
# move the two corners in the same ratio, so the trunk's drive trims what the
# buffers cannot.
proc trim_trunk {} {
    set best_master [[$::trunk getMaster] getName]
    set lags [lags]
    set best_score [lag_score $lags]
    foreach name $::env(SLICE_TRUNK_CELLS) {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            utl::error FLW 984 "No cell $name for the slice trunk."
        }
        $::trunk swapMaster $master
        set next_lags [lags]
        set next_score [lag_score $next_lags]
        if {$next_score < $best_score} {
            set best_master $name
            set best_score $next_score
            set lags $next_lags
        }
    }
    $::trunk swapMaster [[ord::get_db] findMaster $best_master]
    set lags [lags]
    utl::info FLW 985 [format "Slice trunk %s; slice registers later than the aim by %.1f ps at slow and %.1f ps at fast." \
        $best_master [dict get $lags slow] [dict get $lags fast]]
    if {[lag_score $lags] > 0.5} {
        utl::warn FLW 982 [format "The slices' balance is %.1f ps and %.1f ps from the aim, over half the slice clock offset limit." \
            [dict get $lags slow] [dict get $lags fast]]
    }
}

# Move each register or clock gate that the tree builder left more than 40 um
# from the buffer that drives it onto the nearest leaf buffer of the same tree,
# before the balance measures the tree. A far register's clock pin sees a slow
# edge, and a far gate's whole branch a late clock (a crossbar entry gate hung
# on a leaf 180 um away clocked its 392 registers 20 ps late). The tree builder
# also hangs a register on a net above the leaves now and then (T24: one 60 um
# from its driver on clknet_2_1__leaf_clk_regs, 84.9 ps at its clock pin at
# TT), so those nets are searched too.
set leaves [dict create]
set branches [dict create]
foreach net [$::block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    if {[regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> tree]} {
        dict lappend leaves $tree [list $net {*}[[$driver getInst] getLocation]]
    } elseif {[regexp {^clknet_\d+_(?:\d+__leaf_)?(.+)$} [$net getName] -> tree]} {
        dict lappend branches $tree [list $net {*}[[$driver getInst] getLocation]]
    }
}
set reach [expr {40 * $dbu}]
set moved_sinks 0
dict for {tree tree_leaves} $leaves {
    set tree_nets $tree_leaves
    if {[dict exists $branches $tree]} {
        lappend tree_nets {*}[dict get $branches $tree]
    }
    foreach leaf $tree_nets {
        lassign $leaf net leaf_x leaf_y
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {DF|^ICG} [[$inst getMaster] getName]]} {
                continue
            }
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
            if {$distance <= $reach} {
                continue
            }
            set nearest $net
            foreach other $tree_leaves {
                lassign $other other_net other_x other_y
                set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                if {$other_distance < $distance} {
                    set nearest $other_net
                    set distance $other_distance
                }
            }
            if {$nearest ne $net} {
                $iterm disconnect
                $iterm connect $nearest
                incr moved_sinks
                utl::info FLW 979 "Moved [$inst getName] from [$net getName] to [$nearest getName], [expr {$distance / $dbu}] um away."
            }
        }
    }
}
utl::info FLW 980 "$moved_sinks registers and clock gates moved to a nearer clock leaf."

# Balance the slices, then move the skid registers to their lead, then
# balance the slices again against a mean that now holds the skid registers
# where they stay, and trim
set ::root_net $root_net
set ::spine_location $spine_location
set ::middle $middle
set ::trunk $trunk
set ::slice_top [$trunk findITerm A]
set ::tree_loads $spine_loads
set ::head_input [$head findITerm A]
set ::head_location $head_location
set ::delays 0
balance_slices
balance_return
balance_slices
trim_trunk

set lags [return_lags]
utl::info FLW 983 [format "Return skid registers later than the target by %.1f ps at slow and %.1f ps at fast after the balance." \
    [dict get $lags slow] [dict get $lags fast]]
detailed_placement


# Keep each clock leaf's registers together in its scan chain, so that few
# shift hops cross from one leaf to another (before the hold repair)
source flow/scripts/scan_restitch.tcl

# Time port budgets against the built tree, then repair
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement
if {[info exists ::env(HOLD_CELLS)]} {
    unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
}

# Make the own buffer of each return port input that only the skid
# registers take a delay cell. The ports' early budget counts from the mean
# clock arrival, so the variation on both clock paths (5% of each, with no
# common path to take back across a port) falls on these inputs, and one cell
# ahead of the two skid registers serves both. The valid inputs keep their
# buffers, since they also reach the skid registers' clock gate enables.
if {[info exists ::env(RETURN_PORT_CELL)] && $::env(RETURN_PORT_CELL) ne ""} {
    set port_cell [[ord::get_db] findMaster $::env(RETURN_PORT_CELL)]
    set swapped 0
    foreach bterm [$::block getBTerms] {
        if {![regexp {^ret\d_(beat|slice)} [$bterm getName]]} {
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                $inst swapMaster $port_cell
                incr swapped
            }
        }
    }
    set expected [llength [lsearch -all -regexp [lmap bterm [$::block getBTerms] {$bterm getName}] {^ret\d_(beat|slice)}]]
    if {$swapped != $expected} {
        utl::error FLW 966 "Made $swapped return port input buffers $::env(RETURN_PORT_CELL), not one for each of the $expected inputs."
    }
    utl::info FLW 965 "$swapped return port input buffers made $::env(RETURN_PORT_CELL)."
    estimate_parasitics -placement
}
repair_timing_helper -max_buffer_percent 60
detailed_placement
global_connect
