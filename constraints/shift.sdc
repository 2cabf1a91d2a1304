# Daegura-MPA, mode shift (ps, fF)

source /opt/signoff/sdc.tcl

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Mode
# scan_mode is high in this mode, so both root muxes pass scan_clk, the dividers and the queue clock gates
# are held open, and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_mode]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The queue macros have a typical view only, so they get twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every port against the tester clock
# clk_arb and hclk reach nothing while the muxes select scan_clk.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {scan_mode clk_arb hclk}} {
    lappend inputs $port
  }
}
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
