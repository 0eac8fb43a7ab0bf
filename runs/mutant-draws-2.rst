mutant-draws-2: draws 2 and 3 on release 1.2.1's bench
========================================================

Run ``mutant-draws-1`` left three partition survivors whose cases had been tried on hand-made copies of the mutants
only. One more replay case (``stale_entry_36``) and the two changes that the gate-level runs of ``scan_reset`` asked
for (the reader's and sorter's simulation checks stop at ``scan_en``, and a reset record after a scan burst resets
both domains) followed. This run repeats draws 2 and 3 at both levels on commit ``8b866e1``, the commit of release
1.2.1, from a worktree of it, each check with its own ``--out``::

   signoff run signoff/clu_top.toml --only mutants --seed N -j 2 --out build/draws/top-sN
   signoff run signoff/clu_part.toml --only mutants --seed N -j 2 --out build/draws/part-sN

Draw 1 is the sign-off's own, and the sign-off runs of ``make-signoff-5`` on the same commit give it. The draws are
those of ``mutant-draws-1``: every mutant of the six draws has the same place and change, and only the line numbers
in the reader and the sorter moved with the RTL change, which lies in code that synthesis leaves out.

.. list-table:: Mutants caught, all modules and control logic (bars 26 of 30 and 14 of 20)
   :header-rows: 1

   * - Level and draw
     - Release 1.2's bench
     - ``17ffd76`` (``mutant-draws-1``)
     - ``8b866e1``
   * - ``clu_part``, draw 1
     - 26, 16
     - 28, 16
     - 28, 16
   * - ``clu_part``, draw 2
     - 21, 16
     - 24, 17
     - 25, 17 (fails the bar for all modules)
   * - ``clu_part``, draw 3
     - 25, 16
     - 27, 17
     - 27, 17
   * - ``clu_top``, draw 1
     - 22, 20
     - 26, 20
     - 26, 20
   * - ``clu_top``, draw 2
     - 20, 16
     - 26, 18
     - 26, 18
   * - ``clu_top``, draw 3
     - 22, 15
     - 27, 18
     - 27, 18

The verdict lines of this run, as they came out (paths shortened)::

   clu_part draw 2  all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
                    control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   clu_part draw 3  all: 90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 1 set aside)
                    control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
   clu_top draw 2   all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
                    control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   clu_top draw 3   all: 90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
                    control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

Partition draw 2's 6 is now caught. Its survivors are 1, 10, 12, 19 and 29 over all modules and 96, 98 and 103 in
control logic, draw 3's are 19, 28 and 33, and 102, 103 and 104. The top's survivors are those of
``mutant-draws-1``: draw 2's 1, 2, 17 and 24, and 99 and 107, and draw 3's 11, 16 and 30, and 104 and 111. Each
check took 17 to 37 minutes beside the release's sign-off runs. Partition draw 2 stays one short of its bar for all
modules: of its five survivors there, 1 is a listed miss, and 10, 12, 19 and 29 have readings (testbench notes,
section Survivors). A bench that catches the sign-off's draw and misses another's by one is what the draws were run
to show, and it is listed as open.
