# Global placement additions

# Release the output buffer registers to the repairs that follow
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Reserve the port rows for the dense-vector bus buffers
# The four rows below the south slices and above the north ones hold only the
# port buffers of the dense-vector bus. T21's tree stage legalized 100 return
# port hold buffers into them beside u_slice_sw, and their wires reached the
# spine only through the few horizontal tracks between the slice's corner and
# the die edge, where global routing overflowed. An exclusive region keeps
# every other cell out of these rows in the later legalizations.
set west_edge [[[$block findInst u_slice_sw] getBBox] xMax]
set east_edge [[[$block findInst u_slice_se] getBBox] xMin]
set spine_start [[$block getCoreArea] xMax]
set spine_end [[$block getCoreArea] xMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $west_edge} {
    set spine_start [expr {min($spine_start, [$box xMin])}]
  }
  if {[$box xMax] <= $east_edge} {
    set spine_end [expr {max($spine_end, [$box xMax])}]
  }
}
set region [odb::dbRegion_create $block dense_port_rows]
$region setRegionType EXCLUSIVE
set port_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $west_edge || [$box xMax] <= $east_edge} continue
  odb::dbBox_create $region [$box xMin] [$box yMin] $spine_start [$box yMax]
  odb::dbBox_create $region $spine_end [$box yMin] [$box xMax] [$box yMax]
  incr port_rows
}
set group [odb::dbGroup_create $region dense_port_buffers]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match dense_* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    $group addInst [$iterm getInst]
    incr port_buffers
  }
}
utl::info FLW 1303 "Reserved $port_rows port rows under and over the slices for $port_buffers dense-vector bus buffers."

# Stitch the scan chains by location
source flow/scripts/scan_stitch.tcl

# Move a synchronizer's first stage off the end of its chain, so that it feeds
# nothing but its second stage in the functional mode, by swapping it with the
# flip-flop ahead of it
set chain_ends $::scan_tail_chains
foreach {clock first count} $::env(SCAN_CHAINS) {
  for {set index $first} {$index < $first + $count} {incr index} {
    lappend chain_ends $index
  }
}
foreach index $chain_ends {
  set end_pin [$block findBTerm "scan_out\[$index\]"]
  set last [[[$end_pin getNet] getFirstOutput] getInst]
  if {[string match BUF* [[$last getMaster] getName]]} {
    set end_pin [$last findITerm A]
    set last [[[$end_pin getNet] getFirstOutput] getInst]
  }
  if {![string match *stage_first* [$last getName]]} continue
  set previous_net [[$last findITerm SI] getNet]
  set previous [[$previous_net getFirstOutput] getInst]
  set before_net [[$previous findITerm SI] getNet]
  set last_net [[$last findITerm QN] getNet]
  foreach {pin net} [list [$last findITerm SI] $before_net [$previous findITerm SI] $last_net $end_pin $previous_net] {
    $pin disconnect
    $pin connect $net
  }
  if {[string match *stage_first* [$previous getName]]} {
    utl::error FLW 1302 "Scan chain $index ends on two synchronizer first stages, [$previous getName] and [$last getName]."
  }
  utl::info FLW 1301 "Scan chain $index now ends at [$previous getName], after [$last getName]."
}

# Connect the supplies of cells added since the power grid
global_connect
