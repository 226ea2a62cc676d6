# ECO 2, RELEASE 2.1
# A key to 0.0.0.0/8, 127.0.0.0/8 or 224.0.0.0/4 is answered but not filled. The RTL, model,
# bench and case change is eco/eco2.patch, applied to a copy under build/eco2, where the
# patched RTL is synthesized as the equivalence reference alone. The layout is release 2.0's
# routed database, changed in metal by flow/eco2.tcl.
ECO2_DIR := $(BUILD)/eco2
ECO2_DESIGN := $(ECO2_DIR)/design.json
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_FLOW_DIR := $(ECO2_DIR)/flow
ECO2_HANDOFF_DIR := $(ECO2_DIR)/handoff
ECO2_CHECKS_DIR := $(ECO2_DIR)/checks
ECO2_CONFIG := signoff/rlu_slice_eco2.toml
ECO2_BENCH_RUN := +test=latency
ECO_SIGNOFF_CONFIGS += $(ECO2_CONFIG)
CLEAN_PATHS += $(ECO2_DIR)

eco2-source:
	python3 scripts/eco_source.py --patch eco/eco2.patch --out $(ECO2_DIR)

eco2-synth: eco2-source
	$(call synthesize,$(ECO2_DESIGN),$(ECO2_SYNTH_DIR))

eco2-layout: route
	$(call eco_layout,eco2,flow/eco2.tcl,$(FLOW_DIR),$(ECO2_FLOW_DIR))

eco2-gds: eco2-layout
	$(call eco_gds,$(ECO2_FLOW_DIR))

eco2-handoff: eco2-gds
	$(call write_views,$(ECO2_FLOW_DIR),$(ECO2_HANDOFF_DIR))

# The routed netlist, fill left out, proved equal to the patched RTL, and release 2.0's
# routed netlist refused against it.
eco2-equiv: eco2-layout eco2-synth
	$(call equiv_check,eco2_final,$(ECO2_FLOW_DIR)/final.v,$(ECO2_SYNTH_DIR),$(EQ_IGNORE_PHYSICAL))

eco2-equiv-bad: route eco2-synth
	@mkdir -p $(ECO2_CHECKS_DIR)
	@if $(call equiv_command,eco2_release_2_0,$(FLOW_DIR)/final.v,$(ECO2_SYNTH_DIR),$(EQ_IGNORE_PHYSICAL)) \
	  > $(ECO2_CHECKS_DIR)/equiv_bad.log 2>&1; then \
	  echo "eco2-equiv-bad: release 2.0's netlist passed against the patched RTL" >&2; exit 1; fi
	$(call expect_failure,eco2-equiv-bad,$(ECO2_CHECKS_DIR)/equiv_bad.log,$(EQ_NOT_EQUAL))

# The delay that the spare budget's model gives for the gates chosen, before routing, and the
# paths measured through them after.
eco2-budget: eco2-layout
	@mkdir -p $(ECO2_CHECKS_DIR)
	python3 scripts/spare_budget.py --eco $(ECO2_FLOW_DIR)/budget.tsv > $(ECO2_CHECKS_DIR)/budget.rpt
	tail -n 12 $(ECO2_CHECKS_DIR)/budget.rpt

eco2-paths: eco2-layout
	$(call eco_paths,$(FLOW_DIR),$(ECO2_FLOW_DIR),$(ECO2_DIR)/paths)

# The nets whose wiring the ECO changed and the metal and via layers of the changes, the
# masks that a respin of release 2.1 would need.
eco2-layers: eco2-layout
	python3 scripts/eco_layers.py $(FLOW_DIR)/final.def $(ECO2_FLOW_DIR)/final.def --report $(ECO2_DIR)/layers.rpt

# The ECO's cells and nets over the routed layout around them, for the run record.
eco2-picture: eco2-layout
	LAYOUT_DEF=$(ECO2_FLOW_DIR)/final.def LAYOUT_PNG=$(ECO2_DIR)/eco2.png LAYOUT_VIEW=eco LAYOUT_ECO=eco2 \
	  LAYOUT_WIDTH=900 $(PICTURE_RUN)
	convert $(ECO2_DIR)/eco2.png -colors 64 PNG8:runs/eco2.png

# Power of the ECO's layout by the 4 mW rule and by class of cell, as for release 2.0, with
# release 2.0's bench and access rates: the virus case is the same in both releases, and the
# access rates of release 2.0 count the fills that release 2.1 leaves out, so they are high.
eco2-power:
	$(MAKE) --no-print-directory power-classes POWER_DIR=$(ECO2_DIR)/power POWER_REPORT=$(ECO2_DIR)/power_rule.rpt \
	  POWER_CLASSES_REPORT=$(ECO2_DIR)/power_classes.rpt POWER_LAYOUT=$(ECO2_FLOW_DIR)/final \
	  POWER_NETLIST=$(ECO2_FLOW_DIR)/final.v POWER_SPEF=$(ECO2_HANDOFF_DIR)/rlu_slice.spef \
	  POWER_SDC=$(ECO2_HANDOFF_DIR)/rlu_slice.func.sdc POWER_SIGNOFF=$(BUILD)/signoff/rlu_slice_eco2 \
	  VIRUS_ACTIVITY=$(ECO2_HANDOFF_DIR)/rlu_slice.virus.saif

# The patched copy's protocol models, and their planted faults, outside CI as for the release.
eco2-model: eco2-source
	$(MAKE) --no-print-directory -C $(ECO2_DIR)/src -f model/model.mk model

eco2-model-faults: eco2-source
	$(MAKE) --no-print-directory -C $(ECO2_DIR)/src -f model/model.mk model-faults

# PROJECT CHECKS OF THE ECO LEVEL
# Scan shift, reset assertion, cell mix and clock skew on the ECO's layout, and the four-state
# reset check on the patched RTL and its netlist.
eco2-checks: eco2-handoff eco2-synth check-reset-liberty
	@mkdir -p $(ECO2_CHECKS_DIR)
	$(call scan_shift,$(ECO2_FLOW_DIR)/final.v,$(ECO2_CHECKS_DIR)/scan)
	$(call reset_check,$(ECO2_FLOW_DIR)/final.v,$(ECO2_CHECKS_DIR)/reset_assertion.rpt,rst_n rst_ring_n)
	python3 scripts/cell_mix.py $(ECO2_FLOW_DIR)/final.def --slvt-limit $(SLVT_LIMIT_PCT) \
	  --report $(ECO2_CHECKS_DIR)/cell_mix.rpt
	for corner in $(SKEW_CORNERS); do \
	  $(FLOW_ENV) SKEW_LAYOUT=$(ECO2_FLOW_DIR)/final.odb SKEW_SPEF=$(ECO2_HANDOFF_DIR)/rlu_slice.spef \
	    SKEW_CORNER=$$corner SKEW_REPORT=$(ECO2_CHECKS_DIR)/skew_$$corner.rpt $(FLOW_RUN) scripts/clock_skew.tcl \
	    > $(ECO2_CHECKS_DIR)/skew_$$corner.log 2>&1 || { tail -20 $(ECO2_CHECKS_DIR)/skew_$$corner.log; exit 1; }; \
	done
	python3 scripts/clock_skew.py $(foreach corner,$(SKEW_CORNERS),$(ECO2_CHECKS_DIR)/skew_$(corner).rpt) \
	  --limit-ps $(SKEW_LIMIT_PS) --macro-pins $(MACRO_CLOCK_PINS) --summary $(ECO2_CHECKS_DIR)/skew_summary.rpt
	$(STAGE) files $(ECO2_DESIGN) $(ECO2_CHECKS_DIR)/rtl.f
	$(call four_state_run,rlu_xstate_tb,-f $(ECO2_CHECKS_DIR)/rtl.f $(MACRO_MODELS) $(XSTATE_BENCH),$(ECO2_CHECKS_DIR)/xstate_rtl.log,xstate:)
	python3 scripts/sim_netlist.py $(ECO2_SYNTH_DIR)/rlu_slice.v $(ECO2_CHECKS_DIR)/rlu_slice.sim.v
	$(call four_state_run,rlu_xstate_tb,$(ECO2_CHECKS_DIR)/rlu_slice.sim.v $(MACRO_MODELS) $(XSTATE_BENCH),$(ECO2_CHECKS_DIR)/xstate_netlist.log,xstate:)

SIGNOFF_PREREQUISITES += eco2-checks eco2-equiv eco2-equiv-bad
SIGNOFF_REPORTS += eco2-budget eco2-paths eco2-layers eco2-model-diff eco2-check-views eco2-power eco2-manifest

# THE UNCACHED KEYS ON BAD DESIGNS
# The patched bench's latency run, whose second part looks up the ranges' edges, must pass on
# the patched RTL and fail on release 2.0's RTL and on each copy of the patched RTL with one
# range left out, in the four-state simulator.
ECO2_BAD_DIR := $(ECO2_DIR)/bad
ECO2_BAD_SAYS := inside the uncached range
ECO2_RANGES := this_network loopback multicast
TEST_CHECKS += eco2-bench-bad

# $(call eco2_run,NAME,RTL_FOLDER)
define eco2_run
	@mkdir -p $(ECO2_BAD_DIR)
	@$(SIM_BENCH_RUN) $(call sim_top,rlu_tb) \
	  $(2)/rlu_pkg.sv $$(ls $(2)/*.sv | grep -v /rlu_pkg.sv$$) $(MACRO_MODELS) $(ECO2_DIR)/src/tb/rlu_tb.sv \
	  $(ECO2_BENCH_RUN) +period_ns=0.943 > $(ECO2_BAD_DIR)/$(1).log 2>&1; echo $$? > $(ECO2_BAD_DIR)/$(1).status
endef

# $(call eco2_bad_run,NAME,RTL_FOLDER)
define eco2_bad_run
	$(call eco2_run,$(1),$(2))
	@if [ "$$(cat $(ECO2_BAD_DIR)/$(1).status)" = 0 ] && tail -n 1 $(ECO2_BAD_DIR)/$(1).log | grep -q "^BENCH PASS"; then \
	  echo "eco2-bench-bad: the latency run passed on $(1)" >&2; exit 1; fi
	$(call expect_failure,eco2-bench-bad ($(1)),$(ECO2_BAD_DIR)/$(1).log,$(ECO2_BAD_SAYS))
endef

eco2-bench-bad: eco2-source
	for range in $(ECO2_RANGES); do \
	  rm -rf $(ECO2_BAD_DIR)/$$range && mkdir -p $(ECO2_BAD_DIR)/$$range && cp $(ECO2_DIR)/src/rtl/*.sv $(ECO2_BAD_DIR)/$$range/; \
	  grep -q "^  assign dest_$$range = " $(ECO2_BAD_DIR)/$$range/rlu_threads.sv \
	    || { echo "eco2-bench-bad: no assign of dest_$$range in the patched RTL" >&2; exit 1; }; \
	  sed -i "s/^  assign dest_$$range = .*/  assign dest_$$range = 1'b0;/" $(ECO2_BAD_DIR)/$$range/rlu_threads.sv; \
	done
	$(call eco2_run,patched,$(ECO2_DIR)/src/rtl)
	@test "$$(cat $(ECO2_BAD_DIR)/patched.status)" = 0 && tail -n 1 $(ECO2_BAD_DIR)/patched.log | grep -q "^BENCH PASS" \
	  || { echo "eco2-bench-bad: the latency run failed on the patched RTL, see $(ECO2_BAD_DIR)/patched.log" >&2; exit 1; }
	$(call eco2_bad_run,release_2_0,rtl)
	$(call eco2_bad_run,this_network,$(ECO2_BAD_DIR)/this_network)
	$(call eco2_bad_run,loopback,$(ECO2_BAD_DIR)/loopback)
	$(call eco2_bad_run,multicast,$(ECO2_BAD_DIR)/multicast)

# The share of the mixed stream's keys that hit at the cache's lookup stage, in release 2.0
# and in the copy, from a copy of each bench with a counter. The bench itself counts repeats.
ECO2_HITS_DIR := $(ECO2_DIR)/hits

# $(call eco2_hit_run,NAME,RTL_FOLDER,BENCH)
define eco2_hit_run
	python3 scripts/hit_count_bench.py $(3) $(ECO2_HITS_DIR)/$(1)_tb.sv
	$(SIM_BENCH_RUN) $(call sim_top,rlu_tb) $(2)/rlu_pkg.sv $$(ls $(2)/*.sv | grep -v /rlu_pkg.sv$$) $(MACRO_MODELS) \
	  $(ECO2_HITS_DIR)/$(1)_tb.sv +test=mixed +period_ns=0.943 > $(ECO2_HITS_DIR)/$(1).log 2>&1 \
	  || { echo "eco2-hit-share: the mixed run failed on $(1), see $(ECO2_HITS_DIR)/$(1).log" >&2; exit 1; }
	@grep -q "^BENCH PASS$$" $(ECO2_HITS_DIR)/$(1).log && grep -q "^lookup hits: " $(ECO2_HITS_DIR)/$(1).log \
	  || { echo "eco2-hit-share: no pass or no hit count in $(ECO2_HITS_DIR)/$(1).log" >&2; exit 1; }
	@echo "$(1): $$(grep "^lookup hits: " $(ECO2_HITS_DIR)/$(1).log)" >> $(ECO2_HITS_DIR)/hits.rpt
endef

eco2-hit-share: eco2-source
	@rm -rf $(ECO2_HITS_DIR) && mkdir -p $(ECO2_HITS_DIR)
	$(call eco2_hit_run,release_2_0,rtl,tb/rlu_tb.sv)
	$(call eco2_hit_run,release_2_1,$(ECO2_DIR)/src/rtl,$(ECO2_DIR)/src/tb/rlu_tb.sv)
	cat $(ECO2_HITS_DIR)/hits.rpt

# The ECO level's constraints judged early on its synthesized netlist, as CI does for every
# level. Its layout starts from release 2.0's routed database, which CI does not build.
eco2-early: eco2-synth
	signoff run $(ECO2_CONFIG) --early $(ECO2_SYNTH_DIR)/rlu_slice.v --out $(ECO2_DIR)/signoff_early

# The patched bench on the patched RTL, in every landing.
eco2-test: eco2-source
	signoff run $(ECO2_CONFIG) --only bench --out $(ECO2_DIR)/signoff_bench

TEST_CHECKS += eco2-test

# HAND-OFF VIEWS OF RELEASE 2.1
# The LEF must equal release 2.0's, and the timing models are committed under
# handoff/release_2_1 and compared with flat timing as for release 2.0.
ECO2_RELEASE_VIEWS := handoff/release_2_1

eco2-handoff-views:
	@mkdir -p $(ECO2_RELEASE_VIEWS)
	cmp $(ECO2_HANDOFF_DIR)/rlu_slice.lef handoff/rlu_slice.lef
	cp $(foreach corner,$(HANDOFF_CORNERS),$(ECO2_HANDOFF_DIR)/rlu_slice_$(corner).lib) $(ECO2_RELEASE_VIEWS)/

# How far each timing model of release 2.1 moved from release 2.0's committed one.
eco2-model-diff:
	for corner in $(HANDOFF_CORNERS); do \
	  echo "corner $$corner"; \
	  python3 scripts/liberty_diff.py handoff/rlu_slice_$$corner.lib $(ECO2_HANDOFF_DIR)/rlu_slice_$$corner.lib --top 5 \
	    || exit 1; \
	done | tee $(ECO2_DIR)/model_diff.rpt

eco2-check-views:
	$(MAKE) --no-print-directory check-views HANDOFF_DIR=$(ECO2_HANDOFF_DIR)

eco2-manifest:
	$(call view_manifest,$(ECO2_HANDOFF_DIR))

.PHONY: eco2-source eco2-synth eco2-layout eco2-gds eco2-handoff eco2-equiv eco2-equiv-bad eco2-budget \
  eco2-paths eco2-layers eco2-picture eco2-power eco2-model eco2-model-faults eco2-checks eco2-bench-bad eco2-hit-share eco2-early eco2-test \
  eco2-handoff-views eco2-model-diff eco2-check-views eco2-manifest
