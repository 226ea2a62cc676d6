# MODEL CHECKING
MODEL_BUILD := build/model
MODEL_NAMES := rlu_messages rlu_pipeline
# The pipeline model with parked leaves took 200 s alone and runs longer under load.
MODEL_LIMIT := 450
MODEL_RUMUR := rumur --threads 4 --deadlock-detection stuck
MODEL_CFLAGS := -std=c11 -O3 -mcx16

.PHONY: model model-faults

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass)

$(MODEL_BUILD)/%.c: model/murphi/%.m
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(@D)
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.checker)

# A time-out, a crash or a log without the verdict fails the model.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.checker
	@rm -f $@
	@start=$$(date +%s); status=0; \
	timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: ran past $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then tail -n 60 $(MODEL_BUILD)/$*.log; echo "$*: failed"; exit 1; fi; \
	grep -q 'No error found' $(MODEL_BUILD)/$*.log || { echo "$*: no verdict"; exit 1; }; \
	echo "$*: $$(grep 'states, ' $(MODEL_BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//; s/[.]$$//')" \
	  "($$(( $$(date +%s) - start )) s in all)" | tee $@

# PLANTED FAULTS
# Each copy carries one fault and must stop with the named error. The threads
# race to the first error, so a fault that breaks two checks names both.
# pipeline_flush_collision needs lines in both sets, and set 0's key never
# fills here, so it is left to release 2.0's model, where it is caught.
MODEL_FAULTS := messages_generation messages_silent messages_ahead messages_stuck \
  messages_flush_generation messages_flush_wrap messages_flush_hold messages_flush_drain \
  messages_flush_miss messages_flush_clear messages_restart_order messages_parked_fill \
  messages_uncached_fill \
  pipeline_generation pipeline_round_end pipeline_forced_miss pipeline_idle_read \
  pipeline_flush_generation pipeline_flush_drain pipeline_flush_miss \
  pipeline_parked_fill pipeline_uncached_fill

messages_generation.model := rlu_messages
messages_generation.edit := s/^  GENERATIONS: 4;/  GENERATIONS: 2;/
messages_generation.error := stale result after the posting point

messages_silent.model := rlu_messages
messages_silent.edit := s/pending\[e\]\.silent := true;/pending[e].silent := false;/
messages_silent.error := every outstanding command is queued or pending

messages_ahead.model := rlu_messages
messages_ahead.edit := s/pending\[0\]\.state = Swept & pending\[0\]\.ahead = 0/pending[0].state = Swept/
messages_ahead.error := leaf released under a live walk

messages_stuck.model := rlu_messages
messages_stuck.edit := s/pending\[0\]\.ahead = 0$$/pending[0].ahead = 0 \& !pending[0].silent/
messages_stuck.error := "every command is acknowledged" violated

messages_flush_generation.model := rlu_messages
messages_flush_generation.edit := s/^  if !flushing then$$/  if false then/
messages_flush_generation.error := stale result after the posting point

messages_flush_wrap.model := rlu_messages
messages_flush_wrap.edit := s/^  GENERATIONS: 4;/  GENERATIONS: 3;/
messages_flush_wrap.error := stale result after the posting point

messages_flush_hold.model := rlu_messages
messages_flush_hold.edit := s/fifo_count > 0 & !blocked_valid & !flushing$$/fifo_count > 0 \& !blocked_valid/
messages_flush_hold.error := leaf released under a live walk

messages_flush_drain.model := rlu_messages
messages_flush_drain.edit := s/flushing & flush_cleared & flush_ahead = 0$$/flushing \& flush_cleared/
messages_flush_drain.error := leaf released under a live walk

messages_flush_miss.model := rlu_messages
messages_flush_miss.edit := s/if pending_count = 0 & !flushing then/if pending_count = 0 then/
messages_flush_miss.error := stale result after the posting point

messages_flush_clear.model := rlu_messages
messages_flush_clear.edit := s/flushing & flush_cleared & flush_ahead = 0$$/flushing \& flush_ahead = 0/
messages_flush_clear.error := stale result after the posting point

# moves the root write ahead of the leaf write and gives it the first tag
messages_restart_order.model := rlu_messages
messages_restart_order.edit := /send(WriteRoot, controller.target/d; \
  s/^  send(WriteLeaf, controller.target, 0, first);/  send(WriteRoot, controller.target, 0, first);\n  send(WriteLeaf, controller.target, 0, tag);/
messages_restart_order.error := leaf released while the pointer still selects it

# a parked leaf fills
messages_parked_fill.model := rlu_messages
messages_parked_fill.edit := s/postings = 0 & !leaf_parked\[rob\[r\]\.leaf\] then$$/postings = 0 then/
messages_parked_fill.error := parked result from the cache after the final leaf write

# a walk of a key to an uncached destination fills
messages_uncached_fill.model := rlu_messages
messages_uncached_fill.edit := s/if !rob\[r\]\.uncached & /if /
messages_uncached_fill.error := uncached destination answered from the cache

pipeline_generation.model := rlu_pipeline
pipeline_generation.edit := s/^  GENERATIONS: 4;/  GENERATIONS: 2;/
pipeline_generation.error := stale fill survived the round\|stale line survived the flush

pipeline_round_end.model := rlu_pipeline
pipeline_round_end.edit := s/ & !marking;/;/
pipeline_round_end.error := stale fill survived the round

pipeline_forced_miss.model := rlu_pipeline
pipeline_forced_miss.edit := s/k2.forced := pending_match(read_set) | flushing;/k2.forced := flushing;/
pipeline_forced_miss.error := stale result after the posting point

pipeline_idle_read.model := rlu_pipeline
pipeline_idle_read.edit := s/  read := old_k1.valid | .*/  read := old_k1.valid;/
pipeline_idle_read.error := "sweeper makes progress" failed

# the flush clear is dropped under a sweeper clear but its set still counts
pipeline_flush_collision.model := rlu_pipeline
pipeline_flush_collision.edit := s/flush_clear := flush_turn & !sweep_clear;/flush_clear := flush_turn;/
pipeline_flush_collision.error := stale line survived the flush

pipeline_flush_generation.model := rlu_pipeline
pipeline_flush_generation.edit := s/bump := ring_reset & !flushing;/bump := false;/
pipeline_flush_generation.error := stale line survived the flush

pipeline_flush_drain.model := rlu_pipeline
pipeline_flush_drain.edit := s/flush_set = SETS & flush_drained;/flush_set = SETS;/
pipeline_flush_drain.error := stale line survived the flush

pipeline_flush_miss.model := rlu_pipeline
pipeline_flush_miss.edit := s/k2.forced := pending_match(read_set) | flushing;/k2.forced := pending_match(read_set);/
pipeline_flush_miss.error := stale result after the ring reset

# a walk that ends in a parked leaf fills
pipeline_parked_fill.model := rlu_pipeline
pipeline_parked_fill.edit := s/ & !parked then$$/ then/
pipeline_parked_fill.error := parked result from the cache

# a walk of a key to an uncached destination fills
pipeline_uncached_fill.model := rlu_pipeline
pipeline_uncached_fill.edit := s/ & !walks\[finished\]\.uncached & !parked then$$/ \& !parked then/
pipeline_uncached_fill.error := uncached destination answered from the cache

model-faults: $(MODEL_FAULTS:%=$(MODEL_BUILD)/faults/%.caught)

$(MODEL_BUILD)/faults/%.caught: $(MODEL_NAMES:%=model/murphi/%.m)
	@mkdir -p $(@D)
	@rm -f $@
	sed -e '$($*.edit)' model/murphi/$($*.model).m > $(@D)/$*.m
	@! cmp -s model/murphi/$($*.model).m $(@D)/$*.m || { echo "$*: edit matched nothing"; exit 1; }
	$(MODEL_RUMUR) --output $(@D)/$*.c $(@D)/$*.m
	$(CC) $(MODEL_CFLAGS) -o $(@D)/$*.checker $(@D)/$*.c -lpthread
	@! timeout $(MODEL_LIMIT) $(@D)/$*.checker > $(@D)/$*.log 2>&1
	@grep -q '$($*.error)' $(@D)/$*.log || { echo "$*: not caught"; exit 1; }
	@echo "$*: $$(grep -o -m 1 '$($*.error)' $(@D)/$*.log) after $$(grep 'states, ' $(@D)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//; s/ states,.*/ states/')" | tee $@
