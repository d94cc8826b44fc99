First layout of the partition
=============================

The partition went from its synthesized netlist through floorplan, placement, clock tree, routing, extraction,
views and GDS in the layout flow at 4 threads, in about 1.5 minutes end to end.

Row C side by side
------------------

The first floorplan stacked the macros as the plan had them, with both offset banks side by side in row C. Global
routing failed. The 842 nets between the south region and the vote band had to pass the row, and with Metal1 to
Metal4 blocked over the macros only 337 tracks east of the two banks were left. The offset banks now stand at the
west edge as a mirrored pair, the even bank R0 over the odd bank MX with a 100 um channel between their pins. The
partition then routed with no overflow and no router violation (review row L1).

Placement and the worst paths
-----------------------------

========================  ===========================  ==========================  ========
stage                     setup WNS / TNS (ns, slow)   hold slow / fast (ns)       cells
========================  ===========================  ==========================  ========
synthesis                 0.00 (estimate)                                          16,633
placement                 -0.595 / -2.16               -0.303 / -0.141 (ideal)     19,792
clock tree and repair     +0.831 / 0                   +0.134 / +0.100             20,469
final, extracted          +0.363 / 0                   +0.174 / +0.066             20,701
========================  ===========================  ==========================  ========

Placement misses the goal of about 5% of the period (-0.36 ns). The placer's seed moves the placed slack a lot on
this netlist (+0.093, -2.141, +0.670 and +0.357 ns on seeds 2 to 5), and every seed closes after the clock tree
and repair. The failing paths at seed 1 are depth in the RTL, not placement:

- ``u_tables/hit_parity`` to the taggers' tag, bin and late outputs: 23 to 24 gates, 3.7 ns of logic and 2.8 ns
  of wire. One parity bit selects every offset bit, which then feeds the subtraction and the bin compare in the
  same cycle.
- The link port registers to all four links' FIFO entries, ``link_ready``, the table read registers and the merge's
  ring end and credits: 25 to 29 gates over 300 to 600 um, because links 0 and 1 and links 2 and 3 sit at opposite
  ends of the south edge and the raw port word feeds the frontier and the pops of every link in one cycle.
- ``u_config/table_pending`` to every link: 9 to 12 gates, but an unbuffered net of about 1.3 mm.

These go back to the RTL. Two layout fixes were tried and dropped: exclusive fences for the vote ring and the
taggers (-1.2 ns, because repair and clock buffers are kept out of fences) and port registers fixed in rows along
the edge (-0.87 ns, because the reset tree became 66 buffers in series).

Other figures
-------------

- Die 973.92 x 1270.08 um, core 964.32 x 1254.96 um (height over width 1.30), from the synthesized cell area at
  52% with a growth of 1.2. Utilization is 53.2% after placement and 54.3% at the end.
- Eight scan chains of 369 and 362 flops.
- The macros are clocked 0.46 to 0.51 ns ahead of their read data registers, by two delay cells in front of each
  read register's clock gate.
- The routed partition passed sign-off's ``slack``, ``clocks`` and ``electrical`` checks in all three modes at every
  corner, with +0.103 ns of setup and +0.074 ns of hold slack.

Not run here: the full sign-off (DRC, LVS, IR drop, crossings and the netlist checks), and timing of the shift and
MBIST modes inside the flow, which repairs on the functional constraints alone.

Figures come from commit ``f5af223`` (partition RTL of ``3dca45d``), placer seed 1.
