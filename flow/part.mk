# Partition flow: synthesis, placement, routing and views of clu_part

PART := $(BUILD)/clu_part
export BUILD
PART_CPUS ?= 4-7
PART_DESIGN := designs/clu_part.json
PART_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PART_DESIGN)"))["files"]))' 2>/dev/null)
PART_SDC := constraints/clu_part_func.sdc constraints/clu_part_shift.sdc
PART_COMMON := flow/part/config.tcl $(wildcard flow/common/*.tcl)
STAMP = tclsh flow/common/stamp.tcl

$(PART)/%: CPUS = $(PART_CPUS)

# Synthesis
synth-part: $(PART)/synth/clu_part.v

$(PART)/stamps/synth.sum: FORCE
	@$(STAMP) $@ tools/synth.tcl $(PART_DESIGN) $(PART_RTL) $(PART_SDC)

$(PART)/synth/clu_part.v: $(PART)/stamps/synth.sum
	@mkdir -p $(PART)/logs
	$(SYNTH) top=clu_part design=$(PART_DESIGN) sdc=constraints/clu_part_func.sdc out=$(PART)/synth \
	    > $(PART)/logs/synth.log 2>&1 || { tail -20 $(PART)/logs/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack) ' $(PART)/logs/synth.log

# Outline: the top synthesized around an empty partition, whose own area sets the partition's height for a 3:2 die.
# The top's real synthesis needs the partition's views, which come after its outline.
OUTLINE_DESIGN := design.json
OUTLINE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(OUTLINE_DESIGN)"))["files"]))' 2>/dev/null)

$(PART)/stamps/outline.sum: FORCE
	@$(STAMP) $@ tools/synth.tcl $(OUTLINE_DESIGN) $(OUTLINE_RTL) constraints/clu_top_func.sdc

$(PART)/outline/clu_top.v: $(PART)/stamps/outline.sum
	@mkdir -p $(PART)/logs
	$(SYNTH) top=clu_top design=$(OUTLINE_DESIGN) sdc=constraints/clu_top_func.sdc out=$(PART)/outline box=clu_part \
	    > $(PART)/logs/outline.log 2>&1 || { tail -20 $(PART)/logs/outline.log; exit 1; }

# Timing of scan_en in the layout, for both levels. The sign-off's modes hold scan_en by case analysis, under which
# the router's timer sees no slew or load on its tree (run scan-enable-slew), so every stage runs through
# flow/scan_enable.tcl, which frees it in the functional mode, and stamps its files.
layout_files := flow/scan_enable.tcl constraints/scan_en_layout.sdc
layout_run = LAYOUT_STAGE=$(1) $(PNR) flow/scan_enable.tcl

# Layout steps, each redone when the content of its script, the settings, the shared Tcl or its inputs changes.
# Words: stamp name, script, result, inputs, environment of the run.
define part_step
$(PART)/stamps/$(1).sum: $(4) FORCE
	@$$(STAMP) $$@ flow/part/$(2).tcl $(PART_COMMON) $(4) $$(layout_files)

$(3): $(PART)/stamps/$(1).sum
	@mkdir -p $(PART)/logs $$(@D)
	$(5) $$(call layout_run,flow/part/$(2).tcl) > $(PART)/logs/$(1).log 2>&1 || { tail -20 $(PART)/logs/$(1).log; exit 1; }
endef

stage = $(eval $(call part_step,$(1),$(1),$(PART)/$(1).odb,$(2)))

$(call stage,1_floorplan,$(PART)/synth/clu_part.v $(PART)/outline/clu_top.v)
$(call stage,2_pins,$(PART)/1_floorplan.odb)
$(call stage,3_macros,$(PART)/2_pins.odb)
$(call stage,4_grid,$(PART)/3_macros.odb)
$(call stage,5_scan_swap,$(PART)/4_grid.odb)
$(call stage,6_place_global,$(PART)/5_scan_swap.odb $(PART_SDC))
$(call stage,7_scan_stitch,$(PART)/6_place_global.odb)
$(call stage,8_place_detail,$(PART)/7_scan_stitch.odb $(PART_SDC))

# Placed timing
$(eval $(call part_step,timing,timing,$(PART)/reports/place_timing.rpt,$(PART)/8_place_detail.odb $(PART_SDC)))

part: $(PART)/reports/place_timing.rpt
	@grep -E '^(timing|scan enable):' $(PART)/logs/timing.log

# Each link's registers against its buffer, the shared units and the clock arrivals, of one stage's database
PART_REPORT_STAGE ?= 9_cts
units-part: $(PART)/$(PART_REPORT_STAGE).odb
	REPORT_STAGE=$(PART_REPORT_STAGE) $(PNR) flow/part/report_units.tcl > $(PART)/logs/units_$(PART_REPORT_STAGE).log 2>&1 \
	    || { tail -20 $(PART)/logs/units_$(PART_REPORT_STAGE).log; exit 1; }
	@grep -E '^units:|setup skew' $(PART)/logs/units_$(PART_REPORT_STAGE).log

units-part: CPUS = $(PART_CPUS)

# Clock tree and routing, timed in both modes at the slow and fast corners
PART_SCENES := flow/part/scenes.tcl $(PART_SDC)
PART_ROUTE_THREADS ?= 4
PART_ROUTE_CPUS ?= $(PART_CPUS)

$(call stage,9_cts,$(PART)/8_place_detail.odb $(PART_SCENES) $(wildcard tools/hooks/*.tcl))
$(call stage,10_route_global,$(PART)/9_cts.odb $(PART_SCENES))
$(call stage,11_route_detail,$(PART)/10_route_global.odb $(PART_SCENES))
$(call stage,12_finish,$(PART)/11_route_detail.odb $(PART_SCENES))
$(call stage,13_eco,$(PART)/12_finish.odb $(PART_SCENES) $(wildcard tools/hooks/*.tcl))

# Final parasitics, extracted by OpenROAD as the sign-off extracts them. The router's own extraction gave port nets 2
# to 6% more capacitance than the sign-off's and moved the timing views by up to 0.19 ns at the ports.
$(PART)/stamps/extract.sum: $(PART)/13_eco.odb FORCE
	@$(STAMP) $@ flow/common/extract_final.tcl flow/common/extract.tcl flow/common/kit.tcl $(PART_FINAL_DEF)

$(foreach corner,slow typ fast,$(call part_final_spef,$(corner))) &: $(PART)/stamps/extract.sum
	EXTRACT_DEF=$(PART_FINAL_DEF) EXTRACT_LEFS= EXTRACT_PREFIX=$(PART)/clu_part $(pinned) openroad -threads 1 -no_splash \
	    -exit flow/common/extract_final.tcl > $(PART)/logs/extract.log 2>&1 || { tail -20 $(PART)/logs/extract.log; exit 1; }

# Final timing, each corner on its own extraction
$(eval $(call part_step,final_timing,final_timing,$(PART)/reports/final_timing.rpt,$(PART)/13_eco.odb \
    $(foreach corner,slow fast,$(call part_final_spef,$(corner))) $(PART_SCENES)))

$(PART)/11_route_detail.odb: THREADS = $(PART_ROUTE_THREADS)
$(PART)/11_route_detail.odb: CPUS = $(PART_ROUTE_CPUS)

# GDS: the ECO stage's DEF with the kit's cell and SRAM layouts
KIT_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_MACROS ?= RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
# The SRAM layouts hold empty placeholder cells.
KIT_EMPTY_CELLS ?= RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(PART)/clu_part.gds: $(PART)/13_eco.odb flow/common/stream.py
	$(pinned) python3 flow/common/stream.py --def $(PART)/clu_part.def --lyt $(KIT_PLATFORM)/sg13g2.lyt \
	    --lef $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach macro,$(KIT_MACROS),$(KIT_SRAM)/lef/$(macro).lef) \
	    --gds $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach macro,$(KIT_MACROS),$(KIT_SRAM)/gds/$(macro).gds) \
	    --allow-empty '$(KIT_EMPTY_CELLS)' --out $@ > $(PART)/logs/stream.log 2>&1 || { tail -20 $(PART)/logs/stream.log; exit 1; }

part-route: $(PART)/clu_part.gds $(PART)/reports/final_timing.rpt
	@grep -h -E '^(timing|scan enable|route|sram clock|eco|antenna):' $(PART)/logs/9_cts.log $(PART)/logs/10_route_global.log \
	    $(PART)/logs/11_route_detail.log $(PART)/logs/12_finish.log $(PART)/logs/13_eco.log $(PART)/logs/final_timing.log
	@cat $(PART)/logs/stream.log

# Layout picture, drawn by OpenROAD from the final DEF
doc/figures/clu_part.png: $(PART)/13_eco.odb flow/part/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen timeout 600 $(pinned) openroad -gui flow/part/picture.tcl > $(PART)/logs/picture.log 2>&1 \
	    || { tail -20 $(PART)/logs/picture.log; exit 1; }
	@test -s $@

doc/figures/clu_part.png: CPUS = $(PART_CPUS)

# Placement picture with the cells coloured by unit
doc/figures/clu_part_units.png: $(PART)/13_eco.odb flow/part/picture_units.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen timeout 600 $(pinned) openroad -gui flow/part/picture_units.tcl > $(PART)/logs/picture_units.log 2>&1 \
	    || { tail -20 $(PART)/logs/picture_units.log; exit 1; }
	@test -s $@

doc/figures/clu_part_units.png: CPUS = $(PART_CPUS)

# Clock tree picture: clock nets, tree buffers and clock gates
doc/figures/clu_part_clock.png: $(PART)/13_eco.odb flow/part/picture_clock.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen timeout 600 $(pinned) openroad -gui flow/part/picture_clock.tcl > $(PART)/logs/picture_clock.log 2>&1 \
	    || { tail -20 $(PART)/logs/picture_clock.log; exit 1; }
	@grep '^picture:' $(PART)/logs/picture_clock.log
	@test -s $@

doc/figures/clu_part_clock.png: CPUS = $(PART_CPUS)

picture-part: doc/figures/clu_part.png doc/figures/clu_part_units.png doc/figures/clu_part_clock.png

# Views for the top: the abstract, and one timing view a corner, each corner in a session of its own and on its own
# extraction.
# They come from the final stage's database (flow/final.mk) once it exists, and from the placed one before.
# clu_part_CORNER.lib holds the paths of both modes for tools that take one view a corner. It keeps the scan paths
# of the shift mode but holds scan_mode at 0: otherwise the reset synchronizers' test bypass puts a path from rst_n to
# every register into the view, which the top then has to meet in one functional cycle. clu_part_MODE_CORNER.lib
# holds one mode each, for the top's timing by mode and for the hand-off.
PART_VIEW_MODES := func shift
PART_VIEW_MODE_CORNERS := slow fast
PART_VIEWS := $(PART)/views/clu_part.lef $(foreach corner,slow typ fast,$(PART)/views/clu_part_$(corner).lib) \
    $(foreach mode,$(PART_VIEW_MODES),$(foreach corner,$(PART_VIEW_MODE_CORNERS),$(PART)/views/clu_part_$(mode)_$(corner).lib))
PART_VIEW_DB := $(if $(wildcard $(PART_FINAL_DB)),$(PART_FINAL_DB),$(PART)/8_place_detail.odb)
part_view_spef = $(if $(wildcard $(PART_FINAL_DB)),$(call part_final_spef,$(1)))

$(eval $(call part_step,views_lef,views_lef,$(PART)/views/clu_part.lef,$(PART_VIEW_DB),VIEW_DB=$(PART_VIEW_DB)))

# The views' timing must not include the driving cell of the clock port.
$(PART)/views/clu_part_view.sdc: constraints/clu_part_func.sdc
	@mkdir -p $(@D)
	grep -v -e '^set_driving_cell' -e '^set_case_analysis 0 \[get_ports scan_en\]' $< > $@

$(PART)/views/clu_part_view_%.sdc: constraints/clu_part_%.sdc
	@mkdir -p $(@D)
	grep -v -e '^set_driving_cell' $< > $@

$(foreach corner,slow typ fast,$(eval $(call part_step,views_$(corner),views_lib,$(PART)/views/clu_part_$(corner).lib,\
    $(PART_VIEW_DB) $(call part_view_spef,$(corner)) $(PART)/views/clu_part_view.sdc,VIEW_CORNER=$(corner) VIEW_DB=$(PART_VIEW_DB) \
    VIEW_SPEF=$(call part_view_spef,$(corner)) VIEW_SDC=$(PART)/views/clu_part_view.sdc VIEW_NAME=clu_part_$(corner))))

part_mode_view = $(PART)/views/clu_part_$(1)_$(2).lib
$(foreach mode,$(PART_VIEW_MODES),$(foreach corner,$(PART_VIEW_MODE_CORNERS),$(eval $(call part_step,views_$(mode)_$(corner),views_lib,$(call part_mode_view,$(mode),$(corner)),\
    $(PART_VIEW_DB) $(call part_view_spef,$(corner)) $(PART)/views/clu_part_view_$(mode).sdc,VIEW_CORNER=$(corner) VIEW_DB=$(PART_VIEW_DB) \
    VIEW_SPEF=$(call part_view_spef,$(corner)) VIEW_SDC=$(PART)/views/clu_part_view_$(mode).sdc VIEW_NAME=clu_part_$(mode)_$(corner)))))

views-part: $(PART_VIEWS)

.PHONY: synth-part part part-route units-part picture-part views-part FORCE
FORCE:

# Floorplan and scan targets
check-floorplan-part: $(PART)/8_place_detail.odb
	python3 scripts/check_floorplan.py --level part --def $(PART)/clu_part_placed.def \
	    --netlist $(PART)/synth/clu_part.v --top clu_part --settings flow/part/config.tcl

# The check must fail on this input, once for each rule that it breaks
FLOORPLAN_BAD := tests/cases/floorplan
check-floorplan-bad:
	@mkdir -p $(BUILD)
	@! python3 scripts/check_floorplan.py --level part --def $(FLOORPLAN_BAD)/bad_part.def \
	    --netlist $(FLOORPLAN_BAD)/bad_part.v --top clu_part --settings $(FLOORPLAN_BAD)/bad_settings.tcl \
	    > $(BUILD)/check_floorplan_bad.log
	@cat $(BUILD)/check_floorplan_bad.log
	@for rule in utilization 'pin sides' 'SRAM orientation' 'SRAM keep-out' 'scan chains' 'routing layers'; do \
	    grep -q "^FAIL $$rule:" $(BUILD)/check_floorplan_bad.log || { echo "the check missed: $$rule"; exit 1; }; done
	@echo "check-floorplan-bad: every broken rule was found"

.PHONY: check-floorplan-part check-floorplan-bad
