eco-link-mask-2: slew of the scan-enable tree after the ECO
===========================================================

Run ``eco-link-mask-2`` is the first full sign-off of the ECO partition (``signoff/clu_part_eco.toml``), then two
rebuilds of ``make eco-part eco-top`` with fixes, each checked by the sign-off's electrical group and then by a full
run.

The first full run failed two groups. ``record`` had no row yet, which a run with ``--record`` writes. The other was
``electrical``, with three scan-enable pins over the slew limit at the slow corner in both modes::

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 3 pins over; worst g_link[1].u_link.u_expander.entry1[2]$_DFF_PP0_/SCE
         2.524 ns (at most 2.507)

The release's scan-enable tree ends in ``sg13g2_buf_1`` leaves of 8 flops, and several run within 20 ps of the
limit. The ECO stage had given every new register the scan-enable net of a near register with room under the fanout
limit, so we took this first as one load too many. The fix was a new buffer for the new registers' scan enable, fed
from the parent net of the nearest leaf, shared by new registers within 100 um (26 branch buffers in all, clock and
reset included).

The rebuilt partition failed in the same place, now on four pins at 2.529 ns. Its leaf (``rebuffer46080``) and the
parent net were wired exactly as in the release, and no new cell hung on either. The grandparent net, driven by
``rebuffer45993``, had the same pins but new wires: the router had moved it while it routed the new logic of link 1's
ID check beside it. Its slower edge reaches the leaf through two buffers. The stage now gives the farther half of
that leaf's loads to a new buffer of the same cell on the parent net (``part_split_drivers`` in
``flow/eco/config.tcl``). The electrical group then passed::

   PASS  electrical   19 of 19 items passed
   figures: setup_slack_ns=0.2421 hold_slack_ns=0.043131

.. list-table::
   :header-rows: 1

   * - Build
     - Cells added
     - Scan-enable pins over the limit
     - Setup, hold (sign-off)
   * - first (``eco-link-mask-1``)
     - 1,406
     - 3, worst 2.524 ns
     - +0.164, +0.043 ns
   * - own scan-enable buffers
     - 1,421
     - 4, worst 2.529 ns
     - not run
   * - the leaf split
     - 1,423
     - none
     - +0.242, +0.043 ns

The flow's own timing ECO stage, which follows, repaired hold under its 0.06 ns margin in all three builds and
routed again, so the router may move the release's wires once more there. The split is made before both routes.

The rebuilt top takes the partition's new views. Its figures did not change (161 cells added, setup +0.431 ns,
hold +0.061 ns in the flow's final timing), and its 97 removed cells are the same. Both equivalence proofs and both
scan shift simulations were run again on the final netlists and pass, as do both uplink trace comparisons
(``make trace-eco-frozen``: 12 runs of the frozen bench in 3 builds equal release 1.2.1's RTL; ``make
trace-eco-patched``: 12 runs of the patched bench in 2 builds equal the patched RTL).

Our own timer does not see this slew. The flow's final timing, on its own extraction or on the sign-off's, gives
0.31 to 0.38 ns at these pins, so the leaf is named from the sign-off's report. This was not looked into further.
