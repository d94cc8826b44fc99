Integration
===========

The core ``tpg_top`` is placed on the chip as one hard block. It holds the four sector partitions ``tpg_sector`` in a
row along its north edge and the top logic with its two SRAMs in a strip along its south edge. It runs on one clock,
``clk`` at 150 MHz (6.6667 ns) from release 2.0 on, or at 137.5 MHz (7.2727 ns) on the same layout, and one supply
pair, VDD and VSS at 1.2 V. The pad ring, the link deserializers and the L0 serializer belong to the I/O team and
lie outside the core. What the ports do is specified in Interface, and how the core is laid out, clocked and
budgeted in Plan.

Tables that depend on the layout are written by ``make integration-figures`` from the hand-off files, between
comment lines that mark them. Each table names the layout it was read from, and is refreshed whenever a new layout
is handed off.

Outline
-------

.. begin figures: outline

From the hand-off of the layout at commit ``fa82371`` (tpg_top from its sram stage, tpg_sector from its sram stage),
as ``make integration-figures`` read it.

==========  =================  ==========  =====
level       outline (um)       area (mm2)  stage
==========  =================  ==========  =====
tpg_top     4260.00 x 2130.00  9.074       sram
tpg_sector  1020.00 x 1326.78  1.353       sram
==========  =================  ==========  =====

.. end figures: outline

The core is a plain rectangle with its origin at the lower left corner. Its abstract is drawn in the orientation
R0, with the functional pins on the south edge, which faces the deserializers and the serializer.

Pins
----

Every functional pin is on the south edge, in the I/O team's order from west to east: the links of sectors 0 and
1, then ``clk``, ``rst_n``, ``prim_ready``, ``prim_valid`` and ``prim_data[0..63]``, then the links of sectors 2
and 3. Each link pin stands right under the partition pin that it feeds, so a link runs straight north through the
strip with no register at the top. The north edge has no pins.

.. begin figures: south pins

From the hand-off of the layout at commit ``fa82371`` (tpg_top from its sram stage, tpg_sector from its sram stage),
as ``make integration-figures`` read it. Positions are pin centres in x from the core's west edge.

==========================  ====  =================  =================  =========  =======  ==========  ======
group                       pins  first              last               from (um)  to (um)  pitch (um)  layer
==========================  ====  =================  =================  =========  =======  ==========  ======
link 0 (sector 0, link 0)   34    ``hit_valid[0]``   ``hit_ready[0]``   50.40      97.92    1.44        Metal4
link 1 (sector 0, link 1)   34    ``hit_valid[1]``   ``hit_ready[1]``   110.88     158.40   1.44        Metal4
link 2 (sector 0, link 2)   34    ``hit_valid[2]``   ``hit_ready[2]``   702.72     750.24   1.44        Metal4
link 3 (sector 0, link 3)   34    ``hit_valid[3]``   ``hit_ready[3]``   763.20     810.72   1.44        Metal4
link 4 (sector 1, link 0)   34    ``hit_valid[4]``   ``hit_ready[4]``   1100.16    1147.68  1.44        Metal4
link 5 (sector 1, link 1)   34    ``hit_valid[5]``   ``hit_ready[5]``   1160.64    1208.16  1.44        Metal4
link 6 (sector 1, link 2)   34    ``hit_valid[6]``   ``hit_ready[6]``   1752.48    1800.00  1.44        Metal4
link 7 (sector 1, link 3)   34    ``hit_valid[7]``   ``hit_ready[7]``   1812.96    1860.48  1.44        Metal4
clk                         1     ``clk``            ``clk``            1956.96    1956.96              Metal4
rst_n                       1     ``rst_n``          ``rst_n``          1958.40    1958.40              Metal4
prim_ready                  1     ``prim_ready``     ``prim_ready``     1959.84    1959.84              Metal4
prim_valid                  1     ``prim_valid``     ``prim_valid``     1961.28    1961.28              Metal4
prim_data                   64    ``prim_data[0]``   ``prim_data[63]``  1962.72    2053.44  1.44        Metal4
link 8 (sector 2, link 0)   34    ``hit_valid[8]``   ``hit_ready[8]``   2149.92    2197.44  1.44        Metal4
link 9 (sector 2, link 1)   34    ``hit_valid[9]``   ``hit_ready[9]``   2210.40    2257.92  1.44        Metal4
link 10 (sector 2, link 2)  34    ``hit_valid[10]``  ``hit_ready[10]``  2802.24    2849.76  1.44        Metal4
link 11 (sector 2, link 3)  34    ``hit_valid[11]``  ``hit_ready[11]``  2862.72    2910.24  1.44        Metal4
link 12 (sector 3, link 0)  34    ``hit_valid[12]``  ``hit_ready[12]``  3199.68    3247.20  1.44        Metal4
link 13 (sector 3, link 1)  34    ``hit_valid[13]``  ``hit_ready[13]``  3260.16    3307.68  1.44        Metal4
link 14 (sector 3, link 2)  34    ``hit_valid[14]``  ``hit_ready[14]``  3852.00    3899.52  1.44        Metal4
link 15 (sector 3, link 3)  34    ``hit_valid[15]``  ``hit_ready[15]``  3912.48    3960.00  1.44        Metal4
==========================  ====  =================  =================  =========  =======  ==========  ======

.. end figures: south pins

The MBIST and test pins are on the west and east edges of the strip. Each sector's eight scan chains enter on the
side nearer to it.

.. begin figures: side pins

From the hand-off of the layout at commit ``fa82371`` (tpg_top from its sram stage, tpg_sector from its sram stage),
as ``make integration-figures`` read it. Positions are pin centres in y from the core's south edge.

====  ================  ====  =======================  =======================  =========  =======  ==========  ======
edge  group             pins  first                    last                     from (um)  to (um)  pitch (um)  layer
====  ================  ====  =======================  =======================  =========  =======  ==========  ======
west  mbist_mode        1     ``mbist_mode``           ``mbist_mode``           106.68     106.68               Metal3
west  mbist_start       1     ``mbist_start``          ``mbist_start``          115.08     115.08               Metal3
west  mbist_done        1     ``mbist_done``           ``mbist_done``           123.48     123.48               Metal3
west  mbist_fail        1     ``mbist_fail``           ``mbist_fail``           131.88     131.88               Metal3
west  mbist_fail_macro  5     ``mbist_fail_macro[0]``  ``mbist_fail_macro[4]``  140.28     173.88   8.40        Metal3
west  mbist_fail_addr   8     ``mbist_fail_addr[0]``   ``mbist_fail_addr[7]``   182.28     241.08   8.40        Metal3
west  scan_in           16    ``scan_in[0]``           ``scan_in[15]``          249.48     375.48   8.40        Metal3
west  scan_out          16    ``scan_out[0]``          ``scan_out[15]``         383.88     509.88   8.40        Metal3
west  scan_in           8     ``scan_in[32]``          ``scan_in[39]``          518.28     577.08   8.40        Metal3
west  scan_out          8     ``scan_out[32]``         ``scan_out[39]``         585.48     644.28   8.40        Metal3
east  test_mode         1     ``test_mode``            ``test_mode``            169.68     169.68               Metal3
east  scan_en           1     ``scan_en``              ``scan_en``              178.08     178.08               Metal3
east  scan_in           16    ``scan_in[16]``          ``scan_in[31]``          186.48     312.48   8.40        Metal3
east  scan_out          16    ``scan_out[16]``         ``scan_out[31]``         320.88     446.88   8.40        Metal3
east  scan_in           8     ``scan_in[40]``          ``scan_in[47]``          455.28     514.08   8.40        Metal3
east  scan_out          8     ``scan_out[40]``         ``scan_out[47]``         522.48     581.28   8.40        Metal3
====  ================  ====  =======================  =======================  =========  =======  ==========  ======

.. end figures: side pins

Every input is timed with a drive-4 buffer (``sg13g2_buf_4``) at the pin, ``clk`` with a drive-8 buffer
(``sg13g2_buf_8``), and every output with a load of 10 fF. A signal must reach a pin on the layer that the table
gives, from outside the outline.

Port budgets
~~~~~~~~~~~~

The budgets of the core's ports are the outside share of the period. They count from the mean clock arrival at the
core's registers (see Clock), so the deserializers and the serializer must be clocked against that arrival, not
against the edge at the ``clk`` pin. Every minimum delay is 0.

The layout is built for 150 MHz and signed off at both grades. The grades differ only on the MBIST and test pins,
whose budget is 30% of the period.

=================================================  ===  ============  ============  ============
port                                               dir  150 MHz       137.5 MHz     shift
=================================================  ===  ============  ============  ============
``hit_valid``, ``hit_data``                        in   2.9 ns        2.9 ns        12.0 ns
``hit_ready``                                      out  2.9 ns        2.9 ns        12.0 ns
``prim_ready``                                     in   3.3 ns        3.3 ns        12.0 ns
``prim_valid``, ``prim_data``                      out  3.3 ns        3.3 ns        12.0 ns
``mbist_mode``, ``mbist_start``                    in   2.0 ns        2.18 ns       12.0 ns
``mbist_done``, ``mbist_fail``, ``mbist_fail_*``   out  2.0 ns        2.18 ns       12.0 ns
``test_mode``, ``scan_en``, ``scan_in``            in   2.0 ns        2.18 ns       12.0 ns
``scan_out``                                       out  2.0 ns        2.18 ns       12.0 ns
``rst_n``                                          in   asynchronous  asynchronous  asynchronous
=================================================  ===  ============  ============  ============

The columns of the two grades hold ``func`` and ``mbist``. The 2.0 ns, 2.18 ns and 12.0 ns are 30% of 6.6667 ns,
7.2727 ns and the shift period of 40 ns.

Clock
-----

``clk`` enters at the south edge between sector 1's and sector 2's links. The top's tree drives the top's registers,
the two top SRAMs and the four partitions' ``clk`` pins. Each partition has its own tree behind its pin. The top
puts delay cells in front of each partition pin, so that at the slow corner the partition's mean register sees the
clock at the top registers' mean arrival. The top's figure in the table below is therefore the core's insertion
delay for the registers of both levels, as the tree aims it at the slow corner. On the hand-off layout the flat
run at 150 MHz puts the partitions' mean registers 0.18 ns before to 0.04 ns after the top's at the slow corner, and
0.05 to 0.22 ns before them at the fast one (run record Write order and reset repairs).

Each figure is the late arrival of the rising edge at every flip-flop, from the level's ``clk`` pin, on the hand-off
layout with its extraction and the libraries of one corner, with a 0.15 ns transition at the pin. SRAM clock pins
and the partitions' ``clk`` pins are not counted. The partition's mean is the latency that the top balances its
pins against. The SRAMs of both levels are clocked at least 0.4 ns ahead of their read data registers (see Plan,
Clocking).

.. begin figures: clock

From the hand-off of the layout at commit ``fa82371`` (tpg_top from its sram stage, tpg_sector from its sram stage),
as ``make integration-figures`` read it. Times are in ns from the level's clk pin.

==========  ======  =========  =====  ========  ======  ======
level       corner  registers  mean   earliest  latest  spread
==========  ======  =========  =====  ========  ======  ======
tpg_sector  slow    3,324      2.014  1.858     2.659   0.801
tpg_sector  typ     3,324      1.246  1.159     1.662   0.503
tpg_sector  fast    3,324      0.803  0.735     1.095   0.360
tpg_top     slow    6,007      4.005  3.865     4.677   0.811
tpg_top     typ     6,007      2.599  2.497     3.031   0.535
tpg_top     fast    6,007      1.799  1.717     2.102   0.384
==========  ======  =========  =====  ========  ======  ======

.. end figures: clock

In ``shift`` the clock runs at 25 MHz (40 ns) on the same tree, and the clock gates pass it through their test
enable.

Reset
-----

``rst_n`` is active low and asynchronous. It clears the registers at once when it falls, except those on the way to the
table SRAMs, which take it at the next clock edge (Interface, Reset), and each level releases it through its own
two-flop synchronizer: ``u_func_reset`` and ``u_bist_reset`` at the top, ``u_reset_function`` and
``u_reset_memory`` in each partition. The pad needs no timing relation to ``clk``. Inside the core only the reset
net is bounded, from the pin to every synchronizer of both levels: 3.6 ns at speed, of which 1.2 ns lie inside a
partition. In ``shift`` it reaches every register directly and is bounded to 12 ns, of which 9.6 ns lie inside a
partition.

A reset keeps the SRAM contents. While the logic behind a port is in reset, ``hit_ready`` and ``prim_valid`` are low,
so the core neither takes nor offers a transfer. ``hit_ready`` rises within four cycles of the release of
``rst_n``. The clock must run for at least three cycles while ``rst_n`` is low, so that a high ``mbist_mode`` reaches
the partitions' reset hold before the release.

The registers return to their reset values, among them the step of the local time estimate in sector register 2,
which resets to one clock period at 137.5 MHz (Interface, Sector registers). A 150 MHz part must therefore write
200/3 (0x4223) into register 2 of every sector after each reset and each MBIST run, before the start markers.

``test_mode`` bypasses the synchronizers for scan test, so it may change only while ``rst_n`` is low.

Mode pins
---------

The mode pins are synchronous inputs with the budgets above. In functional use ``mbist_mode``, ``mbist_start``,
``test_mode`` and ``scan_en`` are held low.

MBIST
~~~~~

1. Raise ``mbist_mode``. The functional logic of both levels is held in reset within four cycles.
2. Raise ``mbist_start``. Its rising edge starts March C- on all 18 SRAMs at once, on port A and then on port B of
   the two-port macros. A test that finds no miscompare ends 5,143 cycles after its start (Interface, MBIST).
3. Wait for ``mbist_done``. If ``mbist_fail`` is high, the test stopped at the first miscompare, and
   ``mbist_fail_macro`` and ``mbist_fail_addr`` give the macro and the address of that read (the lowest macro id
   when several fail in one read). Macro ids are listed in Interface, MBIST.
4. Lower ``mbist_start`` and then ``mbist_mode``. ``mbist_done`` falls within four cycles, the functional logic is
   released within six cycles and ``hit_ready`` rises within eight.
5. Load the sector tables and the ring centre table again through the links, because the test overwrote them. A
   150 MHz part also writes 0x4223 into register 2 of every sector before the start markers (see Reset).

A fall of ``mbist_mode`` during a test stops it.

Scan
~~~~

The core has 48 chains. Chains 8s to 8s + 7 run through sector s and chains 32 to 47 through the top. A partition
chain holds 414 flops and a top chain 376, except one of 367. With the spare flops (see Spare cells) the chains
hold 4 x 3,312 + 6,007 = 19,255 flops in all. The scan shift simulation flushes every chain.

1. With ``rst_n`` low, raise ``test_mode`` and hold it for the whole test.
2. Raise ``rst_n``. With the synchronizers bypassed, ``rst_n`` now reaches every register straight from the pin, so
   the tester changes it only while the clock stands.
3. Raise ``scan_en`` and shift at up to 25 MHz.
4. Lower ``scan_en`` for a capture cycle at the same rate, then shift again.
5. Lower ``rst_n``, then ``test_mode``, before functional use.

Power
-----

The core is powered on TopMetal2. Its straps run east to west across the whole outline, VDD and VSS alternating,
and end on the west and east edges, where the pad ring feeds both ends of every strap. The straps join the
partitions' TopMetal1 stripes at every crossing and the strip's Metal4 stripes through stacked vias. The sign-off
IR analysis takes every strap end as a source, so a strap fed at one end only is outside what was analysed.

.. begin figures: supplies

From the hand-off of the layout at commit ``fa82371`` (tpg_top from its sram stage, tpg_sector from its sram stage),
as ``make integration-figures`` read it. A strap's position is that of its lower or left edge.

==========  ===  =========  =========  ======  ==========  ==========  =============
level       net  layer      direction  straps  width (um)  pitch (um)  first at (um)
==========  ===  =========  =========  ======  ==========  ==========  =============
tpg_top     VDD  TopMetal2  across     21      10.00       100.80      78.16
tpg_top     VSS  TopMetal2  across     21      10.00       100.80      27.76
tpg_sector  VDD  TopMetal1  up         13      2.20        75.60       55.10
tpg_sector  VSS  TopMetal1  up         14      2.20        75.60       17.30
==========  ===  =========  =========  ======  ==========  ==========  =============

.. end figures: supplies

The specification allows 3% of static IR drop in the core. The plan shares it out as 2% (24 mV) inside a partition
and 1% (12 mV) at the top, because the drops of the two levels add. The sign-off runs of the layout at the 52%
outline measured 0.12% in the partition and 0.48% at the top, at 121.4 mW for the core on the testbench workload
(Fourth sign-off of the partition, Sign-off of the top at the 52% outline). Sign-off's power check of the top counts
each partition instance at the power of the partition's own sign-off run, so the top's figure is that of the whole
core and not of the top's own cells alone. The drop of the pad ring and the package comes on top and is the chip's
own.

Blockages and layers
--------------------

The core routes its signals on Metal1 to TopMetal1 (the partitions on Metal1 to Metal5), and its supply straps lie
on TopMetal2. Its abstract blocks every layer over the whole outline, so nothing of the chip may be routed over the
core, and the chip reaches the core only at its pins and at the strap ends.

.. begin figures: blockages

From the hand-off of the layout at commit ``fa82371`` (tpg_top from its sram stage, tpg_sector from its sram stage),
as ``make integration-figures`` read it.

==========  ============================================================  ===============
level       blocked over the whole outline                                blocked in part
==========  ============================================================  ===============
tpg_top     Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2  none
tpg_sector  Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1             none
==========  ============================================================  ===============

.. end figures: blockages

Spare cells
-----------

Both levels carry clusters of spare cells, so that a fault found after the base layers are made can be fixed with
wires and vias alone. Every cluster holds the same 33 cells in four rows, 31.20 x 15.12 um.

=======================================================  ====  ==================================================
cells                                                    each  use
=======================================================  ====  ==================================================
``sg13g2_sdfrbp_1``                                      2     a register, already on the clock and in a chain
``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_inv_2``  4     gating, inversion and small decodes
``sg13g2_xor2_1``, ``sg13g2_mux2_2``                     2     compares and selects
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``                   2     and-or and or-and terms
``sg13g2_buf_4``                                         2     a driver for a long new net
``sg13g2_antennanp``                                     2     a diode for a new net, since a change adds no cell
``sg13g2_tielo``                                         6     the constant 0 on every spare input
``sg13g2_tiehi``                                         1     the constant 1 on the flops' ``RESET_B``
=======================================================  ====  ==================================================

A cluster is named ``spare_I_J`` after its grid column ``I`` and row ``J``. Its cells are named
``spare_I_J_KIND_N`` (for example ``spare_2_3_nand2_2_1``) and its tie nets ``spare_I_J_tielo_K_net`` and
``spare_I_J_tiehi_0_net``. The partition's clusters are part of the hardened block, so each of the four sectors
holds all 20 of them.

The cells are connected so that a change can take any of them by metal alone:

- The 44 gate inputs, the flops' ``D`` pins and the two diodes hang on the six tie-low cells, 8 loads on each,
  which is the kit's fanout limit and also sign-off's on constant nets. A change lifts an input off its tie net.
- The tie-high cell drives the two flops' ``RESET_B``.
- A spare flop has its ``CLK`` on the level's ``clk`` net ahead of every clock gate, so the clock tree balances it
  with the registers around it. ``SCE`` is on ``scan_en``, and ``SCD`` and ``Q`` are stitched into the scan chain of
  the column that the flop stands in.
- The outputs of the spare gates are open.

Every spare cell is placed at a fixed site at the floorplan, before global placement, so the logic is placed
around the clusters and no later stage moves them. The gates, diodes, tie cells and tie nets are ``dont_touch``,
so repair neither sizes nor buffers them. The flops stay free for the clock tree builder. Every stage of the flow
compares the spare cells with the floorplan's list (name, master, place, orientation and status) and checks that
every spare input is still on its tie, and a stage that loses, moves or resizes a spare cell fails.

==========  ========  ==============  ===========  ==========  ======================================
level       clusters  grid            spare cells  area (um2)  farthest site from a cluster (limit)
==========  ========  ==============  ===========  ==========  ======================================
tpg_sector  20        4 x 5, core     660          8,999       258.0 um (300 um)
tpg_top     24        12 x 2, strip   792          10,799      341.1 um (400 um)
==========  ========  ==============  ===========  ==========  ======================================

Distances are Manhattan, over every standard-cell site of the level. A cluster stands on its grid point unless that
point falls in a macro, its halo, the rows in front of an SRAM's address, clock and enable pins, a channel between
stacked macros or a fence. Such a cluster is moved to keep the farthest site near (Plan, Spare cells). The table
below gives the place of every cluster.

.. begin figures: spares

From the hand-off of the layout at commit ``fa82371`` (tpg_top from its sram stage, tpg_sector from its sram stage),
as ``make integration-figures`` read it. A cluster's place is its south-west cell's origin in the level's own
coordinates.

==========  ==========  =======  =======  =====
level       cluster     x (um)   y (um)   cells
==========  ==========  =======  =======  =====
tpg_sector  spare_0_0   115.68   132.30   33
tpg_sector  spare_1_0   368.16   132.30   33
tpg_sector  spare_2_0   620.64   132.30   33
tpg_sector  spare_3_0   873.12   132.30   33
tpg_sector  spare_0_1   152.64   207.90   33
tpg_sector  spare_1_1   18.24    207.90   33
tpg_sector  spare_2_1   620.64   393.12   33
tpg_sector  spare_3_1   873.12   393.12   33
tpg_sector  spare_0_2   450.24   457.38   33
tpg_sector  spare_1_2   219.84   1137.78  33
tpg_sector  spare_2_2   536.64   1092.42  33
tpg_sector  spare_3_2   873.12   657.72   33
tpg_sector  spare_0_3   115.68   918.54   33
tpg_sector  spare_1_3   368.16   918.54   33
tpg_sector  spare_2_3   620.64   918.54   33
tpg_sector  spare_3_3   873.12   918.54   33
tpg_sector  spare_0_4   85.44    207.90   33
tpg_sector  spare_1_4   732.00   1296.54  33
tpg_sector  spare_2_4   8.64     1081.08  33
tpg_sector  spare_3_4   873.12   1179.36  33
tpg_top     spare_0_0   166.08   185.22   33
tpg_top     spare_1_0   520.32   185.22   33
tpg_top     spare_2_0   874.56   185.22   33
tpg_top     spare_3_0   1228.80  185.22   33
tpg_top     spare_4_0   1583.04  185.22   33
tpg_top     spare_5_0   2351.04  15.12    33
tpg_top     spare_6_0   1823.04  64.26    33
tpg_top     spare_7_0   2693.76  238.14   33
tpg_top     spare_8_0   3000.00  185.22   33
tpg_top     spare_9_0   3354.24  185.22   33
tpg_top     spare_10_0  3708.48  185.22   33
tpg_top     spare_11_0  4062.72  185.22   33
tpg_top     spare_0_1   166.08   551.88   33
tpg_top     spare_1_1   520.32   551.88   33
tpg_top     spare_2_1   874.56   551.88   33
tpg_top     spare_3_1   1228.80  551.88   33
tpg_top     spare_4_1   1583.04  551.88   33
tpg_top     spare_5_1   1937.28  551.88   33
tpg_top     spare_6_1   2291.52  551.88   33
tpg_top     spare_7_1   2645.76  551.88   33
tpg_top     spare_8_1   3000.00  551.88   33
tpg_top     spare_9_1   3354.24  551.88   33
tpg_top     spare_10_1  3708.48  551.88   33
tpg_top     spare_11_1  4062.72  551.88   33
==========  ==========  =======  =======  =====

.. end figures: spares

Metal-only changes
------------------

A metal-only change reconnects pins of cells already in the layout, spare cells for the most part, with every cell,
its place and the fill unchanged. It is written as a change file with one edit a line:

.. code-block:: text

   connect INST PIN NET
   disconnect INST PIN
   release NET

A net name that the layout does not hold makes a new net, and a net written ``INST:PIN`` is the one on that pin in
the start. ``release`` routes a neighbour net again where its held wire blocks the way into a pin, and the net
counts as rerouted. The change stage works on a copy of the level's hand-off database and keeps the hand-off DEF
beside it as the start.

- It applies the edits to the copy and routes only the nets whose pins changed. The wiring of every other net is
  held during the route, so no neighbour and no clock trunk moves.
- An antenna violation on a changed net is fixed only by the router's layer changes, or by a spare diode that the
  change file moves from its tie-low net onto the net. A violation that remains fails the stage, which names the
  nearest free diode.
- The stage fails if any instance (fill included) or the wiring of any net outside the change differs from the
  start, on a router violation, on an antenna violation, and on a spare input off its tie that the change file did
  not name.

The change is judged by a sign-off configuration of its own (``tpg_sector_change`` for the partition), which
includes the level's locked limits of the 150 MHz grade. Its ``[frozen]`` table takes the start's DEF and keeps
``base_layers``, ``placement``, ``logic``, ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and ``outline``, with
TopVia1, TopMetal1, TopVia2 and TopMetal2 held as well, since the power grid's upper layers carry no signal wire.
Its goals allow no cell added, removed, resized or moved, and no more nets routed again than the change touches. A
change that mends a fault alters the logic of some registers, which the table then lists as exceptions with the
reason.

``make tpg_sector-change-signoff`` runs the checks that judge a change, each in a folder of its own: the frozen
table with placement and the goals, antennas, routing, the timing checks and equivalence. A change that goes to
the masks also needs sign-off's DRC and LVS on the change's GDS. A change of the partition reaches all four
sectors.

A change of the partition leaves the top's own layout as it is, and the top is then judged without a ``[frozen]``
table. Sign-off's frozen check refuses a start that is byte for byte the layout it judges, and that is what such a
change leaves at the top. The top's configurations of the change are the level's own, with the partition's LEF,
Liberty, GDS and sign-off report taken from the change. The top's files are then compared with the base release's
by their sha256 digests:

- The top's DEF, netlist, LEF, the SPEF of each corner and the SDC of each mode must have the base release's
  digests.
- The top's GDS and Liberty views take in the changed partition, so their digests differ. Written again by the
  same rules with the base release's partition files, they must have the base release's digests.

A digest that differs means that the top's own layout changed, and the change is then judged at the top as at the
partition, with a frozen table against the base release's DEF.

The stage was first tried on the partition with a spare ``sg13g2_buf_4`` put into an existing net with more than
250 um of new wire on each side, so that the antenna rules are exercised (run record Metal-only change trial,
``make tpg_sector-change-trial``). The trial keeps the function and is not part of a released layout.

Release 2.2, the channel disable, was the first change that went to the masks (run record Channel disable). In its
commit ``make disable-layout`` runs the change file, ``eco/tpg_sector_disable.change``, and makes the change's
database the partition's hand-off stage of release 2.2: the GDS, LEF, Liberty, SPEF, netlist and SDC in
``build/disable/handoff/tpg_sector`` are written from it by the same rules as release 2.1's, and the top's folder
``build/disable/handoff/tpg_top`` is written by the rules of release 2.1 from release 2.1's top layout with the
changed partition's views and GDS. The top's own layout does not change, and the partition's abstract is the same
file. The top's Liberty views move by a few picoseconds, because the partition's Liberty does (the arcs of
``bist_data``, whose BIST compare now shares the bit-15 read data nets with the change); written again with release
2.1's partition views, the same rules give release 2.1's top views bit for bit. Its four sign-off configurations
(``tpg_sector_disable_150``, ``tpg_sector_disable``, ``tpg_top_disable_150`` and ``tpg_top_disable``) keep the
frozen table against release 2.1's DEFs, the partition's with both ``tag_valid`` registers under ``except``, and run
every check of a release, DRC and LVS included. Release 2.2 came before the digest rule above, so its top DEF
carries one comment line that lets the frozen check compare it with release 2.1's. ``make signoff-disable`` and
``make disable-checks`` run the sign-off and the project's own checks on release 2.2's files. Main now holds the
disable in its RTL, and the change file, the configurations and these targets stay in release 2.2's commit
(README, Release 2.2).

Hand-off
--------

``make handoff`` writes one folder for each level, ``build/handoff/tpg_top`` and ``build/handoff/tpg_sector``, from
a clean checkout. The top is handed off from its final stage and the partition from its ECO round, which repairs
the last hold misses on the routed database. The file ``stage`` in each folder names that stage, and the run record
Hand-off files lists every file with its size and digest.

Release 2.1 keeps release 2.0's outlines, pins, pin order, macros, layers and budgets and adds only the spare cells.
Release 2.0 kept those of release 1.2, with the budgets counted from the mean clock arrival, so both drop into the
same chip floorplan. The vote threshold of release 1.2 is part of the RTL. The hand-off SDC files are written for
each mode at 150 MHz (``LEVEL_MODE.sdc``) and for ``func`` and ``mbist`` at 137.5 MHz (``LEVEL_MODE_137.sdc``).

=====================  =========================================================================================
file                   content
=====================  =========================================================================================
``LEVEL.gds``          layout; the top's has the four partitions and all SRAMs merged in
``LEVEL.lef``          abstract: outline, pins, supply straps, and every layer blocked over the outline
``LEVEL_slow.lib``     timing model at 1.08 V and 125 C, from the functional constraints without driving cells
``LEVEL_typ.lib``      the same at 1.20 V and 25 C
``LEVEL_fast.lib``     the same at 1.32 V and -40 C
``LEVEL.v``            netlist of the hand-off stage, scan chains and clock tree included
``LEVEL_CORNER.spef``  extraction of the hand-off stage at the corner's RC
``LEVEL_MODE.sdc``     constraints of ``func``, ``mbist`` and ``shift`` as the timer read them on the hand-off layout
=====================  =========================================================================================

Each Liberty file is written in a layout session with only its corner's libraries loaded, because with several
corners loaded the fast view took the slow corner's clock-to-output. The driving cells are left out of those
constraints, since they would otherwise count into every arc of the view. Each SDC resolves the port budgets
against the register that the mean clock arrival picks on that layout, so it reads without the sign-off helper
that the source constraints call.

The SPEF files are extracted from the hand-off stage's DEF with the flow platform's extraction rules and the
technology LEF's via resistance (20 ohms a cut from Via1 to Via4). The rules hold one model, so the three files of a
level carry the same values and differ only in the capacitance unit of their header, which puts every capacitance
12% above the extracted one at the slow corner and 12% below it at the fast corner. The resistance is as extracted
at every corner. This is the RC at which sign-off times each corner, and a reader of the files must apply the
header's ``*C_UNIT``.

``make flat-timing-handoff`` times both levels flat from the hand-off folders alone, their netlists and SPEF files,
in every mode at all three corners. On the release layout it gives the worst setup and hold slack of the flat run
on sign-off's own extraction in every mode and corner, to the picosecond (run record Hand-off SPEF at each corner's
RC). The files are written by OpenROAD, because the layout tool's own extraction read 1.9% more capacitance on the
partition and put the flat run's slow-corner setup slack at -0.024 ns against sign-off's +0.033 ns.

Partition budgets
-----------------

A path between the top and a partition is split at the partition pin. In ``func`` and ``mbist`` the partition's
constraints give the links 4.2 ns in and 3.7 ns out at both grades, from the chip's 2.9 ns and the top's wires
between its pins and the partition's. Every other port gets half the period each way, 3.333 ns at 150 MHz and
3.636 ns at 137.5 MHz. In ``shift`` every port gets 30% of the shift period (12.0 ns). The plan derives these
figures (Plan, Budgets and 150 MHz grade).

Each grade's sign-off configuration holds the constraints to at least its own figures. At 150 MHz it names the
links' 4.2 ns and 3.7 ns. At 137.5 MHz it holds every port to 3.636 ns, which the links' figures exceed.

=============================================  ===  ============  ============  ============  ========================
port                                           dir  150 MHz       137.5 MHz     shift         held
=============================================  ===  ============  ============  ============  ========================
``link_valid``, ``link_data``                  in   4.2           4.2           12.0
``link_ready``                                 out  3.7           3.7           12.0
``res_credit``, ``cfg_credit``                 in   3.333         3.636         12.0
``res_valid``, ``res_data``, ``res_live``      out  3.333         3.636         12.0
``cfg_valid``, ``cfg_data``                    out  3.333         3.636         12.0
``bist_mode``                                  in   3.333         3.636         12.0          0 in func, 1 in mbist
other ``bist_*`` inputs                        in   3.333         3.636         12.0
``bist_fail``                                  out  3.333         3.636         12.0
``test_mode``, ``scan_en``                     in   3.333         3.636         12.0          0 in func and mbist,
                                                                                              1 in shift
``scan_in``                                    in   3.333         3.636         12.0
``scan_out``                                   out  3.333         3.636         12.0
``rst_n``                                      in   1.2 net only  1.2 net only  9.6 net only
=============================================  ===  ============  ============  ============  ========================

Times are the largest input or output delay in ns, counted from the mean clock arrival at the partition's registers.
The columns of the two grades hold ``func`` and ``mbist``. Every minimum delay is 0, every input is driven by
``sg13g2_buf_4`` and every output loaded with 10 fF. "Held" is the value that the mode's case analysis gives the
pin. ``rst_n`` has no clocked check. Its net from the pin is bounded by a maximum delay without clock latency,
counted from the clock's edge at the pin, and hold does not apply to it. The partition's 1.2 ns and 9.6 ns are what
the top's 2.4 ns to the partition pin leaves of the core's 3.6 ns and 12 ns.

The partition's latency from its ``clk`` pin to its registers at each corner is in the clock table above. The top
aims each partition pin with the slow corner's figure, so the top's clock tree stage runs again whenever that
figure changes.

Known limits and open items
---------------------------

- The four configurations give SIGNOFF PASS on one layout, and flat timing across both levels with the sign-off
  extraction meets setup and hold in every mode at the slow and fast corners at both grades (run record Write
  order and reset repairs). The partition signs off with +0.075 ns of hold at the fast corner. The thin hold
  figure is the flat run's +0.013 ns at the fast corner, on ``prim_ready`` into the primitive buffer's
  ``out_valid[1]``. Flat timing from the hand-off files gives the same slack at the slow and fast corners, and
  +1.675 ns of setup and +0.107 ns of hold at the typical one.
- ``prim_ready`` must not be held low for about 15,700 cycles at 150 MHz, or 14,400 at 137.5 MHz (104.9 us, 2^20
  time units), after the last close.
  During such a stall the links with an empty FIFO keep taking markers until their latest times lead the oldest bin
  by 2^20 units, where the modular time compares turn. The specification states this limit. The chip testbench's
  ``stall_limit`` run passes with a lead of 97% of 2^20 and fails at 103%, where a sector stops closing bins, on the
  TDC clock of each grade.
- The top's sign-off runs the kit's main DRC deck in full, and its extra rules only in a run of their own (``make
  signoff-extra-rules``), which passed on the released layout. The top's DRC and LVS take the partition
  as clean from the partition's own run on the same GDS.
- The partitions' abstracts carry no antenna values. ``make antenna-strict`` checks the nets across their edges in
  the merged GDS, with a diode counted only on the layers that reach it, and found no marker.
- The Liberty views and the clock latency table come from the hand-off stage's own extraction with the technology
  LEF's layer resistance, read at each corner's capacitance as sign-off reads it.
- The Liberty views model the functional mode only. Timing in ``mbist`` and ``shift`` comes from the SDC of each
  mode with the netlist and SPEF.
- A slow capture cycle in scan test is timed only by the functional constraints, which hold ``test_mode`` low.
  ``shift`` times the shift path alone.
