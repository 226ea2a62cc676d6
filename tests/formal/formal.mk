# MUTANT PROOFS
# Two mutants of the sign-off's draw change no port of rlu_threads. Each proof runs the unit beside
# a copy that carries the mutant (tests/formal/NAME.sed), on the same free inputs, from a start of
# zeros with scan_en held at 0, and shows by induction that every output agrees in every cycle.
# The bad copy fills walks that stop without a leaf, which the ports see, so its run must find a
# trace.
FORMAL_DIR := $(BUILD)/checks/formal
FORMAL_SBY := tests/formal/threads_pair.sby
FORMAL_PROOFS := done_leaf level_count
FORMAL_LIMIT := 1800
FORMAL_INPUTS := $(FORMAL_SBY) tests/formal/rlu_threads_pair.sv tests/formal/icg_model.sv rtl/rlu_pkg.sv \
  rtl/rlu_prefix_or.sv rtl/rlu_clock_gate.sv rtl/rlu_rr_arbiter.sv rtl/rlu_threads.sv
CLEAN_PATHS += $(FORMAL_DIR)

.PHONY: check-mutant-proofs check-mutant-proofs-bad

check-mutant-proofs: $(FORMAL_PROOFS:%=$(FORMAL_DIR)/%.proved)

$(FORMAL_DIR)/%.sv: rtl/rlu_threads.sv tests/formal/%.sed
	@mkdir -p $(@D)
	sed -e 's/^module rlu_threads$$/module rlu_threads_mutant/' -f tests/formal/$*.sed rtl/rlu_threads.sv > $@
	@if sed -e 's/^module rlu_threads$$/module rlu_threads_mutant/' rtl/rlu_threads.sv | cmp -s - $@; then \
	  rm -f $@; echo "$*: tests/formal/$*.sed changed nothing in rtl/rlu_threads.sv" >&2; exit 1; fi

# A time-out, an undecided induction or a log without the verdict is no proof.
$(FORMAL_DIR)/%.proved: $(FORMAL_DIR)/%.sv $(FORMAL_INPUTS)
	@rm -f $@
	@start=$$(date +%s); status=0; \
	timeout $(FORMAL_LIMIT) sby -f -d $(FORMAL_DIR)/$* $(FORMAL_SBY) $* > $(FORMAL_DIR)/$*.log 2>&1 || status=$$?; \
	if ! grep -q "DONE (PASS, rc=0)" $(FORMAL_DIR)/$*.log; then \
	  tail -n 20 $(FORMAL_DIR)/$*.log; echo "$*: not proved (exit $$status), see $(FORMAL_DIR)/$*.log" >&2; exit 1; fi; \
	echo "$*: every output of the copy equals the unit's in every cycle, by induction ($$(( $$(date +%s) - start )) s)" | tee $@

check-mutant-proofs-bad: $(FORMAL_DIR)/fill_stops.sv $(FORMAL_INPUTS)
	@rm -f $(FORMAL_DIR)/fill_stops.log
	@if timeout $(FORMAL_LIMIT) sby -f -d $(FORMAL_DIR)/fill_stops $(FORMAL_SBY) fill_stops \
	  > $(FORMAL_DIR)/fill_stops.log 2>&1; then \
	  echo "check-mutant-proofs-bad: a copy that fills walks that stop without a leaf passed" >&2; exit 1; fi
	$(call expect_failure,check-mutant-proofs-bad,$(FORMAL_DIR)/fill_stops.log,failed assertion rlu_threads_pair\.outputs_agree .* step [0-9]+)
