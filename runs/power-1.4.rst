power-1.4: where release 1.4's power goes
=========================================

The sign-off of release 1.4 (run ``make-signoff-8``, configurations ``clu_part`` and ``clu_top`` of commit
``198af2b``) gives 16.61 mW for the partition and 97.23 mW for the top on the bench's workload run
(``test=workload``), against 38.05 mW and 186.29 mW for release 1.3.1 (run ``make-signoff-7``, split in run
``power-1.3.1``). That is 56% and 48% less, and the specification's limits are 32.3 mW and 158.3 mW. Run ``power-1.4``
splits both figures by unit, clock gate and register group as ``power-1.3.1`` did, and repeats our low-occupancy run
on release 1.4's layouts: 11.32 mW for partition 0 and 52.25 mW for the top, against 34.37 mW and 148.59 mW.

Release 1.4's gates were measured on routed layouts, not estimated at placement, because the layout of both levels
takes about five minutes (an integration build ran from the partition's synthesis to the top's extraction in 4 min
46 s). An early power-only sign-off of that build, which has no run record, gave 16.64 mW for the partition and 30.87 mW
for the top's own cells, its top counting the partitions at their Liberty's figure, which holds no power. Its
partition equals the release's but for the trigger table's port register (8 flops), which commit ``198af2b`` put back
on the free clock, and so does its figure to within 0.03 mW.

What was run
------------

All of it ran from our clone of the release's commit, with ``POWER_SIGNOFF`` set to ``make-signoff-8``'s sign-off
folder and the netlists taken from its ``layout/final.v``, on three cores.

- ``make power-signoff`` split the sign-off's own tables. The units of each level add up to the sign-off's figure.
- ``make power-low`` ran our bench on the routed top with the routed partitions inside, with the same stimulus as in
  ``power-1.3.1`` (12,000 cycles, 12% cluster chance, seed 1). It sent 127 events and 427 clusters, and all came out
  (0.0356 clusters a cycle on the uplink, ``BENCH PASS``). Every pin was annotated at every level (``unannotated 0``).
  The four partitions came to 11.320, 11.370, 11.351 and 11.325 mW, and the partition tables below are partition 0's.
- ``make power-workload`` repeated the flow on the locked bench's own workload run as a check of it (12 min, ``BENCH
  PASS``, every pin annotated). Its partition 0 gives 16.614 mW against the sign-off's 16.613 mW, and the top's own
  cells 30.81 mW against 30.78 mW. Partitions 1 to 3 come to 16.78 to 16.80 mW on the same run, so the top with each
  partition at its own activity is 97.78 mW against the sign-off's 97.23 mW, which counts partition 0's figure four
  times.
- ``make power-bad`` passed (``power-bad: both bad inputs failed as expected, and so did make power-signoff``).
  Its last case is new. The targets piped the script into ``tee``, so a script that failed left make's status at 0.
  That happened here once, when the low and workload runs reached the breakdown before the top's sign-off report was
  written, and ``power.mk`` now sets ``pipefail`` for those lines.

Groups
------

.. list-table:: ``clu_part`` groups in mW
   :header-rows: 1

   * - Group
     - 1.3.1 workload
     - 1.4 workload
     - 1.3.1 low
     - 1.4 low
   * - total
     - 38.05
     - 16.61
     - 34.37
     - 11.32
   * - internal
     - 30.22
     - 11.80
     - 27.91
     - 8.00
   * - switching
     - 7.82
     - 4.80
     - 6.45
     - 3.31
   * - leakage
     - 0.011
     - 0.011
     - 0.011
     - 0.011
   * - clock
     - 11.04
     - 6.79
     - 10.61
     - 5.96
   * - sequential
     - 25.09
     - 7.98
     - 23.28
     - 4.88
   * - combinational
     - 1.62
     - 1.53
     - 0.48
     - 0.47
   * - macro (SRAMs, and the partitions at the top)
     - 0.31
     - 0.31
     - 0.01
     - 0.01

.. list-table:: ``clu_top`` groups in mW
   :header-rows: 1

   * - Group
     - 1.3.1 workload
     - 1.4 workload
     - 1.3.1 low
     - 1.4 low
   * - total
     - 186.29
     - 97.23
     - 148.59
     - 52.25
   * - internal
     - 29.56
     - 26.67
     - 8.42
     - 4.79
   * - switching
     - 4.52
     - 4.10
     - 2.68
     - 2.09
   * - leakage
     - 0.007
     - 0.007
     - 0.007
     - 0.007
   * - clock
     - 6.33
     - 5.71
     - 5.60
     - 4.70
   * - sequential
     - 9.95
     - 7.29
     - 5.23
     - 1.91
   * - combinational
     - 1.79
     - 1.77
     - 0.18
     - 0.18
   * - macro (SRAMs, and the partitions at the top)
     - 168.22
     - 82.46
     - 137.58
     - 45.46


The partition's registers fell from 25.09 to 7.98 mW on the workload, and its clock network (tree and gates) from
11.04 to 6.79 mW. The logic between the registers and the SRAMs hardly moved (1.62 to 1.53 mW, and 0.31 mW). At
the top the four partitions account for 85.76 mW of the 89.06 mW saved, and the top's own cells fell from 34.08 to
30.78 mW. At low occupancy the partition now takes 68% of its workload figure, against 90% in release 1.3.1.

Units
-----

.. list-table:: ``clu_part`` by unit in mW, with the saving of each (a negative saving is a rise)
   :header-rows: 1

   * - Unit
     - 1.3.1 workload
     - 1.4 workload
     - Saving
     - 1.3.1 low
     - 1.4 low
     - Saving
   * - clock tree buffers
     - 10.541
     - 5.747
     - 4.794
     - 10.163
     - 5.012
     - 5.151
   * - reader
     - 7.290
     - 1.289
     - 6.001
     - 7.141
     - 0.614
     - 6.527
   * - frag writers
     - 6.422
     - 1.171
     - 5.251
     - 6.151
     - 0.715
     - 5.436
   * - ID checks
     - 4.307
     - 1.492
     - 2.815
     - 3.914
     - 0.687
     - 3.227
   * - link front ends (``u_link_rx``)
     - 2.283
     - 1.522
     - 0.761
     - 2.136
     - 1.291
     - 0.845
   * - sorters and merges
     - 1.798
     - 1.789
     - 0.009
     - 0.657
     - 0.656
     - 0.001
   * - search ports
     - 1.421
     - 0.956
     - 0.465
     - 1.013
     - 0.588
     - 0.425
   * - done reports
     - 0.941
     - 0.154
     - 0.787
     - 0.958
     - 0.165
     - 0.793
   * - register block
     - 0.734
     - 0.227
     - 0.507
     - 0.735
     - 0.227
     - 0.508
   * - fragment buffer wrappers, cells
     - 0.594
     - 0.147
     - 0.447
     - 0.524
     - 0.043
     - 0.481
   * - clock gates
     - 0.497
     - 1.045
     - -0.548
     - 0.443
     - 0.945
     - -0.502
   * - expanders
     - 0.466
     - 0.455
     - 0.011
     - 0.117
     - 0.116
     - 0.001
   * - fragment buffer SRAMs
     - 0.322
     - 0.330
     - -0.008
     - 0.015
     - 0.015
     - 0.000
   * - trigger table
     - 0.252
     - 0.090
     - 0.162
     - 0.261
     - 0.094
     - 0.167
   * - link mask and reset flops
     - 0.125
     - 0.124
     - 0.001
     - 0.125
     - 0.124
     - 0.001
   * - logic, unattributed
     - 0.042
     - 0.052
     - -0.010
     - 0.003
     - 0.008
     - -0.005
   * - reset synchronizer, spare cells, layout buffers unattributed, scan trees
     - 0.019
     - 0.020
     - -0.001
     - 0.016
     - 0.018
     - -0.002
   * - sum
     - 38.053
     - 16.610
     - 21.443
     - 34.371
     - 11.318
     - 23.053

.. list-table:: ``clu_top`` by unit in mW, with the saving of each (a negative saving is a rise)
   :header-rows: 1

   * - Unit
     - 1.3.1 workload
     - 1.4 workload
     - Saving
     - 1.3.1 low
     - 1.4 low
     - Saving
   * - partitions (four at their own figures)
     - 152.212
     - 66.452
     - 85.760
     - 137.484
     - 45.366
     - 92.118
   * - output FIFO SRAMs
     - 16.151
     - 16.141
     - 0.010
     - 0.046
     - 0.045
     - 0.001
   * - event builder
     - 5.682
     - 4.539
     - 1.143
     - 2.013
     - 0.569
     - 1.444
   * - clock tree buffers
     - 5.597
     - 4.783
     - 0.814
     - 4.914
     - 3.852
     - 1.062
   * - output FIFO, cells
     - 3.564
     - 3.432
     - 0.132
     - 1.122
     - 0.741
     - 0.381
   * - APB block
     - 0.827
     - 0.215
     - 0.612
     - 0.836
     - 0.213
     - 0.623
   * - status table, cells
     - 0.762
     - 0.210
     - 0.552
     - 0.757
     - 0.202
     - 0.555
   * - clock gates
     - 0.734
     - 0.929
     - -0.195
     - 0.685
     - 0.845
     - -0.160
   * - expiry
     - 0.512
     - 0.360
     - 0.152
     - 0.482
     - 0.255
     - 0.227
   * - trigger input
     - 0.118
     - 0.034
     - 0.084
     - 0.123
     - 0.036
     - 0.087
   * - status table SRAMs
     - 0.053
     - 0.053
     - 0.000
     - 0.073
     - 0.073
     - 0.000
   * - cells between the partitions' pins and the top's
     - 0.045
     - 0.043
     - 0.002
     - 0.017
     - 0.016
     - 0.001
   * - reset synchronizers, spare cells, unattributed, scan trees
     - 0.035
     - 0.039
     - -0.004
     - 0.036
     - 0.039
     - -0.003
   * - sum
     - 186.294
     - 97.230
     - 89.064
     - 148.588
     - 52.252
     - 96.336

Clock gates
-----------

Release 1.4 has 377 clock gates in a partition (197 new) and 347 at the top (63 new). The enable of a unit is the mean
duty of its gates' ``GATE`` pins, each weighted by the registers behind it, from the sign-off's activity for the
workload and from our SAIF for the low run. ``make power-signoff`` lists every gate.

.. list-table:: ``clu_part`` clock gates by unit
   :header-rows: 1

   * - Unit
     - Gates, 1.3.1 and 1.4
     - Registers behind them, 1.3.1 and 1.4
     - Enable 1.4, workload and low
   * - sorters and merges
     - 48, 48
     - 1,338, 1,338
     - 7.8%, 1.7%
   * - reader
     - 0, 64
     - 0, 1,096
     - 6.4%, 1.3%
   * - frag writers
     - 6, 60
     - 144, 1,080
     - 4.0%, 1.4%
   * - register block
     - 31, 39
     - 877, 951
     - 0.0%, 0.0%
   * - ID checks
     - 6, 36
     - 288, 828
     - 12.0%, 3.2%
   * - trigger table
     - 65, 67
     - 723, 755
     - 0.1%, 0.1%
   * - done reports
     - 6, 19
     - 384, 532
     - 0.9%, 1.1%
   * - search ports
     - 6, 14
     - 284, 364
     - 2.6%, 2.8%
   * - expanders
     - 12, 12
     - 234, 234
     - 8.1%, 1.2%
   * - link front ends (``u_link_rx``)
     - 0, 12
     - 0, 150
     - 8.1%, 1.2%
   * - fragment buffer wrappers (read-data flops)
     - 0, 6
     - 0, 96
     - 7.3%, 0.1%
   * - all
     - 180, 377
     - 4,272, 7,424
     - 5.0%, 1.3%

.. list-table:: ``clu_top`` clock gates by unit
   :header-rows: 1

   * - Unit
     - Gates, 1.3.1 and 1.4
     - Registers behind them, 1.3.1 and 1.4
     - Enable 1.4, workload and low
   * - event builder
     - 170, 212
     - 3,160, 3,392
     - 5.9%, 0.4%
   * - status table
     - 37, 45
     - 523, 620
     - 0.4%, 0.5%
   * - expiry
     - 64, 68
     - 512, 551
     - 0.2%, 0.2%
   * - output FIFO
     - 5, 7
     - 320, 384
     - 45.5%, 1.6%
   * - APB block
     - 3, 8
     - 87, 178
     - 0.1%, 0.0%
   * - trigger input
     - 5, 7
     - 81, 96
     - 0.8%, 1.0%
   * - all
     - 284, 347
     - 4,683, 5,221
     - 7.2%, 0.5%


The new gates take 0.55 mW more in the partition than release 1.3.1's 180 gates (the specification counted 2.8 uW a
gate, 0.55 mW for 197). The output FIFO's write-data and read-data gates and the packer's stay open in about 91% of
the workload's cycles, because the uplink takes a word nearly every cycle, so they save power only at low occupancy.

Registers on no gate
--------------------

.. list-table:: Register groups on no clock gate, the largest, in mW (workload, low), with the most toggles a cycle
   of one bit on the workload
   :header-rows: 1

   * - Level
     - Register group
     - Registers
     - mW
     - Toggles
   * - ``clu_part``
     - ``g_link[].u_link.u_link_rx.pin_data[]``
     - 48
     - 0.360, 0.339
     - 0.095
   * - ``clu_part``
     - ``g_link[].u_link.u_link_rx.line_data[]``
     - 48
     - 0.360, 0.338
     - 0.095
   * - ``clu_part``
     - ``u_regs.g_counter[].increment``
     - 24
     - 0.164, 0.164
     - 0.003
   * - ``clu_part``
     - ``g_link[].u_link.u_frag_writer.fetch_stage[]``
     - 18
     - 0.123, 0.123
     - 0.002
   * - ``clu_part``
     - ``g_link[].u_link.u_sorter.open_count[]``
     - 18
     - 0.123, 0.123
     - 0.035
   * - ``clu_part``
     - ``g_link[].u_link.u_id_check.write_index[]``
     - 12
     - 0.085, 0.065
     - 0.057
   * - ``clu_part``
     - ``g_link[].u_link.u_id_check.read_index[]``
     - 12
     - 0.085, 0.065
     - 0.057
   * - ``clu_part``
     - ``g_link[].u_link.u_id_check.discard_packet[]``
     - 12
     - 0.084, 0.082
     - 0.000
   * - ``clu_part``
     - all 578 registers on no gate
     -
     - 4.02, 3.93
     -
   * - ``clu_top``
     - ``u_out_fifo.up_data[]``
     - 64
     - 0.553, 0.417
     - 0.459
   * - ``clu_top``
     - ``u_out_fifo.read_ptr[]``
     - 9
     - 0.067, 0.048
     - 0.910
   * - ``clu_top``
     - ``u_out_fifo.write_ptr[]``
     - 9
     - 0.065, 0.048
     - 0.910
   * - ``clu_top``
     - ``u_apb.apb_prdata[]``
     - 32
     - 0.055, 0.055
     - 0.000
   * - ``clu_top``
     - ``u_expiry.age_current[]``
     - 8
     - 0.050, 0.051
     - 0.064
   * - ``clu_top``
     - ``u_expiry.age_next[]``
     - 8
     - 0.048, 0.049
     - 0.064
   * - ``clu_top``
     - all 268 registers on no gate
     -
     - 1.72, 1.55
     -


Most of what is left is kept on the free clock by the specification: the links' pin and line registers, the reset
synchronizers, ``masked`` and its copies, the output FIFO's uplink flops and its stop loop, and the expiry unit's
prescaler. The rest are mostly valid bits and small counters, about 7 uW each.

Largest consumers
-----------------

.. list-table:: Ten largest consumers of ``clu_part`` on the workload, in mW (workload, low)
   :header-rows: 1

   * - Consumer
     - mW
   * - clock tree buffers
     - 5.75, 5.01
   * - clock gates
     - 1.04, 0.94
   * - ``g_link[].u_link.u_sorter.g_entry[].stored[]`` (432, gated)
     - 0.46, 0.04
   * - ``g_link[].u_link.u_id_check.line[][]`` (240, gated)
     - 0.44, 0.16
   * - search ports, cells other than registers
     - 0.40, 0.25
   * - ``g_link[].u_link.u_link_rx.pin_data[]`` (48, no gate)
     - 0.36, 0.34
   * - ``g_link[].u_link.u_link_rx.line_data[]`` (48, no gate)
     - 0.36, 0.34
   * - sorters and merges, cells other than registers
     - 0.32, 0.04
   * - fragment buffer SRAMs, SRAM macros
     - 0.31, 0.01
   * - ``g_port[].u_search_port.header_copy[][]`` (88, gated)
     - 0.30, 0.08

.. list-table:: Ten largest consumers of ``clu_top`` (without the partitions) on the workload, in mW (workload, low)
   :header-rows: 1

   * - Consumer
     - mW
   * - output FIFO SRAMs, SRAM macros
     - 15.97, 0.04
   * - clock tree buffers
     - 4.78, 3.85
   * - ``u_builder.u_stream[].g_lane[].g_entry[].stored[]`` (2,432, gated)
     - 1.69, 0.04
   * - clock gates
     - 0.93, 0.84
   * - ``u_out_fifo.g_head[].entry[]`` (256, gated)
     - 0.81, 0.04
   * - event builder, cells other than registers
     - 0.79, 0.06
   * - output FIFO, cells other than registers
     - 0.62, 0.04
   * - ``u_out_fifo.up_data[]`` (64, no gate)
     - 0.55, 0.42
   * - ``u_out_fifo.write_data[]`` (64, gated)
     - 0.53, 0.03
   * - ``u_builder.u_packer.pair_slot[][]`` (64, gated)
     - 0.53, 0.03


Apart from the output FIFO's SRAMs on the workload, which every uplink word passes through, the clock tree and the
clock gates now lead at both levels. On the workload the gated groups that follow the traffic come next (the sorter
entries, the ID checks' delay line, the output FIFO's head, the packer), and at low occupancy the registers that stay
on the free clock do, above all the links' pin and line registers (0.68 mW) and the uplink's ``up_data`` (0.42 mW).

Planned changes against the measurement
---------------------------------------

The units' savings on the workload are set against the rows of the specification's section Power (release 1.4). A unit
that two rows name can't be split between them from these tables, because the same register groups took both kinds of
condition.

.. list-table:: Saving by planned change in mW, workload (low), the partition unless the top is named
   :header-rows: 1

   * - Row
     - Units
     - Expected
     - Measured
   * - P-A and P-B
     - frag writers, reader, ID checks
     - P-A about 8 mW (7.4 mW by the power review's row P-16), P-B 2 to 4 mW
     - 14.07 (15.19)
   * - P-A
     - link front ends, search ports, done reports
     - (in P-A's 8 mW)
     - 2.01 (2.06)
   * - P-B
     - fragment buffer wrappers (read-data flops)
     - (in P-B's 2 to 4 mW)
     - 0.45 (0.48)
   * - P-A or P-B
     - register block and trigger table, which no row names
     - none
     - 0.67 (0.68)
   * - P-A and P-B
     - the new gates themselves
     - not in the rows (the specification's 2.8 uW a gate, 0.55 mW)
     - -0.55 (-0.50)
   * - P-A and P-B
     - all of the above
     - 9.4 to 12 mW
     - 16.65 (17.91)
   * - P-C
     - sorters and merges, expanders
     - under 0.5 mW
     - 0.02 (0.00)
   * - P-D
     - clock tree buffers
     - about 2 mW
     - 4.79 (5.15)
   * - P-E
     - top: output FIFO, event builder (packer), APB block, status table
     - 1 to 2 mW of the top's own
     - 2.44 (3.00)
   * - P-E
     - top: expiry and trigger input, which P-E does not name
     - none
     - 0.24 (0.31)
   * - P-D at the top
     - top: clock tree buffers, and the new gates
     - none
     - 0.81 (1.06), -0.20 (-0.16)

Together the rows took the partition from 38.05 to 16.61 mW on the workload, where the plan expected 26 to 29 mW. The
registers' own rows (P-A and P-B) gave more than planned, because 3,134 registers a partition left the free clock
where the plan counted 1,772 for P-A and 2 to 4 mW for P-B, and their gates' enables come to 5.0% of the workload's
cycles, weighted by registers. The tree (P-D) gave 4.79 mW against about 2 mW, because the leaf buffers behind a shut
gate stop with it and most registers now sit behind one. P-C gave nothing: the sorter, merge and expander RTL equals
release 1.3.1's, and their gates are the 60 that release 1.3.1 had. At the top the rows named in P-E gave 2.44 mW
against the planned 1 to 2 mW, and the top's own cells fell by 3.30 mW in all. The top's limit no longer rests on P-E
(the power review's row P-17): with partitions at 16.61 mW the top stays 61.1 mW under its 158.3 mW.

Not run
-------

- The savings by row are differences of unit tables between two layouts, so they include whatever the new layout
  changed besides the gates (placement, the tree's build and the repairs). No layout of release 1.3.1's RTL with
  release 1.4's flow, and none of release 1.4 with one row left out, was made.
- The low run covers one stimulus (12% cluster chance, seed 1), and the power runs are at the typical corner alone, as
  the sign-off's. The other three partitions of the low run were not split by unit.
- The enable share of a gate is the duty of its ``GATE`` pin, not a count of enabled cycles.
- The script's estimate of a saving if gated rests on the median power of an idle register on no gate, which at the
  top on the workload is a register of the APB clock (1.73 uW), so its savings at the top are too low there. Those
  estimates are not used here.
