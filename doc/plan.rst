Plan
====

The trigger primitive generator is built as a top level, ``tpg_top``, around four copies of one hardened partition,
``tpg_sector``, in IHP SG13G2 at 137.5 MHz (7.2727 ns). Each partition takes the four hit links of one sector, bins
and votes the hits, and sends one result per closed bin to the top. The top aligns the four results of a bin, sums
the votes, selects the best candidate, reads its ring centre and queues a 64-bit primitive. What the ports do is
specified in Interface. These notes cover how the design is laid out, clocked, powered and budgeted, and derive the
sizes and margins that the flow scripts use.

Figures marked (est.) rest on an estimate of cell area, power or clock latency, or on a stand-in for the
partition's views. They are replaced by measured figures as the runs come in.

Partition
---------

Floorplan
~~~~~~~~~

The partition holds four two-port SRAMs: the vote masks in two 256x32 banks (even and odd channels) and the time
offsets in two 256x16 banks. Every macro has all its signal pins on one long edge, and its read data is registered
right at the pins. We stack the partition from north to south as follows.

- Row A at the north edge: the even mask bank, R0, pins down.
- The vote band, which holds the four open bins' counters. Candidate ``c`` sits between the two mask banks'
  ``A_DOUT[c]`` and ``B_DOUT[c]``, which share an x position, so the mask bits reach their counters in a straight
  vertical run.
- Row B: the odd mask bank, mirrored (MX), pins up, facing the band.
- Row C: both offset banks at the west edge as a mirrored pair, the even bank R0 pins down over the odd bank MX pins
  up, with a 100 um tagger channel between their pins.
- The south region: the merge, the link stages behind their pins, and the result, configuration and BIST registers
  behind theirs.

Rows A and B stand against the west edge. The strip east of them carries the table addresses north and the
results south.

=======================  =================  ====================================
macro                    size (um)          placement
=======================  =================  ====================================
2P 256x32 (mask even)    702.83 x 136.97    row A, west edge, R0
2P 256x32 (mask odd)     702.83 x 136.97    row B, west edge, MX
2P 256x16 (offset even)  419.95 x 136.97    row C, west edge, R0
2P 256x16 (offset odd)   419.95 x 136.97    row C, under the even bank, MX
=======================  =================  ====================================

Halos are 20 um on every side of a macro.

The first floorplan put both offset banks side by side in one row, as the first review's plan did. Global routing
then failed: 842 nets cross from the south region to the vote band and the east strip, and routing over a macro is
blocked up to Metal4, so only the 337 tracks east of the two banks were left. Stacked at the west edge, the banks
leave 543 um of the width open to those wires, and the partition routed with no violation. The tagger channel
between the two banks' pins holds the read data registers and the taggers of both lanes.

Outline
~~~~~~~

The height follows from the vote band. The design review counted the vote ring at about 168,000 um2 (est.), which
is 85% of a band 282 um high under a 703 um mask bank. At the 60% density that we allow in the band, it needs
168,000 / (0.60 x 703) = 398 um, so we take 400 um. The macro rows and halos then take

   4 x 136.97 + 400 + 20 + 100 = 1068 um

of the height, with the vote band's halos inside its 400 um and one halo between rows B and C. The rest, at least
150 um under the halo of the odd offset bank, is the south region with the port registers. The flow stops if the
outline leaves less.

The area follows from 52% utilization, counting the cells and the macros over the core. Our first estimate was
17,000 cells of 22 um2 on average, with about 2,600 scan flops of 63.5 um2, which gave an outline of
1010 x 1310 um (1:1.3). Synthesis of the frozen RTL gives the partition 18,274 cells, 3,256 of them registers, in
291,964 um2. The flow sizes the core from that area:

   core area = (291,964 x g + 307,574) / 0.52,

where 307,574 um2 are the four macros and g covers the scan swap, the port buffers, the clock tree, repair and the
ECO round. The first layouts assumed g = 1.2, which gave a core of 986.40 x 1281.42 um. The third sign-off of that
layout counted 690,140 um2 of cells and macros, 54.6% of the core, so g is 1.31 as measured. With it the core is
1,327,000 um2, and at 1:1.3 on the site and row grid this is a core of 1010.40 x 1311.66 um and a die of
1020.00 x 1326.78 um (1.353 mm2).

The placed utilization must stay at 52% within 1.5 points, counted as the area of the cells (fill and decap
excluded) and macros of the hand-off layout over the core. The floorplan check holds the hand-off layout to that
band. At placement, before the tree and repair, the same count reads lower, so the check in CI holds placement only
to the 5-point band that the plan allows before repair.

==============================  ================================
item                            value
==============================  ================================
die                             1020.00 x 1326.78 um
core                            1010.40 x 1311.66 um
macro area                      307,574 um2 (23.2% of the core)
cells after growth              382,500 um2 (est.)
vote band                       703 x 400 um
tagger channel                  420 x 100 um
south region                    988 x 198 um
east strip beside rows A to C   about 287 um wide
==============================  ================================

The larger core of the 1.31 growth adds 30 um to the height and 24 um to the width over the first layouts. The
vote band keeps its 400 um, since its height follows from the mask banks' pin pitch and the counters' density,
so the extra height goes to the south region, which holds the port registers and the merge. The extra width goes
to the east strip, which carries the table addresses north and the results south beside rows A to C.

The south region must keep at least 150 um and the east strip at least 200 um. The flow stops if the outline
leaves less.

Pins
~~~~

Every partition port lies on the south edge, west to east: links 0 and 1, ``res_*``, ``cfg_*``, ``bist_*``, ``clk``,
``rst_n``, the test pins, then links 2 and 3.

======================================================================  =====
group                                                                   pins
======================================================================  =====
links (``link_valid``, ``link_data``, ``link_ready``)                   136
results (``res_valid``, ``res_data``, ``res_credit``, ``res_live``)     227
configuration (``cfg_valid``, ``cfg_data``, ``cfg_credit``)             64
BIST bus (``bist_*``)                                                   18
``clk``, ``rst_n``                                                      2
test (``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``)            18
total                                                                   465
======================================================================  =====

Pins on a south edge must be on a vertical layer. Metal2 and Metal4 are vertical with a track pitch of 0.48 um.
Metal3 and Metal5 are horizontal, so a Metal3 pin on the south edge would need a jog at every pin and gains
nothing. The 465 pins and a gap of 8 pin steps between the 9 groups make 529 steps. Over the 963 um core edge
this allows 1.82 um a step, so the pins stand every 3 tracks (1.44 um) and take 762 um. Metal4 alone holds them,
and Metal2 would too, since even every 2 tracks (0.96 um) the pins need only 446 um. We use Metal4 because the
cells leave it free near the edge. A link group (34 pins) is 48 um wide.

The supply pins are the partition's TopMetal1 stripes.

Top
---

Floorplan
~~~~~~~~~

The four partitions stand in a row along the north edge, 30 um apart, ``u_sector0`` at the west. The southern strip
holds the top logic. Each sector's link pins at the south edge lie right under that partition's link pins, so the
links run straight north to the partition in narrow corridors, without a register at the top.

- The BIST repeater of each sector is fenced under that partition's BIST pins, so the last top stage of the BIST
  bus is the same in every position.
- The result and configuration FIFOs, the alignment, sums, select, configuration merge and the MBIST controller
  are placed by connectivity, and gather at the centre under partitions 1 and 2.
- Both top macros stand in the gap between the links of sectors 1 and 2. The primitive buffer (1P 256x64) stands
  over the ``prim_*`` pins, R0, with its pins facing the south edge. The ring centre table (1P 256x48) stands on
  it, mirrored (MX), with its pins facing the select logic above.

We first fenced the result and configuration FIFOs under their partitions' pins. The alignment pops all four
FIFOs in one cycle from their heads, so the fences stretched that loop across the partition row, and placement
missed by 1.87 ns. Without them it missed by 0.67 ns, on the alignment's inputs from ``res_live`` and on the link
port buffers, which the fences did not cause. A partition output has the top half of the period, 3.4 ns, which
covers its run to the centre.

A macro 784 um wide cannot fit between two link corridors of one partition, which lie 544 um apart. The two
macros therefore cover the corridor of sector 2's links 0 and 1, whose wires pass over them on Metal5 and
TopMetal1 (the SRAM blocks Metal1 to Metal4 only).

The outline is fixed at 4260 x 2130 um (2:1). It follows from the partition's die of 1020.00 x 1326.78 um:

   width = 4 x 1020.00 + 3 x 29.76 + 2 x 45.36 = 4260 um,
   height = 30 + 1326.78 + 30 + 743 = 2130 um,

with 45 um at the west and east ends of the row, 30 um above it, and a 30 um channel between the row and the
strip. The channels are 29.76 um, the 30 um gap rounded down to the Metal2 track pitch (0.48 um) so that every
partition stands on the same tracks. The first layouts used 4200 x 2100 um around the smaller partition of
996.00 x 1296.54 um.

==============================  ====================================================
item                            value
==============================  ====================================================
die                             4260 x 2130 um (2:1, 9.07 mm2)
partitions, lower left corner   (45.36, 773.22), then every 1049.76 um
channels between partitions     29.76 um
southern strip                  4260 x 743 um, rows only here (735.66 um of them)
macros in the strip             164,000 um2
top cells                       15,681 cells after synthesis, 5,951 registers
==============================  ====================================================

The strip's height comes from the 2:1 outline, not from its logic, which fills 23% of the strip at placement. The
spare area keeps the link corridors and the BIST nets clear and leaves room for ECOs. Rows exist only in the strip,
so no cell can be placed in the channels or above the partitions.

The first top RTL had 6,879 registers, which 12 chains would have held at 574 flops each, over the limit of 500.
The top therefore has 16 chains. With the 5,951 registers of the frozen RTL they hold 372 flops each (the last
one 371), and the vote threshold change adds its 8 flops to chain 39, which then holds 380.

Pins
~~~~

All functional pins lie on the south edge in the I/O team's order, west to east: sector 0 links 0 to 3, sector 1
links 0 to 3, ``clk``, ``rst_n``, ``prim_ready``, ``prim_valid``, ``prim_data[0..63]``, sector 2 links, sector 3
links. A link is ``hit_valid``, ``hit_data[0..31]`` and ``hit_ready``. The test and MBIST pins lie on the west and
east edges of the strip.

=========================================  =====  ==============================================
group                                      pins   edge
=========================================  =====  ==============================================
hit links (16 x 34)                        544    south, under the partitions' link pins
``clk``, ``rst_n``, ``prim_*``             68     south, between sectors 1 and 2
``mbist_*``                                17     west
``scan_in``, ``scan_out`` of sectors 0, 1  32     west
and of top chains 32 to 39                 16     west
``test_mode``, ``scan_en``                 2      east
``scan_in``, ``scan_out`` of sectors 2, 3  32     east
and of top chains 40 to 47                 16     east
total                                      727
=========================================  =====  ==============================================

A link pin stands at the x and on the layer of the partition pin that its net reaches (Metal4, 1.44 um apart), so
a link is one straight vertical wire of about 800 um. The ``clk``, ``rst_n`` and ``prim_*`` group takes 97 um at
the same pitch, in the 242 um gap between sector 1's links 2 and 3 and sector 2's links 0 and 1. The west and east
pins are on Metal3 (horizontal), 8.4 um apart, centred on the strip.

Power grid
----------

The supply is 1.2 V. The 3% static drop of the specification is shared: 2% (24 mV) inside a partition and 1%
(12 mV) at the top, because the drops of the two levels add.

=========  =========  =========  ==========  ==========  ===================================================
level      layer      direction  width (um)  pitch (um)  role
=========  =========  =========  ==========  ==========  ===================================================
partition  Metal1     rails      0.44        3.78 rows   cell rails
partition  Metal5     across     4.0         20.0        over the SRAMs, crossing their Metal4 supply pins
partition  TopMetal1  up         2.2         75.6        supply pins, joined to the rails and by the top
top        Metal1     rails      0.44        3.78 rows   cell rails in the strip
top        Metal4     up         2.0         50.4        strip stripes, joined to the rails and the straps
top        Metal5     across     4.0         20.0        over the top SRAMs, crossing their Metal4 pins
top        TopMetal1  up         4.0         100.0       over the top SRAMs, up to the straps
top        TopMetal2  across     10.0        100.8       straps across the die, fed at both ends
=========  =========  =========  ==========  ==========  ===================================================

The pitch is that of one net, and VDD and VSS alternate. The TopMetal2 straps join the partitions' TopMetal1 pins
at every crossing and, in the strip, the Metal4 stripes through stacked vias. TopMetal1 in the strip is used for
supplies only over the two SRAMs, so it stays free for signals elsewhere. The pad ring feeds both ends of every
strap.

We estimate the drop of one strap from its resistance and its load. A strap of TopMetal2 (0.0145 ohm/sq) 10 um wide
and 4260 um long has 6.2 ohm. Fed at both ends with a load spread evenly along it, its drop at the middle is
I x R / 8. The partitions draw about 100 mA together (est.), shared by the 13 straps of each net over them, so one
strap carries 7.7 mA and drops 6.0 mV, or 0.50% of the supply. In the strip the top draws about 25 mA (est.) over
8 straps, which gives 2.4 mV. The top's share of 12 mV therefore holds with about a factor of two to spare. The
current density in a strap stays below 1 mA/um, against 16 mA/um allowed.

Inside a partition the top feeds every TopMetal1 stripe at each strap, every 100.8 um. A TopMetal1 stripe (2.2 um,
0.021 ohm/sq) then carries its share of 25 mA (est.) over segments of 0.96 ohm, and the rails between stripes
75.6 um apart carry a few microamperes each. The estimate stays well under 1 mV, so the partition's 2% is held by
the via stacks from the rails to TopMetal1, whose count is set by the stripe width.

Clocking
--------

``clk`` is the only clock. It enters at the south edge between sector 1's and sector 2's links. The top's tree
drives three kinds of sinks.

- The four partitions' ``clk`` pins, on each partition's south edge. Each partition has its own tree behind its
  pin, and its timing views give that tree's insertion delay.
- The top's registers, 5,951 in the frozen RTL (5,959 with the vote threshold change).
- The two top SRAMs and the clock gates of their read data registers.

The top's tree is balanced to the partitions' clock pins with the insertion delay that their views give, so that a
register inside a partition sees the clock at the same time as the top's own registers. This is what lets the
partition budgets and the top budgets add up on a path across the boundary.

An SRAM's read path is the tightest in the design. The slow corner's access time is 5.0 to 5.3 ns, which leaves
about 1.3 ns to the capture flop after the setup uncertainty. We clock each SRAM at least 0.4 ns ahead of its
capture flops. The gated branch to the read data registers is deeper than the macro's own, and where it does not
give the lead, delay cells go in front of the registers' clock gate. The SRAMs' negative address setup (about
-0.7 ns at the slow corner) allows the earlier clock. Their hold of 0.85 ns at the slow corner is met with delay on
the address and control inputs, which the earlier clock also helps.

In ``shift`` the clock runs at 40 ns on the same tree. The clock gates pass the clock through their test enable.

Reset
-----

``rst_n`` clears the registers asynchronously, and each level releases it through its own two-flop synchronizers:
one for the functional logic and one for the BIST logic and the SRAM read data registers. In ``func`` and ``mbist``
the synchronizers' outputs drive the reset trees, and in ``shift`` ``test_mode`` bypasses them.

Two groups of registers take the reset differently.

- The path of a table write, from the sector's pending writes and the top's configuration FIFOs to the address,
  enable and data registers at the offset, mask and ring centre tables, takes the reset at the clock edge. An
  asynchronous clear there would change an SRAM input inside the macro's sampling window whenever ``rst_n`` falls
  near an edge, and the macro could then write an undefined value at any entry. Only the enables are cleared. The
  addresses and data have no reset and follow the cleared enables, so a write at the edge where ``rst_n`` falls sees
  either its whole old command or none. The read ports of these tables are built the same way.
- The registered copies of ``mbist_mode`` (the controller's mode register, each repeater's mode stage and each
  partition's mode register) take no reset and run on the free clock. They hold the functional synchronizers of both
  levels from the first edge after a release of ``rst_n`` while ``mbist_mode`` stays high. With a reset they would
  read 0 for three to five cycles after the release, and the functional logic would run and take words in that time.

Both rely on the clock running while ``rst_n`` is low, for three cycles at least, which the integration notes state.

Budgets
-------

A path across the partition boundary is split at the partition pin. The partition gets 50% of the period each way
in ``func`` and ``mbist``, and 30% of 40 ns in ``shift``. Every partition port except ``clk``, ``rst_n`` and the scan
ports is registered inside the partition next to its pin, so a half period is ample on both sides.

=============================  ========  ==================  ==========  ==================
port                           dir       func, mbist (ns)    shift (ns)  level
=============================  ========  ==================  ==========  ==================
partition ports                in, out   3.636               12.0        partition
``hit_valid``, ``hit_data``    in        2.9                 12.0        top
``hit_ready``                  out       2.9                 12.0        top
``prim_ready``                 in        3.3                 12.0        top
``prim_valid``, ``prim_data``  out       3.3                 12.0        top
``mbist_*``                    in, out   2.18                12.0        top
``test_mode``, ``scan_*``      in, out   2.18                12.0        top
=============================  ========  ==================  ==========  ==================

Every minimum delay is 0. The hit links pass from the top pins to the partition pins with no register. The path
from the outside to the partition's skid register is split three ways: 2.9 ns outside, the partition's 3.636 ns
inside, and the wire at the top, which keeps

   7.2727 - 2.9 - 3.636 = 0.74 ns.

The setup uncertainty is counted once, inside the partition's budget. ``hit_ready`` is split the same way. Of the
0.74 ns, the straight run of about 800 um takes 0.12 ns at the slow corner (est., placement), and the rest is
for the port buffer, which must be sized well above the smallest.

``rst_n`` has no timing relation to ``clk``, so it is bounded by a maximum delay on its net, counted from the clock's
edge at the pin in every mode and at both levels. Counted from the registers' mean arrival, as a clocked port is,
the clock tree's insertion (2.8 ns at the top) would come out of the bound, which is meant for the reset net alone.
The chip's bound runs from its pin to every register that the reset reaches directly: in ``func`` and ``mbist`` the
synchronizers of both levels, within half the period, and in ``shift``, where the synchronizers are bypassed, every
register, within the test pins' 30% of the shift period. The top's constraints state the chip's bound, so a flat
run checks the whole net, and the partition's state its share after the top's 2.4 ns from the chip pin to the
partition pin.

=========  ==================  ================  ======================
mode       chip, flat (ns)     top to pin (ns)   partition share (ns)
=========  ==================  ================  ======================
func       3.6                 2.4               1.2
mbist      3.6                 2.4               1.2
shift      12.0                2.4               9.6
=========  ==================  ================  ======================

The first layout at this outline took 1.74 ns from the chip pin to the farthest partition pin (slow corner, flow
extraction), and 5.36 ns behind that pin in ``shift``. Those 5.36 ns are a string of about 30 buffers that timing
repair laid along the reset net behind the bypass multiplexer rather than a tree, which the bound allows.

Latency
-------

The specification bounds a hit's path to its bin at 11 cycles and a bin's path from its last close to the
primitive at 13 cycles. The pipeline uses 8 and 12.

=====  ================================================================
cycle  partition stage
=====  ================================================================
1      skid register at the port, word type decoded into registers
2      FIFO write, the link's bound registers load the next head or latest time
3      merge compare and select
4      address register, driven to the lane's port of all four banks
5      SRAM access, read data registered at the macro, distance to each bin start
6      offset compares of both banks, registered beside the offset banks
7      parity select, bin tag and slot decode on the way to the counters
8      vote add
=====  ================================================================

A hit may wait one more cycle for another link's marker, which gives 9 of 11.

=====  ================================================================
cycle  top stage, from the close in the last sector
=====  ================================================================
1      sector result register
2      top FIFO
3      alignment
4, 5   sums
6, 7   select
8      table address
9      table read
10     packing
11     buffer write, or bypass when the buffer is empty
12     output register
=====  ================================================================

The offset compares of cycle 6 are made for both banks and registered next to them, so the parity select of cycle
7 is the only logic in the run across the vote band (400 um) to the counters. The first pipeline formed the tag in
one cycle from the parity select through the subtraction and the bin compare, and missed the period at placement.

.. figure:: images/tpg_top_placed.png
   :width: 100%

   The top after global placement on the partition's views: the partitions in a row at the north, the BIST repeaters under their BIST pins, the top logic at the centre of the strip, and both top SRAMs
   over the ``prim_*`` pins.

150 MHz grade
-------------

The same design is closed at 150 MHz (6.6667 ns) on the outline, pins, macros and layers of release 1.2, so that it
drops into the same chip floorplan. One layout is built at 6.6667 ns and judged twice: by ``tpg_sector_150`` and
``tpg_top_150`` at that period, and by ``tpg_sector`` and ``tpg_top`` at 7.2727 ns. Each level's functional and
MBIST constraints take the period from ``::grade_period``, which is 6.6667 ns unless ``constraints/grade_137.sdc``
was read first, so both grades share every other line. ``shift`` stays at 40 ns. The I/O delays stay at 2.9 ns on
the links and 3.3 ns on the primitives, counted from the registers' mean clock arrival as in the release.

The grade takes 0.606 ns from every full-cycle path. Timed as it stood, release 1.2's partition missed 6.6667 ns by
0.573 ns on 613 endpoints, and its top met it by 0.475 ns (the starting table is in the grade's run record). The
misses were wire driven by the smallest cells, which repair had left because the paths met 7.2727 ns, and the fixes
below went in at their cause.

- The die is fixed at release 1.2's 1020.00 x 1326.78 um. The grade's cells fill 52.5% of the core.
- A register that a port drives alone, or that alone drives a port, is moved next to its pin after global
  placement, so the port budget pays only for the pin's wire. The partition has 205 such registers, the top 67.
- Each level's synchronized reset reaches its registers through a buffer tree of fanout 8, built from the
  registers up by splitting them at the median of their longer extent, with each buffer at the centre of its group
  (drive 4 at the leaves, 8 and 16 above) and a root buffer next to the synchronizer's branches. The partition's
  functional reset has 4 levels to 3,044 registers and the top's 5 levels to 5,628. Repair may size the tree's
  buffers and mend the leaves' nets, but adds no buffer to the branches above them. It replaces the string of 32
  repair buffers that ran 5.1 ns in the release.
- The flow reads every extraction at each corner's capacitance, 1.12 and 0.88 times the nominal, as sign-off does.
  The release's flow read the nominal extraction at both corners and repaired setup to a margin of 0.25 ns to cover
  the difference, which was not enough at 6.6667 ns. Its Liberty views and clock latency tables are written at the
  corner's capacitance too.
- In ``mbist`` the case value of 1 is set on the registered mode (``u_mbist/mode``) instead of the ``mbist_mode``
  pin, so the pin's 30% budget is timed at speed.

The partition's link budgets are set again from the top at 6.6667 ns. In release 1.2's top, timed at 6.6667 ns, the
latest link input reached a partition pin 1.20 ns after the 2.9 ns outside delay (``link_data[35]`` of sector 2), and
the slowest ``link_ready`` took 0.71 ns from the partition pin to ``hit_ready``. With 0.1 ns for a changed top, the
partition's link inputs get 2.9 + 1.2 + 0.1 = 4.2 ns outside and ``link_ready`` 2.9 + 0.71 + 0.1 = 3.7 ns. Every
other partition port keeps half the period each way (3.333 ns), and the test pins 30% of the shift period.

=============================  ========  ==================  ==========
port                           dir       func, mbist (ns)    shift (ns)
=============================  ========  ==================  ==========
``link_valid``, ``link_data``  in        4.2                 12.0
``link_ready``                 out       3.7                 12.0
other partition ports          in, out   3.333               12.0
=============================  ========  ==================  ==========

The 137.5 MHz configurations keep the release's budgets of 3.636 ns at the partition ports. The partition's
constraints state 4.2 and 3.7 ns on the links in both grades, which is no easier than 3.636 ns.

The local time estimate of a sector that no link bounds advances by one clock period a cycle. Its step is sector
register 2 (Interface, Sector registers), reset to 800/11 for 137.5 MHz, and a 150 MHz part writes 200/3 before its
links carry traffic (integration notes, Reset).

Spare cells
-----------

Release 2.1 makes both levels ready for metal-only changes. A fault found after the base layers are made is then
fixed with cells already in the layout, by wires and vias on Metal1 and above, with every cell, its place and the
fill unchanged, and sign-off's frozen check ``base_layers`` judges the change. The RTL and the testbench are those
of release 2.0, so the design is the same cycle for cycle. Outlines, pins, macros, layers and budgets stay as they
are, and the new layout is signed off again at both grades.

Clusters
~~~~~~~~

A cluster holds 33 cells, about 450 um2, in four rows of 31.20 um (15.12 um high). It is the same in every place.

=======================================================  ====  ====================================================
cells                                                    each  what a change takes them for
=======================================================  ====  ====================================================
``sg13g2_sdfrbp_1``                                      2     a register, already on the clock tree and in a chain
``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_inv_2``  4     gating, inversion and small decodes
``sg13g2_xor2_1``, ``sg13g2_mux2_2``                     2     compares and selects
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``                   2     and-or and or-and terms
``sg13g2_buf_4``                                         2     a driver for a long new net
``sg13g2_antennanp``                                     2     a diode on a new net that breaks an antenna rule
``sg13g2_tielo``                                         6     the constant 0 on every spare input
``sg13g2_tiehi``                                         1     the constant 1 on the flops' ``RESET_B``
=======================================================  ====  ====================================================

This covers a fix of up to about ten gates and two registers in one place, and a larger one takes cells from the
next cluster.

Every spare input is tied, so that a change lifts it by metal alone. The gates have 44 inputs, and with the two
flops' ``D`` pins and the two diodes there are 48 loads, which six tie-low cells carry at 8 each. Eight is the
kit's fanout limit, which sign-off also holds on constant nets. The tie-high cell drives the flops' ``RESET_B``.
The diodes thus stand on a tie-low net, from which a change moves one to its own net. A spare flop has its ``CLK``
on the level's ``clk`` ahead of every clock gate, so the tree builder balances it with the registers around it,
``SCE`` on ``scan_en``, and ``SCD`` and ``Q`` in the chain of the column it stands in. The outputs of the spare
gates stay open.

The gates, diodes, tie cells and tie nets are ``dont_touch``, and the flops stay free for the tree builder. Every
cluster is placed at fixed sites at the floorplan, before global placement, so the logic is placed around it. The
floorplan writes the list of spare cells (name, master, place, orientation and status), and every later stage
checks the layout against it and checks that every spare input is still on its tie. A stage that loses, moves or
resizes a spare cell fails.

Grids
~~~~~

Each level spreads its clusters on a grid over the bounding box of its rows, and a cluster stands centred on its
grid point, snapped to the sites and rows.

==========  ======  ==============  ================  ===============  ==========
level       grid    rows from (um)  rows to (um)      pitch (um)       reach (um)
==========  ======  ==============  ================  ===============  ==========
tpg_sector  4 x 5   4.80, 7.56      1015.20, 1319.22  252.60 x 262.33  300
tpg_top     12 x 2  4.80, 7.56      4255.20, 740.88   354.20 x 366.66  400
==========  ======  ==============  ================  ===============  ==========

The reach is the largest Manhattan distance in um from any standard-cell site to the nearest cluster. With no
keep-out a site would lie at most half a pitch each way from a grid point, 126.3 + 131.2 = 257.5 um in the
partition and 177.1 + 183.3 = 360.4 um at the top, so both grids keep the reach with some room for the clusters
that must move.

No cluster may stand in these keep-outs:

- every macro with its 20 um halo, which covers the SRAMs of both levels and, at the top, the partitions,
- the rows in front of an SRAM's address, clock and enable pins, that is the box of those pins grown by the halo
  and 40 um more,
- a channel of at most 100 um between two stacked macros, which is the partition's tagger channel between the
  offset banks,
- every fence, which at the top are the BIST repeaters' fences.

The data and mask pins of an SRAM are spread over its whole edge, and the rows in front of them stay open to
clusters.

A grid point whose cluster would meet a keep-out is displaced. The clusters on free grid points are placed first,
and the displaced ones follow in grid order. For each of them the flow takes the sites farthest from every cluster
placed so far, finds the free place nearest each of those sites, and keeps the place after which the farthest site
is nearest. A tie goes to the place with the smallest sum of distances over all sites.

The reviewed plan moved a grid point inside a macro row east of the banks, and kept the rows in front of every
signal pin free (Design review, Review of the spare cells). The first run with that rule left a site 426 um from
any cluster in the partition, at the west end of the tagger channel, and 698 um at the top, under the primitive
buffer, and it pushed aside clusters whose own grid points were free. At the top no place could bring the rows
under the primitive buffer within 400 um (about 450 um at best) while the rows in front of all its pins were kept
free, because its data pins span its whole 784 um edge and it stands 60 um above the core's edge. The hazard that
the review found lies at the address, clock and enable pins, where the input diodes and the hold delay cells sit,
so the keep-out covers those pins only, and a displaced cluster goes where it keeps the reach shortest.

==========  ==========  =========  ==============================================================
level       on a point  displaced  farthest site
==========  ==========  =========  ==============================================================
tpg_sector  12          8          258.0 um, at (134.64, 463.05) in the tagger channel
tpg_top     21          3          341.1 um, at (2129.52, 372.33) over the ring centre table
==========  ==========  =========  ==============================================================

In the partition ``spare_0_1``, ``spare_1_1``, ``spare_0_2``, ``spare_1_2``, ``spare_2_2``, ``spare_0_4``,
``spare_1_4`` and ``spare_2_4`` are displaced. Three of them stand in the south region under the odd offset bank,
one at the east mouth of the tagger channel, and the others in the vote band under the even mask bank's data pins
and towards the north-east corner. At the top ``spare_5_0`` (2351.04, 15.12) and ``spare_6_0`` (1823.04, 64.26)
stand beside the primitive buffer's address pins and ``spare_7_0`` (2693.76, 238.14) east of the ring centre table.

Budgets
~~~~~~~

===================  =============================  ======================================
item                 tpg_sector                     tpg_top
===================  =============================  ======================================
clusters             20                             24
spare cells          660                            792
area                 8,999 um2 (0.68% of the core)  10,799 um2 (0.35% of the strip's rows)
spare flops          40                             48
chains               8 of 414                       15 of 376 and 1 of 367
flops in the chains  3,312                          6,007
===================  =============================  ======================================

- The spares take 0.68 points of the partition's core, so we expected about 53.1% utilization over release 2.0's
  52.4%. The hand-off layout reads 53.2%, inside 52% within 1.5 points, on the same die of 1020.00 x 1326.78 um
  with the same pins.
- The spare flops join the chain of the column that they stand in, and chain 47 takes 16 of them. Every chain
  stays below 500.
- The spare flops add about 0.16 mW per partition and 0.19 mW at the top at 150 MHz, about 0.8 mW for the chip
  (est.), mostly their own clock energy of about 21.7 fJ a cycle each. Their inputs are constant, so they add no
  switching power and no timing path beyond the chain.

The project's own floorplan check holds each level to this section on its placed and its hand-off layout. It
checks that every cluster is complete and at its grid point or displaced from a keep-out, that none stands in a
keep-out or on another cluster, that every spare input is on a tie of its own cluster with at most 8 loads a tie,
that the flops' ``CLK`` traces to ``clk`` through no clock gate and ``SCE`` to ``scan_en``, that every spare flop is
in a chain of at most 500, and the reach. CI runs it on both levels' placement and on six bad inputs, each of which
must fail on its own item.

A metal-only change is made on a copy of the level's routed hand-off database by a stage that routes only the nets
whose pins the change moves and holds every other wire. It fixes an antenna violation only by the router's layer
changes or by moving a spare diode onto the net. The change is judged by a sign-off configuration of its own, whose
``[frozen]`` table keeps ``base_layers`` against the release database (integration notes, Metal-only changes). A
change of the partition that leaves the top unchanged gives the top no frozen table, and the top's files are
compared with the base release's by digest instead. The stage was tried once on the partition, and the trial is not
part of the released design.

Channel disable (release 2.2)
-----------------------------

A hot or flashing photomultiplier cannot be taken out of the trigger cleanly in release 2.1. A zero vote mask stops
its votes, but its hits still add to the multiplicity, and an offset of 32768 or more makes every hit of the channel
late, which fills the late count that shows a mistimed TDC board. Release 2.2 takes bit 15 of a channel's offset
entry as its disable (Interface, Channel disable). It is a metal-only change on release 2.1's base layers, made from
the partition's spare cells, and the four partitions take the same change, since they are one hardened block. The
top's own layout does not change.

In each lane the register that holds the tagger's valid, ``tag_valid`` in ``sector_tagger``, takes ``valid &&
!offset[offset_parity][15]`` in place of ``valid``. The parity is the lane's bank select at the stage of the banks'
read data, so the bit comes from the bank that the lane read. Lane 0 reads port A of both offset banks and lane 1
port B. In the netlist synthesis kept one register for each lane's ``tag_valid``, which takes its ``D`` from
``hit_valid`` of the tables.

======================  ============================  ========================================================
lane                    cell                          inputs
======================  ============================  ========================================================
0                       ``spare_0_2_mux2_2_0``        ``a_dout_q[15]`` of both offset banks, ``hit_offset_parity[0]``
0                       ``spare_0_2_inv_2_0``         ``hit_valid[0]``
0                       ``spare_0_2_nor2_2_0``        the inverter and the mux, into ``u_tagger0/tag_valid``
1                       ``spare_0_2_mux2_2_1``        ``b_dout_q[15]`` of both offset banks, ``hit_offset_parity[1]``
1                       ``spare_0_2_inv_2_1``         ``hit_valid[1]``
1                       ``spare_0_2_nor2_2_1``        the inverter and the mux, into ``u_tagger1/tag_valid``
======================  ============================  ========================================================

No flop is added, so the chains and the clock tree stay as they are. Bit 15 is the east end of each bank's data
pins, so the four read data registers of bit 15 stand at the east end of the offset banks, 30 to 50 um from the
cluster ``spare_0_2``, which gives every cell. The lanes' valid and bank select registers and both ``tag_valid``
registers stand 350 to 420 um north of it, so the change lays about 3.7 mm of new wire, most of it on those six
nets. Those paths start with more than 5 ns of setup slack at 150 MHz. The change may cost the partition at most
0.1 ns of setup at 150 MHz (from +0.256 ns), and its hold must stay at or above release 2.1's +0.036 ns.

The change file (``eco/tpg_sector_disable.change``) names every spare cell and would name any diode. The metal-only
change stage routes only the nets that the change touches, 17 in all, and holds every other wire. Release 2.2 kept
release 2.1's RTL, testbench and cases, so that make rebuilt release 2.1's database, the change's start, and carried
the change's RTL, model, testbench and cases as a patch that make applied to a copy of the sources. The change file,
the patch and the configurations below are in release 2.2's commit. Main now holds the disable in its own RTL, model,
testbenches and cases, and release 2.2 is built from its commit (README, Release 2.2).

The change's database is release 2.2's partition hand-off stage. Its GDS, LEF, Liberty, netlist, SPEF and SDC are
written from it by the rules that write release 2.1's, and the top's configurations of release 2.2, flat timing and
the netlist runs read those. The spare check on it takes the six cells as used and holds every other spare to the
plan.

==========================  =====================  ====================================  ==========================================
configuration               level and grade        frozen start                          own goals
==========================  =====================  ====================================  ==========================================
``tpg_sector_disable_150``  partition, 6.6667 ns   release 2.1's partition hand-off DEF  no cell added, removed, resized or moved,
                                                                                         at most 17 nets rerouted
``tpg_sector_disable``      partition, 7.2727 ns   the same                              the same
``tpg_top_disable_150``     top, 6.6667 ns         release 2.1's top DEF                 no cell and no net changed
``tpg_top_disable``         top, 7.2727 ns         the same                              the same
==========================  =====================  ====================================  ==========================================

The partition's configurations keep ``base_layers``, ``placement``, ``clock_tree``, ``ports``, ``pins``,
``pin_order``, ``outline`` and ``logic``, with both ``tag_valid`` registers under ``except``. The top's keep every
item, ``logic`` and ``netlist`` included. Each configuration carries the locked limits of its level and grade.

Power recovery (release 3.0)
----------------------------

Release 3.0 lowers the core's power on the sustained workload at both grades, placed and routed again from RTL on
the outlines of release 2.1, and holds the channel disable in its RTL. Every other target stands.

Sign-off's power check of release 2.2 gave 30.31 mW for a partition and 134.56 mW for the core at 150 MHz. The two
grades differ by the ratio of their frequencies, so every saving must come from switched capacitance. The SRAM reads
of the workload (10,400 hits in 6,787 cycles, each reading one offset and one mask bank) and the table writes set a
floor of about 9.8 mW in each partition. The goals, at most 29.1 mW and 26.7 mW for a partition and 129.2 mW and
118.5 mW for the core, take about 4% off release 2.2.

The measures follow a breakdown of sign-off's per-instance power by group (run record Power recovery):

- Registers that hold are clocked through a gate with a test enable (``tpg_clock_gate``), only where the RTL already
  loads them under an enable or where their next value assumes that the gate opened, and in groups of four flops or
  more. The vote counters share a gate per pair of candidates, opened by a vote of either lane for one of the pair
  or by the slot's close, with the enable taken from the stage 7 registers, since the gate sees its clock before
  the counters do. The spare flops stay ungated.
- A power recovery step sizes cells down on paths with slack after the repair on global routes, keeping 0.15 ns in
  hand at the partition and 0.4 ns at the top, and hold is repaired after it.
- The partition's clock tree is built of ``sg13g2_buf_2`` and ``sg13g2_buf_4``, and the SRAMs lead their read data
  registers by 0.5 ns.
- The SRAM input delay cells are chosen on the routed extraction, in a stage after the ECO round. An input takes a
  cell where it holds less than the level's hold floor plus 0.1 ns.
- The reset trees' cells are kept from sizing, as their nets are, and start at ``sg13g2_buf_2``.

A measure may spend setup down to +0.10 ns at 150 MHz at each level and in the flat run. Hold stays at or above
+0.036 ns in the partition and +0.077 ns at the top, and the partition's utilization within 52% plus or minus 1.5
points.
