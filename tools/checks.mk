# PROJECT CHECKS
CHECKS_DIR := $(BUILD)/checks
CLEAN_PATHS += $(CHECKS_DIR)
TEST_CHECKS += check-xstate check-xstate-bad check-scan-bad check-cell-mix-bad check-internal check-internal-bad
SIGNOFF_PREREQUISITES += check-xstate check-xstate-netlist check-scan check-cell-mix

# SIMULATION MODELS
# dff.v and empty.v in the same folder redefine flops for two-state simulators, so only the
# kit's own model files are read. Each netlist is simulated through a copy made by
# scripts/sim_netlist.py, because these models exist for the RVT cells only.
CELL_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
CELL_MODEL_GROUPS := 5
MACRO_MODELS := $(sort $(wildcard macros/*.v))
SIM_CPUS ?= 2

# Netlists run from X with zero delay, so the checks say nothing about timing.
SIM_FOURSTATE = $(SIM) sim -nospecify --threads $(SIM_CPUS) --build-threads $(SIM_CPUS) $(addprefix -v ,$(CELL_MODELS))

# Activity of a netlist run, as SAIF of the nets under SCOPE from FROM_PS on. Flops start
# from random levels and every other variable, the macro models' memories among them, from
# 0, so that no net is unknown in the window.
# $(call sim_activity,SAIF,SCOPE,FROM_PS) and $(call sim_parameter,NAME=VALUE)
SIM_ACTIVITY_RUN = $(SIM_FOURSTATE) --timescale 1ns/1ps -initreg random:1 --x-initial 0 $(addprefix -v ,$(MACRO_MODELS))
sim_activity = --activity $(1) --activity-scope $(2) --activity-from $(3)
sim_parameter = -G $(1)

# A testbench run on RTL. $(call sim_top,TOP) names the top module.
SIM_BENCH_RUN = $(SIM_FOURSTATE) --timescale 1ns/1ps
sim_top = --top $(1)

# $(call four_state_run,TOP,FILES,LOG,SUMMARY)
# The run fails on a non-zero exit and also when the bench never printed its summary line.
define four_state_run
	@test $(words $(CELL_MODELS)) -eq $(CELL_MODEL_GROUPS) \
	  || { echo "$(1): expected $(CELL_MODEL_GROUPS) cell model files under FLOW_HOME, found $(words $(CELL_MODELS))" >&2; exit 1; }
	@mkdir -p $(dir $(3))
	$(SIM_FOURSTATE) --top $(1) $(2) > $(3) 2>&1; status=$$?; \
	grep -E "^(ERROR|FATAL|$(firstword $(4)))" $(3) | head -24; \
	if [ $$status -ne 0 ]; then echo "$(1): the simulator exited $$status, see $(3)" >&2; exit 1; fi; \
	grep -q "^$(4)" $(3) || { echo "$(1): no summary line in $(3)" >&2; exit 1; }
endef

# $(call expect_failure,NAME,LOG,PATTERN)
define expect_failure
	@grep -qE "$(3)" $(2) || { echo "$(1): the bad input was not reported ('$(3)' missing from $(2))" >&2; exit 1; }
	@echo "$(1): the bad input fails as expected"
endef

# FOUR-STATE RESET CHECK
XSTATE_DIR := $(CHECKS_DIR)/xstate
XSTATE_BENCH := tests/xstate/rlu_xstate_tb.sv

check-xstate:
	@mkdir -p $(XSTATE_DIR)
	$(STAGE) files design.json $(XSTATE_DIR)/rtl.f
	$(call four_state_run,rlu_xstate_tb,-f $(XSTATE_DIR)/rtl.f $(MACRO_MODELS) $(XSTATE_BENCH),$(XSTATE_DIR)/rtl.log,xstate:)

check-xstate-netlist: synth
	python3 scripts/sim_netlist.py $(SYNTH_NETLIST) $(XSTATE_DIR)/rlu_slice.sim.v
	$(call four_state_run,rlu_xstate_tb,$(XSTATE_DIR)/rlu_slice.sim.v $(MACRO_MODELS) $(XSTATE_BENCH),$(XSTATE_DIR)/netlist.log,xstate:)

# The bad slice leaves key_ready without a reset.
check-xstate-bad:
	@mkdir -p $(XSTATE_DIR)
	@rm -f $(XSTATE_DIR)/bad.log
	@if $(MAKE) --no-print-directory check-xstate-run-bad > /dev/null 2>&1; then \
	  echo "check-xstate-bad: the check passed a slice whose key_ready is never reset" >&2; exit 1; fi
	$(call expect_failure,check-xstate-bad,$(XSTATE_DIR)/bad.log,unknown output at .*key_ready x)

check-xstate-run-bad:
	$(call four_state_run,rlu_xstate_tb,tests/cases/xstate_bad_slice.sv $(XSTATE_BENCH),$(XSTATE_DIR)/bad.log,xstate:)

# SCAN SHIFT SIMULATION
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_BENCH := tests/scan/rlu_scan_tb.sv
SCAN_NETLIST ?= $(FLOW_DIR)/final.v

# $(call scan_shift,NETLIST,FOLDER)
define scan_shift
	@mkdir -p $(2)
	python3 tests/scan/scan_chains.py $(1) --plusargs $(2)/chains.args --report $(2)/chains.rpt
	python3 scripts/sim_netlist.py $(1) $(2)/rlu_slice.sim.v --physical-cells $(PHYSICAL_CELLS)
	$(call four_state_run,rlu_scan_tb,$(2)/rlu_slice.sim.v $(MACRO_MODELS) $(SCAN_BENCH) -f $(2)/chains.args,$(2)/shift.log,scan: chain 7)
endef

check-scan: route
	@test -f "$(SCAN_NETLIST)" || { echo "check-scan: no stitched netlist $(SCAN_NETLIST)" >&2; exit 1; }
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR))

# In the bad netlist one flop of chain 3 has its SE pin tied low.
check-scan-bad:
	@rm -rf $(SCAN_DIR)/bad
	@if $(MAKE) --no-print-directory check-scan-run-bad > /dev/null 2>&1; then \
	  echo "check-scan-bad: the check passed a chain that cannot shift" >&2; exit 1; fi
	$(call expect_failure,check-scan-bad,$(SCAN_DIR)/bad/shift.log,^scan: chain 3[^0-9].* [1-9][0-9]* wrong)
	@! grep -E "^scan: chain [^3][^0-9].* [1-9][0-9]* wrong" $(SCAN_DIR)/bad/shift.log \
	  || { echo "check-scan-bad: a good chain of the bad netlist failed" >&2; exit 1; }

check-scan-run-bad:
	$(call scan_shift,tests/cases/scan_bad.v,$(SCAN_DIR)/bad)

# INTERNAL CHECKS
# Every run of the testbench, inside the wrapper that checks the arbiters' grant order and
# waits and the all-miss floor on the slice's internal signals. The sign-off bench runs
# without it, since it must run on the netlists too.
INTERNAL_DIR := $(CHECKS_DIR)/internal
INTERNAL_BENCH := tb/rlu_tb.sv tests/internal/rlu_tb_internal.sv
INTERNAL_TESTS := $(shell python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
INTERNAL_RUN = --timescale 1ns/1ps $(MACRO_MODELS) $(INTERNAL_BENCH) -I tb +period_ns=0.943

check-internal: $(addprefix check-internal-,$(INTERNAL_TESTS))

$(INTERNAL_DIR)/rtl.f: design.json
	@mkdir -p $(INTERNAL_DIR)
	$(STAGE) files design.json $@

check-internal-%: $(INTERNAL_DIR)/rtl.f
	$(call four_state_run,rlu_tb_internal,-f $< $(INTERNAL_RUN) +test=$*,$(INTERNAL_DIR)/$*.log,BENCH PASS)
	@grep -q "^arbitration: " $(INTERNAL_DIR)/$*.log \
	  || { echo "check-internal-$*: no arbitration summary in $(INTERNAL_DIR)/$*.log" >&2; exit 1; }

# The bad arbiter keeps its priority mask but always grants the lowest requester.
check-internal-bad: $(INTERNAL_DIR)/rtl.f
	@rm -f $(INTERNAL_DIR)/bad.log
	@if $(MAKE) --no-print-directory check-internal-run-bad > /dev/null 2>&1; then \
	  echo "check-internal-bad: the checks passed a fixed-priority arbiter" >&2; exit 1; fi
	$(call expect_failure,check-internal-bad,$(INTERNAL_DIR)/bad.log,bank [0-7] grant order in cycle [0-9]+: granted thread)
	@! grep -q "priority mask in cycle" $(INTERNAL_DIR)/bad.log \
	  || { echo "check-internal-bad: the bad arbiter's priority mask was reported wrong" >&2; exit 1; }

check-internal-run-bad: $(INTERNAL_DIR)/rtl.f
	sed 's/^  assign grant = (|masked) ? masked_grant : all_grant;$$/  assign grant = all_grant;/' rtl/rlu_rr_arbiter.sv \
	  > $(INTERNAL_DIR)/rr_arbiter_bad.sv
	@grep -q '^  assign grant = all_grant;$$' $(INTERNAL_DIR)/rr_arbiter_bad.sv \
	  || { echo "check-internal-run-bad: no grant line to replace in rtl/rlu_rr_arbiter.sv" >&2; exit 1; }
	grep -v rlu_rr_arbiter $< > $(INTERNAL_DIR)/bad.f
	$(call four_state_run,rlu_tb_internal,-f $(INTERNAL_DIR)/bad.f $(INTERNAL_DIR)/rr_arbiter_bad.sv $(INTERNAL_RUN) +test=miss,$(INTERNAL_DIR)/bad.log,BENCH PASS)

# CELL MIX
SLVT_LIMIT_PCT := 32                          # the specification's SLVT limit, in percent of instances
CELL_MIX_LAYOUT ?= $(FLOW_DIR)/final.def

check-cell-mix: route
	python3 scripts/cell_mix.py $(CELL_MIX_LAYOUT) --slvt-limit $(SLVT_LIMIT_PCT) --report $(CHECKS_DIR)/cell_mix.rpt

check-cell-mix-bad:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/cell_mix.py tests/cases/cell_mix_bad.v --slvt-limit $(SLVT_LIMIT_PCT) \
	  --report $(CHECKS_DIR)/cell_mix_bad.rpt > /dev/null; status=$$?; \
	if [ $$status -ne 1 ]; then echo "check-cell-mix-bad: exit $$status, expected 1" >&2; exit 1; fi
	$(call expect_failure,check-cell-mix-bad,$(CHECKS_DIR)/cell_mix_bad.rpt,^result FAIL: SLVT share)

.PHONY: check-xstate check-xstate-netlist check-xstate-bad check-xstate-run-bad check-scan check-scan-bad \
  check-scan-run-bad check-cell-mix check-cell-mix-bad check-internal check-internal-bad check-internal-run-bad
