# ==============================================================================
# model.mk
# Murphi model checks of ordering and replay
# ==============================================================================

MODEL_DIR      := model
MODEL_OUT      := build/model
MODEL_NAMES    := lcu_messages lcu_pipeline
MODEL_RUMUR    := rumur
MODEL_CC       := cc
MODEL_THREADS  := 4
MODEL_TIMEOUT  := 300
MODEL_FLAGS    := --threads $(MODEL_THREADS) --colour off --pack-state off

# The message model has no idle step, so a state without successors is the
# deadlock. The pipeline model idles every cycle and needs stutter detection.
MODEL_FLAGS_lcu_messages      := --deadlock-detection stuck
MODEL_FLAGS_lcu_pipeline      := --deadlock-detection stuttering
MODEL_FLAGS_lcu_pipeline_copy := --deadlock-detection stuttering

.PHONY: model model-copy model-clean

model: $(MODEL_NAMES:%=$(MODEL_OUT)/%.log)

# Late slot count model
# It is left out of MODEL_NAMES because it runs about ten minutes on four
# threads, so it has its own limit.
model-copy: $(MODEL_OUT)/lcu_pipeline_copy.log

$(MODEL_OUT)/lcu_pipeline_copy.log: MODEL_TIMEOUT := 1800

$(MODEL_OUT)/%.log: $(MODEL_DIR)/%.m $(MODEL_DIR)/model.mk
	@command -v $(MODEL_RUMUR) >/dev/null || { echo "model: $(MODEL_RUMUR) not found (apt package rumur)"; exit 1; }
	@command -v $(MODEL_CC) >/dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }
	@command -v timeout >/dev/null || { echo "model: timeout not found"; exit 1; }
	@mkdir -p $(MODEL_OUT)
	$(MODEL_RUMUR) $(MODEL_FLAGS) $(MODEL_FLAGS_$*) --output $(MODEL_OUT)/$*.c $<
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_OUT)/$* $(MODEL_OUT)/$*.c -lpthread
	@rm -f $@ $@.run
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$* > $@.run 2>&1 || status=$$?; \
	grep -v '^	 thread [0-9]*:' $@.run | tail -n 6; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then grep -A2 'error trace for' $@.run | tail -n 1; echo "model: $* failed (exit $$status), see $@.run"; exit 1; fi; \
	if ! grep -q 'No error found' $@.run; then echo "model: $* gave no result, see $@.run"; exit 1; fi; \
	mv $@.run $@

model-clean:
	rm -rf $(MODEL_OUT)
