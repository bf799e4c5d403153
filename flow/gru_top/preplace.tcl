# Global placement preparation

# Place the output buffer registers beside the north slices
# Left to itself, the placer puts these buffers halfway between the return
# ports and the north slices. Place their registers beside the slice's beat
# pins, each bit's entries in or just above the row of its pin, and hold them
# there while the rest is placed around them. Fences do not serve here,
# because the placer counts the channels into every fence's blocked area.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set reach [expr {20 * $dbu}]

# Collect the taps and end caps of each row
set taps {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    dict lappend taps [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}

foreach {tag name} {1 u_slice_nw 3 u_slice_ne} {
  set slice [$block findInst $name]
  set east [expr {[$slice getOrient] eq "R0"}]

  # Find the row pieces beside the slice, and where each one starts
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$east ? [$box xMin] >= [[$slice getBBox] xMax] : [$box xMax] <= [[$slice getBBox] xMin]} {
      dict set rows [$box yMin] [list $row [expr {$east ? [$box xMin] : [$box xMax]}]]
    }
  }
  set bottoms [lsort -integer [dict keys $rows]]
  set next_free [dict map {bottom entry} $rows {lindex $entry 1}]

  # Order the registers by the height of their bit's pin
  set registers {}
  foreach cell [get_cells "u_return_xbar.g_slice\[$tag\].g_entry*stored*"] {
    set inst [sta::sta_to_db_inst $cell]
    regexp {stored\\?\[([0-9]+)\\?\]} [$inst getName] -> bit
    set pin [[$slice findITerm "beat_data\[$bit\]"] getBBox]
    lappend registers [list [expr {([$pin yMin] + [$pin yMax]) / 2}] $inst]
  }

  # Fill each row outward from the slice, up to the reach, then go up a row
  set placed 0
  foreach entry [lsort -integer -index 0 $registers] {
    lassign $entry pin_y inst
    set width [[$inst getMaster] getWidth]
    foreach bottom $bottoms {
      lassign [dict get $rows $bottom] row start
      if {$bottom + [[$row getSite] getHeight] <= $pin_y} continue
      set x [dict get $next_free $bottom]
      set x [expr {$east ? $x : $x - $width}]
      set moved 1
      while {$moved} {
        set moved 0
        foreach tap [expr {[dict exists $taps $bottom] ? [dict get $taps $bottom] : {}}] {
          lassign $tap low high
          if {$x < $high && $x + $width > $low} {
            set x [expr {$east ? $high : $low - $width}]
            set moved 1
          }
        }
      }
      if {abs(($east ? $x + $width : $x) - $start) > $reach} continue
      $inst setOrient [$row getOrient]
      $inst setLocation $x $bottom
      $inst setPlacementStatus FIRM
      dict set next_free $bottom [expr {$east ? $x + $width : $x}]
      incr placed
      break
    }
  }
  puts "Placed $placed of [llength $registers] output buffer registers beside $name"
}

# Set the limits of the global placement's repairs
source [file join [file dirname [file normalize [info script]]] place_limits.tcl]

# Leave room for the return ports' hold buffers
# The tree stage's hold repair puts about 5,000 buffers on the return port
# inputs, and the detailed placement packs them into the spine's rows nearest
# the pins: after T21's tree stage the spine's bottom 4 um was 77% to 100%
# cells. Kept out of the port rows beside it, they packed those rows full and
# overflowed the spine's vertical tracks at the first global route instead.
# This soft blockage holds the global placement under RETURN_BAND_DENSITY
# percent in that band, and the detailed placement, which ignores soft
# blockages, gives the room to the hold buffers.
set core [$block getCoreArea]
set band [odb::dbBlockage_create $block \
  [[[$block findInst u_slice_sw] getBBox] xMax] [$core yMin] \
  [[[$block findInst u_slice_se] getBBox] xMin] [expr {[$core yMin] + round($::env(RETURN_BAND_HEIGHT) * $dbu)}]]
$band setSoft
$band setMaxDensity $::env(RETURN_BAND_DENSITY)
