# Link-mask ECO: the patched sources, their synthesis, and the ECO stages on the routed databases of release 1.2.1
#
# The frozen RTL, bench and model stay as they are. The patch applies to a copy under $(ECO)/src, from which the
# ECO's synthesis, bench and sign-off read.

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/link_mask.patch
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
