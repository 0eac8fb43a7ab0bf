{
  "top": "clu_part",
  "files": [
    "build/metal/src/rtl/clu_pkg.sv",
    "build/metal/src/rtl/ihp/clu_icg.sv",
    "build/metal/src/rtl/ihp/clu_sram_2p_256x16.sv",
    "build/metal/src/rtl/clu_reset_sync.sv",
    "build/metal/src/rtl/clu_link_rx.sv",
    "build/metal/src/rtl/clu_id_check.sv",
    "build/metal/src/rtl/clu_search_port.sv",
    "build/metal/src/rtl/clu_expander.sv",
    "build/metal/src/rtl/clu_sorter.sv",
    "build/metal/src/rtl/clu_merge.sv",
    "build/metal/src/rtl/clu_frag_writer.sv",
    "build/metal/src/rtl/clu_link.sv",
    "build/metal/src/rtl/clu_trig_table.sv",
    "build/metal/src/rtl/clu_part_done.sv",
    "build/metal/src/rtl/clu_frag_reader.sv",
    "build/metal/src/rtl/clu_part_regs.sv",
    "build/metal/src/rtl/clu_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "clu_tb",
    "files": [
      "build/metal/src/rtl/ihp/clu_sram_2p_256x32.sv",
      "build/metal/src/rtl/ihp/clu_sram_1p_256x32.sv",
      "build/metal/src/rtl/clu_sync.sv",
      "build/metal/src/rtl/clu_trig_in.sv",
      "build/metal/src/rtl/clu_status_table.sv",
      "build/metal/src/rtl/clu_stream_fifo.sv",
      "build/metal/src/rtl/clu_packer.sv",
      "build/metal/src/rtl/clu_event_builder.sv",
      "build/metal/src/rtl/clu_out_fifo.sv",
      "build/metal/src/rtl/clu_apb_regs.sv",
      "build/metal/src/rtl/clu_top.sv",
      "build/metal/src/tb/clu_tb.sv"
    ],
    "inc": [
      "build/metal/src/tb"
    ],
    "data": [
      "build/metal/src/tests/cases",
      "build/metal/src/tests/stall_reset"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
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
  "model": "build/metal/src/model/clu_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/part/config.tcl",
    "sdc": [
      "constraints/clu_part_func.sdc"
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
