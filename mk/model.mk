# MURPHI MODELS

model_default_goal := $(.DEFAULT_GOAL)

MODEL_DIR ?= build/model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16 -pthread
MODEL_THREADS := 4
MODEL_LIMIT := 300

# Each run is a model, an optional edit of one build option, and the outcome:
# "pass", or the message that its failure must show. Runs that must fail use
# one thread, so that their first error and its trace repeat.
MODEL_RUNS := \
  bin_counter \
  bin_counter_no_clear \
  bin_counter_forward_1 \
  bin_counter_forward_2 \
  bin_counter_oldest_first \
  bin_counter_match_bin \
  stream_order \
  stream_order_one_line \
  stream_order_flush_at_crossbar \
  stream_order_no_close_only \
  stream_order_hold_last_batch

bin_counter.source := bin_counter
bin_counter.expect := pass

bin_counter_no_clear.source := bin_counter
bin_counter_no_clear.edit := s/^  CLEAR_AFTER_RESET: true;/  CLEAR_AFTER_RESET: false;/
bin_counter_no_clear.expect := count in macro

bin_counter_forward_1.source := bin_counter
bin_counter_forward_1.edit := s/^  FORWARD_DEPTH: 3;/  FORWARD_DEPTH: 1;/
bin_counter_forward_1.expect := returned value

bin_counter_forward_2.source := bin_counter
bin_counter_forward_2.edit := s/^  FORWARD_DEPTH: 3;/  FORWARD_DEPTH: 2;/
bin_counter_forward_2.expect := returned value

bin_counter_oldest_first.source := bin_counter
bin_counter_oldest_first.edit := s/^  YOUNGEST_FIRST: true;/  YOUNGEST_FIRST: false;/
bin_counter_oldest_first.expect := returned value

bin_counter_match_bin.source := bin_counter
bin_counter_match_bin.edit := s/^  MATCH_WORD: true;/  MATCH_WORD: false;/
bin_counter_match_bin.expect := returned value

stream_order.source := stream_order
stream_order.expect := pass

stream_order_one_line.source := stream_order
stream_order_one_line.edit := s/^  OPEN_LINES: 2;/  OPEN_LINES: 1;/
stream_order_one_line.expect := pass

stream_order_flush_at_crossbar.source := stream_order
stream_order_flush_at_crossbar.edit := s/^  FLUSH_AS_MARKER: true;/  FLUSH_AS_MARKER: false;/
stream_order_flush_at_crossbar.expect := element in the wrong batch

stream_order_no_close_only.source := stream_order
stream_order_no_close_only.edit := s/^  CLOSE_ONLY_ENTRIES: true;/  CLOSE_ONLY_ENTRIES: false;/
stream_order_no_close_only.expect := element in the wrong batch

stream_order_hold_last_batch.source := stream_order
stream_order_hold_last_batch.edit := s/^  ISSUE_AT_BATCH_END: true;/  ISSUE_AT_BATCH_END: false;/
stream_order_hold_last_batch.expect := deadlock

# A state with only self-loops is a deadlock in the cycle model. The message
# model has a rule for its finished state, so there a stuck state is one.
bin_counter.deadlock := stuttering
stream_order.deadlock := stuck

.PHONY: model $(addprefix model-,$(MODEL_RUNS))

model: $(addprefix model-,$(MODEL_RUNS))
	@echo "model: all $(words $(MODEL_RUNS)) runs gave their expected outcome"

# A variant whose edit matched nothing would repeat its model, so it stops.
# The lock keeps to one verifier at a time under make -j, because each one
# takes every thread that it was built for.
define model_run
$(MODEL_DIR)/$(1).m: murphi/$($(1).source).m mk/model.mk
	@mkdir -p $(MODEL_DIR)
	sed -e '$($(1).edit)' $$< > $$@.tmp
	@if [ -n '$($(1).edit)' ] && cmp -s $$< $$@.tmp; then \
	  echo "model: edit for $(1) matched nothing in $$<"; rm -f $$@.tmp; exit 1; fi
	mv $$@.tmp $$@

$(MODEL_DIR)/$(1).c: $(MODEL_DIR)/$(1).m
	$(RUMUR) --quiet --threads $(if $(filter pass,$($(1).expect)),$(MODEL_THREADS),1) \
	  --deadlock-detection $($($(1).source).deadlock) --output $$@ $$<

$(MODEL_DIR)/$(1).verifier: $(MODEL_DIR)/$(1).c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $$@ $$<

model-$(1): $(MODEL_DIR)/$(1).verifier
	@log=$(MODEL_DIR)/$(1).log; \
	flock $(MODEL_DIR)/.lock timeout $(MODEL_LIMIT) $$< > $$$$log 2>&1; status=$$$$?; \
	summary=$$$$(grep -A 2 '^State Space Explored' $$$$log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	found=$$$$(awk '/error trace for the error/ { getline; getline; sub(/^[ \t]+/, ""); print; exit }' $$$$log); \
	if [ $$$$status -eq 124 ]; then \
	  echo "$(1): FAIL, ran past $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ -z "$$$$summary" ]; then \
	  echo "$(1): FAIL, no state count in $$$$log (exit status $$$$status)"; exit 1; fi; \
	if [ '$($(1).expect)' = pass ]; then \
	  if [ $$$$status -ne 0 ] || ! grep -q 'No error found' $$$$log; then \
	    echo "$(1): FAIL, exit status $$$$status, $$$$summary $$$$found"; \
	    grep 'not hit' $$$$log; exit 1; fi; \
	  echo "$(1): pass, $$$$summary"; \
	else \
	  if [ $$$$status -eq 0 ] || ! echo "$$$$found" | grep -q '$($(1).expect)'; then \
	    echo "$(1): FAIL, expected a failure on '$($(1).expect)', got '$$$$found'"; exit 1; fi; \
	  echo "$(1): fails as expected ($$$$found), $$$$summary"; \
	fi
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_run,$(run))))

.DEFAULT_GOAL := $(model_default_goal)
