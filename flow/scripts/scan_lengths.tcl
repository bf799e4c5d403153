# Scan chain lengths of a stitched level

# Follow each chain from scan_in[n] through buffers, SI and QN pins to
# scan_out[n], and write one line for each: 'chain n length m'. The level
# above reads them to balance its own chains.
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Return the scan flip-flop or the scan_out port that a net reaches first
proc next_on_chain {net} {
  set queue [list $net]
  for {set depth 0} {$depth <= 8 && [llength $queue]} {incr depth} {
    set following {}
    foreach here $queue {
      foreach bterm [$here getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$here getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[string match BUF* $master] || [string match HB* $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend following $output
          }
        }
      }
    }
    set queue $following
  }
  return {}
}

set lines {}
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$port getNet]
  set length 0
  while {1} {
    set found [next_on_chain $net]
    if {![llength $found]} {
      utl::error FLW 961 "Scan chain $chain stops after $length flip-flops."
    }
    lassign $found kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        utl::error FLW 962 "Scan chain $chain ends at $item."
      }
      break
    }
    incr length
    if {$length > [llength [$block getInsts]]} {
      utl::error FLW 963 "Scan chain $chain loops."
    }
    set net [[$item findITerm QN] getNet]
  }
  lappend lines "chain $chain length $length"
  utl::info FLW 964 "Scan chain $chain: $length flip-flops."
  incr chain
}
if {!$chain} {
  utl::error FLW 965 "No scan_in\[0\] port."
}

set channel [open $::env(SCAN_LENGTHS) w]
puts $channel [join $lines "\n"]
close $channel
