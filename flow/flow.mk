# LAYOUT FLOW
# Each stage reads the database of the one before it and runs again only when the content
# of its script, its sections of the settings or its input database has changed.
-include tools/pnr.mk

FLOW_DIR ?= $(BUILD)/flow
FLOW_NETLIST ?= $(SYNTH_NETLIST)
# The layout's SDC leaves scan_en free, so that the shift paths get hold repair and scan_en
# a buffer tree that is timed. One layout serves both grades, so it is implemented against the
# faster one's constraints (833 ps).
FLOW_SDC ?= constraints/rlu_slice_1200.flow.sdc
FLOW_RUN = $(PNR) $(PNR_FLAGS) -no_splash -exit -threads $(CPUS)
# Parasitics that timing is judged on are extracted by OpenROAD, as the sign-off extracts them.
EXTRACT_RUN = openroad -no_splash -exit -threads $(CPUS) flow/extract.tcl
FLOW_ENV = FLOW_RESULTS=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_HOOKS=$(PNR_HOOKS) \
  FLOW_EXTRACT="$(EXTRACT_RUN)"
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null)
EXTRACT_VERSION := $(shell openroad -version 2>/dev/null)
# The layout's SDC reads a grade's functional one, the layout's additions and the sign-off's helper.
FLOW_SDC_FILES := $(FLOW_SDC) constraints/rlu_slice.func.sdc constraints/rlu_slice_1200.func.sdc \
  constraints/rlu_slice.layout.sdc /opt/signoff/sdc.tcl

PLACED_NETLIST := $(FLOW_DIR)/placed.v
PLACED_DEF := $(FLOW_DIR)/placed.def
PHYSICAL_CELLS := TAPCELL_ASAP7_75t_R
CLEAN_PATHS += $(FLOW_DIR)

# The synthesized netlist is rebuilt first, unless another netlist is given.
FLOW_SYNTH := $(if $(filter $(SYNTH_NETLIST),$(FLOW_NETLIST)),synth)

# Sections of flow/settings.tcl that each stage reads.
SECTIONS_1_floorplan := COMMON FLOORPLAN SCAN
SECTIONS_2_scan_swap := COMMON SCAN
SECTIONS_3_macros := COMMON MACROS
SECTIONS_4_pins := COMMON MACROS PINS SCAN
SECTIONS_5_tap := COMMON MACROS TAP
SECTIONS_6_pdn := COMMON MACROS PDN
SECTIONS_7_place := COMMON PLACEMENT
SECTIONS_8_scan_stitch := COMMON SCAN PLACEMENT
SECTIONS_9_cts := COMMON CTS
SECTIONS_10_grt := COMMON FLOORPLAN CTS ROUTING
SECTIONS_11_drt := COMMON FLOORPLAN ROUTING
SECTIONS_12_hold := COMMON FLOORPLAN CTS ROUTING HOLD
SECTIONS_13_fill := COMMON FILL

# $(call flow_stage,NAME,SCRIPT,INPUTS[,VALUE]), where VALUE is one more tool version
define flow_stage
	@mkdir -p $(FLOW_DIR)/settings
	@awk -v wanted="$(SECTIONS_$(1))" \
	  'BEGIN { split(wanted, names, " "); for (i in names) keep[names[i]] = 1 } \
	   /^# [A-Z]+$$/ { on = substr($$0, 3) in keep } on' \
	  flow/settings.tcl > $(FLOW_DIR)/settings/$(1).tcl
	$(FLOW_ENV) $(STAGE) run --stamp $(FLOW_DIR)/$(1).inputs \
	  --inputs $(2) flow/common.tcl flow/path_classes.tcl $(FLOW_DIR)/settings/$(1).tcl $(3) $(PNR_HOOKS) \
	  --outputs $(FLOW_DIR)/$(1).odb $(FLOW_DIR)/$(1).def \
	  --value "$(PNR_VERSION)" "flags: $(PNR_FLAGS)" "$(FLOW_NETLIST)" "$(FLOW_SDC)" $(if $(4),"$(4)") \
	  --log $(FLOW_DIR)/$(1).log -- \
	  $(FLOW_RUN) $(2)
endef

flow-floorplan: $(FLOW_SYNTH)
	$(call flow_stage,1_floorplan,flow/floorplan.tcl,$(FLOW_NETLIST))

flow-scan-swap: flow-floorplan
	$(call flow_stage,2_scan_swap,flow/scan_swap.tcl,$(FLOW_DIR)/1_floorplan.odb)

flow-macros: flow-scan-swap
	$(call flow_stage,3_macros,flow/macros.tcl,$(FLOW_DIR)/2_scan_swap.odb)

flow-pins: flow-macros
	$(call flow_stage,4_pins,flow/pins.tcl,$(FLOW_DIR)/3_macros.odb flow/pins.tsv)

flow-tap: flow-pins
	$(call flow_stage,5_tap,flow/tap.tcl,$(FLOW_DIR)/4_pins.odb)

flow-pdn: flow-tap
	$(call flow_stage,6_pdn,flow/pdn.tcl,$(FLOW_DIR)/5_tap.odb)

flow-global-place: flow-pdn
	$(call flow_stage,7_place,flow/place.tcl,$(FLOW_DIR)/6_pdn.odb $(FLOW_SDC_FILES))

flow-scan-stitch: flow-global-place
	$(call flow_stage,8_scan_stitch,flow/scan_stitch.tcl,$(FLOW_DIR)/7_place.odb $(FLOW_SDC_FILES) flow/spare_cells.tcl)

flow-cts: flow-scan-stitch
	$(call flow_stage,9_cts,flow/cts.tcl,$(FLOW_DIR)/8_scan_stitch.odb $(FLOW_SDC_FILES) flow/scan_order.tcl)

flow-global-route: flow-cts
	$(call flow_stage,10_grt,flow/global_route.tcl,$(FLOW_DIR)/9_cts.odb $(FLOW_SDC_FILES))

flow-detail-route: flow-global-route
	$(call flow_stage,11_drt,flow/detail_route.tcl,$(FLOW_DIR)/10_grt.odb $(FLOW_SDC_FILES))

flow-hold: flow-detail-route
	$(call flow_stage,12_hold,flow/hold_repair.tcl,$(FLOW_DIR)/11_drt.odb $(FLOW_SDC_FILES) flow/extract.tcl,$(EXTRACT_VERSION))

flow-fill: flow-hold
	$(call flow_stage,13_fill,flow/fill.tcl,$(FLOW_DIR)/12_hold.odb $(FLOW_SDC_FILES))

floorplan: flow-pdn

place: flow-scan-stitch

route: flow-fill

# GDS
# The routed DEF is streamed with the kit's cell layouts. The SRAM macros have no layout
# in the kit and stay empty cells.
GDS_LIBRARIES := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds))
LAYOUT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

gds: route
	$(STAGE) run --stamp $(FLOW_DIR)/final_gds.inputs \
	  --inputs scripts/gds_merge.py $(FLOW_DIR)/final.def $(GDS_LIBRARIES) \
	  --outputs $(FLOW_DIR)/final.gds --log $(FLOW_DIR)/gds.log -- \
	  python3 scripts/gds_merge.py --def $(FLOW_DIR)/final.def --top rlu_slice \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --lef $(LAYOUT_LEFS) --gds $(GDS_LIBRARIES) \
	  --allow-empty 'fake*' --out $(FLOW_DIR)/final.gds

# HAND-OFF VIEWS
include flow/handoff.mk

# CLOCK SKEW
# The core clock's skew over every register and macro clock pin, at each corner, on the
# final layout with its extracted wires.
SKEW_LIMIT_PS := 80                          # the specification's core clock skew limit
SKEW_CORNERS := SS TT FF
MACRO_CLOCK_PINS := 16
SKEW_DIR := $(FLOW_DIR)/skew
TEST_CHECKS += check-clock-skew-bad
SIGNOFF_PREREQUISITES += check-clock-skew

check-clock-skew: handoff
	@mkdir -p $(SKEW_DIR)
	for corner in $(SKEW_CORNERS); do \
	  $(FLOW_ENV) SKEW_LAYOUT=$(FLOW_DIR)/final.odb SKEW_SPEF=$(HANDOFF_DIR)/rlu_slice.spef SKEW_CORNER=$$corner \
	    SKEW_REPORT=$(SKEW_DIR)/$$corner.rpt $(FLOW_RUN) scripts/clock_skew.tcl > $(SKEW_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(SKEW_DIR)/$$corner.log; exit 1; }; \
	done
	python3 scripts/clock_skew.py $(foreach corner,$(SKEW_CORNERS),$(SKEW_DIR)/$(corner).rpt) \
	  --limit-ps $(SKEW_LIMIT_PS) --macro-pins $(MACRO_CLOCK_PINS) --summary $(SKEW_DIR)/summary.rpt

# The checker must fail on a report whose one macro pin comes 120 ps after the registers,
# and on a good report held to 1 ps.
check-clock-skew-bad:
	@mkdir -p $(SKEW_DIR)
	@if python3 scripts/clock_skew.py tests/cases/clock_skew_late_macro.rpt --limit-ps $(SKEW_LIMIT_PS) \
	  --macro-pins $(MACRO_CLOCK_PINS) --summary $(SKEW_DIR)/bad_late_macro.rpt > /dev/null; then \
	  echo "check-clock-skew-bad: a macro pin 120 ps late passed" >&2; exit 1; fi
	$(call expect_failure,check-clock-skew-bad,$(SKEW_DIR)/bad_late_macro.rpt,^FAIL: corner SS: skew 12[0-9].[0-9] ps over)
	@if python3 scripts/clock_skew.py tests/cases/clock_skew_good.rpt --limit-ps 1 \
	  --macro-pins $(MACRO_CLOCK_PINS) --summary $(SKEW_DIR)/bad_limit.rpt > /dev/null; then \
	  echo "check-clock-skew-bad: a limit of 1 ps passed" >&2; exit 1; fi
	$(call expect_failure,check-clock-skew-bad,$(SKEW_DIR)/bad_limit.rpt,over the limit of 1 ps)
	@python3 scripts/clock_skew.py tests/cases/clock_skew_good.rpt --limit-ps $(SKEW_LIMIT_PS) \
	  --macro-pins $(MACRO_CLOCK_PINS) --summary $(SKEW_DIR)/good.rpt > /dev/null \
	  || { echo "check-clock-skew-bad: the good report failed at $(SKEW_LIMIT_PS) ps" >&2; exit 1; }

# POWER
# Access rates of the macro ports over the virus window, from the RTL and its testbench.
ACCESS_DIR ?= $(FLOW_DIR)/access
POWER_PERIOD_NS ?= 0.943

macro-access:
	@mkdir -p $(ACCESS_DIR)
	$(SIM_FOURSTATE) --top rlu_macro_access -f $(RTL_LIST) $(MACRO_MODELS) tb/rlu_tb.sv scripts/macro_access.sv \
	  -I tb -I rtl +test=virus +period_ns=$(POWER_PERIOD_NS) > $(ACCESS_DIR)/virus.log 2>&1 \
	  || { tail -20 $(ACCESS_DIR)/virus.log; exit 1; }
	@grep -q "^BENCH PASS" $(ACCESS_DIR)/virus.log || { echo "macro-access: the virus run did not pass" >&2; exit 1; }
	grep "^access" $(ACCESS_DIR)/virus.log

# The virus IR map at 1.25 times the virus power on the final layout: each rail's node
# voltages in build/flow/ir_virus/NET.voltage.csv and the worst drop in summary.rpt. The
# activity is that of the virus run on the final netlist, as the last whole sign-off run
# recorded it, and an assumed one where there is none (the summary says which). The 1.2 GHz
# grade's map takes its own level's virus run, clocked at 833 ps, and the macros' energy per
# access at that period.
IR_VIRUS_DIR := $(FLOW_DIR)/ir_virus
IR_ACTIVITY ?= $(wildcard $(BUILD)/signoff/rlu_slice/activity/activity.tcl)
IR_GRADE_DIR := $(FLOW_DIR)/ir_virus_1200
IR_GRADE_ACTIVITY ?= $(wildcard $(BUILD)/signoff/rlu_slice_1200/activity/activity.tcl)
IR_GRADE_ACCESS_MW := 4.528
SIGNOFF_REPORTS += ir-virus ir-virus-sram2 ir-virus-1200

# $(call ir_map,FOLDER,SDC,ACTIVITY,ACCESS_MW[,MACRO_SCALE[,SCALE]]), SCALE 1.25 unless given
define ir_map
	@mkdir -p $(1)
	$(FLOW_ENV) IR_LAYOUT=$(FLOW_DIR)/final IR_SCALE=$(or $(6),1.25) IR_DIR=$(1) IR_SPEF=$(HANDOFF_DIR)/rlu_slice.spef \
	  IR_SDC=$(2) IR_ACTIVITY=$(3) IR_ACCESS_MW=$(4) $(if $(5),IR_MACRO_SCALE=$(5)) \
	  $(FLOW_RUN) scripts/ir_estimate.tcl > $(1)/ir.log 2>&1 || { tail -20 $(1)/ir.log; exit 1; }
	cat $(1)/summary.rpt
endef

ir-virus: handoff
	$(call ir_map,$(IR_VIRUS_DIR),constraints/rlu_slice.func.sdc,$(IR_ACTIVITY),4.0)

# The same with the SRAMs at twice the rule's power, since the rule is an estimate.
IR_SRAM_DOUBLE_DIR := $(FLOW_DIR)/ir_virus_sram2

ir-virus-sram2: handoff
	$(call ir_map,$(IR_SRAM_DOUBLE_DIR),constraints/rlu_slice.func.sdc,$(IR_ACTIVITY),4.0,2.0)

ir-virus-1200: handoff
	$(call ir_map,$(IR_GRADE_DIR),$(GRADE_SDC),$(IR_GRADE_ACTIVITY),$(IR_GRADE_ACCESS_MW))

# Bump feed points on the final layout's M9 straps, for the [power] table of the sign-off
# configuration.
power-sources: route
	@mkdir -p $(FLOW_DIR)/ir
	python3 scripts/ir_sources.py --def $(FLOW_DIR)/final.def --out $(FLOW_DIR)/ir --voltage 0.70 \
	  --toml $(FLOW_DIR)/ir/sources.toml

# CHECKS AND PICTURES
SIGNOFF_PREREQUISITES += check-floorplan

check-floorplan: place
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/settings.tcl \
	  --report $(FLOW_DIR)/check_floorplan.rpt

# The checker must reject a small layout that breaks a rule of every group, and say why.
TEST_CHECKS += check-floorplan-bad
FLOORPLAN_RULES := outline utilization macros keep-outs pins layers scan spares

check-floorplan-bad:
	@mkdir -p $(FLOW_DIR)
	@python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --settings flow/settings.tcl \
	  --report $(FLOW_DIR)/check_floorplan_bad.rpt > /dev/null; status=$$?; \
	if [ $$status -ne 1 ]; then echo "check-floorplan-bad: exit $$status, expected 1" >&2; exit 1; fi
	@for rule in $(FLOORPLAN_RULES); do \
	  grep -q "^failing groups:.* $$rule\b" $(FLOW_DIR)/check_floorplan_bad.rpt \
	    || { echo "check-floorplan-bad: no $$rule failure reported" >&2; exit 1; }; \
	done
	@echo "check-floorplan-bad: the bad layout fails every group ($(FLOORPLAN_RULES))"

# Static drop of the placed layout under a virus-like load, fed from the bumps.
ir-estimate: place
	@mkdir -p $(FLOW_DIR)/ir
	$(FLOW_ENV) $(FLOW_RUN) -log $(FLOW_DIR)/ir/ir_estimate.log scripts/ir_estimate.tcl

# Each level's constraints and taps on the one placed layout.
early: place grade-design
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)
	signoff run $(GRADE_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early_1200

.PHONY: flow-cts flow-global-route flow-detail-route flow-fill route gds handoff check-clock-skew \
  check-clock-skew-bad macro-access power-sources ir-virus ir-virus-sram2 ir-virus-1200
.PHONY: flow-floorplan flow-scan-swap flow-macros flow-pins flow-tap flow-pdn flow-global-place \
  flow-scan-stitch floorplan place check-floorplan check-floorplan-bad ir-estimate early
