# ECO 1, RELEASE 1.1
# A leaf that holds a reserved result code is answered but not filled. The RTL, testbench and
# model change is eco/eco1.patch, applied to a copy under build/eco1, where the patched RTL is
# synthesized as the equivalence reference alone. The layout is release 1.0's routed
# database, changed by flow/eco1.tcl.
ECO1_DIR := $(BUILD)/eco1
ECO1_DESIGN := $(ECO1_DIR)/design.json
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_FLOW_DIR := $(ECO1_DIR)/flow
ECO1_HANDOFF_DIR := $(ECO1_DIR)/handoff
ECO1_CHECKS_DIR := $(ECO1_DIR)/checks
ECO1_CONFIG := signoff/rlu_slice_eco1.toml
ECO1_ENV = FLOW_RESULTS=$(ECO1_FLOW_DIR) FLOW_SDC=$(FLOW_SDC) FLOW_HOOKS=$(ECO_HOOKS) \
  ECO_START=$(FLOW_DIR)/final.odb ECO_RESULTS=$(ECO1_FLOW_DIR)
ECO_SIGNOFF_CONFIGS += $(ECO1_CONFIG)
CLEAN_PATHS += $(ECO1_DIR)

eco1-source:
	python3 scripts/eco_source.py --patch eco/eco1.patch --out $(ECO1_DIR)

eco1-synth: eco1-source
	$(call synth_copy,$(ECO1_DESIGN),$(ECO1_SYNTH_DIR))

eco1-layout: route
	@mkdir -p $(ECO1_FLOW_DIR)
	$(ECO1_ENV) $(STAGE) run --stamp $(ECO1_FLOW_DIR)/eco1.inputs \
	  --inputs flow/eco1.tcl flow/common.tcl flow/settings.tcl $(ECO_HOOKS) $(FLOW_DIR)/final.odb $(FLOW_SDC) \
	  --outputs $(ECO1_FLOW_DIR)/final.odb $(ECO1_FLOW_DIR)/final.def $(ECO1_FLOW_DIR)/final.v \
	  --value "$(PNR_VERSION)" "flags: $(PNR_FLAGS)" --log $(ECO1_FLOW_DIR)/eco1.log -- \
	  $(FLOW_RUN) flow/eco1.tcl
	cat $(ECO1_FLOW_DIR)/eco1.rpt

eco1-gds: eco1-layout
	$(STAGE) run --stamp $(ECO1_FLOW_DIR)/final_gds.inputs \
	  --inputs scripts/gds_merge.py $(ECO1_FLOW_DIR)/final.def $(GDS_LIBRARIES) \
	  --outputs $(ECO1_FLOW_DIR)/final.gds --log $(ECO1_FLOW_DIR)/gds.log -- \
	  python3 scripts/gds_merge.py --def $(ECO1_FLOW_DIR)/final.def --top rlu_slice \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --lef $(LAYOUT_LEFS) --gds $(GDS_LIBRARIES) \
	  --allow-empty 'fake*' --out $(ECO1_FLOW_DIR)/final.gds

eco1-handoff: eco1-gds
	$(call write_views,$(ECO1_FLOW_DIR),$(ECO1_HANDOFF_DIR))

# The change on spare cells alone, at three places, kept to show the paths that it misses.
# A trial ends with a database and its timing even where the router's checks fail it.
ECO1_METAL_DIR := $(ECO1_DIR)/metal
ECO1_METAL_PLACES := outputs write_enable inputs

eco1-metal: route
	for place in $(ECO1_METAL_PLACES); do \
	  mkdir -p $(ECO1_METAL_DIR)/$$place; \
	  FLOW_RESULTS=$(ECO1_METAL_DIR)/$$place FLOW_SDC=$(FLOW_SDC) FLOW_HOOKS=$(ECO_HOOKS) ECO_PLACE=$$place \
	    ECO_START=$(FLOW_DIR)/final.odb ECO_RESULTS=$(ECO1_METAL_DIR)/$$place $(FLOW_RUN) flow/eco1_metal.tcl \
	    > $(ECO1_METAL_DIR)/$$place/eco1.log 2>&1; \
	  test -s $(ECO1_METAL_DIR)/$$place/final.odb || { tail -20 $(ECO1_METAL_DIR)/$$place/eco1.log; exit 1; }; \
	  grep -E "^(worst slack|Check)" $(ECO1_METAL_DIR)/$$place/eco1.log; \
	done

# Paths through the fill enable in release 1.0 and after the ECO, one corner a session.
eco1-fill-paths: eco1-layout
	for release in 1.0 1.1; do \
	  layout=$(FLOW_DIR)/final.odb; test $$release = 1.0 || layout=$(ECO1_FLOW_DIR)/final.odb; \
	  for corner in SS FF; do \
	    $(FLOW_ENV) PATHS_LAYOUT=$$layout PATHS_CORNER=$$corner PATHS_REPORT=$(ECO1_DIR)/fill_paths_$${release}_$$corner.rpt \
	      $(FLOW_RUN) scripts/fill_paths.tcl > $(ECO1_DIR)/fill_paths_$${release}_$$corner.log 2>&1 \
	      || { tail -20 $(ECO1_DIR)/fill_paths_$${release}_$$corner.log; exit 1; }; \
	  done; \
	done
	cat $(ECO1_DIR)/fill_paths_*_SS.rpt $(ECO1_DIR)/fill_paths_*_FF.rpt

# The nets whose wiring the ECO changed and the metal and via layers of the changes, the
# masks that a respin in metal would need.
eco1-layers: eco1-layout
	python3 scripts/eco_layers.py $(FLOW_DIR)/final.def $(ECO1_FLOW_DIR)/final.def --report $(ECO1_DIR)/layers.rpt

# The comparison must stop on a layout cut short before its nets.
TEST_CHECKS += eco1-layers-bad

eco1-layers-bad:
	@mkdir -p $(ECO1_DIR)
	@sed '/^NETS /,$$d' tests/cases/floorplan_bad.def > $(ECO1_DIR)/layers_bad.def
	@if python3 scripts/eco_layers.py tests/cases/floorplan_bad.def $(ECO1_DIR)/layers_bad.def \
	  --report $(ECO1_DIR)/layers_bad.rpt > $(ECO1_DIR)/layers_bad.log 2>&1; then \
	  echo "eco1-layers-bad: a layout without nets passed" >&2; exit 1; fi
	$(call expect_failure,eco1-layers-bad,$(ECO1_DIR)/layers_bad.log,has no NETS section)

# The patched copy's protocol models, in which a walk may end in a leaf parked on a reserved
# code, with release 1.0's planted faults and the copy's own (a parked leaf that fills, in each
# model). The copy's model.mk lists them.
eco1-model: eco1-source
	$(MAKE) --no-print-directory -C $(ECO1_DIR)/src -f model/model.mk model model-faults

# The ECO's cells and nets over the routed layout around them, for the run record.
eco1-picture: eco1-layout
	LAYOUT_DEF=$(ECO1_FLOW_DIR)/final.def LAYOUT_PNG=$(ECO1_DIR)/eco1.png LAYOUT_VIEW=eco LAYOUT_WIDTH=900 \
	  $(PICTURE_RUN)
	convert $(ECO1_DIR)/eco1.png -colors 64 PNG8:runs/eco1.png

# PROJECT CHECKS OF THE ECO LEVEL
# Scan shift, reset assertion, cell mix and clock skew on the ECO's layout, and the four-state
# reset check on the patched RTL and its netlist.
eco1-checks: eco1-handoff eco1-synth check-reset-liberty
	@mkdir -p $(ECO1_CHECKS_DIR)
	$(call scan_shift,$(ECO1_FLOW_DIR)/final.v,$(ECO1_CHECKS_DIR)/scan)
	$(call reset_check,$(ECO1_FLOW_DIR)/final.v,$(ECO1_CHECKS_DIR)/reset_assertion.rpt,rst_n rst_ring_n)
	python3 scripts/cell_mix.py $(ECO1_FLOW_DIR)/final.def --slvt-limit $(SLVT_LIMIT_PCT) \
	  --report $(ECO1_CHECKS_DIR)/cell_mix.rpt
	for corner in $(SKEW_CORNERS); do \
	  $(FLOW_ENV) SKEW_LAYOUT=$(ECO1_FLOW_DIR)/final.odb SKEW_SPEF=$(ECO1_HANDOFF_DIR)/rlu_slice.spef \
	    SKEW_CORNER=$$corner SKEW_REPORT=$(ECO1_CHECKS_DIR)/skew_$$corner.rpt $(FLOW_RUN) scripts/clock_skew.tcl \
	    > $(ECO1_CHECKS_DIR)/skew_$$corner.log 2>&1 || { tail -20 $(ECO1_CHECKS_DIR)/skew_$$corner.log; exit 1; }; \
	done
	python3 scripts/clock_skew.py $(foreach corner,$(SKEW_CORNERS),$(ECO1_CHECKS_DIR)/skew_$(corner).rpt) \
	  --limit-ps $(SKEW_LIMIT_PS) --macro-pins $(MACRO_CLOCK_PINS) --summary $(ECO1_CHECKS_DIR)/skew_summary.rpt
	$(STAGE) files $(ECO1_DESIGN) $(ECO1_CHECKS_DIR)/rtl.f
	$(call four_state_run,rlu_xstate_tb,-f $(ECO1_CHECKS_DIR)/rtl.f $(MACRO_MODELS) $(XSTATE_BENCH),$(ECO1_CHECKS_DIR)/xstate_rtl.log,xstate:)
	python3 scripts/sim_netlist.py $(ECO1_SYNTH_DIR)/rlu_slice.v $(ECO1_CHECKS_DIR)/rlu_slice.sim.v
	$(call four_state_run,rlu_xstate_tb,$(ECO1_CHECKS_DIR)/rlu_slice.sim.v $(MACRO_MODELS) $(XSTATE_BENCH),$(ECO1_CHECKS_DIR)/xstate_netlist.log,xstate:)

SIGNOFF_PREREQUISITES += eco1-checks
SIGNOFF_REPORTS += eco1-fill-paths eco1-layers eco1-model-diff eco1-check-views eco1-manifest eco1-power-rule \
  eco1-equiv-final

# THE RESERVED-LEAF RUN ON BAD DESIGNS
# The patched bench's update run must fail on release 1.0's RTL and on the patched RTL with
# the gating taken out again (eco/eco1_ungated.patch), each in the four-state simulator, and
# pass there on the patched RTL.
ECO1_BAD_DIR := $(ECO1_DIR)/bad
ECO1_BAD_TEST := update
ECO1_BAD_SAYS := reserved
TEST_CHECKS += eco1-bench-bad

# $(call eco1_run,NAME,RTL_FOLDER)
define eco1_run
	@mkdir -p $(ECO1_BAD_DIR)
	@$(SIM_BENCH_RUN) $(call sim_top,rlu_tb) \
	  $(2)/rlu_pkg.sv $$(ls $(2)/*.sv | grep -v /rlu_pkg.sv$$) $(MACRO_MODELS) $(ECO1_DIR)/src/tb/rlu_tb.sv \
	  +test=$(ECO1_BAD_TEST) +period_ns=0.943 > $(ECO1_BAD_DIR)/$(1).log 2>&1; echo $$? > $(ECO1_BAD_DIR)/$(1).status
endef

# $(call eco1_bad_run,NAME,RTL_FOLDER)
define eco1_bad_run
	$(call eco1_run,$(1),$(2))
	@if [ "$$(cat $(ECO1_BAD_DIR)/$(1).status)" = 0 ] && grep -q "^BENCH PASS" $(ECO1_BAD_DIR)/$(1).log; then \
	  echo "eco1-bench-bad: the $(ECO1_BAD_TEST) run passed on $(1)" >&2; exit 1; fi
	$(call expect_failure,eco1-bench-bad ($(1)),$(ECO1_BAD_DIR)/$(1).log,$(ECO1_BAD_SAYS))
endef

eco1-bench-bad: eco1-source
	rm -rf $(ECO1_BAD_DIR)/ungated
	mkdir -p $(ECO1_BAD_DIR)/ungated
	cp $(ECO1_DIR)/src/rtl/*.sv $(ECO1_BAD_DIR)/ungated/
	patch -p2 --fuzz=0 --no-backup-if-mismatch -d $(ECO1_BAD_DIR)/ungated -i $(CURDIR)/eco/eco1_ungated.patch
	$(call eco1_run,patched,$(ECO1_DIR)/src/rtl)
	@test "$$(cat $(ECO1_BAD_DIR)/patched.status)" = 0 && tail -n 1 $(ECO1_BAD_DIR)/patched.log | grep -q "^BENCH PASS" \
	  || { echo "eco1-bench-bad: the $(ECO1_BAD_TEST) run failed on the patched RTL, see $(ECO1_BAD_DIR)/patched.log" >&2; exit 1; }
	$(call eco1_bad_run,release_1_0,rtl)
	$(call eco1_bad_run,ungated,$(ECO1_BAD_DIR)/ungated)

# The ECO level's constraints judged early on its synthesized netlist, as CI does for every
# level. Its layout starts from release 1.0's routed database, which CI does not build.
eco1-early: eco1-synth
	signoff run $(ECO1_CONFIG) --early $(ECO1_SYNTH_DIR)/rlu_slice.v --out $(ECO1_DIR)/signoff_early

# The patched bench on the patched RTL, in every landing.
eco1-test: eco1-source
	signoff run $(ECO1_CONFIG) --only bench --out $(ECO1_DIR)/signoff_bench

TEST_CHECKS += eco1-test

# HAND-OFF VIEWS OF RELEASE 1.1
# The LEF must equal release 1.0's, and the timing models are committed under
# handoff/release_1_1 and compared with flat timing as for release 1.0.
ECO1_RELEASE_VIEWS := handoff/release_1_1

eco1-handoff-views:
	@mkdir -p $(ECO1_RELEASE_VIEWS)
	cmp $(ECO1_HANDOFF_DIR)/rlu_slice.lef handoff/rlu_slice.lef
	cp $(foreach corner,$(HANDOFF_CORNERS),$(ECO1_HANDOFF_DIR)/rlu_slice_$(corner).lib) $(ECO1_RELEASE_VIEWS)/

# How far each timing model of release 1.1 moved from release 1.0's committed one.
eco1-model-diff:
	for corner in $(HANDOFF_CORNERS); do \
	  echo "corner $$corner"; \
	  python3 scripts/liberty_diff.py handoff/rlu_slice_$$corner.lib $(ECO1_HANDOFF_DIR)/rlu_slice_$$corner.lib --top 5 \
	    || exit 1; \
	done | tee $(ECO1_DIR)/model_diff.rpt

# The comparison must stop on a model cut short.
TEST_CHECKS += eco1-model-diff-bad

eco1-model-diff-bad:
	@mkdir -p $(ECO1_DIR)
	@head -n 20000 handoff/rlu_slice_SS.lib > $(ECO1_DIR)/model_bad.lib
	@if python3 scripts/liberty_diff.py handoff/rlu_slice_SS.lib $(ECO1_DIR)/model_bad.lib \
	  > $(ECO1_DIR)/model_diff_bad.log 2>&1; then echo "eco1-model-diff-bad: a model cut short passed" >&2; exit 1; fi
	$(call expect_failure,eco1-model-diff-bad,$(ECO1_DIR)/model_diff_bad.log,the models differ in their tables)

eco1-check-views:
	$(MAKE) --no-print-directory check-views HANDOFF_DIR=$(ECO1_HANDOFF_DIR)

eco1-manifest:
	$(call view_manifest,$(ECO1_HANDOFF_DIR))

# The ECO level's routed netlist, fill left out, proved equal to the patched RTL by the
# project's own equivalence run, beside the sign-off's. Like the power rule, these read the
# views that make signoff built and judged, and write none again; a missing view fails.
eco1-equiv-final: eco1-synth
	@test -s $(ECO1_HANDOFF_DIR)/rlu_slice.v \
	  || { echo "eco1-equiv-final: no $(ECO1_HANDOFF_DIR)/rlu_slice.v (make eco1-handoff first)" >&2; exit 1; }
	$(call equiv_copy,eco1_final,$(ECO1_HANDOFF_DIR)/rlu_slice.v,$(ECO1_SYNTH_DIR))

# The same run must refuse release 1.0's routed netlist, which fills a reserved-code leaf.
eco1-equiv-final-bad: eco1-synth
	@test -s $(HANDOFF_DIR)/rlu_slice.v \
	  || { echo "eco1-equiv-final-bad: no $(HANDOFF_DIR)/rlu_slice.v (make handoff first)" >&2; exit 1; }
	@mkdir -p $(ECO1_DIR) $(EQ_DIR)
	@if $(call equiv_copy_run,eco1_final_bad,$(HANDOFF_DIR)/rlu_slice.v,$(ECO1_SYNTH_DIR)) \
	  > $(ECO1_DIR)/equiv_final_bad.log 2>&1; then \
	  echo "eco1-equiv-final-bad: release 1.0's netlist passed against the patched RTL" >&2; exit 1; fi
	$(call expect_failure,eco1-equiv-final-bad,$(ECO1_DIR)/equiv_final_bad.log,$(EQ_NOT_EQUAL))

# Power by the 4 mW rule on the ECO level: its layout, netlist, parasitics and sign-off run.
# The access rates are release 1.0's RTL runs, since the virus and mixed streams hold no
# reserved leaf; the ECO's netlist must see the same windows cycle for cycle.
ECO1_POWER_DIR := $(ECO1_DIR)/power

eco1-power-rule:
	$(MAKE) --no-print-directory power-rule POWER_DIR=$(ECO1_POWER_DIR) POWER_REPORT=$(ECO1_DIR)/power_rule.rpt \
	  POWER_LAYOUT=$(ECO1_FLOW_DIR)/final POWER_NETLIST=$(ECO1_FLOW_DIR)/final.v \
	  POWER_SPEF=$(ECO1_HANDOFF_DIR)/rlu_slice.spef POWER_SDC=$(ECO1_HANDOFF_DIR)/rlu_slice.func.sdc \
	  POWER_SIGNOFF=$(BUILD)/signoff/rlu_slice_eco1 VIRUS_ACTIVITY=$(ECO1_POWER_DIR)/rlu_slice.virus.saif \
	  SIGNOFF_CONFIG=signoff/rlu_slice_eco1.toml

.PHONY: eco1-source eco1-synth eco1-layout eco1-gds eco1-handoff eco1-metal eco1-fill-paths eco1-checks \
  eco1-bench-bad eco1-test eco1-handoff-views eco1-check-views eco1-manifest eco1-layers eco1-layers-bad eco1-model eco1-model-diff eco1-model-diff-bad eco1-early eco1-picture eco1-power-rule eco1-equiv-final eco1-equiv-final-bad
