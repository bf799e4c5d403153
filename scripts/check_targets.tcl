# Target checks on a routed level

set failures 0

proc verdict {name passed figure} {
  if {$passed} {
    puts "PASS $name: $figure"
  } else {
    puts "FAIL $name: $figure"
    incr ::failures
  }
}

# Run a check body that returns {passed figure}. A body that stops fails the check.
proc check {name body} {
  if {[catch {uplevel 1 $body} result]} {
    verdict $name 0 "could not run: $result"
  } else {
    verdict $name {*}$result
  }
}

# Read the database
if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL database: name an existing database in CHECK_ODB"
  exit 1
}
puts "Reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set level [$block getName]
if {$level ni {gru_slice gru_top}} {
  puts "FAIL database: top cell $level is neither gru_slice nor gru_top"
  exit 1
}

# Count standard cells by threshold flavour. Taps, fillers and decaps carry no
# logic, so they are left out of the share.
check "SLVT share" {
  set cells 0
  set slvt 0
  set physical 0
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      continue
    }
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      incr physical
      continue
    }
    if {![string match CORE* $type] || ![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      lappend unknown [$master getName]
      continue
    }
    incr cells
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
  if {[llength $unknown]} {
    error "[llength $unknown] cells have no known threshold flavour, first [lindex $unknown 0]"
  }
  if {$cells == 0} {
    error "the database holds no standard cells"
  }
  set share [expr {100.0 * $slvt / $cells}]
  list [expr {$share <= 35.0}] [format "%.1f%% of the cells (%d SLVT of %d standard cells, at most 35%%), %d taps, fillers and decaps left out" \
    $share $slvt $cells $physical]
}

# Load the corners, parasitics and mode func
set timing_error ""
if {[catch {
  if {"slow" ni $::env(CORNERS) || "fast" ni $::env(CORNERS)} {
    error "the flow's corners are $::env(CORNERS), not slow and fast"
  }
  puts "Loading the libraries of corners $::env(CORNERS)"
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $file
    }
  }

  # Read the .spef beside the database unless CHECK_SPEF names another file, or
  # "placement" for an estimate before routing
  set parasitics [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "[file rootname $::env(CHECK_ODB)].spef"}]
  if {$parasitics eq "placement"} {
    puts "Estimating parasitics from the placement"
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement
  } elseif {[file exists $parasitics]} {
    # Read them for each corner: one read_spef without -corner left the fast
    # corner's clock arrivals 4.8 ps later on run T22 than in the top's ECO
    # session, which reads them a corner at a time as sign-off does
    puts "Reading parasitics from $parasitics for corners $::env(CORNERS)"
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $parasitics
    }
  } else {
    error "no parasitics: $parasitics does not exist"
  }

  set project [file dirname [file dirname [file normalize [info script]]]]
  set constraints [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$project/constraints/${level}_func.sdc"}]
  puts "Reading $constraints in mode func"
  set slice_mode func
  set ::clock_tree_built 1
  read_sdc $constraints
  set_propagated_clock [all_clocks]
} problem]} {
  set timing_error $problem
}

# Return the earliest and latest arrival of each propagated clock's rising edge
# at a pin, in ps, as a dict of {clock corner}
proc arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (\w+)\)} [$path tag] -> corner clock kind]} {
        continue
      }
      if {$kind ne "prop"} {
        $paths finish
        error "clock $clock is not propagated at [get_full_name $pin]"
      }
      set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
      set key [list $clock $corner $side]
      if {![dict exists $found $key] || [tcl::mathfunc::$side $time [dict get $found $key]] == $time} {
        dict set found $key $time
      }
    }
    $paths finish
  }
  set times {}
  dict for {key time} $found {
    lassign $key clock corner side
    if {$side eq "min" && [dict exists $found [list $clock $corner max]]} {
      dict set times [list $clock $corner] [list $time [dict get $found [list $clock $corner max]]]
    }
  }
  return $times
}

# Return count, least, mean and latest of a list of times
proc spread {times} {
  set total 0.0
  foreach time $times {
    set total [expr {$total + $time}]
  }
  list [llength $times] [tcl::mathfunc::min {*}$times] [expr {$total / [llength $times]}] [tcl::mathfunc::max {*}$times]
}

proc describe {what times} {
  lassign [spread $times] count least mean latest
  format "%d %s %.1f to %.1f ps, mean %.1f, spread %.1f ps" $count $what $least $latest $mean [expr {$latest - $least}]
}

# Return a block's insertion at a corner, the mean clock arrival at its own
# registers, from the file that its flow writes beside the timing view
proc view_insertion {master corner} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    if {[file tail $file] ne "${master}_$corner.lib"} {
      continue
    }
    set name "[file rootname $file].insertion"
    if {![file exists $name]} {
      error "$name does not exist"
    }
    set stream [open $name]
    set insertion [string trim [read $stream]]
    close $stream
    if {![string is double -strict $insertion]} {
      error "$name holds no insertion"
    }
    return $insertion
  }
  error "no Liberty file of corner $corner is named ${master}_$corner.lib"
}

# Measure clock arrival at every register and macro clock pin. The spread has
# no limit and is only reported. A check fails when a sink has no propagated
# arrival, when the figures cannot be measured or, at the top, when a slice
# copy's clock offset is over its limit.
if {$timing_error ne ""} {
  verdict "clock arrival" 0 "could not run: $timing_error"
} else {
  set times {}
  set middles {}
  set macro_pins {}
  check "clock arrival" {
    set macro_masters {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        dict set macro_masters [[$inst getMaster] getName] 1
      }
    }
    sta::find_timing
    set sinks [all_registers -clock_pins]
    puts "Measuring clock arrival at [llength $sinks] register and macro clock pins"
    set unreached {}
    foreach pin $sinks {
      set master [[[$pin instance] cell] name]
      set group [expr {[dict exists $macro_masters $master] ? $master : "register"}]
      set found [arrivals $pin]
      set missing [lmap corner $::env(CORNERS) {expr {[llength [dict keys $found [list * $corner]]] ? [continue] : $corner}}]
      if {[llength $missing]} {
        lappend unreached "[get_full_name $pin] at $missing"
      }
      dict for {key time} $found {
        lassign $key clock corner
        lassign $time early late
        dict lappend times [list $clock $corner $group] $late
        dict lappend middles [list $clock $corner $group] [expr {($early + $late) / 2}]
        if {$group ne "register"} {
          dict set macro_pins [get_full_name $pin] [list $master $clock] $corner [expr {($early + $late) / 2}]
        }
      }
    }
    set figure "[llength $sinks] clock pins, [llength $unreached] without a propagated arrival"
    if {[llength $unreached]} {
      append figure ", first [lindex $unreached 0]"
    }
    list [expr {[llength $sinks] > 0 && ![llength $unreached]}] $figure
  }

  # Report each clock at each corner, registers first and each kind of macro apart
  foreach clock [lsort -unique [lmap key [dict keys $times] {lindex $key 0}]] {
    foreach corner $::env(CORNERS) {
      set keys [lsort [dict keys $times [list $clock $corner *]]]
      foreach key [concat [lsearch -all -inline $keys "* register"] [lsearch -all -inline -not $keys "* register"]] {
        set group [lindex $key 2]
        set what [expr {$group eq "register" ? "registers at" : "$group clock pins at"}]
        verdict "clock $clock $corner $group" 1 [describe $what [dict get $times $key]]
      }
    }
  }

  # Hold the registers inside each slice copy to the slice clock offset from the
  # top's registers, both taken midway between early and late arrival as the
  # slice's view gives its insertion. The slice's clock pin is fed early by that
  # insertion, so both sides of a slice port should see about the same arrival.
  if {$level eq "gru_top"} {
    # Take the limits in ps from the specification's slice clock offset
    set offset_limits {slow 20.0 fast 15.0}

    foreach corner $::env(CORNERS) {
      foreach copy {u_slice_sw u_slice_nw u_slice_se u_slice_ne} {
        check "slice clock offset $corner $copy" {
          if {![dict exists $offset_limits $corner]} {
            error "the slice clock offset has no limit at corner $corner"
          }
          set limit [dict get $offset_limits $corner]
          if {![dict exists $macro_pins $copy/clk [list gru_slice clk] $corner]} {
            error "$copy/clk has no clk arrival at corner $corner"
          }
          set pin_time [dict get $macro_pins $copy/clk [list gru_slice clk] $corner]
          set insertion [view_insertion gru_slice $corner]
          lassign [spread [dict get $middles [list clk $corner register]]] count earliest mean
          set inside [expr {$pin_time + $insertion}]
          set offset [expr {$inside - $mean}]
          list [expr {abs($offset) <= $limit}] [format "%+.1f ps from the mean of the top's %d registers (limit %.1f ps either way), registers at %.1f ps (pin %.1f ps and insertion %.1f ps by its view)" \
            $offset $count $limit $inside $pin_time $insertion]
        }
      }
    }
  }
}

if {$failures} {
  puts "check_targets: $failures checks failed"
  exit 1
}
puts "check_targets: all checks passed"
