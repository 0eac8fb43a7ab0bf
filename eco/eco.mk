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

# sky130 reference from the patched RTL
ECO_REF := $(ECO)/ref_sky130

eco-ref-sky130: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory ref-sky130 REF=$(ECO_REF) REF_DESIGN=eco/clu_top_sky130.json

# Uplink traces. With every mask bit clear, release 1.2.1's bench on its own RTL is the reference for the patched
# RTL, the patched sky130 netlist, the ECO netlists and the metal-only fix's netlists (trace-eco-frozen). The frozen
# bench's register run reads the unused word 0x014 and expects apb_pslverr, which REVISION answers from release
# 1.3.1 on, so on the metal netlists that run must fail on 0x014 alone, and its uplink is compared as every other. The patched bench, with the mask cases,
# takes the patched RTL as its reference for the same netlists (trace-eco-patched).
ECO_TRACE := $(ECO)/trace
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/clu_top.json"))["files"]))')
ECO_NETLISTS := rtl/clu_pkg.sv $(ECO_TOP)/clu_top.v $(ECO_PART)/clu_part.v
ECO_SKY130 := rtl/clu_pkg.sv $(ECO_REF)/synth/clu_top.v
eco_trace = python3 scripts/trace_run.py --design $(1) $(foreach run,$(TRACE_RUNS),--only '$(run)') --sim '$(SIM_GATES)' \
    --build $(2) --out $(ECO_TRACE)/$(3)/$(2)

trace-eco-frozen: $(ECO_SRC)/applied $(sky130_sram_model)
	@failed=0; \
	$(call eco_trace,design.json,rtl,frozen) --sources $(ihp_models) $(trace_rtl_files) || failed=1; \
	$(call eco_trace,design.json,rtl_patched,frozen) --sources $(ihp_models) $(ECO_RTL) || failed=1; \
	$(call eco_trace,design.json,sky130,frozen) --define 'UNIT_DELAY=' --sources $(sky130_models) $(ECO_SKY130) || failed=1; \
	$(call eco_trace,design.json,ihp_eco,frozen) --sources $(ihp_models) $(ECO_NETLISTS) || failed=1; \
	$(call eco_trace,design.json,ihp_metal,frozen) --expect-fail 'registers,seed=5: 014 ' \
	    --sources $(ihp_models) $(METAL_NETLISTS) || failed=1; \
	python3 scripts/trace_compare.py --design design.json $(foreach run,$(TRACE_RUNS),--run '$(run)') \
	    --reference $(ECO_TRACE)/frozen/rtl --candidate $(ECO_TRACE)/frozen/rtl_patched \
	    --candidate $(ECO_TRACE)/frozen/sky130 --candidate $(ECO_TRACE)/frozen/ihp_eco \
	    --candidate $(ECO_TRACE)/frozen/ihp_metal || failed=1; \
	exit $$failed

trace-eco-patched: $(ECO_SRC)/applied $(sky130_sram_model)
	@failed=0; \
	$(call eco_trace,eco/clu_top.json,rtl_patched,patched) --sources $(ihp_models) $(ECO_RTL) || failed=1; \
	$(call eco_trace,eco/clu_top.json,sky130,patched) --define 'UNIT_DELAY=' --sources $(sky130_models) $(ECO_SKY130) || failed=1; \
	$(call eco_trace,eco/clu_top.json,ihp_eco,patched) --sources $(ihp_models) $(ECO_NETLISTS) || failed=1; \
	python3 scripts/trace_compare.py --design eco/clu_top.json $(foreach run,$(TRACE_RUNS),--run '$(run)') \
	    --reference $(ECO_TRACE)/patched/rtl_patched --candidate $(ECO_TRACE)/patched/sky130 \
	    --candidate $(ECO_TRACE)/patched/ihp_eco || failed=1; \
	exit $$failed

trace-eco-frozen trace-eco-patched eco-ref-sky130: CPUS = $(REF_CPUS)
trace-eco-frozen trace-eco-patched eco-ref-sky130: THREADS = $(REF_THREADS)

.PHONY: eco-ref-sky130 trace-eco-frozen trace-eco-patched

# The base levels must be release 1.2.1's layout, and the ECO levels release 1.3's: the digests of their GDS, with
# the header dates cleared, against those of the release (eco/base_gds.sha256, eco/eco_gds.sha256)
gds_digest = failed=0; while read -r expected path; do \
    actual=$$(python3 scripts/gds_digest.py $(BUILD)/$$path | cut -d' ' -f1); \
    if [ "$$actual" = "$$expected" ]; then echo "digest: $$path equal to release $(2)"; \
    else echo "digest: $$path DIFFERS, $$actual against $$expected"; failed=1; fi; \
    done < $(1); exit $$failed

BASE_DIGESTS ?= eco/base_gds.sha256
ECO_DIGESTS ?= eco/eco_gds.sha256

base-gds-digest:
	@$(call gds_digest,$(BASE_DIGESTS),1.2.1)

eco-gds-digest:
	@$(call gds_digest,$(ECO_DIGESTS),1.3)

# Each must fail on a digest list with one digit changed
base-gds-digest-bad: EXPECT = ^digest: clu_part/clu_part.gds DIFFERS
base-gds-digest-bad:
	@$(call ref_expect_failure,$(MAKE) --no-print-directory base-gds-digest BASE_DIGESTS=tests/cases/gds_digest/bad.sha256)

eco-gds-digest-bad: EXPECT = ^digest: eco/clu_top/clu_top.gds DIFFERS
eco-gds-digest-bad:
	@$(call ref_expect_failure,$(MAKE) --no-print-directory eco-gds-digest ECO_DIGESTS=tests/cases/gds_digest/bad_eco.sha256)

.PHONY: base-gds-digest base-gds-digest-bad eco-gds-digest eco-gds-digest-bad

# ECO stages on release 1.2.1's routed databases, partition first. The release's final files and the ECO's synthesized
# netlists (make eco-synth) are read by content and never rebuilt from here. A sub-make with BUILD at $(ECO) then
# runs the flow's own timing ECO stage, extraction, final timing, GDS and views on the result, which is written under
# the finish stage's names.
ECO_PART_CPUS ?= $(PART_CPUS)
ECO_TOP_CPUS ?= $(TOP_CPUS)
ECO_FUNCTION := flow/eco/function.tcl flow/eco/config.tcl
ECO_CELL_LEFS := $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach macro,$(KIT_MACROS),$(KIT_SRAM)/lef/$(macro).lef)
ECO_LIBERTY := $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Fan-in cones of the endpoints, as edits of the routed database. A net of a cone that the database already
# computes, by its values under random patterns, is taken from the database, and the equivalence proof decides.
$(ECO_PART)/stamps/edits.sum: FORCE
	@$(STAMP) $@ scripts/eco_cones.py eco/clu_part_endpoints.txt $(PART)/synth/clu_part.v $(ECO_PART)/synth/clu_part.v \
	    $(PART_FINAL_NETLIST) $(ECO_CELL_LEFS) $(ECO_LIBERTY)

$(ECO_PART)/edits.tcl: $(ECO_PART)/stamps/edits.sum
	@mkdir -p $(ECO_PART)/logs
	python3 scripts/eco_cones.py --top clu_part --base $(PART)/synth/clu_part.v --new $(ECO_PART)/synth/clu_part.v \
	    --database $(PART_FINAL_NETLIST) --liberty $(ECO_LIBERTY) --endpoints eco/clu_part_endpoints.txt \
	    --lef $(ECO_CELL_LEFS) --out $@ > $(ECO_PART)/logs/cones.log 2>&1 || { cat $(ECO_PART)/logs/cones.log; exit 1; }
	@cat $(ECO_PART)/logs/cones.log

# The edits, spares and routing on the release's final database
$(ECO_PART)/stamps/function.sum: $(ECO_PART)/edits.tcl FORCE
	@$(STAMP) $@ flow/eco/part_function.tcl $(ECO_FUNCTION) $(PART_COMMON) $(PART_SCENES) $< $(PART_FINAL_DB)

$(ECO_PART)/12_finish.odb: $(ECO_PART)/stamps/function.sum
	@mkdir -p $(ECO_PART)/logs
	BUILD=$(ECO) ECO_BASE_DB=$(PART_FINAL_DB) ECO_EDITS=$(ECO_PART)/edits.tcl $(PNR) flow/eco/part_function.tcl \
	    > $(ECO_PART)/logs/function_eco.log 2>&1 || { tail -20 $(ECO_PART)/logs/function_eco.log; exit 1; }

$(ECO_PART)/%: CPUS = $(ECO_PART_CPUS)

# The flow's rules on the ECO's folder. -o keeps make from going back past the finish stage, and the views are
# made once the final database exists, since the view rules look for it when they are read.
eco_part_make = $(MAKE) --no-print-directory BUILD=$(ECO) PART_CPUS=$(ECO_PART_CPUS) THREADS=$(THREADS) \
    -o $(ECO_PART)/12_finish.odb -o $(ECO_PART)/synth/clu_part.v

eco-part: $(ECO_PART)/12_finish.odb
	+$(eco_part_make) $(ECO_PART)/clu_part.gds $(ECO_PART)/reports/final_timing.rpt
	+$(eco_part_make) PART_VIEW_DB=$(ECO_PART)/13_eco.odb views-part
	@cmp -s $(ECO_PART)/views/clu_part.lef $(PART)/views/clu_part.lef \
	    || { echo "eco: the partition's abstract differs from the release's"; exit 1; }
	@echo "eco: the partition's abstract equals the release's"
	@python3 scripts/eco_summary.py --start $(PART_FINAL_DEF) --function $(ECO_PART)/12_finish.def \
	    --final $(ECO_PART)/clu_part.def --removed $(ECO_PART)/reports/removed_cells.txt \
	    --logs $(ECO_PART)/logs/function_eco.log $(ECO_PART)/logs/13_eco.log $(ECO_PART)/logs/final_timing.log \
	    | tee $(ECO_PART)/reports/eco_summary.txt; exit $${PIPESTATUS[0]}

.PHONY: eco-part

# Proofs on the ECO partition: its netlist against the patched RTL, and a scan shift through every chain
eco-equiv-part:
	+$(pinned) $(MAKE) --no-print-directory EQUIV=$(ECO_PART)/equiv CPUS=$(ECO_PART_CPUS) equiv-part-eco

eco-scan-part:
	+$(MAKE) --no-print-directory CHECK_PART=$(ECO_PART) CHECKS=$(ECO_PART)/checks CHECKS_CPUS=$(ECO_PART_CPUS) \
	    scan-shift-part

eco-equiv-part: CPUS = $(ECO_PART_CPUS)

.PHONY: eco-equiv-part eco-scan-part

# The top, on the ECO partition's views and GDS, which are read by content and never rebuilt from here
ECO_TOP_LEFS := $(ECO_CELL_LEFS) $(ECO_PART)/views/clu_part.lef
ECO_PART_VIEWS := $(ECO_PART)/views/clu_part.lef $(foreach corner,slow typ fast,$(ECO_PART)/views/clu_part_$(corner).lib) \
    $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO_PART)/views/clu_part_$(mode)_$(corner).lib))

$(ECO_TOP)/stamps/edits.sum: FORCE
	@$(STAMP) $@ scripts/eco_cones.py eco/clu_top_endpoints.txt $(TOP)/synth/clu_top.v $(ECO_TOP)/synth/clu_top.v \
	    $(TOP_FINAL_NETLIST) $(ECO_TOP_LEFS) $(ECO_LIBERTY)

$(ECO_TOP)/edits.tcl: $(ECO_TOP)/stamps/edits.sum
	@mkdir -p $(ECO_TOP)/logs
	python3 scripts/eco_cones.py --top clu_top --base $(TOP)/synth/clu_top.v --new $(ECO_TOP)/synth/clu_top.v \
	    --database $(TOP_FINAL_NETLIST) --liberty $(ECO_LIBERTY) --endpoints eco/clu_top_endpoints.txt \
	    --lef $(ECO_TOP_LEFS) --out $@ > $(ECO_TOP)/logs/cones.log 2>&1 || { cat $(ECO_TOP)/logs/cones.log; exit 1; }
	@cat $(ECO_TOP)/logs/cones.log

$(ECO_TOP)/stamps/function.sum: $(ECO_TOP)/edits.tcl FORCE
	@$(STAMP) $@ flow/eco/top_function.tcl $(ECO_FUNCTION) $(TOP_COMMON) $(TOP_SCENES) $< $(TOP_FINAL_DB) $(ECO_PART_VIEWS)

$(ECO_TOP)/13_finish.odb: $(ECO_TOP)/stamps/function.sum
	@mkdir -p $(ECO_TOP)/logs
	BUILD=$(ECO) PART_VIEW_DIR=$(ECO_PART)/views ECO_BASE_DB=$(TOP_FINAL_DB) ECO_EDITS=$(ECO_TOP)/edits.tcl \
	    $(PNR) flow/eco/top_function.tcl > $(ECO_TOP)/logs/function_eco.log 2>&1 \
	    || { tail -20 $(ECO_TOP)/logs/function_eco.log; exit 1; }

$(ECO_TOP)/%: CPUS = $(ECO_TOP_CPUS)

# The flow's rules on the ECO's folder, the partition taken as it is
eco_top_make = $(MAKE) --no-print-directory BUILD=$(ECO) TOP_CPUS=$(ECO_TOP_CPUS) PART_CPUS=$(ECO_PART_CPUS) \
    THREADS=$(THREADS) PART_VIEW_DIR=$(ECO_PART)/views -o $(ECO_TOP)/13_finish.odb -o $(ECO_TOP)/synth/clu_top.v \
    -o $(ECO_PART)/12_finish.odb -o $(ECO_PART)/synth/clu_part.v

eco-top: $(ECO_TOP)/13_finish.odb
	+$(eco_top_make) $(ECO_TOP)/clu_top.gds $(ECO_TOP)/reports/final_timing.rpt
	@python3 scripts/eco_summary.py --start $(TOP_FINAL_DEF) --function $(ECO_TOP)/13_finish.def \
	    --final $(ECO_TOP)/clu_top.def --removed $(ECO_TOP)/reports/removed_cells.txt \
	    --logs $(ECO_TOP)/logs/function_eco.log $(ECO_TOP)/logs/14_eco.log $(ECO_TOP)/logs/final_timing.log \
	    | tee $(ECO_TOP)/reports/eco_summary.txt; exit $${PIPESTATUS[0]}

# Proofs on the ECO top, with the ECO partition's netlist where a scan chain runs through it
eco-equiv-top:
	+$(pinned) $(MAKE) --no-print-directory EQUIV=$(ECO_TOP)/equiv CPUS=$(ECO_TOP_CPUS) equiv-top-eco

eco-scan-top:
	+$(MAKE) --no-print-directory CHECK_TOP=$(ECO_TOP) CHECK_PART=$(ECO_PART) CHECKS=$(ECO_TOP)/checks \
	    CHECKS_CPUS=$(ECO_TOP_CPUS) scan-shift-top

eco-equiv-top: CPUS = $(ECO_TOP_CPUS)

.PHONY: eco-top eco-equiv-top eco-scan-top

# The [frozen] except lists of the ECO configurations name the start cells that the ECO removed. eco-except writes
# them from the ECO stages' lists, and check-eco-except holds the committed lists to the build.
eco-except:
	python3 scripts/eco_except.py --level clu_part --removed $(ECO_PART)/reports/removed_cells.txt \
	    --out eco/clu_part_removed.toml
	python3 scripts/eco_except.py --level clu_top --removed $(ECO_TOP)/reports/removed_cells.txt \
	    --out eco/clu_top_removed.toml

check-eco-except:
	python3 scripts/eco_except.py --check --level clu_part --removed $(ECO_PART)/reports/removed_cells.txt \
	    --out eco/clu_part_removed.toml
	python3 scripts/eco_except.py --check --level clu_top --removed $(ECO_TOP)/reports/removed_cells.txt \
	    --out eco/clu_top_removed.toml

# The check must fail where the ECO removed a cell that the committed list leaves out
check-eco-except-bad: EXPECT = ^eco except: FAIL, eco/clu_top_removed.toml differs
check-eco-except-bad:
	@$(call ref_expect_failure,python3 scripts/eco_except.py --check --level clu_top \
	    --removed tests/cases/eco_except/removed_cells.txt --out eco/clu_top_removed.toml)

.PHONY: eco-except check-eco-except check-eco-except-bad

# Hand-off of the ECO levels: the hand-off rules with BUILD at $(ECO), so that they read the ECO's final files and
# its sign-off runs. -o keeps make from going back past the ECO's finish stages. The manifest names the partition
# views that the ECO top was built on, from the top's stamp of them.
eco-handoff:
	+$(MAKE) --no-print-directory BUILD=$(ECO) HANDOFF_SIGNOFF=$(BUILD)/signoff_eco PART_VIEW_DIR=$(ECO_PART)/views \
	    -o $(ECO_PART)/12_finish.odb -o $(ECO_TOP)/13_finish.odb -o $(ECO_PART)/synth/clu_part.v \
	    -o $(ECO_TOP)/synth/clu_top.v $(ECO_TOP)/stamps/views.sum handoff

.PHONY: eco-handoff

# Picture of the ECO partition, drawn by OpenROAD from the ECO's final DEF: the ECO's own cells in one colour and the
# spare groups with their ties in another
doc/figures/clu_part_eco.png: $(ECO_PART)/clu_part.def flow/eco/picture_part.tcl
	@mkdir -p $(@D)
	ECO_DEF=$(ECO_PART)/clu_part.def ECO_PICTURE=$@ QT_QPA_PLATFORM=offscreen timeout 600 $(pinned) openroad -gui \
	    flow/eco/picture_part.tcl > $(ECO_PART)/logs/picture.log 2>&1 || { tail -20 $(ECO_PART)/logs/picture.log; exit 1; }
	@test -s $@

doc/figures/clu_part_eco.png: CPUS = $(ECO_PART_CPUS)

picture-eco-part: doc/figures/clu_part_eco.png

.PHONY: picture-eco-part
