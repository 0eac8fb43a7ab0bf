Integration in the chip
=======================

Enns-CLU comes to the chip as one hard block, ``clu_top``, with the four link-group partitions already placed
inside it. The chip sees a rectangle with signal pins on three edges, TopMetal2 supply straps over its whole area,
two clocks and two resets. Everything below Metal1 to TopMetal1 belongs to the block. ``make handoff`` writes the
views that the chip reads into ``build/handoff`` (see Hand-off views below).

The outline, pins and clock figures come from release 1.5, run ``make-signoff-9``, and the other figures from release
1.2, run ``make-signoff-4``, unless they name another run. Release 1.4's outline was 3638.40 x 2396.52 um, release
1.2's 3639.84 x 2381.40 um, release 1.1's 4167.36 x 2759.40 um (11.50 mm2) and release 1.0's 4308.00 x 2865.24 um.

Outline
-------

The block is 3638.88 x 2396.52 um (8.721 mm2). Its origin is the south-west corner of the die
box, and the abstract has no offset (``FOREIGN clu_top 0 0``).

.. list-table::
   :header-rows: 1

   * - Item
     - Lower left (um)
     - Size (um)
   * - ``u_part0`` to ``u_part3``
     - (14.40, 1795.50), (14.40, 1198.26), (14.40, 601.02), (14.40, 3.78)
     - 3154.08 x 597.24 each
   * - output FIFO SRAMs (R270)
     - (3490.08, 1307.88), (3490.08, 601.02)
     - 136.97 x 702.83 each
   * - status table SRAMs (R270)
     - (3511.68, 177.66), (3353.28, 177.66)
     - 118.78 x 416.64 each

The output FIFO SRAMs stand 11.83 um and the first status SRAM 8.42 um inside the east edge. The die is too short
for all four in one stack, so the second status SRAM stands west of the first at the same height, with a channel of
39.62 um between them for the first one's pins and read flops.

Pins
----

Signal pins are drawn on Metal3 on the east and west edges and on Metal2 on the north edge. The south edge has no
pins. Positions below are the pin centres along the edge, from the die origin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
   * - west
     - Metal3
     - ``link_data``, ``link_k``, ``link_valid`` (240), beside the partition pin that each feeds
     - y = 8.8 to 2387.7
   * - north
     - Metal2
     - APB (83, ``apb_pclk`` and ``apb_presetn`` included)
     - x = 3169.4 to 3418.1
   * - north
     - Metal2
     - trigger (12)
     - x = 3419.0 to 3429.6
   * - east
     - Metal3
     - uplink ``up_valid``, ``up_data``, ``up_ready`` (66)
     - y = 2176.9 to 2238.2
   * - east
     - Metal3
     - ``rst_n``, ``clk``
     - y = 2176.0 and 2156.7
   * - east
     - Metal3
     - scan (74: ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``)
     - y = 20.6 to 157.5

The uplink and ``clk`` pins are next to each other on purpose, so the uplink flops sit near the clock's entry. The
chip's serializer should be placed at the north end of the east edge for the same reason.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Function mode
     - Shift mode
   * - ``clk``
     - ``clk``
     - 6.25 ns (160 MHz)
     - 40 ns
   * - ``pclk``
     - ``apb_pclk``
     - 25 ns, asynchronous to ``clk``
     - 40 ns

Both clocks are driven from the chip with 190 ps of setup and 50 ps of hold uncertainty allowed for the chip's
own clock. ``pclk`` may have any phase to ``clk``, because the APB crossing is synchronized inside.

The block balances its own tree against the partitions. The partitions' registers are clocked 2.13 ns after their
``clk`` pins (mean at the slow corner, from the partition sign-off's clock check), so the top drives the partitions'
``clk`` pins early (0.93 to 1.00 ns) and delays its own registers to match, all but the uplink's output flops. The top
sign-off's clock check gives a mean clock latency of 3.09 ns at the slow corner (2.92 ns in release 1.2, 3.54 ns in
release 1.0). The chip's clock tree must therefore treat ``clk`` as a sink with about 3.1 ns of insertion at the slow
corner. The timing models carry the exact figure of each corner as their clock tree paths
(``max_clock_tree_path``, ``min_clock_tree_path``).

The uplink's 65 output flops (``u_out_fifo``, ``up_valid`` and ``up_data``) take ``clk`` straight from the pin
through a branch of their own, two buffer levels deep, so ``up_data`` does not wait for the balanced tree. Their
outputs are timed from the clock edge at the ``clk`` pin, and the chip's serializer can be clocked from the same
edge as the block's ``clk`` pin.

.. list-table::
   :header-rows: 1

   * - Uplink flops, insertion from the ``clk`` pin at the slow corner
     - Figure
     - Run
   * - before the early branch
     - 3.70 ns
     - ``top-route-2``
   * - with the early branch
     - 0.35 to 0.37 ns (limit 1.0 ns)
     - ``make-signoff-9``, tree stage after repair

Resets
------

Both resets are asynchronous, active low and synchronized inside, so they can be asserted at any time and
released on any edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - After release
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles
     - every block that samples a port leaves reset at the fourth ``clk`` edge, and triggers and link bytes up to
       that edge are ignored
   * - ``apb_presetn``
     - ``apb_pclk``
     - 2 ``apb_pclk`` cycles
     - the APB side answers after its synchronizer releases

``clk`` must run during the ``rst_n`` pulse, and ``apb_pclk`` during the ``apb_presetn`` pulse. The constraints
bound each reset pin to its synchronizers at 6.25 ns with no hold check.

Scan
----

The block has 36 scan chains. Chains 0 to 31 run from the die's ports through the partitions (8 chains in each),
chains 32 to 34 through the top's ``clk`` flops and chain 35 through its ``apb_pclk`` flops.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
     - Source
   * - 0 to 31
     - ``clk``
     - 994
     - ``make scan-shift-part``
   * - 32 to 34
     - ``clk``
     - 1,804, 1,805, 1,805
     - ``make scan-shift-top``
   * - 35
     - ``apb_pclk``
     - 69
     - ``make scan-shift-top``

A load takes 1,805 shift clocks. The tester's protocol is:

1. Set ``scan_mode`` to 1 for the whole test. Both synchronized resets then follow their pins, so ``rst_n`` and
   ``apb_presetn`` must be held high (released) while shifting.
2. Set ``scan_en`` to 1 and pulse ``clk`` and ``apb_pclk`` together at up to 25 MHz (40 ns) to shift. Data enter on
   ``scan_in[i]`` and leave on ``scan_out[i]`` and are sampled by the block on the rising edge.
3. Set ``scan_en`` to 0 for the capture cycle.

The clock gates pass the clock whenever ``scan_en`` is 1, so every register shifts. Chain 35 only shifts on
``apb_pclk``. ``scan_en`` and ``scan_mode`` must be 0 in functional operation.

Supply
------

The block has no ring. Its supply pins ``VDD`` and ``VSS`` are TopMetal2 straps of 4 um that run east to west over
the full width of the die, a ``VDD`` and a ``VSS`` every 40 um (60 ``VDD`` and 59 ``VSS``, the northmost ``VDD``
centred at y = 2373.78 um and the northmost ``VSS`` at y = 2353.78 um). The chip's grid should continue these
straps at the east and west edges, or drop onto them with TopVia2 wherever its own TopMetal2 crosses them. The
straps are under 5 um wide, so the kit's TM2.bR rule for wide lines does not apply to them, and a chip strap that
joins them end to end must keep that width or keep 5 um of space where it runs beside them for more than 50 um.

Static IR drop is shared between the levels at 1.5% of the supply for each of the partition and the top (3% in
all, measured from the block's TopMetal2 pins). Release 1.2 uses 0.07% in the partition and 0.18% at the top, at
190.1 mW for the whole block. The chip may therefore spend the rest of its own budget up to the block's pins, and
any drop on the chip's grid comes on top of these figures.

Routing over the block
----------------------

Metal1 to TopMetal1 are closed to the chip over the whole block: the abstract obstructs them from edge to edge.
TopMetal2 holds only the supply straps, and the 16 um gaps between them are open. The chip may route signals
there, with the kit's TopMetal2 spacing to the straps, and must not cut or narrow a strap. Long parallel runs beside
a strap should keep to lines of 5 um or less.

Keep-outs
---------

No extra halo is needed around the block for its own rows: they end 4.8 um inside the east and west edges and one
row (3.78 um) inside the north and south edges. The SRAMs' deep n-wells come within 8.42 um of the east edge, so
the chip's cells on that side must keep the kit's 2.2 um of p-well between them and another net's n-well (NBL.d),
which the block's own margin already covers when the chip's rows stop at the die edge.

Port budgets
------------

The block's constraints count every port budget but the uplink's from the mean clock arrival at the block's own
registers. The uplink ports count from the clock edge at the ``clk`` pin, with the clock insertion inside the
budget, and the block's timing limits state this as ``against = "pin"`` for ``up_valid``, ``up_data`` and
``up_ready``. The chip must meet the share below on its side of each pin, at every corner, with a ``sg13g2_buf_4``
or stronger driving each input and at most 10 fF of load on each output.

.. list-table::
   :header-rows: 1

   * - Port group
     - Clock
     - The chip's share of the period
     - Hold at the pin
   * - ``link_*`` (inputs)
     - ``clk``
     - data valid at most 40% (2.50 ns) after the clock
     - 0 ns
   * - ``trig_*`` (inputs)
     - ``clk``
     - 45% (2.81 ns)
     - 0 ns
   * - ``up_valid``, ``up_data`` (outputs)
     - ``clk`` at the pin
     - 65% (4.06 ns) from the pin to the serializer's capture
     - 0 ns
   * - ``up_ready`` (input)
     - ``clk`` at the pin
     - 65% (4.06 ns) from the pin, ``up_ready`` may change up to then
     - 0 ns
   * - APB inputs and outputs
     - ``pclk``
     - 50% (12.5 ns)
     - 0 ns
   * - ``scan_*``
     - ``clk`` (chain 35: ``pclk``)
     - 50% of the shift period (20 ns)
     - 0 ns
   * - ``rst_n``, ``apb_presetn``
     - none
     - asynchronous, see Resets
     -

In shift mode every port gets 50% of the 40 ns period.

The uplink ports meet their 65% budget measured from the ``clk`` pin, and the sign-off times them so at every
corner, the outputs in both modes and ``up_ready`` in function mode (see the README for the run and its slack). A
serializer clocked from the edge at the ``clk`` pin may therefore change ``up_ready`` anywhere from 0 to 4.06 ns
after that edge. Its flop is on the main tree, so the input passes a delay line of about the tree's insertion, which
the layout's hold repair builds. In shift mode ``up_ready`` counts from the mean clock arrival, as the other inputs
do.

Fill
----

The block carries filler cells in its rows (``sg13g2_fill_1`` to ``sg13g2_fill_8``) and no metal or active fill.
The chip's fill must therefore cover the block's area on every layer to meet the kit's density rules, which the
block's sign-off did not check. It must keep the kit's spacing to every wire of the block and must not add decap
cells in the block's rows, because the kit's decap cells break the Metal1 spacing rule M1.b next to routed wires.

Hand-off views
--------------

``make handoff`` copies the views of both levels into ``build/handoff/clu_part`` and ``build/handoff/clu_top``,
and ``build/handoff/manifest.tsv`` lists each file with its source, the stage that wrote it, the commit and its
SHA-256. Every copy hashes equal to its source. The partition views that the top's layout read are the same files
and are marked in the manifest.

.. list-table::
   :header-rows: 1

   * - View
     - ``clu_top``
     - ``clu_part``
   * - GDS
     - the die, each partition instance holding the partition's layout
     - the partition alone
   * - LEF
     - abstract, TopMetal2 straps as supply pins
     - abstract, TopMetal1 straps as supply pins
   * - Liberty
     - ``func`` and ``shift`` at slow and fast
     - ``func`` and ``shift`` at slow and fast
   * - netlist
     - final, with scan, partitions as instances
     - final, with scan
   * - SPEF
     - slow (maximum RC), typical (nominal) and fast (minimum RC)
     - slow (maximum RC), typical (nominal) and fast (minimum RC)
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``

Each level's SPEF files come from one extraction made as the sign-off makes it, by OpenROAD from the final DEF with
the kit's rules and cut resistances, with the capacitance scaled by 1.12 for the slow corner (maximum RC) and by 0.88
for the fast one (minimum RC). Apart from the date in their headers they equal the sign-off's own files. Each
Liberty view was written from its own corner's SPEF, in a session with only that corner loaded, and the manifest
gives the corner and the extraction of every timing file.

.. list-table::
   :header-rows: 1

   * - Analysis
     - Views
   * - setup of the chip's paths into and out of the block
     - ``*_func_slow.lib`` and ``*_shift_slow.lib`` (slow corner, maximum RC)
   * - hold of those paths
     - ``*_func_fast.lib`` and ``*_shift_fast.lib`` (fast corner, minimum RC)
   * - timing flat, through the block
     - the netlist with the SPEF of the same corner, the partition's files at each ``clu_part`` instance
   * - the block's own constraints
     - the SDC of each mode, resolved at the slow corner on maximum RC

The models hold the block's derates in their setup and hold checks, and their clock-to-output arcs are not derated,
so the chip's timer applies its own ``set_timing_derate -cell_delay`` to them as to any cell. Timed that way, with a
``sg13g2_buf_4`` driving each input and the clock and 10 fF on each output, every port's slack is within 0.05 ns of
the sign-off's in both modes at both corners (``make check-lib``, see the project checks, Liberty models). For
release 1.1 the largest difference is 0.012 ns, at one of the top's scan outputs (run ``check-lib-1``). Each output's
capacitance in the model is the block's wire to the port, and the chip's timer adds it to the load it sees there.
