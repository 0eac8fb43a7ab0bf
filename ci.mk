# Checks of every landing, run by `make ci`

CI := $(BUILD)/ci
CI_JOBS ?= 3
CI_PENDING := signoff/pending

# Checks of the function runs: the bench with mutants, and coverage since the RTL freeze, at both levels.
CI_PART_CHECKS := lock,design,bench,coverage,mutants
CI_TOP_CHECKS := lock,design,bench,coverage,mutants
CI_PART_LAYOUT_CHECKS := placement,macros,grid,routing,antenna
CI_TOP_LAYOUT_CHECKS := placement,macros,grid,routing,antenna

# The top's function step and the layout chain start first, so that the three jobs start at once and the shorter
# steps fill in behind them.
CI_STEPS := top-function synth-part flow-part synth-top flow-top \
    part-function floorplan-bad scan-enable-bad lib-table-bad bench-stall-reset bench-core-in-reset-bad bench-regs \
    slack-part clu_part-early clu_part-layout floorplan-part equiv-part equiv-part-bad \
    slack-top clu_top-early clu_top-layout floorplan-top equiv-top-synth equiv-top

# Sign-off runs judge their own misses by the rows of signoff/pending, so a row named after one of these steps
# would hide every miss at once and is refused.
CI_SIGNOFF_STEPS := part-function top-function clu_part-early clu_part-layout clu_top-early clu_top-layout

# Our own checks that run outside CI, because they need a whole sign-off run or the bench on the netlists. Their
# misses stand in signoff/pending under these keys, and CI takes the rows without judging them.
CI_OUTSIDE_CHECKS := flat-timing trace-compare check-lib

# One step, in make's words: step, steps that must have passed, command. A step never stops the others. It
# writes "pass SECONDS", "fail SECONDS" or "blocked STEP..." into its status file.
ci_run = mkdir -p $(CI); start=$$(date +%s); blocked=""; \
    for need in $(2); do grep -q '^pass' $(CI)/$$need.status 2>/dev/null || blocked="$$blocked $$need"; done; \
    if [ -n "$$blocked" ]; then echo "blocked$$blocked" > $(CI)/$(1).status; \
    elif ( $(3) ) > $(CI)/$(1).log 2>&1; then echo "pass $$(( $$(date +%s) - start ))" > $(CI)/$(1).status; \
    else echo "fail $$(( $$(date +%s) - start ))" > $(CI)/$(1).status; fi; \
    echo "ci: $(1) $$(cat $(CI)/$(1).status)"

ci_passed = grep -q '^pass' $(CI)/$(1).status

# Slack from the last summary line of a level's timing log. A placed level prints WNS with ideal clocks, so only
# setup counts there. A routed level prints setup and hold for each mode and corner, and all of them count. Other
# lines that begin with "timing:" are left to the reader.
ci_slack = awk '/^timing: (WNS |[^ ]+ [^ ]+ setup )/ {line = $$0} \
    END {print line; words = split(line, word, /[ ,]+/); checked = 0; failed = 0; \
        for (i = 1; i < words; i++) if (word[i] == "WNS" || word[i] == "setup" || (word[i] == "hold" && line ~ / setup /)) { \
            if (word[i + 1] !~ /^-?[0-9.]+$$/) {print "unread slack " word[i + 1]; exit 2} \
            checked++; if (word[i + 1] + 0 < 0) failed = 1 } \
        if (checked == 0) {print "no timing line"; exit 2} exit failed}' $(1)

ci_early = signoff run signoff/$(1).toml --early $(2) -j $(THREADS) --out $(CI)/$(1)-early

ci_layout = signoff run signoff/$(1).toml --only $(2) -j $(THREADS) --out $(CI)/$(1)-layout

# Function
$(CI)/part-function.status:
	@$(call ci_run,part-function,,signoff run signoff/clu_part.toml --only $(CI_PART_CHECKS) -j $(THREADS) \
	    --out $(CI)/part-function)

# The top's mutants are the longest step, and run on after the layout chain has left its cores, so they take twice
# the threads of the other steps.
CI_TOP_THREADS ?= $(shell echo $$(( 2 * $(THREADS) )))

$(CI)/top-function.status:
	@$(call ci_run,top-function,,signoff run signoff/clu_top.toml --only $(CI_TOP_CHECKS) -j $(CI_TOP_THREADS) \
	    --out $(CI)/top-function)

$(CI)/floorplan-bad.status:
	@$(call ci_run,floorplan-bad,,$(MAKE) check-floorplan-bad)

$(CI)/scan-enable-bad.status:
	@$(call ci_run,scan-enable-bad,,$(MAKE) scan-enable-check-bad)

$(CI)/lib-table-bad.status:
	@$(call ci_run,lib-table-bad,,$(MAKE) check-lib-table-bad)

$(CI)/bench-stall-reset.status:
	@$(call ci_run,bench-stall-reset,,$(MAKE) bench-stall-reset bench-stall-reset-check)

$(CI)/bench-core-in-reset-bad.status:
	@$(call ci_run,bench-core-in-reset-bad,,$(MAKE) bench-core-in-reset-bad)

$(CI)/bench-regs.status:
	@$(call ci_run,bench-regs,,$(MAKE) bench-regs)

# Partition. The views come from the routed database only when make starts after it exists.
$(CI)/synth-part.status:
	@$(call ci_run,synth-part,,$(MAKE) synth-part)

$(CI)/flow-part.status: $(CI)/synth-part.status
	@$(call ci_run,flow-part,synth-part,$(MAKE) part part-route && $(MAKE) views-part)

$(CI)/slack-part.status: $(CI)/flow-part.status
	@$(call ci_run,slack-part,flow-part,$(call ci_slack,$(BUILD)/clu_part/logs/final_timing.log))

$(CI)/clu_part-early.status: $(CI)/flow-part.status
	@$(call ci_run,clu_part-early,flow-part,$(call ci_early,clu_part,$(BUILD)/clu_part/clu_part_placed.def))

$(CI)/clu_part-layout.status: $(CI)/flow-part.status
	@$(call ci_run,clu_part-layout,flow-part,$(call ci_layout,clu_part,$(CI_PART_LAYOUT_CHECKS)))

$(CI)/floorplan-part.status: $(CI)/flow-part.status
	@$(call ci_run,floorplan-part,flow-part,$(MAKE) check-floorplan-part)

$(CI)/equiv-part.status: $(CI)/flow-part.status
	@$(call ci_run,equiv-part,flow-part,$(MAKE) equiv-part)

$(CI)/equiv-part-bad.status: $(CI)/equiv-part.status
	@$(call ci_run,equiv-part-bad,equiv-part,$(MAKE) equiv-part-bad)

# Top
$(CI)/synth-top.status: $(CI)/flow-part.status
	@$(call ci_run,synth-top,flow-part,$(MAKE) synth-top)

$(CI)/flow-top.status: $(CI)/synth-top.status
	@$(call ci_run,flow-top,synth-top,$(MAKE) top top-route)

$(CI)/slack-top.status: $(CI)/flow-top.status
	@$(call ci_run,slack-top,flow-top,$(call ci_slack,$(BUILD)/clu_top/logs/final_timing.log))

# While the top does not place, its constraints are judged on the synthesized netlist.
$(CI)/clu_top-early.status: $(CI)/synth-top.status $(CI)/flow-top.status
	@$(call ci_run,clu_top-early,synth-top,if $(call ci_passed,flow-top); \
	    then $(call ci_early,clu_top,$(BUILD)/clu_top/clu_top_placed.def); \
	    else $(call ci_early,clu_top,$(BUILD)/clu_top/synth/clu_top.v); fi)

$(CI)/clu_top-layout.status: $(CI)/flow-top.status
	@$(call ci_run,clu_top-layout,flow-top,$(call ci_layout,clu_top,$(CI_TOP_LAYOUT_CHECKS)))

$(CI)/floorplan-top.status: $(CI)/flow-top.status
	@$(call ci_run,floorplan-top,flow-top,$(MAKE) check-floorplan-top)

$(CI)/equiv-top-synth.status: $(CI)/synth-top.status $(CI)/flow-top.status
	@$(call ci_run,equiv-top-synth,synth-top,$(MAKE) equiv-top-synth)

$(CI)/equiv-top.status: $(CI)/flow-top.status
	@$(call ci_run,equiv-top,flow-top,$(MAKE) equiv-top)

# Verdict: every step passed, or failed under a row of signoff/pending, or waits for such a step. A row of a step
# that passed, or of no step, must go.
ci:
	@rm -rf $(CI) && mkdir -p $(CI)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j$(CI_JOBS) $(CI_STEPS:%=$(CI)/%.status); \
	echo "ci: steps took $$(( $$(date +%s) - start )) s"
	@$(MAKE) --no-print-directory ci-verdict

ci-verdict:
	@pending="$$(cat $(CI_PENDING) 2>/dev/null)"; failed=0; \
	listed() { printf '%s\n' "$$pending" | awk -v key="$$1" '$$1 == key {found = 1} END {exit !found}'; }; \
	for step in $(CI_STEPS); do \
	    status=$$(cat $(CI)/$$step.status 2>/dev/null || echo "fail 0 no status"); \
	    set -- $$status; result=$$1; shift; \
	    own=yes; case " $(CI_SIGNOFF_STEPS) " in *" $$step "*) own=no;; esac; \
	    if [ $$own = no ] && listed $$step; then verdict="FAIL, a sign-off step takes no row of its own"; failed=1; \
	    elif [ $$result = pass ] && listed $$step; then verdict="FAIL, passed but signoff/pending lists it"; failed=1; \
	    elif [ $$result = pass ]; then verdict="pass"; \
	    elif [ $$result = fail ] && listed $$step; then verdict="open, see signoff/pending"; \
	    elif [ $$result = fail ]; then verdict="FAIL, see $(CI)/$$step.log"; failed=1; \
	    else verdict="blocked by $$*"; for need in $$*; do \
	        grep -q '^open\|^blocked' $(CI)/$$need.verdict 2>/dev/null || { verdict="FAIL, $$verdict"; failed=1; }; done; fi; \
	    echo "$$verdict" | cut -d, -f1 > $(CI)/$$step.verdict; \
	    printf '%-16s %6s s  %s\n' $$step "$$( [ $$result = blocked ] && echo - || echo $$1 )" "$$verdict"; \
	done | tee $(CI)/verdict.txt; \
	grep -q 'FAIL' $(CI)/verdict.txt && failed=1; \
	for key in $$(printf '%s\n' "$$pending" | awk '$$1 !~ /:/ {print $$1}'); do \
	    case " $(CI_STEPS) $(CI_OUTSIDE_CHECKS) " in *" $${key%%/*} "*) ;; *) echo "signoff/pending: $$key is no check of ours"; failed=1;; esac; \
	done; \
	if [ $$failed = 0 ]; then echo "CI PASS"; else echo "CI FAIL"; exit 1; fi

.PHONY: ci ci-verdict
