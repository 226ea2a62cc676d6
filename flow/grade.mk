# SPEED GRADES
# One layout is signed off at two core periods: level rlu_slice at 943 ps (1.06 GHz) and level
# rlu_slice_1200 at 833 ps (1.2 GHz). The layout is implemented against the faster grade's
# constraints. The grade's design description is design.json with the core period changed,
# written under build/ for the sign-off of its level.
GRADE_PERIOD_NS := 0.833
GRADE_CONFIG := signoff/rlu_slice_1200.toml
GRADE_SDC := constraints/rlu_slice_1200.func.sdc
GRADE_SHIFT_SDC := constraints/rlu_slice_1200.shift.sdc
GRADE_DESIGN := $(BUILD)/grade/design_1200.json
CLEAN_PATHS += $(BUILD)/grade

grade-design:
	python3 scripts/grade_design.py design.json --period-ns $(GRADE_PERIOD_NS) --sdc $(GRADE_SDC) --out $(GRADE_DESIGN)

# CROSSING BOUNDS
# Each crossing's set_max_delay is one core period of its grade, in both modes. The check must
# fail on the 1.2 GHz grade's constraints with the 1.06 GHz grade's bound of 943 ps.
CROSSING_DIR := $(BUILD)/checks/crossing_bounds
CROSSING_CHECK = python3 scripts/crossing_bounds.py
TEST_CHECKS += check-crossing-bounds check-crossing-bounds-bad

check-crossing-bounds:
	@mkdir -p $(CROSSING_DIR)
	$(CROSSING_CHECK) constraints/rlu_slice.func.sdc constraints/rlu_slice.shift.sdc --report $(CROSSING_DIR)/rlu_slice.rpt
	$(CROSSING_CHECK) $(GRADE_SDC) $(GRADE_SHIFT_SDC) --report $(CROSSING_DIR)/rlu_slice_1200.rpt

check-crossing-bounds-bad:
	@mkdir -p $(CROSSING_DIR)
	@sed 's/^set_max_delay 833 /set_max_delay 943 /' $(GRADE_SDC) > $(CROSSING_DIR)/bad.sdc
	@if $(CROSSING_CHECK) $(CROSSING_DIR)/bad.sdc --report $(CROSSING_DIR)/bad.rpt > $(CROSSING_DIR)/bad.log 2>&1; then \
	  echo "check-crossing-bounds-bad: crossing bounds of 943 ps passed at 833 ps" >&2; exit 1; fi
	$(call expect_failure,check-crossing-bounds-bad,$(CROSSING_DIR)/bad.rpt,^FAIL .*crossing bound 943 ps, core period 833 ps)

.PHONY: grade-design check-crossing-bounds check-crossing-bounds-bad
