# Garrya-HSU ORFS design configuration

export DESIGN_NAME     = garrya_hsu
export DESIGN_NICKNAME = garrya_hsu
export PLATFORM        = sky130hd

HSU_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HSU_FLOW  := $(HSU_ROOT)/flow
HSU_BUILD := $(HSU_ROOT)/build/flow
export HSU_FLOW HSU_BUILD
export HSU_REVISION = $(FLOW_VARIANT)

export NUM_CORES = 6

# ---------------------------------------------------------------- sources
# The RTL file list is design.json's "files" (paths from the project root).
# HSU_RTL_FILES overrides it (bring-up on a scratch top).
HSU_RTL_FILES ?= $(addprefix $(HSU_ROOT)/,$(shell python3 -c \
  'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(HSU_ROOT)/design.json))
export VERILOG_FILES = $(HSU_RTL_FILES)
export SYNTH_HDL_FRONTEND = slang

# Constraints: the flow's copy of the functional mode, which flow.mk writes
# and passes in (scan_en and test_mode are free in it, so the flow times
# shift paths too).
HSU_SDC ?= $(HSU_ROOT)/build/flow/func_flow.sdc
export SDC_FILE = $(HSU_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 13333

# ---------------------------------------------------------------- synthesis
# Synthesize flat with the area script
# The area script still maps for delay. There is no adder map and no
# generic abc pass inside 'synth'.
export SYNTH_HIERARCHICAL = 0
export ABC_AREA           = 1
export ADDER_MAP_FILE    :=
export SYNTH_ARGS         = -noabc
export SYNTH_CANONICALIZE_TCL = $(HSU_FLOW)/synth_memory.tcl

# ---------------------------------------------------------------- macros
# Run-time copies of the kit views (flow/sram_views.py): LEF with antenna
# gate area on every input, Liberty without the 0.04 ns pin slew limit.
HSU_SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
HSU_SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
HSU_SRAM_LIBS = $(foreach m,$(HSU_SRAMS),$(HSU_BUILD)/sram/lib/$(m)_TT_1p8V_25C_$(1).lib)
export ADDITIONAL_LEFS = $(foreach m,$(HSU_SRAMS),$(HSU_BUILD)/sram/lef/$(m).lef)
export ADDITIONAL_LIBS = $(call HSU_SRAM_LIBS,slow)
export ADDITIONAL_GDS  = $(foreach m,$(HSU_SRAMS),$(HSU_SRAM_KIT)/gds/$(m).gds)

# ---------------------------------------------------------------- corners
# Sign-off corners: slow for setup and hold, fast for hold. The SRAMs have a
# typical view only; the SDC derates them.
HSU_SC_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(HSU_SC_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(call HSU_SRAM_LIBS,slow)
export FAST_LIB_FILES = $(HSU_SC_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(call HSU_SRAM_LIBS,fast)

# ---------------------------------------------------------------- floorplan
# The outlines are typed in plan.tcl, frozen with the RTL.
export PRE_FLOORPLAN_TCL   = $(HSU_FLOW)/floorplan_pre.tcl
export POST_FLOORPLAN_TCL  = $(HSU_FLOW)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(HSU_FLOW)/macros.tcl
export TAPCELL_TCL         = $(HSU_FLOW)/tapcell.tcl
export PDN_TCL             = $(HSU_FLOW)/pdn.tcl
# Pins are designed (pins.tcl); with FOOTPRINT_TCL set, ORFS places none itself.
export FOOTPRINT_TCL       = $(HSU_FLOW)/pins.tcl

# Signals on met1 to met4; met5 is the supply layer shared with the chip.
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# ---------------------------------------------------------------- placement
export PLACE_DENSITY     = 0.55
# The wrappers' capture flops at their macros' dout0 pins; for the
# revisions, soft blockages over the gaps between macros too.
export PRE_GLOBAL_PLACE_TCL = $(HSU_FLOW)/capture.tcl
# Port buffers: the default pick is a delay cell (clkdlybuf4s15_1).
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export HOLD_SLACK_MARGIN = 0.15
# Repair slew and capacitance 20% inside the limits, leaving room for the
# antenna diodes that routing adds. A margin of 50% for slew stopped the
# resizer after global placement with a segmentation fault (signal 11, at
# 21,000 of 39,564 nets), so it stays at 20%.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20
# Slew margin of the repair after antenna repair at global route
# (route_antenna.tcl). The estimate from global routes read the nets across
# the middle macro row 1.3 to 1.6 times below the extraction. At 40, a
# trial on signoff 5's narrow tree left 10 slew pins on 1 net at ss where
# 20 left 40 on 6 (runs/closure.rst); not yet built on the base, so the
# release setting stays 20.
export HSU_GRT_SLEW_MARGIN ?= 20

# ---------------------------------------------------------------- clock tree
# clk_pix gets a designed trunk; the tree builder clusters the leaves. The
# constraints are read again after the tree, so repair waits for that.
export PRE_CTS_TCL  = $(HSU_FLOW)/clock_trunk.tcl
export POST_CTS_TCL = $(HSU_FLOW)/clock_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Buffer the tree every 200 um. At 100 um it had 20 levels below the trunk
# and 7.7 ns of insertion delay at the slow corner; at 200 um, 12 levels and
# 6.2 ns, with the same spread at the port registers.
export CTS_BUF_DISTANCE = 200
# Separate trees north and south of the middle macro row (clock_trunk.tcl),
# on the base only. Off in release 1.0. On the base's placement of signoff 7
# it took the port registers from +0.231 to +0.141 ns at worst (clock
# report at the tree step); on the narrow one the two trees came out 1.17 ns
# apart (east outputs +0.596 ns), and its tree without the split passes
# there (+0.146 ns).
export HSU_CLOCK_SPLIT ?= $(if $(filter base,$(FLOW_VARIANT)),1,0)
export HSU_SDC_FILE = $(HSU_SDC)

# ---------------------------------------------------------------- routing
# Resistance-aware global routing: clock nets are routed first (route_pre.tcl)
export ENABLE_RESISTANCE_AWARE = 1
export PRE_GLOBAL_ROUTE_TCL  = $(HSU_FLOW)/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(HSU_FLOW)/route_antenna.tcl
# Antennas are repaired at global route by route_antenna.tcl alone. The
# stock repair before it (five rounds, no margin) once left the global
# routes unusable, and the step stopped at its next command (EST-0005, run
# global_route before estimating parasitics).
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# Scan stage (FLOW_VARIANT scan) or a revision (base, narrow)
ifeq ($(FLOW_VARIANT),scan)
  # Placement here only serves the stitch: no port buffers, no virtual repair.
  export DONT_BUFFER_PORTS     = 1
  export GPL_TIMING_DRIVEN     = 0
  export GPL_ROUTABILITY_DRIVEN = 0
  export POST_GLOBAL_PLACE_TCL = $(HSU_FLOW)/scan_stitch.tcl
  export HSU_SCAN_NETLIST_OUT  = $(HSU_BUILD)/scan/garrya_hsu.scan.v
else
  export PRE_GLOBAL_PLACE_TCL  = $(HSU_FLOW)/channels.tcl
  export POST_GLOBAL_PLACE_TCL = $(HSU_FLOW)/capture_release.tcl
  # Both revisions start from the one scan-inserted netlist: flow.mk puts it
  # in place as their synthesis result (this keeps ORFS from synthesizing
  # the RTL for them if its synth target is called by hand).
  export SYNTH_NETLIST_FILES = $(HSU_BUILD)/scan/garrya_hsu.scan.v
endif
