# Replay cases for the surviving mutants and the sorter's close FIFO
#
# The bench's dr01 run replays tests/cases/dr01.mem from its working directory, so each case is staged there
# under that name and run with the bench of tb/bench.mk.

MUTANT_CASES = chip_order_far skip_25 owed_trailers close_fifo silent_300 bad_type skip_63 unit_16 timeout_bit_5

bench-mutants: $(BENCH_BUILD)/obj/Vbench
	@failed=0; for name in $(MUTANT_CASES); do \
		dir=$(BENCH_BUILD)/mutants/$$name; \
		mkdir -p $$dir/tests/cases; \
		cp tests/mutants/$$name.mem $$dir/tests/cases/dr01.mem; \
		( cd $$dir && $(abspath $(BENCH_BUILD))/obj/Vbench +test=dr01 +period_ns=$(bench_period) > run.log 2>&1 ); \
		last=$$(grep -v '^- ' $$dir/run.log | tail -1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$dir/run.log; \
		then printf '%-16s pass\n' "$$name"; \
		else printf '%-16s FAIL  %s\n' "$$name" "$$(grep -m1 'BENCH FAIL\|%Error' $$dir/run.log)"; failed=1; fi; \
	done; exit $$failed

bench-mutants-check:
	python3 tests/mutants/make_cases.py --check

.PHONY: bench-mutants bench-mutants-check
