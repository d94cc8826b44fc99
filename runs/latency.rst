Latency of the partition and the top
====================================

The two latency bounds of the requirements are measured inside the chip testbench by two checkers bound into the
RTL. One is bound into every partition and follows each hit from its port through the link FIFO and a merge lane
to the vote add of its bin. The other is bound into the top and follows each bin from its close in the last live
sector to the first cycle in which ``prim_valid`` shows its primitive. Latencies are differences of cycle numbers
and "without contention" is taken as Interface, Latency states it. The tables of Plan, Latency number the
acceptance cycle 1, so their 8 and 12 stages are 7 and 11 cycles in this count, and the hit that waits one cycle
for another link's marker takes 8.

We ran ``make latency`` at commit ``d93fc17``. It runs the testbench's latency and workload runs in the four-state
simulator with the two latency checkers and the design's own bound checkers, in about three seconds for both runs
on three threads.

.. code-block:: text

   LATENCY hit_to_bin latency run worst 8 of 11 cycles over 168 hits without contention, worst 8 over all 168, spread 7:72 8:96
   LATENCY close_to_primitive latency run worst 11 of 13 cycles over 168 bins without contention, worst 11 over all 168
   LATENCY hit_to_bin workload run no hits without contention against 11 cycles, worst 13 over all 41600
   LATENCY close_to_primitive workload run worst 12 of 13 cycles over 1520 bins without contention, worst 12 over all 1520
   LATENCY hit_to_bin worst 8 of 11 cycles over 168 hits without contention, worst 13 over all 41768, spread 7:72 8:96
   LATENCY close_to_primitive worst 12 of 13 cycles over 1688 bins without contention, worst 12 over all 1688

The spread counts the hits without contention by their latency.

Latency run
-----------

The first latency run, measured at commit ``3eb9a51``, had 24 lone hits: one on every link and eight more whose
bin waited for a late sector. Only 21 of them were without contention, and every other link of the sector sent a
marker of the hit's time in the hit's own cycle, so no hit waited for another link. The run now has 168 hits:

- the 24 hits of the first run,
- 48 more lone hits, so that every link carries four,
- 48 hits that wait one cycle for a marker of another link of their sector, three on every link, one for each
  other link of the sector,
- 48 hits that wait in the same way for a marker that is itself the last closing word of the bin, again one for
  each pair of links of a sector.

For a waiting hit the holding link sends a marker at the close point of the bin before in the hit's cycle and in
the next one, and catches up with the hit's time in the third. A hit reaches the merge two cycles after its
acceptance, so a marker accepted in the cycle after the hit would still bound the link in time and the hit would
not wait. The held time stays at or past the close point of the bin before, so that bin closes ahead of the hit's
own bin as it does for the other hits, and the hit's bin never waits behind it at the alignment. In the first group
of waiting hits one free cycle of markers at the hit's time separates the catching-up word from the closing words.
In the second the holding link catches up with its closing word, in the same cycle as the closing words of the other
links, so the hit issues one cycle after them.

All 96 waiting hits took 8 cycles and all 72 others 7.

Results
-------

==================  =====  ========================  ========================  ===============  ======
bound               limit  latency run, ``ef879e0``  latency run, now          with contention  status
==================  =====  ========================  ========================  ===============  ======
hit to bin          11     8 (120 hits, 48 waiting)  8 (168 hits, 96 waiting)  13 (workload)    met
close to primitive  13     11 (120 bins)             11 (168 bins)             12 (workload)    met
==================  =====  ========================  ========================  ===============  ======

The workload run is unchanged and still gives 12 of 13 cycles over its 1520 bins. Both runs ended in BENCH PASS.
The testbench's own end-to-end figures in the latency run are 20 of 24 cycles from a hit and 18 of 21 from the
last closing word (the monitor's bounds; Interface now allows 12 + 13 = 25 from the last closing word, see below), and its exact close check passed for all 168 bins, with 18 cycles for the 48 new bins. The
latency run grew from 5355 to 7268 cycles and takes 0.4 s in the two-state build of ``make bench``, where all 12
runs of the chip testbench took 4.2 s and passed. ``make bench-four-state`` passed all 12 runs as well.

Sign-off's bench, coverage and mutant checks were rerun on the new cases at both levels with ``signoff run
signoff/tpg_top.toml --only lock,design,bench,coverage,mutants -j 3`` and the same for ``tpg_sector``. All passed,
and the 12 runs of the chip testbench took 1.8 s of simulation together against the 40 s allowed. The mutant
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
- The exact close timing of Interface, Latency used to count from the last closing word alone (7 cycles when a hit
  of the bin was accepted in the cycle before, 6 otherwise). It missed a waiting hit whose catching-up word is
  itself the closing word. Such a hit is accepted two cycles before the closing words but issues one cycle after
  them.
  The rule now counts from the later of the last closing word's acceptance and the issue of the sector's last hit
  before the close point, and the testbench's check derives the issue from the hit's acceptance and the probe of
  the word that the hit waits for. The check as it stood, built outside the project against the new cases, gave
  BENCH FAIL with 48 errors ("left 18 cycles after its last closing word, not exactly 17"), one for each new bin.
  ``make bench-flipped`` still fails on the inverted check, now with 168 errors in the latency run.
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

Sector close bound
------------------

After this run the partition's timing run showed that a sector can close a bin up to 12 cycles after the last
closing word, where Interface had said 8: ten hits waiting in the link FIFOs and port registers take the two lanes
five cycles, and two more bins closed by the same words follow one a cycle. Interface now states 12, and the target
check sums 12 + 13. The chip testbench's monitor still bounds the last closing word to the primitive by 21 cycles and
a hit to its primitive by 24, which its runs meet (18 and 20) but which a legal case of that kind could exceed; the
24 has not been rechecked against the corrected close bound.
