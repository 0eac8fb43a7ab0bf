path-figures-1: routed timing of the length path and the header search
========================================================================

Three rows of the design review (D1R-3, D1R-10 and D4R-10) gave their timing as estimates, because the partition had
not been placed. ``scripts/path_figures.tcl`` times those paths on the partition that run ``make-signoff-4`` signed
off (sign-off run ``signoff-part-7``), with the sign-off's final database, its slow-corner extraction and the
functional constraints, clocks propagated::

   SIGNOFF_DIR=build/signoff/clu_part openroad -no_splash -no_init -threads 2 -exit scripts/path_figures.tcl

The build folder was the one of release 1.2's run. Setup at the slow corner (1.08 V, 125 C), worst path of each group:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst setup slack
     - Worst path
   * - Read address pins of the six fragment buffers (row D1R-3)
     - +5.037 ns (links 0 to 5: +5.312, +5.324, +5.291, +5.175, +5.150, +5.037)
     - ``g_link[5].u_link.u_frag_writer.sram_rd_addr[6]`` to ``B_ADDR[6]``
   * - Released-event counts into the writers (row D1R-10)
     - +2.943 ns
     - ``u_reader.g_read[0].released_line[2]`` to ``g_link[0].u_link.u_frag_writer.released[2]``
   * - Reports and close pulses into the done unit (row D1R-10)
     - +1.002 ns
     - ``u_done.next_seq[1]`` to ``u_done.done_err[5]``
   * - Header search port 0 (row D4R-10)
     - +0.880 ns
     - ``g_port[0].u_search_port.header_copy[0][5]`` to ``hit1[5]``
   * - Header search port 1 (row D4R-10)
     - +1.012 ns
     - ``g_port[1].u_search_port.start1[5]`` to ``base_index[1]``
   * - Whole partition
     - +0.328 ns
     - ``u_regs.request_addr[1]`` to ``u_regs.select_value[1]``

Every buffer's read address is driven by a flop of the second request stage, with only the hold buffers of the
layout after it (two cells on the worst path)::

   0.000    1.850 ^ g_link[5].u_link.u_frag_writer.sram_rd_addr[6]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   0.396    2.246 v g_link[5].u_link.u_frag_writer.sram_rd_addr[6]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   0.374    2.620 v hold52768/X (sg13g2_dlygate4sd2_1)
   0.153    2.773 v hold52769/X (sg13g2_buf_2)
   0.001    2.774 v g_link[5].u_link.u_buffer.u_macro/B_ADDR[6] (RM_IHPSG13_2P_256x16_c2_bm_bist)
            5.037   slack (MET)

The search ports' worst path was -0.354 ns in the synthesis estimate of run ``header-search-1``, and is +0.880 ns
after layout, with the partition's worst at +0.328 ns in the register block. The reset recovery paths of the same
groups are not listed; the worst of them is +0.542 ns. Hold was not looked at here, because sign-off judges it on
every path.
