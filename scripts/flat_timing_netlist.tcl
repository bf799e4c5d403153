# Netlist of a placed database

read_db $::env(FLAT_ODB)

# Leave out cells with no signal pin (taps, fillers, decaps), which have no timing view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
puts "flat timing: wrote $::env(FLAT_NETLIST) from $::env(FLAT_ODB)"
