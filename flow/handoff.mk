# Hand-off views of each revision

HANDOFF_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
HANDOFF_ROOT_DIR := $(abspath $(HANDOFF_FLOW_DIR)/..)
HANDOFF_RESULTS  ?= $(HANDOFF_ROOT_DIR)/build/flow/results/sky130hd/garrya_hsu
HANDOFF_SRAM_LIB ?= $(HANDOFF_ROOT_DIR)/build/flow/sram/lib
HANDOFF_DIR      ?= $(HANDOFF_ROOT_DIR)/build/handoff
HANDOFF_WORK     ?= $(HANDOFF_DIR)/work
HANDOFF_THREADS  ?= 1
HANDOFF_PDK       = $(or $(PDK_ROOT),$(error PDK_ROOT is not set))/sky130A
HANDOFF_REVISIONS ?= base narrow
HANDOFF_BASE   = $(word 1,$(HANDOFF_REVISIONS))
HANDOFF_NARROW = $(word 2,$(HANDOFF_REVISIONS))

HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_PYTHON   = openroad -python -no_init -no_splash -exit
HANDOFF_STA      = sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# Extraction rules and SRAM Liberty of each corner
HANDOFF_CORNERS       := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODEL_CORNERS := ss_100C_1v60 ff_n40C_1v95
HANDOFF_RULES_ss_100C_1v60 := max
HANDOFF_RULES_tt_025C_1v80 := nom
HANDOFF_RULES_ff_n40C_1v95 := min
HANDOFF_SRAM_ss_100C_1v60 := slow
HANDOFF_SRAM_ff_n40C_1v95 := fast
handoff_rules = $(HANDOFF_PDK)/libs.tech/openlane/rules.openrcx.sky130A.$(HANDOFF_RULES_$(1)).calibre
handoff_liberty = $(HANDOFF_PDK)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib \
  $(or $(wildcard $(HANDOFF_SRAM_LIB)/*_TT_1p8V_25C_$(HANDOFF_SRAM_$(1)).lib), \
       $(error no SRAM Liberty in $(HANDOFF_SRAM_LIB): run make sram-views))

HANDOFF_VIEWS := garrya_hsu.gds garrya_hsu.lef garrya_hsu.v func.sdc shift.sdc garrya_hsu_pins.csv \
  $(HANDOFF_CORNERS:%=garrya_hsu_%.spef) $(HANDOFF_MODEL_CORNERS:%=garrya_hsu_%.lib)

.PHONY: handoff $(HANDOFF_REVISIONS:%=handoff-%) compare-pins compare-pins-selftest

# Keep every view and figure once made
# Make would otherwise delete those that it made on the way to another
# target.
.SECONDARY: $(foreach revision,$(HANDOFF_REVISIONS),$(addprefix $(HANDOFF_DIR)/$(revision)/,$(HANDOFF_VIEWS)) \
  $(foreach corner,$(HANDOFF_MODEL_CORNERS),$(addprefix $(HANDOFF_WORK)/$(revision)/,flat_$(corner).tsv wrapped_$(corner).tsv)))

# Run one step, with its log and time in the work folder
# On failure the log's end is shown and the step's target removed, so that
# the next run repeats it.
define handoff_step
	@echo "handoff: $(1)"
	@mkdir -p $(dir $(2)) $(@D)
	@start=$$(date +%s%N); $(3) > $(2).log 2>&1 \
	  || { tail -n 20 $(2).log; rm -f $@; echo "handoff: $(1) failed, see $(2).log"; exit 1; }; \
	  echo $$(( ($$(date +%s%N) - start) / 1000000 )) > $(2).ms
endef

# ---- both revisions, then their pins against each other
handoff: $(HANDOFF_REVISIONS:%=handoff-%) $(HANDOFF_WORK)/pins_final.ok $(HANDOFF_WORK)/pins_lef.ok
	@echo "handoff: views of $(HANDOFF_REVISIONS) in $(HANDOFF_DIR)"

$(HANDOFF_REVISIONS:%=handoff-%): handoff-%: $(addprefix $(HANDOFF_DIR)/%/,$(HANDOFF_VIEWS)) \
                                   $(HANDOFF_WORK)/%/lef_pins.ok $(HANDOFF_WORK)/%/timing_check.ok \
                                   $(HANDOFF_WORK)/%/func_sdc.ok
	@echo "handoff: $* views in $(HANDOFF_DIR)/$*"
	@for view in $(HANDOFF_VIEWS); do \
	  printf '  %-30s %12s bytes\n' $$view $$(stat -c %s $(HANDOFF_DIR)/$*/$$view); done
	@for time in $(HANDOFF_WORK)/$*/*.ms; do ms=$$(cat $$time); \
	  printf '  %-30s %6d.%d s\n' $$(basename $$time .ms) $$((ms / 1000)) $$((ms % 1000 / 100)); done

# ---- copies of the layout, the netlist and the constraints
$(HANDOFF_DIR)/%/garrya_hsu.gds: $(HANDOFF_RESULTS)/%/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/%/garrya_hsu.v: $(HANDOFF_RESULTS)/%/6_final.gds
	@mkdir -p $(@D)
	cp $(HANDOFF_RESULTS)/$*/6_final.v $@

$(HANDOFF_DIR)/%/func.sdc: $(HANDOFF_ROOT_DIR)/constraints/func.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/%/shift.sdc: $(HANDOFF_ROOT_DIR)/constraints/shift.sdc
	@mkdir -p $(@D)
	cp $< $@

# func.sdc read alone, as an integrator reads it: no path may start at
# scan_en or test_mode
$(HANDOFF_WORK)/%/func_sdc.ok: $(HANDOFF_DIR)/%/func.sdc $(HANDOFF_RESULTS)/%/6_final.gds \
                               $(HANDOFF_FLOW_DIR)/func_sdc_alone.tcl
	$(call handoff_step,$* func.sdc read alone,$(HANDOFF_WORK)/$*/func_sdc, \
	  env -u SIGNOFF_MODE ODB=$(HANDOFF_RESULTS)/$*/6_final.odb SDC=$< SRAM_LIB_DIR=$(HANDOFF_SRAM_LIB) \
	  $(HANDOFF_OPENROAD) $(HANDOFF_FLOW_DIR)/func_sdc_alone.tcl)
	@touch $@

# ---- abstract and pin order
$(HANDOFF_DIR)/%/garrya_hsu.lef: $(HANDOFF_RESULTS)/%/6_final.gds $(HANDOFF_FLOW_DIR)/handoff_lef.tcl
	$(call handoff_step,$* abstract,$(HANDOFF_WORK)/$*/lef, \
	  env HANDOFF_ODB=$(HANDOFF_RESULTS)/$*/6_final.odb HANDOFF_LEF=$@ \
	  $(HANDOFF_OPENROAD) $(HANDOFF_FLOW_DIR)/handoff_lef.tcl)

$(HANDOFF_DIR)/%/garrya_hsu_pins.csv: $(HANDOFF_RESULTS)/%/6_final.gds $(HANDOFF_FLOW_DIR)/handoff_pins.py \
                                      $(HANDOFF_FLOW_DIR)/compare_pins.py
	$(call handoff_step,$* pin order,$(HANDOFF_WORK)/$*/pins, \
	  $(HANDOFF_PYTHON) $(HANDOFF_FLOW_DIR)/handoff_pins.py $@ $(HANDOFF_RESULTS)/$*/6_final.odb)

# the abstract's pins against its own database
$(HANDOFF_WORK)/%/lef_pins.ok: $(HANDOFF_DIR)/%/garrya_hsu.lef $(HANDOFF_FLOW_DIR)/compare_pins.py
	$(call handoff_step,$* abstract pins against the database,$(HANDOFF_WORK)/$*/lef_pins, \
	  $(HANDOFF_PYTHON) $(HANDOFF_FLOW_DIR)/compare_pins.py --names database abstract \
	  $(HANDOFF_RESULTS)/$*/6_final.odb $<)
	@touch $@

# ---- parasitics at every corner
# The kit's rules for each corner (the platform's own rules file holds one
# corner only), with the same cut resistances as sign-off.
define handoff_spef_rule
$$(HANDOFF_DIR)/%/garrya_hsu_$(1).spef: $$(HANDOFF_RESULTS)/%/6_final.gds $$(HANDOFF_FLOW_DIR)/handoff_spef.tcl
	$$(call handoff_step,$$* parasitics $(1),$$(HANDOFF_WORK)/$$*/spef_$(1), \
	  env HANDOFF_ODB=$$(HANDOFF_RESULTS)/$$*/6_final.odb HANDOFF_RCX_RULES=$$(call handoff_rules,$(1)) \
	  HANDOFF_SPEF=$$@ $$(HANDOFF_OPENROAD) $$(HANDOFF_FLOW_DIR)/handoff_spef.tcl)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef_rule,$(corner))))

# ---- timing models, each corner in a session of its own, and their check
# The views' SDC is func.sdc without its driving cells. write_timing_model
# counts a port's driving cell into every arc from that port: on a clock into
# the insertion delay, on a data input into its setup and hold (about 50 ps
# at ss, 275 ps on cap_ready). The top counts its own drivers again, and hold
# would look better there than it is.
$(HANDOFF_WORK)/func_views.sdc: $(HANDOFF_ROOT_DIR)/constraints/func.sdc
	@mkdir -p $(@D)
	sed -e 's/^set_driving_cell /# set_driving_cell /' $< > $@
	@! grep -q '^ *set_driving_cell' $@

define handoff_model_rule
$$(HANDOFF_DIR)/%/garrya_hsu_$(1).lib: $$(HANDOFF_DIR)/%/garrya_hsu_$(1).spef $$(HANDOFF_WORK)/func_views.sdc \
                                       $$(HANDOFF_FLOW_DIR)/handoff_timing.tcl
	$$(call handoff_step,$$* timing model $(1),$$(HANDOFF_WORK)/$$*/model_$(1), \
	  env HANDOFF_STEP=model HANDOFF_CORNER=$(1) HANDOFF_LIBERTY="$$(call handoff_liberty,$(1))" \
	  HANDOFF_ODB=$$(HANDOFF_RESULTS)/$$*/6_final.odb HANDOFF_SPEF=$$< \
	  HANDOFF_SDC=$$(HANDOFF_WORK)/func_views.sdc HANDOFF_MODEL=$$@ \
	  $$(HANDOFF_OPENROAD) $$(HANDOFF_FLOW_DIR)/handoff_timing.tcl)

$$(HANDOFF_WORK)/%/flat_$(1).tsv: $$(HANDOFF_DIR)/%/garrya_hsu_$(1).spef $$(HANDOFF_WORK)/func_views.sdc \
                                  $$(HANDOFF_FLOW_DIR)/handoff_timing.tcl
	$$(call handoff_step,$$* flat figures $(1),$$(HANDOFF_WORK)/$$*/flat_$(1), \
	  env HANDOFF_STEP=flat HANDOFF_CORNER=$(1) HANDOFF_LIBERTY="$$(call handoff_liberty,$(1))" \
	  HANDOFF_ODB=$$(HANDOFF_RESULTS)/$$*/6_final.odb HANDOFF_SPEF=$$< \
	  HANDOFF_SDC=$$(HANDOFF_WORK)/func_views.sdc HANDOFF_FIGURES=$$@ \
	  $$(HANDOFF_OPENROAD) $$(HANDOFF_FLOW_DIR)/handoff_timing.tcl)

$$(HANDOFF_WORK)/%/wrapped_$(1).tsv: $$(HANDOFF_DIR)/%/garrya_hsu_$(1).lib $$(HANDOFF_WORK)/func_views.sdc \
                                   $$(HANDOFF_FLOW_DIR)/handoff_timing.tcl $$(HANDOFF_FLOW_DIR)/handoff_check.py
	$$(call handoff_step,$$* model wrapper $(1),$$(HANDOFF_WORK)/$$*/wrapper_$(1), \
	  python3 $$(HANDOFF_FLOW_DIR)/handoff_check.py wrapper $$< $$(HANDOFF_WORK)/$$*/wrapper_$(1).v)
	$$(call handoff_step,$$* model figures $(1),$$(HANDOFF_WORK)/$$*/wrapped_$(1), \
	  env HANDOFF_STEP=wrapped HANDOFF_CORNER=$(1) HANDOFF_MODEL=$$< \
	  HANDOFF_WRAPPER=$$(HANDOFF_WORK)/$$*/wrapper_$(1).v HANDOFF_SDC=$$(HANDOFF_WORK)/func_views.sdc \
	  HANDOFF_FIGURES=$$@ $$(HANDOFF_STA) $$(HANDOFF_FLOW_DIR)/handoff_timing.tcl)
endef
$(foreach corner,$(HANDOFF_MODEL_CORNERS),$(eval $(call handoff_model_rule,$(corner))))

$(HANDOFF_WORK)/%/timing_check.ok: $(HANDOFF_FLOW_DIR)/handoff_check.py \
    $(foreach corner,$(HANDOFF_MODEL_CORNERS),$(HANDOFF_WORK)/%/flat_$(corner).tsv \
      $(HANDOFF_WORK)/%/wrapped_$(corner).tsv $(HANDOFF_DIR)/%/garrya_hsu_$(corner).lib)
	$(call handoff_step,$* models against flat timing,$(HANDOFF_WORK)/$*/timing_check, \
	  python3 $(HANDOFF_FLOW_DIR)/handoff_check.py compare $(HANDOFF_WORK)/$*/timing_check.txt \
	  $(foreach corner,$(HANDOFF_MODEL_CORNERS),--corner $(corner) $(HANDOFF_WORK)/$*/flat_$(corner).tsv \
	    $(HANDOFF_WORK)/$*/wrapped_$(corner).tsv $(HANDOFF_DIR)/$*/garrya_hsu_$(corner).lib))
	@cat $(HANDOFF_WORK)/$*/timing_check.txt
	@touch $@

# ---- the revisions' pins against each other, databases and abstracts
$(HANDOFF_WORK)/pins_final.ok: $(HANDOFF_RESULTS)/$(HANDOFF_BASE)/6_final.gds $(HANDOFF_RESULTS)/$(HANDOFF_NARROW)/6_final.gds \
                               $(HANDOFF_FLOW_DIR)/compare_pins.py
	$(call handoff_step,pins of the final databases,$(HANDOFF_WORK)/pins_final, \
	  $(HANDOFF_PYTHON) $(HANDOFF_FLOW_DIR)/compare_pins.py \
	  $(HANDOFF_RESULTS)/$(HANDOFF_BASE)/6_final.odb $(HANDOFF_RESULTS)/$(HANDOFF_NARROW)/6_final.odb)
	@touch $@

$(HANDOFF_WORK)/pins_lef.ok: $(HANDOFF_DIR)/$(HANDOFF_BASE)/garrya_hsu.lef $(HANDOFF_DIR)/$(HANDOFF_NARROW)/garrya_hsu.lef \
                             $(HANDOFF_FLOW_DIR)/compare_pins.py
	$(call handoff_step,pins of the abstracts,$(HANDOFF_WORK)/pins_lef, \
	  $(HANDOFF_PYTHON) $(HANDOFF_FLOW_DIR)/compare_pins.py $(wordlist 1,2,$^))
	@touch $@

# ---- pin comparison, and its self-test on bad copies
# The databases are no prerequisites, so that a check never starts the
# flow. compare-pins takes the routed revisions unless told otherwise, and
# the self-test the placed ones, which CI has.
COMPARE_BASE     ?= $(HANDOFF_RESULTS)/base/6_final.odb
COMPARE_NARROW   ?= $(HANDOFF_RESULTS)/narrow/6_final.odb
SELFTEST_BASE    ?= $(HANDOFF_RESULTS)/base/3_place.odb
SELFTEST_NARROW  ?= $(HANDOFF_RESULTS)/narrow/3_place.odb

compare-pins:
	$(HANDOFF_PYTHON) $(HANDOFF_FLOW_DIR)/compare_pins.py $(COMPARE_BASE) $(COMPARE_NARROW)

compare-pins-selftest:
	$(HANDOFF_PYTHON) $(HANDOFF_FLOW_DIR)/tests/pin_compare_bad.py $(SELFTEST_BASE) $(SELFTEST_NARROW) \
	  $(HANDOFF_WORK)/pin_selftest
