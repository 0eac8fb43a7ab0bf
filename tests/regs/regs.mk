# Counter rules of clu_part_regs in a bench of their own: runs of timeouts added in one step, a clear in the cycle
# of an increment, and saturation.

REGS_BUILD ?= $(BENCH_BUILD)/regs
regs_sources = rtl/clu_pkg.sv rtl/ihp/clu_icg.sv rtl/clu_part_regs.sv

$(REGS_BUILD)/obj/Vregs: $(regs_sources) tests/regs/clu_regs_tb.sv
	mkdir -p $(REGS_BUILD)
	$(VERILATE) --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-DFUNCTIONAL --top-module clu_regs_tb $(bench_models) $(regs_sources) tests/regs/clu_regs_tb.sv \
		--Mdir $(REGS_BUILD)/obj -o Vregs > $(REGS_BUILD)/build.log 2>&1 \
		|| { tail -30 $(REGS_BUILD)/build.log; exit 1; }

bench-regs: $(REGS_BUILD)/obj/Vregs
	@$(REGS_BUILD)/obj/Vregs > $(REGS_BUILD)/run.log 2>&1; \
	grep 'REGS' $(REGS_BUILD)/run.log; \
	grep -v '^- ' $(REGS_BUILD)/run.log | tail -1 | grep -q '^REGS PASS$$' && ! grep -q 'REGS FAIL\|%Error' $(REGS_BUILD)/run.log

.PHONY: bench-regs
