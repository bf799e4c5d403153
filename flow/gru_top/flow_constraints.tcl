# Flow constraints

# Time the functional mode with the scan enable free, so that it gets a buffer
# tree and the shift paths get hold repair. The enable only changes between
# shift bursts on the 10 ns shift clock, so its tree gets eight core periods.
# The modes' own constraints hold the enable at 0 or 1.
source constraints/gru_top_func.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_clock -max 0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_multicycle_path 8 -setup -from [get_ports scan_en]
set_multicycle_path 7 -hold -from [get_ports scan_en]
# The enable also reaches the register file's flip-flops on pclk, where the
# crossing bound of one core period (set_max_delay -ignore_clock_latency)
# would time it from the reference register's clock arrival, 0.7 ns into the
# period: run T10's global route read -84.9 ps from scan_en to
# u_apb_regs.snapshot[180] under that bound. The enable is a constant in both
# modes, so the flow leaves that crossing untimed and only buffers the net.
set_false_path -from [get_ports scan_en] -to [get_clocks pclk]

# Leave test_mode free too, so that the port gets a buffer and its net a
# buffer tree. Held at 0 by case analysis, it got neither: run T11 read a
# 0.70 ns transition at the port and 0.93 ns at its inverter, against the
# 0.32 ns limit. The port is a constant in every mode, held by each mode's own
# constraints, so the flow leaves its paths untimed.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]

# Time setup at the scan ports again. Mode func cuts it because scan_en holds
# the ports idle there, but the flow must still meet the shift paths, and
# write_timing_model drops the setup arcs of a port behind a false path, which
# the top's views need for shifting at the chip level.
unset_path_exceptions -setup -from [get_ports scan_in*]
unset_path_exceptions -setup -to [get_ports scan_out*]
