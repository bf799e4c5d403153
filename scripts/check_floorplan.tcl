# Floorplan and scan check

# Give the placed database in CHECK_ODB (or with -db, naming the floorplan
# database in CHECK_FLOORPLAN_ODB) and run it through the flow's 'run' target,
# which supplies the flow's settings.

set failures 0

proc report {name passed figure} {
  puts [format "%s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
  if {!$passed} {
    incr ::failures
  }
}

# Run one check body, which returns {passed figure}. A check that cannot run fails.
proc check {name body} {
  if {[catch {uplevel 1 $body} result]} {
    report $name 0 "could not run: $result"
  } else {
    report $name {*}$result
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "the flow setting $name is not in the environment"
  }
  return $::env($name)
}

proc um {dbu} {
  return [format %.3f [expr {double($dbu) / $::dbu}]]
}

# Load the database
if {[ord::get_db_block] eq "NULL"} {
  if {![info exists ::env(CHECK_ODB)]} {
    puts "FAIL database: give it with -db or in CHECK_ODB"
    exit 1
  }
  read_db $::env(CHECK_ODB)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set level [$block getName]
puts "Checking $level from [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : {the database given}}]"
if {$level ni {gru_slice gru_top}} {
  report level 0 "top cell $level is neither gru_slice nor gru_top"
  exit 1
}

# Return the tracks of a layer across its preferred direction as {origin count step} patterns
proc track_patterns {layer_name} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  set patterns {}
  if {[$layer getDirection] eq "VERTICAL"} {
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
      lappend patterns [$grid getGridPatternX $i]
    }
  } else {
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
      lappend patterns [$grid getGridPatternY $i]
    }
  }
  return $patterns
}

# Tell whether the centre line of a pin shape lies on a track of its layer
proc on_track {layer_name box} {
  set layer [$::tech findLayer $layer_name]
  if {[$layer getDirection] eq "VERTICAL"} {
    set twice [expr {[$box xMin] + [$box xMax]}]
  } else {
    set twice [expr {[$box yMin] + [$box yMax]}]
  }
  if {$twice % 2} {
    return 0
  }
  foreach pattern [track_patterns $layer_name] {
    lassign $pattern origin count step
    set offset [expr {$twice / 2 - $origin}]
    if {$offset >= 0 && $offset % $step == 0 && $offset / $step < $count} {
      return 1
    }
  }
  return 0
}

# Return the shape and layer of a port's pin
proc port_shape {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    error "port $name not found"
  }
  set pin [lindex [$port getBPins] 0]
  if {$pin eq "" || [$pin getPlacementStatus] eq "NONE"} {
    error "port $name is not placed"
  }
  set box [lindex [$pin getBoxes] 0]
  return [list $box [[$box getTechLayer] getName]]
}

# Return the edge that a port's pin touches
proc port_edge {name} {
  lassign [port_shape $name] box
  if {[$box yMin] == [$::die yMin]} { return south }
  if {[$box yMax] == [$::die yMax]} { return north }
  if {[$box xMin] == [$::die xMin]} { return west }
  if {[$box xMax] == [$::die xMax]} { return east }
  return inside
}

# Return the ports whose names match a pattern
proc ports {pattern} {
  set names {}
  foreach port [$::block getBTerms] {
    if {[string match $pattern [$port getName]] && [$port getSigType] eq "SIGNAL"} {
      lappend names [$port getName]
    }
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return $names
}

# Check that ports lie on one edge, and optionally within a span along it
proc edge_check {pattern edge {low ""} {high ""}} {
  set names [ports $pattern]
  set wrong {}
  foreach name $names {
    lassign [port_shape $name] box
    set centre [expr {$edge in {south north} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    if {[port_edge $name] ne $edge || ($low ne "" && ($centre < $low || $centre > $high))} {
      lappend wrong $name
    }
  }
  set figure "[expr {[llength $names] - [llength $wrong]}] of [llength $names] on the $edge edge"
  if {$low ne ""} {
    append figure " between [um $low] and [um $high] um"
  }
  if {[llength $wrong]} {
    append figure ", first misplaced [lindex $wrong 0]"
  }
  return [list [expr {![llength $wrong]}] $figure]
}

# Return the pins and ports that a net reaches directly or through buffers and
# inverters, which the flow may have put on it
proc reached {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend found $port
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Collect macros and scan flip-flops
set macros {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[string match SDFH* [$master getName]]} {
    lappend flops $inst
  }
}

# Utilization at floorplan, from the floorplan database beside the checked one
check utilization {
  if {[info exists ::env(CHECK_FLOORPLAN_ODB)]} {
    set floorplan_file $::env(CHECK_FLOORPLAN_ODB)
  } elseif {[info exists ::env(CHECK_ODB)]} {
    set floorplan_file [file join [file dirname $::env(CHECK_ODB)] 2_floorplan.odb]
  } else {
    error "name the floorplan database in CHECK_FLOORPLAN_ODB"
  }
  set floorplan [odb::dbDatabase_create]
  odb::read_db $floorplan $floorplan_file
  set floorplan_block [[$floorplan getChip] getBlock]
  set core_area [expr {double([[$floorplan_block getCoreArea] dx]) * [[$floorplan_block getCoreArea] dy]}]
  set cell_area 0
  set macro_area 0
  foreach inst [$floorplan_block getInsts] {
    set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    if {[[$inst getMaster] isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {$level eq "gru_slice"} {
    set percent [expr {100 * ($cell_area + $macro_area) / $core_area}]
    list [expr {abs($percent - 54) <= 1}] [format "%.1f%% of the core in cells and macros (target 54 +/- 1)" $percent]
  } else {
    set row_area 0
    foreach row [$floorplan_block getRows] {
      set row_area [expr {$row_area + double([[$row getBBox] dx]) * [[$row getBBox] dy]}]
    }
    set density [expr {$cell_area / $row_area}]
    list [expr {$density <= [setting PLACE_DENSITY]}] [format \
      "%.1f%% of the core in cells and slices, %.1f%% of the spine's rows in cells (placement density %s)" \
      [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * $density}] [setting PLACE_DENSITY]]
  }
}

# Keep-outs: rows clear of every macro by the halo, channels blocked and empty
check keep-outs {
  set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
  set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
  set intruding 0
  foreach inst $macros {
    set box [$inst getBBox]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMax] > [$box xMin] - $halo_x + 1 && [$row_box xMin] < [$box xMax] + $halo_x - 1 &&
          [$row_box yMax] > [$box yMin] - $halo_y + 1 && [$row_box yMin] < [$box yMax] + $halo_y - 1} {
        incr intruding
      }
    }
  }
  set figure "$intruding rows within [um $halo_x] x [um $halo_y] um of [llength $macros] macros"
  set passed [expr {$intruding == 0 && [llength $macros] > 0}]
  if {$level eq "gru_top"} {
    set blocked 0
    set occupants 0
    foreach column {w e} {
      set south [[$block findInst u_slice_s$column] getBBox]
      set north [[$block findInst u_slice_n$column] getBBox]
      lassign [list [$south xMin] [$south yMax] [$south xMax] [$north yMin]] left bottom right top
      foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] <= $left && [$box xMax] >= $right &&
            [$box yMin] <= $bottom && [$box yMax] >= $top} {
          incr blocked
          break
        }
      }
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
          incr occupants
        }
      }
    }
    append figure ", $blocked of 2 channels under a placement blockage, $occupants cells in them"
    set passed [expr {$passed && $blocked == 2 && $occupants == 0}]
  }
  list $passed $figure
}

# Pin sides
if {$level eq "gru_top"} {
  set west_column [[$block findInst u_slice_sw] getBBox]
  set east_column [[$block findInst u_slice_se] getBBox]
  set north_west [[$block findInst u_slice_nw] getBBox]
  check "pins return ports" {edge_check ret* south [$west_column xMax] [$east_column xMin]}
  check "pins writeback" {edge_check wb_* north [$west_column xMax] [$east_column xMin]}
  check "pins APB" {edge_check apb_* west [$west_column yMax] [$north_west yMin]}
  foreach pattern {clk pclk rst_n presetn test_mode scan_en scan_in* scan_out*} {
    check "pins $pattern" {edge_check $pattern west [$west_column yMax] [$north_west yMin]}
  }

  # Each dense-vector bit straight below or above the pin it feeds or comes from
  foreach {pattern edge} {dense_in* south dense_out* north} {
    check "pins $pattern" {
      set aligned 0
      set names [ports $pattern]
      foreach name $names {
        lassign [port_shape $name] box
        set port [$block findBTerm $name]
        set net [$port getNet]
        if {[$port getIoType] eq "OUTPUT"} {
          set driver [[$net getFirstOutput] getInst]
          if {[regexp {^BUF} [[$driver getMaster] getName]]} {
            set net [[$driver findITerm A] getNet]
          }
          set pins [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        } else {
          set pins [lsearch -all -inline -glob [reached $net] *ITerm*]
        }
        foreach iterm $pins {
          if {![[[$iterm getInst] getMaster] isBlock]} continue
          set pin [$iterm getBBox]
          if {[port_edge $name] eq $edge && [$box xMin] + [$box xMax] == [$pin xMin] + [$pin xMax]} {
            incr aligned
          }
        }
      }
      list [expr {$aligned == [llength $names]}] "$aligned of [llength $names] on the $edge edge in line with their slice pins"
    }
  }
} else {
  foreach pattern {beat_* drain_* control_* status_* clk rst_n test_mode scan_en scan_in* scan_out*} {
    check "pins $pattern" {edge_check $pattern east}
  }
  check "pins dense_in*" {edge_check dense_in* south}
  check "pins dense_out*" {
    set aligned 0
    set names [ports dense_out*]
    foreach name $names {
      lassign [port_shape $name] box
      lassign [port_shape [string map {dense_out dense_in} $name]] input
      if {[port_edge $name] eq "north" && [$box xMin] == [$input xMin] && [$box xMax] == [$input xMax]} {
        incr aligned
      }
    }
    list [expr {$aligned == [llength $names]}] "$aligned of [llength $names] on the north edge above their inputs"
  }
}

# Macro orientation
check "macro orientation" {
  set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
  set found [lmap inst $sorted {$inst getOrient}]
  if {$level eq "gru_slice"} {
    set wanted {MY R0 MY R0}
    set tops [lsort -unique [lmap inst $macros {[$inst getBBox] yMax}]]
    set band [expr {[llength $tops] == 1 && [$core yMax] - [lindex $tops 0] <= 10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    list [expr {$found eq $wanted && $band}] \
      "west to east $found (wanted $wanted), [expr {$band ? {} : {not }}]in one band along the north edge"
  } else {
    set wanted {u_slice_sw R0 u_slice_nw R0 u_slice_se MY u_slice_ne MY}
    set found {}
    set placed 1
    foreach {name orientation} $wanted {
      set inst [$block findInst $name]
      lappend found $name [$inst getOrient]
      set box [$inst getBBox]
      set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set west [expr {2 * $centre_x < [$die xMin] + [$die xMax]}]
      set south [expr {2 * $centre_y < [$die yMin] + [$die yMax]}]
      if {$west != [string match *w $name] || $south != [string match *_s? $name]} {
        set placed 0
      }
    }
    list [expr {$found eq $wanted && $placed}] \
      "$found (wanted $wanted), [expr {$placed ? {each in its own corner} : {not each in its own corner}}]"
  }
}

# Track alignment of the slice copies and of every signal pin
if {$level eq "gru_top"} {
  check "slice track rule" {
    set m5 [lindex [track_patterns M5] 0]
    set m4_step [lindex [track_patterns M4] 0 2]
    set m6_step [lindex [track_patterns M6] 0 2]
    set broken {}
    foreach inst $macros {
      set box [$inst getBBox]
      if {[$inst getOrient] eq "R0"} {
        set x_ok [expr {[$box xMin] % [lindex $m5 2] == 0}]
      } else {
        set x_ok [expr {[$box xMax] % [lindex $m5 2] == (2 * [lindex $m5 0]) % [lindex $m5 2]}]
      }
      if {!$x_ok || [$box yMin] % $m4_step || [$box yMin] % $m6_step} {
        lappend broken [$inst getName]
      }
    }
    list [expr {![llength $broken]}] \
      "R0 x = 0 and MY x + width = [um [expr {(2 * [lindex $m5 0]) % [lindex $m5 2]}]] um mod [um [lindex $m5 2]] um, y = 0 mod [um $m4_step] and [um $m6_step] um; [expr {[llength $macros] - [llength $broken]}] of [llength $macros] copies keep it"
  }
  check "slice pins on tracks" {
    set total 0
    set off {}
    foreach inst $macros {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
        incr total
        if {![on_track $layer [$iterm getBBox]]} {
          lappend off "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set figure "[expr {$total - [llength $off]}] of $total pin shapes of the copies on the top's tracks"
    if {[llength $off]} {
      append figure ", first off [lindex $off 0]"
    }
    list [expr {$total > 0 && ![llength $off]}] $figure
  }
}
check "pins on tracks" {
  set total 0
  set off {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] ne "SIGNAL"} continue
    lassign [port_shape [$port getName]] box layer
    incr total
    if {![on_track $layer $box]} {
      lappend off [$port getName]
    }
  }
  set figure "[expr {$total - [llength $off]}] of $total ports on a track of their layer"
  if {[llength $off]} {
    append figure ", first off [lindex $off 0]"
  }
  list [expr {![llength $off]}] $figure
}

# Channels between south and north slices
if {$level eq "gru_top"} {
  check "channel width" {
    set widths {}
    foreach column {w e} {
      set south [[$block findInst u_slice_s$column] getBBox]
      set north [[$block findInst u_slice_n$column] getBBox]
      lappend widths [um [expr {[$north yMin] - [$south yMax]}]]
    }
    lassign $widths west east
    list [expr {max($west, $east) <= 12.0 && min($west, $east) > 0}] "west $west um, east $east um (at most 12 um)"
  }
} else {
  report "channel width" 1 "no channel between partitions at this level"
}

# Routing layers
check "routing layers" {
  set top_layer [expr {$level eq "gru_slice" ? "M6" : "M7"}]
  set top_number [[$tech findLayer $top_layer] getRoutingLevel]
  set setting [setting MAX_ROUTING_LAYER]
  set setting_ok [expr {[[$tech findLayer $setting] getRoutingLevel] <= $top_number}]
  set above {}
  foreach port [$block getBTerms] {
    set layer [lindex [port_shape [$port getName]] 1]
    set limit [expr {[$port getSigType] eq "SIGNAL" ? $top_layer : ($level eq "gru_slice" ? "M6" : "M9")}]
    if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $limit] getRoutingLevel]} {
      lappend above [$port getName]
    }
  }
  set figure "MAX_ROUTING_LAYER $setting, signal pins up to $top_layer: [llength $above] above"
  if {[llength $above]} {
    append figure ", first [lindex $above 0]"
  }
  list [expr {$setting_ok && ![llength $above]}] $figure
}

# Scan chains

# Follow scan_in[i], or the net start where given, through SI and QN pins to
# the next scan port
proc trace_chain {index {start ""}} {
  set net [expr {$start eq "" ? [[$::block findBTerm "scan_in\[$index\]"] getNet] : $start}]
  set chain {}
  while {[llength $chain] <= [llength $::flops]} {
    set next ""
    foreach target [reached $net] {
      if {[string match *BTerm* $target] && [string match scan_out* [$target getName]]} {
        if {[$target getName] ne "scan_out\[$index\]"} {
          return [list $chain "ends at [$target getName]"]
        }
        return [list $chain ""]
      }
      if {[string match *ITerm* $target] && [[$target getMTerm] getName] eq "SI" &&
          [string match SDFH* [[[$target getInst] getMaster] getName]]} {
        set next [$target getInst]
      }
    }
    if {$next eq ""} {
      return [list $chain "stops after [llength $chain] flip-flops"]
    }
    lappend chain $next
    set net [[$next findITerm QN] getNet]
  }
  return [list $chain "loops"]
}

# A chain ends on no synchronizer's first stage, which must feed nothing but
# its second stage in mode func.

# At the top, chain n of a slice's scan pin p runs from scan_in[n] to the
# slice's scan_in[p], through the slice, and on from its scan_out[p] through
# a tail of spine flip-flops to scan_out[n]
proc slice_tails {} {
  set tails {}
  foreach {name first} [setting SCAN_SLICE_CHAINS] {
    set slice [$::block findInst $name]
    if {$slice eq "NULL"} {
      error "slice instance $name not found"
    }
    foreach iterm [$slice getITerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [[$iterm getMTerm] getName] -> pin]} {
        lappend tails [list [expr {$first + $pin}] $slice $pin]
      }
    }
  }
  return $tails
}

# Return each slice chain's length from the slice views
proc slice_chain_lengths {} {
  set path [setting SLICE_VIEWS]/gru_slice_scan.txt
  set channel [open $path]
  set lengths {}
  foreach line [split [string trim [read $channel]] "\n"] {
    if {![regexp {^chain (\d+) length (\d+)$} $line -> pin length]} {
      close $channel
      error "unreadable line in $path: $line"
    }
    dict set lengths $pin $length
  }
  close $channel
  return $lengths
}

check "scan chains" {
  set chains [expr {$level eq "gru_slice" ? {0 1 2 3 4 5 6 7} : {32 33 34 35 36 37 38 39 40}}]
  set starts {}
  foreach index $chains {
    lappend starts $index ""
  }
  set problems {}
  if {$level eq "gru_top"} {
    foreach tail [slice_tails] {
      lassign $tail index slice pin
      lappend chains $index
      lappend starts $index [[$slice findITerm "scan_out\[$pin\]"] getNet]
      set entry [$slice findITerm "scan_in\[$pin\]"]
      if {[lsearch [reached [[$::block findBTerm "scan_in\[$index\]"] getNet]] $entry] < 0} {
        lappend problems "scan_in\[$index\] does not reach [$slice getName]/scan_in\[$pin\]"
      }
    }
  }
  set complete 0
  set covered {}
  set lengths {}
  foreach {index start} $starts {
    lassign [trace_chain $index $start] chain problem
    if {$problem eq "" && [llength $chain] && [string match *stage_first* [[lindex $chain end] getName]]} {
      set problem "ends on a synchronizer's first stage, [[lindex $chain end] getName]"
    }
    if {$problem eq "" && [llength $chain]} {
      incr complete
    } else {
      lappend problems "chain $index [expr {$problem eq {} ? {is empty} : $problem}]"
    }
    lappend covered {*}$chain
    dict set lengths $index [llength $chain]
  }
  set unique [llength [lsort -unique $covered]]
  set figure "$complete of [llength $chains] chains to scan_out\[i\], $unique of [llength $flops] scan flip-flops on them"
  if {[llength $problems]} {
    append figure ", [lindex $problems 0]"
  }
  list [expr {$complete == [llength $chains] && ![llength $problems] && $unique == [llength $flops] && $unique == [llength $covered] && [llength $flops]}] $figure
}

# The top's 40 clk chains come out at one length, within chain_spread of
# their mean, counting each slice chain's length from the slice views
set chain_spread 0.01
if {$level eq "gru_top"} {
  check "scan chain balance" {
    set slice_lengths [slice_chain_lengths]
    set clk_lengths {}
    foreach {index start} $starts {
      if {$index == 40} continue
      set length [dict get $lengths $index]
      foreach tail [slice_tails] {
        lassign $tail tail_index slice pin
        if {$tail_index == $index} {
          incr length [dict get $slice_lengths $pin]
        }
      }
      lappend clk_lengths $length
    }
    set longest [tcl::mathfunc::max {*}$clk_lengths]
    set shortest [tcl::mathfunc::min {*}$clk_lengths]
    set mean [expr {double([tcl::mathop::+ {*}$clk_lengths]) / [llength $clk_lengths]}]
    set figure [format "%d clk chains of %d to %d flip-flops, mean %.1f; longest at most %.0f%% over the mean" \
      [llength $clk_lengths] $shortest $longest $mean [expr {$chain_spread * 100}]]
    list [expr {[llength $clk_lengths] == 40 && $longest <= $mean * (1 + $chain_spread)}] $figure
  }
}

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
