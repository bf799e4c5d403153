# Scan chain stitching by location

# SCAN_CHAINS holds one entry of three words for each clock: the clock port,
# the index of its first chain and its number of chains. Chain n runs from port
# scan_in[n] to scan_out[n]. SDFH has QN only, so every chain inverts.

set ::block [ord::get_db_block]

# Return the port that clocks a pin, through clock gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inputs {}
        foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs $pin
            }
        }
        set gate_clock [[$driver getInst] findITerm CLK]
        if {$gate_clock ne "NULL"} {
            set net [$gate_clock getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            break
        }
    }
    return ""
}

# Return a port, taken off the tie cell that held it in the netlist
proc scan_port {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} {
        utl::error FLW 930 "Scan port $name not found."
    }
    set net [$port getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        $port disconnect
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $net
        }
    }
    return $port
}

# Return the net on an output pin, made if the pin has none
proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $::block "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# Put a buffer between a scan port and the chain, unless one stands there.
# The flow buffers the ports before the chains exist, so stitching would join
# some chain ends to a port net directly.
proc buffer_scan_port {port} {
    set net [$port getNet]
    set input [expr {[$port getIoType] eq "INPUT"}]
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins $iterm
    }
    if {$input} {
        if {[llength $pins] == 1 && [string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
            return 0
        }
    } else {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [llength $pins] == 1 && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
    }
    set name [string map {[ _ ] _} [$port getName]]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set buffer [odb::dbInst_create $::block $master "scan_port_buffer_$name"]
    set inner [odb::dbNet_create $::block "scan_port_net_$name"]
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $inner
    }
    if {$input} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set box [$port getBBox]
    set core [$::block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return 1
}

# Collect the scan flip-flops of each clock with their placed centres
set flops {}
foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} {
        utl::error FLW 931 "No clock port found for scan flip-flop [$inst getName]."
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend flops $clock [list $inst $x $y]
}

# At the top, continue each slice chain through spine flip-flops first, which
# takes them out of the spine's own chains
if {[info exists ::env(SCAN_TAILS_TCL)]} {
    source $::env(SCAN_TAILS_TCL)
}

# Order each clock's flops along a serpentine of horizontal strips, and cut it
# into equal chains
set strip_height [ord::microns_to_dbu 5.4]
foreach {clock first count} $::env(SCAN_CHAINS) {
    if {![dict exists $flops $clock]} {
        utl::error FLW 932 "No scan flip-flops on clock $clock."
    }
    set ordered {}
    foreach flop [dict get $flops $clock] {
        lassign $flop inst x y
        set strip [expr {$y / $strip_height}]
        set key [expr {$strip % 2 ? -$x : $x}]
        lappend ordered [list $strip $key $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
    set total [llength $ordered]
    for {set chain 0} {$chain < $count} {incr chain} {
        set index [expr {$first + $chain}]
        set low [expr {$chain * $total / $count}]
        set high [expr {($chain + 1) * $total / $count - 1}]
        set previous [[scan_port "scan_in\[$index\]"] getNet]
        foreach entry [lrange $ordered $low $high] {
            set inst [lindex $entry 2]
            [$inst findITerm SI] connect $previous
            set previous [output_net [$inst findITerm QN]]
        }
        set out_port [scan_port "scan_out\[$index\]"]
        if {[$out_port getNet] ne "NULL"} {
            utl::error FLW 934 "Port scan_out\[$index\] is driven by more than a tie cell."
        }
        $out_port connect $previous
        utl::info FLW 933 "Scan chain $index on $clock: [expr {$high - $low + 1}] flip-flops."
    }
}

# Buffer the scan ports
set buffered 0
foreach {clock first count} $::env(SCAN_CHAINS) {
    for {set index $first} {$index < $first + $count} {incr index} {
        foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] {
            incr buffered [buffer_scan_port [$::block findBTerm $name]]
        }
    }
}
if {[info exists ::scan_tail_chains]} {
    foreach index $::scan_tail_chains {
        incr buffered [buffer_scan_port [$::block findBTerm "scan_out\[$index\]"]]
    }
}
utl::info FLW 935 "Buffered $buffered scan ports."
