# Cap stream last-beat flag: patched copy, its synthesis and the metal-only change

ECO_DIR     := $(HSU_ROOT_DIR)/eco/cap_last
ECO_WORK    := $(HSU_ROOT_DIR)/build/eco/cap_last
ECO_COPY    := $(ECO_WORK)/src
ECO_PATCH   := $(ECO_DIR)/cap_last.patch
ECO_SYNTH   := $(ECO_WORK)/flow/results/sky130hd/garrya_hsu/cap_last/1_2_yosys.v
ECO_LIST    := $(ECO_WORK)/list.txt
ECO_FINAL_ODB        := $(HSU_RESULTS)/base_cap_last/6_final.odb
ECO_FINAL_GDS        := $(HSU_RESULTS)/base_cap_last/6_final.gds
ECO_FINAL_NARROW_ODB := $(HSU_RESULTS)/narrow_cap_last/6_final.odb
ECO_FINAL_NARROW_GDS := $(HSU_RESULTS)/narrow_cap_last/6_final.gds
ECO_SCRIPTS := $(addprefix $(ECO_DIR)/,eco.sh apply.py route.py splice.py)
ECO_SOURCES := $(HSU_ROOT_DIR)/design.json $(wildcard $(addprefix $(HSU_ROOT_DIR)/,rtl/* tb/*.sv tb/models/* \
                 model/*.py tests/cases/* doc/*.rst))
ECO_CONFIG        := signoff/garrya_hsu_cap_last.toml
# Threads of each revision's change, fixed so that runs repeat exactly. It
# runs beside the base layers' two sign-off runs.
ECO_CORES := 4
ECO_NARROW_CONFIG := signoff/garrya_hsu_narrow_cap_last.toml

.PHONY: eco-copy eco-synth eco-bench eco-choose eco eco-base eco-narrow eco-compare

# ---- the patched copy: RTL, bench, model, cases and documents
eco-copy: $(ECO_COPY)/design.json
$(ECO_COPY)/design.json: $(ECO_PATCH) $(ECO_SOURCES) $(ECO_DIR)/design_json.py
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)
	cd $(HSU_ROOT_DIR) && cp -r rtl tb model tests doc $(ECO_COPY)/
	patch -d $(ECO_COPY) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	python3 $(ECO_DIR)/design_json.py $(HSU_ROOT_DIR)/design.json $@ build/eco/cap_last/src

# ---- its synthesis, apart from the base's
eco-synth: $(ECO_SYNTH)
$(ECO_SYNTH): $(ECO_COPY)/design.json $(HSU_SRAM_VIEWS) $(HSU_SDC) $(HSU_FLOW_DIR)/config.mk \
              $(HSU_FLOW_DIR)/synth_memory.tcl $(ECO_DIR)/config.mk
	$(MAKE) -j1 --no-print-directory -C $(HSU_FLOW_HOME) DESIGN_CONFIG=$(ECO_DIR)/config.mk \
	  WORK_HOME=$(ECO_WORK)/flow FLOW_VARIANT=cap_last NUM_CORES=6 HSU_SDC="$(abspath $(HSU_SDC))" \
	  do-yosys-canonicalize do-yosys do-1_synth
	python3 $(HSU_FLOW_DIR)/synth_report.py $(ECO_WORK)/flow/reports/sky130hd/garrya_hsu/cap_last/synth_stat.txt

# ---- the patched copy's testbench (CI)
eco-bench: $(ECO_COPY)/design.json
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff_eco_bench

# ---- cells and connections, chosen once on both routed base layers
eco-choose: $(ECO_LIST)
$(ECO_LIST): $(FINAL_ODB) $(FINAL_NARROW_ODB) $(ECO_DIR)/choose.py
	mkdir -p $(ECO_WORK)
	openroad -python -no_init -no_splash -exit $(ECO_DIR)/choose.py $(FINAL_ODB) $(FINAL_NARROW_ODB) $@.new \
	  | grep -v '^\[INFO' | tee $(ECO_WORK)/choose.log
	mv $@.new $@

# ---- the same list on each revision, then the finishing steps
eco: eco-base eco-narrow eco-compare
eco-base: $(ECO_FINAL_GDS)
eco-narrow: $(ECO_FINAL_NARROW_GDS)
.PRECIOUS: $(HSU_RESULTS)/%_cap_last/6_1_fill.odb
$(HSU_RESULTS)/base_cap_last/6_1_fill.odb $(HSU_RESULTS)/narrow_cap_last/6_1_fill.odb: \
  $(HSU_RESULTS)/%_cap_last/6_1_fill.odb: $(HSU_RESULTS)/%/6_final.odb $(ECO_LIST) $(ECO_SCRIPTS)
	$(ECO_DIR)/eco.sh $* $(HSU_RESULTS) $(ECO_LIST) $(HSU_WORK)/sram/lef $(ECO_WORK)/$* $(ECO_CORES)

$(ECO_FINAL_GDS) $(ECO_FINAL_NARROW_GDS): $(HSU_RESULTS)/%_cap_last/6_final.gds: $(HSU_RESULTS)/%_cap_last/6_1_fill.odb
	mkdir -p $(addsuffix /sky130hd/garrya_hsu/$*_cap_last,$(addprefix $(HSU_WORK)/,logs reports objects))
	$(HSU_ORFS) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=$*_cap_last do-6_report
	$(HSU_ORFS) FLOW_VARIANT=$*_cap_last do-gds
	@test -s $(HSU_RESULTS)/$*_cap_last/6_final.odb || { echo "eco: $*_cap_last/6_final.odb was not written"; exit 1; }

# Both revisions applied the same list: one netlist
eco-compare: $(ECO_FINAL_GDS) $(ECO_FINAL_NARROW_GDS)
	cmp $(ECO_WORK)/base/applied.txt $(ECO_WORK)/narrow/applied.txt
	@echo "eco: both revisions made the same $$(grep -c . $(ECO_WORK)/base/applied.txt) connections"
