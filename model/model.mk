# MODEL CHECKING

MODEL_DIR     := model
MODEL_BUILD   := $(BUILD)/model
MODEL_RUNS    := credit_protocol buffer_pipeline buffer_pipeline_one_vc buffer_pipeline_short_queue \
                 buffer_pipeline_full_pool vc_order
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc

.PHONY: model model-check-tools model-keep-vc model-refusal-wins
.SECONDARY: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.c) $(MODEL_RUNS:%=$(MODEL_BUILD)/%.verifier) \
            $(MODEL_BUILD)/vc_order_keep_vc.c $(MODEL_BUILD)/vc_order_keep_vc.verifier \
            $(MODEL_BUILD)/buffer_pipeline_refusal_wins.c $(MODEL_BUILD)/buffer_pipeline_refusal_wins.verifier

model: $(MODEL_RUNS:%=model-run-%)

model-check-tools:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (apt-get install rumur)" >&2; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: $(MODEL_CC) not found" >&2; exit 1; }

# OTHER SIZE SETS OF THE BUFFER MODEL

$(MODEL_BUILD)/buffer_pipeline_one_vc.m: $(MODEL_DIR)/buffer_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  ONE_VC: false;/  ONE_VC: true;/' $< > $@
	@grep -q '^  ONE_VC: true;' $@ || { echo "model: size switch not found in $<" >&2; rm -f $@; exit 1; }

$(MODEL_BUILD)/buffer_pipeline_short_queue.m: $(MODEL_DIR)/buffer_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  SHORT_QUEUE: false;/  SHORT_QUEUE: true;/' $< > $@
	@grep -q '^  SHORT_QUEUE: true;' $@ || { echo "model: queue switch not found in $<" >&2; rm -f $@; exit 1; }

$(MODEL_BUILD)/buffer_pipeline_full_pool.m: $(MODEL_DIR)/buffer_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  FULL_POOL: false;/  FULL_POOL: true;/' $< > $@
	@grep -q '^  FULL_POOL: true;' $@ || { echo "model: pool switch not found in $<" >&2; rm -f $@; exit 1; }

# REFUSAL AHEAD OF A RESUME

# The lookup wait is set by a refusal even in the cycle of the VC's resume, as
# request control did before the fix.
$(MODEL_BUILD)/buffer_pipeline_refusal_wins.m: $(MODEL_DIR)/buffer_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  FULL_POOL: false;/  FULL_POOL: true;/' \
	    -e 's/:= !resume & (refused & hold_vc = vc | s\.lookup_wait\[vc\]);/:= refused \& hold_vc = vc | !resume \& s.lookup_wait[vc];/' \
	    $< > $@
	@grep -q '^  FULL_POOL: true;' $@ && grep -q ':= refused & hold_vc = vc | !resume & s.lookup_wait\[vc\];' $@ \
	  || { echo "model: pool switch or lookup wait rule not found in $<" >&2; rm -f $@; exit 1; }

$(MODEL_BUILD)/buffer_pipeline_refusal_wins.c: MODEL_THREADS = 1

# NETWORK WITHOUT THE OUTPUT VC RULE

$(MODEL_BUILD)/vc_order_keep_vc.m: $(MODEL_DIR)/vc_order.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  KEEP_VC: false;/  KEEP_VC: true;/' $< > $@
	@grep -q '^  KEEP_VC: true;' $@ || { echo "model: VC switch not found in $<" >&2; rm -f $@; exit 1; }

# One thread searches breadth first, so the trace is a shortest one.
$(MODEL_BUILD)/vc_order_keep_vc.c: MODEL_THREADS = 1

# GENERATE, COMPILE AND RUN

# The full-pool run takes nine to ten minutes on four threads, most of it in
# the liveness proof.
model-run-buffer_pipeline_full_pool: MODEL_TIMEOUT = 900

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-check-tools
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-check-tools
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# The verifier runs every time. A pass needs exit status 0 and the verifier's
# own closing line, so a run that stops early or times out fails.
model-run-%: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $* (time-out $(MODEL_TIMEOUT) s)"
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* FAILED, timed out after $(MODEL_TIMEOUT) s" >&2; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -A3 "error trace for\|not hit\|violated" $(MODEL_BUILD)/$*.log | head -20 >&2; \
	  echo "model: $* FAILED (status $$status), trace in $(MODEL_BUILD)/$*.log" >&2; exit 1; \
	fi; \
	echo "model: $* passed, $$(grep -o '[0-9]* states' $(MODEL_BUILD)/$*.log | tail -1) in $$seconds s"

# This variant must break the lookup wait invariant, so it passes only on that
# report. It is not part of make model.
model-refusal-wins: $(MODEL_BUILD)/buffer_pipeline_refusal_wins.verifier
	@echo "model: checking buffer_pipeline_full_pool with a refusal ahead of a resume (must fail)"
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/buffer_pipeline_refusal_wins.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] \
	   || ! grep -q 'invariant "lookup wait only while the look-ahead is paused" failed' $(MODEL_BUILD)/buffer_pipeline_refusal_wins.log; then \
	  echo "model: buffer_pipeline_refusal_wins FAILED, lookup wait invariant held (status $$status)" >&2; exit 1; \
	fi; \
	echo "model: buffer_pipeline_refusal_wins breaks the lookup wait invariant after $$(grep -c 'Rule .* fired' $(MODEL_BUILD)/buffer_pipeline_refusal_wins.log) cycles, trace in $(MODEL_BUILD)/buffer_pipeline_refusal_wins.log"

# This variant must deadlock, so it passes only on the verifier's deadlock
# report. It is not part of make model.
model-keep-vc: $(MODEL_BUILD)/vc_order_keep_vc.verifier
	@echo "model: checking vc_order with every packet kept in its VC (must deadlock)"
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/vc_order_keep_vc.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q "^[[:space:]]*deadlock" $(MODEL_BUILD)/vc_order_keep_vc.log; then \
	  echo "model: vc_order_keep_vc FAILED, no deadlock found (status $$status)" >&2; exit 1; \
	fi; \
	echo "model: vc_order_keep_vc deadlocks after $$(grep -c 'Rule .* fired' $(MODEL_BUILD)/vc_order_keep_vc.log) rules, trace in $(MODEL_BUILD)/vc_order_keep_vc.log"
