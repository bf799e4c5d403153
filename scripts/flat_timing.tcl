# Flat timing across both levels

# Stop the session with its reason
proc stop {message} {
  puts "FAIL flat timing: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "the setting $name is not in the environment"
  }
  return $::env($name)
}

proc existing {path} {
  if {![file isfile $path] || ![file readable $path]} {
    stop "missing file $path"
  }
  return $path
}

# Format a time in ps, empty where there is none
proc ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return [format %.1f $value]
}

# Take the run's settings
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set parasitics [setting FLAT_PARASITICS]
set out_dir [setting FLAT_OUT]
file mkdir $out_dir
file delete $out_dir/result.txt
puts "flat timing: mode $mode, corner $corner, parasitics $parasitics"

# Check the inputs before the long reads
set top_netlist [existing [setting FLAT_TOP_NETLIST]]
set slice_netlist [existing [setting FLAT_SLICE_NETLIST]]
set sdc [existing [setting FLAT_SDC]]
if {$parasitics eq "spef"} {
  set top_spef [existing [setting FLAT_TOP_SPEF]]
  set slice_spef [existing [setting FLAT_SLICE_SPEF]]
  set top_layout [existing [setting FLAT_TOP_LAYOUT]]
  set slice_layout [existing [setting FLAT_SLICE_LAYOUT]]
} elseif {$parasitics ne "none"} {
  stop "FLAT_PARASITICS is spef or none, not $parasitics"
}

# Silence the kit's warning about timing groups on output pins, as the platform's flow does
suppress_msg 1212

# Read the libraries of the corner, in the releases that the platform names
set lib_dir [setting FLAT_LIB_DIR]
if {$corner eq "slow"} {
  set process SS
} elseif {$corner eq "fast"} {
  set process FF
} else {
  stop "unknown corner $corner"
}
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {LVT RVT SLVT} {
  dict for {family release} $releases {
    read_liberty [existing $lib_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_$release]
  }
}
read_liberty [existing $lib_dir/fakeram_256x128.lib]

# Link the top with the slice netlist in place of its abstract
puts "flat timing: reading netlists"
read_verilog $slice_netlist
read_verilog $top_netlist
link_design gru_top
set copies {u_slice_sw u_slice_nw u_slice_se u_slice_ne}
foreach copy $copies {
  set cell [get_cells -quiet $copy]
  if {$cell eq "" || ![get_property $cell is_hierarchical]} {
    stop "$copy is not linked to the slice netlist"
  }
}
puts "flat timing: [sta::network_leaf_instance_count] cells"

# List the leaf pins on one side of a slice pin, inside the copy or outside it
proc leaf_pins {pin copy inside} {
  set found {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {![get_property $other is_hierarchical] && [string match $copy/* [get_full_name $other]] == $inside} {
      lappend found $other
    }
  }
  $iterator finish
  return $found
}

# Annotate the top and every copy of the slice
# A slice output that the top leaves open has no net above its pin, so the
# reader reports its port node as unconnected. That warning is expected, every
# other warning means that a parasitic file does not match its netlist.
proc read_parasitics {path {copy ""}} {
  sta::redirect_string_begin
  if {$copy eq ""} {
    read_spef $path
  } else {
    read_spef -path $copy $path
  }
  set warnings [sta::redirect_string_end]
  set bad 0
  foreach line [split [string trim $warnings] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {$copy ne "" && [regexp {^Warning 1655: .* line \d+, (\S+) not connected to net (\S+)/(\S+)\.$} $line -> port net_copy net_port]
        && $net_copy eq $copy && $net_port eq $port
        && [llength [leaf_pins [get_pins $copy/$port] $copy 0]] == 0} {
      puts "flat timing: $copy/$port is open in the top"
      continue
    }
    puts "FAIL flat timing: $line"
    incr bad
  }
  if {$bad} {
    stop "$bad warnings reading $path"
  }
}

if {$parasitics eq "spef"} {
  puts "flat timing: reading parasitics"
  read_parasitics $top_spef
  foreach copy $copies {
    read_parasitics $slice_spef $copy
  }
} else {
  puts "flat timing: no parasitics, so wires have no delay and every figure is an estimate"
}

# Read the top's constraints with the clock tree built, so that the port budgets
# count from the mean clock arrival
puts "flat timing: reading constraints"
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# Mode shift holds scan_en at 1, and an ASAP7 clock gate whose SE is held at 1
# passes no rising edge in OpenSTA, which left 8,912 gated registers untimed.
# Hold the scan enable at the flip-flops' SE pins instead, so that the gates
# pass the clock.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
    lappend scan_enables [get_pins -of_objects $cell -filter "name == SE"]
  }
  set_case_analysis 1 $scan_enables
  puts "flat timing: scan enable held at [llength $scan_enables] flip-flop SE pins, not at the clock gates"
}

# Derate the SRAM by 10%, as the slice's constraints do, because the kit has a
# typical view of it only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Name the copy that holds an instance, or the spine
proc owner {name} {
  foreach copy $::copies {
    if {[string match $copy/* $name]} {
      return $copy
    }
  }
  return spine
}

# Read the pins of one level's layout, each with its net, wire flag and pin count
proc read_layout {path} {
  set layout [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 4} {
      stop "unparsed line in $path: $line"
    }
    dict set layout [lindex $fields 0] [lrange $fields 1 end]
  }
  close $file
  if {[dict size $layout] == 0} {
    stop "the layout index $path is empty"
  }
  return $layout
}

# Judge a driver without parasitics as open or failing, with the reason
# A driver is open when nothing in the netlist loads it and the layout has no
# wire on it: its pin is on no net, or its net holds that pin alone and is not
# routed. The extraction writes no net for it, and its delay drives nothing.
proc judge_driver {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    stop "the annotation report names $name, which is not a pin"
  }

  # Count the leaf pins and ports that it drives
  set iterator [$pin connected_pin_iterator]
  set loads 0
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && ![get_property $other is_hierarchical]} {
      incr loads
    }
  }
  $iterator finish
  if {$loads == 1} {
    return [list fail "drives 1 pin"]
  } elseif {$loads} {
    return [list fail "drives $loads pins"]
  }

  # Look the pin up in its own level's layout
  set copy [owner $name]
  set local [string map {\\ ""} $name]
  if {$copy ne "spine"} {
    set local [string range $local [string length $copy/] end]
  }
  set layout [dict get $::layouts $copy]
  if {![dict exists $layout $local]} {
    return [list open "on no net"]
  }
  lassign [dict get $layout $local] net wire pins
  if {$wire} {
    return [list fail "drives nothing, but net $net has a wire"]
  }
  if {$pins != 1} {
    return [list fail "drives nothing, but net $net has $pins pins in the layout"]
  }
  return [list open "alone on net $net, which has no wire"]
}

# Check that every driver is annotated
# The clock tree's dummy loads (clkload*) leave their outputs unconnected, and
# a top input that the design does not read (apb_wdata[31:2], for example)
# has a net without a wire. Such open drivers are listed in open_drivers.txt
# and counted apart. Every other driver fails without full parasitics.
set unannotated 0
set open_drivers 0
if {$parasitics eq "spef"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set file [open $out_dir/annotation.rpt w]
  puts -nonewline $file $annotation
  close $file

  set layouts [dict create spine [read_layout $top_layout]]
  set slice_pins [read_layout $slice_layout]
  foreach copy $copies {
    dict set layouts $copy $slice_pins
  }

  # Sort the listed drivers into open ones and failures
  set counts [dict create]
  set listed [dict create unannotated 0 {partially unannotated} 0]
  set section ""
  set open_file [open $out_dir/open_drivers.txt w]
  set open_counts [dict create]
  foreach line [split [string trimright $annotation] "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      dict set counts $kind $count
      set section $kind
      continue
    }
    # Leave the loads listed under a partly annotated driver to annotation.rpt
    if {$section eq "partially unannotated" && [regexp {^  \S+$} $line]} {
      continue
    }
    if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
      stop "unparsed line in the annotation report: $line"
    }
    dict incr listed $section
    if {$section eq "unannotated"} {
      lassign [judge_driver $name] verdict reason
    } else {
      lassign {fail "loads listed in annotation.rpt"} verdict reason
    }
    if {$verdict eq "open"} {
      puts $open_file "$name [owner $name] $reason"
      dict incr open_counts [owner $name]
      incr open_drivers
      continue
    }
    if {$unannotated < 20} {
      puts "FAIL flat timing: $name has $section parasitics, $reason"
    }
    incr unannotated
  }
  close $open_file
  foreach kind {unannotated {partially unannotated}} {
    if {![dict exists $counts $kind] || [dict get $counts $kind] != [dict get $listed $kind]} {
      stop "the annotation report has no count of $kind drivers, or lists a different number"
    }
  }
  set by_owner [lmap {key count} $open_counts {string cat "$count in $key"}]
  puts "flat timing: $open_drivers open drivers without load or wire ([join $by_owner {, }]), listed in open_drivers.txt"
  puts "flat timing: $unannotated drivers without full parasitics"
}

# Time the design
puts "flat timing: timing"
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
puts "flat timing: setup [ps $setup_slack] ps ($setup_failing failing), hold [ps $hold_slack] ps ($hold_failing failing)"

# Write the worst paths
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/hold_paths.rpt

# Find the clock pin of every register
set clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}

# Keep only the registers among timing start and end points, with their owners
proc registers {pins} {
  set found {}
  foreach pin $pins {
    set name [get_full_name [$pin instance]]
    if {[dict exists $::clock_pins $name]} {
      lappend found $name [owner $name]
    }
  }
  return $found
}

# Give each slice port its worst slack in every copy, and group the registers
# on both sides of it by copy and far side
# Hierarchical pins carry no slack, so a port takes the worst slack of the
# leaf pins that it feeds: those inside the copy for an input, those outside
# it for an output. Registers on the far side belong to the spine, or for the
# dense column to the neighbouring copy. The clock and the static test inputs
# are left out.
set skipped {clk test_mode scan_en}
set slack [dict create]
set groups [dict create]
foreach copy $copies {
  foreach pin [get_pins $copy/*] {
    set port [string range [get_full_name $pin] [string length $copy/] end]
    regsub {\[\d+\]$} $port {} base
    if {$base in $skipped} {
      continue
    }
    set direction [get_property $pin direction]
    set inside [expr {$direction eq "input"}]
    set setup inf
    set hold inf
    foreach other [leaf_pins $pin $copy $inside] {
      set setup [expr {min($setup, [get_property $other slack_max])}]
      set hold [expr {min($hold, [get_property $other slack_min])}]
    }
    dict set slack $port direction $direction
    dict set slack $port $copy [list $setup $hold]

    if {$inside} {
      set near [get_fanout -from $pin -endpoints_only -flat -trace_arcs enabled]
      set far [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled]
    } else {
      set near [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled]
      set far [get_fanout -from $pin -endpoints_only -flat -trace_arcs enabled]
    }
    set slice_registers [dict keys [dict filter [registers $near] value $copy]]
    dict for {name side} [registers $far] {
      if {$side eq $copy} {
        continue
      }
      dict set groups [list $copy $side] far $name 1
      foreach register $slice_registers {
        dict set groups [list $copy $side] near $register 1
      }
    }
  }
}

# Write the port table
set file [open $out_dir/slice_ports.csv w]
puts $file "port,direction,[join [lmap copy $copies {string cat setup_ $copy}] ,],[join [lmap copy $copies {string cat hold_ $copy}] ,]"
foreach port [lsort -dictionary [dict keys $slack]] {
  set setups {}
  set holds {}
  foreach copy $copies {
    lassign [dict get $slack $port $copy] setup hold
    lappend setups [ps $setup]
    lappend holds [ps $hold]
  }
  puts $file "$port,[dict get $slack $port direction],[join $setups ,],[join $holds ,]"
}
close $file
puts "flat timing: [dict size $slack] slice ports written"

# Give the count, mean early and late arrival and late spread of a set of
# registers, and the count of those that no clock reaches
proc arrivals {registers} {
  set early {}
  set late {}
  set missing 0
  foreach register $registers {
    set pin [dict get $::clock_pins $register]
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {[ps $min] eq "" || [ps $max] eq ""} {
      incr missing
      dict set ::unclocked $register 1
      continue
    }
    lappend early $min
    lappend late $max
  }
  set count [llength $late]
  if {$count == 0} {
    return [list 0 "" "" "" $missing]
  }
  return [list $count \
    [expr {[tcl::mathop::+ {*}$early] / $count}] \
    [expr {[tcl::mathop::+ {*}$late] / $count}] \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
    $missing]
}

# Subtract two arrivals, empty where either is missing
proc difference {a b} {
  if {$a eq "" || $b eq ""} {
    return ""
  }
  return [ps [expr {$a - $b}]]
}

# Write the clock table, slice side minus far side
set unclocked [dict create]
set file [open $out_dir/clock_alignment.csv w]
puts $file [join {copy far_side slice_registers slice_unclocked slice_early_ps slice_late_ps slice_spread_ps
  far_registers far_unclocked far_early_ps far_late_ps far_spread_ps slice_minus_far_early_ps slice_minus_far_late_ps} ,]
dict for {key group} $groups {
  if {![dict exists $group near]} {
    continue
  }
  lassign [arrivals [dict keys [dict get $group near]]] near_count near_early near_late near_spread near_unclocked
  lassign [arrivals [dict keys [dict get $group far]]] far_count far_early far_late far_spread far_unclocked
  set late [difference $near_late $far_late]
  set early [difference $near_early $far_early]
  set row [list {*}$key $near_count $near_unclocked [ps $near_early] [ps $near_late] [ps $near_spread] \
    $far_count $far_unclocked [ps $far_early] [ps $far_late] [ps $far_spread] $early $late]
  puts $file [join $row ,]
  puts "flat timing: clock at [lindex $key 0] against [lindex $key 1]: $late ps late, $early ps early"
}
close $file

# List the port registers that no rising clock edge reaches, whose paths go untimed
set file [open $out_dir/unclocked.txt w]
puts $file [join [dict keys $unclocked] "\n"]
close $file
if {[dict size $unclocked]} {
  puts "flat timing: [dict size $unclocked] port registers without a clock arrival, such as [lindex [dict keys $unclocked] 0]"
}

# Write the figures and the verdict
set failures {}
if {[ps $setup_slack] eq "" || [ps $hold_slack] eq ""} {
  lappend failures "no timed path"
} else {
  if {$setup_slack < 0} {
    lappend failures "setup misses by [ps [expr {-$setup_slack}]] ps"
  }
  if {$hold_slack < 0} {
    lappend failures "hold misses by [ps [expr {-$hold_slack}]] ps"
  }
}
if {$unannotated} {
  lappend failures "$unannotated drivers without full parasitics"
}
if {[dict size $unclocked]} {
  lappend failures "[dict size $unclocked] port registers without a clock arrival"
}
set file [open $out_dir/result.txt w]
puts $file "mode $mode"
puts $file "corner $corner"
puts $file "parasitics $parasitics"
puts $file "setup_slack_ps [ps $setup_slack]"
puts $file "setup_tns_ps [ps $setup_tns]"
puts $file "setup_failing $setup_failing"
puts $file "hold_slack_ps [ps $hold_slack]"
puts $file "hold_tns_ps [ps $hold_tns]"
puts $file "hold_failing $hold_failing"
puts $file "unannotated $unannotated"
puts $file "open_drivers $open_drivers"
puts $file "unclocked [dict size $unclocked]"
puts $file "result [expr {[llength $failures] ? "FAIL" : "PASS"}]"
close $file
if {[llength $failures]} {
  stop "mode $mode, corner $corner: [join $failures {, }]"
}
puts "PASS flat timing: mode $mode, corner $corner"
