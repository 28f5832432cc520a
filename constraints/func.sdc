# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# TEST INPUTS
# Function holds both test inputs low. The flow reads this file with
# FREE_TEST_INPUTS set in its environment, which leaves them free so that the
# scan enable tree and the shift paths are timed and repaired as well. A
# sign-off session (SIGNOFF_MODE set) in this mode always holds them.
if {[info exists ::env(SIGNOFF_MODE)] || ![info exists ::env(FREE_TEST_INPUTS)]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
} else {
    # With the test inputs free, their paths would be timed at 1 GHz, where
    # they never switch. They change only at the 10 ns scan clock, where the
    # shift mode times them (shift.sdc), so the flow gives them ten clk cycles
    # and leaves the buffering of the enable tree to that budget.
    set_multicycle_path -setup 10 -from [get_ports {scan_en scan_mode}] -to [get_clocks clk]
    set_multicycle_path -hold 9 -from [get_ports {scan_en scan_mode}] -to [get_clocks clk]
    # Their paths into pclk registers would be timed against the nearest pclk
    # edge after a clk edge, 1 ns. The flow leaves them untimed and unrepaired;
    # the shift mode times them at 10 ns.
    set_false_path -from [get_ports {scan_en scan_mode}] -to [get_clocks pclk]
}

source [file join [file dirname [info script]] common.sdc]

# SCAN PORTS
# Chains 0 to 6 run on clk and chain 7 on pclk. In function the chain ends
# are timed like the result stream and the APB on the same clock.
set outside [at_mean_arrival clk]
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 500 $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max 500 $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out

set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[7]}]
