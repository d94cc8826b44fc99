Layout of the top
=================

The top was taken from its synthesized netlist through floorplan, placement, clock tree, routing, extraction and
GDS on the partition's own views, in about 1.5 minutes at 4 threads. These figures are from the layout of the frozen
RTL with the partition handed off from its ECO round (commit ``9d4bf0d``).

=========================  ===========================  =====================
stage                      setup WNS / TNS (ns, slow)   hold slow / fast (ns)
=========================  ===========================  =====================
placement                  +0.879 / 0                   -0.699 / -0.289 (ideal clock)
clock tree and repair      +0.748 / 0                   +0.212 / +0.100
global route and repair    +0.706 / 0                   +0.096 / +0.030
partition pin step         +0.811 / 0                   +0.221 / +0.101
final, extracted           +0.775 / 0                   +0.183 / +0.095
=========================  ===========================  =====================

Global routing had no overflow and the detailed router left no violation and no antenna fault.

Partition pins
--------------

A first version put a diode beside every top gate that a partition drives. The repair at global route then put 507
new gates on those nets, up to 890 um from the pins and with no diode beside them. Every partition output now drives
a buffer right under its pin, marked don't-touch with the short net to it, and every partition input except
``rst_n`` gets a diode. The step runs inside the routing stage, after the repair on global routes and before the
antenna repair, so that nothing moves the gates afterwards.

Clock tree against the partitions
---------------------------------

Flat timing across both levels missed hold by up to 0.101 ns on top input ports, because the partitions' registers
saw the clock 0.45 to 0.55 ns before the top's own, so the mean arrival that the input budgets count from moved.
The tree now puts a delay cell, and a buffer where needed, in front of each partition's ``clk`` pin, aiming the pin
at the top registers' mean arrival less the partition's own latency (1.29 ns, pin to its mean register at the slow
corner) and an allowance of 0.12 ns for the placement estimate, which reads the top's registers later than the
routed tree does.

========================================  ================  ================
clock arrival at the slow corner (ns)     before            after
========================================  ================  ================
top registers, mean                       2.242             2.223
partition registers, mean                 1.70 to 1.77      2.18 to 2.23
partition clk pins                        0.46 to 0.52      0.93 to 0.98
========================================  ================  ================

Flat timing
-----------

Flat timing reads both levels' netlists with the four partitions as logic, each level's extraction, and the top's
constraints of each mode, one corner a session.

.. code-block:: text

   mode   corner setup WNS setup TNS  hold WNS  hold TNS unannotated
   func   slow       0.309     0.000     0.121     0.000           0
   func   fast       2.246     0.000    -0.006    -0.006           0
   mbist  slow       0.309     0.000     0.121     0.000           0
   mbist  fast       2.246     0.000    -0.006    -0.006           0
   shift  slow       0.208     0.000     0.121     0.000           0
   shift  fast       7.082     0.000    -0.006    -0.006           0

The one miss left with the flow's own extraction is the output hold of ``prim_data[26]`` at the fast corner, 6 ps.
With the sign-off command's extraction of both levels the flat run misses output hold on ``prim_data`` by up to 43 ps
at the fast corner (TNS -0.52 ns), and in ``shift`` the 12 ns bound on ``rst_n`` by 0.26 ns, because the top's bound
then covers the partitions' reset trees, which the partition's own constraints bound separately. At the top alone the same output meets hold, since the mean arrival it counts from is the top registers'
own; in the flat run the partitions' registers move that mean. The fix that follows is a hold margin on the top's
outputs in its ECO round.

Other figures
-------------

- The SRAMs lead their read data registers by 0.64 ns (ring table) and 0.76 ns (primitive buffer), one delay cell
  each.
- Sixteen top chains of 372 flops on scan pins 32 to 47.
- The strip's rows hold the top's 25,000 cells at about 20%; the outline is fixed by the 2:1 target, not by the
  logic.
