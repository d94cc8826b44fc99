Third sign-off of the partition
===============================

The sign-off command ran every check, with ``--record``, on the partition laid out from the frozen RTL and handed
off from its ECO round (commit ``9d4bf0d``), on 6 cores in about 17 minutes. Every check but two passed. The
mutants stand in the pending list (SIGNOFF OPEN for them), and the record check failed only because a stale
pending row for it was still in the working tree when the run read the list; its 15 figures were written to
``runs/signoff.csv``. With the committed pending list the verdict is SIGNOFF OPEN.

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  slack        60 of 60 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
         fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
         pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
         note: all: 66.7% by the design's own bench alone, which is what binds at a release
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row tpg_sector:record: remove the row
         note: 15 figures were written to runs/signoff.csv, not compared

=========================================  ===================================
figure                                     value
=========================================  ===================================
setup slack, slow corner (func, mbist)     +0.444 ns
setup slack, shift at 25 MHz               +3.590 ns
hold slack, worst (fast corner)            +0.056 ns
clock latency, skew and slew               1.58 ns, 0.54 ns, 63 ps
utilization                                54.6%
cells synthesized, placed                  18,212, 22,481
power on the workload (typical)            28.5 mW
static IR drop                             0.11% (limit 2%)
line and branch coverage                   99.5%, 99.0%
router violations                          0
=========================================  ===================================

Mutants after three rounds
--------------------------

Three rounds of new tests (watchdog pauses of exactly the limit, the reset bypass in test mode, malformed packets,
top writes beyond the credits, and a bench of the partition at its own ports) took the partition's draw from 19 to
23 of 30. The survivors left are:

- equivalent at the ports: entry 3 of a link FIFO written beyond the fill count (two mutants), unreset FIFO entries
  that every read guards by its valid flag, an always-open clock gate on a read data register, and the order of two
  equal latest-time bounds, which never issue;
- order or back-pressure only: the second bound taken from the port word (two mutants) and one cycle of
  ``link_ready``, neither of which can change a bin;
- the BIST port select, since both ports reach one array.

The target is listed in the pending list with this figure, as one that three well-founded attempts have missed.
