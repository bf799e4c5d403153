# Top level, functional mode

# Clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Hold test mode off, so that the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# Hold the scan enable off, so that every flip-flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
# The timing views are written with top_views set and without the driving
# cell, which the timing model would count into every arc.
if {![info exists top_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Reference registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Return ports
set return_inputs [get_ports {ret*_valid ret*_slice[*] ret*_beat[*]}]
set_input_delay {*}$core_clock -max 540 $return_inputs
set_input_delay {*}$core_clock -min 0 $return_inputs
set_output_delay {*}$core_clock -max 540 [get_ports ret*_ready]
set_output_delay {*}$core_clock -min 0 [get_ports ret*_ready]

# Writeback port
set writeback_outputs [get_ports {wb_valid wb_data[*] wb_index[*]}]
set_output_delay {*}$core_clock -max 560 $writeback_outputs
set_output_delay {*}$core_clock -min 0 $writeback_outputs
set_input_delay {*}$core_clock -max 560 [get_ports wb_ready]
set_input_delay {*}$core_clock -min 0 [get_ports wb_ready]

# Dense-vector bus
set dense_inputs [get_ports {dense_in_valid[*] dense_in_data[*]}]
set dense_outputs [get_ports {dense_out_valid[*] dense_out_data[*]}]
set_input_delay {*}$core_clock -max 680 $dense_inputs
set_input_delay {*}$core_clock -min 0 $dense_inputs
set_output_delay {*}$core_clock -max 440 $dense_outputs
set_output_delay {*}$core_clock -min 0 $dense_outputs

# APB
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan ports
# Chains 39:0 shift on clk (32 pass through the slices, 8 are the spine's own), chain 40 on pclk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 40} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock 0 $core_scan_inputs
set_output_delay {*}$core_clock 0 $core_scan_outputs
set_input_delay {*}$apb_clock 0 [get_ports {scan_in[40]}]
set_output_delay {*}$apb_clock 0 [get_ports {scan_out[40]}]
# With scan_en at 0 every scan flip-flop takes D, so a value at scan_in is never captured.
# The SDFH cells also carry an SI setup arc with no condition, which case analysis leaves
# timed, so setup from the scan inputs is cut here and timed in mode shift. Hold stays checked.
set_false_path -setup -from [get_ports scan_in*]
# The scan outputs are read only while shifting, so their setup is likewise timed in mode
# shift alone. Hold stays checked.
set_false_path -setup -to [get_ports scan_out*]

# Resets
# The reset pins are asynchronous, so each is bounded to one period of its own clock, on its way to the synchronizers and to the gates after the handshake registers (ret*_ready and wb_valid on rst_n, apb_ready on presetn).
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
# The same bound for the register file's reset.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# A reset pin has no clock to hold against, and its synchronizers take care of the release.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# Every path between the two clocks ends at a two-stage synchronizer or at a handshake word that is held until the request has crossed, so one core period bounds the wire and logic.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The same bound holds from the register file's side.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same holds from the register file's side.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
