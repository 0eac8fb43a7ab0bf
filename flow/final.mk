# Final outputs of each level, read by the views, the hand-off and the checks

PART_FINAL_STAGE ?= 12_finish
PART_FINAL_DB ?= $(BUILD)/clu_part/12_finish.odb
PART_FINAL_DEF ?= $(BUILD)/clu_part/clu_part.def
PART_FINAL_NETLIST ?= $(BUILD)/clu_part/clu_part.v
PART_FINAL_SPEF ?= $(BUILD)/clu_part/clu_part.spef
PART_FINAL_GDS ?= $(BUILD)/clu_part/clu_part.gds

TOP_FINAL_STAGE ?= 13_finish
TOP_FINAL_DB ?= $(BUILD)/clu_top/13_finish.odb
TOP_FINAL_DEF ?= $(BUILD)/clu_top/clu_top.def
TOP_FINAL_NETLIST ?= $(BUILD)/clu_top/clu_top.v
TOP_FINAL_SPEF ?= $(BUILD)/clu_top/clu_top.spef
TOP_FINAL_GDS ?= $(BUILD)/clu_top/clu_top.gds
