# Equivalence of each level's last netlist with its RTL, by eqcheck

EQUIV := $(BUILD)/equiv
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

equiv_cells := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
equiv_sram = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(1)_c2_bm_bist_slow_1p08V_125C.lib
equiv_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

# The last database of each level's flow, and the netlist written from it
EQUIV_PART_DB ?= $(BUILD)/clu_part/13_eco.odb
EQUIV_PART_SOURCE ?= $(BUILD)/clu_part/clu_part.v
EQUIV_TOP_DB ?= $(BUILD)/clu_top/14_eco.odb
EQUIV_TOP_SOURCE ?= $(BUILD)/clu_top/clu_top.v

# One proof in its own folder, which holds the job and, one folder below, every input.
# Words: job name, top, design JSON, job template, database, netlist source (the database or a netlist written
# from it), Liberty files, synthesis stages, options of the reference, LEFs of blocks in a netlist source.
define equiv_job
$(EQUIV)/$(1)/passed: $(5) $(10) $(call equiv_files,$(3)) $(3) tools/eqcheck/$(4).yaml tools/eqcheck.mk scripts/write_netlist.tcl
	@rm -rf $(EQUIV)/$(1) && mkdir -p $(EQUIV)/$(1)/in
	gatesyn ref --top $(2) $(addprefix --lib ,$(7)) $(9) --remove-port scan_out \
	    --findings $(EQUIV)/$(1)/in/findings.txt -o $(EQUIV)/$(1)/in/ref.v $(call equiv_files,$(3)) \
	    > $(EQUIV)/$(1)/ref.log 2>&1 || { tail -20 $(EQUIV)/$(1)/ref.log; exit 1; }
	NETLIST_SOURCE=$(strip $(6)) NETLIST_TOP=$(2) NETLIST_LEFS='$(strip $(10))' NETLIST_DROP='scan_out*' NETLIST_OUT=$(EQUIV)/$(1)/in/net.v \
	    $$(PNR) scripts/write_netlist.tcl > $(EQUIV)/$(1)/netlist.log 2>&1 || { tail -20 $(EQUIV)/$(1)/netlist.log; exit 1; }
	cp -L $(7) $(EQUIV)/$(1)/in/
	cp -rL $(8) $(EQUIV)/$(1)/in/stages
	cp tools/eqcheck/$(4).yaml $(EQUIV)/$(1)/job.yaml
	@# It refuses paths through a link, and the build folder often is one.
	cd -P $(EQUIV)/$(1) && eqcheck --config job.yaml > out.log 2>&1 || { tail -5 out.log; exit 1; }
	@grep -m1 -o 'Verdict: .*' $(EQUIV)/$(1)/out.log
	@touch $$@
endef

part_libs := $(equiv_cells) $(call equiv_sram,2P_256x16)
top_libs := $(part_libs) $(call equiv_sram,2P_256x32) $(call equiv_sram,1P_256x32)

$(eval $(call equiv_job,clu_part,clu_part,designs/clu_part.json,clu_part,$(EQUIV_PART_DB),$(EQUIV_PART_SOURCE),\
    $(part_libs),$(BUILD)/clu_part/synth/stages))
$(eval $(call equiv_job,clu_top,clu_top,design.json,clu_top,$(EQUIV_TOP_DB),$(EQUIV_TOP_SOURCE),$(top_libs),\
    $(BUILD)/clu_top/synth/stages,--blackbox clu_part,$(BUILD)/clu_part/views/clu_part.lef))
$(eval $(call equiv_job,clu_top_synth,clu_top,design.json,clu_top,$(BUILD)/clu_top/synth/clu_top.v,\
    $(BUILD)/clu_top/synth/clu_top.v,$(top_libs),$(BUILD)/clu_top/synth/stages,--blackbox clu_part,\
    $(BUILD)/clu_part/views/clu_part.lef))

eqcheck-part: $(EQUIV)/clu_part/passed
eqcheck-top: $(EQUIV)/clu_top/passed
eqcheck-top-synth: $(EQUIV)/clu_top_synth/passed

# The proof must fail on a netlist with two output bits swapped, and say so.
eqcheck-part-bad: $(EQUIV)/clu_part/passed
	@rm -rf $(EQUIV)/clu_part_bad && mkdir -p $(EQUIV)/clu_part_bad
	@cp -r $(EQUIV)/clu_part/in $(EQUIV)/clu_part/job.yaml $(EQUIV)/clu_part_bad/
	sed -i -e 's/(done_seq\[0\])/(swapped)/' -e 's/(done_seq\[1\])/(done_seq[0])/' -e 's/(swapped)/(done_seq[1])/' \
	    $(EQUIV)/clu_part_bad/in/net.v
	@! cmp -s $(EQUIV)/clu_part/in/net.v $(EQUIV)/clu_part_bad/in/net.v || { echo "eqcheck-part-bad: nothing was swapped"; exit 1; }
	cd -P $(EQUIV)/clu_part_bad && { eqcheck --config job.yaml > out.log 2>&1; test $$? -eq 1; } \
	    || { tail -5 out.log; echo "eqcheck-part-bad: the swap was not found"; exit 1; }
	@grep -m1 -o 'Verdict: .*' $(EQUIV)/clu_part_bad/out.log

# Names without the tool's, for CI
equiv-part: eqcheck-part
equiv-top: eqcheck-top
equiv-top-synth: eqcheck-top-synth
equiv-part-bad: eqcheck-part-bad

.PHONY: eqcheck-part eqcheck-top eqcheck-top-synth eqcheck-part-bad equiv-part equiv-top equiv-top-synth equiv-part-bad
