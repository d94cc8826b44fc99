Latency of the partition and the top
====================================

The two latency bounds of the requirements are measured inside the chip testbench by two checkers bound into the
RTL. One is bound into every partition and follows each hit from its port through the link FIFO and a merge lane
to the vote add of its bin. The other is bound into the top and follows each bin from its close in the last live
sector to the first cycle in which ``prim_valid`` shows its primitive. Latencies are differences of cycle numbers
and "without contention" is taken as Interface, Latency states it. The tables of Plan, Latency number the
acceptance cycle 1, so their 8 and 12 stages are 7 and 11 cycles in this count.

We ran ``make latency`` at commit ``3eb9a51``. It runs the testbench's latency and workload runs in the four-state
simulator with the two checkers bound, each run in about a second on two threads.

.. code-block:: text

   LATENCY hit_to_bin latency run worst 7 of 11 cycles over 21 hits without contention, worst 7 over all 24
   LATENCY close_to_primitive latency run worst 11 of 13 cycles over 24 bins without contention, worst 11 over all 24
   LATENCY hit_to_bin workload run no hits without contention against 11 cycles, worst 13 over all 41600
   LATENCY close_to_primitive workload run worst 12 of 13 cycles over 1520 bins without contention, worst 12 over all 1520
   LATENCY hit_to_bin worst 7 of 11 cycles over 21 hits without contention, worst 13 over all 41624
   LATENCY close_to_primitive worst 12 of 13 cycles over 1544 bins without contention, worst 12 over all 1544

Results
-------

==================  =====  ==================  ====================  =================  ======
bound               limit  latency run         workload run          with contention    status
==================  =====  ==================  ====================  =================  ======
hit to bin          11     7 (21 hits)         no hit in scope       13 (workload)      met
close to primitive  13     11 (24 bins)        12 (1520 bins)        12                 met
==================  =====  ==================  ====================  =================  ======

Both runs ended in BENCH PASS, and the testbench's own end-to-end figures in the latency run stayed at 19 of 24
cycles from a hit and 18 of 21 from the last closing word. The same runs in the two-state build that ``make bench``
uses, with all of the design's bound checkers added, gave the same figures.

Notes
-----

- The hit bound rests on the latency run alone. In the workload run every link offers a hit in every cycle, four
  hits a cycle per sector against two lanes, so the links are held off by ``link_ready`` and no hit has a window
  without contention. With contention a hit took at most 13 cycles.
- Three of the 24 hits of the latency run fell in cycles in which their sector had no result credit. A one-off
  probe of the credit loop, not kept, showed a credit back 10 to 11 cycles after its close issues, so four closes
  within that time leave a sector without one even with ``prim_ready`` high. These hits are left out by the
  definition and took 7 cycles as well.
- The latency run's hits share their cycle with a marker of the same time on every other link, so no hit waits a
  cycle for another link's marker. That case, which Plan, Latency allows for, is not reached by either run.
- Two bins of the workload run took 12 cycles. Each closed one cycle after the bin before it, and the alignment
  takes one bin in two cycles. The definition counts this as without contention, and both stay within 13.
- The four-state run binds only the latency checkers. The design's other bound checkers judge before the first
  reset in that simulator and fail on unknown values there, so they run in the two-state build.

Bad input
---------

``make latency-bad-input`` repeats the latency run with each bound one below its worst figure. Both repeats fail
on their checker:

.. code-block:: text

   hit_to_bin bound lowered from the worst 7 to 6 was caught:
   ERROR: tests/checks/latency_hit_to_bin.sv:110: hit of channel 149 at time 308394 accepted in cycle 213 reached its bin on lane 0 after 7 cycles without contention, bound 6 in tpg_tb.dut.u_sector0.u_latency_hit_to_bin.measure
   close_to_primitive bound lowered from the worst 11 to 10 was caught:
   ERROR: tests/checks/latency_close_to_primitive.sv:144: primitive of bin 15 presented 11 cycles after the bin closed, without contention, bound 10 in tpg_tb.dut.u_latency_close_to_primitive.present
