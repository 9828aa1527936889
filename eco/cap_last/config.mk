# Cap stream last-beat flag: synthesis of the patched copy

HSU_ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HSU_ECO_COPY := $(HSU_ECO_ROOT)/build/eco/cap_last/src
HSU_RTL_FILES := $(addprefix $(HSU_ECO_ROOT)/,$(shell python3 -c \
  'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(HSU_ECO_COPY)/design.json))

include $(HSU_ECO_ROOT)/flow/config.mk

# The project's settings, as synthesis of the frozen RTL has them. Only the
# scan variant synthesizes there; this variant must not take the scan
# netlist in place of its own.
export SYNTH_NETLIST_FILES =
unexport SYNTH_NETLIST_FILES
