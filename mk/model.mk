# ==============================================================================
# model.mk
# Murphi models of the line tracking protocol
# ==============================================================================

MODEL_DIR     := model/murphi
MODEL_OUT     := $(BUILD)/model
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16

MODELS := glaze_messages glaze_pipeline

# ------------------------------------------------------------------------------
# Rules switched off, and the error each must then report
# ------------------------------------------------------------------------------
FAULTS := glaze_pipeline-R1_FIX glaze_pipeline-R4_FIX glaze_pipeline-R15_FIX \
          glaze_pipeline-HIT_BEFORE_BUFFER glaze_pipeline-RELEASE_TAKES_MERGE \
          glaze_pipeline-FENCE_TAKES_RELEASE glaze_pipeline-NO_FILL_AT_FENCE \
          glaze_pipeline-FORWARD_AFTER_P5 glaze_pipeline-READY_COUNTS_PROBES \
          glaze_messages-R7_FIX glaze_messages-R8_FIX glaze_messages-R14_FIX

expect.glaze_pipeline-R1_FIX              := invariant "one live entry per line" failed
expect.glaze_pipeline-R4_FIX              := invariant "every waiting request is held exactly once" failed
expect.glaze_pipeline-R15_FIX             := accepted demand finds the table full
expect.glaze_pipeline-HIT_BEFORE_BUFFER   := merge into a closed fill buffer list
expect.glaze_pipeline-RELEASE_TAKES_MERGE := invariant "every waiting request is held exactly once" failed
expect.glaze_pipeline-FENCE_TAKES_RELEASE := invariant "one live entry per line" failed
expect.glaze_pipeline-NO_FILL_AT_FENCE    := invariant "a cached line is never held by a live entry" failed
expect.glaze_pipeline-FORWARD_AFTER_P5    := response overtakes an older request on its line
expect.glaze_pipeline-READY_COUNTS_PROBES := accepted demand finds the table full
expect.glaze_messages-R7_FIX              := beat 0 for an entry that expects none
expect.glaze_messages-R8_FIX              := invariant "credits held by block and link equal the grant" failed
expect.glaze_messages-R14_FIX             := response older than an acquire ahead of it

.DELETE_ON_ERROR:

# ------------------------------------------------------------------------------
# Verifiers
# ------------------------------------------------------------------------------
$(MODEL_OUT)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(@D)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

# Variants run on one thread, so that the trace is the same on every run.
$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	$(RUMUR) --quiet --threads 1 --output $@ $<

$(MODEL_OUT)/glaze_pipeline-%.m: $(MODEL_DIR)/glaze_pipeline.m
	@mkdir -p $(@D)
	sed 's/^\(  $* *: *\)true;/\1false;/' $< > $@
	grep -q '^  $* *: *false;' $@

$(MODEL_OUT)/glaze_messages-%.m: $(MODEL_DIR)/glaze_messages.m
	@mkdir -p $(@D)
	sed 's/^\(  $* *: *\)true;/\1false;/' $< > $@
	grep -q '^  $* *: *false;' $@

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
$(MODEL_OUT)/%.result: $(MODEL_OUT)/%.bin FORCE
	@status=0; start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $< > $(MODEL_OUT)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	    echo "model: $* ran past $(MODEL_SECONDS) s" >&2; exit 1; \
	fi; \
	if [ $$status -ne 0 ]; then \
	    echo "model: $* failed with exit status $$status, see $(MODEL_OUT)/$*.log" >&2; \
	    grep -A2 'error trace for' $(MODEL_OUT)/$*.log >&2; \
	    exit 1; \
	fi; \
	if ! grep -q 'No error found' $(MODEL_OUT)/$*.log; then \
	    echo "model: $* gave no verdict, see $(MODEL_OUT)/$*.log" >&2; exit 1; \
	fi; \
	echo "$*: $$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_OUT)/$*.log)," \
	     "$$(( $$(date +%s) - start )) s with liveness" > $@

$(MODEL_OUT)/%.trace: $(MODEL_OUT)/%.bin FORCE
	@test -n '$(expect.$*)' || { echo "model: no expected error for $*" >&2; exit 1; }
	@status=0; \
	timeout $(MODEL_SECONDS) $< > $(MODEL_OUT)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	    echo "model: $* ran past $(MODEL_SECONDS) s" >&2; exit 1; \
	fi; \
	if [ $$status -eq 0 ]; then \
	    echo "model: $* passed with its rule switched off" >&2; exit 1; \
	fi; \
	if ! grep -qF '$(expect.$*)' $(MODEL_OUT)/$*.log; then \
	    echo 'model: $* failed, but not with: $(expect.$*)' >&2; \
	    grep -A2 'error trace for' $(MODEL_OUT)/$*.log >&2; \
	    exit 1; \
	fi; \
	{ echo '$*: $(expect.$*)'; \
	  grep '^Rule ' $(MODEL_OUT)/$*.log | sed 's/^Rule /    /; s/ fired\.$$//'; } > $@

model: $(MODELS:%=$(MODEL_OUT)/%.result)
	@cat $^

model-counterexamples: $(FAULTS:%=$(MODEL_OUT)/%.trace)
	@cat $^

FORCE:

.PHONY: model model-counterexamples FORCE
.SECONDARY: $(foreach name,$(FAULTS),$(MODEL_OUT)/$(name).m $(MODEL_OUT)/$(name).c $(MODEL_OUT)/$(name).bin) \
            $(foreach name,$(MODELS),$(MODEL_OUT)/$(name).c $(MODEL_OUT)/$(name).bin)
