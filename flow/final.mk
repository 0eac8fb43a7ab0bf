# Final outputs of each level, read by the views, the hand-off and the checks

PART_FINAL_STAGE ?= 13_eco
PART_FINAL_DB ?= $(BUILD)/clu_part/13_eco.odb
PART_FINAL_DEF ?= $(BUILD)/clu_part/clu_part.def
PART_FINAL_NETLIST ?= $(BUILD)/clu_part/clu_part.v
PART_FINAL_SPEF ?= $(BUILD)/clu_part/clu_part.spef
PART_FINAL_GDS ?= $(BUILD)/clu_part/clu_part.gds

TOP_FINAL_STAGE ?= 14_eco
TOP_FINAL_DB ?= $(BUILD)/clu_top/14_eco.odb
TOP_FINAL_DEF ?= $(BUILD)/clu_top/clu_top.def
TOP_FINAL_NETLIST ?= $(BUILD)/clu_top/clu_top.v
TOP_FINAL_SPEF ?= $(BUILD)/clu_top/clu_top.spef
TOP_FINAL_GDS ?= $(BUILD)/clu_top/clu_top.gds
