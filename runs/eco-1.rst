eco-1: timing ECO on the routed partition and top
=================================================

Run ``eco-1`` adds the ECO stage to both levels (``13_eco`` in the partition, ``14_eco`` at the top) and runs
``make part-route``, ``make views-part`` and ``make top-route`` on the flow of ``part-route-3`` and ``top-route-4``.
Since the shared Tcl of ``flow/common`` changed, every stage was redone. The finish stages came out as before: the
partition's DEF and the top's DEF are byte for byte the ones that ``signoff-part-3`` and ``signoff-top-2`` read,
so the sign-off figures of those runs serve as the figures before the ECO.

The partition's thinnest hold was at the inputs of the fragment buffers at the fast corner. Each SRAM is clocked at
least 0.45 ns ahead of its read flops, and its hold time there is about 0.3 ns, so a flop that drives an address or
data pin straight from its Q has little to spare. The tree stage had repaired hold to 0.05 ns on estimated wires,
and after routing five SRAM pins were left between 0.038 and 0.06 ns. Sign-off, which extracts the fast corner with
less wire capacitance than our nominal rules, read the worst (``u_reader.g_read[2].read_addr[3]`` to
``g_link[2]``'s ``B_ADDR[3]``) at 0.027 ns.

The ECO stage found both fast scenes under its 0.06 ns hold margin and put 7 ``sg13g2_buf_1`` hold buffers on those
five pins. Nothing else moved, 12 nets were routed again with no router violation and no antenna violation, and the
cell area grew by 51 um2. The stage took 14 s. Sign-off now reads 0.045 ns at the fast corner, with the worst end at
``g_link[3]``'s ``A_DIN[5]``, which our own report puts at 0.065 ns. The gap between the two readings is 0.011 to
0.020 ns, depending on the end. Without the hold hook of ``tools/hooks``, the repair also padded ends that already
met the margin and added 782 buffers for the same five pins.

The top met both margins (hold 0.068 ns at the fast corner), so its ECO stage kept the finish stage's files and took
2 s. The partition's new timing views differ from the old ones in one table row each, by under 0.1 ps, and
the top's sign-off figures did not move.

::

   timing: 13_eco_before func_slow setup 0.583 (0.0) hold 0.136 (0.0), func_fast setup 2.335 (0.0) hold 0.038 (0.0),
           shift_slow setup 12.638 (0.0) hold 0.136 (0.0), shift_fast setup 16.807 (0.0) hold 0.038 (0.0) ns
   eco: to fix func_fast hold 0.038, shift_fast hold 0.038 ns
   eco: 7 cells added (0 delay cells for missed hold), 0 resized, 0 moved, 12 nets to route again (0 still wired)
   route: 0 violations after the ECO's detailed routing
   antenna: 0 violations after the ECO
   timing: 13_eco func_slow setup 0.583 (0.0) hold 0.172 (0.0), func_fast setup 2.335 (0.0) hold 0.062 (0.0),
           shift_slow setup 12.638 (0.0) hold 0.172 (0.0), shift_fast setup 16.807 (0.0) hold 0.062 (0.0) ns
   eco: nothing to fix, every scene meets setup by 0.100 ns and hold by 0.060 ns; the finish stage's files are kept

Worst slack in ns, from the stage's own log (flow) and from ``signoff run ... --only slack,electrical`` (sign-off).
The sign-off's setup figure includes recovery.

.. list-table::
   :header-rows: 1

   * - Level, mode and corner
     - Flow before
     - Flow after
     - Sign-off before
     - Sign-off after
   * - partition, func slow, setup / hold
     - +0.583 / +0.136
     - +0.583 / +0.172
     - +0.349 / +0.163
     - +0.349 / +0.194
   * - partition, func fast, setup / hold
     - +2.335 / +0.038
     - +2.335 / +0.062
     - +2.336 / +0.027
     - +2.336 / +0.045
   * - partition, shift slow, setup / hold
     - +12.638 / +0.136
     - +12.638 / +0.172
     - +12.436 / +0.163
     - +12.436 / +0.194
   * - partition, shift fast, setup / hold
     - +16.807 / +0.038
     - +16.807 / +0.062
     - +16.815 / +0.027
     - +16.815 / +0.045
   * - top, func slow, setup / hold
     - +0.422 / +0.192
     - unchanged
     - +0.343 / +0.219
     - unchanged
   * - top, func fast, setup / hold
     - +1.381 / +0.068
     - unchanged
     - +1.415 / +0.050
     - unchanged
   * - top, shift slow, setup / hold
     - +2.071 / +0.192
     - unchanged
     - +1.948 / +0.219
     - unchanged
   * - top, shift fast, setup / hold
     - +4.504 / +0.068
     - unchanged
     - +4.508 / +0.050
     - unchanged

At the typical corner, which the flow does not time, sign-off's partition hold went from +0.077 to +0.112 ns. The
partition flow took 2 min 25 s on 4 cores and the top flow 58 s, from synthesis. The sign-off timing took 199 s for
the partition and 46 s for the top, and both passed slack and electrical. The proof of the partition's ECO netlist
against its RTL ends EQUIVALENT, and the case with two outputs swapped NOT-EQUIVALENT. The top's proof, on a netlist
unchanged by its ECO stage, ends EQUIVALENT. On the partition's ECO layout, sign-off's placement, routing,
antenna, DRC (without the kit's extra rules and density) and LVS checks passed as well, in 17 minutes.

Not exercised: setup repair inside the ECO (no scene was short of setup), the delay cell for an end that hold repair
leaves missing, and the second detailed route after a pin without an access point. The delay cell was tried once in
a scratch session on the finished partition, with the limit raised to 0.045 ns, where it put one
``sg13g2_dlygate4sd1_1`` in front of ``B_ADDR[3]``. The make rules of the top's pictures still name
``13_finish.odb``, although the pictures read the ECO stage's DEF. The rest of the sign-off (benches, gate
simulation, power, mutants and the top's layout checks) was not run on these layouts.
