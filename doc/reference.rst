sky130 reference build
======================

Enns-CLU is built for IHP SG13G2, but nothing above the kit wrappers names a kit cell or macro. To keep us
honest about that, we synthesize the same RTL for sky130 with the ``rtl/sky130/`` wrappers and run the full
testbench on that netlist, next to the RTL and the IHP netlists. The sky130 build stops at synthesis. It has no
floorplan, no layout and no sign-off.

The comparison is by uplink trace. A small harness records every cycle in which the uplink carries a word or
non-zero data, and a script compares the traces of each build with the RTL's cycle by cycle. Two builds that
pass the bench can still differ in timing, since the bench allows some latitude in latency, so the trace is the
stricter test.

Synthesis
---------

``make ref-sky130`` synthesizes the whole top flat, with the four partitions inside, into
``build/ref_sky130/synth/clu_top.v``. The design list ``designs/clu_top_sky130.json`` equals the ``files`` list of
``design.json`` except that the four wrappers come from ``rtl/sky130/``. The synthesis script is the team's own
(``tools/README.rst``) with the word ``kit=sky130``. It reads the typical Liberty of ``sky130_fd_sc_hd`` and of
``sky130_sram_1kbyte_1rw1r_32x256_8``, because the SRAM macro has no other corner, and the same register rules
as the IHP build, so that registers keep their RTL names and polarity.

The constraints are in ``constraints/clu_top_sky130.sdc``. We keep the IHP period of 6.25 ns for ``clk`` and
25 ns for ``apb_pclk``, the same uncertainty and the same input and output budgets. The two clocks are declared
asynchronous, and the resets are false paths, because this build has no crossing or reset checks to feed.
Scan stays in functional mode.

.. list-table:: Synthesis results at 6.25 ns, commit be25e3b
   :header-rows: 1

   * - Figure
     - sky130, flat
     - IHP, partition and top
   * - Cells
     - 218,053
     - 258,894 (4 x 61,693 + 12,122)
   * - Registers
     - 62,933
     - 62,945
   * - Clock gates, instantiated
     - 2,596 ``sky130_fd_sc_hd__sdlclkp_1``
     - 2,596 ``sg13g2_slgcp_1``
   * - SRAM macros
     - 28, 5.34 mm2
     - 24 + 2 + 2, 1.67 mm2
   * - Standard-cell area
     - 2.59 mm2
     - 4.96 mm2
   * - Cells and SRAMs
     - 7.93 mm2
     - 6.63 mm2
   * - Worst slack, ideal clocks
     - -1.13 ns (typical corner)
     - -0.97 ns partition, -0.75 ns top (slow corner)

The worst slack is measured with ideal clocks and fan-out wires, before any buffering. The synthesis tool's own
estimate with wires, a clock tree and port buffers meets 6.25 ns on sky130, with 4 ps to spare. Its latest path
runs inside a fragment writer, from ``trailer_seq`` to ``trailer_start``. The two builds sit at different
corners, so their slacks are not comparable. A real sky130 layout would need a slow corner, which the SRAM
macro does not offer. The synthesis takes under a minute on three threads.

The sky130 flip-flop is about half the size of the IHP one (25 against 49 um2), which gives the smaller
standard-cell area. The register counts differ for two reasons. Each sky130 SRAM wrapper has one more flop
(``rd_pending``, 28 in all), and the flat build drops 40 registers whose outputs no partition reads: bits 15:8
of the APB write data in ``u_apb`` (``cfg_wdata``, ``cmd_wdata`` and ``hold_wdata``) and the event builder's
``evt_seq`` and ``go_seq``. In the IHP build these drive the ports of the boxed partition, so they stay.

Memory mapping
--------------

Every SRAM wrapper becomes one ``sky130_sram_1kbyte_1rw1r_32x256_8``, 28 in all. The kit has no 16-bit macro,
so each fragment buffer uses the low half of the width and leaves the upper 16 bits unused. The macro is
190,713 um2, more than three times the IHP ``RM_IHPSG13_2P_256x16`` (57,521 um2), and the SRAMs take 67% of the
sky130 area.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Count
     - Port 0
     - Port 1
   * - ``clu_sram_2p_256x16``, fragment buffer
     - 24
     - write, ``wmask0`` = 4'b0011, upper data bits 0
     - read, bits 31:16 unused
   * - ``clu_sram_2p_256x32``, output FIFO
     - 2
     - write, ``wmask0`` = 4'b1111
     - read
   * - ``clu_sram_1p_256x32``, status table
     - 2
     - read and write, ``wmask0`` = ``wr_byte_en``
     - deselected

The pins and tie-offs are listed in the document Kit wrappers. What matters here is the read timing. The macro
takes its inputs at the rising edge, drives the data after the falling edge, and blanks them again after the
next rising edge. The wrapper remembers that a read was issued and loads its own read flop at the rising edge
after that, so ``rd_data`` appears in cycle n+2 for a read in cycle n and is held until the next read, exactly as
on IHP. The traces below confirm that the two wrapper sets give the same cycle timing.

Note that the kit's behavioural model drives read data 3 ns after the falling edge and turns them unknown 1 ns
after the rising edge. At the bench's 6.25 ns period the data arrive 0.125 ns before the wrapper's flop takes
them, so this model can't be simulated at a period of 6 ns or less.

Uplink traces
-------------

The harness ``scripts/trace_uplink.sv`` instantiates ``clu_tb`` unchanged and reads only the bench's clock,
``rst_n``, the uplink ports and the bench's cycle count. A quarter cycle after each falling edge of ``clk`` it prints the bench's cycle count, ``up_valid`` and ``up_data``,
whenever ``up_valid`` is not 0 or ``up_data`` is not all zero. Sampling there keeps the record clear of both
clock edges, so it does not depend on the order in which the simulator runs processes at an edge. The record
starts at the second ``clk`` edge of the first core reset, from which on the bench requires a silent uplink, and
ends with the last sampled cycle.

``scripts/trace_run.py`` runs every run of ``design.json`` on one build, writes one trace and one log per run,
and fails a run on a non-zero exit, a missing ``BENCH PASS``, a missing trace end or an unparsed trace line.
``scripts/trace_compare.py`` then compares each build with the RTL. It reports, per run, the first cycle where
the records differ, or where one trace ends, and fails if any run differs or any trace is missing.

.. list-table::
   :header-rows: 1

   * - Target
     - Build
     - Sources
   * - ``trace-rtl``
     - ``rtl``
     - RTL with the IHP wrappers, the reference
   * - ``trace-rtl-verilator``
     - ``rtl_verilator``
     - the same RTL in the sign-off's simulator
   * - ``trace-sky130``
     - ``sky130``
     - ``build/ref_sky130/synth/clu_top.v``
   * - ``trace-ihp``
     - ``ihp_synth``
     - synthesized top and partition
   * - ``trace-ihp``
     - ``ihp_layout``
     - the top's final netlist (or its synthesized one) with the routed partition, when it exists
   * - ``trace-compare``
     - all of the above
     - the RTL's traces as reference

Traces go to ``build/trace/BUILD/``. ``TRACE_RUNS`` takes single runs by name, such as ``dr01`` or
``core_reset,seed=3``, and ``TRACE_DESIGN`` a copy of ``design.json`` whose bench files lie elsewhere. All
targets run on cores 12 to 14. Note that ``trace-ihp`` takes the IHP netlists in ``build/`` as they are and never
starts the flow, so they can be older than the RTL. ``trace-sky130`` synthesizes again when the RTL changed.

All builds except ``rtl_verilator`` run in the four-state simulator with the command of ``tools/sim.mk``, with
cell timing off and every register starting unknown. The netlists use the kits' own cell and SRAM models. Two
details are specific to sky130:

* The cell models run with ``UNIT_DELAY`` empty, so they switch at the clock edge as the IHP models do. With a
  unit delay of 1 ns, ``apb_reset`` fails, because the bench checks ``apb_pready`` 0.1 ns after asserting
  ``apb_presetn``, while the reset flop only clears it 1 ns later.
* The SRAM model prints every access unless its ``VERBOSE`` parameter is 0. The build writes a copy with it at 0
  into ``build/trace/models/`` and uses that.

``make trace-compare-bad`` compares the RTL's ``dr01`` trace under ``tests/cases/trace/good`` with a copy in
``tests/cases/trace/bad`` that has one bit flipped in cycle 895. It passes only if the comparison fails there
and names cycle 895.

Results
-------

We measured on clean exports of two commits, each with its own RTL and bench, and ran the make targets inside
the export. The IHP netlists were synthesized from the export with the team's script. Words are the cycles
with ``up_valid`` high, and records also count the cycles in which the uplink holds non-zero data while
``up_valid`` is low. A run took 1 to 11 s, and each build's twelve runs took under a minute.

.. list-table:: Commit be25e3b, bench verdicts and trace comparison with the RTL
   :header-rows: 1

   * - Run
     - Cycles
     - Words
     - Records
     - RTL, both simulators
     - sky130
     - IHP synthesized
   * - ``workload``
     - 14,203
     - 13,953
     - 14,084
     - pass
     - same
     - same
   * - ``dr01``
     - 1,257
     - 828
     - 1,101
     - pass
     - same
     - same
   * - ``dr03``
     - 935
     - 304
     - 769
     - pass
     - same
     - same
   * - ``dr06``
     - 3,123
     - 1,187
     - 1,740
     - pass
     - same
     - same
   * - ``dr07``
     - 1,979
     - 678
     - 1,832
     - pass
     - same
     - same
   * - ``dr08_burst``
     - 4,983
     - 2,656
     - 4,826
     - pass
     - same
     - same
   * - ``link_errors``
     - 4,653
     - 884
     - 4,375
     - pass
     - same
     - same
   * - ``apb_reset``
     - 3,847
     - 0
     - 0
     - pass
     - same
     - same
   * - ``core_reset``
     - 2,221
     - 917
     - 1,839
     - pass
     - FAIL, differs from cycle 1055
     - FAIL, differs from cycle 1055
   * - ``both_resets``
     - 3,151
     - 1,386
     - 2,275
     - pass
     - same
     - same
   * - ``registers``
     - 5,867
     - 1,003
     - 3,482
     - pass
     - same
     - same
   * - ``up_ready``
     - 5,118
     - 2,756
     - 4,727
     - pass
     - one cycle late
     - one cycle late

The RTL passes all twelve runs, and its traces are the same in the four-state simulator and in the sign-off's
simulator. Ten runs give the same trace in every build, 22,879 words over 43,998 cycles, and no record in any
build holds an unknown bit. The sky130 and IHP netlists agree with each other in all twelve runs.

The two differences come from the bench. In two places it changes ``up_ready`` right after a rising edge of
``clk`` (``Wait::cycles`` followed by an assignment), not on a falling edge as its other drivers do: in
``core_reset`` it lowers ``up_ready`` before the second core reset, and in ``up_ready`` it raises it after the
first phase. The block samples ``up_ready`` at that very edge, so the outcome depends on whether the simulator
runs the bench's process or the register first. The RTL takes the new value in both simulators and the cell
models take the old one. In ``up_ready`` the netlists then deliver the whole trace one cycle late, with the same
words. In ``core_reset`` they send one more word while ``up_ready`` is already low, which the bench's skid rule
rejects:

.. code-block:: text

   compare: sky130        core_reset,seed=3      DIFFERENT, first difference at cycle 1055: reference valid 0
   data afb79600a92daa00, candidate valid 1 data afde9600a94d8200

With a copy of the bench that waits for the falling edge before those two assignments, both runs pass in the
RTL and in both netlists, and the traces are the same (918 words over 2,221 cycles and 2,756 words over 5,119
cycles). The bench should drive those two lines on the falling edge. Until it does, the netlists do not pass
the full bench.

The first measurement, at commit b87a3b3, also took the IHP layout netlists: the top's final netlist with the
routed partition. The synthesized IHP netlists of that export were byte for byte the ones in the build folder at
that time. At that commit ``link_errors`` and ``core_reset`` failed in every build, the RTL included, with identical
traces, and the RTL has since been mended. The layout netlists gave the same traces as the RTL in all runs but
``up_ready``, which was one cycle late for the reason above, as in the synthesized netlists. The layout
netlists of be25e3b did not exist yet, so they were not run.

A netlist fault shows up as expected. With one register input of ``up_data[5]`` inverted in a copy of the
sky130 netlist, ``dr01`` and ``dr03`` differed from cycle 26 on, while the core was still in reset. This was a
manual check and is not kept as a case.

What was not run
----------------

* No layout, timing closure or sign-off of the sky130 build, and no timing at a slow corner, which the SRAM
  macro lacks.
* Netlists were simulated only in the four-state simulator, without timing. The sign-off's simulator ran the
  RTL only.
* The traces cover the uplink alone. APB read data are checked by the bench but not compared between builds,
  and ``apb_reset`` sends no uplink word, so its comparison says nothing.
* The IHP layout netlists were compared at b87a3b3 only.
* Each run used its one seed from ``design.json``.

At commit ``34eeefa``, where the bench drives every change of ``up_ready`` on a falling edge, ``make trace-rtl
trace-sky130 trace-ihp trace-rtl-verilator trace-compare`` ran all twelve runs in each build, and every trace equals
the RTL's::

   compare: PASS, 12 runs in 4 builds equal build/trace/rtl

The four builds are the sky130 netlist, the IHP synthesized netlists, the IHP routed netlists (the top's final
netlist with the routed partition in each instance) and the RTL in Verilator.

At commit ``53eb1aa``, the RTL and bench of release 1.0 (the reader's order check arms at the first real reset, and
four runs are longer), ``make ref-sky130`` gave the same sky130 netlist as in the table above (218,053 cells, 62,933
registers, 7.93 mm2 with the SRAMs, -1.13 ns at the typical corner), and ``make trace-rtl trace-sky130 trace-ihp
trace-rtl-verilator trace-compare`` again found every trace of all twelve runs equal to the RTL's, with the IHP
routed netlists taken from the ECO stage of both levels::

   compare: PASS, 12 runs in 4 builds equal build/trace/rtl

At commit ``fe995c3``, the RTL of release 1.1, ``make ref-sky130`` in a clean checkout gave 205,647 cells, 55,924
registers and 7,715,954 um2 with the 28 SRAM macros (-1.24 ns at the typical corner), and ``make trace-rtl
trace-rtl-verilator trace-sky130 trace-ihp trace-compare`` on the same checkout, after its ``make signoff``
(run ``make-signoff-3``), found every trace of all twelve runs equal to the RTL's in all four builds::

   compare: PASS, 12 runs in 4 builds equal build/trace/rtl
