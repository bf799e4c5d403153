# Slice constraints

# Take the mode from the flow if it names one
if {![info exists slice_mode]} {
    set slice_mode func
    if {[info exists ::env(SLICE_SDC_MODE)]} {
        set slice_mode $::env(SLICE_SDC_MODE)
    }
}

# Core clock
if {$slice_mode eq "shift"} {
    set period 10000
} else {
    set period 1250
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Hold the test inputs for the mode. The flow leaves them free instead, so that
# the scan enable gets a buffer tree and the shift paths get hold repair.
if {$slice_mode ne "flow"} {
    set test_value [expr {$slice_mode eq "shift" ? 1 : 0}]
    set_case_analysis $test_value [get_ports test_mode]
    set_case_analysis $test_value [get_ports scan_en]
}

# Derate for on-chip variation, more on the SRAM, which has a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Drive and load at the ports. The timing views for the top are written with
# slice_views set and without the driving cell, which write_timing_model would
# count into every arc.
if {![info exists slice_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budget, the same for every port and every copy. Each port has a register
# on both sides of the pin. The outside gets 60% of the period (750 ps): the
# spine register's clock-to-output (about 60 ps), up to 300 um of buffered wire
# in the spine or a channel (about 250 ps) and the top's margin. The slice keeps
# 40% for its port buffer, wire and register, so a path from slice to slice
# (the dense column) spends 40% in each slice and 20% in the channel.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budget [expr {0.60 * $period}]
set output_budget [expr {0.60 * $period}]

# Beat port
set_input_delay {*}$outside -max $input_budget [get_ports {beat_valid beat_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {beat_valid beat_data[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports beat_ready]
set_output_delay {*}$outside -min 0 [get_ports beat_ready]

# Drain port
set_input_delay {*}$outside -max $input_budget [get_ports drain_credit]
set_input_delay {*}$outside -min 0 [get_ports drain_credit]
set_output_delay {*}$outside -max $output_budget [get_ports {drain_valid drain_data[*] drain_word[*]}]
set_output_delay {*}$outside -min 0 [get_ports {drain_valid drain_data[*] drain_word[*]}]

# Control and status
set_input_delay {*}$outside -max $input_budget [get_ports control_*]
set_input_delay {*}$outside -min 0 [get_ports control_*]
set_output_delay {*}$outside -max $output_budget [get_ports status_*]
set_output_delay {*}$outside -min 0 [get_ports status_*]

# Dense-vector column. The input's early budget was revised once from the
# first flat timing across both levels (run T13, fast corner): with 0 ps here
# the south-west copy's dense inputs missed hold by 0.5 ps flat and by 3.6 ps
# at the top's sign-off, where an RVT BUFx2 input buffer replaces the flow's
# BUFx4 driving cell. The slice now holds data that comes 20 ps before its
# mean register arrival, which leaves the top 15 ps or more and the 4 to 6 ps
# by which hold in a block reads worse flat than alone.
set dense_in_early_budget -20
set_input_delay {*}$outside -max $input_budget [get_ports dense_in_*]
set_input_delay {*}$outside -min $dense_in_early_budget [get_ports dense_in_*]
set_output_delay {*}$outside -max $output_budget [get_ports dense_out_*]
set_output_delay {*}$outside -min 0 [get_ports dense_out_*]

# Reset, synchronized in the spine
set_input_delay {*}$outside -max $input_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Test inputs, in the flow only
if {$slice_mode eq "flow"} {
    set_input_delay {*}$outside -max $input_budget [get_ports {test_mode scan_en}]
    set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en}]
}

# Scan chains
set_input_delay {*}$outside -max $input_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
