# Cases that drive up_ready and the core reset, in a bench of their own
#
# The bench is built as tb/bench.mk builds the locked one, with the same simulator, options and cell models, and it
# runs one case a run from the project's root. The main bench plays the same cases in its model replay mode, and
# sign-off counts only that one. For a run on a changed copy of the RTL, give stall_reset_sources and
# STALL_RESET_BUILD on the command line.

STALL_RESET_BUILD ?= $(BENCH_BUILD)/stall_reset
stall_reset_bench = tests/stall_reset/clu_stall_reset_tb.sv
stall_reset_sources = $(shell $(bench_design) 'd["files"]')
stall_reset_incdirs = $(shell $(bench_design) '["-I" + i for i in d["inc"]]')

# plusargs of the runs, one case each
stall_reset_plusargs = \
	+case=tests/stall_reset/pending_from_60.mem \
	+case=tests/stall_reset/reset_in_window.mem \
	+case=tests/stall_reset/chip_order_far.mem \
	+case=tests/stall_reset/skip_25.mem \
	+case=tests/stall_reset/owed_trailers.mem \
	+case=tests/stall_reset/close_fifo.mem \
	+case=tests/stall_reset/long_fragments.mem \
	+case=tests/stall_reset/flag_wrap.mem \
	+case=tests/stall_reset/reset_in_search.mem \
	+case=tests/stall_reset/silent_300.mem \
	+case=tests/stall_reset/bad_type.mem \
	+case=tests/stall_reset/skip_63.mem \
	+case=tests/stall_reset/unit_16.mem \
	+case=tests/stall_reset/timeout_bit_5.mem \
	+case=tests/stall_reset/stale_entry.mem \
	+case=tests/stall_reset/d1r1_streamed.mem \
	+case=tests/stall_reset/header_distance.mem \
	+case=tests/stall_reset/scan_reset.mem \
	+case=tests/stall_reset/room_mix64.mem \
	+case=tests/stall_reset/room_line6.mem \
	+case=tests/stall_reset/room_first_drop.mem \
	+case=tests/stall_reset/room_fill.mem \
	+case=tests/stall_reset/room_reset.mem \
	+case=tests/stall_reset/merge_boundary.mem \
	+case=tests/stall_reset/wrap_first_hit.mem \
	+case=tests/stall_reset/chip_order_near.mem \
	+case=tests/stall_reset/stale_headers.mem \
	+case=tests/stall_reset/chip_order_all.mem \
	+case=tests/stall_reset/last_timeout.mem \
	+case=tests/stall_reset/merge_edges.mem \
	+case=tests/stall_reset/room_far.mem \
	+case=tests/stall_reset/drop_1024.mem \
	+case=tests/stall_reset/stream_late.mem \
	+case=tests/stall_reset/lane_late.mem \
	+case=tests/stall_reset/stale_entry_36.mem \
	+case=tests/stall_reset/mask_links.mem \
	+case=tests/stall_reset/mask_pending.mem \
	+case=tests/stall_reset/mask_race_timeout.mem \
	+case=tests/stall_reset/mask_race_trigger.mem \
	+case=tests/stall_reset/mask_race_header.mem \
	+case=tests/stall_reset/mask_race_skip.mem \
	+case=tests/stall_reset/mask_race_drop.mem \
	+case=tests/stall_reset/mask_registers.mem \
	+case=tests/stall_reset/mask_resets.mem \
	+case=tests/stall_reset/mask_hold.mem \
	+case=tests/stall_reset/mask_stale.mem \
	+case=tests/stall_reset/mask_cut_flag.mem \
	+case=tests/stall_reset/mask_cut_overflow.mem \
	+case=tests/stall_reset/mask_mixed.mem \
	+case=tests/stall_reset/mask_race_cut.mem \
	+case=tests/stall_reset/revision_reads.mem \
	+case=tests/stall_reset/mask_dead_stall.mem \
	+case=tests/stall_reset/mask_cut_stall.mem \
	+case=tests/stall_reset/mask_cut_trigger.mem \
	+case=tests/stall_reset/slot_race_close.mem \
	+case=tests/stall_reset/slot_race_mask.mem \
	+case=tests/stall_reset/idle_after_end.mem \
	+case=tests/stall_reset/room_after_idle.mem \
	+case=tests/stall_reset/skip_40_short.mem \
	+case=tests/stall_reset/mask_timeout_255.mem \
	+case=tests/stall_reset/expiry_quiet.mem \
	+case=tests/stall_reset/reset_after_read.mem \
	+case=tests/stall_reset/ready_phases.mem \
	+case=tests/stall_reset/full_stop.mem \
	+case=tests/stall_reset/window_edges.mem \
	+case=tests/stall_reset/apb_in_reset.mem \
	+case=tests/stall_reset/apb_reset_edges.mem \
	+case=tests/stall_reset/apb_release_sweep.mem
stall_reset_runs = printf '%s\n' $(stall_reset_plusargs)

# Cases that the main bench's replay table does not hold, because its files are locked. They run here alone.
stall_reset_alone = revision_reads mask_dead_stall mask_cut_stall mask_cut_trigger slot_race_close slot_race_mask \
	idle_after_end room_after_idle skip_40_short mask_timeout_255 expiry_quiet \
	reset_after_read ready_phases full_stop window_edges apb_in_reset apb_reset_edges apb_release_sweep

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
	done; [ $$runs -gt 0 ] || { echo "no stall and reset runs listed"; failed=1; }; exit $$failed; }

# The committed cases against a fresh run of their generator. Every case file must also be listed above, and in
# the main bench's case table unless stall_reset_alone names it, so that no other case runs in this bench alone.
bench-stall-reset-check:
	python3 tests/stall_reset/make_cases.py --check
	@missing=0; for path in tests/stall_reset/*.mem; do name=$$(basename $$path .mem); \
		$(stall_reset_runs) | grep -qx "+case=$$path" \
		|| { echo "$$name: not in the plusargs of tests/stall_reset/stall_reset.mk"; missing=1; }; \
		if echo " $(stall_reset_alone) " | grep -q " $$name "; then \
			! grep -q "^ *\"[a-z0-9_]*\", \"$$name\",\?$$" tb/clu_tb_model_replay.sv \
			|| { echo "$$name: in the case table of tb/clu_tb_model_replay.sv and in stall_reset_alone"; missing=1; }; \
		else \
			grep -q "^ *\"[a-z0-9_]*\", \"$$name\",\?$$" tb/clu_tb_model_replay.sv \
			|| { echo "$$name: not in the case table of tb/clu_tb_model_replay.sv"; missing=1; }; \
		fi; \
	done; for name in $(stall_reset_alone); do [ -f tests/stall_reset/$$name.mem ] \
		|| { echo "$$name: listed in stall_reset_alone without a case file"; missing=1; }; done; exit $$missing

.PHONY: bench-stall-reset bench-stall-reset-check

# Bad inputs. Each patch of tests/cases/stall_reset_bad goes onto a copy of the RTL in the build folder, the bench is
# built on that copy, and the cases named must fail with a line that matches EXPECT.
STALL_RESET_BAD ?= $(BENCH_BUILD)/stall_reset_bad
stall_reset_bad_names = mask_flag_none mask_flag_all revision_refused revision_write_refused slot_end_lost \
	line_end_frozen mask_pointer_stale uplink_gated
stall_reset_bad_case = $(foreach name,$(BAD_CASES),+case=tests/stall_reset/$(name).mem)

stall-reset-bad-mask_flag_none: BAD_CASES = mask_cut_stall
stall-reset-bad-mask_flag_none: EXPECT = ^mask_cut_stall +FAIL .*event 2 trailer c0000000 fits none of outcomes
stall-reset-bad-mask_flag_all: BAD_CASES = mask_dead_stall mask_cut_trigger
stall-reset-bad-mask_flag_all: EXPECT = ^mask_dead_stall +FAIL .*event 0 trailer c0100800, expected c0000000
stall-reset-bad-revision_refused: BAD_CASES = revision_reads
stall-reset-bad-revision_refused: EXPECT = ^revision_reads +FAIL .*APB access to 014 ends with pslverr
stall-reset-bad-revision_write_refused: BAD_CASES = revision_reads
stall-reset-bad-revision_write_refused: EXPECT = ^revision_reads +FAIL .*APB access to 014 ends with pslverr
stall-reset-bad-slot_end_lost: BAD_CASES = slot_race_close slot_race_mask
stall-reset-bad-slot_end_lost: EXPECT = ^slot_race_close +FAIL .*read of 008 gives 000000a0, model 0000009f
stall-reset-bad-line_end_frozen: BAD_CASES = idle_after_end
stall-reset-bad-line_end_frozen: EXPECT = ^idle_after_end +FAIL .*event 0 trailer c0eeefee, expected c0ccedcc
stall-reset-bad-mask_pointer_stale: BAD_CASES = mask_timeout_255
stall-reset-bad-mask_pointer_stale: EXPECT = ^mask_timeout_255 +FAIL .*0 of 8 events left, then no word for 3000 cycles
stall-reset-bad-uplink_gated: BAD_CASES = ready_phases full_stop
stall-reset-bad-uplink_gated: EXPECT = ^ready_phases +FAIL .*link 1: event 0 cluster 826bba00, expected 831f5e00

# Not phony, because make skips the pattern rule for a phony target. No file of these names is ever made.
stall-reset-bad-%:
	@rm -rf $(STALL_RESET_BAD)/$* && mkdir -p $(STALL_RESET_BAD)/$*
	@cp -r rtl $(STALL_RESET_BAD)/$*/ && patch -s -d $(STALL_RESET_BAD)/$* -p1 < tests/cases/stall_reset_bad/$*.patch
	@$(MAKE) -s --no-print-directory STALL_RESET_BUILD=$(STALL_RESET_BAD)/$* \
		stall_reset_sources="$(addprefix $(STALL_RESET_BAD)/$*/,$(stall_reset_sources))" $(STALL_RESET_BAD)/$*/obj/Vstall
	@$(call expect_failure,$(MAKE) -s --no-print-directory STALL_RESET_BUILD=$(STALL_RESET_BAD)/$* \
		stall_reset_sources="$(addprefix $(STALL_RESET_BAD)/$*/,$(stall_reset_sources))" \
		stall_reset_plusargs="$(stall_reset_bad_case)" bench-stall-reset)

bench-stall-reset-bad: $(addprefix stall-reset-bad-,$(stall_reset_bad_names))

.PHONY: bench-stall-reset-bad

# The APB block of commit cdda9fb, every other file as now. Its pclk side read the core reset's synchronizer through
# a wire, so u_apb.core_in_reset changes when rst_n falls, between apb_pclk edges, and the bench's check of that
# signal must fail in the cases written for it. The commit is taken from the clone's history.
CORE_IN_RESET_BAD ?= $(BENCH_BUILD)/core_in_reset_bad
core_in_reset_bad_make = $(MAKE) -s --no-print-directory STALL_RESET_BUILD=$(CORE_IN_RESET_BAD) \
	stall_reset_sources="$(addprefix $(CORE_IN_RESET_BAD)/,$(stall_reset_sources))"

bench-core-in-reset-bad: EXPECT = ^apb_reset_edges +FAIL .*u_apb.core_in_reset changes to 1 24.800 ns after a rising apb_pclk edge
bench-core-in-reset-bad:
	@rm -rf $(CORE_IN_RESET_BAD) && mkdir -p $(CORE_IN_RESET_BAD) && cp -r rtl $(CORE_IN_RESET_BAD)/
	@git show cdda9fb:rtl/clu_apb_regs.sv > $(CORE_IN_RESET_BAD)/rtl/clu_apb_regs.sv
	@$(core_in_reset_bad_make) $(CORE_IN_RESET_BAD)/obj/Vstall
	@$(call expect_failure,$(core_in_reset_bad_make) bench-stall-reset \
		stall_reset_plusargs="+case=tests/stall_reset/apb_reset_edges.mem +case=tests/stall_reset/apb_release_sweep.mem")

.PHONY: bench-core-in-reset-bad
