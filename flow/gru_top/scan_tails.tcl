# Slice chain tails through the spine

# scan_stitch.tcl sources this file with the scan flip-flops of each clock in
# flops. Each slice chain leaves its slice at a scan_out pin on the spine
# side. Rather than run to the top's scan_out port, it continues through a
# tail of spine flip-flops, so that the 32 slice chains and the spine's own
# clk chains come out at one length. SCAN_SLICE_CHAINS names each slice and
# the top chain on its scan pin 0, and the slice views give each slice
# chain's length.

# Read the slice chain lengths
set lengths_path $::env(SLICE_VIEWS)/gru_slice_scan.txt
if {![file exists $lengths_path]} {
    utl::error FLW 950 "No slice chain lengths in $lengths_path."
}
set channel [open $lengths_path]
set slice_lengths [dict create]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*$} $line]} {
        continue
    }
    if {![regexp {^chain (\d+) length (\d+)$} $line -> pin length]} {
        utl::error FLW 951 "Unreadable line in $lengths_path: $line"
    }
    dict set slice_lengths $pin $length
}
close $channel

# Work out one chain length for all clk chains
set spine_flops [dict get $flops clk]
set spine_chains 0
foreach {clock first count} $::env(SCAN_CHAINS) {
    if {$clock eq "clk"} {
        set spine_chains $count
    }
}
set tails {}
set slice_total 0
foreach {name first} $::env(SCAN_SLICE_CHAINS) {
    set slice [$::block findInst $name]
    if {$slice eq "NULL"} {
        utl::error FLW 952 "Slice instance $name not found."
    }
    dict for {pin length} $slice_lengths {
        lappend tails [list $slice $pin [expr {$first + $pin}] $length]
        incr slice_total $length
    }
}
set target [expr {double($slice_total + [llength $spine_flops]) / ([llength $tails] + $spine_chains)}]
utl::info FLW 953 [format "%d spine flip-flops on clk and %d in the slice chains: %.1f a chain over %d chains." \
    [llength $spine_flops] $slice_total $target [expr {[llength $tails] + $spine_chains}]]

# Split the tails between the south and north halves of the die
set core [$::block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set halves [dict create]
foreach tail $tails {
    lassign $tail slice pin index length
    lassign [[$slice findITerm "scan_out\[$pin\]"] getAvgXY] found x y
    set half [expr {$y > $middle_y ? "north" : "south"}]
    set side [expr {[[$slice getBBox] xMin] > $middle_x ? "east" : "west"}]
    set size [expr {max(1, int(round($target - $length)))}]
    dict lappend halves $half [list $slice $pin $index $size $x $y $side]
}

# Return whether a flip-flop is clocked through a return port's clock gate.
# The tree stage feeds those gates from a branch of their own, about 20 ps
# ahead of the spine's tree, so each hop between the two in a chain needs hold
# buffers: with them in the south tails, trial run tt1 took 2,073 hold buffers
# on those 16 tails against 456 on the 16 north ones.
proc return_branch_register {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    return [string match {u_return_xbar.g_port*_gate.u_icg} [[$driver getInst] getName]]
}

# Take each half's tail flip-flops from the band of spine rows nearest its
# slices' scan pins, registers behind the return gates left out, and cut the
# band into one strip a tail in the order of the pins (east and west
# alternating). Each tail ends at its strip's west end, nearest the scan
# ports: an east slice's tail runs west along its strip, and a west slice's
# runs east along the strip's lower part and back along its upper part.
set taken [dict create]
set ::scan_tail_chains {}
dict for {half half_tails} $halves {
    set pin_y 0
    set wanted 0
    foreach tail $half_tails {
        set pin_y [expr {$pin_y + [lindex $tail 5]}]
        incr wanted [lindex $tail 3]
    }
    set pin_y [expr {$pin_y / [llength $half_tails]}]
    set candidates {}
    foreach flop $spine_flops {
        lassign $flop inst x y
        if {($y > $middle_y) != ($half eq "north")} {
            continue
        }
        if {[return_branch_register $inst]} {
            continue
        }
        lappend candidates [list [expr {abs($y - $pin_y)}] $inst $x $y]
    }
    if {[llength $candidates] < $wanted} {
        utl::error FLW 954 "The $half half has [llength $candidates] spine flip-flops on clk, fewer than its tails' $wanted."
    }
    set band [lsort -integer -index 3 [lrange [lsort -integer -index 0 $candidates] 0 [expr {$wanted - 1}]]]
    set start 0
    foreach tail [lsort -integer -index 1 [lsort -index 6 $half_tails]] {
        lassign $tail slice pin index size x y side
        set strip [lrange $band $start [expr {$start + $size - 1}]]
        incr start $size
        if {$side eq "east"} {
            set ordered [lsort -integer -decreasing -index 2 $strip]
        } else {
            set split [expr {[llength $strip] / 2}]
            set ordered [concat \
                [lsort -integer -index 2 [lrange $strip 0 [expr {$split - 1}]]] \
                [lsort -integer -decreasing -index 2 [lrange $strip $split end]]]
        }

        # Move the slice pin's loads to the tail's last flip-flop
        set pin_term [$slice findITerm "scan_out\[$pin\]"]
        set head [$pin_term getNet]
        if {$head eq "NULL"} {
            utl::error FLW 955 "[$slice getName]/scan_out\[$pin\] drives no net."
        }
        set ends {}
        foreach iterm [$head getITerms] {
            if {[$iterm isInputSignal]} {
                lappend ends $iterm
            }
        }
        set ends [concat $ends [$head getBTerms]]
        if {[llength $ends] != 1} {
            utl::error FLW 956 "[$slice getName]/scan_out\[$pin\] has [llength $ends] loads, not one."
        }
        set end [lindex $ends 0]
        $end disconnect

        # Stitch the tail
        set previous $head
        foreach entry $ordered {
            set inst [lindex $entry 1]
            [$inst findITerm SI] connect $previous
            set previous [output_net [$inst findITerm QN]]
            dict set taken [$inst getName] 1
        }
        $end connect $previous
        lappend ::scan_tail_chains $index
        utl::info FLW 957 "Scan chain $index: [$slice getName] chain $pin, then $size spine flip-flops."
    }
}

# Leave the rest to the spine's own chains
set remaining {}
foreach flop $spine_flops {
    if {![dict exists $taken [[lindex $flop 0] getName]]} {
        lappend remaining $flop
    }
}
dict set flops clk $remaining
utl::info FLW 958 "[llength $remaining] spine flip-flops left for $spine_chains chains of their own."
