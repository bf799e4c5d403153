# Slice pin placement

set ::pin_block [ord::get_db_block]
set ::pin_tech [[ord::get_db] getTech]
set die [$::pin_block getDieArea]
set ::die_width [ord::dbu_to_microns [$die xMax]]
set ::die_height [ord::dbu_to_microns [$die yMax]]

# Return every step-th track of a layer between low and high that keeps clear of
# the power straps on that layer (the grid's pitch and strap settings)
proc pin_tracks {layer_name low high step} {
    set layer [$::pin_tech findLayer $layer_name]
    set grid [$::pin_block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        set coordinates [$grid getGridX]
    } else {
        set coordinates [$grid getGridY]
    }
    set half_width [expr {[ord::dbu_to_microns [$layer getWidth]] / 2.0}]
    set clearance 0.1
    set straps {}
    if {[info exists ::env(SLICE_${layer_name}_STRAPS)]} {
        lassign $::env(SLICE_${layer_name}_STRAPS) width spacing offset
        set pitch $::env(SLICE_STRAP_PITCH)
        set core [$::pin_block getCoreArea]
        if {[$layer getDirection] eq "VERTICAL"} {
            set offset [expr {$offset + [ord::dbu_to_microns [$core xMin]]}]
        } else {
            set offset [expr {$offset + [ord::dbu_to_microns [$core yMin]]}]
        }
        set straps [list $offset [expr {$offset + 2 * $width + $spacing}] $pitch]
    }
    set tracks {}
    set count 0
    foreach coordinate [lsort -integer -unique $coordinates] {
        set track [ord::dbu_to_microns $coordinate]
        if {$track < $low || $track > $high} {
            continue
        }
        if {[llength $straps]} {
            lassign $straps strap_low strap_high pitch
            set phase [expr {fmod($track - $strap_low + $clearance + $half_width, $pitch)}]
            if {$phase < 0} {
                set phase [expr {$phase + $pitch}]
            }
            if {$phase < $strap_high - $strap_low + 2 * ($clearance + $half_width)} {
                continue
            }
        }
        if {$count % $step == 0} {
            lappend tracks $track
        }
        incr count
    }
    return $tracks
}

# Return port names in bit order
proc port_names {args} {
    set names {}
    foreach pattern $args {
        set matched {}
        foreach port [get_ports $pattern] {
            lappend matched [get_full_name $port]
        }
        set matched [lsort -dictionary $matched]
        if {![llength $matched]} {
            utl::error FLW 901 "No port matches $pattern."
        }
        lappend names {*}$matched
    }
    return $names
}

# Place ports on an edge at the given track coordinates, one after another
proc place_on_edge {names layer edge coordinates} {
    if {[llength $coordinates] < [llength $names]} {
        utl::error FLW 902 "[llength $names] pins need more than [llength $coordinates] tracks on $layer."
    }
    set width [ord::dbu_to_microns [[$::pin_tech findLayer $layer] getWidth]]
    foreach name $names coordinate [lrange $coordinates 0 [expr {[llength $names] - 1}]] {
        switch $edge {
            east  { set location [list [expr {$::die_width - 0.1}] $coordinate] ; set size [list 0.2 $width] }
            south { set location [list $coordinate 0.1] ; set size [list $width 0.2] }
            north { set location [list $coordinate [expr {$::die_height - 0.1}]] ; set size [list $width 0.2] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
    }
    utl::info FLW 903 "Placed [llength $names] pins on $layer at the $edge edge."
}

# Spine side: beat pins lowest, control, status and test next, drain above them.
# On every second track the 394 beat pins took 38 um of the edge, and the top's
# global routing overflowed horizontally in the spine beside them. On every
# fourth track the drain pins rose beside the SRAM band, and detailed routing
# kept 12 shorts between their wires and the macro's edge (run S7). Every
# third track keeps the whole group below the band.
set beat [port_names beat_valid beat_ready beat_data*]
set control [port_names control_* status_* rst_n test_mode scan_en scan_in* scan_out*]
set drain [port_names drain_valid drain_credit drain_word* drain_data*]
set group_gap 1.0
set next_low 2.0
foreach group [list $beat $control $drain] step {3 2 2} {
    set tracks [pin_tracks M4 $next_low $::die_height $step]
    place_on_edge $group M4 east $tracks
    set next_low [expr {[lindex $tracks [expr {[llength $group] - 1}]] + $group_gap}]
}

# The SRAM band sits against the north edge (macros.tcl); the spine-side pins
# keep 2 um below it, clear of the macros' halo
set macro_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x128] getHeight]]
set core_top [ord::dbu_to_microns [[$::pin_block getCoreArea] yMax]]
set band_bottom [expr {floor(($core_top - $macro_height) / 2.16 + 1e-6) * 2.16}]
if {$next_low - $group_gap > $band_bottom - 2.0} {
    utl::error FLW 904 [format "Spine-side pins reach %.3f um, within 2 um of the SRAM band at %.3f um." \
        [expr {$next_low - $group_gap}] $band_bottom]
}
utl::info FLW 905 [format "Spine-side pins end at %.3f um, below the SRAM band at %.3f um." \
    [expr {$next_low - $group_gap}] $band_bottom]

# Clock on the spine side at mid height, on M6
set tracks [pin_tracks M6 [expr {$::die_height / 2}] $::die_height 1]
place_on_edge clk M6 east $tracks

# Dense column: inputs south, outputs north on the same M5 tracks. On every
# second track the 257 pins took 27 um of the edge, and global routing
# overflowed below the output pins, so they take every sixth track.
set dense_start 0.5
set tracks [pin_tracks M5 $dense_start $::die_width 6]
place_on_edge [port_names dense_in_valid dense_in_data*] M5 south $tracks
place_on_edge [port_names dense_out_valid dense_out_data*] M5 north $tracks
