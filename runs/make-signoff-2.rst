make-signoff-2: release 1.0.1
=============================

Run ``make-signoff-2`` is ``make signoff THREADS=4 SIGNOFF_JOBS=8`` from a clean clone of commit ``5382efd``, with
an empty build folder. It rebuilt both levels from synthesis to GDS through their ECO stages and final extraction,
ran the sign-off on the partition (``signoff-part-5``) and on the top (``signoff-top-4``), both with ``--record``,
then our own checks. It took 49 minutes on 15 cores, beside another run. The verdict lines, as they came out::

   SIGNOFF PASS clu_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN clu_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
   make signoff: every level and check passed or is listed

The top's limits now time ``up_valid`` and ``up_data`` against the ``clk`` pin, so its ``sdc`` group passes 23 of 23
items and ``clocks`` 16 of 16, and the two rows for the uplink output delays are gone from ``signoff/pending``. The
only open item is the die area::

   fail die_area_um2: 1.2343e+07 (at most 7e+06)

The sign-off's port timing of the uplink outputs, from the pin, leaves +0.735 ns of setup slack at the slow corner and
+1.511 ns at the fast one (``func``). The project's ``make uplink-budget`` stood in for this timing until now and is
retired.

How we got there
----------------

A first clean run of commit ``f0dff34`` gave the same verdicts, but ``make handoff`` then failed its Liberty check at
0.05 ns (partition slow +0.122 ns, top slow -0.189 ns). With the views written from the sign-off's own SPEF the
partition's check passed within 0.036 ns, so the difference was the extraction: the router's ``extract_parasitics``,
with the same rules and cut resistances, gave port nets 2 to 6% more capacitance than OpenROAD's, which the sign-off
runs. The final SPEF files now come from OpenROAD's extraction of the final DEF (commit ``9e33ba2``), and they equal
the sign-off's files apart from the date.

With views that equal the sign-off, a second clean run (commit ``0565b24``) closed the top on them, but our flat
timing missed: -0.092 ns at three of the partitions' scan outputs and -0.016 ns of hold at a top register behind
``scan_in[32]``. The scan outputs leave the die through the top's column, about 1 ns from the north partition to the
scan pins, and the die's mean clock arrival, which flat timing counts port delays from, lies up to 0.09 ns before the
top registers' at the fast corner. Commit ``5382efd`` gives the partition's scan outputs 70% of the period outside in
func mode, and the top's ECO 0.2 ns of hold at the register ends of input-port paths (41 delay cells). The layout is
otherwise the same floorplan and RTL as release 1.0.

::

   eco: to fix func_slow setup 0.082, func_fast hold 0.057, shift_fast hold 0.057, input port hold on 41 ends under 0.200 ns
   eco: 43 cells added (41 delay cells for missed hold), 0 resized, 0 moved, 86 nets to route again (0 still wired)
   flat: func slow setup 0.133 ns (TNS 0.000), hold 0.192 ns (TNS 0.000)
   flat: func fast setup 1.424 ns (TNS 0.000), hold 0.054 ns (TNS 0.000)

Release bars and hand-off
-------------------------

``signoff run --release`` at each level on the same build, with the verdict lines as they came out::

   SIGNOFF PASS clu_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL clu_top (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The top fails only on the die area, since a release leaves nothing open.

``make handoff`` on the same build failed its Liberty check at the slow corner (partition +0.072 ns, top +0.202 ns).
The check had taken the kit's fast Liberty for the port drivers at every corner, because the make rule chose the file
with a make function of a shell loop variable. With the check fixed (``check_lib.py`` takes the corner's file by its
name, commit ``aebaf84``) and nothing else changed, ``make handoff`` on the same build wrote its 27 files and
manifest (marked ``5382efd+changes``)::

   clu_part lib: func slow, 398 port checks, worst difference +0.031 ns; PASS (shift the same)
   clu_part lib: func fast, 398 port checks, worst difference +0.009 ns; PASS
   clu_top lib: func slow, 904 port checks, worst difference -0.214 ns; OPEN, apb_prdata[17] setup +0.058,
       apb_psel hold -0.214, up_data[62] setup +0.055
   clu_top lib: func fast, 904 port checks, worst difference +0.018 ns; PASS

The three open ports were listed as rows of that build's ``signoff/pending`` for the run. The sign-off's worst hold
end of ``apb_psel`` is the enable of the APB block's latch-based clock gate (``u_apb.u_icg_hold``), where the model's
hold constraint is 0.214 ns more pessimistic. For the two outputs the model's clock-to-output arc reads 0.055 and
0.058 ns early. We did not find the cause of any of the three. Release 1.1 has other ports in its rows.

Our own checks
--------------

::

   scan-shift-part  pass    scan: 768 bits checked, 0 wrong; PASS, 8 chains
   scan-shift-top   pass    scan: 3456 bits checked, 0 wrong; PASS, 36 chains
   xprop-top        pass    xprop: 1448 clk and 362 pclk checks, 4 uplink words, 0 unknown
   flat-timing      pass    flat: PASS (func slow setup +0.133 ns, hold +0.054 ns at fast)
   check-tm2        pass    tm2: TM2.bR 0 violations
   check-tm2-part   pass    tm2: PASS, no TopMetal2 to check

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-part-4 / signoff-top-3 (release 1.0)
     - signoff-part-5 / signoff-top-4 (release 1.0.1)
   * - verdict
     - PASS / OPEN (sdc, goals)
     - PASS / OPEN (goals)
   * - setup slack, func slow
     - +0.349 / +0.166 ns
     - +0.133 / +0.146 ns
   * - hold slack, fast
     - +0.045 / +0.051 ns
     - +0.061 / +0.055 ns
   * - setup slack, shift slow
     - +18.32 / +5.22 ns
     - +18.34 / +5.19 ns
   * - flat timing, func slow setup / fast hold
     - +0.140 / +0.045 ns
     - +0.133 / +0.054 ns
   * - mean clock latency at the registers, slow
     - 2.65 / 3.54 ns
     - 2.19 / 3.54 ns
   * - power
     - 42.6 / 207.4 mW
     - 41.7 / 203.7 mW
   * - IR drop
     - 0.10% / 0.20%
     - 0.12% / 0.21%
   * - mutants caught, all / control
     - 96.7% / 85%, 86.7% / 85%
     - 96.7% / 85%, 86.7% / 85%

The partition's setup slack fell to +0.133 ns because its scan outputs now count 70% of the period as outside. Its
tree came out 0.46 ns shorter than in release 1.0 with the same tree settings. Of the tree stage's inputs only the
constraints changed, by that budget, and we did not look further into why the tree builder answered so.
