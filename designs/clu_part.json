{
  "top": "clu_part",
  "files": [
    "rtl/clu_pkg.sv",
    "rtl/ihp/clu_icg.sv",
    "rtl/ihp/clu_sram_2p_256x16.sv",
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
    "rtl/clu_part.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.25, "target_ns": 6.25}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {"top": "clu_tb", "files": ["rtl/ihp/clu_tie.sv", "rtl/ihp/clu_sram_2p_256x32.sv", "rtl/ihp/clu_sram_1p_256x32.sv", "rtl/clu_sync.sv", "rtl/clu_trig_in.sv", "rtl/clu_status_table.sv", "rtl/clu_stream_fifo.sv", "rtl/clu_packer.sv", "rtl/clu_event_builder.sv", "rtl/clu_out_fifo.sv", "rtl/clu_apb_regs.sv", "rtl/clu_top.sv", "tb/clu_tb.sv"], "inc": ["tb"], "data": ["tests/cases", "tests/stall_reset"], "timescale": "1ns/1ps", "instance": "dut.u_part0", "plusargs": ["+test=workload", "+test=dr01", "+test=dr03", "+test=dr06", "+test=dr07", "+test=dr08_burst", "+test=link_errors", "+test=apb_reset +seed=2", "+test=core_reset +seed=3", "+test=both_resets +seed=4", "+test=registers +seed=5", "+test=up_ready +seed=6"]},
  "spec": "doc/spec.rst",
  "model": "model/clu_model.py",
  "macros": ["RM_IHPSG13_2P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/part/config.tcl", "sdc": ["constraints/clu_part_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
