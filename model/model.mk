# Murphi models of the event protocol (make model)

MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
MODEL_NAMES := messages status_pipeline length_path sorter_merge header_search

model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.log)

# The verifier must end within MODEL_SECONDS and report no error, or the target fails.
$(MODEL_DIR)/%.log: model/%.m
	@command -v rumur >/dev/null || { echo "model: rumur not found (Debian package rumur)" >&2; exit 1; }
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_DIR)/$* > $@.run 2>&1; status=$$?; \
	echo "model: $* finished with status $$status in $$(( $$(date +%s) - start )) s" >> $@.run; \
	grep -A6 '^Status' $@.run; tail -1 $@.run; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.run; then echo "model: $* FAILED, see $@.run" >&2; exit 1; fi; \
	mv $@.run $@

.PHONY: model
