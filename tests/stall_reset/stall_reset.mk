# Cases that drive up_ready and the core reset, in a bench of their own
#
# The bench is built as tb/bench.mk builds the locked one, with the same simulator, options and cell models, and it
# runs the plusargs of its extra bench entry in signoff/clu_top.toml, from the project's root, as sign-off does.
# For a run on a changed copy of the RTL, give stall_reset_sources and STALL_RESET_BUILD on the command line.

STALL_RESET_BUILD ?= $(BENCH_BUILD)/stall_reset
stall_reset_bench = tests/stall_reset/clu_stall_reset_tb.sv
stall_reset_sources = $(shell $(bench_design) 'd["files"]')
stall_reset_incdirs = $(shell $(bench_design) '["-I" + i for i in d["inc"]]')
stall_reset_runs = python3 -c 'import tomllib; c = tomllib.load(open("signoff/clu_top.toml", "rb")); \
	[print(p) for b in c["extra_bench"] if b["top"] == "clu_stall_reset_tb" for p in b["plusargs"]]'

$(STALL_RESET_BUILD)/obj/Vstall: design.json $(stall_reset_sources) $(stall_reset_bench)
	mkdir -p $(STALL_RESET_BUILD)
	$(VERILATE) --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-DFUNCTIONAL --top-module clu_stall_reset_tb $(stall_reset_incdirs) $(bench_models) $(stall_reset_sources) \
		$(stall_reset_bench) --Mdir $(STALL_RESET_BUILD)/obj -o Vstall > $(STALL_RESET_BUILD)/build.log 2>&1 \
		|| { tail -30 $(STALL_RESET_BUILD)/build.log; exit 1; }

bench-stall-reset: $(STALL_RESET_BUILD)/obj/Vstall
	@$(stall_reset_runs) | { failed=0; runs=0; while read -r args; do \
		runs=$$((runs + 1)); \
		name=$$(basename "$${args##*/}" .mem); \
		log=$(STALL_RESET_BUILD)/$$name.log; \
		start=$$(date +%s.%N); \
		$(STALL_RESET_BUILD)/obj/Vstall $$args +period_ns=$(bench_period) > $$log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v '^- ' $$log | tail -1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; \
		then printf '%-16s pass %6.1f s\n' "$$name" "$$seconds"; \
		else printf '%-16s FAIL %6.1f s  %s\n' "$$name" "$$seconds" "$$(grep -m1 'BENCH FAIL\|%Error' $$log)"; failed=1; fi; \
	done; [ $$runs -gt 0 ] || { echo "no extra bench runs in signoff/clu_top.toml"; failed=1; }; exit $$failed; }

bench-stall-reset-check:
	python3 tests/stall_reset/make_cases.py --check

.PHONY: bench-stall-reset bench-stall-reset-check
