scan-enable-slew: the scan-enable tree in our timer and in the sign-off
=======================================================================

The partition's scan enable enters at ``scan_en`` and reaches 8,156 ``SCE`` pins in release 1.3 through a tree of
1,466 nets of buffers and inverters, which the layout's repairs built. Both modes hold ``scan_en`` by case analysis
(0 in ``func``, 1 in ``shift``), in the sign-off and in the flow's own timing scenes, which read the same two SDC
files. In the first builds of the link-mask ECO the sign-off read up to 2.53 ns at scan-enable pins at the slow
corner, while the flow's final timing gave 0.31 to 0.38 ns at the same pins, and the ECO split the leaf
``rebuffer46080`` by the sign-off's report alone (run ``eco-link-mask-2``). Run ``scan-enable-slew`` finds the
cause, checks the figures by hand and gives the layout a setting that times the tree.

The net
-------

We studied the leaf that the ECO split, as release 1.2.1 left it, and the net that holds its long wire in release
1.3. The split gave the four far loads to ``eco_split_1``, which was placed beside them, so the 1.6 mm wire now
hangs one level up on ``net46005``. The figures are from the slow corner's extraction (``clu_part_slow.spef`` of each
build), with coupling capacitance counted to ground as both timers count it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``net46080``, release 1.2.1
     - ``net46005``, release 1.3
   * - driver
     - ``rebuffer46080`` (``sg13g2_buf_1``) at (557, 467) um
     - ``rebuffer46005`` (``sg13g2_buf_1``) at (509, 440) um
   * - loads
     - 8 ``SCE`` pins of ``sg13g2_sdfrbpq``: ``item1[12..14]`` and ``index[5]`` beside the driver, ``entry1[0..3]``
       at x = 1,444 to 2,341 um
     - 2 ``SCE`` pins (``item1[11]``, ``found``) and 3 leaf buffers beside the driver, ``eco_split_1/A`` at
       (2119, 497) um
   * - far pin
     - ``entry1[2]/SCE``, 1.78 mm east
     - ``eco_split_1/A``, 1.61 mm east
   * - wire capacitance (to ground, coupling)
     - 350.0 fF (191.9, 158.0)
     - 344.2 fF (185.8, 158.5)
   * - load with pins
     - 385.9 fF
     - 361.8 fF
   * - wire resistance, all of it / driver to far pin
     - 1,748 / 1,430 ohm
     - 1,956 / 1,639 ohm
   * - Elmore delay of the wire to the far pin
     - 263 ps
     - 279 ps

What each tool reads
--------------------

The sign-off's timing run (``timing/func/slow_1p08V_125C`` of each sign-off folder) reads the exported layout, its
own slow extraction, then ``constraints/clu_part_func.sdc`` with ``set_case_analysis 0 [get_ports scan_en]``, and
the SPEF again. Its ``max_slew.rpt`` ends on the studied far pins::

   g_link[1].u_link.u_expander.entry1[2]$_DFF_PP0_/SCE    2.507400    2.471171    0.036229 (MET)    (release 1.2.1)
   eco_split_1/A                           2.507400    2.329402    0.177998 (MET)                    (release 1.3)

The flow's final timing (``flow/part/final_timing.tcl``) reads the same Liberty, the same extraction (our
``clu_part_slow.spef`` and the sign-off's file differ only in their date line) and the same SDC in its
``func_slow`` and ``shift_slow`` scenes. Both sessions annotate the net with the same 344.2 fF of wire, and both count
the same 227 unannotated drivers, which are unread ports and unused SRAM outputs. Neither SDC nor any flow script has
a ``set_ideal_*`` command. Both tools give the same figures in ``func`` and ``shift``.

The difference is the case analysis. The router's timer gives the driver of a net that case analysis holds a slew of
zero, so each load pin shows only its wire's step response. The sign-off's timer carries the driver's real slew
through the held tree. With the case analysis on ``scan_en`` taken out, the router's timer agrees with the sign-off
to 0.2% (the tools' notes keep its lines).

The sign-off's column below comes from OpenSTA on the sign-off's own files, which equals its report at the far
pins.

.. list-table:: Slew at the slow corner, rising edge, in ns (release 1.3 unless marked)
   :header-rows: 1

   * - Pin
     - Sign-off
     - Our timer, ``scan_en`` held
     - Our timer, ``scan_en`` switching
     - Hand estimate
   * - ``rebuffer46005/X`` (driver)
     - 2.278
     - 0.000
     - 2.274
     - 2.26
   * - ``eco_split_1/A`` (far pin)
     - 2.329
     - 0.386
     - 2.326
     - 2.30
   * - ``found/SCE`` (near pin)
     - 2.278
     - 0.038
     - 2.275
     - 2.26
   * - release 1.2.1, ``entry1[2]/SCE`` (far pin)
     - 2.471
     - 0.365
     - 2.468
     - 2.44

The case analysis hides the load too. Neither timer checks a held net against its capacitance limit. With
``scan_en`` freed in OpenSTA on the sign-off's files, ``rebuffer46080/X`` of release 1.2.1 drives 385.9 fF at the
slow corner and 319.7 fF at the fast one, and ``rebuffer46005/X`` of release 1.3 drives 361.8 fF at the slow corner,
against the 300 fF that Liberty allows the ``sg13g2_buf_1`` output at both corners. The sign-off's
``max_capacitance.rpt`` shows neither and ends on an SRAM pin::

   g_link[5].u_link.u_buffer.u_macro/B_DOUT[15]   64.000000    6.199527   57.800472 (MET)

The split of release 1.3 therefore took the far loads off the leaf but left the same wire on a ``buf_1`` one level
up, 62 fF over its limit at the slow corner.

Hand estimate
-------------

The slow library's ``rise_transition`` of ``sg13g2_buf_1`` (20% to 80% thresholds), at an input slew of 0.329 ns, is
1.140 ns at 180 fF and 1.882 ns at 300 fF, its last column and its ``max_capacitance``. That is 6.18 ns/pF, or a
drive resistance of 6.18 / ln 4 = 4.46 kohm. For ``net46005``:

- driver's edge at 361.8 fF, past the table: 1.882 + 6.18 x 0.0618 = 2.264 ns. A single pole alone gives at least
  1.386 x 4.46 kohm x 361.8 fF = 2.24 ns,
- the wire's own slew at the far pin, from its Elmore delay: 1.386 x 0.279 = 0.386 ns,
- far pin, as the root of the sum of squares: (2.264^2 + 0.386^2)^0.5 = 2.30 ns. The plain sum, 2.65 ns, bounds it
  from above.

For ``net46080`` of release 1.2.1 the same steps give 1.882 + 6.18 x 0.0859 = 2.412 ns at the driver, 1.386 x 0.263 =
0.365 ns for the wire and 2.44 ns at ``entry1[2]/SCE``. The sign-off reads 1.3% to 1.4% above the estimates, and its
figures are right. Our timer's figure equals the wire term alone.

The setting
-----------

The project's own case analysis on ``scan_en`` hides the tree from the flow's timer, and with it from every repair
after placement. The constraints stay as they are, because they define the sign-off's modes, which are right for
timing. ``LAYOUT_SCAN_ENABLE`` in ``flow/part.mk`` decides how the layout times ``scan_en`` at both levels. With
``switching``, make runs every stage through ``flow/scan_enable.tcl``, which reads ``constraints/scan_en_layout.sdc``
after each read of the level's functional SDC. That file takes the case analysis off ``scan_en`` and makes its paths
false, so the functional scenes see the tree's slew and load and also time the shift paths into the scan inputs.
The shift mode is unchanged.

The default, ``held``, leaves every stage command and stamp as they were. We recomputed the 37 stamps of the
release 1.3 build (``rel13-build``, both levels from synthesis to final timing, and the views) with the default and
found all 37 equal to the files there, and ``make -n`` prints the same commands as before for both levels. With
``switching`` the 32 stamps of the layout stages change and every stage is redone. The setting therefore waits for the next full layout, which sets it.
The ECO and metal stages of releases 1.3 and 1.3.1 run their own scripts and still time ``scan_en`` held.

Runs of the setting
-------------------

On release 1.3's ECO partition (``13_eco.odb`` with its slow and fast SPEF) the flow's final timing session, with the
studied pins reported, ran once as is and once through the new script, with the flow's ``$(PNR)`` command from the
project's root::

   BUILD=/var/cache/enns-clu/rel13-build/eco $(PNR) demo.tcl
   LAYOUT_STAGE=demo.tcl BUILD=/var/cache/enns-clu/rel13-build/eco $(PNR) flow/scan_enable.tcl

.. code-block:: tcl

   source flow/part/config.tcl
   source flow/common/kit.tcl
   source flow/common/extract.tcl
   source flow/part/scenes.tcl
   read_kit_corners {slow fast}
   read_db $build/13_eco.odb
   load_part_scenes $build/clu_part
   foreach pin {rebuffer46005/X eco_split_1/A g_link[1].u_link.u_id_check.found$_DFFE_PP0P_/SCE} {
       report_slews -scenes func_slow -digits 4 [get_pins $pin]
   }
   report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4

Its slews are those of the table above. The second session also lists ``rebuffer46005/X`` at 0.3618 pF against 0.3000
(VIOLATED), and the worst setup and hold of all four scenes stay as the release's final timing reports them (func
slow +0.241 / +0.182 ns, func fast +1.326 / +0.059 ns). The flow's own ``final_timing.tcl`` stage, run through the
script on a copy of the same files, wrote the same timing line and a report that lists the capacitance violation.

We then laid out release 1.2.1's synthesized partition again with ``LAYOUT_SCAN_ENABLE=switching`` in a scratch
folder (``make part-route``, 1 min 53 s on 4 cores). Its placement repair found one slew and one capacitance
violation on the tree that the release's had not, and added 710 buffers where the release's added 456. The same
placement stage with the default gave a database equal byte for byte to the release's. Read as the sign-off reads a
layout (OpenSTA, the level's func SDC, the flow's slow extraction), the rehearsal compares with the release as
follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1
     - Same netlist, ``switching``
   * - scan-enable tree
     - 1,452 nets
     - 1,736 nets
   * - worst scan-enable slew, slow corner
     - 2.471 ns (``entry1[2]/SCE``)
     - 1.185 ns (``u_trig_table.g_entry[1].l0id[5]/SCE``)
   * - tree drivers over 300 fF (``scan_en`` freed)
     - 1 (385.9 fF)
     - none
   * - setup, hold (flow's final timing, func)
     - +0.328, +0.182 / +0.054 ns
     - +0.414, +0.195 / +0.056 ns
   * - design area
     - 1,208,048 um2
     - 1,212,327 um2

Sign-off figures by level, mode and corner
------------------------------------------

The worst slew of each level's scan-enable tree against its limit, which is Liberty's 2.507 ns at both corners (the
partition views' ``scan_en`` pins at the top have 2.507 ns as well). For the partition's slow corner the sign-off's
own ``max_slew.rpt`` ends on the tree, and our figure equals it. The others come from OpenSTA sessions that read the
files of each sign-off timing run (its exported layout, Liberty, SPEF and SDC, clocks propagated, the SPEF read
again) and walk the tree from ``scan_en`` through buffers and inverters, because the sign-off reports only its worst
pin. The sign-off runs are those of the clean builds (release 1.2.1: ``r121c/build/signoff``; release 1.3:
``rel13-build/signoff_eco``) and, for release 1.3.1, of the working build's metal configurations
(``build/signoff_metal``, run ``metal-fix-1``).

.. list-table:: Worst scan-enable slew in ns, limit 2.507 ns
   :header-rows: 1

   * - Level, mode, corner
     - 1.2.1
     - 1.3
     - 1.3.1
   * - ``clu_part`` func slow
     - 2.471
     - 2.329
     - 2.331
   * - ``clu_part`` func fast
     - 0.916
     - 0.851
     - 0.852
   * - ``clu_part`` shift slow
     - 2.471
     - 2.329
     - 2.331
   * - ``clu_part`` shift fast
     - 0.916
     - 0.851
     - 0.852
   * - ``clu_top`` func slow
     - 0.954
     - 0.954
     - 0.954
   * - ``clu_top`` func fast
     - 0.340
     - 0.340
     - 0.340
   * - ``clu_top`` shift slow
     - 0.954
     - 0.954
     - 0.954
   * - ``clu_top`` shift fast
     - 0.340
     - 0.340
     - 0.340

The partition's worst pin is ``entry1[2]/SCE`` in release 1.2.1 and ``eco_split_1/A`` in releases 1.3 and 1.3.1,
whose worst ``SCE`` pin reads 2.278 and 2.280 ns (``found``). The metal fix's router moved one leaf of the tree as a
neighbour of the new wires (``net45892`` beside link 0's ID check, whose worst pin went from 0.323 to 0.335 ns), and
the 2 ps at the worst pins come from the changed coupling of nets beside them. The sign-off's own ``max_slew.rpt`` of release 1.3.1 gives the
same pin at 2.331 ns. At the top the partitions are Liberty views, so the table holds the top's own
flops (worst ``u_builder.u_stream3.last/SCE``), and the four partition pins read 0.21 to 0.42 ns at the slow corner.

Not checked
-----------

- The sign-off still checks no capacitance on the held tree, and release 1.3's ``rebuffer46005`` stays 62 fF over
  its limit. A sign-off mode with ``scan_en`` switching would show it and fail release 1.3 on that pin. We changed no
  sign-off configuration, and the metal-only release could take the load off with a spare ``buf_2``.
- The rehearsal layout of release 1.2.1 was not signed off and had no ECO. The top was not laid out with
  ``switching``, only its make commands were checked.
- The builds of run ``eco-link-mask-2`` that read 2.524 and 2.529 ns were not rebuilt, so those figures are taken
  from that record.
