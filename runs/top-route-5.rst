top-route-5: the uplink output flops on an early clock branch
=============================================================

Run ``top-route-5`` is ``make part-route views-part`` and ``make top top-route`` at commit ``9bb36fe``. The
partition was routed again because its shift-mode constraints changed (``rst_n`` held high in scan). Its finish
timing is the same as in ``part-route-3`` (func slow setup +0.583 ns, func fast hold +0.038 ns), and it now also
writes a timing view for each mode at the slow and fast corners, which the top reads by scene after the tree.

Cause. The top's tree is balanced to the partitions' latency, so every top register, the 65 uplink output flops
included, was clocked about 3.7 ns after the ``clk`` pin at the slow corner. The 65% output budget leaves 2.19 ns
after the pin's edge, and ``make uplink-budget`` failed by 2.525 ns on ``top-route-2``. The sign-off's own port check
counts from the mean arrival, so it passed.

Fix. After the tree, the 65 flops leave it for a branch of their own: two ``sg13g2_buf_8`` fed from the ``clk`` port
net, each driving the leaf buffers of half the flops, and nine leaves of at most eight flops by height. The outputs
are constrained against the clock edge at the pin, and ``signoff/clu_top.toml`` lists the flops under
``[[timing.offset]]`` with pin timing for their ports. Repair after the tree then meets the head and pop paths into
the early flops, which lose the skew between the branches.

::

   uplink clock: 65 output flops on 9 leaves, at 0.470 to 0.489 ns at the slow corner
   uplink clock: output flops at 0.472 to 0.493 ns after repair
   clock: top registers at 3.777 ns on average (0.472 to 3.881) at the slow corner
   timing: 13_finish func_slow setup 0.302 (0.0) hold 0.141 (0.0), func_fast setup 1.376 (0.0) hold 0.058 (0.0),
           shift_slow setup 5.228 (0.0) hold 0.141 (0.0), shift_fast setup 5.835 (0.0) hold 0.058 (0.0) ns
   uplink: slow corner, output budget 65%, worst slack 0.757 ns at up_data[53]
   uplink: slow corner, input budget 65%, worst slack 4.132 ns at u_out_fifo.ready$_DFF_PP0_/D
   uplink: fast corner, output budget 65%, worst slack 1.487 ns at up_data[53]
   uplink: fast corner, input budget 65%, worst slack 2.926 ns at u_out_fifo.ready$_DFF_PP0_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-4
     - top-route-5
   * - uplink output flops' clock arrival, slow
     - about 3.7 ns
     - 0.47 to 0.49 ns
   * - ``make uplink-budget`` output slack, slow / fast
     - -2.525 ns (``top-route-2``) / not run
     - +0.757 / +1.487 ns
   * - setup slack, func slow / shift slow
     - +0.422 / +2.071 ns
     - +0.302 / +5.228 ns
   * - hold slack, func fast
     - +0.068 ns
     - +0.058 ns
   * - detailed-route violations, overflow after repair
     - 0, 1 track
     - 0, 1 track

The sign-off's timing groups on this layout (``--only slack,clocks,sdc,constrained,exceptions,electrical,corners,
parasitics``) passed: setup +0.166 ns and hold +0.037 ns, with the note that 65 listed registers are not held to
the mean arrival. The shift-mode slack grew because ``rst_n`` no longer carries the functional crossing bound in
scan. The whole sign-off of this layout was not run, and the bench's stop-latency check is unchanged because the RTL
is.
