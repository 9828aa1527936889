# Garrya-HSU limits, from the specification's targets
kind = "block"
kit = "sky130hd"

# ceiling: twice the planned 36,000 cells
cells = 72000

[limits]
ir_drop_pct = 3

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[timing]
max_delay_ns = 13.333

# functional clocks
[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

# scan shift, every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# drive and load at every port
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# pixel stream, both neighbors abut
[[timing.port]]
name = "pix_in_*"
modes = ["func"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = "pix_out_*"
modes = ["func"]
output_ns = [0.0, 5.3]

# zone caps, to the backlight driver across the die
[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]
load_ff = 20

# register bus
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# scan chains
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]

# throughput and latency, from the workload run
[[goal]]
figure = "bench_pixels_per_active_clock"
min = 4.0

[[goal]]
figure = "bench_latency_clocks"
max = 10

[[goal]]
figure = "bench_update_clocks"
max = 24750

# outline set at RTL freeze: 42% utilization of the scan-inserted netlist
[[goal]]
figure = "die_area_um2"
max = 5974000
