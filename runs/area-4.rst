area-4: 17-bit items, the sorter in one stage and one register read path
========================================================================

The storage audit (``storage-audit``, question 4) found stages and bits in each link that the function does not need
at a window of 4. A link item now carries a close bit and 16 bits: the cluster word, or a close's flags (bits 10:7)
and count (bits 6:0). The sorter compares and inserts in one cycle behind the expander's output register, so its key
and insert registers, ``ahead_compared`` and ``popped_last`` go. The writer works from the merge's output register
and has no input register of its own, while the buffer's write enable, address and data stay registered (review case
D3-2). The merge's close register holds 11 bits. The register block selects the addressed value into one register in
its first read step, in place of one entry of every table, and still answers 3 cycles after the request (D6).

All twelve bench runs pass unchanged on the change alone, as does ``make bench-model``. The figures, from
``make synth-part`` and ``make part`` (ideal clocks, slow corner)::

   synthesis: cells 60141, registers 13433, area 1448328.9
   floorplan: cells 1298738 um2 (flops as scan flops), core 3751.20 x 706.86 um, utilization 62.00%
   timing: WNS 0.337 ns, TNS 0.0 ns, hold -0.408 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 RTL
     - area-4
   * - cells
     - 61,693
     - 60,141
   * - registers
     - 14,470
     - 13,433
   * - cell area, flops as scan flops
     - 1,370,128 um2
     - 1,298,738 um2 (-5.2%)
   * - placed setup slack, slow, ideal clocks
     - +0.379 ns
     - +0.337 ns

The worst placed path is still the writer's ``trailer_seq`` to ``trailer_start``, which the change does not touch.
The changed paths keep at least 0.84 ns (merge), 1.03 ns (sorter entries) and 1.18 ns (read register).

The single sorter stage was argued at a window of 4 only (D3-1), so the change was also synthesized and placed at
``SORT_WINDOW`` 20: 77,010 cells, 15,269 registers, placed WNS +0.240 ns (a reset recovery path), and the sorter's
worst path +1.003 ns. A window above 4 still needs its timing checked again, as the specification says.

Adopted for release 1.1. Not run on this change alone: the clock tree, routing, the sign-off and equivalence.
