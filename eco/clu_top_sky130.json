{
  "top": "clu_top",
  "files": [
    "build/eco/src/rtl/clu_pkg.sv",
    "build/eco/src/rtl/sky130/clu_icg.sv",
    "build/eco/src/rtl/sky130/clu_sram_2p_256x16.sv",
    "build/eco/src/rtl/sky130/clu_sram_2p_256x32.sv",
    "build/eco/src/rtl/sky130/clu_sram_1p_256x32.sv",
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
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/clu_top_sky130.sdc"
    ]
  }
}
