Release 1.1
===========

Release 1.1 is cut from commit ``ec722bc``, on the layout of release 1.0. It takes in the corrected end-to-end
figures of Interface, Latency (a sector closes a bin within 12 cycles of its last closing word, and the primitive
leaves within 25 cycles of that word and 26 of a hit), the latency checkers with the ten-hit backlogs, and the
``stall_limit`` run at the lead limit of the time compares. The RTL, the constraints and the flow's settings are
those of release 1.0, so the layout is the same.

A fresh clone of the commit, with an empty build folder, ran ``make signoff THREADS=8`` in 44 minutes and exited 0.
The layouts came out bit for bit as in the working tree: the DEF and GDS of the partition's ECO round and of the top's
final stage have the same digests as those of the layout ``b865e2b``. Both levels then gave SIGNOFF PASS under
``signoff run --release``, from a checkout where the lock check compares the limits. The CI entry ``.ci/run`` ran on
the same commit in a fresh clone with an empty HOME and gave 5 passed, 0 failed in 13 minutes.

make signoff
------------

.. code-block:: text

   faults: 36 of 36 reported with their id and address, at most 1294 cycles          (RTL)
   faults: 36 of 36 reported with their id and address, at most 1294 cycles          (hand-off netlists)
   reset-x PASS (build/verify/reset_x/reset_x.log)
   reset-x PASS (build/verify/reset_x_netlist/reset_x.log)
   scan-shift PASS (build/verify/scan_tpg_sector/scan_shift.log)
   scan-shift PASS (build/verify/scan_tpg_top/scan_shift.log)
   SIGNOFF PASS tpg_sector: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS tpg_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   flat-timing PASS (build/targets/flat_timing.txt)
   check-targets PASS: 0 failed (build/targets/targets.txt)
   LATENCY hit_to_bin worst 10 of 11 cycles over 264 hits without contention, worst 13 over all 41864
   LATENCY close_to_primitive worst 13 of 13 cycles over 1703 bins without contention, worst 13 over all 1703
   stall_limit run passed in 3 s
   stall_limit run beyond the limit failed as it must, in 3 s

   mode   corner setup WNS setup TNS  hold WNS  hold TNS unannotated seconds
   func   slow       0.033     0.000     0.140     0.000           0       4
   func   fast       2.612     0.000     0.056     0.000           0       5
   mbist  slow       0.033     0.000     0.140     0.000           0       4
   mbist  fast       2.612     0.000     0.056     0.000           0       4
   shift  slow       4.101     0.000     0.140     0.000           0       4
   shift  fast       8.857     0.000     0.056     0.000           0       4

The clone lay outside the project's usual place, so the lock check had nothing to compare in these two runs and
printed N/A. The release runs below compared it.

Release runs
------------

.. code-block:: text

   signoff run signoff/tpg_sector.toml --release -j 8
   PASS  lock         2 of 2 items passed
   PASS  coverage     lines 99.523 % (626 of 629), branches 98.477 % (194 of 197)
   PASS  mutants      all 86.667 % (26 of 30 caught), control 90 % (18 of 20 caught)
   PASS  slack        60 of 60 items passed
         setup/func/slow_1p08V_125C: 0.033404 ns, g_link[0].u_link/entries[18] to g_link[3].u_link/next_stored[0]
         hold/func/fast_1p32V_m40C: 0.055107 ns, u_tables/mask_din[23] to u_tables/g_bank[1].u_mask/u_macro/A_DIN[23]
   PASS  drc          3 of 3 items passed
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        die_area_um2 1.3533e+06 (1.32e+06 to 1.4e+06)
   PASS  record       17 of 17 items passed
   SIGNOFF PASS tpg_sector: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/tpg_top.toml --release -j 8
   PASS  lock         2 of 2 items passed
   PASS  coverage     lines 98.157 % (1065 of 1085), branches 96.978 % (353 of 364)
   PASS  mutants      all 90 % (27 of 30 caught), control 90 % (18 of 20 caught)
   PASS  slack        69 of 69 items passed
         setup/func/slow_1p08V_125C: 1.0812 ns, hit_valid[8] to u_sector2/link_valid[0]
         hold/func/fast_1p32V_m40C: 0.059492 ns, u_mbist/local_addr[13] to u_ring_table/u_sram/u_macro/A_BIST_ADDR[5]
   PASS  drc          3 of 3 items passed
   PASS  levels       tpg_sector: build/signoff/tpg_sector/report.json says PASS
   PASS  goals        bench_hits_per_cycle 8 (at least 8), die_area_um2 9.0738e+06 (at most 9.25e+06)
   PASS  record       17 of 17 items passed
   SIGNOFF PASS tpg_top: 31 passed; not applicable: frozen, rebuilt, faults

The sector run took 8 minutes and the top's 20. Every recorded figure equalled its row in ``runs/signoff.csv``.

Checks run on the release's layout after the cut
------------------------------------------------

Two checks joined ``make signoff`` after the cut (commit ``447d130``) and were run on the same layout:

- ``make antenna-strict`` on the top's hand-off GDS from the release clone: 0 markers over 31 rules in 27 minutes
  (Antenna rules across the partition edges).
- The kit's extra DRC rules on the top, first in a working run (78 minutes) and then by ``make
  signoff-extra-rules`` (69 minutes): both passed (Extra DRC rules of the kit on the top).

What was not run
----------------

- The kit's extra DRC rules at a release, at both levels, which the DRC check leaves out above 10,000 cells. The
  partition's working runs run them and pass; the top's passed in the run named above.
- The protocol models (``make model``) run outside CI and the sign-off flow. They ran after the cut, with the
  models unchanged since release 1.0, and found no error (214,812 and 113,069 states, in 193 s and 92 s).
