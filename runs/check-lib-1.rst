check-lib-1: the uplink outputs' Liberty differences
====================================================

Release 1.1's Liberty check left four uplink outputs of ``clu_top`` past the 0.05 ns tolerance at the slow corner in
both modes, with the early clock branch from the ``clk`` pin named as the likely cause. Run ``check-lib-1`` timed
``up_data[46]`` three ways on release 1.1's own files (commit ``fe995c3``, its final DEF, ODB and slow SPEF, and the
partition views it handed off), all at ``func`` slow:

- the view session, set up as ``flow/top/views_lib.tcl`` sets it up, in the router with the view SDC, the flow's
  SPEF (equal to the sign-off's extraction but for the date line) and ``clk`` ideal at the pin;
- the sign-off's own timing script for that mode and corner, copied into our build folder with only its paths
  changed and its reports replaced by ``report_checks`` of the one port, in OpenROAD on one thread as the sign-off
  ran it;
- the handed-off model as the only cell of a small wrapper in OpenSTA, with the sign-off's clock, uncertainty,
  derates, ``sg13g2_buf_4`` drivers, 10 fF loads and output delays, as a chip's timer would see it.

The sign-off copy gave the sign-off's figures (setup +0.854, hold +0.954 ns), and the view session rewrote the four
top models byte for byte as release 1.1 had them.

Stage by stage
--------------

Arrival times in ns for ``up_data[46]`` (rising output on the max path, falling on the min path), with the sign-off's
derates in every session. The router's and the sign-off's reports share every instance name.

.. list-table::
   :header-rows: 1

   * - Stage
     - View session, max / min
     - Sign-off, max / min
   * - ``clk`` port (no driver / ``sg13g2_buf_4``)
     - 0.0000 / 0.0000, slew 0
     - 0.0746 / 0.0675, slew 0.109
   * - ``clk`` net to ``uplink_clock_middle_0_buffer/A``
     - 0.0035 / 0.0031
     - 0.0000 / 0.0000
   * - ``uplink_clock_middle_0_buffer`` (``sg13g2_buf_8``)
     - 0.1064 / 0.0963, input slew 0.007
     - 0.1659 / 0.1501, input slew 0.109
   * - ``uplink_clock_leaf_1_buffer`` with both nets
     - 0.1277 / 0.1155
     - 0.1294 / 0.1171
   * - flop ``CLK`` to ``Q`` with its net
     - 0.4836 / 0.4289
     - 0.4838 / 0.4290
   * - ``output21367`` (``sg13g2_buf_1``, 25.1 fF) with the port net
     - 0.2898 / 0.2406
     - 0.2895 / 0.2403
   * - arrival at ``up_data[46]``
     - 1.0110 / 0.8844
     - 1.1431 / 1.0039

The two sessions differ only at the ``clk`` pin: the driver's delay and the slew it hands to the first branch
buffer, which costs that buffer 0.06 ns. The model carries the second on its input-transition axis. Read at the
view session's own point (slew 0, 25.1 fF) its arc gives 0.9636 ns, 1.0118 ns with the late derate, within 0.001 ns of
that session. Read by the timer at the driver's 0.109 ns slew it gives 1.0764 ns (max) and 0.9426 ns (min), against
the sign-off's 1.0685 and 0.9364 from the pin to the port. The driver itself, at the pin's lumped 55.3 fF, comes to
0.0738 / 0.0668 ns in both the timer and ``check_lib.py``, 0.0008 ns under the sign-off's driven net. The clock
branch is therefore not the cause, and the model is right.

::

   Net up_data[46]                           (timer on the model)
    Total capacitance: 0.0251
   Driver pins
    u_top/up_data[46] output (clu_top) 0.0151
   Load pins
    up46 output port pin 0.0100
   clk ^ -> up_data[46] ^   input_net_transition = 0.1093   total_output_net_capacitance = 0.0251
   Table value = 1.0251

Cause and fix
-------------

The gap is in ``check_lib.py``. The model gives each output pin a capacitance, the block's own wire to the port
(15.1 fF on ``up_data[46]``), and its clock-to-output tables start at that value. A timer sums every pin on the
net, so the table is read at 15.1 + 10 = 25.1 fF. The check read it at the port's 10 fF alone, extrapolating below
the table's first index, and got 0.9551 ns instead of 1.0251 (0.0735 ns after the late derate). The model's arrival
came out that much early, which made setup look better and hold worse. The four ports failed because their pin
capacitances are the largest of the uplink (13.1 to 15.1 fF). At the fast corner the tables are flatter and the same
error stayed under 0.02 ns, and the partition's outputs (4.6 to 10.0 fF) stayed under 0.042 ns.

The check now reads each output arc at the model pin's capacitance of that edge plus the port's load. Neither the view
script, the view SDC nor the models change, and the six ``check-lib/clu_top/up_data[...]`` rows leave
``signoff/pending``. Over all 65 uplink outputs in ``func`` mode, setup and hold, the mended check lies within
0.0005 ns of OpenSTA's timing of the same model at both corners (before: 0.074 ns at slow, 0.024 ns at fast).

Results
-------

``check_lib.py`` against release 1.1's sign-off reports, on top models written again into our build folder and
on the partition's handed-off models, with every other option as ``make check-lib`` gives it. Difference is model
minus sign-off, in ns, at the slow corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Sign-off (func)
     - Before, func / shift
     - After, func / shift
   * - ``up_data[11]`` setup
     - +1.002
     - +0.057 / +0.057
     - -0.007 / -0.007
   * - ``up_data[32]`` setup
     - +0.876
     - +0.059 / +0.059
     - -0.007 / -0.007
   * - ``up_data[35]`` setup
     - +0.950
     - +0.064 / +0.064
     - -0.007 / -0.007
   * - ``up_data[35]`` hold
     - +0.885
     - -0.052 / -0.052
     - +0.006 / +0.005
   * - ``up_data[46]`` setup
     - +0.854
     - +0.066 / +0.066
     - -0.007 / -0.007
   * - ``up_data[46]`` hold
     - +0.954
     - -0.053 / -0.053
     - +0.006 / +0.005

The largest difference of each level and corner, the same in both modes, went from +0.066 to -0.012 ns (top, slow),
+0.019 to -0.007 (top, fast), +0.042 to -0.005 (partition, slow) and +0.014 to -0.002 (partition, fast). Every run
passes with an empty pending file, and ``make check-lib-bad`` still names its three planted faults::

   clu_top lib: func slow, 904 port checks, worst difference -0.012 ns, tolerance 0.050 ns
   lib: PASS
   lib: FAIL, cfg_valid setup -1.495, frag_last hold no arc in the model, trig_seq[0] hold +1.194
   check-lib-bad: PASS, the check fails on its case

``make check-lib`` and ``make handoff`` were not run, because they need a whole build. The same commands ran by hand
on release 1.1's files. The hand-off folder and manifest of release 1.1 still hold the old check's reports. Only
``up_data[46]`` at ``func`` slow was traced stage by stage. The other ports rest on the check and on the timer's
reading of the uplink outputs.
