# sky130 reference synthesis, and uplink traces of the RTL and the netlists

-include tools/sim.mk

REF := $(BUILD)/ref_sky130
REF_DESIGN := designs/clu_top_sky130.json
REF_SDC := constraints/clu_top_sky130.sdc
REF_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REF_DESIGN)"))["files"]))' 2>/dev/null)
REF_CPUS ?= 12-14
REF_THREADS ?= 3

REF_TARGETS := ref-sky130 trace-fold trace-rtl trace-rtl-verilator trace-sky130 trace-ihp trace-compare trace-compare-bad
$(REF_TARGETS) $(REF)/synth/clu_top.v: CPUS = $(REF_CPUS)
$(REF_TARGETS) $(REF)/synth/clu_top.v: THREADS = $(REF_THREADS)

# Synthesis, flat, with the partitions inside
$(REF)/synth/clu_top.v: $(REF_DESIGN) $(REF_SDC) $(REF_RTL) tools/synth.tcl
	@mkdir -p $(REF)
	$(SYNTH) kit=sky130 top=clu_top design=$(REF_DESIGN) sdc=$(REF_SDC) out=$(REF)/synth \
	    > $(REF)/synth.log 2>&1 || { tail -20 $(REF)/synth.log; exit 1; }

ref-sky130: $(REF)/synth/clu_top.v
	@grep -E '^(cells|registers|area|worst slack) ' $(REF)/synth.log
	@grep -c ' sky130_sram_1kbyte_1rw1r_32x256_8 ' $< | sed 's/^/sram macros /'
	@grep -c ' sky130_fd_sc_hd__sdlclkp_1 ' $< | sed 's/^/clock gates /'

# Uplink traces. Every build runs the bench's runs in the four-state simulator, and the RTL is the reference.
# TRACE_RUNS takes some of them by name, such as dr01 or core_reset,seed=3. TRACE_DESIGN may name a copy of
# the design JSON whose bench files point elsewhere, such as a bench of an earlier commit.
TRACE ?= $(BUILD)/trace
TRACE_RUNS ?=
TRACE_DESIGN ?= design.json
trace_runs = --design $(TRACE_DESIGN) $(foreach run,$(TRACE_RUNS),--only '$(run)')
trace_run = python3 scripts/trace_run.py $(trace_runs)
trace_rtl_files := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# Kit models
ihp_kit := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ihp_models := $(ihp_kit)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(ihp_kit)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(foreach macro,RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist, \
    $(ihp_kit)/sg13g2_sram/verilog/$(macro).v)
sky130_kit := $(PDK_ROOT)/sky130A/libs.ref
sky130_sram_model := $(TRACE)/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
sky130_models := $(sky130_kit)/sky130_fd_sc_hd/verilog/primitives.v $(sky130_kit)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
    $(sky130_sram_model)

# The SRAM model prints every access unless its VERBOSE parameter is 0, so the run uses a copy with it at 0.
$(sky130_sram_model): $(sky130_kit)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	@grep -q 'parameter VERBOSE = 0 ;' $@ || { echo "trace: VERBOSE not found in $<"; rm -f $@; exit 1; }

# The function's reference for release 1.4: the RTL of the fold commit, taken from history, so that no later change
# to a file in the tree can move it. Its traces are made in a copy of that commit's sources.
FOLD_COMMIT := ae3ae3f
FOLD_SRC := $(TRACE)/fold_src
fold_files = python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'

$(FOLD_SRC)/applied:
	rm -rf $(FOLD_SRC) && mkdir -p $(FOLD_SRC)
	git archive $(FOLD_COMMIT) rtl tb model tests design.json designs scripts | tar -xf - -C $(FOLD_SRC)
	echo $(FOLD_COMMIT) > $@

trace-fold: $(FOLD_SRC)/applied
	@test "$$(cat $(FOLD_SRC)/applied)" = "$(FOLD_COMMIT)" || { echo "trace: $(FOLD_SRC) is not commit $(FOLD_COMMIT)"; exit 1; }
	cd $(FOLD_SRC) && files=$$($(fold_files)) && python3 scripts/trace_run.py --design design.json $(foreach run,$(TRACE_RUNS),--only '$(run)') --sim '$(SIM_GATES)' --build fold \
	    --out $(abspath $(TRACE))/fold --sources $(ihp_models) $$files

# RTL
trace-rtl:
	$(trace_run) --sim '$(SIM_GATES)' --build rtl --out $(TRACE)/rtl --sources $(ihp_models) $(trace_rtl_files)

# The same RTL in the sign-off's simulator, to show that the reference does not hang on the simulator
VERILATE ?= verilator
trace_verilator := $(TRACE)/rtl_verilator/obj/Vtrace

$(trace_verilator): design.json $(trace_rtl_files) $(wildcard tb/*.sv) scripts/trace_uplink.sv
	@mkdir -p $(TRACE)/rtl_verilator
	$(pinned) $(VERILATE) --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -DFUNCTIONAL --top-module trace_tb -Itb $(ihp_models) $(trace_rtl_files) tb/clu_tb.sv scripts/trace_uplink.sv \
	    --Mdir $(@D) -o Vtrace > $(TRACE)/rtl_verilator/build.log 2>&1 \
	    || { tail -30 $(TRACE)/rtl_verilator/build.log; exit 1; }

$(trace_verilator): CPUS = $(REF_CPUS)
$(trace_verilator): THREADS = $(REF_THREADS)

trace-rtl-verilator: $(trace_verilator)
	$(trace_run) --sim '$(pinned) $(trace_verilator)' --build rtl_verilator --out $(TRACE)/rtl_verilator \
	    --sources $(trace_rtl_files)

# sky130 netlist. Its cells run without their unit delay, as the IHP cells do. With a delay of 1 ns the APB
# reset flops clear pready after the bench looks at it, 0.1 ns after apb_presetn falls, and apb_reset fails.
trace-sky130: $(sky130_sram_model) $(REF)/synth/clu_top.v
	$(trace_run) --sim '$(SIM_GATES)' --build sky130 --out $(TRACE)/sky130 --define 'UNIT_DELAY=' \
	    --sources $(sky130_models) rtl/clu_pkg.sv $(REF)/synth/clu_top.v

# IHP netlists: both levels synthesized, then the routed partition under the top's final netlist, or under the
# synthesized top while there is none
IHP_TOP_LAYOUT ?= $(firstword $(wildcard $(BUILD)/clu_top/clu_top.v) $(BUILD)/clu_top/synth/clu_top.v)
IHP_PART_LAYOUT ?= $(BUILD)/clu_part/clu_part.v

trace-ihp:
	@failed=0; \
	$(trace_run) --sim '$(SIM_GATES)' --build ihp_synth --out $(TRACE)/ihp_synth --sources $(ihp_models) \
	    rtl/clu_pkg.sv $(BUILD)/clu_top/synth/clu_top.v $(BUILD)/clu_part/synth/clu_part.v || failed=1; \
	if [ -f $(IHP_PART_LAYOUT) ]; then \
	    echo "trace: ihp_layout is $(IHP_TOP_LAYOUT) with $(IHP_PART_LAYOUT)"; \
	    $(trace_run) --sim '$(SIM_GATES)' --build ihp_layout --out $(TRACE)/ihp_layout --sources $(ihp_models) \
	        rtl/clu_pkg.sv $(IHP_TOP_LAYOUT) $(IHP_PART_LAYOUT) || failed=1; \
	else echo "trace: ihp_layout not run, $(IHP_PART_LAYOUT) does not exist"; rm -rf $(TRACE)/ihp_layout; fi; \
	exit $$failed

# Comparison against the fold's RTL. The RTL's, sky130 and synthesized IHP traces must be there, the others are taken
# if they are.
trace-compare:
	python3 scripts/trace_compare.py --design $(TRACE_DESIGN) $(foreach run,$(TRACE_RUNS),--run '$(run)') \
	    --reference $(TRACE)/fold --candidate $(TRACE)/rtl --candidate $(TRACE)/sky130 --candidate $(TRACE)/ihp_synth \
	    $(foreach build,ihp_layout rtl_verilator,$(if $(wildcard $(TRACE)/$(build)/*.trace),--candidate $(TRACE)/$(build)))

# A failing case passes when its command exits non-zero and prints a line that matches EXPECT.
ref_expect_failure = out=$$($(1) 2>&1); status=$$?; echo "$$out"; \
    if [ $$status -ne 0 ] && printf '%s\n' "$$out" | grep -qE -- '$(EXPECT)'; \
    then echo "$@: PASS, the check fails on its case"; \
    else echo "$@: FAIL, expected a non-zero exit and a line matching '$(EXPECT)'"; exit 1; fi

# The RTL's dr01 trace against a copy with one bit flipped in cycle 895
trace-compare-bad: EXPECT = ^compare: bad +dr01 +DIFFERENT, first difference at cycle 895:
trace-compare-bad:
	@$(call ref_expect_failure,python3 scripts/trace_compare.py --reference tests/cases/trace/good \
	    --candidate tests/cases/trace/bad --run dr01)

.PHONY: ref-sky130 trace-fold trace-rtl trace-rtl-verilator trace-sky130 trace-ihp trace-compare trace-compare-bad
