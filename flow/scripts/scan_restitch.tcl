# Scan chain order by clock leaf, after the clock tree is built

# The chains were stitched by location before the tree existed, so a chain
# passes from one leaf net to another wherever its path crosses a leaf's
# cluster, and every such hop sees the skew between two leaves in shift mode.
# With a leaf's registers kept together, only one hop a leaf remains between
# leaves. Each chain keeps its flip-flops; within it, the registers of one leaf
# net go together, in the order they had, and the leaves follow one another in
# the mean order of their registers along the chain. Where SCAN_RESTITCH_GATES
# is set, the leaves behind one clock gate go together too. A chain still ends
# on no synchronizer's first stage.

set ::restitch_block [ord::get_db_block]

# Return the scan flip-flops of chain index from its scan_in port, or from the
# net start where given, to its end. Buffers may stand between a flip-flop and
# the next scan input, or a port. Also returns the net that feeds each
# flip-flop's scan input, the pin or port that the last flip-flop's output
# reaches first on the way to scan_out, and that output's net.
proc restitch_chain {index {start ""}} {
    set in_port [$::restitch_block findBTerm "scan_in\[$index\]"]
    set out_port [$::restitch_block findBTerm "scan_out\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        utl::error FLW 940 "Scan ports of chain $index not found."
    }
    set net [expr {$start eq "" ? [$in_port getNet] : $start}]
    set flops {}
    set feeds [dict create]
    set visited [dict create]
    set last_net ""
    while {1} {
        # Search forward through buffers for the next scan input or the port;
        # each entry is a net and the first pin taken from the starting net
        set queue [list [list $net ""]]
        set found ""
        for {set depth 0} {$depth <= 8 && $found eq "" && [llength $queue]} {incr depth} {
            set following {}
            foreach entry $queue {
                lassign $entry here first
                if {[lsearch [$here getBTerms] $out_port] >= 0} {
                    set found [list port $here $first]
                    break
                }
                foreach iterm [$here getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                        set found [list flop $here $inst]
                        break
                    }
                    if {[string match BUF* $master]} {
                        set output [[$inst findITerm Y] getNet]
                        if {$output ne "NULL"} {
                            lappend following [list $output [expr {$first eq "" ? $iterm : $first}]]
                        }
                    }
                }
                if {$found ne ""} {
                    break
                }
            }
            set queue $following
        }
        if {$found eq ""} {
            break
        }
        lassign $found kind here item
        if {$kind eq "port"} {
            if {![llength $flops]} {
                break
            }
            return [list $flops $feeds $last_net [restitch_end $out_port]]
        }
        if {[dict exists $visited [$item getName]]} {
            utl::error FLW 942 "Scan chain $index loops at [$item getName]."
        }
        dict set visited [$item getName] 1
        dict set feeds [$item getName] $here
        lappend flops $item
        set net [[$item findITerm QN] getNet]
        if {$net eq "NULL"} {
            utl::error FLW 943 "Scan flip-flop [$item getName] drives no net."
        }
        set last_net $net
    }
    utl::error FLW 944 "Scan chain $index does not reach scan_out\[$index\]."
}

# Return the pin to move when a chain gets a new last flip-flop: the input of
# the buffer that drives the scan_out port alone, or else the port itself.
# Run T12 moved the first pin on the way to the port instead, which was a
# repair buffer shared with functional loads, and so rewired a data input of
# the crossbar to another flip-flop (sign-off's equivalence check).
proc restitch_end {out_port} {
    set port_net [$out_port getNet]
    set driver [$port_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return $out_port
    }
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            return $out_port
        }
    }
    return [[$driver getInst] findITerm A]
}

# Return a flip-flop's clock gate and leaf net. Hops between two gates see
# the skew between two gated trees and the variation on both, so where
# SCAN_RESTITCH_GATES is set each gate's registers also go together.
proc restitch_gate {net} {
    if {[dict exists $::restitch_gates $net]} {
        return [dict get $::restitch_gates $net]
    }
    set gate free
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gate [$inst getName]
        } elseif {[string match BUF* $master] && [[$inst findITerm A] getNet] ne "NULL"} {
            set gate [restitch_gate [[$inst findITerm A] getNet]]
        }
    }
    dict set ::restitch_gates $net $gate
    return $gate
}
set ::restitch_gates [dict create]

proc restitch_leaf {flop} {
    set net [[$flop findITerm CLK] getNet]
    if {[info exists ::env(SCAN_RESTITCH_GATES)] && $::env(SCAN_RESTITCH_GATES)} {
        return [list [restitch_gate $net] [$net getName]]
    }
    return [list all [$net getName]]
}

# Remove buffers whose output drives nothing any more
proc restitch_sweep {nets} {
    set removed 0
    foreach net $nets {
        if {[llength [$net getBTerms]]} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        set driver [$net getFirstOutput]
        if {$loads || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set upstream [[[$driver getInst] findITerm A] getNet]
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        incr removed
        incr removed [restitch_sweep [list $upstream]]
    }
    return $removed
}

# Return the driver of every input pin outside the scan path: the scan inputs
# and the buffers that drive scan_out ports alone are left out
proc restitch_functional_inputs {} {
    set drivers [dict create]
    foreach inst [$::restitch_block getInsts] {
        set master [$inst getMaster]
        if {[string match BUF* [$master getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [llength [$output getBTerms]] && [llength [$output getITerms]] == 1} {
                set ports_only 1
                foreach bterm [$output getBTerms] {
                    if {![string match scan_out* [$bterm getName]]} {
                        set ports_only 0
                    }
                }
                if {$ports_only} {
                    continue
                }
            }
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set driver [$net getFirstOutput]
            dict set drivers "[$inst getName]/[[$iterm getMTerm] getName]" \
                [expr {$driver eq "NULL" ? [$net getName] : [[$driver getInst] getName]}]
        }
    }
    return $drivers
}

# List the chains with the net each starts from: a slice chain's tail starts
# at the slice's scan_out pin, every other chain at its scan_in port
set restitch_starts {}
if {[info exists ::env(SCAN_SLICE_CHAINS)]} {
    foreach {name first} $::env(SCAN_SLICE_CHAINS) {
        set slice [$::restitch_block findInst $name]
        if {$slice eq "NULL"} {
            utl::error FLW 939 "Slice instance $name not found."
        }
        foreach iterm [$slice getITerms] {
            if {[regexp {^scan_out\[(\d+)\]$} [[$iterm getMTerm] getName] -> pin]} {
                lappend restitch_starts [expr {$first + $pin}] [$iterm getNet]
            }
        }
    }
}
foreach {clock first count} $::env(SCAN_CHAINS) {
    for {set index $first} {$index < $first + $count} {incr index} {
        lappend restitch_starts $index ""
    }
}

set restitch_functional_before [restitch_functional_inputs]
set restitch_hops_before 0
set restitch_hops_after 0
set restitch_gate_hops 0
set restitch_swept 0
foreach {index start} $restitch_starts {
    lassign [restitch_chain $index $start] flops feeds last_net end
    # The net that each flip-flop's output feeds the next scan input with
    set outputs [dict create]
    foreach flop [lrange $flops 0 end-1] successor [lrange $flops 1 end] {
        dict set outputs [$flop getName] [dict get $feeds [$successor getName]]
    }
    dict set outputs [[lindex $flops end] getName] $last_net
    set start_net [dict get $feeds [[lindex $flops 0] getName]]
    # Mean position of each leaf net's registers along the chain
    set sum [dict create]
    set members [dict create]
    set position 0
    set previous_leaf ""
    foreach flop $flops {
        set leaf [restitch_leaf $flop]
        dict incr sum $leaf $position
        dict lappend members $leaf $flop
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
            incr restitch_hops_before
        }
        set previous_leaf $leaf
        incr position
    }
    set keys {}
    set gate_sum [dict create]
    set gate_count [dict create]
    dict for {leaf total} $sum {
        set gate [lindex $leaf 0]
        dict incr gate_sum $gate $total
        dict incr gate_count $gate [llength [dict get $members $leaf]]
    }
    dict for {leaf total} $sum {
        set gate [lindex $leaf 0]
        set gate_mean [expr {double([dict get $gate_sum $gate]) / [dict get $gate_count $gate]}]
        lappend keys [list $gate_mean $gate [expr {double($total) / [llength [dict get $members $leaf]]}] $leaf]
    }
    # Order the gates by mean position, a tie by name, so that no two gates
    # interleave, and each gate's leaves by theirs
    set ordered {}
    foreach key [lsort -real -index 0 [lsort -index 1 [lsort -real -index 2 $keys]]] {
        lappend ordered {*}[dict get $members [lindex $key 3]]
    }
    # No chain ends on a synchronizer's first stage
    if {[string match *stage_first* [[lindex $ordered end] getName]] && [llength $ordered] > 1} {
        set ordered [lreplace $ordered end-1 end [lindex $ordered end] [lindex $ordered end-1]]
    }
    if {[llength $ordered] != [llength $flops]} {
        utl::error FLW 945 "Scan chain $index lost flip-flops in reordering."
    }
    # Reconnect the scan inputs in the new order, then the chain's end
    set net $start_net
    set previous_leaf ""
    foreach flop $ordered {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $net
        set net [dict get $outputs [$flop getName]]
        set leaf [restitch_leaf $flop]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
            incr restitch_hops_after
        }
        if {$previous_leaf ne "" && [lindex $leaf 0] ne [lindex $previous_leaf 0]} {
            incr restitch_gate_hops
        }
        set previous_leaf $leaf
    }
    set last_output [[[lindex $ordered end] findITerm QN] getNet]
    set end_net [$end getNet]
    if {$last_output ne $last_net} {
        $end disconnect
        $end connect $last_output
    }
    incr restitch_swept [restitch_sweep [list {*}[dict values $outputs] $end_net]]
    utl::info FLW 946 "Scan chain $index: [llength $ordered] flip-flops on [dict size $members] leaf nets."
}
utl::info FLW 947 "Scan hops between leaf nets: $restitch_hops_before before reordering, $restitch_hops_after after, $restitch_gate_hops of them between clock gates; $restitch_swept unloaded buffers removed."

# Stop if any pin outside the scan path now has another driver
set restitch_changed 0
set restitch_functional_after [restitch_functional_inputs]
dict for {pin driver} $restitch_functional_before {
    if {[dict exists $restitch_functional_after $pin] && [dict get $restitch_functional_after $pin] ne $driver} {
        utl::warn FLW 948 "Scan restitch moved $pin from $driver to [dict get $restitch_functional_after $pin]."
        incr restitch_changed
    }
}
if {$restitch_changed} {
    utl::error FLW 949 "Scan restitch changed $restitch_changed pins outside the scan path."
}
