# POWER BY THE MACRO RULE
# Power for integration: cells at TT with the activity of a netlist run, and each SRAM macro
# at 4 mW per access a cycle at its access rate over the same window, in place of its
# Liberty power. The inputs are the final layout, the hand-off views and the last whole
# sign-off run, which must exist, so these targets rebuild nothing.
POWER_DIR ?= $(FLOW_DIR)/power
POWER_REPORT ?= $(FLOW_DIR)/power_rule.rpt
POWER_LAYOUT ?= $(FLOW_DIR)/final
POWER_NETLIST ?= $(FLOW_DIR)/final.v
POWER_SPEF ?= $(HANDOFF_DIR)/rlu_slice.spef
POWER_SDC ?= $(HANDOFF_DIR)/rlu_slice.func.sdc
POWER_SIGNOFF ?= $(BUILD)/signoff/rlu_slice
VIRUS_ACTIVITY ?= $(HANDOFF_DIR)/rlu_slice.virus.saif
POWER_CONFIG ?= $(SIGNOFF_CONFIG)
POWER_ACCESS_MW ?= 4.0
POWER_CPUS ?= 4
POWER_MACRO_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
POWER_CELL_LEFS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
POWER_RUN = $(PNR) $(PNR_FLAGS) -no_splash -exit -threads $(POWER_CPUS)
POWER_ENV = $(FLOW_ENV) POWER_THREADS=$(POWER_CPUS) POWER_LAYOUT=$(POWER_LAYOUT).odb POWER_SPEF=$(POWER_SPEF) \
  POWER_SDC=$(POWER_SDC) POWER_SCOPE=rlu_slice
CLEAN_PATHS += $(POWER_DIR)
SIGNOFF_REPORTS += power-rule power-rule-bad

power-inputs:
	@for file in $(POWER_LAYOUT).odb $(POWER_LAYOUT).def $(POWER_NETLIST) $(POWER_SPEF) $(POWER_SDC) \
	  $(POWER_SIGNOFF)/power/instances.tsv $(POWER_SIGNOFF)/power/power.log $(POWER_MACRO_LEFS) $(POWER_CELL_LEFS); do \
	  test -s $$file || { echo "power: no $$file (route, handoff and a whole sign-off run come first)" >&2; exit 1; }; \
	done

power-rtl-list:
	$(STAGE) files design.json $(RTL_LIST)

# Access rates over the window of the keys-per-cycle figure of the mixed stream. MIXED_TEST=mixed_3_0
# takes release 3.0's stream in its place, under the same workload name.
MIXED_TEST ?= mixed

macro-access-mixed: power-rtl-list
	@mkdir -p $(ACCESS_DIR)
	$(SIM_FOURSTATE) --top rlu_macro_access -f $(RTL_LIST) $(MACRO_MODELS) tb/rlu_tb.sv scripts/macro_access.sv \
	  -I tb -I rtl +test=$(MIXED_TEST) +window=keys +period_ns=$(POWER_PERIOD_NS) > $(ACCESS_DIR)/mixed.log 2>&1 \
	  || { tail -20 $(ACCESS_DIR)/mixed.log; exit 1; }
	@grep -q "^BENCH PASS" $(ACCESS_DIR)/mixed.log || { echo "macro-access-mixed: the mixed run did not pass" >&2; exit 1; }
	grep "^access" $(ACCESS_DIR)/mixed.log

# NETLIST ACTIVITY
# The final netlist runs the test from the start of the window that the RTL run of the
# access counter found, and stops where the window closes. The run must see the same
# window, cycle for cycle, or the two would describe different traffic.
# $(call netlist_activity,NAME,WINDOW,ACCESS_LOG,SAIF[,TEST]), where TEST defaults to NAME
define netlist_activity
	@mkdir -p $(POWER_DIR)
	python3 scripts/sim_netlist.py $(POWER_NETLIST) $(POWER_DIR)/rlu_slice.sim.v --physical-cells $(PHYSICAL_CELLS)
	@window="$$(grep '^access window $(2) from_ns' $(3))"; \
	test -n "$$window" || { echo "power: no window '$(2)' in $(3)" >&2; exit 1; }; \
	from_ps=$$(echo "$$window" | awk '{ printf "%d", $$5 * 1000 + 0.5 }'); \
	$(SIM_ACTIVITY_RUN) --top rlu_macro_access $(call sim_parameter,PORTS=0) $(POWER_DIR)/rlu_slice.sim.v \
	  tb/rlu_tb.sv scripts/macro_access.sv -I tb +test=$(or $(5),$(1)) +window=$(2) +stop_at_close +period_ns=$(POWER_PERIOD_NS) \
	  $(call sim_activity,$(POWER_DIR)/$(1).nets.saif,rlu_macro_access.tb.dut,$$from_ps) \
	  > $(POWER_DIR)/$(1).sim.log 2>&1 || { tail -20 $(POWER_DIR)/$(1).sim.log; exit 1; }; \
	if grep -E "BENCH FAIL|^ERROR|^FATAL" $(POWER_DIR)/$(1).sim.log; then \
	  echo "power: the netlist run of $(1) failed, see $(POWER_DIR)/$(1).sim.log" >&2; exit 1; fi; \
	grep -qxF "$$window" $(POWER_DIR)/$(1).sim.log \
	  || { echo "power: the netlist run of $(1) did not see '$$window'" >&2; exit 1; }
	python3 scripts/saif_pins.py --saif $(POWER_DIR)/$(1).nets.saif --scope rlu_macro_access/tb/dut \
	  --netlist $(POWER_NETLIST) --out $(4)
endef

# $(call instance_power,NAME,SAIF)
define instance_power
	$(POWER_ENV) POWER_SAIF=$(2) POWER_TABLE=$(POWER_DIR)/$(1).instances.tsv \
	  $(POWER_RUN) scripts/power_instances.tcl > $(POWER_DIR)/$(1).power.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/$(1).power.log; exit 1; }
	grep "^annotated pins .* of .*%" $(POWER_DIR)/$(1).power.log
endef

# The virus activity of the final netlist for the chip's power analysis, every cell pin named
# under the instance rlu_slice.
virus-activity: power-inputs power-rtl-list macro-access
	$(call netlist_activity,virus,virus,$(ACCESS_DIR)/virus.log,$(VIRUS_ACTIVITY))
	$(call instance_power,virus,$(VIRUS_ACTIVITY))

mixed-activity: power-inputs macro-access-mixed
	$(call netlist_activity,mixed,keys,$(ACCESS_DIR)/mixed.log,$(POWER_DIR)/mixed.saif,$(MIXED_TEST))
	$(call instance_power,mixed,$(POWER_DIR)/mixed.saif)

# REPORT
# The virus figures take the cells of the sign-off run. The same window of this project's
# own netlist run is listed beside them as a check on that run's power table.
power-rule: virus-activity mixed-activity
	python3 scripts/power_rule.py --def $(POWER_LAYOUT).def --lef $(POWER_CELL_LEFS) $(POWER_MACRO_LEFS) \
	  --settings flow/settings.tcl --config $(POWER_CONFIG) --access-mw $(POWER_ACCESS_MW) --report $(POWER_REPORT) \
	  --workload virus $(POWER_SIGNOFF)/power/instances.tsv $(ACCESS_DIR)/virus.log $(POWER_SIGNOFF)/power/power.log \
	    "sign-off run $(POWER_SIGNOFF), power/instances.tsv (+test=virus on the final netlist, its own window)" \
	  --workload virus-netlist $(POWER_DIR)/virus.instances.tsv $(ACCESS_DIR)/virus.log $(POWER_DIR)/virus.power.log \
	    "make virus-activity, $(VIRUS_ACTIVITY) (+test=virus on the final netlist over the window below)" \
	  --workload mixed $(POWER_DIR)/mixed.instances.tsv $(ACCESS_DIR)/mixed.log $(POWER_DIR)/mixed.power.log \
	    "make mixed-activity, $(POWER_DIR)/mixed.saif (+test=$(MIXED_TEST) on the final netlist over the window below)"

# The rule must refuse an access log with a line that it cannot read, and a power table
# with a figure that is not a number.
power-rule-bad: power-inputs
	@mkdir -p $(POWER_DIR)/bad
	@printf 'access window virus from_ns 1.0 to_ns 2.0 cycles 10\naccess cycles 10\naccess way0 reads 3 write 1\n' \
	  > $(POWER_DIR)/bad/access.log
	@if python3 scripts/power_rule.py --def $(POWER_LAYOUT).def --lef $(POWER_CELL_LEFS) $(POWER_MACRO_LEFS) \
	  --settings flow/settings.tcl --report $(POWER_DIR)/bad/access.rpt --workload virus \
	  $(POWER_SIGNOFF)/power/instances.tsv $(POWER_DIR)/bad/access.log $(POWER_SIGNOFF)/power/power.log bad \
	  2> $(POWER_DIR)/bad/access.err; then echo "power-rule-bad: a bad access log passed" >&2; exit 1; fi
	$(call expect_failure,power-rule-bad,$(POWER_DIR)/bad/access.err,cannot read 'access way0 reads 3 write 1')
	@sed '2s/\t[^\t]*$$/\tnone/' $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_DIR)/bad/instances.tsv
	@if python3 scripts/power_rule.py --def $(POWER_LAYOUT).def --lef $(POWER_CELL_LEFS) $(POWER_MACRO_LEFS) \
	  --settings flow/settings.tcl --report $(POWER_DIR)/bad/table.rpt --workload virus \
	  $(POWER_DIR)/bad/instances.tsv $(ACCESS_DIR)/virus.log $(POWER_SIGNOFF)/power/power.log bad \
	  2> $(POWER_DIR)/bad/table.err; then echo "power-rule-bad: a bad power table passed" >&2; exit 1; fi
	$(call expect_failure,power-rule-bad,$(POWER_DIR)/bad/table.err,line 2: cannot read)
	@printf '(SAIFILE\n(TIMESCALE 1 ps)\n(DURATION 10)\n(INSTANCE rlu_macro_access\n(INSTANCE tb\n(INSTANCE dut\n(NET\n(clk (T0 5) (T1 5) (TC 2))\n)\n)\n)\n)\n)\n' \
	  > $(POWER_DIR)/bad/nets.saif
	@if python3 scripts/saif_pins.py --saif $(POWER_DIR)/bad/nets.saif --scope rlu_macro_access/tb/dut \
	  --netlist $(POWER_NETLIST) --out $(POWER_DIR)/bad/pins.saif 2> $(POWER_DIR)/bad/saif.err; then \
	  echo "power-rule-bad: a SAIF file without the slice's nets passed" >&2; exit 1; fi
	$(call expect_failure,power-rule-bad,$(POWER_DIR)/bad/saif.err,pins on nets that .* does not hold)

# POWER BY CLASS
# The rule's cell power split by class of cell (clock tree, registers, hold buffers by path
# class, repeaters, logic, spares, fill and taps), each into switching, internal and leakage
# power, beside the macros at the rule's figure. The classes come from the final layout, the
# kit's Liberty and the hold buffers' records, and must add up to the rule's totals.
POWER_CLASSES_REPORT ?= $(FLOW_DIR)/power_classes.rpt
POWER_CLASSES = python3 scripts/power_classes.py --access-mw $(POWER_ACCESS_MW) --lef $(POWER_CELL_LEFS) $(POWER_MACRO_LEFS) --settings flow/settings.tcl
CLASSES_LAYOUT = --def $(POWER_LAYOUT).def
CLASSES_LIBERTY = --liberty $(KIT_LIBERTY)
CLASSES_RECORDS = --records $(HOLD_DIR)/records.tsv
CLASSES_RULE = --rule-report $(POWER_REPORT)
CLASSES_VIRUS = --workload virus $(POWER_SIGNOFF)/power/instances.tsv $(ACCESS_DIR)/virus.log
SIGNOFF_REPORTS += power-classes power-classes-bad

# Release 3.0's targets for the cells: 8% under release 2.0's 18.72 mW under the virus, 10%
# under its 17.28 mW under the mixed stream.
CLASSES_BOUNDS ?= --max-cells-mw virus 17.20 --max-cells-mw mixed 15.55

# The 1.2 GHz grade: the same layout, every run clocked at 833 ps, the virus figures of its own
# level's sign-off run, the macros' energy per access at that period (4.528 mW at one access a
# cycle) and the bounds scaled by 943/833.
POWER_GRADE = POWER_PERIOD_NS=$(GRADE_PERIOD_NS) ACCESS_DIR=$(FLOW_DIR)/access_1200 POWER_DIR=$(FLOW_DIR)/power_1200 \
  POWER_REPORT=$(FLOW_DIR)/power_rule_1200.rpt POWER_CLASSES_REPORT=$(FLOW_DIR)/power_classes_1200.rpt \
  POWER_SDC=$(HANDOFF_DIR)/rlu_slice_1200.func.sdc POWER_SIGNOFF=$(BUILD)/signoff/rlu_slice_1200 \
  POWER_CONFIG=$(GRADE_CONFIG) POWER_ACCESS_MW=4.528 VIRUS_ACTIVITY=$(HANDOFF_DIR)/rlu_slice_1200.virus.saif \
  CLASSES_BOUNDS="--max-cells-mw virus 19.47 --max-cells-mw mixed 17.60"
SIGNOFF_REPORTS += power-classes-1200

power-classes-1200:
	$(MAKE) --no-print-directory power-classes $(POWER_GRADE)

power-classes: power-rule hold-buffers
	$(POWER_CLASSES) $(CLASSES_LAYOUT) $(CLASSES_LIBERTY) $(CLASSES_RECORDS) $(CLASSES_RULE) \
	  --report $(POWER_CLASSES_REPORT) $(CLASSES_VIRUS) $(CLASSES_BOUNDS) \
	  --workload virus-netlist $(POWER_DIR)/virus.instances.tsv $(ACCESS_DIR)/virus.log \
	  --workload mixed $(POWER_DIR)/mixed.instances.tsv $(ACCESS_DIR)/mixed.log

# The split must refuse a layout that is not there, a component that it cannot read, the
# registers without their Liberty, a spare buffer that the hold records also name, and a rule
# report whose virus total is 1 mW higher. Each case but the first reads the real inputs with
# one of them spoilt.
# $(call power_classes_bad,CASE,MESSAGE,ARGUMENTS)
define power_classes_bad
	@if $(POWER_CLASSES) $(3) $(CLASSES_VIRUS) --report $(CLASSES_BAD_DIR)/classes_$(1).rpt > /dev/null \
	  2> $(CLASSES_BAD_DIR)/classes_$(1).err; then echo "power-classes-bad: the $(1) case passed" >&2; exit 1; fi
	$(call expect_failure,power-classes-bad,$(CLASSES_BAD_DIR)/classes_$(1).err,$(2))
endef
CLASSES_BAD_DIR = $(POWER_DIR)/bad
CLASSES_BAD_LIBERTY = --liberty $(foreach file,$(KIT_LIBERTY),$(if $(findstring _SEQ_,$(file)),,$(file)))

power-classes-bad: power-classes
	@mkdir -p $(CLASSES_BAD_DIR)
	$(call power_classes_bad,missing,no file .*missing.def,--def $(CLASSES_BAD_DIR)/missing.def \
	  $(CLASSES_LIBERTY) $(CLASSES_RECORDS) $(CLASSES_RULE))
	@printf 'COMPONENTS 1 ;\n    - spare_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 0 0 ) ;\nEND COMPONENTS\n' > $(CLASSES_BAD_DIR)/component.def
	$(call power_classes_bad,component,line 2: cannot read component,--def $(CLASSES_BAD_DIR)/component.def \
	  $(CLASSES_LIBERTY) $(CLASSES_RECORDS) $(CLASSES_RULE))
	$(call power_classes_bad,liberty,no Liberty cell.* is in no class,$(CLASSES_LAYOUT) $(CLASSES_BAD_LIBERTY) \
	  $(CLASSES_RECORDS) $(CLASSES_RULE))
	@master=$$(awk '$$1 == "-" && $$2 == "spare_0_buf" { print $$3; exit }' $(POWER_LAYOUT).def); \
	test -n "$$master" || { echo "power-classes-bad: no spare_0_buf in $(POWER_LAYOUT).def" >&2; exit 1; }; \
	awk -F '\t' -v OFS='\t' -v master=$$master '$$1 == "buffer" && !done { $$2 = "spare_0_buf"; $$3 = master; done = 1 } \
	  { print }' $(HOLD_DIR)/records.tsv > $(CLASSES_BAD_DIR)/records.tsv
	$(call power_classes_bad,records,spare_0_buf .* is in 2 classes .*spares,$(CLASSES_LAYOUT) $(CLASSES_LIBERTY) \
	  --records $(CLASSES_BAD_DIR)/records.tsv $(CLASSES_RULE))
	@awk '/^  total / && !done { $$0 = sprintf("  %-22s %9.2f %10.2f %9.2f", "total", $$2 + 1, $$3, $$4 + 1); done = 1 } \
	  { print }' $(POWER_REPORT) > $(CLASSES_BAD_DIR)/power_rule.rpt
	$(call power_classes_bad,totals,virus: cells .* do not add up,$(CLASSES_LAYOUT) $(CLASSES_LIBERTY) \
	  $(CLASSES_RECORDS) --rule-report $(CLASSES_BAD_DIR)/power_rule.rpt)
	$(call power_classes_bad,bound,virus: cells draw .* over 1.00 mW,$(CLASSES_LAYOUT) $(CLASSES_LIBERTY) \
	  $(CLASSES_RECORDS) $(CLASSES_RULE) --max-cells-mw virus 1.0)

.PHONY: power-inputs power-rtl-list macro-access-mixed virus-activity mixed-activity power-rule power-rule-bad power-classes \
  power-classes-bad power-classes-1200

# POWER AT GLOBAL ROUTE
# The cells' power of the global-routed layout under both workloads, with wires estimated
# from the global routes, to judge a change before detailed routing. Kinds of cell go by
# names alone, and no sign-off run is read, so the figures are estimates for comparison.
GRT_POWER_DIR := $(FLOW_DIR)/power_grt
GRT_POWER = POWER_DIR=$(GRT_POWER_DIR) POWER_LAYOUT=$(FLOW_DIR)/10_grt POWER_NETLIST=$(GRT_POWER_DIR)/10_grt.v \
  POWER_SPEF=$(GRT_POWER_DIR)/10_grt.spef POWER_SDC=$(FLOW_SDC)
CLEAN_PATHS += $(GRT_POWER_DIR)

power-grt: flow-global-route macro-access macro-access-mixed
	@mkdir -p $(GRT_POWER_DIR)
	$(FLOW_ENV) ESTIMATE_STAGE=10_grt ESTIMATE_DIR=$(GRT_POWER_DIR) $(FLOW_RUN) scripts/stage_parasitics.tcl \
	  > $(GRT_POWER_DIR)/parasitics.log 2>&1 || { tail -20 $(GRT_POWER_DIR)/parasitics.log; exit 1; }
	$(MAKE) --no-print-directory power-grt-runs $(GRT_POWER)

power-grt-runs:
	$(call netlist_activity,virus,virus,$(ACCESS_DIR)/virus.log,$(POWER_DIR)/virus.saif)
	$(call instance_power,virus,$(POWER_DIR)/virus.saif)
	$(call netlist_activity,mixed,keys,$(ACCESS_DIR)/mixed.log,$(POWER_DIR)/mixed.saif,$(MIXED_TEST))
	$(call instance_power,mixed,$(POWER_DIR)/mixed.saif)
	python3 scripts/power_summary.py --workload virus $(POWER_DIR)/virus.instances.tsv \
	  --workload mixed $(POWER_DIR)/mixed.instances.tsv --report $(POWER_DIR)/summary.rpt

.PHONY: power-grt power-grt-runs
