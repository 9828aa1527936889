# Garrya-HSU physical design flow

HSU_FLOW_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
HSU_ROOT_DIR  := $(abspath $(HSU_FLOW_DIR)/..)
HSU_WORK      := $(HSU_ROOT_DIR)/build/flow
HSU_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
HSU_RESULTS   := $(HSU_WORK)/results/sky130hd/garrya_hsu
HSU_OBJECTS   := $(HSU_WORK)/objects/sky130hd/garrya_hsu
HSU_SDC       ?= $(firstword $(wildcard $(HSU_ROOT_DIR)/constraints/func.sdc) \
                   $(HSU_ROOT_DIR)/build/flow_scratch/func.sdc)
HSU_RTL       := $(or $(HSU_RTL_FILES),$(addprefix $(HSU_ROOT_DIR)/,$(shell python3 -c \
                   'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                   $(HSU_ROOT_DIR)/design.json 2>/dev/null)))

SYNTH_NETLIST     := $(HSU_RESULTS)/scan/1_2_yosys.v
HSU_SCAN_V        := $(HSU_WORK)/scan/garrya_hsu.scan.v
PLACED_ODB        := $(HSU_RESULTS)/base/3_place.odb
PLACED_NARROW_ODB := $(HSU_RESULTS)/narrow/3_place.odb
FINAL_ODB         := $(HSU_RESULTS)/base/6_final.odb
FINAL_GDS         := $(HSU_RESULTS)/base/6_final.gds
FINAL_NARROW_ODB  := $(HSU_RESULTS)/narrow/6_final.odb
FINAL_NARROW_GDS  := $(HSU_RESULTS)/narrow/6_final.gds

# Threads of the tree, routing and finishing runs, fixed so that runs repeat
# exactly. Two revisions run side by side on 15 cores.
HSU_ROUTE_CORES := 7

HSU_ORFS = $(MAKE) -j1 --no-print-directory -C $(HSU_FLOW_HOME) \
  DESIGN_CONFIG=$(HSU_FLOW_DIR)/config.mk WORK_HOME=$(HSU_WORK) NUM_CORES=6 \
  HSU_RTL_FILES="$(abspath $(HSU_RTL))" HSU_SDC="$(abspath $(HSU_SDC))"
HSU_CHECK = openroad -python -no_init -no_splash -exit $(HSU_FLOW_DIR)/check_floorplan.py

# What each stage reads besides the previous stage's result.
HSU_SRAM_VIEWS := $(HSU_WORK)/sram/.done
HSU_FLOORPLAN_HOOKS := $(addprefix $(HSU_FLOW_DIR)/,config.mk plan.tcl scan.tcl floorplan_pre.tcl \
                         pins.tcl floorplan_post.tcl macros.tcl tapcell.tcl pdn.tcl)
HSU_PLACE_HOOKS := $(addprefix $(HSU_FLOW_DIR)/,capture.tcl capture_release.tcl spares.tcl)
HSU_CTS_HOOKS   := $(addprefix $(HSU_FLOW_DIR)/,clock_trunk.tcl clock_post.tcl)
HSU_ROUTE_HOOKS := $(addprefix $(HSU_FLOW_DIR)/,route_pre.tcl route_antenna.tcl)

.PHONY: sram-views synth scan floorplan place floorplan-narrow place-narrow \
        report-place report-place-narrow check-floorplan check-floorplan-selftest flow-clean \
        cts route final pictures cts-narrow route-narrow final-narrow

sram-views: $(HSU_SRAM_VIEWS)
$(HSU_SRAM_VIEWS): $(HSU_FLOW_DIR)/sram_views.py
	python3 $(HSU_FLOW_DIR)/sram_views.py $(HSU_WORK)/sram
	touch $@

# ---- synthesis (redone whenever the RTL, the SDC or the settings change)
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(HSU_SRAM_VIEWS) $(HSU_RTL) $(HSU_SDC) $(HSU_FLOW_DIR)/config.mk \
                  $(HSU_FLOW_DIR)/synth_memory.tcl
	$(HSU_ORFS) FLOW_VARIANT=scan do-yosys-canonicalize do-yosys do-1_synth
	python3 $(HSU_FLOW_DIR)/synth_report.py $(HSU_WORK)/reports/sky130hd/garrya_hsu/scan/synth_stat.txt

# ---- scan stage: swap, base floorplan, global placement, stitch, write
scan: $(HSU_SCAN_V)
$(HSU_SCAN_V): $(SYNTH_NETLIST) $(HSU_FLOORPLAN_HOOKS) $(HSU_PLACE_HOOKS) $(HSU_FLOW_DIR)/scan_stitch.tcl
	rm -f $@
	$(HSU_ORFS) FLOW_VARIANT=scan do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@test -s $@ || { echo "scan: $@ was not written"; exit 1; }

# ---- the revisions, both from the scan-inserted netlist. It stands in for
# their synthesis: ORFS's own synthesis step, given a netlist, would redo
# every later stage on each call. HSU_KEEP_SCAN=1 keeps the netlist that is
# there, whatever the RTL did since, so that a revision built later still
# comes from the same file as the other.
HSU_SCAN_DEP := $(if $(filter 1,$(HSU_KEEP_SCAN)),,$(HSU_SCAN_V))
floorplan: $(HSU_RESULTS)/base/2_floorplan.odb
floorplan-narrow: $(HSU_RESULTS)/narrow/2_floorplan.odb
$(HSU_RESULTS)/%/2_floorplan.odb: $(HSU_FLOORPLAN_HOOKS) $(HSU_SDC) $(HSU_SCAN_DEP)
	mkdir -p $(HSU_RESULTS)/$*
	cp $(HSU_SCAN_V) $(HSU_RESULTS)/$*/1_2_yosys.v
	cp $(HSU_SDC) $(HSU_RESULTS)/$*/1_2_yosys.sdc
	$(HSU_ORFS) FLOW_VARIANT=$* do-1_synth do-floorplan

place: $(PLACED_ODB) $(HSU_WORK)/base_place.png
place-narrow: $(PLACED_NARROW_ODB) $(HSU_WORK)/narrow_place.png
$(HSU_RESULTS)/%/3_place.odb: $(HSU_RESULTS)/%/2_floorplan.odb $(HSU_PLACE_HOOKS) $(HSU_FLOW_DIR)/channels.tcl
	$(HSU_ORFS) FLOW_VARIANT=$* do-place vars

# ---- clock tree, routing, repair on the routed layout, fill and GDS
cts: $(HSU_RESULTS)/base/4_cts.odb
cts-narrow: $(HSU_RESULTS)/narrow/4_cts.odb
$(HSU_RESULTS)/%/4_cts.odb: $(HSU_RESULTS)/%/3_place.odb $(HSU_CTS_HOOKS) $(HSU_SDC)
	$(HSU_ORFS) NUM_CORES=$(HSU_ROUTE_CORES) FLOW_VARIANT=$* do-cts

route: $(HSU_RESULTS)/base/5_4_eco.odb
route-narrow: $(HSU_RESULTS)/narrow/5_4_eco.odb
# Keep the routed layout: as an intermediate of the pattern rules, make
# deleted it at the end of signoff 6's build, and a later make in the same
# build folder then routed both revisions again to remake it.
.PRECIOUS: $(HSU_RESULTS)/%/5_3_fillcell.odb
$(HSU_RESULTS)/%/5_3_fillcell.odb: $(HSU_RESULTS)/%/4_cts.odb $(HSU_ROUTE_HOOKS)
	$(HSU_ORFS) NUM_CORES=$(HSU_ROUTE_CORES) FLOW_VARIANT=$* do-route

# Slew and clock balance repair on the routed layout. The estimate from global routes reads
# the nets that are routed round the middle macro row 1.3 to 1.6 times below
# the extraction, and the repairs at global route leave some of them over
# the limit. eco.sh extracts the slow corner as sign-off does, lists the
# nets with a pin over ECO_SLEW_TARGET, and splits each with a buffer
# halfway along its route (eco_find.tcl, eco_split.py, eco_apply.tcl). On
# the same extraction it measures the port registers' clock arrivals and
# hangs those far from the mean on other nets of their tree
# (eco_clock_find.tcl). The result goes over ORFS's copy of the routed layout (5_route.odb), which
# the finishing steps read. HSU_ECO=0 leaves the routed layout as it is.
HSU_ECO ?= 1
export ECO_SLEW_TARGET ?= 0.70
# Hold target at the fast corner on the repair stage's own extraction, and
# the setup slack at the slow corner that a delay cell (about 0.8 ns there)
# must leave room for.
export ECO_HOLD_TARGET ?= 0.05
export ECO_HOLD_SETUP_ROOM ?= 1.5
HSU_ECO_FILES := $(addprefix $(HSU_FLOW_DIR)/,eco.sh eco_find.tcl eco_split.py eco_clock_find.tcl eco_apply.tcl)
$(HSU_RESULTS)/%/5_4_eco.odb: $(HSU_RESULTS)/%/5_3_fillcell.odb $(HSU_ECO_FILES)
	rm -f $@
ifeq ($(HSU_ECO),1)
	HSU_ORFS_CMD='$(HSU_ORFS) NUM_CORES=$(HSU_ROUTE_CORES) FLOW_VARIANT=$*' \
	  HSU_SRAM_LIB_DIR=$(HSU_WORK)/sram/lib HSU_RCX_RULES=$(HSU_FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules \
	  $(HSU_FLOW_DIR)/eco.sh $(HSU_RESULTS)/$* $(HSU_WORK)/eco/$*
	cp $@ $(HSU_RESULTS)/$*/5_route.odb
else
	cp $< $@
endif
	@test -s $@ || { echo "eco: $@ was not written"; exit 1; }

final: $(FINAL_GDS)
final-narrow: $(FINAL_NARROW_GDS)
$(HSU_RESULTS)/%/6_final.gds: $(HSU_RESULTS)/%/5_4_eco.odb
	$(HSU_ORFS) NUM_CORES=$(HSU_ROUTE_CORES) FLOW_VARIANT=$* do-finish
	$(HSU_ORFS) FLOW_VARIANT=$* do-gds
	@test -s $(HSU_RESULTS)/$*/6_final.odb || { echo "final: 6_final.odb was not written"; exit 1; }

# Congestion map and routed layout of both revisions, from the pictures that the
# final report stage draws, scaled down for runs/pictures
HSU_REPORTS := $(HSU_WORK)/reports/sky130hd/garrya_hsu
pictures: $(FINAL_GDS) $(FINAL_NARROW_GDS)
	for rev in base narrow; do \
	  convert $(HSU_REPORTS)/$$rev/final_routing.webp.png -resize 900x -colors 64 \
	    PNG8:$(HSU_ROOT_DIR)/runs/pictures/$${rev}_route_small.png && \
	  convert $(HSU_REPORTS)/$$rev/final_congestion.webp.png -resize 900x -colors 64 \
	    PNG8:$(HSU_ROOT_DIR)/runs/pictures/$${rev}_congestion_small.png || exit 1; \
	done

# Placed timing at the slow corner, top paths and utilization
# (reports/sky130hd/garrya_hsu/<revision>/hsu_place.rpt), and the picture.
$(HSU_WORK)/%_place.png: $(HSU_RESULTS)/%/3_place.odb $(HSU_FLOW_DIR)/report_place.tcl \
                         $(HSU_FLOW_DIR)/picture.tcl
	$(MAKE) -f $(HSU_FLOW_DIR)/flow.mk report-place-$*

report-place: report-place-base
report-place-base report-place-narrow: report-place-%:
	QT_QPA_PLATFORM=offscreen $(HSU_ORFS) FLOW_VARIANT=$* run \
	  RUN_SCRIPT=$(HSU_FLOW_DIR)/report_place.tcl RUN_LOG_NAME_STEM=hsu_place_report

# ---- checks (CI): both revisions, then the check must fail on bad inputs
check-floorplan: $(PLACED_ODB) $(PLACED_NARROW_ODB)
	$(HSU_CHECK) base $(PLACED_ODB) $(HSU_OBJECTS)/base/vars.tcl
	$(HSU_CHECK) narrow $(PLACED_NARROW_ODB) $(HSU_OBJECTS)/narrow/vars.tcl --same-as $(PLACED_ODB)
	$(MAKE) -f $(HSU_FLOW_DIR)/flow.mk check-floorplan-selftest

check-floorplan-selftest: $(PLACED_ODB)
	python3 $(HSU_FLOW_DIR)/tests/selftest.py $(PLACED_ODB) $(HSU_OBJECTS)/base/vars.tcl \
	  $(HSU_WORK)/selftest

flow-clean:
	rm -rf $(HSU_WORK)
