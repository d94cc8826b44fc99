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
closing word, where Interface had said 8. Interface now states 12, which gives 12 + 13 = 25 from that word to the
primitive, but the chip testbench's monitor still bounded it by 21 and a hit to its primitive by 24. The latency run
met both (18 and 20), since no probed bin in it had more than one hit of a sector at the merge.

We worked the end-to-end figures out from the merge, the link FIFO and the alignment in the RTL, by the rules of
Interface, Latency. When the closing words are accepted in cycle w, ten hits of a sector still wait in its FIFOs and
port registers, and the two lanes issue the last of them in w+4. The ring closes the oldest bin 6 cycles later, in
w+10, and the two bins that the same words close follow in w+11 and w+12. The alignment takes one bin in two cycles,
so the three primitives are taken in w+21, w+23 and w+25, which is 11, 12 and 13 cycles after their closes. A hit
accepted in w-1 whose corrected time lies in the third bin leaves 26 cycles after its acceptance. This needs a
channel offset below 250, since the hit lies before the close point of the first bin. The 24 of Interface's first
bullet therefore did not hold (it holds for a hit of the second bin), and the bullet now gives 26. The exact bounds
are 26 cycles from a hit and 25 from the last closing word, and the monitor checks these two.

The latency run gains five backlogs, one for each sector and one in all four sectors at once. Every link of the
sector sends a hit in each of the three cycles before the closing words, and the closing words pass the close points
of three bins. Three channels a sector that the lone hits do not use are loaded with offsets of 450, 200 and 5, and
the hits of the last cycle on links 1 to 3 use them, so that one probed hit lands in each of the three bins. Thirty
words at one time before and after each backlog let every result credit come back.

The exact close rule had no issue cycle for hits that meet at the merge, and it does not apply to a bin that waits
behind the bin before it. Interface now states that hits that meet at the merge issue two a cycle in time order,
each no earlier than it would alone, and that a bin closed by the same words as the bin before it has only its
bound. The monitor lists the twelve hits of the backlog in time order for the first bin and derives the issue of the
last one from their acceptances. It checks the second and third bins against the bounds only. All five first bins
met the exact figure of 21 cycles from the last closing word.

==============================  ============  =========  =====================  ===================
figure                          bound before  bound now  168 bins, ``d93fc17``  183 bins, backlogs
==============================  ============  =========  =====================  ===================
hit to primitive (monitor)      24            26         20                     26
last closing word to primitive  21            25         18                     25
close to primitive (checker)    13            13         11                     13
hit to bin (checker)            11            11         8                      10
==============================  ============  =========  =====================  ===================

``make latency`` gave:

.. code-block:: text

   LATENCY hit_to_bin worst 10 of 11 cycles over 264 hits without contention, worst 13 over all 41864, spread 7:88 8:128 9:32 10:16
   LATENCY close_to_primitive worst 13 of 13 cycles over 1703 bins without contention, worst 13 over all 1703

``make bench-bad-bounds`` repeats the latency run with each of the monitor's two bounds lowered by one, and both
repeats fail:

.. code-block:: text

   hit_latency_bound lowered to 25: caught, ERROR: cycle 6945: bin 1361 mult 1 vote 1 x b2f y ddf r aa9 left 26 cycles after its hit, bound 25
   close_latency_bound lowered to 24: caught, ERROR: cycle 6945: bin 1361 mult 1 vote 1 x b2f y ddf r aa9 left 25 cycles after its last closing word, bound 24

``make bench-flipped`` still fails on the inverted exact check, now with 173 errors in the latency run, one for each
of the 183 bins but the ten that wait behind the bin before. ``make bench`` passed all 12 runs in 4.2 s, the
latency run taking 7728 cycles where it took 7268, and ``make bench-four-state`` passed all 12 as well.

Sign-off's bench, coverage and mutant checks passed at the top with ``signoff run signoff/tpg_top.toml --only
lock,design,bench,coverage,mutants -j 4`` (bench 15 of 15 items, coverage 3 of 3, mutants 2 of 2). The 12 runs
of the chip testbench took 2.2 s of simulation together against the 40 s allowed, and the mutant figures did not
move: 27 of 30 caught over all and 18 of 20 among control mutants, with the same survivors as before. The partition's
sign-off checks were not rerun, since its testbench and cases are unchanged.

Releases 2.1 and 2.2
--------------------

Neither release's record kept the checkers' maxima. Release 2.1's clean clone passed ``make latency`` within ``make
signoff``, and release 2.2's target check ran only the chip testbench's end-to-end bounds (26 and 25 cycles). We ran
``make latency`` again on a checkout of release 2.1's commit ``10b7893`` and on ``0c04ed7``, whose RTL and
testbench are those of release 2.2's patched copy. Both gave the figures of the backlog runs above, in about three
seconds each:

.. code-block:: text

   LATENCY hit_to_bin worst 10 of 11 cycles over 264 hits without contention, worst 13 over all 41864, spread 7:88 8:128 9:32 10:16
   LATENCY close_to_primitive worst 13 of 13 cycles over 1703 bins without contention, worst 13 over all 1703
