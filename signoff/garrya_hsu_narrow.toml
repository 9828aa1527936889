# Garrya-HSU sign-off, narrow revision
include = "signoff/garrya_hsu.limits.toml"
design = "design.json"

# flow results
[files]
synth = "build/flow/results/sky130hd/garrya_hsu/scan/1_2_yosys.v"
odb = "build/flow/results/sky130hd/garrya_hsu/narrow/6_final.odb"
gds = "build/flow/results/sky130hd/garrya_hsu/narrow/6_final.gds"

# the same design as the base
[frozen]
start = "build/flow/results/sky130hd/garrya_hsu/base/6_final.odb"
keep = ["ports", "logic", "pin_order"]
reason = "The narrow revision is the base's scan-inserted netlist in an outline whose east edge is 373.06 um further west. Its outline and the shapes of its east pins, which move with that edge, differ by design. Placement, clock tree and routing are built again for the new outline, so the netlist's buffers, the tree's cells, the placement and the wiring are not kept either."

# the narrow outline
[[goal]]
figure = "die_area_um2"
max = 5250335

# power of release 2.0, on the testbench's workload run
[[goal]]
figure = "power_mw"
max = 80.0

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/sram/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/sram/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# macro models keep their delays in the mutant runs
[[mutants.keep]]
module = "sky130_sram_1kbyte_1rw1r_32x256_8"
reason = "the macro's read data arrives 3 ns after the falling edge and is unknown from 1 ns after the rising edge, and the wrapper's capture timing depends on both"

[[mutants.keep]]
module = "sky130_sram_2kbyte_1rw1r_32x512_8"
reason = "the macro's read data arrives 3 ns after the falling edge and is unknown from 1 ns after the rising edge, and the wrapper's capture timing depends on both"

[[timing.macro_pin]]
name = ["u_mem_*.u_macro/addr0", "u_mem_*.u_macro/wmask0", "u_mem_*.u_macro/addr1"]
reason = "The SRAM Liberty limits address and mask slew to 0.04 ns, the end of its own tables, which no standard cell can drive at the slow corner. Here they are held to the SDC's design-wide 0.75 ns, since OpenSTA accepts no slew limit on a pin (STA-0100). The specification's 0.30 ns for these pins is held by flow/sram_pins.tcl on the extracted layout, and the flow drives them to 0.25 ns."

# Time every port in both modes. Where the specification gives a port no
# budget in a mode, it keeps the one it has in the other.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["pix_in_*"]
modes = ["shift"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = ["pix_out_*"]
modes = ["shift"]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["cap_*"]
modes = ["shift"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The chains are stitched after global placement. The RTL declares the scan ports, with scan_out tied low, and scan_en already opens the clock gates."

# resets
[[crossing]]
scheme = "reset"
from = ["rst_pix_n"]
modes = ["func"]
reason = "Asserted asynchronously and released through u_rst_pix, two flops on clk_pix."

[[crossing]]
scheme = "reset"
from = ["rst_apb_n"]
modes = ["func"]
reason = "Asserted asynchronously and released through u_rst_apb, two flops on clk_apb."

[[crossing]]
scheme = "static"
from = ["rst_pix_n", "rst_apb_n"]
modes = ["shift"]
reason = "test_mode passes both resets straight to the reset pins so that the tester controls them, and they are held deasserted while the chains shift."

# settings and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_req", "u_regs.status_ack", "u_link.cfg_ack", "u_link.cfg_need", "u_link.status_req"]
reason = "Request and acknowledge levels of the settings and status handshakes, each into a two-flop hsu_sync. The netlist names these flops after the unit outputs that they drive."

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_data"]
to = ["u_link.config_set"]
reason = "The settings set in flight (held_q, named cfg_data in the netlist after the output it drives). It is loaded only while no transfer is open and taken through a clock gate enabled by the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_link.status_events", "u_link.status_map_used", "u_link.status_frame_count"]
to = ["u_regs.sticky_q", "u_regs.map_used_q", "u_regs.frame_count_q"]
reason = "The status in flight. It is held while the request is open and captured once per transfer under the synchronized request."

# structure
[[allow]]
what = "constant_output"
names = ["cap_data[10]", "cap_data[11]", "cap_data[12]", "cap_data[13]", "cap_data[14]", "cap_data[15]", "cap_data[26]", "cap_data[27]", "cap_data[28]", "cap_data[29]"]
reason = "A cap beat carries zeros in bits 15:10 and 29:26, as the interface defines."

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "Registers are word aligned, so the byte address is not decoded."

# The bench check takes twelve runs, which design.json's bench fills. The
# run of a line cut by VS goes in a bench of its own, which the coverage and
# mutant checks run.
[[extra_bench]]
top = "garrya_hsu_tb"
files = ["tb/hsu_ref_pkg.sv", "tb/garrya_hsu_tb.sv"]
plusargs = ["+test=vs_line"]
timescale = "1ns/1ps"

# A directed bench of STATUS across an APB reset while the pixel domain is
# held in reset, the one time when no status transfer overwrites the APB
# side's status registers before a read.
[[extra_bench]]
top = "hsu_status_reset_tb"
files = ["tb/hsu_status_reset_tb.sv"]
plusargs = ["+test=status_reset"]
timescale = "1ns/1ps"
