Latency of the partition and the top
====================================

The two latency bounds of the requirements are measured inside the chip testbench by two checkers bound into the
RTL. One is bound into every partition and follows each hit from its port through the link FIFO and a merge lane
to the vote add of its bin. The other is bound into the top and follows each bin from its close in the last live
sector to the first cycle in which ``prim_valid`` shows its primitive. Latencies are differences of cycle numbers
and "without contention" is taken as Interface, Latency states it. The tables of Plan, Latency number the
acceptance cycle 1, so their 8 and 12 stages are 7 and 11 cycles in this count, and the hit that waits one cycle
for another link's marker takes 8.

We ran ``make latency`` at commit ``ef879e0``. It runs the testbench's latency and workload runs in the four-state
simulator with the two latency checkers and the design's own bound checkers, in about three seconds for both runs
on three threads.

.. code-block:: text

   LATENCY hit_to_bin latency run worst 8 of 11 cycles over 120 hits without contention, worst 8 over all 120, spread 7:72 8:48
   LATENCY close_to_primitive latency run worst 11 of 13 cycles over 120 bins without contention, worst 11 over all 120
   LATENCY hit_to_bin workload run no hits without contention against 11 cycles, worst 13 over all 41600
   LATENCY close_to_primitive workload run worst 12 of 13 cycles over 1520 bins without contention, worst 12 over all 1520
   LATENCY hit_to_bin worst 8 of 11 cycles over 120 hits without contention, worst 13 over all 41720, spread 7:72 8:48
   LATENCY close_to_primitive worst 12 of 13 cycles over 1640 bins without contention, worst 12 over all 1640

The spread counts the hits without contention by their latency.

Latency run
-----------

The first latency run, measured at commit ``3eb9a51``, had 24 lone hits: one on every link and eight more whose
bin waited for a late sector. Only 21 of them were without contention, and every other link of the sector sent a
marker of the hit's time in the hit's own cycle, so no hit waited for another link. The run now has 120 hits:

- the 24 hits of the first run,
- 48 more lone hits, so that every link carries four,
- 48 hits that wait one cycle for a marker of another link of their sector, three on every link, one for each
  other link of the sector.

For a waiting hit the holding link sends a marker at the close point of the bin before in the hit's cycle and in
the next one, and catches up with the hit's time in the third. A hit reaches the merge two cycles after its
acceptance, so a marker accepted in the cycle after the hit would still bound the link in time and the hit would
not wait. The held time stays at or past the close point of the bin before, so that bin closes ahead of the hit's
own bin as it does for the other hits, and the hit's bin never waits behind it at the alignment. One free cycle of
markers at the hit's time separates the catching-up word from the closing words.

All 48 waiting hits took 8 cycles and all 72 others 7.

Results
-------

==================  =====  =========================  =========================  =================  ======
bound               limit  latency run, first         latency run, now           with contention    status
==================  =====  =========================  =========================  =================  ======
hit to bin          11     7 (21 hits, none waits)    8 (120 hits, 48 waiting)   13 (workload)      met
close to primitive  13     11 (24 bins)               11 (120 bins)              12 (workload)      met
==================  =====  =========================  =========================  =================  ======

The workload run is unchanged and still gives 12 of 13 cycles over its 1520 bins. Both runs ended in BENCH PASS.
The testbench's own end-to-end figures in the latency run are 20 of 24 cycles from a hit and 18 of 21 from the
last closing word, and its exact close check passed for all 120 bins. The same runs in the two-state build that
``make bench`` uses, with the latency checkers added, gave the same figures. The latency run grew
from 1258 to 5355 cycles and takes 0.3 s there, where all 12 runs of the chip testbench take 4.4 s.

Sign-off's bench, coverage and mutant checks were rerun on the new cases at both levels with ``signoff run
signoff/tpg_top.toml --only lock,design,bench,coverage,mutants -j 3`` and the same for ``tpg_sector``. All passed,
and the 12 runs of the chip testbench took 2.4 s of simulation together against the 40 s allowed. The mutant
figures did not move:

=========  =================  =================
level      all mutants        control mutants
=========  =================  =================
top        27 of 30 caught    18 of 20 caught
partition  26 of 30 caught    18 of 20 caught
=========  =================  =================

Notes
-----

- The first run lost three of its hits to sectors without a result credit. A credit comes back 10 to 11 cycles
  after its close, and markers that advanced 70 units a word closed a bin about every 3.6 cycles, so four closes
  could fall within that time. The markers between hits now advance 50 units a word, one close in five cycles.
  The last marker of the run lies 1000 units ahead and closes four bins in a row, which took every credit while the
  last hit was still on its way, so the markers march 20 more words before it.
- The exact close timing of Interface, Latency (7 cycles after the last closing word when a hit of the bin was
  accepted in the cycle before, 6 otherwise) does not cover a waiting hit whose catching-up word is itself the
  closing word. We generated that variant with a copy of the generator outside the project's cases and ran it in the
  two-state build. Each of its 48 waiting bins left 18 cycles after the last closing word where the testbench
  expects 17 (BENCH FAIL, 48 errors), because the hit was accepted two cycles before the closing words but issued
  one cycle after them. The hit checker, bound in the same build, gave 8 cycles for all 48 hits. The rule would hold
  if it counted from the hit's issue at the merge. The committed run keeps a free cycle before the closing words, so
  it does not reach this case, and the rule and the testbench's check are left as they are.
- The hit bound still rests on the latency run alone. In the workload run every link offers a hit in every cycle,
  four hits a cycle per sector against two lanes, so the links are held off by ``link_ready`` and no hit has a
  window without contention. With contention a hit took at most 13 cycles.
- Two bins of the workload run took 12 cycles. Each closed one cycle after the bin before it, and the alignment
  takes one bin in two cycles. The definition counts this as without contention, and both stay within 13.
- The design's other bound checkers now judge only once a reset has been seen, so they run in the four-state
  latency runs too, without an error.

Bad input
---------

``make latency-bad-input`` repeats the latency run with each bound one below its worst figure. Both repeats fail
on their checker:

.. code-block:: text

   hit_to_bin bound lowered from the worst 8 to 7 was caught:
   ERROR: tests/checks/latency_hit_to_bin.sv:113: hit of channel 121 at time 448255 accepted in cycle 2994 reached its bin on lane 0 after 8 cycles without contention, bound 7 in tpg_tb.dut.u_sector0.u_latency_hit_to_bin.measure
   close_to_primitive bound lowered from the worst 11 to 10 was caught:
   ERROR: tests/checks/latency_close_to_primitive.sv:144: primitive of bin 15 presented 11 cycles after the bin closed, without contention, bound 10 in tpg_tb.dut.u_latency_close_to_primitive.present
