# HOLD BUFFERS
# Every hold buffer of the final layout, sorted by the class of path that it sits on, with
# the figures that set its hold need. Timed at FF with the sign-off run's FF parasitics and
# the layout's own constraints, which leave scan_en free as hold repair had it.
HOLD_DIR := $(FLOW_DIR)/hold
HOLD_SPEF ?= $(BUILD)/signoff/rlu_slice/parasitics/FF.spef
HOLD_MARGIN_PS := $(shell awk '$$1 == "set" && $$2 == "hold_margin" { print $$3 }' flow/settings.tcl)
HOLD_UNKNOWN_PCT := 1.0                      # share of buffers that may stay unclassified
# Release 3.0's targets: at most 1,000 delay cells, and one a bit on bus_in. A bound with a
# row in signoff/pending is reported as open, and fails once it is met.
HOLD_BOUNDS = --max-buffers 1000 --max-group 'bus_in (in)' 320 \
  $(if $(shell grep -s '^hold-buffers-bus-in ' signoff/pending),--open-group 'bus_in (in)') \
  $(if $(shell grep -s '^hold-buffers-total ' signoff/pending),--open-total)
CLEAN_PATHS += $(HOLD_DIR) $(FLOW_DIR)/hold_buffers.rpt
SIGNOFF_REPORTS += hold-buffers hold-buffers-bad

hold-buffers: route
	@test -n "$(HOLD_MARGIN_PS)" || { echo "hold-buffers: no hold_margin in flow/settings.tcl" >&2; exit 1; }
	@test -f $(HOLD_SPEF) || { echo "hold-buffers: no FF parasitics at $(HOLD_SPEF), run the sign-off first" >&2; exit 1; }
	@mkdir -p $(HOLD_DIR)
	$(FLOW_ENV) HOLD_LAYOUT=$(FLOW_DIR)/final.odb HOLD_SPEF=$(HOLD_SPEF) HOLD_RECORDS=$(HOLD_DIR)/records.tsv \
	  HOLD_THREADS=$(CPUS) $(FLOW_RUN) scripts/hold_buffers.tcl > $(HOLD_DIR)/records.log 2>&1 \
	  || { tail -20 $(HOLD_DIR)/records.log; exit 1; }
	python3 scripts/hold_buffers.py $(HOLD_DIR)/records.tsv --margin-ps $(HOLD_MARGIN_PS) \
	  --max-unknown-pct $(HOLD_UNKNOWN_PCT) $(HOLD_BOUNDS) --report $(FLOW_DIR)/hold_buffers.rpt

# The summary must fail on records cut short, and on records where one buffer in twenty has
# lost its path. Both are made from the real records.
hold-buffers-bad: hold-buffers
	@head -n 100 $(HOLD_DIR)/records.tsv > $(HOLD_DIR)/bad_short.tsv
	@if python3 scripts/hold_buffers.py $(HOLD_DIR)/bad_short.tsv --margin-ps $(HOLD_MARGIN_PS) \
	  --report $(HOLD_DIR)/bad_short.rpt > /dev/null 2> $(HOLD_DIR)/bad_short.log; then \
	  echo "hold-buffers-bad: records cut short passed" >&2; exit 1; fi
	@grep -q "no end line" $(HOLD_DIR)/bad_short.log \
	  || { echo "hold-buffers-bad: the short records were not reported" >&2; exit 1; }
	@awk -F '\t' -v OFS='\t' '$$1 == "buffer" && ++count % 20 == 0 { \
	  for (field = 4; field <= NF; field++) $$field = "-"; $$6 = "none"; $$9 = "none"; $$11 = "none" } { print }' \
	  $(HOLD_DIR)/records.tsv > $(HOLD_DIR)/bad_unknown.tsv
	@if python3 scripts/hold_buffers.py $(HOLD_DIR)/bad_unknown.tsv --margin-ps $(HOLD_MARGIN_PS) \
	  --max-unknown-pct $(HOLD_UNKNOWN_PCT) --report $(HOLD_DIR)/bad_unknown.rpt > /dev/null 2> $(HOLD_DIR)/bad_unknown.log; then \
	  echo "hold-buffers-bad: 5% unclassified buffers passed" >&2; exit 1; fi
	@grep -q "unclassified, over" $(HOLD_DIR)/bad_unknown.log \
	  || { echo "hold-buffers-bad: the unclassified buffers were not reported" >&2; exit 1; }
	@count=$$(awk -F '\t' '$$1 == "buffer"' $(HOLD_DIR)/records.tsv | wc -l); \
	if python3 scripts/hold_buffers.py $(HOLD_DIR)/records.tsv --margin-ps $(HOLD_MARGIN_PS) \
	  --max-buffers $$((count - 1)) --report $(HOLD_DIR)/bad_bound.rpt > /dev/null 2> $(HOLD_DIR)/bad_bound.log; then \
	  echo "hold-buffers-bad: a bound one under the count passed" >&2; exit 1; fi
	@grep -q "hold buffers, over" $(HOLD_DIR)/bad_bound.log \
	  || { echo "hold-buffers-bad: the missed bound was not reported" >&2; exit 1; }
	@echo "hold-buffers-bad: the three bad inputs fail as expected"

# CLOCK ESTIMATE AGAINST EXTRACTION
# Hold is repaired on the global routes' estimates, so their clock arrivals at FF must stay
# within 5 ps of the sign-off's extraction on each group's mean and within 8 ps at each sink.
# The same routes estimated from the platform's wire values alone read the bus input stage
# 18.7 ps late in run respin4, and must fail.
CORRELATION_DIR := $(FLOW_DIR)/correlation
CORRELATION_RUN = $(FLOW_ENV) CORRELATION_LAYOUT=$(FLOW_DIR)/10_grt.odb CORRELATION_SPEF=$(HOLD_SPEF) \
  CORRELATION_LIMIT_PS=5 CORRELATION_SINK_LIMIT_PS=8 $(FLOW_RUN) scripts/estimate_vs_extraction.tcl
CLEAN_PATHS += $(CORRELATION_DIR)
SIGNOFF_REPORTS += check-estimate-correlation check-estimate-correlation-bad

check-estimate-correlation: route
	@test -f $(HOLD_SPEF) || { echo "$@: no FF parasitics at $(HOLD_SPEF), run the sign-off first" >&2; exit 1; }
	@mkdir -p $(CORRELATION_DIR)
	CORRELATION_ESTIMATE=rules CORRELATION_REPORT=$(CORRELATION_DIR)/rules.rpt $(CORRELATION_RUN) \
	  > $(CORRELATION_DIR)/rules.log 2>&1 || { tail -20 $(CORRELATION_DIR)/rules.log; exit 1; }
	cat $(CORRELATION_DIR)/rules.rpt

check-estimate-correlation-bad: route
	@test -f $(HOLD_SPEF) || { echo "$@: no FF parasitics at $(HOLD_SPEF), run the sign-off first" >&2; exit 1; }
	@mkdir -p $(CORRELATION_DIR)
	@if CORRELATION_ESTIMATE=values CORRELATION_REPORT=$(CORRELATION_DIR)/values.rpt $(CORRELATION_RUN) \
	  > $(CORRELATION_DIR)/values.log 2>&1; then echo "$@: the platform's wire values passed" >&2; exit 1; fi
	$(call expect_failure,$@,$(CORRELATION_DIR)/values.log,estimated .* off extraction)

.PHONY: check-estimate-correlation check-estimate-correlation-bad

# WORST PATHS
# The five worst setup paths at SS and hold paths at FF of the last sign-off run, in func.
WORST_PATHS_TIMING ?= $(BUILD)/signoff/rlu_slice/timing
CLEAN_PATHS += $(FLOW_DIR)/worst_paths.rpt
SIGNOFF_REPORTS += worst-paths

worst-paths:
	@mkdir -p $(FLOW_DIR)
	python3 scripts/worst_paths.py $(WORST_PATHS_TIMING) --mode func --count 5 --out $(FLOW_DIR)/worst_paths.rpt

.PHONY: hold-buffers hold-buffers-bad worst-paths

# MIXED STREAM'S HIT SHARE
# The share of the window's keys that hit at the cache's lookup stage, from a copy of the bench
# with a counter, since the bench itself may not look inside the slice. The mixed stream must
# hit 48% to 52%. Release 3.0's stream, kept as +test=mixed_3_0, hits 38.6% and must fail.
HIT_SHARE_DIR := $(BUILD)/checks/hit_share
HIT_SHARE_BOUNDS := --min-pct 48 --max-pct 52
CLEAN_PATHS += $(HIT_SHARE_DIR)
TEST_CHECKS += check-hit-share check-hit-share-bad

$(HIT_SHARE_DIR)/rlu_tb.sv: tb/rlu_tb.sv scripts/hit_count_bench.py
	@mkdir -p $(@D)
	python3 scripts/hit_count_bench.py tb/rlu_tb.sv $@

# $(call hit_share_run,TEST)
define hit_share_run
	$(SIM_BENCH_RUN) $(call sim_top,rlu_tb) rtl/rlu_pkg.sv $$(ls rtl/*.sv | grep -v /rlu_pkg.sv$$) $(MACRO_MODELS) \
	  $(HIT_SHARE_DIR)/rlu_tb.sv +test=$(1) +period_ns=0.943 > $(HIT_SHARE_DIR)/$(1).log 2>&1 \
	  || { echo "hit share: the $(1) run failed, see $(HIT_SHARE_DIR)/$(1).log" >&2; exit 1; }
endef

check-hit-share: $(HIT_SHARE_DIR)/rlu_tb.sv
	$(call hit_share_run,mixed)
	python3 scripts/hit_share.py $(HIT_SHARE_DIR)/mixed.log $(HIT_SHARE_BOUNDS) --report $(HIT_SHARE_DIR)/mixed.rpt

check-hit-share-bad: $(HIT_SHARE_DIR)/rlu_tb.sv
	$(call hit_share_run,mixed_3_0)
	@if python3 scripts/hit_share.py $(HIT_SHARE_DIR)/mixed_3_0.log $(HIT_SHARE_BOUNDS) \
	  --report $(HIT_SHARE_DIR)/mixed_3_0.rpt > /dev/null 2> $(HIT_SHARE_DIR)/bad.err; then \
	  echo "check-hit-share-bad: release 3.0's stream passed the bounds" >&2; exit 1; fi
	$(call expect_failure,check-hit-share-bad,$(HIT_SHARE_DIR)/bad.err,^hit share [0-9.]+%: .* outside 48 to 52%)

# Both streams' shares, without bounds.
hit-share: $(HIT_SHARE_DIR)/rlu_tb.sv
	$(call hit_share_run,mixed)
	$(call hit_share_run,mixed_3_0)
	python3 scripts/hit_share.py $(HIT_SHARE_DIR)/mixed.log --min-pct 0 --max-pct 100
	python3 scripts/hit_share.py $(HIT_SHARE_DIR)/mixed_3_0.log --min-pct 0 --max-pct 100

.PHONY: hit-share check-hit-share check-hit-share-bad

# SPARE PLAN SLACK
# The spare plan's metal ECO classes join the fill enable, so the paths from the completion
# registers must keep their cost in setup slack at SS: ECO 1's reserved-code compare of the
# result bits (212 ps, from the leaf flag as from the result bits, as routed in trial
# eco1-trial) and ECO 2's range compare of the key's first byte (305 ps as made in release 2.1).
RESERVE_DIR := $(BUILD)/checks/eco_reserve
RESERVE_CLASSES := eco1 u_threads.done_leaf* 212 eco1 u_threads.done_result* 212 eco2 u_threads.fill_key* 305
RESERVE_RUN = $(FLOW_ENV) RESERVE_LAYOUT=$(FLOW_DIR)/final.odb RESERVE_SPEF=$(HANDOFF_DIR)/rlu_slice.spef \
  $(FLOW_RUN) scripts/eco_reserve.tcl
CLEAN_PATHS += $(RESERVE_DIR)
SIGNOFF_REPORTS += check-eco-reserve check-eco-reserve-bad

# Each grade keeps the reserve at its own period; the 1.2 GHz grade's is the tighter.
check-eco-reserve: handoff
	@mkdir -p $(RESERVE_DIR)
	RESERVE_REPORT=$(RESERVE_DIR)/reserve.rpt RESERVE_CLASSES="$(RESERVE_CLASSES)" RESERVE_SDC=constraints/rlu_slice.func.sdc \
	  $(RESERVE_RUN) > $(RESERVE_DIR)/reserve.log 2>&1 || { tail -20 $(RESERVE_DIR)/reserve.log; exit 1; }
	cat $(RESERVE_DIR)/reserve.rpt
	RESERVE_REPORT=$(RESERVE_DIR)/reserve_1200.rpt RESERVE_CLASSES="$(RESERVE_CLASSES)" RESERVE_SDC=$(GRADE_SDC) \
	  $(RESERVE_RUN) > $(RESERVE_DIR)/reserve_1200.log 2>&1 || { tail -20 $(RESERVE_DIR)/reserve_1200.log; exit 1; }
	cat $(RESERVE_DIR)/reserve_1200.rpt

# A class that costs more than the whole period must fail.
check-eco-reserve-bad: handoff
	@mkdir -p $(RESERVE_DIR)
	@if RESERVE_REPORT=$(RESERVE_DIR)/bad.rpt RESERVE_CLASSES="eco9 u_threads.done_leaf* 1000" $(RESERVE_RUN) \
	  > $(RESERVE_DIR)/bad.log 2>&1; then echo "check-eco-reserve-bad: a class of 1000 ps fit" >&2; exit 1; fi
	$(call expect_failure,check-eco-reserve-bad,$(RESERVE_DIR)/bad.log,1 ECO classes do not fit)

.PHONY: check-eco-reserve check-eco-reserve-bad

