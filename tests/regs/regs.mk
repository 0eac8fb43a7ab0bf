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

# The locked bench's refusal of the unused address 0x018, on a copy of the RTL that answers there as a register
UNUSED_ADDRESS_BUILD ?= $(BENCH_BUILD)/unused_address
unused_address_sources = $(addprefix $(UNUSED_ADDRESS_BUILD)/,$(filter rtl/%,$(bench_sources))) \
	$(filter-out rtl/%,$(bench_sources))
unused_address_run = $(UNUSED_ADDRESS_BUILD)/obj/Vbench +test=registers +seed=5 +period_ns=$(bench_period) \
	> $(UNUSED_ADDRESS_BUILD)/registers.log 2>&1; grep 'BENCH FAIL' $(UNUSED_ADDRESS_BUILD)/registers.log; \
	grep -v '^- ' $(UNUSED_ADDRESS_BUILD)/registers.log | tail -1 | grep -qx 'BENCH PASS'

bench-unused-address-bad: EXPECT = BENCH FAIL .*access to 018 ends without pslverr
bench-unused-address-bad:
	@rm -rf $(UNUSED_ADDRESS_BUILD) && mkdir -p $(UNUSED_ADDRESS_BUILD) && cp -r rtl $(UNUSED_ADDRESS_BUILD)/
	@patch -s -d $(UNUSED_ADDRESS_BUILD) -p1 < tests/cases/unused_address/clu_apb_regs.patch
	@$(MAKE) -s --no-print-directory BENCH_BUILD=$(UNUSED_ADDRESS_BUILD) bench_sources="$(unused_address_sources)" \
		$(UNUSED_ADDRESS_BUILD)/obj/Vbench
	@$(call expect_failure,$(unused_address_run))

.PHONY: bench-unused-address-bad
