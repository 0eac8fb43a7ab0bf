# Hand-off of both levels to chip integration, from their final databases
#
# Nothing here starts a layout flow. The final files (flow/final.mk) are read by content, and a missing one fails.

HANDOFF := $(BUILD)/handoff
HANDOFF_CPUS ?= 12-13
HANDOFF_THREADS ?= 2
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
# A model's port slack may differ from the sign-off's by this much, in ns (see checks.rst, Liberty models).
LIB_TOLERANCE ?= 0.05
# The kit's cell Liberty, % standing for the corner's full name
LIB_KIT := $(KIT_PLATFORM)/lib/sg13g2_stdcell_%.lib

HANDOFF_PART_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(PART)/views/clu_part_$(mode)_$(corner).lib))
HANDOFF_TOP_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(TOP)/views/clu_top_$(mode)_$(corner).lib))
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(PART)/views/clu_part_$(mode).sdc $(TOP)/views/clu_top_$(mode).sdc)
HANDOFF_SPEF_CORNERS := slow typ fast
HANDOFF_FINALS := $(PART_FINAL_DB) $(PART_FINAL_DEF) $(PART_FINAL_NETLIST) $(PART_FINAL_GDS) \
    $(TOP_FINAL_DB) $(TOP_FINAL_DEF) $(TOP_FINAL_NETLIST) $(TOP_FINAL_GDS) \
    $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(call part_final_spef,$(corner)) $(call top_final_spef,$(corner)))

$(HANDOFF_TOP_LIBS) $(HANDOFF_SDC) $(TOP)/views/clu_top.lef: CPUS = $(HANDOFF_CPUS)
$(HANDOFF_TOP_LIBS) $(HANDOFF_SDC) $(TOP)/views/clu_top.lef: THREADS = $(HANDOFF_THREADS)

handoff_finals:
	@missing=""; for file in $(HANDOFF_FINALS); do [ -f $$file ] || missing="$$missing $$file"; done; \
	    if [ -n "$$missing" ]; then echo "handoff: missing$$missing"; exit 1; fi

# Top views. Words: stamp, script, result, inputs, environment of the run, inputs that make builds first.
define handoff_step
$(HANDOFF)/stamps/$(1).sum: $(6) FORCE | handoff_finals
	@$$(STAMP) $$@ $(2) $(TOP_COMMON) $(PART_COMMON) $(4) $(6)

$(3): $(HANDOFF)/stamps/$(1).sum
	@mkdir -p $(HANDOFF)/logs $$(@D)
	$(5) $$(PNR) $(2) > $(HANDOFF)/logs/$(1).log 2>&1 || { tail -20 $(HANDOFF)/logs/$(1).log; exit 1; }
endef

$(eval $(call handoff_step,top_views_lef,flow/top/views_lef.tcl,$(TOP)/views/clu_top.lef,$(TOP_FINAL_DB),VIEW_DB=$(TOP_FINAL_DB)))

$(TOP)/views/clu_top_%_view.sdc: constraints/clu_top_%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_step,top_views_$(mode)_$(corner),\
    flow/top/views_lib.tcl,$(TOP)/views/clu_top_$(mode)_$(corner).lib,$(TOP_FINAL_DB) $(call top_final_spef,$(corner)),\
    VIEW_MODE=$(mode) VIEW_CORNER=$(corner) VIEW_DB=$(TOP_FINAL_DB) VIEW_SPEF=$(call top_final_spef,$(corner)),\
    $(TOP)/views/clu_top_$(mode)_view.sdc $(PART_VIEW_DIR)/clu_part_$(mode)_$(corner).lib))))

# Constraints of each level and mode, resolved by the timer on the final layout
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_step,constraints_part_$(mode),flow/handoff/constraints.tcl,\
    $(PART)/views/clu_part_$(mode).sdc,$(PART_FINAL_DB) $(call part_final_spef,slow) constraints/clu_part_$(mode).sdc,\
    VIEW_LEVEL=part VIEW_MODE=$(mode) VIEW_DB=$(PART_FINAL_DB) VIEW_SPEF=$(call part_final_spef,slow) VIEW_OUT=$(PART)/views/clu_part_$(mode).sdc)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_step,constraints_top_$(mode),flow/handoff/constraints.tcl,\
    $(TOP)/views/clu_top_$(mode).sdc,$(TOP_FINAL_DB) $(call top_final_spef,slow) constraints/clu_top_$(mode).sdc,\
    VIEW_LEVEL=top VIEW_MODE=$(mode) VIEW_DB=$(TOP_FINAL_DB) VIEW_SPEF=$(call top_final_spef,slow) VIEW_OUT=$(TOP)/views/clu_top_$(mode).sdc,\
    $(PART_VIEW_DIR)/clu_part_$(mode)_slow.lib)))

# Each model against its level's sign-off at the ports, and the top's function models against the integration page's
# pin-timed ports. Words: level, mode, corner, model, cell, final DEF, further options.
lib_check = python3 scripts/check_lib.py --lib $(4) --cell $(5) --signoff $(HANDOFF_SIGNOFF)/$(1) \
    --mode $(2) --corner $(3) --tolerance $(LIB_TOLERANCE) --timed $(6) $(6) --kit-lib '$(LIB_KIT)' \
    --pending signoff/pending $(7)

check-lib: $(HANDOFF_PART_LIBS) $(HANDOFF_TOP_LIBS)
	@mkdir -p $(HANDOFF)
	@status=0; for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    for level in part top; do log=$(HANDOFF)/check_lib_$${level}_$${mode}_$${corner}.txt; \
	    if [ $$level = part ]; then $(call lib_check,clu_part,$$mode,$$corner,$(PART)/views/clu_part_$${mode}_$${corner}.lib,clu_part,$(PART_FINAL_DEF)) > $$log; \
	    else $(call lib_check,clu_top,$$mode,$$corner,$(TOP)/views/clu_top_$${mode}_$${corner}.lib,clu_top,$(TOP_FINAL_DEF),\
	        $$([ $$mode = func ] && echo --port-table doc/integration.rst)) > $$log; fi \
	    || status=1; echo "clu_$$level $$(grep '^lib: ' $$log | tr '\n' ' ')"; done; done; done; exit $$status

# The planted model (tests/cases/lib/make_case.py) breaks three arcs, and the check must name each of them.
check-lib-bad: EXPECT = ^lib: FAIL, cfg_valid setup [+-][0-9.]+, frag_last hold no arc in the model, trig_seq\[0\] hold [+-][0-9.]+$$
check-lib-bad:
	@$(call expect_failure,python3 scripts/check_lib.py --lib tests/cases/lib/clu_part_bad.lib --cell clu_part \
	    --signoff tests/cases/lib/signoff --mode func --corner slow --tolerance $(LIB_TOLERANCE) --kit-lib '$(LIB_KIT)')

# Release 1.4's top model, unchanged (tests/cases/lib/make_top_case.py), needs 2.27 ns of hold at the clk pin where
# the integration page promises 0 ns, and the check must name that port.
check-lib-table-bad: EXPECT = ^lib: FAIL, up_ready hold -2\.[0-9]+ against the port table$$
check-lib-table-bad:
	@$(call expect_failure,python3 scripts/check_lib.py --lib tests/cases/lib/top_1p4/clu_top.lib --cell clu_top \
	    --signoff tests/cases/lib/top_1p4/signoff --mode func --corner slow --tolerance $(LIB_TOLERANCE) \
	    --kit-lib '$(LIB_KIT)' --port-table doc/integration.rst)

# The hand-off folder and its manifest
handoff: check-lib $(PART_VIEWS) $(HANDOFF_PART_LIBS) $(HANDOFF_TOP_LIBS) $(HANDOFF_SDC) $(TOP)/views/clu_top.lef | handoff_finals
	python3 scripts/handoff.py --out $(HANDOFF) --top-inputs $(TOP)/stamps/views.sum --checks '$(HANDOFF)/check_lib_*.txt' \
	    --signoff $(HANDOFF_SIGNOFF) \
	    --file clu_part gds $(PART_FINAL_STAGE) $(PART_FINAL_GDS) \
	    --file clu_part lef views_lef $(PART)/views/clu_part.lef \
	    $(foreach lib,$(HANDOFF_PART_LIBS),--file clu_part lib $(patsubst clu_part_%,views_%,$(basename $(notdir $(lib)))) $(lib)) \
	    --file clu_part netlist $(PART_FINAL_STAGE) $(PART_FINAL_NETLIST) \
	    $(foreach corner,$(HANDOFF_SPEF_CORNERS),--file clu_part spef $(PART_FINAL_STAGE) $(call part_final_spef,$(corner))) \
	    $(foreach mode,$(HANDOFF_MODES),--file clu_part sdc constraints_part_$(mode) $(PART)/views/clu_part_$(mode).sdc) \
	    --file clu_top gds $(TOP_FINAL_STAGE) $(TOP_FINAL_GDS) \
	    --file clu_top lef views_lef $(TOP)/views/clu_top.lef \
	    $(foreach lib,$(HANDOFF_TOP_LIBS),--file clu_top lib $(patsubst clu_top_%,views_%,$(basename $(notdir $(lib)))) $(lib)) \
	    --file clu_top netlist $(TOP_FINAL_STAGE) $(TOP_FINAL_NETLIST) \
	    $(foreach corner,$(HANDOFF_SPEF_CORNERS),--file clu_top spef $(TOP_FINAL_STAGE) $(call top_final_spef,$(corner))) \
	    $(foreach mode,$(HANDOFF_MODES),--file clu_top sdc constraints_top_$(mode) $(TOP)/views/clu_top_$(mode).sdc)

.PHONY: handoff handoff_finals check-lib check-lib-bad check-lib-table-bad
