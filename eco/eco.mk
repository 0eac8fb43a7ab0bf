# Link-mask ECO: the patched sources, their synthesis, and the ECO stages on the routed databases of release 1.2.1
#
# The frozen RTL, bench and model stay as they are. The patch applies to a copy under $(ECO)/src, from which the
# ECO's synthesis, bench and sign-off read.

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/link_mask.patch eco/link_mask_bench.patch
ECO_TREE := rtl tb model tests design.json designs

$(ECO)/stamps/src.sum: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $$(git ls-files $(ECO_TREE))

$(ECO_SRC)/applied: $(ECO)/stamps/src.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	git ls-files $(ECO_TREE) | tar -cf - -T - | tar -xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

eco-src: $(ECO_SRC)/applied

.PHONY: eco-src

# The patched bench on the patched RTL, built and run as tb/bench.mk does, from eco/clu_top.json
ECO_BENCH := $(ECO)/bench
eco_bench_design = python3 -c 'import json, sys; d = json.load(open("eco/clu_top.json")); b = d["bench"]; \
	print(" ".join(eval(sys.argv[1])))'

$(ECO_BENCH)/obj/Vbench: $(ECO_SRC)/applied eco/clu_top.json
	mkdir -p $(ECO_BENCH)
	$(VERILATE) --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-DFUNCTIONAL --top-module $$($(eco_bench_design) '[b["top"]]') \
		$$($(eco_bench_design) '["-I" + i for i in d["inc"] + b["inc"]]') $(bench_models) \
		$$($(eco_bench_design) 'd["files"] + b["files"]') \
		--Mdir $(ECO_BENCH)/obj -o Vbench > $(ECO_BENCH)/build.log 2>&1 \
		|| { tail -30 $(ECO_BENCH)/build.log; exit 1; }

eco-bench: $(ECO_BENCH)/obj/Vbench
	@python3 -c 'import json; [print(p) for p in json.load(open("eco/clu_top.json"))["bench"]["plusargs"]]' \
	| { failed=0; while read -r args; do \
		name=$$(echo "$$args" | tr -d '+' | tr ' =' ',='); \
		start=$$(date +%s.%N); \
		$(ECO_BENCH)/obj/Vbench $$args +period_ns=$(bench_period) > $(ECO_BENCH)/$$name.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v '^- ' $(ECO_BENCH)/$$name.log | tail -1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(ECO_BENCH)/$$name.log; \
		then printf '%-28s pass %6.1f s\n' "$$name" "$$seconds"; \
		else printf '%-28s FAIL %6.1f s  %s\n' "$$name" "$$seconds" "$$(grep -m1 'BENCH FAIL\|%Error' $(ECO_BENCH)/$$name.log)"; failed=1; fi; \
		grep '^FIGURE' $(ECO_BENCH)/$$name.log | sed 's/^/    /'; \
	done; exit $$failed; }

.PHONY: eco-bench

# Synthesis of the patched RTL, with the same script and constraints as the frozen levels
ECO_PART := $(ECO)/clu_part
ECO_TOP := $(ECO)/clu_top

$(ECO_PART)/synth/clu_part.v: $(ECO_SRC)/applied tools/synth.tcl eco/clu_part.json $(PART_SDC)
	@mkdir -p $(ECO_PART)/logs
	$(SYNTH) top=clu_part design=eco/clu_part.json sdc=constraints/clu_part_func.sdc out=$(ECO_PART)/synth \
	    > $(ECO_PART)/logs/synth.log 2>&1 || { tail -20 $(ECO_PART)/logs/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack) ' $(ECO_PART)/logs/synth.log

$(ECO_TOP)/synth/clu_top.v: $(ECO_SRC)/applied tools/synth.tcl eco/clu_top.json $(TOP_SDC) $(PART_VIEW_DIR)/clu_part_slow.lib
	@mkdir -p $(ECO_TOP)/logs
	$(SYNTH) top=clu_top design=eco/clu_top.json sdc=constraints/clu_top_func.sdc out=$(ECO_TOP)/synth \
	    box=clu_part box_lib=$(PART_VIEW_DIR)/clu_part_slow.lib \
	    > $(ECO_TOP)/logs/synth.log 2>&1 || { tail -20 $(ECO_TOP)/logs/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack) ' $(ECO_TOP)/logs/synth.log

eco-synth: $(ECO_PART)/synth/clu_part.v $(ECO_TOP)/synth/clu_top.v

.PHONY: eco-synth
