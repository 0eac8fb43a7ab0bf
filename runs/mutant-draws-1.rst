mutant-draws-1: three draws of mutants at both levels
======================================================

The sign-off's mutants check draws its mutants from each expression's text, so one draw can be caught by a bench
that is fitted to it. We ran the check at both levels on three draws: the sign-off's own (draw 1, no seed, the one
a release counts) and two more (draw 2 with ``--seed 2``, draw 3 with ``--seed 3``), each with its own ``--out``::

   signoff run signoff/clu_top.toml --only mutants [--seed N] -j 3 --out build/draws/top-sN
   signoff run signoff/clu_part.toml --only mutants [--seed N] -j 2 --out build/draws/part-sN

Two benches were run. The first is release 1.2's testbench, the twelve runs without any replay case, from a
worktree of commit ``acb5e6e`` whose top configuration had its extra bench entry taken out, so that the check counted
the main bench alone as a release does. The second is the bench of commit ``17ffd76``, whose runs play 34 replay
cases after their own part (testbench notes, section Model replay). Every sign-off check now counts the main bench
alone, so these figures are also those of a release. The draws of release 1.2's bench for draw 1 come from its
release runs (``make-signoff-4``). Draws depend on the RTL and the seed only, and the RTL is the same in all runs.

.. list-table:: Mutants caught, all modules (bar 26 of 30) and control logic (bar 14 of 20)
   :header-rows: 1

   * - Level and draw
     - Release 1.2's bench
     - Bench of ``17ffd76``
   * - ``clu_part``, draw 1
     - 26 of 30, 16 of 20
     - 28 of 30, 16 of 20
   * - ``clu_part``, draw 2
     - 21 of 30, 16 of 20
     - 24 of 30, 17 of 20 (fails the bar for all modules)
   * - ``clu_part``, draw 3
     - 25 of 30, 16 of 20
     - 27 of 30, 17 of 20
   * - ``clu_top``, draw 1
     - 22 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - ``clu_top``, draw 2
     - 20 of 30, 16 of 20
     - 26 of 30, 18 of 20
   * - ``clu_top``, draw 3
     - 22 of 30, 15 of 20
     - 27 of 30, 18 of 20

Each check took 22 to 36 minutes with the six running side by side. The verdict lines of the second bench, as they
came out (paths shortened)::

   clu_part draw 1  all: 93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent, 1 set aside)
                    control: 80 % (at least 70), 16 of 20 caught (3 others proved equivalent, 1 set aside)
   clu_part draw 2  all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
                    control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   clu_part draw 3  all: 90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 1 set aside)
                    control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
   clu_top draw 1   all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
                    control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 3 set aside)
   clu_top draw 2   all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
                    control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   clu_top draw 3   all: 90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
                    control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

Survivors of the second bench, by the sign-off's numbers:

.. list-table::
   :header-rows: 1

   * - Level and draw
     - All modules
     - Control logic
   * - ``clu_part``, draw 1
     - 9, 14
     - 92, 94, 96, 100
   * - ``clu_part``, draw 2
     - 1, 6, 10, 12, 19, 29
     - 96, 98, 103
   * - ``clu_part``, draw 3
     - 19, 28, 33
     - 102, 103, 104
   * - ``clu_top``, draw 1
     - 21, 25, 26, 30
     -
   * - ``clu_top``, draw 2
     - 1, 2, 17, 24
     - 99, 107
   * - ``clu_top``, draw 3
     - 11, 16, 30
     - 104, 111

The testbench notes (section Survivors) give each one's reason or test. The replay cases that were added for draws
2 and 3 were first tried on copies of the RTL with the mutant written in by hand. Three of those copies did not match
the sign-off's mutant: for partition draw 2's 6 and draw 3's 33 they changed every index of a loop where the
sign-off's mutant changes one, and for draw 2's 29 the copy's flop without reset followed its next-state logic
through the reset, while the sign-off's holds the reset pin off. The cases caught the copies but not the sign-off's
mutants, so these three are still survivors here. The stall and reset bench was then built on the sign-off's own
mutated design (its ``mutated.v``, with the mutant chosen by ``+signoff_mutant``) to study them: draw 2's 6 is caught
by ``stale_entry_36``, added afterwards, and the other two have a reason and a miss in the testbench notes.
