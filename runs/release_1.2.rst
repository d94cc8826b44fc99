Release 1.2
===========

Release 1.2 is cut from commit ``d8732ce``. It holds release 1.1 unchanged, partition and top, and the vote threshold
change made on the routed top of release 1.1 (record Vote threshold change on the routed top), signed off as
``tpg_top_vote``. Its hand-off views of the top are those of the change.

A fresh clone of the commit, with an empty build folder, ran ``make signoff THREADS=8`` from 09:39 and exited 0
at 10:50 (71 minutes, the kit's extra DRC rules and the strict antenna runs of both tops included). The partition's ECO round and the top's final stage came out bit for bit as in release 1.1 (GDS digests
``f1d4b83e5441`` and ``c24d7660407f``), and the change stage bit for bit as in the working tree (GDS ``9858c7b65f2c``,
DEF ``338fd2ca54a9``). The three configurations then gave SIGNOFF PASS under ``signoff run --release``, from a
checkout where the lock check compares the limits. ``.ci/run`` ran in a fresh clone of ``7a3a9f9`` (the release commit
with documentation commits only) with an empty HOME: 5 passed, 0 failed in 8.5 minutes, the change's lock, design and bench checks among them. The hand-off record
(Hand-off files) was written by ``make handoff-record`` in that clean clone, with no uncommitted change.

make signoff
------------

.. code-block:: text

   SIGNOFF PASS tpg_sector: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS tpg_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   flat-timing PASS (build/targets/flat_timing.txt)
   flat-timing PASS (build/targets/flat_timing_handoff.txt)
   check-targets PASS: 0 failed (build/targets/targets.txt)
   SIGNOFF PASS tpg_top_vote: 31 passed; not applicable: lock, rebuilt, faults
   flat-timing PASS (build/tpg_top_vote/targets/flat_timing.txt)
   flat-timing PASS (build/tpg_top_vote/targets/flat_timing_handoff.txt)
   check-targets PASS: 0 failed (build/tpg_top_vote/targets/targets.txt)
   LATENCY hit_to_bin worst 10 of 11 cycles over 264 hits without contention, worst 13 over all 41864
   LATENCY close_to_primitive worst 13 of 13 cycles over 1703 bins without contention, worst 13 over all 1703
   stall_limit run passed in 1 s
   stall_limit run beyond the limit failed as it must, in 1 s
   faults: 36 of 36 reported with their id and address, at most 1294 cycles          (patched RTL)
   faults: 36 of 36 reported with their id and address, at most 1294 cycles          (the change's netlists)
   reset-x PASS (build/tpg_top_vote/verify/reset_x/reset_x.log)
   reset-x PASS (build/tpg_top_vote/verify/reset_x_netlist/reset_x.log)
   scan-shift PASS (build/tpg_top_vote/verify/scan_tpg_top/scan_shift.log)
   test=vote_threshold        PASS    202 ms  FIGURE cycles 6958
   antenna-strict PASS: 0 markers over 31 rules on tpg_top (tpg_top.gds), 14 minutes
   antenna-strict PASS: 0 markers over 31 rules on tpg_top (change.gds), 13 minutes
   signoff run build/signoff_extra/tpg_top.toml --only drc -j 8      (the kit's extra rules on)
   PASS  drc          3 of 3 items passed, 2073 s
   signoff run build/tpg_top_vote/signoff_extra/tpg_top_vote.toml --only drc -j 8
   PASS  drc          3 of 3 items passed, 2087 s

The release 1.1 checks (MBIST faults, reset from unknown, scan shift of both levels, latency and stall-limit runs)
passed as well, with the same lines as in the release 1.1 record. Flat timing of the changed top, from sign-off's
extraction and from the hand-off files alone:

.. code-block:: text

   mode   corner setup WNS setup TNS  hold WNS  hold TNS unannotated seconds
   func   slow       0.033     0.000     0.137     0.000           0       5
   func   typ        2.055     0.000     0.089     0.000           0       3
   func   fast       2.611     0.000     0.056     0.000           0       3
   mbist  slow       0.033     0.000     0.137     0.000           0       3
   mbist  fast       2.611     0.000     0.056     0.000           0       4
   shift  slow       4.098     0.000     0.137     0.000           0       4
   shift  fast       8.856     0.000     0.056     0.000           0       4

The worst setup path of the flat run stays the partition's link path (+0.033 ns). The clone lay outside the project's
usual place, so the lock check printed N/A in these runs; the release runs compared it.

Release runs
------------

From a checkout of ``d8732ce`` in the project's usual place, on the build of the clean run above:

.. code-block:: text

   signoff run signoff/tpg_sector.toml --release -j 12                (12:40 to 12:44)
   PASS  lock         2 of 2 items passed
   PASS  slack        60 of 60 items passed                            setup 0.033404 ns, hold 0.0551 ns
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed
   SIGNOFF PASS tpg_sector: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/tpg_top.toml --release -j 7                    (14:16 to 14:27)
   PASS  lock         2 of 2 items passed
   PASS  slack        69 of 69 items passed                            setup 1.0812 ns, hold 0.059492 ns
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed
   SIGNOFF PASS tpg_top: 31 passed; not applicable: frozen, rebuilt, faults

   signoff run signoff/tpg_top_vote.toml --release -j 7               (14:16 to 14:28)
   PASS  lock         2 of 2 items passed
   PASS  slack        69 of 69 items passed                            setup 0.3588 ns, hold 0.057343 ns
   PASS  frozen       7 of 7 items passed
   PASS  drc          3 of 3 items passed
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS tpg_top_vote: 32 passed; not applicable: rebuilt, faults

The slack figures are those of each run's figures line. The kit's extra DRC rules, which the release runs leave out,
ran on both tops in the clean run above.

The release runs count the design bench alone; their record check compared every recorded figure with its row in
``runs/signoff.csv``.

Not run
-------

- ``make model``: the protocol models, which the change does not touch, were not run again.
- The stall cases that the stall record lists as untested (a lagging link, closing from the local estimate,
  recovery beyond the limit) remain untested.
- The density rules of the DRC deck, which no configuration switches on.
