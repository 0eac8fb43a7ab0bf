# Power by unit at both levels: the sign-off's own tables, and our runs on the same layouts

-include tools/sim.mk

POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_PART_NETLIST ?= $(POWER_SIGNOFF)/clu_part/layout/final.v
POWER_TOP_NETLIST ?= $(POWER_SIGNOFF)/clu_top/layout/final.v
POWER_BENCH_SRC ?= .
POWER_OUT ?= $(BUILD)/power
POWER_CYCLES ?= 12000
POWER_CLUSTER_PERCENT ?= 12
POWER_TYP_LIB ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SRAM_VERILOG ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
POWER_PARTS := u_part0 u_part1 u_part2 u_part3

power_breakdown = python3 scripts/power_breakdown.py
power_models = $(abspath $(POWER_OUT)/cells.v) $(CURDIR)/tests/power/clu_power_cells.sv \
    $(addprefix $(POWER_SRAM_VERILOG)/RM_IHPSG13_, 1P_256x32_c2_bm_bist.v 2P_256x16_c2_bm_bist.v \
        2P_256x32_c2_bm_bist.v 1P_core_behavioral_bm_bist.v 2P_core_behavioral_bm_bist_ideal.v) \
    $(abspath $(POWER_PART_NETLIST) $(POWER_TOP_NETLIST))

# sign-off tables
power-signoff:
	@mkdir -p $(POWER_OUT)
	set -o pipefail; $(power_breakdown) --signoff $(POWER_SIGNOFF) | tee $(POWER_OUT)/signoff.txt

# Cells for the simulator, written from the Liberty. The clock gate's state table is not read, so its model is ours.
$(POWER_OUT)/cells.v: $(POWER_TYP_LIB)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# low-occupancy run with our bench, and the locked bench's workload run as a check of this flow
$(POWER_OUT)/low/files.f: $(POWER_OUT)/cells.v $(POWER_PART_NETLIST) $(POWER_TOP_NETLIST)
	@mkdir -p $(@D)
	printf '%s\n' $(CURDIR)/rtl/clu_pkg.sv $(CURDIR)/tests/power/clu_power_tb.sv $(power_models) > $@

$(POWER_OUT)/workload/files.f: $(POWER_OUT)/cells.v $(POWER_PART_NETLIST) $(POWER_TOP_NETLIST)
	@mkdir -p $(@D)
	printf '%s\n' -I$(abspath $(POWER_BENCH_SRC))/tb $(abspath $(POWER_BENCH_SRC))/rtl/clu_pkg.sv \
	    $(abspath $(POWER_BENCH_SRC))/tb/clu_tb.sv $(CURDIR)/tests/power/clu_power_dump.sv $(power_models) > $@

$(POWER_OUT)/low/sim: power_top = clu_power_tb
$(POWER_OUT)/workload/sim: power_top = clu_tb
$(POWER_OUT)/%/sim: $(POWER_OUT)/%/files.f $(wildcard tests/power/*.sv)
	cd $(@D) && $(SIM_SAIF) --top-module $(power_top) --Mdir obj -f files.f -o sim > build.log 2>&1
	cp $(@D)/obj/sim $@

$(POWER_OUT)/low/run.saif: power_args = +cycles=$(POWER_CYCLES) +cluster_percent=$(POWER_CLUSTER_PERCENT)
$(POWER_OUT)/workload/run.saif: power_args = +test=workload +seed=1 +period_ns=6.25
$(POWER_OUT)/%/run.saif: $(POWER_OUT)/%/sim
	cd $(@D) && ./sim $(power_args) +saif=run.saif > run.log
	grep -q '^BENCH PASS' $(@D)/run.log

# Power of each level on its sign-off database and extraction, each partition on its own activity. The top keeps
# the partitions as cells with the activity of their pins alone.
power_libs = $(POWER_TYP_LIB) $(wildcard $(POWER_SIGNOFF)/$(1)/power/macro*.lib)
power_run = POWER_LIBS="$(call power_libs,$(1))" POWER_ODB=$(POWER_SIGNOFF)/$(1)/layout/final.odb \
    POWER_SPEF=$(POWER_SIGNOFF)/$(1)/parasitics/typ_1p20V_25C.spef POWER_SDC=$(POWER_SIGNOFF)/$(1)/power/ports.sdc \
    POWER_SAIF=$(2).saif POWER_SCOPE=$(notdir $(2)) POWER_TABLE=$(2).tsv \
    openroad -no_splash -no_init -threads 1 -exit scripts/power_run.tcl > $(2).log

define power_levels
$(POWER_OUT)/$(1)/u_part%.tsv: $(POWER_OUT)/$(1)/run.saif scripts/power_run.tcl scripts/saif_scope.py
	python3 scripts/saif_scope.py $$< $(2)/u_part$$* $(POWER_OUT)/$(1)/u_part$$*.saif
	$$(call power_run,clu_part,$(POWER_OUT)/$(1)/u_part$$*)
	grep -q '^unannotated *0$$$$' $(POWER_OUT)/$(1)/u_part$$*.log

$(POWER_OUT)/$(1)/dut.tsv: $(POWER_OUT)/$(1)/run.saif scripts/power_run.tcl scripts/saif_scope.py
	python3 scripts/saif_scope.py $$< $(2) $(POWER_OUT)/$(1)/dut.saif $(addprefix --leaf ,$(POWER_PARTS))
	$$(call power_run,clu_top,$(POWER_OUT)/$(1)/dut)
	grep -q '^unannotated *0$$$$' $(POWER_OUT)/$(1)/dut.log

power-$(1): $(POWER_OUT)/$(1)/dut.tsv $(addprefix $(POWER_OUT)/$(1)/,$(addsuffix .tsv,$(POWER_PARTS)))
	set -o pipefail; $(power_breakdown) --signoff $(POWER_SIGNOFF) --run $(POWER_OUT)/$(1) | tee $(POWER_OUT)/$(1).txt
endef

$(eval $(call power_levels,low,clu_power_tb/dut))
$(eval $(call power_levels,workload,clu_tb/dut))

# The script must fail on a table line that does not parse (a committed case) and on a table that no longer adds
# up to the sign-off's figure (the partition's table without its largest instance). The target behind its tee must
# fail as well.
power_bad := $(POWER_OUT)/bad
power-bad:
	! $(power_breakdown) --signoff tests/power/bad > $(power_bad).parse.txt 2>&1
	grep -q 'line does not parse' $(power_bad).parse.txt
	! $(MAKE) --no-print-directory power-signoff POWER_SIGNOFF=tests/power/bad POWER_OUT=$(power_bad).make > $(power_bad).make.txt 2>&1
	grep -q 'line does not parse' $(power_bad).make.txt
	rm -rf $(power_bad) && mkdir -p $(power_bad)/clu_part/power
	for item in report.json layout activity; do ln -s $(abspath $(POWER_SIGNOFF))/clu_part/$$item $(power_bad)/clu_part/; done
	ln -s $(abspath $(POWER_SIGNOFF))/clu_part/power/{clocks.log,macro0.lib,macro1.lib,macro2.lib} $(power_bad)/clu_part/power/
	sort -t$$'\t' -k6 -g $(POWER_SIGNOFF)/clu_part/power/instances.tsv | head -n -1 > $(power_bad)/clu_part/power/instances.tsv
	! $(power_breakdown) --signoff $(power_bad) > $(power_bad).sum.txt 2>&1
	grep -q "against the sign-off's" $(power_bad).sum.txt
	@echo "power-bad: both bad inputs failed as expected, and so did make power-signoff"

.PHONY: power-signoff power-low power-workload power-bad
