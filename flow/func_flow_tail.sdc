# Garrya-HSU functional mode as the flow reads it: the flow.mk rule for
# build/flow/func_flow.sdc appends this file to constraints/func.sdc, and
# every stage of the flow, the tree step's second read and the repair
# stage read that copy. It is not a mode of the block and is not handed off.
#
# The flow frees scan_en and test_mode, which the functional mode holds at
# 0, so that its repair also covers the shift and reset bypass paths. It
# times both from clk_pix as static inputs with the whole period, so that
# repair buffers the scan enable to every scan flop without chasing a budget
# that no mode has.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_input_delay {*}[at_mean_arrival clk_pix] -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival clk_pix] -min 0.0 [get_ports {scan_en test_mode}]
