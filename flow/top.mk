# Top flow: synthesis with the partition as a black box, placement and global routing of clu_top

TOP := $(BUILD)/clu_top
export BUILD
TOP_CPUS ?= 0-3
TOP_DESIGN := design.json
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))' 2>/dev/null)
TOP_SDC := constraints/clu_top_func.sdc constraints/clu_top_shift.sdc
TOP_COMMON := flow/top/config.tcl flow/top/views.tcl $(wildcard flow/common/*.tcl)
# PART_VIEW_DIR may point at a stand-in of the partition's views while the partition changes.
PART_VIEW_DIR ?= $(BUILD)/clu_part/views
export PART_VIEW_DIR
TOP_VIEWS := $(PART_VIEW_DIR)/clu_part.lef $(foreach corner,slow typ fast,$(PART_VIEW_DIR)/clu_part_$(corner).lib) \
    $(foreach mode,func shift,$(foreach corner,slow fast,$(PART_VIEW_DIR)/clu_part_$(mode)_$(corner).lib))
STAMP = tclsh flow/common/stamp.tcl

$(TOP)/%: CPUS = $(TOP_CPUS)

# The partition's views are read by content, never rebuilt from here, so the top cannot start the partition flow.
$(TOP)/stamps/views.sum: FORCE
	@$(STAMP) $@ $(TOP_VIEWS)

# Synthesis
synth-top: $(TOP)/synth/clu_top.v

$(TOP)/stamps/synth.sum: FORCE
	@$(STAMP) $@ tools/synth.tcl $(TOP_DESIGN) $(TOP_RTL) $(TOP_SDC) $(PART_VIEW_DIR)/clu_part_slow.lib

$(TOP)/synth/clu_top.v: $(TOP)/stamps/synth.sum
	@mkdir -p $(TOP)/logs
	$(SYNTH) top=clu_top design=$(TOP_DESIGN) sdc=constraints/clu_top_func.sdc out=$(TOP)/synth \
	    box=clu_part box_lib=$(PART_VIEW_DIR)/clu_part_slow.lib \
	    > $(TOP)/logs/synth.log 2>&1 || { tail -20 $(TOP)/logs/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack) ' $(TOP)/logs/synth.log

# Layout steps, each redone when the content of its script, the settings, the shared Tcl or its inputs changes.
# Words: step, result, inputs.
# layout_files and layout_run are set in flow/part.mk.
define top_step
$(TOP)/stamps/$(1).sum: $(3) FORCE
	@$$(STAMP) $$@ flow/top/$(1).tcl $(TOP_COMMON) $(3) $$(layout_files)

$(2): $(TOP)/stamps/$(1).sum
	@mkdir -p $(TOP)/logs $$(@D)
	$$(call layout_run,flow/top/$(1).tcl) > $(TOP)/logs/$(1).log 2>&1 || { tail -20 $(TOP)/logs/$(1).log; exit 1; }
endef

top_stage = $(eval $(call top_step,$(1),$(TOP)/$(1).odb,$(2)))

$(call top_stage,1_floorplan,$(TOP)/synth/clu_top.v $(TOP)/stamps/views.sum $(TOP_SDC))
$(call top_stage,2_macros,$(TOP)/1_floorplan.odb)
$(call top_stage,3_pins,$(TOP)/2_macros.odb)
$(call top_stage,4_grid,$(TOP)/3_pins.odb)
$(call top_stage,5_scan_swap,$(TOP)/4_grid.odb)
$(call top_stage,6_place_global,$(TOP)/5_scan_swap.odb $(TOP_SDC))
$(call top_stage,7_scan_stitch,$(TOP)/6_place_global.odb $(TOP_SDC))
$(call top_stage,8_place_detail,$(TOP)/7_scan_stitch.odb $(TOP_SDC))
$(call top_stage,9_route_global,$(TOP)/8_place_detail.odb $(TOP_SDC))

# Placed timing, setup at the slow corner and hold at the fast one
$(eval $(call top_step,timing,$(TOP)/reports/place_timing.rpt,$(TOP)/8_place_detail.odb $(TOP_SDC)))

# Congestion picture, drawn by OpenROAD from the placed DEF and the router's congestion report
$(TOP)/reports/congestion.png: $(TOP)/9_route_global.odb flow/top/picture.tcl flow/top/config.tcl
	QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui flow/top/picture.tcl > $(TOP)/logs/picture.log 2>&1 \
	    || { tail -20 $(TOP)/logs/picture.log; exit 1; }
	@test -s $@

top: $(TOP)/reports/place_timing.rpt $(TOP)/reports/congestion.png
	@grep -h -E '^(floorplan|timing|scan enable|route):' $(TOP)/logs/1_floorplan.log $(TOP)/logs/timing.log $(TOP)/logs/9_route_global.log

# Clock tree and routing, timed in both modes at the slow and fast corners
TOP_SCENES := flow/top/scenes.tcl $(TOP_SDC)
TOP_ROUTE_THREADS ?= 4
TOP_ROUTE_CPUS ?= $(TOP_CPUS)

$(call top_stage,10_cts,$(TOP)/9_route_global.odb $(TOP_SCENES) $(wildcard tools/hooks/*.tcl))
$(call top_stage,11_route_global,$(TOP)/10_cts.odb $(TOP_SCENES))
$(call top_stage,12_route_detail,$(TOP)/11_route_global.odb $(TOP_SCENES))
$(call top_stage,13_finish,$(TOP)/12_route_detail.odb $(TOP_SCENES))
$(call top_stage,14_eco,$(TOP)/13_finish.odb $(TOP_SCENES) $(wildcard tools/hooks/*.tcl))

# Final parasitics, extracted by OpenROAD as the sign-off extracts them (see the partition's flow)
$(TOP)/stamps/extract.sum: $(TOP)/14_eco.odb FORCE
	@$(STAMP) $@ flow/common/extract_final.tcl flow/common/extract.tcl flow/common/kit.tcl $(TOP_FINAL_DEF) \
	    $(PART_VIEW_DIR)/clu_part.lef

$(foreach corner,slow typ fast,$(call top_final_spef,$(corner))) &: $(TOP)/stamps/extract.sum
	EXTRACT_DEF=$(TOP_FINAL_DEF) EXTRACT_LEFS=$(PART_VIEW_DIR)/clu_part.lef EXTRACT_PREFIX=$(TOP)/clu_top $(pinned) \
	    openroad -threads 1 -no_splash -exit flow/common/extract_final.tcl > $(TOP)/logs/extract.log 2>&1 \
	    || { tail -20 $(TOP)/logs/extract.log; exit 1; }

# Final timing, each corner on its own extraction
$(eval $(call top_step,final_timing,$(TOP)/reports/final_timing.rpt,$(TOP)/14_eco.odb \
    $(foreach corner,slow fast,$(call top_final_spef,$(corner))) $(TOP_SCENES)))

$(TOP)/12_route_detail.odb: THREADS = $(TOP_ROUTE_THREADS)
$(TOP)/12_route_detail.odb: CPUS = $(TOP_ROUTE_CPUS)

# GDS: the final DEF with the kit's cell and SRAM layouts, then the partition's own GDS in its empty cell
# The kit's views and placeholder cells are named in the partition's include.
PART_GDS ?= $(BUILD)/clu_part/clu_part.gds

$(TOP)/clu_top.gds: $(TOP)/14_eco.odb $(PART_GDS) flow/common/stream.py flow/top/merge.py
	$(pinned) python3 flow/common/stream.py --def $(TOP)/clu_top.def --lyt $(KIT_PLATFORM)/sg13g2.lyt \
	    --lef $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
	    $(foreach macro,$(KIT_MACROS),$(KIT_SRAM)/lef/$(macro).lef) $(PART_VIEW_DIR)/clu_part.lef \
	    --gds $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach macro,$(KIT_MACROS),$(KIT_SRAM)/gds/$(macro).gds) \
	    --allow-empty '$(KIT_EMPTY_CELLS)|clu_part' --out $(TOP)/clu_top_shell.gds \
	    > $(TOP)/logs/stream.log 2>&1 || { tail -20 $(TOP)/logs/stream.log; exit 1; }
	$(pinned) python3 flow/top/merge.py --gds $(TOP)/clu_top_shell.gds --block $(PART_GDS) --out $@ \
	    >> $(TOP)/logs/stream.log 2>&1 || { tail -20 $(TOP)/logs/stream.log; exit 1; }

$(TOP)/clu_top.gds: CPUS = $(TOP_CPUS)

top-route: $(TOP)/clu_top.gds $(TOP)/reports/final_timing.rpt
	@grep -h -E '^(timing|scan enable|route|sram clock|clock|antenna|eco):' $(TOP)/logs/10_cts.log $(TOP)/logs/11_route_global.log \
	    $(TOP)/logs/13_finish.log $(TOP)/logs/14_eco.log $(TOP)/logs/final_timing.log
	@grep -h -E 'DRT-0199' $(TOP)/logs/12_route_detail.log | tail -1
	@cat $(TOP)/logs/stream.log

# Layout picture, drawn by OpenROAD from the final DEF
doc/figures/clu_top.png: $(TOP)/14_eco.odb flow/top/picture_layout.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen timeout 600 $(pinned) openroad -gui flow/top/picture_layout.tcl > $(TOP)/logs/picture_layout.log 2>&1 \
	    || { tail -20 $(TOP)/logs/picture_layout.log; exit 1; }
	@test -s $@

doc/figures/clu_top.png: CPUS = $(TOP_CPUS)

# The whole die with the partitions as their abstracts, for the README
doc/figures/clu_die.png: $(TOP)/14_eco.odb flow/top/picture_die.tcl
	QT_QPA_PLATFORM=offscreen timeout 600 $(pinned) openroad -gui flow/top/picture_die.tcl > $(TOP)/logs/picture_die.log 2>&1 \
	    || { tail -20 $(TOP)/logs/picture_die.log; exit 1; }
	@test -f $@ || { echo "picture: $@ was not written"; exit 1; }

picture-top: doc/figures/clu_top.png doc/figures/clu_die.png

# Constraints and taps of the placed top, without routing
signoff-early-top: $(TOP)/8_place_detail.odb
	signoff run signoff/clu_top.toml --early $(TOP)/clu_top_placed.def --out $(BUILD)/signoff_early_top

check-floorplan-top: $(TOP)/8_place_detail.odb
	python3 scripts/check_floorplan.py --level top --def $(TOP)/clu_top_placed.def \
	    --netlist $(TOP)/synth/clu_top.v --top clu_top --settings flow/top/config.tcl \
	    --lef $(PART_VIEW_DIR)/clu_part.lef

.PHONY: synth-top top top-route picture-top signoff-early-top check-floorplan-top FORCE
FORCE:
