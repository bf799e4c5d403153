# Global placement additions

# Release the output buffer registers to the repairs that follow
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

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
