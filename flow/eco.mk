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

# SPARE PLAN TRIALS
# Each class of the spare plan built on the routed layout's spare cells and routed: ECO 1's
# reserved-code compare (flow/eco_trial1.tcl) and release 2.1's range compare
# (flow/eco_trial2.tcl). Both terms are in the RTL already, so the fill enable keeps its
# function. The trials are timed at the faster grade's functional constraints, because the
# layout's own constraints hold the reserve back as a delay bound that a trial must spend.
ECO_TRIAL_SDC = $(GRADE_SDC)
ECO_TRIAL_REPORT := $(BUILD)/eco_trials.rpt
CLEAN_PATHS += $(BUILD)/eco_trial1 $(BUILD)/eco_trial2 $(ECO_TRIAL_REPORT)
SIGNOFF_REPORTS += eco-trials

# One line a trial from the setup reports at SS through its moved load: the latest arrival
# after the clock edge, the slack before and after, and the cost that check-eco-reserve
# counts for the class.
# $(call eco_trial_line,NAME,CLASS)
define eco_trial_line
	awk -v trial=$(1) -v class=$(2) -v classes="$(RESERVE_CLASSES)" ' \
	  FNR == 1 { side++ } \
	  side == 1 && $$1 == "SS" && $$3 == "through" { before[$$4] = $$6 } \
	  side == 2 && $$1 == "SS" && $$3 == "through" { after[$$4] = $$6 } \
	  side == 2 && $$1 == "measured:" && pin == "" { pin = $$2; delay = $$4 } \
	  END { \
	    count = split(classes, words, " "); \
	    for (i = 1; i + 2 <= count; i += 3) if (words[i] == class && cost == "") cost = words[i + 2]; \
	    if (side != 2 || pin == "" || !(pin in before) || !(pin in after) || cost == "") { \
	      print trial ": no arrival, slack or class cost in the path reports" > "/dev/stderr"; exit 1 } \
	    printf "%-11s %-22s %12.1f %12.1f %12.1f %12.1f %6s %s\n", trial, pin, delay, after[pin], \
	      before[pin], before[pin] - after[pin], class, cost }' \
	  $(BUILD)/$(1)/paths/start_SS.rpt $(BUILD)/$(1)/paths/eco_SS.rpt >> $(ECO_TRIAL_REPORT)
endef

eco-trials: route
	$(MAKE) --no-print-directory eco-trial-runs FLOW_SDC=$(ECO_TRIAL_SDC)

eco-trial-runs:
	$(call eco_layout,eco_trial1,flow/eco_trial1.tcl,$(FLOW_DIR),$(BUILD)/eco_trial1)
	$(call eco_layout,eco_trial2,flow/eco_trial2.tcl,$(FLOW_DIR),$(BUILD)/eco_trial2)
	$(call eco_paths,$(FLOW_DIR),$(BUILD)/eco_trial1,$(BUILD)/eco_trial1/paths)
	$(call eco_paths,$(FLOW_DIR),$(BUILD)/eco_trial2,$(BUILD)/eco_trial2/paths)
	@echo "setup at SS on the flow's extraction, $(FLOW_SDC), in ps" > $(ECO_TRIAL_REPORT)
	@printf "%-11s %-22s %12s %12s %12s %12s %6s %s\n" trial "moved load" "edge to pin" "slack left" \
	  "slack before" "slack taken" class cost >> $(ECO_TRIAL_REPORT)
	@$(call eco_trial_line,eco_trial1,eco1)
	@$(call eco_trial_line,eco_trial2,eco2)
	cat $(ECO_TRIAL_REPORT)

.PHONY: eco-trials eco-trial-runs
