Release 1.0
===========

Release 1.0 is cut from commit ``3b1052d``. A fresh clone of that commit, with an empty build folder, ran
``make signoff THREADS=8`` in 43 minutes: both levels from synthesis to GDS (the partition through its ECO round),
the hand-off folders, the project's checks on the RTL and the hand-off netlists, the sign-off command on both levels,
flat timing, the target checks and the latency checkers. It exited 0. The sign-off command was then run on both levels
with ``--release``, where nothing may be open and only each level's design bench counts for the mutants.

The CI entry ``.ci/run`` ran on the same commit in a fresh clone with an empty HOME and gave 5 passed, 0 failed in
16 minutes.

The layouts came out bit for bit as in the working tree (the DEF of the partition's ECO round and of the top's final
stage have the same digests), and the record check found every main figure within 2% of ``runs/signoff.csv``.

A first clean run at commit ``76dd5e9`` gave the same results, with both ``--release`` runs at SIGNOFF PASS. After it,
the bound checkers were made to wait for the first reset, the latency run gained 144 hits, and Interface, Latency
got the exact close rule that a hit waiting for the bin's closing word needs (Latency of the partition and the top).
Those commits change tests and documents only, so the release was cut again after them.

make signoff
------------

.. code-block:: text

   faults: 36 of 36 reported with their id and address, at most 1294 cycles          (RTL)
   faults: 36 of 36 reported with their id and address, at most 1294 cycles          (hand-off netlists)
   reset-x PASS (build/verify/reset_x/reset_x.log)
   reset-x PASS (build/verify/reset_x_netlist/reset_x.log)
   scan-shift PASS (build/verify/scan_tpg_sector/scan_shift.log)
   scan-shift PASS (build/verify/scan_tpg_top/scan_shift.log)
   SIGNOFF PASS tpg_sector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tpg_top: 31 passed; not applicable: frozen, rebuilt, faults
   flat-timing PASS (build/targets/flat_timing.txt)
   check-targets PASS: 0 failed (build/targets/targets.txt)
   LATENCY hit_to_bin worst 8 of 11 cycles over 168 hits without contention, worst 13 over all 41768, spread 7:72 8:96
   LATENCY close_to_primitive worst 12 of 13 cycles over 1688 bins without contention, worst 12 over all 1688

   mode   corner setup WNS setup TNS  hold WNS  hold TNS unannotated seconds
   func   slow       0.033     0.000     0.140     0.000           0       5
   func   fast       2.612     0.000     0.056     0.000           0       4
   mbist  slow       0.033     0.000     0.140     0.000           0       4
   mbist  fast       2.612     0.000     0.056     0.000           0       5
   shift  slow       4.101     0.000     0.140     0.000           0       4
   shift  fast       8.857     0.000     0.056     0.000           0       5

Release runs
------------

.. code-block:: text

   signoff run signoff/tpg_sector.toml --release -j 8
   PASS  coverage     3 of 3 items passed
         pass lines: 99.523 % (at least 90), 626 of 629 covered
         pass branches: 98.477 % (at least 90), 194 of 197 covered
   PASS  mutants      2 of 2 items passed
         pass all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
         pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   PASS  slack        60 of 60 items passed
         pass setup/func/slow_1p08V_125C: 0.033404 ns (at least 0)
   PASS  drc          3 of 3 items passed
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS tpg_sector: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/tpg_top.toml --release -j 8
   PASS  coverage     3 of 3 items passed
         pass lines: 98.157 % (at least 90), 1065 of 1085 covered
         pass branches: 96.978 % (at least 90), 353 of 364 covered
   PASS  mutants      2 of 2 items passed
         pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
         pass control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent, 3 set aside)
   PASS  slack        69 of 69 items passed
         pass setup/func/slow_1p08V_125C: 1.0812 ns (at least 0), hit_valid[8] to u_sector2/link_valid[0]
   PASS  drc          3 of 3 items passed
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
         pass bench_hits_per_cycle: 8 (at least 8)
         pass die_area_um2: 9.0738e+06 (at most 9.25e+06)
   PASS  record       17 of 17 items passed
   SIGNOFF PASS tpg_top: 31 passed; not applicable: frozen, rebuilt, faults

At a release the coverage and mutants of each level count its design bench alone: the partition's own testbench
for the partition and the chip testbench for the top.

What was not run
----------------

- The kit's extra DRC rules, at both levels: a release of over 10,000 cells leaves them out, as the DRC check notes.
  The working runs of the partition ran them and passed; the top's never have.
- The protocol models (``make model``) run outside CI and the sign-off flow, so they were not part of the release
  runs. They ran afterwards at commit ``d34ea62``, with the models unchanged since the release, and found no error
  (214,812 and 113,069 states, in 198 s and 97 s).
