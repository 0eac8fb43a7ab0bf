{
  "top": "clu_top",
  "files": [
    "rtl/clu_pkg.sv",
    "rtl/sky130/clu_icg.sv",
    "rtl/sky130/clu_tie.sv",
    "rtl/sky130/clu_sram_2p_256x16.sv",
    "rtl/sky130/clu_sram_2p_256x32.sv",
    "rtl/sky130/clu_sram_1p_256x32.sv",
    "rtl/clu_sync.sv",
    "rtl/clu_reset_sync.sv",
    "rtl/clu_link_rx.sv",
    "rtl/clu_id_check.sv",
    "rtl/clu_search_port.sv",
    "rtl/clu_expander.sv",
    "rtl/clu_sorter.sv",
    "rtl/clu_merge.sv",
    "rtl/clu_frag_writer.sv",
    "rtl/clu_link.sv",
    "rtl/clu_trig_table.sv",
    "rtl/clu_part_done.sv",
    "rtl/clu_frag_reader.sv",
    "rtl/clu_part_regs.sv",
    "rtl/clu_part.sv",
    "rtl/clu_trig_in.sv",
    "rtl/clu_expiry.sv",
    "rtl/clu_status_table.sv",
    "rtl/clu_stream_fifo.sv",
    "rtl/clu_packer.sv",
    "rtl/clu_event_builder.sv",
    "rtl/clu_out_fifo.sv",
    "rtl/clu_apb_regs.sv",
    "rtl/clu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.25, "target_ns": 6.25},
    {"port": "apb_pclk", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": null, "sdc": ["constraints/clu_top_sky130.sdc"]}
}
