{
  "top": "clu_top",
  "files": [
    "build/eco/src/rtl/clu_pkg.sv",
    "build/eco/src/rtl/ihp/clu_icg.sv",
    "build/eco/src/rtl/ihp/clu_sram_2p_256x16.sv",
    "build/eco/src/rtl/ihp/clu_sram_2p_256x32.sv",
    "build/eco/src/rtl/ihp/clu_sram_1p_256x32.sv",
    "build/eco/src/rtl/clu_sync.sv",
    "build/eco/src/rtl/clu_reset_sync.sv",
    "build/eco/src/rtl/clu_link_rx.sv",
    "build/eco/src/rtl/clu_id_check.sv",
    "build/eco/src/rtl/clu_search_port.sv",
    "build/eco/src/rtl/clu_expander.sv",
    "build/eco/src/rtl/clu_sorter.sv",
    "build/eco/src/rtl/clu_merge.sv",
    "build/eco/src/rtl/clu_frag_writer.sv",
    "build/eco/src/rtl/clu_link.sv",
    "build/eco/src/rtl/clu_trig_table.sv",
    "build/eco/src/rtl/clu_part_done.sv",
    "build/eco/src/rtl/clu_frag_reader.sv",
    "build/eco/src/rtl/clu_part_regs.sv",
    "build/eco/src/rtl/clu_part.sv",
    "build/eco/src/rtl/clu_trig_in.sv",
    "build/eco/src/rtl/clu_expiry.sv",
    "build/eco/src/rtl/clu_status_table.sv",
    "build/eco/src/rtl/clu_stream_fifo.sv",
    "build/eco/src/rtl/clu_packer.sv",
    "build/eco/src/rtl/clu_event_builder.sv",
    "build/eco/src/rtl/clu_out_fifo.sv",
    "build/eco/src/rtl/clu_apb_regs.sv",
    "build/eco/src/rtl/clu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "apb_pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "clu_tb",
    "files": [
      "build/eco/src/tb/clu_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases",
      "build/eco/src/tests/stall_reset"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=dr01",
      "+test=dr03",
      "+test=dr06",
      "+test=dr07",
      "+test=dr08_burst",
      "+test=link_errors",
      "+test=apb_reset +seed=2",
      "+test=core_reset +seed=3",
      "+test=both_resets +seed=4",
      "+test=registers +seed=5",
      "+test=up_ready +seed=6"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/clu_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "clu_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/clu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
