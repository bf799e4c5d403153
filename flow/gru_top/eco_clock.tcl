# Slice clock trim on the routed database
#
# Sourced by flow/gru_top/eco_slew.tcl in the top's ECO session, with both
# corners, the extracted wires and the constraints loaded. The specification
# holds each slice copy's registers within 20 ps (SS) and 15 ps (FF) of the
# mean clock arrival at the spine's registers: a copy's registers clock at its
# clk pin's arrival plus the insertion that its timing view gives (the
# .insertion file beside it), as scripts/check_targets.tcl measures it. The
# tree stage aims on the placement estimate; T21's routed database then read
# -9.8 to -21.0 ps (SS) and -2.9 to +4.4 ps (FF), one copy 1.0 ps early
# beyond the limit.
#
# A copy whose offset at a corner lies within ECO_CLOCK_GUARD (ps, default 4)
# of its limit has the buffers of its own branch (each driving only the next
# one, up to its clk pin) swapped between LVT and RVT, the footprint's other
# flavour, nearest the pin first: to RVT where the copy is early, to LVT where
# it is late. A swap that takes the offset at any corner past its limit less
# the guard on the other side, or the worst setup or hold slack at the copy's
# pins under the ECO's margins (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN) where it
# was above them, is taken back, and the trim stops there. Set
# ECO_CLOCK_TRIM = 0 to leave it out. On T21's final database (a scratch
# session with its final extraction) one swap on each of the south copies'
# branches took u_slice_se from -21.0 to -13.7 ps at SS.

if {[info exists ::env(ECO_CLOCK_TRIM)] && !$::env(ECO_CLOCK_TRIM)} {
    return
}

namespace eval eco_clock {
    # The specification's limits (ps) by corner, and the guard inside them
    variable limits {slow 20.0 fast 15.0}
    variable guard [expr {[info exists ::env(ECO_CLOCK_GUARD)] ? $::env(ECO_CLOCK_GUARD) : 4.0}]

    # Middle of the earliest and latest rising clk arrival at a pin (ps), by corner
    proc middles {pin} {
        set found {}
        set vertex [lindex [$pin vertices] 0]
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (\w+)\)} [$path tag] -> corner clock kind]} {
                    continue
                }
                if {$clock ne "clk" || $kind ne "prop"} {
                    continue
                }
                set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
                set key [list $corner $side]
                if {![dict exists $found $key] || [tcl::mathfunc::$side $time [dict get $found $key]] == $time} {
                    dict set found $key $time
                }
            }
            $paths finish
        }
        set times {}
        foreach corner $::env(CORNERS) {
            if {![dict exists $found [list $corner min]] || ![dict exists $found [list $corner max]]} {
                continue
            }
            dict set times $corner [expr {([dict get $found [list $corner min]] + [dict get $found [list $corner max]]) / 2}]
        }
        return $times
    }

    # The slice view's insertion at a corner (ps), from the file beside its Liberty
    proc insertion {corner} {
        foreach file $::env([string toupper $corner]_LIB_FILES) {
            if {[file tail $file] ne "gru_slice_$corner.lib"} {
                continue
            }
            set channel [open "[file rootname $file].insertion"]
            set value [string trim [read $channel]]
            close $channel
            if {![string is double -strict $value]} {
                utl::error FLW 1440 "[file rootname $file].insertion holds no insertion."
            }
            return $value
        }
        utl::error FLW 1441 "No Liberty file of corner $corner is named gru_slice_$corner.lib."
    }

    # The buffers of a copy's own branch, nearest its clk pin first
    proc branch {copy} {
        set block [ord::get_db_block]
        set buffers [list]
        set iterm [[$block findInst $copy] findITerm clk]
        while {1} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
                break
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                break
            }
            lappend buffers $inst
            set iterm [$inst findITerm A]
            if {$iterm eq "NULL"} {
                break
            }
        }
        return $buffers
    }
}

# The mean over the top's registers (macros aside), by corner
set eco_clock_blocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set eco_clock_blocks [[$inst getMaster] getName] 1
    }
}
set eco_clock_sums {}
set eco_clock_count 0
sta::find_timing
foreach pin [all_registers -clock_pins] {
    if {[dict exists $eco_clock_blocks [[[$pin instance] cell] name]]} {
        continue
    }
    set times [eco_clock::middles $pin]
    if {![dict size $times]} {
        continue
    }
    incr eco_clock_count
    dict for {corner time} $times {
        if {![dict exists $eco_clock_sums $corner]} {
            dict set eco_clock_sums $corner 0.0
        }
        dict set eco_clock_sums $corner [expr {[dict get $eco_clock_sums $corner] + $time}]
    }
}
if {!$eco_clock_count} {
    utl::error FLW 1442 "No register has a clk arrival for the slice clock trim."
}
set ::eco_clock_means [dict map {corner sum} $eco_clock_sums {expr {$sum / $eco_clock_count}}]

# A copy's offset by corner (ps)
proc eco_clock_offsets {copy} {
    # Bring the arrivals up to date after a swap
    sta::find_timing
    set times [eco_clock::middles [sta::find_pin $copy/clk]]
    set offsets {}
    foreach corner $::env(CORNERS) {
        if {![dict exists $times $corner]} {
            utl::error FLW 1443 "$copy/clk has no clk arrival at corner $corner."
        }
        dict set offsets $corner [expr {[dict get $times $corner] + [eco_clock::insertion $corner] \
            - [dict get $::eco_clock_means $corner]}]
    }
    return $offsets
}

# The worst setup and hold slack (ps) at a copy's pins
proc eco_clock_slacks {copy} {
    set setup 1e30
    set hold 1e30
    foreach pin [get_pins -of_objects [get_cells $copy]] {
        if {[get_full_name $pin] eq "$copy/clk"} {
            continue
        }
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    return [list $setup $hold]
}

proc eco_clock_describe {offsets} {
    join [lmap {corner offset} $offsets {format "%s %+.1f ps" $corner $offset}] ", "
}

set eco_clock_swaps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "gru_slice"} {
        continue
    }
    set copy [$inst getName]
    set offsets [eco_clock_offsets $copy]
    utl::info FLW 1444 "Slice clock offset of $copy: [eco_clock_describe $offsets]."
    # The side to move: +1 where the copy is early at some corner (to RVT), -1 where late
    set direction 0
    dict for {corner offset} $offsets {
        set edge [expr {[dict get $eco_clock::limits $corner] - $eco_clock::guard}]
        if {$offset < -$edge} {
            set direction 1
        } elseif {$offset > $edge} {
            set direction -1
        }
    }
    if {!$direction} {
        continue
    }
    lassign [expr {$direction > 0 ? {L R} : {R L}}] from to
    foreach buffer [eco_clock::branch $copy] {
        set master [[$buffer getMaster] getName]
        set variant [eco_variant $master $from $to]
        if {$variant eq ""} {
            continue
        }
        set name [$buffer getName]
        lassign [eco_clock_slacks $copy] setup_before hold_before
        replace_cell $name $variant
        set moved [eco_clock_offsets $copy]
        lassign [eco_clock_slacks $copy] setup_after hold_after
        # Take the swap back where it overshoots the guard on the other side,
        # or takes the worst setup or hold slack at the copy's pins under the
        # ECO's margin (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN) where it was above
        set over 0
        if {($setup_after < $::env(ECO_SETUP_MARGIN) && $setup_after < $setup_before) || \
                ($hold_after < $::env(ECO_HOLD_MARGIN) && $hold_after < $hold_before)} {
            set over 1
        }
        set inside 1
        dict for {corner offset} $moved {
            set edge [expr {[dict get $eco_clock::limits $corner] - $eco_clock::guard}]
            if {$direction * $offset > $edge} {
                set over 1
            }
            if {abs($offset) > $edge} {
                set inside 0
            }
        }
        if {$over} {
            replace_cell $name $master
            utl::info FLW 1445 [format "%s back to %s: it took %s to %s, pins' setup %.1f ps, hold %.1f ps." \
                $name $master $copy [eco_clock_describe $moved] $setup_after $hold_after]
            break
        }
        incr eco_clock_swaps
        set offsets $moved
        utl::info FLW 1446 [format "%s to %s: %s at %s, pins' setup %.1f ps (%.1f before), hold %.1f ps (%.1f before)." \
            $name $variant $copy [eco_clock_describe $offsets] $setup_after $setup_before $hold_after $hold_before]
        if {$inside} {
            break
        }
    }
    utl::info FLW 1447 "Slice clock offset of $copy after the trim: [eco_clock_describe $offsets]."
}
utl::info FLW 1448 "$eco_clock_swaps slice clock buffers swapped."
