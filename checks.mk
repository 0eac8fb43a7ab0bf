# Checks beyond the sign-off, each with a target that shows it failing on its case in tests/cases/

-include tools/sim.mk

CHECKS := $(BUILD)/checks
CHECK_PART := $(BUILD)/clu_part
CHECK_TOP := $(BUILD)/clu_top
CHECK_VIEWS := $(or $(PART_VIEW_DIR),$(CHECK_PART)/views)
CHECKS_CPUS ?= 12-14
CHECKS_THREADS ?= 3
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)

CHECK_TARGETS := scan-shift-part scan-shift-top xprop-top flat-timing check-tm2 check-tm2-part scan-enable-check \
    scan-shift-part-bad scan-shift-top-bad xprop-top-bad flat-timing-bad check-tm2-bad scan-enable-check-bad
$(CHECK_TARGETS) check-standin: CPUS = $(CHECKS_CPUS)
$(CHECK_TARGETS) check-standin: THREADS = $(CHECKS_THREADS)

check_kit := $(PDK_ROOT)/ihp-sg13g2/libs.ref
check_cells := $(check_kit)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(check_kit)/sg13g2_stdcell/verilog/sg13g2_udp.v
check_srams := $(foreach macro,RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
    RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist, \
    $(check_kit)/sg13g2_sram/verilog/$(macro).v)

# A failing case passes when its command exits non-zero and prints a line that matches EXPECT.
expect_failure = out=$$($(1) 2>&1); status=$$?; echo "$$out"; \
    if [ $$status -ne 0 ] && printf '%s\n' "$$out" | grep -qE -- '$(EXPECT)'; \
    then echo "$@: PASS, the check fails on its case"; \
    else echo "$@: FAIL, expected a non-zero exit and a line matching '$(EXPECT)'"; exit 1; fi

# Stand-in for the top while it is not routed: its netlist and parasitics from the last database. The database
# is compared by hand, never named as a prerequisite, so that no check starts the top flow.
CHECK_TOP_DB ?= $(CHECK_TOP)/9_route_global.odb
standin := $(CHECKS)/standin

check-standin:
	@test -f $(CHECK_TOP_DB) || { echo "flat: missing $(CHECK_TOP_DB)"; exit 1; }
	@if [ ! -f $(standin)/clu_top.spef ] || [ $(CHECK_TOP_DB) -nt $(standin)/clu_top.spef ] \
	    || [ scripts/flat_timing.tcl -nt $(standin)/clu_top.spef ]; then \
	    mkdir -p $(standin); \
	    FLAT_STEP=standin FLAT_DB=$(CHECK_TOP_DB) FLAT_PART_LIB=$(CHECK_VIEWS)/clu_part_slow.lib \
	        FLAT_NETLIST_OUT=$(standin)/clu_top.v FLAT_SPEF_OUT=$(standin)/clu_top.spef \
	        $(PNR) scripts/flat_timing.tcl > $(standin)/standin.log 2>&1 \
	        || { tail -20 $(standin)/standin.log; exit 1; }; \
	fi
	@grep '^flat:' $(standin)/standin.log

# Scan shift
scan_shift = python3 scripts/scan_shift.py --sim '$(SIM_GATES)' --set rst_n=1 --set scan_mode=1 --set scan_en=1
scan_top_final = $(wildcard $(CHECK_TOP)/clu_top.v)
scan_top_netlist = $(or $(scan_top_final),$(standin)/clu_top.v)

scan-shift-part:
	$(scan_shift) --top clu_part --chains 8 --netlist $(CHECK_PART)/clu_part.v --sdc constraints/clu_part_shift.sdc \
	    --models $(check_cells) $(check_srams) --out $(CHECKS)/scan_shift_part

scan-shift-top: $(if $(scan_top_final),,check-standin)
	@echo "scan: top netlist $(scan_top_netlist)$(if $(scan_top_final),, from the last database and not final)"
	$(scan_shift) --set apb_presetn=1 --top clu_top --chains 36 --netlist $(scan_top_netlist) \
	    --netlist $(CHECK_PART)/clu_part.v --sdc constraints/clu_top_shift.sdc \
	    --models $(check_cells) $(check_srams) --out $(CHECKS)/scan_shift_top

scan-shift-part-bad: EXPECT = ^scan: FAIL, chains 1, 2, 3$$
scan-shift-part-bad:
	@$(call expect_failure,$(scan_shift) --top scan_case --chains 4 --netlist tests/cases/scan_shift/scan_case.v \
	    --sdc tests/cases/scan_shift/scan_case_shift.sdc --models $(check_cells) --out $(CHECKS)/scan_shift_part_bad)

scan-shift-top-bad: EXPECT = ^scan: FAIL, chains 2, 3$$
scan-shift-top-bad:
	@$(call expect_failure,$(scan_shift) --top scan_case_top --chains 5 --netlist tests/cases/scan_shift/scan_case_top.v \
	    --sdc tests/cases/scan_shift/scan_case_shift.sdc --models $(check_cells) --out $(CHECKS)/scan_shift_top_bad)

# Unknowns on the synthesized top from reset
xprop-top:
	python3 scripts/xprop_top.py --netlist $(CHECK_TOP)/synth/clu_top.v --netlist $(CHECK_PART)/synth/clu_part.v \
	    --models $(check_cells) $(check_srams) --sim '$(SIM_GATES)' --out $(CHECKS)/xprop_top

xprop-top-bad: EXPECT = ^xprop: at [0-9.]+ ns up_valid with up_data
xprop-top-bad:
	@$(call expect_failure,python3 scripts/xprop_top.py --netlist tests/cases/xprop/clu_top_bad.v \
	    --sim '$(SIM_GATES)' --out $(CHECKS)/xprop_top_bad)

# Flat timing across the hierarchy. % in a SPEF path stands for the corner's full name.
FLAT := $(CHECKS)/flat
FLAT_TOP_NETLIST ?= $(CHECK_TOP)/clu_top.v
FLAT_TOP_SPEF ?= $(BUILD)/signoff/clu_top/parasitics/%.spef
FLAT_PART_NETLIST ?= $(CHECK_PART)/clu_part.v
FLAT_PART_SPEF ?= $(BUILD)/signoff/clu_part/parasitics/%.spef
flat_names := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
flat_scenes := func:slow func:typ func:fast shift:slow shift:typ shift:fast
flat_top_files = $(FLAT_TOP_NETLIST) $(foreach name,$(flat_names),$(subst %,$(name),$(FLAT_TOP_SPEF)))
flat_missing = $(filter-out $(wildcard $(flat_top_files)),$(flat_top_files))
flat_top_netlist = $(if $(flat_missing),$(standin)/clu_top.v,$(FLAT_TOP_NETLIST))
flat_top_spef = $(if $(flat_missing),$(standin)/clu_top.spef,$(FLAT_TOP_SPEF))

# One session for each mode and corner; words: mode, corner, output folder, partition SPEF
flat_scene = FLAT_STEP=scene FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_TOP_NETLIST=$(flat_top_netlist) \
    FLAT_TOP_SPEF='$(flat_top_spef)' FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_PART_SPEF='$(4)' \
    $(PNR) scripts/flat_timing.tcl > $(3)/$(1)_$(2).log 2>&1 \
    || grep -h -m1 -E '^(Error|\[ERROR)' $(3)/$(1)_$(2).log; grep -h '^flat:' $(3)/$(1)_$(2).log

# Words: output folder, scenes as MODE:CORNER, missing files
flat_report = FLAT_STEP=report FLAT_OUT=$(1) FLAT_SCENES='$(2)' FLAT_MISSING='$(3)' \
    FLAT_SIGNOFF=$(BUILD)/signoff tclsh scripts/flat_timing.tcl

flat-timing: $(if $(flat_missing),check-standin)
	@rm -rf $(FLAT) && mkdir -p $(FLAT)
	@$(if $(flat_missing),echo "flat: missing $(flat_missing). The top is timed from its stand-in.")
	@for mode in func shift; do for corner in slow typ fast; do \
	    $(call flat_scene,$$mode,$$corner,$(FLAT),$(FLAT_PART_SPEF)); done; done
	@$(call flat_report,$(FLAT),$(flat_scenes),$(flat_missing)) | tee $(FLAT)/flat.txt; \
	    exit $${PIPESTATUS[0]}

flat-timing-bad: EXPECT = ^flat: FAIL, .*parasitics func slow$$
flat-timing-bad: $(if $(flat_missing),check-standin)
	@rm -rf $(FLAT)_bad && mkdir -p $(FLAT)_bad
	@cp tests/cases/flat_timing/clu_part_cut.spef $(FLAT)_bad/
	@$(call flat_scene,func,slow,$(FLAT)_bad,$(FLAT)_bad/clu_part_cut.spef)
	@$(call expect_failure,$(call flat_report,$(FLAT)_bad,func:slow,))

# Slew and load of the scan-enable tree with scan_en switching. % in a SPEF path stands for the corner's full
# name, in a Liberty path for slow, typ or fast.
SCAN_EN := $(CHECKS)/scan_enable
SCAN_EN_PART_NETLIST ?= $(CHECK_PART)/clu_part.v
SCAN_EN_PART_SPEF ?= $(FLAT_PART_SPEF)
SCAN_EN_TOP_NETLIST ?= $(CHECK_TOP)/clu_top.v
SCAN_EN_TOP_SPEF ?= $(FLAT_TOP_SPEF)
SCAN_EN_PART_LIB ?= $(CHECK_VIEWS)/clu_part_%.lib
scan_en_corners := slow typ fast
scan_en_case := tests/cases/scan_enable

# One session for each level and corner; words: level, corner, design, netlist, SPEF, SDC, extra Liberty, folder
scan_en_session = SCAN_EN_LEVEL=$(1) SCAN_EN_CORNER=$(2) SCAN_EN_DESIGN=$(3) SCAN_EN_NETLIST=$(4) \
    SCAN_EN_SPEF='$(5)' SCAN_EN_SDC='$(6)' SCAN_EN_LIBS='$(7)' SCAN_EN_OUT=$(8)/$(1)_$(2).tsv \
    SCAN_EN_THREADS=$(THREADS) $(pinned) sta -no_splash -exit scripts/scan_enable.tcl > $(8)/$(1)_$(2).log 2>&1 \
    || grep -h -m1 '^Error' $(8)/$(1)_$(2).log; grep -h '^scan_en:' $(8)/$(1)_$(2).log || true

# Words: corner, folder
scan_en_part = $(call scan_en_session,clu_part,$(1),clu_part,$(SCAN_EN_PART_NETLIST),$(SCAN_EN_PART_SPEF),$\
    constraints/clu_part_func.sdc,,$(2))
scan_en_top = $(call scan_en_session,clu_top,$(1),clu_top,$(SCAN_EN_TOP_NETLIST),$(SCAN_EN_TOP_SPEF),$\
    constraints/clu_top_func.sdc,$(SCAN_EN_PART_LIB),$(2))
scan_en_cut = $(call scan_en_session,clu_part,$(1),clu_part_cut,$(scan_en_case)/clu_part_cut.v,$\
    $(2)/clu_part_cut_%.spef,$(scan_en_case)/clu_part_cut.sdc,,$(2))

scan_en_report = python3 scripts/scan_enable.py --out $(1) --scenes $(2)

scan-enable-check:
	@rm -rf $(SCAN_EN) && mkdir -p $(SCAN_EN)
	@for corner in $(scan_en_corners); do \
	    $(call scan_en_part,$$corner,$(SCAN_EN)); $(call scan_en_top,$$corner,$(SCAN_EN)); done
	@$(call scan_en_report,$(SCAN_EN),$(foreach level,clu_part clu_top,$(addprefix $(level):,$(scan_en_corners)))) \
	    | tee $(SCAN_EN)/scan_enable.txt; exit $${PIPESTATUS[0]}

# The SPEF cuts are copied first, because a SPEF older than its netlist is refused and a checkout sets no order.
scan-enable-check-bad: EXPECT = ^scan_en: clu_part slow, load of rebuffer46005/X on net46005 is 362\.[0-9] fF, limit 300\.0 fF$$
scan-enable-check-bad:
	@rm -rf $(SCAN_EN)_bad && mkdir -p $(SCAN_EN)_bad
	@cp $(scan_en_case)/clu_part_cut_*.spef $(SCAN_EN)_bad/
	@for corner in $(scan_en_corners); do $(call scan_en_cut,$$corner,$(SCAN_EN)_bad); done
	@$(call expect_failure,$(call scan_en_report,$(SCAN_EN)_bad,$(addprefix clu_part:,$(scan_en_corners))))

# TopMetal2 spacing of wide lines
TM2_GDS ?= $(CHECK_TOP)/clu_top.gds

check-tm2:
	@mkdir -p $(CHECKS)
	$(CHECK_PYTHON) scripts/check_tm2.py --gds $(TM2_GDS) --markers $(CHECKS)/tm2_clu_top.txt

check-tm2-part:
	@mkdir -p $(CHECKS)
	$(CHECK_PYTHON) scripts/check_tm2.py --gds $(CHECK_PART)/clu_part.gds --allow-empty \
	    --markers $(CHECKS)/tm2_clu_part.txt

check-tm2-bad: EXPECT = ^tm2: TM2.bR 2 violations$$
check-tm2-bad:
	@$(call expect_failure,$(CHECK_PYTHON) scripts/check_tm2.py --gds tests/cases/tm2/tm2_case.gds)

.PHONY: $(CHECK_TARGETS) check-standin

# No kit cell or macro name in the RTL above the wrappers
check-kit-names:
	python3 scripts/check_kit_names.py --rtl rtl

check-kit-names-bad: EXPECT = ^kit names: FAIL, 3 in 1 files$$
check-kit-names-bad:
	@$(call expect_failure,python3 scripts/check_kit_names.py --rtl tests/cases/kit_names/rtl)

.PHONY: check-kit-names check-kit-names-bad
