# Slice clock tree completion

# Find the root net of a clock branch
proc clock_root {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set input {}
        foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend input $pin
            }
        }
        if {[llength $input] != 1} {
            break
        }
        set net [[lindex $input 0] getNet]
    }
    return $net
}
# Collect the leaf buffers that clock registers, not clock gates
set leaves {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    set registers 0
    foreach sink [$net getITerms] {
        set sink_master [[[$sink getInst] getMaster] getName]
        if {[[$sink getMTerm] getName] eq "CLK" && ![string match ICG* $sink_master]} {
            incr registers
        }
    }
    if {$registers} {
        lappend leaves [list $inst [clock_root $net]]
    }
}

# Give each SRAM clock pin a buffer of its own beside the pin, fed from the
# net ahead of the nearest register leaf buffer. Hung on a leaf net directly,
# the pins arrived about 90 ps after the registers that write them, and each
# write data pin then needed hold buffers.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
set sram_buffers {}
foreach entry $::sram_clock_pins {
    lassign $entry pin root
    lassign [$pin getAvgXY] found pin_x pin_y
    set best {}
    set best_distance {}
    foreach leaf $leaves {
        lassign $leaf leaf_buffer leaf_root
        if {$leaf_root ne $root} {
            continue
        }
        lassign [$leaf_buffer getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf_buffer
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        set feed $root
    } else {
        set feed [[$best findITerm A] getNet]
    }
    set macro_box [[$pin getInst] getBBox]
    if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set buffer_x [expr {[$macro_box xMin] - 2000}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + 1000}]
    }
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
    set sram_net [odb::dbNet_create $block clknet_sram_$index]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    utl::info FLW 951 "[[$pin getInst] getName]/clk on [$buffer getName], fed from [$feed getName]."
    lappend sram_buffers $buffer
    incr index
}
detailed_placement

# Move each SRAM buffer's feed one level up the tree while its clock pin
# arrives more than 15 ps after the registers' mean at slow. Fed beside the
# leaf buffers, the pins were still 40 to 80 ps late.
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set mean [mean_clock_arrival clk slow]
    set moved 0
    foreach buffer $sram_buffers {
        set pin [get_pins -of_objects [get_nets [[[$buffer findITerm Y] getNet] getName]] -filter "name == clk"]
        set vertex [lindex [$pin vertices] 0]
        set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]]
        set feed [[$buffer findITerm A] getNet]
        set driver [$feed getFirstOutput]
        utl::info FLW 952 [format "%s: clock pin at %.1f ps, registers' mean %.1f ps (slow)." \
            [$buffer getName] $arrival $mean]
        if {$arrival - $mean < 15 || $driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
            continue
        }
        set upper [[[$driver getInst] findITerm A] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $upper
        incr moved
    }
    if {!$moved} {
        break
    }
}

# Keep each clock leaf's registers together in its scan chain, so that few
# shift hops cross from one leaf to another (before the hold repair)
source $::env(SHARED_FLOW_DIR)/scan_restitch.tcl

# Time port budgets against the built tree, then repair
set ::clock_tree_built 1
source $::env(SLICE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
