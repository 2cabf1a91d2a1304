# Daegura-MPA, mode func (ps, fF)

source /opt/signoff/sdc.tcl

# clk_arb
create_clock -name clk_arb -period 1176.47 [get_ports clk_arb]
set_clock_uncertainty -setup 35.3 [get_clocks clk_arb]
set_clock_uncertainty -hold 8 [get_clocks clk_arb]

# clk_port and clk_low
# The dividers are clock gates on the clk_arb tree, so both clocks are clk_arb pulses (25% and 12.5% duty).
create_generated_clock -name clk_port -source [get_ports clk_arb] -edges {1 2 5} \
  [get_pins u_clocks.u_div_port.u_cell/GCLK]
create_generated_clock -name clk_low -source [get_ports clk_arb] -edges {1 2 9} \
  [get_pins u_clocks.u_div_low.u_cell/GCLK]
set_clock_uncertainty -setup 70.6 [get_clocks clk_port]
set_clock_uncertainty -hold 8 [get_clocks clk_port]
set_clock_uncertainty -setup 141.2 [get_clocks clk_low]
set_clock_uncertainty -hold 8 [get_clocks clk_low]

# hclk
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Mode
# scan_mode is low in this mode, so both root muxes pass the functional clocks and the dividers run.
set_case_analysis 0 [get_ports scan_mode]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The queue macros have a typical view only, so they get twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Fast ports
set fast_inputs [get_ports {fast_*_req_valid fast_*_req_data[*]}]
set fast_outputs [get_ports {fast_*_req_ready fast_*_credit[*]}]
set outside [at_mean_arrival clk_port]
set_input_delay {*}$outside -max 1060 $fast_inputs
set_input_delay {*}$outside -min 0 $fast_inputs
set_output_delay {*}$outside -max 1060 $fast_outputs
set_output_delay {*}$outside -min 0 $fast_outputs

# Low-rate ports
set low_inputs [get_ports {low_*_req_valid low_*_req_data[*]}]
set low_outputs [get_ports {low_*_req_ready low_*_credit[*]}]
set outside [at_mean_arrival clk_low]
set_input_delay {*}$outside -max 2350 $low_inputs
set_input_delay {*}$outside -min 0 $low_inputs
set_output_delay {*}$outside -max 2350 $low_outputs
set_output_delay {*}$outside -min 0 $low_outputs

# Register interface
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 2500 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 2250 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# Channel back-ends and divider phases
set channel_inputs [get_ports {ch0_cmd_ready ch0_act_* ch0_pre_* ch0_rd_done_* ch1_cmd_ready ch1_act_* ch1_pre_* ch1_rd_done_*}]
set channel_outputs [get_ports {ch0_cmd_valid ch0_cmd_data[*] ch1_cmd_valid ch1_cmd_data[*] div_port_phase div_low_phase[*]}]
set outside [at_mean_arrival clk_arb]
set_input_delay {*}$outside -max 530 $channel_inputs
set_input_delay {*}$outside -min 0 $channel_inputs
set_output_delay {*}$outside -max 470 $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs

# Queue SRAM write pins
# The write address (mpa_queue) and the write stamp (mpa_check) are clk_arb registers that the SRAMs
# sample on port-clock edges. Both move only on the clk_arb edges that enter divider phase 1 or 3, one
# clk_arb period after a port-clock edge, and assertions in mpa_queue and mpa check that neither moves
# on a port-clock edge. Setup keeps the one clk_arb period from that edge to the next port-clock edge.
# Hold is checked against the clk_arb edge after the capture edge, since no launch falls on the capture
# edge itself. These two registers are the only clk_arb launches into the SRAMs' write pins. The exception
# names the pins rather than the registers, because the scan swap in the flow replaces every register.
set sram_write_pins [get_pins {g_queue*.u_queue.u_sram.u_macro/waddr_in[*] g_queue*.u_queue.u_sram.u_macro/wdata_in[*]}]
set_multicycle_path 1 -hold -start -from [get_clocks clk_arb] -to $sram_write_pins

# Resets
# Each reset is asserted asynchronously and released through its own synchronizer. Bound its wire to one
# period of the clock that it resets, and leave hold to the synchronizer. The input delays only give the
# bounds a clocked start.
set_input_delay 0 -clock clk_arb [get_ports arb_rst_n]
set_input_delay 0 -clock clk_port [get_ports port_rst_n]
set_input_delay 0 -clock clk_low [get_ports low_rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]
set_max_delay -ignore_clock_latency 1176.47 -from [get_ports arb_rst_n]
set_max_delay -ignore_clock_latency 2352.94 -from [get_ports port_rst_n]
set_max_delay -ignore_clock_latency 4705.88 -from [get_ports low_rst_n]
set_max_delay -ignore_clock_latency 5000 -from [get_ports hresetn]
set_false_path -hold -from [get_ports {arb_rst_n port_rst_n low_rst_n hresetn}]

# Register crossings
# hclk is asynchronous to clk_arb. The registers cross through two-flop synchronizers with qualified data,
# so each direction is bounded to one clk_arb period, which keeps a qualified word within one sampling
# cycle, and has no hold check.
set_max_delay -ignore_clock_latency 1176.47 -from [get_clocks hclk] -to [get_clocks clk_arb]
set_max_delay -ignore_clock_latency 1176.47 -from [get_clocks clk_arb] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_arb]
set_false_path -hold -from [get_clocks clk_arb] -to [get_clocks hclk]

# Scan
# The scan inputs belong to the tester, and mode shift times them against scan_clk. Here each chain
# starts on whichever clock tree it was stitched to, so they are bounded like the resets.
set_input_delay 0 -clock clk_arb [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency 3000 -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
# Sign-off holds scan_en low in this mode. The flow leaves it free, bounded like scan_in, so that hold
# repair also covers the shift paths into every SI pin.
if {[info exists ::SIGNOFF_MODE]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_input_delay 0 -clock clk_arb [get_ports scan_en]
  set_max_delay -ignore_clock_latency 3000 -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}
# The scan outputs show the last register of each chain in this mode, and are timed in mode shift only.
set_output_delay 0 -clock clk_arb [get_ports {scan_out[*]}]
set_false_path -to [get_ports {scan_out[*]}]
