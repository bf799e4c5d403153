# Scan chain map of the top

# Return a setting of the flow, which must be given
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 1501 "The setting $name is not in the environment."
    }
    return $::env($name)
}

# Return a path relative to the checkout where it lies inside it
proc shown {path} {
    set root [pwd]/
    if {[string first $root $path] == 0} {
        return [string range $path [string length $root] end]
    }
    return $path
}

# Read the slice chain lengths
set lengths_path [setting SLICE_VIEWS]/gru_slice_scan.txt
if {![file exists $lengths_path]} {
    utl::error FLW 1502 "No slice chain lengths in $lengths_path."
}
set channel [open $lengths_path]
set slice_lengths [dict create]
foreach line [split [string trim [read $channel]] "\n"] {
    if {![regexp {^chain (\d+) length (\d+)$} $line -> pin length]} {
        close $channel
        utl::error FLW 1503 "Unreadable line in $lengths_path: $line"
    }
    dict set slice_lengths $pin $length
}
close $channel
if {![dict size $slice_lengths]} {
    utl::error FLW 1503 "No chain in $lengths_path."
}
puts "Slice chains from [shown $lengths_path]: [dict size $slice_lengths] chains of [lsort -unique [dict values $slice_lengths]] flip-flops"

# Load the database
set odb_path [setting SCAN_MAP_ODB]
if {![file exists $odb_path]} {
    utl::error FLW 1504 "No database $odb_path."
}
read_db $odb_path
set block [ord::get_db_block]
if {[$block getName] ne "gru_top"} {
    utl::error FLW 1504 "$odb_path holds [$block getName], not gru_top."
}
puts "Reading the scan chains of gru_top from [shown $odb_path]"

# List the chains that the flow settings name
set chains {}
foreach {clock first count} [setting SCAN_CHAINS] {
    for {set index $first} {$index < $first + $count} {incr index} {
        dict set chains $index [list spine $clock ""]
    }
}
foreach {name first} [setting SCAN_SLICE_CHAINS] {
    set slice [$block findInst $name]
    if {$slice eq "NULL"} {
        utl::error FLW 1505 "Slice instance $name not found."
    }
    dict for {pin length} $slice_lengths {
        foreach port "scan_in scan_out" {
            if {[$slice findITerm "$port\[$pin\]"] eq "NULL"} {
                utl::error FLW 1505 "$name has no pin $port\[$pin\], which the slice views list."
            }
        }
        dict set chains [expr {$first + $pin}] [list slice $slice $pin]
    }
}
set port_count 0
foreach port [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} {
        incr port_count
        if {![dict exists $chains $index]} {
            utl::error FLW 1506 "Port scan_in\[$index\] belongs to no chain of SCAN_CHAINS or SCAN_SLICE_CHAINS."
        }
    }
}
if {$port_count != [dict size $chains]} {
    utl::error FLW 1506 "The settings name [dict size $chains] chains and the database has $port_count scan_in ports."
}

# Collect the scan flip-flops at the top
set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] ""
    }
}
puts "[dict size $chains] chains, [dict size $scan_flops] scan flip-flops at the top"

# Return the clock port behind a clock pin, through buffers and clock gates
set clock_cache [dict create]
proc clock_port {iterm} {
    set net [$iterm getNet]
    set passed {}
    set found ""
    while {$net ne "NULL"} {
        if {[dict exists $::clock_cache [$net getName]]} {
            set found [dict get $::clock_cache [$net getName]]
            break
        }
        lappend passed [$net getName]
        set ports [$net getBTerms]
        if {[llength $ports]} {
            set found [[lindex $ports 0] getName]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set gate_clock [[$driver getInst] findITerm CLK]
        set inputs {}
        foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs $pin
            }
        }
        if {$gate_clock ne "NULL"} {
            set net [$gate_clock getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            break
        }
    }
    foreach name $passed {
        dict set ::clock_cache $name $found
    }
    return $found
}

# Return the scan inputs, slice pins and output ports that a net reaches
# directly or through buffers and inverters, with the inverters passed
proc scan_loads {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                lappend found [list port [$port getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend found [list slice "[$inst getName]/$pin" $inversions]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                set step [string match INV* $master]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [list [$output getNet] [expr {$inversions + $step}]]
                    }
                }
            }
        }
    }
    return $found
}

# Return a flip-flop's name as the timing reports give it
proc flop_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# Follow a chain from a net to scan_out[index]. Return its flip-flops, the
# number of inverters between them and a problem, empty for a whole chain.
proc follow {index net} {
    set flops {}
    set inversions 0
    set visited [dict create]
    while {1} {
        set loads [scan_loads $net]
        set next {}
        set ends {}
        set entered {}
        foreach load $loads {
            lassign $load kind item count
            switch $kind {
                flop { lappend next [list $item $count] }
                port {
                    if {[string match scan_out* $item]} {
                        lappend ends [list $item $count]
                    }
                }
                slice { lappend entered $item }
            }
        }
        set after [expr {[llength $flops] ? "after [flop_name [lindex $flops end]]" : "at its start"}]
        if {[llength $entered]} {
            return [list $flops $inversions "runs into [lindex $entered 0] $after"]
        }
        if {[llength $next] + [llength $ends] > 1} {
            return [list $flops $inversions "forks $after to [expr {[llength $next] + [llength $ends]}] scan inputs and ports"]
        }
        if {[llength $ends]} {
            lassign [lindex $ends 0] port count
            if {$port ne "scan_out\[$index\]"} {
                return [list $flops $inversions "ends at $port"]
            }
            return [list $flops [expr {$inversions + $count}] ""]
        }
        if {![llength $next]} {
            return [list $flops $inversions "stops [llength $flops] flip-flops into the top, $after"]
        }
        lassign [lindex $next 0] inst count
        if {[dict exists $visited [$inst getName]]} {
            return [list $flops $inversions "loops at [flop_name $inst]"]
        }
        dict set visited [$inst getName] 1
        lappend flops $inst
        incr inversions $count
        set net [[$inst findITerm QN] getNet]
    }
}

# Note a broken chain
set problems {}
proc broken {text} {
    puts "Broken: $text"
    lappend ::problems $text
}

# Map each chain
set rows {}
foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] kind item pin
    set in_port [$block findBTerm "scan_in\[$index\]"]
    if {[$block findBTerm "scan_out\[$index\]"] eq "NULL"} {
        broken "chain $index has no port scan_out\[$index\]"
        continue
    }
    set start [$in_port getNet]
    set slice_name ""
    set slice_length 0
    set clocks {}
    set inversions 0
    if {$kind eq "slice"} {
        set slice_name [$item getName]
        set slice_length [dict get $slice_lengths $pin]
        set loads [scan_loads $start]
        set entry "$slice_name/scan_in\[$pin\]"
        if {[llength $loads] != 1 || [lindex $loads 0 0] ne "slice" || [lindex $loads 0 1] ne $entry} {
            broken "chain $index: scan_in\[$index\] does not reach $entry through buffers alone"
            continue
        }
        set inversions [lindex $loads 0 2]
        lappend clocks [clock_port [$item findITerm clk]]
        set start [[$item findITerm "scan_out\[$pin\]"] getNet]
        if {$start eq "NULL"} {
            broken "chain $index: $slice_name/scan_out\[$pin\] drives no net"
            continue
        }
    }
    lassign [follow $index $start] flops passed problem

    # Mark the flip-flops found, each on one chain only
    set twice ""
    foreach inst $flops {
        set name [$inst getName]
        if {[dict get $scan_flops $name] ne "" && $twice eq ""} {
            set twice "[flop_name $inst] is also on chain [dict get $scan_flops $name]"
        }
        dict set scan_flops $name $index
        lappend clocks [clock_port [$inst findITerm CLK]]
    }
    if {$problem ne ""} {
        broken "chain $index $problem"
        continue
    }
    if {$twice ne ""} {
        broken "chain $index: $twice"
        continue
    }
    if {![llength $flops]} {
        if {$kind eq "slice"} {
            broken "chain $index has no tail: $slice_name/scan_out\[$pin\] reaches scan_out\[$index\] with no spine flip-flop"
        } else {
            broken "chain $index has no flip-flop"
        }
        continue
    }
    incr inversions $passed

    # Check the clocks
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
        broken "chain $index is clocked from [expr {[llength $clocks] > 1 ? [join $clocks { and }] : {no clock port}}]"
        continue
    }
    if {$kind eq "spine" && $clocks ne $item} {
        broken "chain $index is stitched for $item and clocked from $clocks"
        continue
    }

    set length [expr {$slice_length + [llength $flops]}]
    lappend rows [list $index $clocks $slice_name $pin $slice_length [llength $flops] $length \
        [flop_name [lindex $flops 0]] [flop_name [lindex $flops end]] [expr {($inversions + $length) % 2}]]
    puts [format "Chain %d on %s: %s%d flip-flops at the top, %d in all" $index $clocks \
        [expr {$slice_name eq "" ? "" : "$slice_name pin $pin ($slice_length), "}] [llength $flops] $length]
}

# Count the scan flip-flops left off every chain
set unchained {}
dict for {name index} $scan_flops {
    if {$index eq ""} {
        lappend unchained [string map {\\ ""} $name]
    }
}
if {[llength $unchained]} {
    broken "[llength $unchained] scan flip-flops at the top are on no chain, [lindex $unchained 0] the first"
}

if {[llength $problems]} {
    utl::error FLW 1507 "[llength $problems] broken chains or unchained flip-flops in [shown $odb_path]; [shown [setting SCAN_MAP_OUTPUT]] is left as it was."
}

# Sum up the lengths by clock
set shift_lengths [dict create]
foreach row $rows {
    dict lappend shift_lengths [lindex $row 1] [lindex $row 6]
}
set summary {}
dict for {clock lengths} $shift_lengths {
    set total [tcl::mathop::+ {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {[llength $lengths] == 1} {
        lappend summary "the chain on ``$clock`` holds $total flip-flops"
    } else {
        lappend summary [format "the %d chains on ``%s`` hold %d to %d flip-flops (mean %.1f)" \
            [llength $lengths] $clock $shortest $longest [expr {double($total) / [llength $lengths]}]]
    }
}

# Write the map
set source_note ""
if {[info exists ::env(SCAN_MAP_SOURCE)] && $::env(SCAN_MAP_SOURCE) ne ""} {
    set source_note " ($::env(SCAN_MAP_SOURCE))"
}
set lines [list \
    ".. Generated by ``make scan-map`` from [shown $odb_path]$source_note. Regenerate it rather than edit it." \
    "" \
    "Scan chains" \
    "===========" \
    "" \
    "Chain n runs from ``scan_in\[n\]`` to ``scan_out\[n\]``. A chain with a slice enters that copy at" \
    "its ``scan_in\[p\]`` pin, runs through the slice chain of that pin and leaves at" \
    "``scan_out\[p\]``, then continues through a tail of spine flip-flops. Its first and last" \
    "flip-flops at the top are those of the tail. The slice part is counted from" \
    "``[shown $lengths_path]``." \
    "" \
    "[string toupper [string index [join $summary {, and }] 0]][string range [join $summary {, and }] 1 end]." \
    "SDFH flip-flops have only a QN output, so the last column gives whether a bit arrives at" \
    "``scan_out`` inverted or true after all the flip-flops and inverters of its chain." \
    "" \
    ".. list-table::" \
    "   :header-rows: 1" \
    "   :widths: 6 6 12 7 7 8 24 24 6" \
    "" \
    "   * - chain" \
    "     - clock" \
    "     - slice, pin" \
    "     - slice" \
    "     - top" \
    "     - length" \
    "     - first at the top" \
    "     - last at the top" \
    "     - out"]
foreach row $rows {
    lassign $row index clock slice_name pin slice_length top_length length first last odd
    lappend lines \
        "   * - $index" \
        "     - ``$clock``" \
        "     - [expr {$slice_name eq "" ? "" : "``$slice_name`` $pin"}]" \
        "     - [expr {$slice_name eq "" ? "" : $slice_length}]" \
        "     - $top_length" \
        "     - $length" \
        "     - ``$first``" \
        "     - ``$last``" \
        "     - [expr {$odd ? "inverted" : "true"}]"
}
set output_path [setting SCAN_MAP_OUTPUT]
set channel [open $output_path.partial w]
puts $channel [join [lmap line $lines {string trimright $line}] "\n"]
close $channel
file rename -force $output_path.partial $output_path
puts "Wrote [llength $rows] chains to $output_path"
