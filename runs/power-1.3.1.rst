power-1.3.1: where release 1.3.1's power goes
=============================================

The sign-off of release 1.3.1 (run ``make-signoff-7``, configurations ``clu_part_metal`` and ``clu_top_metal`` of
commit ``c0aac15``) gives 38.05 mW for the partition and 186.29 mW for the top on the bench's workload run
(``test=workload``, 1.98 clusters a cycle on the uplink). Both are OpenSTA's instance power on the final database
with the typical extraction and the activity of a gate-level run, and the top counts each of its four partitions at
the partition's figure. Run ``power-1.3.1`` splits both figures by unit, clock gate and register group, and makes the
same split on a low-occupancy run of our own with the same engine, libraries, databases and extractions.

What was run
------------

All targets are in ``power.mk`` and take the sign-off folder as ``POWER_SIGNOFF`` (here ``signoff_metal`` of the
clean checkout's build) and the two netlists as ``POWER_PART_NETLIST`` and ``POWER_TOP_NETLIST`` (by default that
folder's ``layout/final.v``).

- ``make power-signoff``: ``scripts/power_breakdown.py`` on the sign-off's own tables (``power/instances.tsv`` of
  each level), its register and clock-network lists (``power/clocks.log``), the netlists and the activity it
  annotated (``activity/activity.tcl``). It takes 10 s.
- ``make power-low``: our bench ``tests/power/clu_power_tb.sv`` drives the routed top with the routed partitions
  inside. Every link sends commas, a trigger comes every 94 cycles as in the workload, and every link sends a header
  for every event, followed by a further cluster with a chance of 12% each time (0.14 clusters a link an event).
  Over 12,000 cycles it sent 127 events and 427 clusters, and all came out in order with no error flag (0.0356
  clusters a cycle on the uplink, ``BENCH PASS``). The simulator wrote a SAIF of every net (cells written from the
  kit's typical Liberty, the kit's SRAM models), ``scripts/saif_scope.py`` cut out each partition and the top, and
  ``scripts/power_run.tcl`` computed instance power with every pin annotated (0 unannotated at both levels). Each
  partition is computed on its own activity, and the top adds the four. The simulation took 5 min and each level's
  power 30 s.
- ``make power-workload``: the same flow on the locked bench's own ``test=workload`` run, whose files are read as
  they are (a bound module writes the SAIF), as a check of the flow (12 min).
- ``make power-bad``: a committed table with a line that does not parse, and the sign-off's partition table without
  its largest instance, both fail (``power-bad: both bad inputs failed as expected``).

The check run agrees with the sign-off. Its partition 0 gives 38.054 mW against the sign-off's 38.053 mW, and the
top's own cells give 34.11 mW against 34.08 mW. Partitions 1 to 3 come to 38.25 to 38.27 mW on the same run, so
the top with each partition at its own activity is 186.94 mW against the sign-off's 186.29 mW, which counts partition
0's figure four times. The low-occupancy partitions agree to 0.04 mW (34.358 to 34.395 mW), and the partition tables
below are those of partition 0.

Every instance gets one unit. Names give most of them. An unnamed cell (synthesis's ``_12345_`` and the layout's
``rebuffer``, ``hold``, ``fanout`` and others) takes the unit of all its loads where they agree, else of all its
drivers, else it is listed as unattributed. The clock network's buffers and gates, and the buffer trees from
``scan_en`` and ``scan_mode``, have rows of their own. The units of each level add up to its total within 0.01 mW,
and the groups computed from the tables equal the sign-off's report.

Groups
------

.. list-table:: Power groups in mW (at the top, internal, switching and leakage leave out the partitions)
   :header-rows: 1

   * - Group
     - ``clu_part`` workload
     - ``clu_part`` low
     - ``clu_top`` workload
     - ``clu_top`` low
   * - total
     - 38.05
     - 34.37
     - 186.29
     - 148.59
   * - internal
     - 30.22
     - 27.91
     - 29.56
     - 8.42
   * - switching
     - 7.82
     - 6.45
     - 4.52
     - 2.68
   * - leakage
     - 0.011
     - 0.011
     - 0.007
     - 0.007
   * - clock
     - 11.04
     - 10.61
     - 6.33
     - 5.60
   * - sequential
     - 25.09
     - 23.28
     - 9.95
     - 5.23
   * - combinational
     - 1.62
     - 0.48
     - 1.79
     - 0.18
   * - macro (SRAMs, and the partitions at the top)
     - 0.31
     - 0.01
     - 168.22
     - 137.58

Units
-----

.. list-table:: ``clu_part`` by unit in mW, all six links together
   :header-rows: 1

   * - Unit
     - Cells
     - Workload
     - Low
   * - clock tree buffers
     - 1,573
     - 10.541
     - 10.163
   * - reader
     - 4,402
     - 7.290
     - 7.141
   * - frag writers
     - 6,358
     - 6.422
     - 6.151
   * - ID checks
     - 3,941
     - 4.307
     - 3.914
   * - link front ends (``u_link_rx``)
     - 1,007
     - 2.283
     - 2.136
   * - sorters and merges
     - 7,882
     - 1.798
     - 0.657
   * - search ports
     - 5,356
     - 1.421
     - 1.013
   * - done reports
     - 4,902
     - 0.941
     - 0.958
   * - register block
     - 5,455
     - 0.734
     - 0.735
   * - fragment buffer wrappers, cells
     - 955
     - 0.594
     - 0.524
   * - clock gates
     - 180
     - 0.497
     - 0.443
   * - expanders
     - 1,482
     - 0.466
     - 0.117
   * - fragment buffer SRAMs
     - 151
     - 0.322
     - 0.015
   * - trigger table
     - 1,276
     - 0.252
     - 0.261
   * - link mask and reset flops
     - 47
     - 0.125
     - 0.125
   * - logic, unattributed
     - 445
     - 0.042
     - 0.003
   * - reset synchronizer, spare cells, layout buffers unattributed (665), scan trees (1,488)
     - 2,299
     - 0.019
     - 0.016
   * - sum
     -
     - 38.053
     - 34.371

.. list-table:: ``clu_top`` by unit in mW
   :header-rows: 1

   * - Unit
     - Cells
     - Workload
     - Low
   * - partitions (four at their own figures)
     - 4
     - 152.212
     - 137.484
   * - output FIFO SRAMs (macros and the cells that feed them alone)
     - 162
     - 16.151
     - 0.046
   * - event builder
     - 9,532
     - 5.682
     - 2.013
   * - clock tree buffers
     - 1,399
     - 5.597
     - 4.914
   * - output FIFO, cells
     - 1,940
     - 3.564
     - 1.122
   * - APB block
     - 1,009
     - 0.827
     - 0.836
   * - status table, cells
     - 1,320
     - 0.762
     - 0.757
   * - clock gates
     - 284
     - 0.734
     - 0.685
   * - expiry
     - 2,149
     - 0.512
     - 0.482
   * - trigger input
     - 390
     - 0.118
     - 0.123
   * - status table SRAMs
     - 556
     - 0.053
     - 0.073
   * - cells between the partitions' pins and the top's
     - 494
     - 0.045
     - 0.017
   * - reset synchronizers, spare cells, unattributed (32 logic, 108 layout buffers), scan trees (984)
     - 1,169
     - 0.035
     - 0.036
   * - sum
     -
     - 186.294
     - 148.588

At low occupancy the partition still takes 34.37 mW, 90% of its workload figure, and the die 148.59 mW (80%). The
partition's 3,712 registers on no clock gate take 22.83 mW of it (23.04 mW on the workload), because each costs
about 6.9 uW for its clock pin alone (the median of such registers whose output never moved). The clock tree takes
10.16 mW. The units that follow the data (sorters and merges, expanders, search ports, the fragment buffers) fall by
2.2 mW in all. At the top the output FIFO's SRAMs fall from 16.15 to 0.05 mW, because their view charges the clock
only when the macro is enabled, and the event builder from 5.68 to 2.01 mW.

Clock gates
-----------

The enable share is the mean duty of the gates' ``GATE`` pins over the run, from the sign-off's activity for the
workload and from our SAIF for the low run. A register is behind a gate when the gate's output reaches its clock pin
through the clock tree's buffers.

.. list-table:: ``clu_part`` clock gates by name (register power and enable share, workload then low)
   :header-rows: 1

   * - Gate
     - Gates
     - Registers
     - mW
     - Enable
   * - ``g_link[].u_sorter.g_entry[].u_icg_entry``
     - 24
     - 432
     - 0.463, 0.043
     - 10.8%, 1.3%
   * - ``g_port[].u_search_port.u_icg_header``
     - 2
     - 88
     - 0.298, 0.082
     - 2.5%, 3.2%
   * - ``g_link[].u_id_check.u_icg_words``
     - 6
     - 288
     - 0.208, 0.030
     - 8.0%, 1.2%
   * - ``g_link[].u_sorter.u_icg_close``
     - 6
     - 540
     - 0.203, 0.088
     - 5.1%, 2.2%
   * - ``g_link[].u_frag_writer.u_icg_write``
     - 6
     - 144
     - 0.161, 0.019
     - 8.9%, 1.3%
   * - ``g_link[].u_expander.u_icg_lookup``
     - 6
     - 132
     - 0.143, 0.016
     - 8.1%, 1.2%
   * - ``g_link[].u_merge.u_icg_held``
     - 6
     - 162
     - 0.125, 0.013
     - 8.1%, 1.2%
   * - ``g_link[].u_merge.u_icg_out``
     - 6
     - 102
     - 0.117, 0.011
     - 8.1%, 1.2%
   * - ``g_link[].u_sorter.u_icg_out``
     - 6
     - 102
     - 0.113, 0.012
     - 8.1%, 1.2%
   * - ``g_link[].u_expander.u_icg_output``
     - 6
     - 102
     - 0.110, 0.011
     - 8.1%, 1.2%
   * - ``g_port[].u_search_port.u_icg_hit``
     - 2
     - 162
     - 0.049, 0.053
     - 2.5%, 3.2%
   * - ``u_done.g_link[].u_icg_link``
     - 6
     - 384
     - 0.025, 0.029
     - 0.9%, 1.1%
   * - ``u_trig_table.g_entry[].u_icg_entry``
     - 64
     - 704
     - 0.023, 0.024
     - 0.0%, 0.0%
   * - ``g_port[].u_search_port.u_icg_base``
     - 2
     - 34
     - 0.007, 0.008
     - 2.5%, 3.2%
   * - ``u_trig_table.u_icg_port``, ``u_regs.u_icg_request``, ``u_regs.g_counter[]``, ``u_regs.g_table[]``
     - 32
     - 896
     - 0.004, 0.003
     - 0.0 to 1.1%

.. list-table:: ``clu_top`` clock gates by name (register power and enable share, workload then low)
   :header-rows: 1

   * - Gate
     - Gates
     - Registers
     - mW
     - Enable
   * - ``u_builder.u_stream0`` to ``3``, ``g_lane[].g_entry[].u_icg_entry``
     - 128
     - 2,432
     - 1.710, 0.045
     - 1.4%, 0.0%
   * - ``u_out_fifo.g_head[].u_icg_head``
     - 4
     - 256
     - 0.814, 0.036
     - 22.7%, 0.8%
   * - ``u_out_fifo.u_icg_write``
     - 1
     - 64
     - 0.545, 0.025
     - 91.0%, 3.1%
   * - ``u_builder.u_packer.u_icg_pair``
     - 1
     - 64
     - 0.534, 0.034
     - 92.2%, 5.0%
   * - ``u_builder.u_stream0`` to ``3``, ``u_icg_word``
     - 4
     - 152
     - 0.416, 0.014
     - 23 to 25%, 0.8 to 1.0%
   * - ``u_builder.u_packer.u_icg_carry``
     - 1
     - 32
     - 0.246, 0.028
     - 91.1%, 12.7%
   * - 18 others (expiry entries, status table, trigger input, APB block, builder entries)
     - 145
     - 1,683
     - 0.244, 0.094
     - 0.0 to 1.2%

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
     - ``g_link[].u_link.u_id_check.line[][]``
     - 240
     - 1.611, 1.576
     - 0.170
   * - ``clu_part``
     - ``u_reader.g_length[].queue_length[][]``
     - 192
     - 1.286, 1.318
     - 0.011
   * - ``clu_part``
     - ``u_reader.g_line[].line[][]``
     - 192
     - 1.135, 1.048
     - 0.040
   * - ``clu_part``
     - ``g_link[].u_link.u_id_check.item[]``
     - 102
     - 0.710, 0.704
     - 0.046
   * - ``clu_part``
     - ``g_link[].u_link.u_frag_writer.latest_word[]``
     - 96
     - 0.646, 0.587
     - 0.003
   * - ``clu_part``
     - ``u_reader.g_length[].line_length[][]``
     - 96
     - 0.646, 0.652
     - 0.000
   * - ``clu_part``
     - ``g_link[].u_link.u_buffer.rd_data[]``
     - 96
     - 0.594, 0.524
     - 0.040
   * - ``clu_part``
     - ``g_link[].u_link.u_link_rx.word[]``
     - 96
     - 0.575, 0.544
     - 0.046
   * - ``clu_part``
     - all 3,712 registers on no gate
     -
     - 23.04, 22.83
     -
   * - ``clu_top``
     - ``u_out_fifo.up_data[]``
     - 64
     - 0.552, 0.417
     - 0.459
   * - ``clu_top``
     - ``u_apb.rdata[][]``
     - 64
     - 0.442, 0.440
     - 0.000
   * - ``clu_top``
     - ``u_out_fifo.u_sram_lo.rd_data[]``, ``u_sram_hi.rd_data[]``
     - 64
     - 0.686, 0.422
     - 0.459
   * - ``clu_top``
     - ``u_builder.finished_ahead[][]``
     - 28
     - 0.188, 0.193
     - 0.018
   * - ``clu_top``
     - all 802 registers on no gate
     -
     - 5.44, 4.96
     -

``make power-signoff`` lists every gate with its registers and every register group.

Largest consumers
-----------------

A saving is estimated for gating alone. A register on no gate costs about 6.9 uW for its clock pin whatever its data
do (the median of such registers whose output never moved, 6.86 uW in the partition and 6.88 uW at the top), and we
assume that behind a gate that cost scales with the enable share. The enable needed is taken as the group's most
toggles a cycle of one bit, which is a lower bound, so the saving is an upper bound. One gate (2.4 uW) is charged for
each instance that holds the group. For the clock tree, each leaf buffer that drives such registers is assumed to
follow their new gates' mean enable. An SRAM's view charges its clock only while the macro is enabled, so the SRAMs
have nothing to gain from a gate. Savings for isolation and sizing were not estimated.

.. list-table:: Ten largest consumers of ``clu_part``, mW and saving if gated (workload, low)
   :header-rows: 1

   * - Consumer
     - mW
     - Saving
     - Enable assumed
   * - clock tree buffers
     - 10.54, 10.16
     - 6.42, 6.61
     - their registers'
   * - ``g_link[].u_link.u_id_check.line[][]`` (240)
     - 1.61, 1.58
     - 1.28, 1.50
     - 17.0%, 2.5%
   * - ``u_reader.g_length[].queue_length[][]`` (192)
     - 1.29, 1.32
     - 1.26, 1.30
     - 1.1%, 0.2%
   * - ``u_reader.g_line[].line[][]`` (192)
     - 1.14, 1.05
     - 1.07, 1.03
     - 4.0%, 0.1%
   * - ``g_link[].u_link.u_id_check.item[]`` (102)
     - 0.71, 0.70
     - 0.65, 0.68
     - 4.6%, 0.3%
   * - ``g_link[].u_link.u_frag_writer.latest_word[]`` (96)
     - 0.65, 0.59
     - 0.63, 0.57
     - 0.3%, 1.0%
   * - ``u_reader.g_length[].line_length[][]`` (96)
     - 0.65, 0.65
     - 0.63, 0.64
     - 0.0%, 0.2%
   * - ``g_link[].u_link.u_buffer.rd_data[]`` (96)
     - 0.59, 0.52
     - 0.55, 0.51
     - 4.0%, 0.1%
   * - ``g_link[].u_link.u_link_rx.word[]`` (96)
     - 0.58, 0.54
     - 0.53, 0.52
     - 4.6%, 1.1%
   * - clock gates
     - 0.50, 0.44
     - not estimated
     -

.. list-table:: Ten largest consumers of ``clu_top`` (without the partitions), mW and saving if gated (workload,
   low)
   :header-rows: 1

   * - Consumer
     - mW
     - Saving
     - Enable assumed
   * - output FIFO SRAMs, macros
     - 15.97, 0.04
     - none, charged per access
     -
   * - clock tree buffers
     - 5.60, 4.91
     - 1.47, 1.73
     - their registers'
   * - ``u_out_fifo.g_head[].entry[]`` (256, gated)
     - 0.81, 0.04
     - gated already
     - 22.7%, 0.8%
   * - event builder, cells other than registers
     - 0.78, 0.06
     - not estimated
     -
   * - clock gates
     - 0.73, 0.69
     - not estimated
     -
   * - output FIFO, cells other than registers
     - 0.71, 0.04
     - not estimated
     -
   * - ``u_out_fifo.up_data[]`` (64)
     - 0.55, 0.42
     - 0.23, 0.40
     - 45.9%, 2.0%
   * - ``u_out_fifo.write_data[]`` (64, gated)
     - 0.55, 0.03
     - gated already
     - 91.0%, 3.1%
   * - ``u_builder.u_packer.pair_slot[][]`` (64, gated)
     - 0.53, 0.03
     - gated already
     - 92.2%, 5.0%
   * - ``u_apb.rdata[][]`` (64)
     - 0.44, 0.44
     - 0.44, 0.44
     - 0.0%, 0.0%

On the low run the top's list keeps the clock tree and clock gates first, and the registers on no gate of the output
FIFO, the APB block, the builder and the status table fill the rest (0.11 to 0.44 mW each). The partition's list is
the same on both runs, because the registers on no gate cost the same at any occupancy. Gating the eight register
groups listed would save at most 6.6 to 6.8 mW of the partition's 34 to 38 mW, and the clock tree's leaf buffers
another 6.4 to 6.6 mW at most if every group on no gate were gated.

Not run
-------

- No netlist was changed, so the savings are estimates from the tables and not a second power run. Isolation of the
  logic and smaller clock buffers were not estimated.
- The low run covers one stimulus (12% cluster chance, seed 1), and its activity includes the 34 cycles of reset
  before its 12,000. The
  power runs are at the typical corner alone, as the sign-off's.
- The low-occupancy partition tables are partition 0's. The other three differ by at most 0.04 mW in total and were
  not split by unit.
- The enable share of a gate is the duty of its ``GATE`` pin, which the gate samples while the clock is low, not a
  count of enabled cycles.
- 445 synthesis cells of the partition (0.042 mW) and 32 of the top stay unattributed, mostly between the
  expanders and the sorters, where their loads and drivers lie in both.
