# Final outputs of each level, read by the views, the hand-off and the checks

PART_FINAL_STAGE ?= 13_eco
PART_FINAL_DB ?= $(BUILD)/clu_part/13_eco.odb
PART_FINAL_DEF ?= $(BUILD)/clu_part/clu_part.def
PART_FINAL_NETLIST ?= $(BUILD)/clu_part/clu_part.v
# SPEF of one corner: slow (maximum RC), typ (nominal) or fast (minimum RC)
part_final_spef = $(BUILD)/clu_part/clu_part_$(1).spef
PART_FINAL_GDS ?= $(BUILD)/clu_part/clu_part.gds

TOP_FINAL_STAGE ?= 14_eco
TOP_FINAL_DB ?= $(BUILD)/clu_top/14_eco.odb
TOP_FINAL_DEF ?= $(BUILD)/clu_top/clu_top.def
TOP_FINAL_NETLIST ?= $(BUILD)/clu_top/clu_top.v
top_final_spef = $(BUILD)/clu_top/clu_top_$(1).spef
TOP_FINAL_GDS ?= $(BUILD)/clu_top/clu_top.gds
