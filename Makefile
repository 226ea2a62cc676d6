BUILD := build
STAGE := python3 scripts/stage.py
RTL_LIST := $(BUILD)/synth/rlu_slice.f
SIGNOFF_CONFIG := signoff/rlu_slice.toml

# Sign-off groups and project checks (make targets) that make test runs.
TEST_GROUPS := lock,design,bench,coverage,mutants
TEST_CHECKS :=
SIGNOFF_REPORTS :=

# Output folders and stamps of every stage, extended by the included files.
CLEAN_PATHS := $(BUILD)/synth $(BUILD)/eq

.DEFAULT_GOAL := test

include tools/tools.mk
-include flow/flow.mk
-include flow/pictures.mk
-include flow/power.mk
-include flow/reports.mk
-include flow/integration.mk
-include flow/eco.mk
-include flow/grade.mk
-include flow/paths.mk
-include model/model.mk
-include tests/formal/formal.mk
-include tools/checks.mk

# The view manifest comes last, once the virus activity view has been written.
SIGNOFF_REPORTS += handoff-manifest

# RESET ASSERTION CHECK
# Both resets must reach the logic only through the plain flops of their synchronizers, on the
# synthesized and on the routed netlist. Pin roles come from the kit's typical RVT Liberty.
KIT_LIBERTY := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*))
KIT_LIBERTY_GROUPS := AO INVBUF OA SEQ SIMPLE
RESET_CHECK_DIR := $(BUILD)/checks/reset_assertion
# $(call reset_check,NETLIST,REPORT,RESETS)
reset_check = python3 scripts/reset_assertion.py $(1) --report $(2) --reset $(3) --first-stage '*_rst*.settle*' \
  --liberty $(KIT_LIBERTY)
TEST_CHECKS += check-reset-assertion-bad
SIGNOFF_PREREQUISITES += check-reset-assertion check-reset-assertion-final

check-reset-liberty:
	@test $(words $(KIT_LIBERTY)) -eq $(words $(KIT_LIBERTY_GROUPS)) \
	  || { echo "reset assertion: expected $(words $(KIT_LIBERTY_GROUPS)) Liberty files, found '$(KIT_LIBERTY)'" >&2; exit 1; }

check-reset-assertion: synth check-reset-liberty
	$(call reset_check,$(SYNTH_NETLIST),$(RESET_CHECK_DIR)/synth.rpt,rst_n rst_ring_n)

check-reset-assertion-final: route check-reset-liberty
	$(call reset_check,$(FLOW_DIR)/final.v,$(RESET_CHECK_DIR)/final.rpt,rst_n rst_ring_n)

# In the bad netlist the synchronizer's cleared output drives a synchronous reset and a port gate.
check-reset-assertion-bad: check-reset-liberty
	@$(call reset_check,tests/cases/reset_assertion_bad.v,$(RESET_CHECK_DIR)/bad.rpt,rst_n) > /dev/null 2>&1; \
	status=$$?; if [ $$status -ne 1 ]; then echo "check-reset-assertion-bad: exit $$status, expected 1" >&2; exit 1; fi
	@grep -q "FAIL .*data_reg/D" $(RESET_CHECK_DIR)/bad.rpt && grep -q "FAIL .*ready/" $(RESET_CHECK_DIR)/bad.rpt \
	  || { echo "check-reset-assertion-bad: the bad netlist's end points were not reported" >&2; exit 1; }
	@echo "check-reset-assertion-bad: the bad input fails as expected"

.PHONY: check-reset-liberty check-reset-assertion check-reset-assertion-final check-reset-assertion-bad

# The 1.2 GHz grade's level runs the locked testbench at its own period.
test: $(TEST_CHECKS) grade-design
	signoff run $(SIGNOFF_CONFIG) --only $(TEST_GROUPS)
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/test_1200

# SIGNOFF_PREREQUISITES names the final layout stage and the project checks. SIGNOFF_REPORTS
# read the sign-off run's activity, parasitics or timing reports, so they follow that run. A
# failing report does not stop the others. Level rlu_slice (943 ps) is signed off first, then
# level rlu_slice_1200 (833 ps) on the same layout, then each ECO level on its own layout.
signoff: synth equiv gds grade-design $(SIGNOFF_PREREQUISITES)
	signoff run $(SIGNOFF_CONFIG); status=$$?; \
	signoff run $(GRADE_CONFIG) || status=1; \
	for config in $(ECO_SIGNOFF_CONFIGS); do signoff run $$config || status=1; done; \
	$(MAKE) --no-print-directory signoff-reports || status=1; exit $$status

# The reports alone, after a sign-off run of each level (with --record, for instance).
signoff-reports:
	$(MAKE) --no-print-directory --keep-going $(SIGNOFF_REPORTS)

clean:
	rm -rf $(CLEAN_PATHS)

.PHONY: test signoff signoff-reports clean place model
