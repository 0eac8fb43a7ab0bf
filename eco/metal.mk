# Release 1.3.1: a metal-only fix on release 1.3's final ECO databases, built from release 1.3's spare cells
#
# The frozen RTL, bench and model and release 1.3's two patches stay as they are. The third patch pair applies after
# them, to a copy under $(METAL)/src, from which the fix's synthesis, bench and sign-off read.

METAL := $(BUILD)/metal
METAL_SRC := $(METAL)/src
METAL_PATCHES := $(ECO_PATCHES) eco/metal_fix.patch eco/metal_fix_bench.patch

$(METAL)/stamps/src.sum: FORCE
	@$(STAMP) $@ $(METAL_PATCHES) $$(git ls-files $(ECO_TREE))

$(METAL_SRC)/applied: $(METAL)/stamps/src.sum
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	git ls-files $(ECO_TREE) | tar -cf - -T - | tar -xf - -C $(METAL_SRC)
	for patch in $(METAL_PATCHES); do patch -d $(METAL_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

metal-src: $(METAL_SRC)/applied

.PHONY: metal-src

# The twice-patched bench on the twice-patched RTL, from eco/metal_clu_top.json
METAL_BENCH := $(METAL)/bench
metal_bench_design = python3 -c 'import json, sys; d = json.load(open("eco/metal_clu_top.json")); b = d["bench"]; \
	print(" ".join(eval(sys.argv[1])))'

$(METAL_BENCH)/obj/Vbench: $(METAL_SRC)/applied eco/metal_clu_top.json
	mkdir -p $(METAL_BENCH)
	$(VERILATE) --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-DFUNCTIONAL --top-module $$($(metal_bench_design) '[b["top"]]') \
		$$($(metal_bench_design) '["-I" + i for i in d["inc"] + b["inc"]]') $(bench_models) \
		$$($(metal_bench_design) 'd["files"] + b["files"]') \
		--Mdir $(METAL_BENCH)/obj -o Vbench > $(METAL_BENCH)/build.log 2>&1 \
		|| { tail -30 $(METAL_BENCH)/build.log; exit 1; }

metal-bench: $(METAL_BENCH)/obj/Vbench
	@python3 -c 'import json; [print(p) for p in json.load(open("eco/metal_clu_top.json"))["bench"]["plusargs"]]' \
	| { failed=0; while read -r args; do \
		name=$$(echo "$$args" | tr -d '+' | tr ' =' ',='); \
		start=$$(date +%s.%N); \
		$(METAL_BENCH)/obj/Vbench $$args +period_ns=$(bench_period) > $(METAL_BENCH)/$$name.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v '^- ' $(METAL_BENCH)/$$name.log | tail -1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(METAL_BENCH)/$$name.log; \
		then printf '%-28s pass %6.1f s\n' "$$name" "$$seconds"; \
		else printf '%-28s FAIL %6.1f s  %s\n' "$$name" "$$seconds" "$$(grep -m1 'BENCH FAIL\|%Error' $(METAL_BENCH)/$$name.log)"; failed=1; fi; \
		grep '^FIGURE' $(METAL_BENCH)/$$name.log | sed 's/^/    /'; \
	done; exit $$failed; }

.PHONY: metal-bench
