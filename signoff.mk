# Sign-off of the whole design: every level rebuilt to GDS, the sign-off run at each level, then our own checks

SIGNOFF_RUNS := $(BUILD)/signoff_runs
SIGNOFF_RECORD ?= --record
# Cores for each sign-off run; the layout flows keep THREADS, so that they repeat exactly.
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_OWN_CHECKS := scan-shift-part scan-shift-top xprop-top flat-timing check-tm2 check-tm2-part scan-enable-check

# Each level in its own make call, because the partition's views are taken from its routed database only when
# make starts after it exists.
signoff-build:
	$(MAKE) part part-route
	$(MAKE) views-part
	$(MAKE) top top-route

# A level gives SIGNOFF PASS, or SIGNOFF OPEN with every miss listed in signoff/pending. The top's levels check
# reads the partition's run, so the partition comes first.
signoff-levels: signoff-build
	@mkdir -p $(SIGNOFF_RUNS)
	signoff run signoff/clu_part.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) 2>&1 | tee $(SIGNOFF_RUNS)/clu_part.log; \
	    exit $${PIPESTATUS[0]}
	signoff run signoff/clu_top.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) 2>&1 | tee $(SIGNOFF_RUNS)/clu_top.log; \
	    exit $${PIPESTATUS[0]}

signoff: signoff-levels
	@$(MAKE) --no-print-directory signoff-own-checks

# The own checks alone, on the last build
signoff-own-checks:
	@failed=0; for check in $(SIGNOFF_OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check > $(SIGNOFF_RUNS)/$$check.log 2>&1; then verdict=pass; \
	    elif awk -v key=$$check '$$1 == key {found = 1} END {exit !found}' signoff/pending; then verdict="open, see signoff/pending"; \
	    else verdict="FAIL, see $(SIGNOFF_RUNS)/$$check.log"; failed=1; fi; \
	    printf '%-16s %s\n' $$check "$$verdict"; done | tee $(SIGNOFF_RUNS)/checks.txt; \
	    grep -q FAIL $(SIGNOFF_RUNS)/checks.txt && failed=1; \
	    for level in clu_part clu_top; do tail -1 $(SIGNOFF_RUNS)/$$level.log; done; \
	    if [ $$failed = 0 ]; then echo "make signoff: every level and check passed or is listed"; \
	    else echo "make signoff: FAIL"; exit 1; fi

.PHONY: signoff-build signoff-levels signoff signoff-own-checks

# The kit's extra DRC rules, which the release configurations leave out at this size, each level on its own. They
# read the GDS of the last build and run about an hour at the partition, ten minutes at the top.
signoff-extra-drc:
	@mkdir -p $(SIGNOFF_RUNS)
	signoff run signoff/clu_part_extra.toml --only decks --out $(BUILD)/signoff_extra/clu_part 2>&1 \
	    | tee $(SIGNOFF_RUNS)/clu_part_extra.log; exit $${PIPESTATUS[0]}
	signoff run signoff/clu_top_extra.toml --only decks --out $(BUILD)/signoff_extra/clu_top 2>&1 \
	    | tee $(SIGNOFF_RUNS)/clu_top_extra.log; exit $${PIPESTATUS[0]}
