# Garrya-HSU functional mode

# clocks
create_clock -name clk_pix -period 13.333 [get_ports clk_pix]
create_clock -name clk_apb -period 20.0 [get_ports clk_apb]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their delays carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# Hold scan and the reset bypass off, as the functional mode defines.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {cap_valid cap_data[*]}]

# Limit slew everywhere to 0.75 ns. The SRAM address and mask pins must
# stay under 0.30 ns, but OpenSTA takes a slew limit on a design, a port or
# a clock only (STA-0100 on a pin), so this line cannot state it. The flow
# drives those pins to 0.25 ns and flow/sram_pins.tcl holds them to 0.30 ns
# on the extracted layout.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl

# clk_pix: pixel stream
set pixel [at_mean_arrival clk_pix]
set pixel_inputs [get_ports {pix_in_de pix_in_hs pix_in_vs pix_in_data[*]}]
set pixel_outputs [get_ports {pix_out_de pix_out_hs pix_out_vs pix_out_data[*]}]
set_input_delay {*}$pixel -max 5.3 $pixel_inputs
set_input_delay {*}$pixel -min 0.0 $pixel_inputs
set_output_delay {*}$pixel -max 5.3 $pixel_outputs
set_output_delay {*}$pixel -min 0.0 $pixel_outputs

# clk_pix: cap stream
set_input_delay {*}$pixel -max 7.3 [get_ports cap_ready]
set_input_delay {*}$pixel -min 0.0 [get_ports cap_ready]
set_output_delay {*}$pixel -max 7.3 [get_ports {cap_valid cap_data[*]}]
set_output_delay {*}$pixel -min 0.0 [get_ports {cap_valid cap_data[*]}]

# clk_pix: scan chains 0 to 6
set pixel_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pixel_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pixel -max 5.3 $pixel_scan_in
set_input_delay {*}$pixel -min 0.0 $pixel_scan_in
set_output_delay {*}$pixel -max 5.3 $pixel_scan_out
set_output_delay {*}$pixel -min 0.0 $pixel_scan_out

# clk_apb: register bus
set register [at_mean_arrival clk_apb]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$register -max 9.0 $apb_inputs
set_input_delay {*}$register -min 0.0 $apb_inputs
set_output_delay {*}$register -max 9.0 $apb_outputs
set_output_delay {*}$register -min 0.0 $apb_outputs

# clk_apb: scan chain 7
set_input_delay {*}$register -max 5.3 [get_ports {scan_in[7]}]
set_input_delay {*}$register -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$register -max 5.3 [get_ports {scan_out[7]}]
set_output_delay {*}$register -min 0.0 [get_ports {scan_out[7]}]

# Each reset is asserted asynchronously and released through its own
# two-flop synchronizer. Bound the raw reset to one pixel period.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports {rst_pix_n rst_apb_n}]

# The synchronizers take the reset's release, so its removal (hold) check
# does not apply.
set_false_path -hold -from [get_ports {rst_pix_n rst_apb_n}]

# Settings and status cross between the clocks by request and acknowledge
# through two-flop synchronizers, with the data held. Bound every path
# between the clocks to one pixel period, which keeps the held data ahead of
# its synchronized request.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_pix]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_apb]

# The clocks have no fixed phase, so hold between them means nothing. The
# synchronizers take any sampling error of the request.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_apb]
