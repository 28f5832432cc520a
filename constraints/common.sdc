# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# CLOCK TRANSITION
# Registers' clock pins must slew within 60 ps at TT. The same limit holds
# at every pin of the tree at every corner, so the tree is built to meet it
# at SS (flow/pre_cts.tcl and flow/post_cts.tcl read clock_max_transition).
set clock_max_transition 60
set_max_transition -clock_path $clock_max_transition [get_clocks {clk pclk}]

# The fakeram views are typical only, so their own delays take 10% either way
# in place of the 5% above.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# DRIVERS AND LOADS
# The sessions that write and check the hand-off timing models leave drivers
# out through UNDRIVEN_CLOCK_PORTS and UNDRIVEN_INPUT_PORTS in the
# environment, which the flow and sign-off never set. The SoC's own cells
# drive these ports, and a driver here would be counted in the model as well
# as at the SoC.
if {![info exists ::env(UNDRIVEN_CLOCK_PORTS)]} {
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk pclk}]
}
if {![info exists ::env(UNDRIVEN_INPUT_PORTS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
}

set_load 5 [get_ports map_tready]
set_load 10 [get_ports {res_tvalid res_tdata[*] res_tlast irq prdata[*] pready pslverr scan_out[*]}]

source /opt/signoff/sdc.tcl

# MAP STREAM
set outside [at_mean_arrival clk]
set map_inputs [get_ports {map_tvalid map_tdata[*] map_tlast}]
set_input_delay {*}$outside -max 400 $map_inputs
set_input_delay {*}$outside -min 0 $map_inputs
set_output_delay {*}$outside -max 500 [get_ports map_tready]
set_output_delay {*}$outside -min 0 [get_ports map_tready]

# RESULT STREAM AND INTERRUPT
set result_outputs [get_ports {res_tvalid res_tdata[*] res_tlast irq}]
set_input_delay {*}$outside -max 500 [get_ports res_tready]
set_input_delay {*}$outside -min 0 [get_ports res_tready]
set_output_delay {*}$outside -max 500 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# TEST INPUTS
# Timed in the shift mode and in the flow, where they are free. They fan out
# to every scan cell and clock gate and take the budget of a stream input.
set_input_delay {*}$outside -max 500 [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode}]

# APB
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$outside -max 4000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 4000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# REGISTER NAMES
# Hierarchical synthesis names a register u_bridge/req_q and flat synthesis
# u_bridge.req_q. The exceptions below take either form, and a name that
# matches neither still gives the timer's warning.
proc registers {pattern} {
    set found [get_cells -quiet $pattern]
    if {[llength $found] == 0} {
        set found [get_cells [string map {/ .} $pattern]]
    }
    return $found
}

# APB CROSSINGS
set clk_period [get_property [get_clocks clk] period]
set pclk_period [get_property [get_clocks pclk] period]

# The request level is taken into clk by a two-stage synchroniser. Its first
# stage gets one clk period from the launching flop and no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [registers u_bridge/req_q*] -to [registers u_bridge/u_req_sync/stage1_q*]
set_false_path -hold -from [registers u_bridge/req_q*] -to [registers u_bridge/u_req_sync/stage1_q*]

# Address, write data and direction are held in pclk flops from before the
# request rises until the acknowledge falls, and the clk side captures them
# only on the synchronised request, two clk edges later at the earliest. The
# bound ends at every clk register, because synthesis copies some bits of the
# capture register under names of its own. Synthesis also names these flops
# after the bridge outputs that they drive (addr_q becomes access_addr).
set held_request [concat [registers u_bridge/access_addr*] [registers u_bridge/access_wdata*] [registers u_bridge/access_write*]]
set_max_delay -ignore_clock_latency $clk_period -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]

# The acknowledge level is taken into pclk by a two-stage synchroniser, bounded
# like the request by one period of the receiving clock.
set_max_delay -ignore_clock_latency $pclk_period -from [registers u_bridge/ack_q*] -to [registers u_bridge/u_ack_sync/stage1_q*]
set_false_path -hold -from [registers u_bridge/ack_q*] -to [registers u_bridge/u_ack_sync/stage1_q*]

# Read data and error are held in clk flops until the request falls, and the
# pclk side takes them only on the synchronised acknowledge.
set held_response [concat [registers u_bridge/rdata_q*] [registers u_bridge/error_q*]]
set response_capture [concat [registers u_bridge/prdata*] [registers u_bridge/pslverr*]]
set_max_delay -ignore_clock_latency $pclk_period -from $held_response -to $response_capture
set_false_path -hold -from $held_response -to $response_capture

# RESETS
# rst_n and presetn are asserted asynchronously. The timer starts no path at an
# input without a delay, so each gets a zero delay on the clock that it resets.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_input_delay 0 -clock clk -add_delay [get_ports presetn]

# rst_n reaches only the first stage of its clk synchroniser, bounded there by
# one clk period in place of the clocked check.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n] -to [registers u_reset_clk/stage1_q*]
set_false_path -hold -from [get_ports rst_n] -to [registers u_reset_clk/stage1_q*]

# presetn reaches only the first stages of its pclk and clk synchronisers,
# each bounded by one period of the receiving clock.
set_max_delay -ignore_clock_latency $pclk_period -from [get_ports presetn] -to [registers u_reset_pclk/stage1_q*]
set_false_path -hold -from [get_ports presetn] -to [registers u_reset_pclk/stage1_q*]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports presetn] -to [registers u_reset_pclk_clk/stage1_q*]
set_false_path -hold -from [get_ports presetn] -to [registers u_reset_pclk_clk/stage1_q*]
