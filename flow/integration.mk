# PIN MAP
# Side, layers and span of each interface's pins, from the LEF abstract of the hand-off.
PIN_MAP_LEF ?= $(HANDOFF_DIR)/rlu_slice.lef
TEST_CHECKS += pin-map-bad

pin-map: handoff
	@mkdir -p $(FLOW_DIR)
	python3 scripts/pin_map.py $(PIN_MAP_LEF) --report $(FLOW_DIR)/pin_map.rpt

# The map must fail on a pin that belongs to no interface and on a pin off the die edge.
pin-map-bad:
	@mkdir -p $(FLOW_DIR)
	@if python3 scripts/pin_map.py tests/cases/pin_map_bad.lef --report $(FLOW_DIR)/pin_map_bad.rpt > /dev/null; then \
	  echo "pin-map-bad: the bad abstract passed" >&2; exit 1; fi
	@grep -q "^FAIL: pin dbg_out belongs to no interface" $(FLOW_DIR)/pin_map_bad.rpt \
	  && grep -q "^FAIL: pin scan_en: .* touches 0 die edges" $(FLOW_DIR)/pin_map_bad.rpt \
	  || { echo "pin-map-bad: the bad pins were not reported in $(FLOW_DIR)/pin_map_bad.rpt" >&2; exit 1; }
	@echo "pin-map-bad: the bad abstract fails as expected"

.PHONY: pin-map pin-map-bad
