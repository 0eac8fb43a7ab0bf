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

# The same bench on release 1.3's RTL (build/eco/src), which flags every close of a masked link and ends an access to
# REVISION with pslverr. Each case of release 1.3.1 is played alone there (+case) and must fail.
METAL_OLD_BENCH := $(METAL)/bench_release_1.3
metal_old_cases := core_reset:mask_cut_flag up_ready:mask_cut_overflow both_resets:mask_mixed \
	link_errors:mask_race_cut apb_reset:revision_resets registers:revision_registers

$(METAL_OLD_BENCH)/obj/Vbench: $(METAL_SRC)/applied $(ECO_SRC)/applied eco/metal_clu_top.json
	mkdir -p $(METAL_OLD_BENCH)
	$(VERILATE) --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-DFUNCTIONAL --top-module $$($(metal_bench_design) '[b["top"]]') \
		$$($(metal_bench_design) '["-I" + i for i in d["inc"] + b["inc"]]') $(bench_models) \
		$$($(metal_bench_design) 'd["files"]' | sed 's#$(METAL_SRC)/rtl/#$(ECO_SRC)/rtl/#g') \
		$$($(metal_bench_design) 'b["files"]') \
		--Mdir $(METAL_OLD_BENCH)/obj -o Vbench > $(METAL_OLD_BENCH)/build.log 2>&1 \
		|| { tail -30 $(METAL_OLD_BENCH)/build.log; exit 1; }

metal-bench-bad: $(METAL_OLD_BENCH)/obj/Vbench
	@failed=0; for pair in $(metal_old_cases); do \
		run=$${pair%%:*}; name=$${pair#*:}; \
		$(METAL_OLD_BENCH)/obj/Vbench +test=$$run +case=$$name +period_ns=$(bench_period) \
			> $(METAL_OLD_BENCH)/$$name.log 2>&1; \
		line=$$(grep -m1 'BENCH FAIL' $(METAL_OLD_BENCH)/$$name.log); \
		if [ -n "$$line" ]; then echo "$$name: fails on release 1.3: $$line"; \
		else echo "$$name: PASSES on release 1.3"; failed=1; fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "$@: PASS, every case of release 1.3.1 fails on release 1.3"; \
	else echo "$@: FAIL"; fi; exit $$failed

.PHONY: metal-bench-bad

# Synthesis of the twice-patched RTL, with the same script and constraints as the frozen levels, for the
# equivalence checks
METAL_PART := $(METAL)/clu_part
METAL_TOP := $(METAL)/clu_top

$(METAL_PART)/synth/clu_part.v: $(METAL_SRC)/applied tools/synth.tcl eco/metal_clu_part.json $(PART_SDC)
	@mkdir -p $(METAL_PART)/logs
	$(SYNTH) top=clu_part design=eco/metal_clu_part.json sdc=constraints/clu_part_func.sdc out=$(METAL_PART)/synth \
	    > $(METAL_PART)/logs/synth.log 2>&1 || { tail -20 $(METAL_PART)/logs/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack) ' $(METAL_PART)/logs/synth.log

$(METAL_TOP)/synth/clu_top.v: $(METAL_SRC)/applied tools/synth.tcl eco/metal_clu_top.json $(TOP_SDC) $(PART_VIEW_DIR)/clu_part_slow.lib
	@mkdir -p $(METAL_TOP)/logs
	$(SYNTH) top=clu_top design=eco/metal_clu_top.json sdc=constraints/clu_top_func.sdc out=$(METAL_TOP)/synth \
	    box=clu_part box_lib=$(PART_VIEW_DIR)/clu_part_slow.lib \
	    > $(METAL_TOP)/logs/synth.log 2>&1 || { tail -20 $(METAL_TOP)/logs/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack) ' $(METAL_TOP)/logs/synth.log

metal-synth: $(METAL_PART)/synth/clu_part.v $(METAL_TOP)/synth/clu_top.v

.PHONY: metal-synth

# The metal stage on release 1.3's final ECO partition, read by content and never rebuilt from here. A sub-make with
# BUILD at $(METAL) then runs the flow's extraction, final timing, GDS and views on the result, which is written
# under the timing ECO stage's names. Nothing may repair timing by cells there, so the stage itself is the last
# layout step. -o keeps make from going back past the stage, so the GDS, which follows it by date, is taken away
# whenever the stage runs.
METAL_PART_CPUS ?= $(PART_CPUS)
METAL_TOP_CPUS ?= $(TOP_CPUS)
METAL_STAGE := flow/metal/metal.tcl flow/metal/config.tcl flow/eco/config.tcl

# The router's result depends on its thread count, so the stage always runs with the same count.
METAL_THREADS := 4
metal_pnr = $(subst -threads $(THREADS),-threads $(METAL_THREADS),$(PNR))

$(METAL_PART)/stamps/metal.sum: FORCE
	@$(STAMP) $@ flow/metal/part_metal.tcl $(METAL_STAGE) $(PART_COMMON) $(ECO_PART)/13_eco.odb

$(METAL_PART)/13_eco.odb: $(METAL_PART)/stamps/metal.sum
	@mkdir -p $(METAL_PART)/logs
	@rm -f $(METAL_PART)/clu_part.gds
	BUILD=$(METAL) METAL_BASE_DB=$(ECO_PART)/13_eco.odb $(metal_pnr) flow/metal/part_metal.tcl \
	    > $(METAL_PART)/logs/metal.log 2>&1 || { tail -20 $(METAL_PART)/logs/metal.log; exit 1; }
	@grep -E '^(metal|route|antenna):' $(METAL_PART)/logs/metal.log

$(METAL_PART)/%: CPUS = $(METAL_PART_CPUS)

metal_part_make = $(MAKE) --no-print-directory BUILD=$(METAL) PART_CPUS=$(METAL_PART_CPUS) THREADS=$(THREADS) \
    -o $(METAL_PART)/13_eco.odb -o $(METAL_PART)/synth/clu_part.v

metal-part: $(METAL_PART)/13_eco.odb
	+$(metal_part_make) $(METAL_PART)/clu_part.gds $(METAL_PART)/reports/final_timing.rpt
	+$(metal_part_make) PART_VIEW_DB=$(METAL_PART)/13_eco.odb views-part
	@cmp -s $(METAL_PART)/views/clu_part.lef $(ECO_PART)/views/clu_part.lef \
	    || { echo "metal: the partition's abstract differs from release 1.3's"; exit 1; }
	@echo "metal: the partition's abstract equals release 1.3's"
	@grep -h -E '^(timing|final):' $(METAL_PART)/logs/final_timing.log

.PHONY: metal-part

# The top's decode nets, found by function in release 1.3's final top netlist
METAL_NET_LEFS := $(ECO_CELL_LEFS) $(ECO_PART)/views/clu_part.lef

$(METAL_TOP)/stamps/nets.sum: FORCE
	@$(STAMP) $@ scripts/metal_nets.py scripts/eco_cones.py eco/metal_clu_top_nets.txt $(ECO_TOP)/clu_top.v \
	    $(METAL_NET_LEFS) $(ECO_LIBERTY)

$(METAL_TOP)/nets.tcl: $(METAL_TOP)/stamps/nets.sum
	@mkdir -p $(METAL_TOP)/logs
	python3 scripts/metal_nets.py --netlist $(ECO_TOP)/clu_top.v --top clu_top --lef $(METAL_NET_LEFS) \
	    --liberty $(ECO_LIBERTY) --queries eco/metal_clu_top_nets.txt --out $@

# The query must fail on a function that no net of the top computes
metal-nets-bad: EXPECT = ^metal nets: no net of clu_top computes
metal-nets-bad:
	@$(call ref_expect_failure,python3 scripts/metal_nets.py --netlist $(ECO_TOP)/clu_top.v --top clu_top \
	    --lef $(METAL_NET_LEFS) --liberty $(ECO_LIBERTY) --queries tests/cases/metal_nets/bad.txt \
	    --out $(METAL)/bad_nets.tcl)

.PHONY: metal-nets-bad

# The metal stage on release 1.3's final ECO top, with the metal partition's views
$(METAL_TOP)/stamps/metal.sum: $(METAL_TOP)/nets.tcl FORCE
	@$(STAMP) $@ flow/metal/top_metal.tcl $(METAL_STAGE) $(TOP_COMMON) $< $(ECO_TOP)/14_eco.odb

$(METAL_TOP)/14_eco.odb: $(METAL_TOP)/stamps/metal.sum
	@mkdir -p $(METAL_TOP)/logs
	@rm -f $(METAL_TOP)/clu_top.gds
	BUILD=$(METAL) METAL_BASE_DB=$(ECO_TOP)/14_eco.odb METAL_NETS=$(METAL_TOP)/nets.tcl $(metal_pnr) flow/metal/top_metal.tcl \
	    > $(METAL_TOP)/logs/metal.log 2>&1 || { tail -20 $(METAL_TOP)/logs/metal.log; exit 1; }
	@grep -E '^(metal|route|antenna):' $(METAL_TOP)/logs/metal.log

$(METAL_TOP)/%: CPUS = $(METAL_TOP_CPUS)

metal_top_make = $(MAKE) --no-print-directory BUILD=$(METAL) TOP_CPUS=$(METAL_TOP_CPUS) PART_CPUS=$(METAL_PART_CPUS) \
    THREADS=$(THREADS) PART_VIEW_DIR=$(METAL_PART)/views -o $(METAL_TOP)/14_eco.odb -o $(METAL_TOP)/synth/clu_top.v \
    -o $(METAL_PART)/13_eco.odb -o $(METAL_PART)/synth/clu_part.v

metal-top: $(METAL_TOP)/14_eco.odb
	+$(metal_top_make) $(METAL_TOP)/clu_top.gds $(METAL_TOP)/reports/final_timing.rpt
	@grep -h -E '^(timing|final):' $(METAL_TOP)/logs/final_timing.log

.PHONY: metal-top

# Proofs on the metal levels: each netlist against the twice-patched RTL, and a scan shift through every chain
metal-equiv-part:
	+$(pinned) $(MAKE) --no-print-directory EQUIV=$(METAL_PART)/equiv CPUS=$(METAL_PART_CPUS) equiv-part-metal

metal-equiv-top:
	+$(pinned) $(MAKE) --no-print-directory EQUIV=$(METAL_TOP)/equiv CPUS=$(METAL_TOP_CPUS) equiv-top-metal

metal-scan-part:
	+$(MAKE) --no-print-directory CHECK_PART=$(METAL_PART) CHECKS=$(METAL_PART)/checks CHECKS_CPUS=$(METAL_PART_CPUS) \
	    scan-shift-part

metal-scan-top:
	+$(MAKE) --no-print-directory CHECK_TOP=$(METAL_TOP) CHECK_PART=$(METAL_PART) CHECKS=$(METAL_TOP)/checks \
	    CHECKS_CPUS=$(METAL_TOP_CPUS) scan-shift-top

metal-equiv-part: CPUS = $(METAL_PART_CPUS)
metal-equiv-top: CPUS = $(METAL_TOP_CPUS)

.PHONY: metal-equiv-part metal-equiv-top metal-scan-part metal-scan-top

# sky130 reference from the twice-patched RTL
METAL_REF := $(METAL)/ref_sky130

metal-ref-sky130: $(METAL_SRC)/applied
	$(MAKE) --no-print-directory ref-sky130 REF=$(METAL_REF) REF_DESIGN=eco/metal_clu_top_sky130.json

# Uplink traces. With every mask bit clear and no access to REVISION, release 1.2.1's bench on its own RTL is the
# reference for the metal netlists too (make trace-eco-frozen). The twice-patched bench, with the mask and
# REVISION cases, takes the twice-patched RTL as its reference for its sky130 netlist and both metal netlists.
METAL_TRACE := $(METAL)/trace
METAL_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/metal_clu_top.json"))["files"]))')
METAL_NETLISTS := rtl/clu_pkg.sv $(METAL_TOP)/clu_top.v $(METAL_PART)/clu_part.v
METAL_SKY130 := rtl/clu_pkg.sv $(METAL_REF)/synth/clu_top.v
metal_trace = python3 scripts/trace_run.py --design $(1) $(foreach run,$(TRACE_RUNS),--only '$(run)') --sim '$(SIM_GATES)' \
    --build $(2) --out $(METAL_TRACE)/$(3)/$(2)

trace-metal-patched: $(METAL_SRC)/applied $(sky130_sram_model)
	@failed=0; \
	$(call metal_trace,eco/metal_clu_top.json,rtl_patched,patched) --sources $(ihp_models) $(METAL_RTL) || failed=1; \
	$(call metal_trace,eco/metal_clu_top.json,sky130,patched) --define 'UNIT_DELAY=' --sources $(sky130_models) $(METAL_SKY130) || failed=1; \
	$(call metal_trace,eco/metal_clu_top.json,ihp_metal,patched) --sources $(ihp_models) $(METAL_NETLISTS) || failed=1; \
	python3 scripts/trace_compare.py --design eco/metal_clu_top.json $(foreach run,$(TRACE_RUNS),--run '$(run)') \
	    --reference $(METAL_TRACE)/patched/rtl_patched --candidate $(METAL_TRACE)/patched/sky130 \
	    --candidate $(METAL_TRACE)/patched/ihp_metal || failed=1; \
	exit $$failed

trace-metal-patched metal-ref-sky130: CPUS = $(REF_CPUS)
trace-metal-patched metal-ref-sky130: THREADS = $(REF_THREADS)

.PHONY: metal-ref-sky130 trace-metal-patched

# Hand-off of the metal levels, read from the metal build and its sign-off runs. The manifest names the partition
# views that the metal top was built on.
metal-handoff:
	+$(MAKE) --no-print-directory BUILD=$(METAL) HANDOFF_SIGNOFF=$(BUILD)/signoff_metal PART_VIEW_DIR=$(METAL_PART)/views \
	    -o $(METAL_PART)/13_eco.odb -o $(METAL_TOP)/14_eco.odb -o $(METAL_PART)/synth/clu_part.v \
	    -o $(METAL_TOP)/synth/clu_top.v $(METAL_TOP)/stamps/views.sum handoff

.PHONY: metal-handoff

# Pictures of the metal partition, drawn by OpenROAD from its final DEF: the spares taken in one colour and the
# rest of the groups in another, and link 0's group up close with its changed nets
doc/figures/clu_part_metal.png doc/figures/clu_part_metal_group.png &: $(METAL_PART)/clu_part.def flow/metal/picture_part.tcl
	@mkdir -p $(@D)
	METAL_DEF=$(METAL_PART)/clu_part.def METAL_PICTURE=doc/figures/clu_part_metal.png \
	    METAL_PICTURE_GROUP=doc/figures/clu_part_metal_group.png QT_QPA_PLATFORM=offscreen timeout 600 $(pinned) \
	    openroad -gui flow/metal/picture_part.tcl > $(METAL_PART)/logs/picture.log 2>&1 \
	    || { tail -20 $(METAL_PART)/logs/picture.log; exit 1; }
	@test -s doc/figures/clu_part_metal.png && test -s doc/figures/clu_part_metal_group.png

doc/figures/clu_part_metal.png doc/figures/clu_part_metal_group.png: CPUS = $(METAL_PART_CPUS)

picture-metal-part: doc/figures/clu_part_metal.png doc/figures/clu_part_metal_group.png

.PHONY: picture-metal-part

# Port requirement 2 on the twice-patched RTL: no kit cell or macro name above the wrappers
metal-kit-names: $(METAL_SRC)/applied
	python3 scripts/check_kit_names.py --rtl $(METAL_SRC)/rtl

.PHONY: metal-kit-names

# Slack at the pins that the fix moved, in release 1.3's final layout and in the metal one, by our own timer on
# each level's final extraction
metal_paths = PATHS_LEVEL=$(1) PATHS_DB=$(2) PATHS_SPEF=$(3) PART_VIEW_DIR=$(4) $(PNR) flow/metal/paths.tcl 2>&1 | grep -E '^(paths|Error)'

metal-paths:
	@echo "release 1.3:"; $(call metal_paths,part,$(ECO_PART)/13_eco.odb,$(ECO_PART)/clu_part)
	@echo "release 1.3.1:"; $(call metal_paths,part,$(METAL_PART)/13_eco.odb,$(METAL_PART)/clu_part)
	@echo "release 1.3:"; $(call metal_paths,top,$(ECO_TOP)/14_eco.odb,$(ECO_TOP)/clu_top,$(ECO_PART)/views)
	@echo "release 1.3.1:"; $(call metal_paths,top,$(METAL_TOP)/14_eco.odb,$(METAL_TOP)/clu_top,$(METAL_PART)/views)

metal-paths: CPUS = $(METAL_PART_CPUS)

.PHONY: metal-paths
