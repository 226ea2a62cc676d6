# METAL ECO STAGE
# A change on a release's routed database, made on its spare cells: flow/eco.tcl holds the
# steps that every such ECO repeats, and each ECO's own file the change itself.
ECO_RUN = $(PNR) $(ECO_PNR_FLAGS) -no_splash -exit -threads $(CPUS)

# $(call eco_layout,NAME,CHANGE_FILE,START_FOLDER,RESULTS_FOLDER)
define eco_layout
	@mkdir -p $(4)
	FLOW_RESULTS=$(4) FLOW_SDC=$(FLOW_SDC) FLOW_HOOKS=$(ECO_HOOKS) ECO_NAME=$(1) ECO_CHANGE=$(2) \
	  ECO_START=$(3)/final.odb ECO_RESULTS=$(4) \
	  $(STAGE) run --stamp $(4)/$(1).inputs \
	  --inputs flow/eco.tcl $(2) flow/common.tcl flow/settings.tcl $(ECO_HOOKS) $(3)/final.odb $(FLOW_SDC) \
	  --outputs $(4)/final.odb $(4)/final.def $(4)/final.v $(4)/budget.tsv $(4)/paths.txt \
	  --value "$(PNR_VERSION)" "flags: $(ECO_PNR_FLAGS)" --log $(4)/$(1).log -- \
	  $(ECO_RUN) flow/eco.tcl
	cat $(4)/$(1).rpt
endef

# $(call eco_gds,FOLDER)
define eco_gds
	$(STAGE) run --stamp $(1)/final_gds.inputs \
	  --inputs scripts/gds_merge.py $(1)/final.def $(GDS_LIBRARIES) \
	  --outputs $(1)/final.gds --log $(1)/gds.log -- \
	  python3 scripts/gds_merge.py --def $(1)/final.def --top rlu_slice \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --lef $(LAYOUT_LEFS) --gds $(GDS_LIBRARIES) \
	  --allow-empty 'fake*' --out $(1)/final.gds
endef

# Worst setup at SS and hold at FF through the ECO's pins, one corner a session: on the start
# layout through the moved loads, on the ECO's layout through the loads and every used cell.
# $(call eco_paths,START_FOLDER,ECO_FOLDER,REPORT_FOLDER)
define eco_paths
	@mkdir -p $(3)
	for corner in SS FF; do \
	  for side in start eco; do \
	    layout=$(1)/final.odb; kinds=load; test $$side = start || { layout=$(2)/final.odb; kinds=load,cell; }; \
	    $(FLOW_ENV) PATHS_LAYOUT=$$layout PATHS_CORNER=$$corner PATHS_KINDS=$$kinds PATHS_PINS=$(2)/paths.txt \
	      PATHS_REPORT=$(3)/$${side}_$$corner.rpt $(FLOW_RUN) scripts/eco_paths.tcl > $(3)/$${side}_$$corner.log 2>&1 \
	      || { tail -20 $(3)/$${side}_$$corner.log; exit 1; }; \
	  done; \
	done
	cat $(3)/start_SS.rpt $(3)/eco_SS.rpt $(3)/start_FF.rpt $(3)/eco_FF.rpt
endef

# Arrival at SS through the logic that the change chose, from the stage's description of its
# nets, before routing. eco_paths measures the same pins on the routed layout.
# $(call eco_budget,RESULTS_FOLDER,REPORT)
define eco_budget
	@mkdir -p $(dir $(2))
	python3 scripts/spare_budget.py $(1)/budget.tsv > $(2)
	tail -n 12 $(2)
endef

# The prediction must stop on an ECO description that it cannot read.
SPARE_BUDGET_DIR := $(BUILD)/checks/spare_budget
CLEAN_PATHS += $(SPARE_BUDGET_DIR)
TEST_CHECKS += spare-budget-eco-bad

spare-budget-eco-bad:
	@mkdir -p $(SPARE_BUDGET_DIR)
	@python3 scripts/spare_budget.py tests/cases/spare_budget_eco_bad.tsv > $(SPARE_BUDGET_DIR)/eco_bad.log 2>&1; \
	status=$$?; if [ $$status -ne 1 ]; then echo "spare-budget-eco-bad: exit $$status, expected 1" >&2; exit 1; fi
	$(call expect_failure,spare-budget-eco-bad,$(SPARE_BUDGET_DIR)/eco_bad.log,cell NAND3x9_ASAP7_75t_SL is not in)

# The comparison of routed DEFs must stop on a layout cut short before its nets.
TEST_CHECKS += eco-layers-bad

eco-layers-bad:
	@mkdir -p $(BUILD)/checks/eco_layers
	@sed '/^NETS /,$$d' tests/cases/floorplan_bad.def > $(BUILD)/checks/eco_layers/bad.def
	@if python3 scripts/eco_layers.py tests/cases/floorplan_bad.def $(BUILD)/checks/eco_layers/bad.def \
	  --report $(BUILD)/checks/eco_layers/bad.rpt > $(BUILD)/checks/eco_layers/bad.log 2>&1; then \
	  echo "eco-layers-bad: a layout without nets passed" >&2; exit 1; fi
	$(call expect_failure,eco-layers-bad,$(BUILD)/checks/eco_layers/bad.log,has no NETS section)

.PHONY: spare-budget-eco-bad eco-layers-bad
