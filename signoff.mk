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

# The link-mask ECO on the routed levels of release 1.2.1, whose GDS must still equal the release's. Its sign-off
# runs write under build/signoff_eco, so that the ECO top's levels check and the flat timing find the ECO partition's
# run by its level's name.
SIGNOFF_ECO := $(BUILD)/signoff_eco

signoff-eco-build: signoff-build
	$(MAKE) base-gds-digest
	$(MAKE) eco-src
	$(MAKE) eco-synth
	$(MAKE) eco-part
	$(MAKE) eco-top
	$(MAKE) check-eco-except

signoff-eco-levels: signoff-eco-build signoff-levels
	signoff run signoff/clu_part_eco.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_ECO)/clu_part 2>&1 \
	    | tee $(SIGNOFF_RUNS)/clu_part_eco.log; exit $${PIPESTATUS[0]}
	signoff run signoff/clu_top_eco.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_ECO)/clu_top 2>&1 \
	    | tee $(SIGNOFF_RUNS)/clu_top_eco.log; exit $${PIPESTATUS[0]}

# The metal-only fix of release 1.3.1 on release 1.3's final ECO databases, whose GDS must still equal that
# release's. Its runs write under build/signoff_metal.
SIGNOFF_METAL := $(BUILD)/signoff_metal

signoff-metal-build: signoff-eco-build
	$(MAKE) eco-gds-digest
	$(MAKE) metal-src
	$(MAKE) metal-synth
	$(MAKE) metal-part
	$(MAKE) metal-top

signoff-metal-levels: signoff-metal-build signoff-eco-levels
	signoff run signoff/clu_part_metal.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_METAL)/clu_part 2>&1 \
	    | tee $(SIGNOFF_RUNS)/clu_part_metal.log; exit $${PIPESTATUS[0]}
	signoff run signoff/clu_top_metal.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_METAL)/clu_top 2>&1 \
	    | tee $(SIGNOFF_RUNS)/clu_top_metal.log; exit $${PIPESTATUS[0]}

# Our own checks, on release 1.2.1's levels and on the ECO's. One that fails is accepted only under a row of
# signoff/pending with its name.
SIGNOFF_ECO_VARS = CHECK_PART=$(ECO_PART) CHECK_TOP=$(ECO_TOP) CHECKS=$(ECO)/checks PART_VIEW_DIR=$(ECO_PART)/views \
    FLAT_SIGNOFF=$(SIGNOFF_ECO) FLAT_TOP_SPEF=$(SIGNOFF_ECO)/clu_top/parasitics/%.spef \
    FLAT_PART_SPEF=$(SIGNOFF_ECO)/clu_part/parasitics/%.spef

SIGNOFF_METAL_VARS = CHECK_PART=$(METAL_PART) CHECK_TOP=$(METAL_TOP) CHECKS=$(METAL)/checks \
    PART_VIEW_DIR=$(METAL_PART)/views FLAT_SIGNOFF=$(SIGNOFF_METAL) FLAT_TOP_SPEF=$(SIGNOFF_METAL)/clu_top/parasitics/%.spef \
    FLAT_PART_SPEF=$(SIGNOFF_METAL)/clu_part/parasitics/%.spef

signoff: signoff-levels signoff-eco-levels signoff-metal-levels
	@$(MAKE) --no-print-directory signoff-own-checks

# The own checks alone, on the last build
signoff-own-checks:
	@failed=0; for check in $(SIGNOFF_OWN_CHECKS) base-gds-digest; do \
	    if $(MAKE) --no-print-directory $$check > $(SIGNOFF_RUNS)/$$check.log 2>&1; then verdict=pass; \
	    elif awk -v key=$$check '$$1 == key {found = 1} END {exit !found}' signoff/pending; then verdict="open, see signoff/pending"; \
	    else verdict="FAIL, see $(SIGNOFF_RUNS)/$$check.log"; failed=1; fi; \
	    printf '%-16s %s\n' $$check "$$verdict"; done | tee $(SIGNOFF_RUNS)/checks.txt; \
	    for check in $(SIGNOFF_OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check $(SIGNOFF_ECO_VARS) > $(SIGNOFF_RUNS)/$$check-eco.log 2>&1; then verdict=pass; \
	    elif awk -v key=$$check-eco '$$1 == key {found = 1} END {exit !found}' signoff/pending; then verdict="open, see signoff/pending"; \
	    else verdict="FAIL, see $(SIGNOFF_RUNS)/$$check-eco.log"; failed=1; fi; \
	    printf '%-16s %s\n' $$check-eco "$$verdict"; done | tee -a $(SIGNOFF_RUNS)/checks.txt; \
	    for check in $(SIGNOFF_OWN_CHECKS) eco-gds-digest; do \
	    if $(MAKE) --no-print-directory $$check $(SIGNOFF_METAL_VARS) > $(SIGNOFF_RUNS)/$$check-metal.log 2>&1; then verdict=pass; \
	    elif awk -v key=$$check-metal '$$1 == key {found = 1} END {exit !found}' signoff/pending; then verdict="open, see signoff/pending"; \
	    else verdict="FAIL, see $(SIGNOFF_RUNS)/$$check-metal.log"; failed=1; fi; \
	    printf '%-16s %s\n' $$check-metal "$$verdict"; done | tee -a $(SIGNOFF_RUNS)/checks.txt; \
	    grep -q FAIL $(SIGNOFF_RUNS)/checks.txt && failed=1; \
	    for level in clu_part clu_top clu_part_eco clu_top_eco clu_part_metal clu_top_metal; do \
	    tail -1 $(SIGNOFF_RUNS)/$$level.log; done; \
	    if [ $$failed = 0 ]; then echo "make signoff: every level and check passed or is listed"; \
	    else echo "make signoff: FAIL"; exit 1; fi

.PHONY: signoff-build signoff-levels signoff-eco-build signoff-eco-levels signoff-metal-build signoff-metal-levels \
    signoff signoff-own-checks

# The kit's extra DRC rules, which the release configurations leave out at this size, each level on its own. They
# read the GDS of the last build and run about an hour at the partition, ten minutes at the top.
signoff-extra-drc:
	@mkdir -p $(SIGNOFF_RUNS)
	signoff run signoff/clu_part_extra.toml --only decks --out $(BUILD)/signoff_extra/clu_part 2>&1 \
	    | tee $(SIGNOFF_RUNS)/clu_part_extra.log; exit $${PIPESTATUS[0]}
	signoff run signoff/clu_top_extra.toml --only decks --out $(BUILD)/signoff_extra/clu_top 2>&1 \
	    | tee $(SIGNOFF_RUNS)/clu_top_extra.log; exit $${PIPESTATUS[0]}

# The same on the ECO's GDS of both levels
signoff-eco-extra-drc:
	@mkdir -p $(SIGNOFF_RUNS)
	signoff run signoff/clu_part_eco_extra.toml --only decks --out $(BUILD)/signoff_extra_eco/clu_part 2>&1 \
	    | tee $(SIGNOFF_RUNS)/clu_part_eco_extra.log; exit $${PIPESTATUS[0]}
	signoff run signoff/clu_top_eco_extra.toml --only decks --out $(BUILD)/signoff_extra_eco/clu_top 2>&1 \
	    | tee $(SIGNOFF_RUNS)/clu_top_eco_extra.log; exit $${PIPESTATUS[0]}

.PHONY: signoff-extra-drc signoff-eco-extra-drc

# The same on the metal fix's GDS of both levels
signoff-metal-extra-drc:
	@mkdir -p $(SIGNOFF_RUNS)
	signoff run signoff/clu_part_metal_extra.toml --only decks --out $(BUILD)/signoff_extra_metal/clu_part 2>&1 \
	    | tee $(SIGNOFF_RUNS)/clu_part_metal_extra.log; exit $${PIPESTATUS[0]}
	signoff run signoff/clu_top_metal_extra.toml --only decks --out $(BUILD)/signoff_extra_metal/clu_top 2>&1 \
	    | tee $(SIGNOFF_RUNS)/clu_top_metal_extra.log; exit $${PIPESTATUS[0]}

.PHONY: signoff-metal-extra-drc
