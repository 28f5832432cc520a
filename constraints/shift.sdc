# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# TEST INPUTS
# scan_en and scan_mode are left free here, so that this mode times every
# path that starts at them: the scan enables behind the per-chain buffers,
# the test enables of the unit and SRAM clock gates, and scan_mode into the
# SRAM chip-enable holds, into clk and pclk registers alike, setup and hold,
# against the 10 ns scan clock at which they switch. Their budget is set in
# common.sdc. With both free, the shift paths and the capture paths are timed
# here side by side.

source [file join [file dirname [info script]] common.sdc]

# SCAN PORTS
set outside [at_mean_arrival clk]
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 4000 $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max 4000 $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out

set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[7]}]
