# Top clock tree preparation

# Estimate clock wires on M5, which the tree uses, not the platform's average
set_wire_rc -clock -layer M5

# Take the slice clock pins off the clock net. The tree builder would balance
# them against the slices' longest internal path (the SRAM clock pins), not
# against the registers at their ports, so they get a branch of their own
# after the spine's tree is built.
set ::slice_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "gru_slice"} {
        continue
    }
    set pin [$inst findITerm clk]
    lappend ::slice_clock_pins $pin
    $pin disconnect
}
utl::info FLW 970 "Took [llength $::slice_clock_pins] slice clock pins off the clock net."
