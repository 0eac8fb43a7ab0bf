# Murphi models of the event protocol (make model)

MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
MODEL_NAMES := messages status_pipeline length_path sorter_merge header_search header_search_links2

model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.log)

# Two links of one port, in slots 0 and 1, with one cluster a packet and the safety properties only. The
# liveness pass does not end within MODEL_SECONDS at this size, so the setting leaves it out.
$(MODEL_DIR)/header_search_links2.m: model/header_search.m
	@mkdir -p $(MODEL_DIR)
	sed -e 's/^  LINKS: 1; .*$$/  LINKS: 2;/' -e 's/^  MAX_CLUSTERS: 2; .*$$/  MAX_CLUSTERS: 1;/' -e '/^liveness/,$$d' $< > $@
	grep -q '^  LINKS: 2;' $@ && grep -q '^  MAX_CLUSTERS: 1;' $@ && ! grep -q '^liveness' $@

# The verifier must end within MODEL_SECONDS and report no error, or the target fails.
define model_run
@command -v rumur >/dev/null || { echo "model: rumur not found (Debian package rumur)" >&2; exit 1; }
@mkdir -p $(MODEL_DIR)
rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$(basename $(notdir $@)).c $<
cc -O2 -mcx16 -o $(MODEL_DIR)/$(basename $(notdir $@)) $(MODEL_DIR)/$(basename $(notdir $@)).c -lpthread
@start=$$(date +%s); \
timeout $(MODEL_SECONDS) $(MODEL_DIR)/$(basename $(notdir $@)) > $@.run 2>&1; status=$$?; \
echo "model: $(basename $(notdir $@)) finished with status $$status in $$(( $$(date +%s) - start )) s" >> $@.run; \
grep -A6 '^Status' $@.run; tail -1 $@.run; \
if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.run; then echo "model: $(basename $(notdir $@)) FAILED, see $@.run" >&2; exit 1; fi; \
mv $@.run $@
endef

$(MODEL_DIR)/header_search_links2.log: $(MODEL_DIR)/header_search_links2.m
	$(model_run)

$(MODEL_DIR)/%.log: model/%.m
	$(model_run)

.PHONY: model
