Metal-only change trial on the partition
========================================

The partition carries 20 spare-cell clusters so that a fault found after the base layers are made can be fixed
with wires and vias alone. The change stage (``flow/common/metal_change.tcl``, ``make tpg_sector-change-trial``)
reads a copy of the partition's routed hand-off database and a change file, moves the named pins, routes only the
nets whose pins changed and holds every other wire as it was. The trial keeps the function, so sign-off's
``[frozen]`` table can judge it against the start. It is not part of the released design.

The start is the layout that the flow of commit ``735d2ad`` built, taken from the ECO stage, which is the
partition's hand-off database (``build/tpg_sector/eco.odb``, 73,756 instances and 23,639 nets with the two
supplies). The stage copied it to ``build/tpg_sector/change/start.odb`` with its DEF beside it.

================  ========================
file              SHA-256, first 12 digits
================  ========================
``start.odb``     ``489b0d9b0aa9``
``start.def``     ``876d9b8e018d``
``change.def``    ``69f9c7e162d3``
``change.gds``    ``a8f2c702f2bc``
================  ========================

The flow's own database was rebuilt for commit ``f5b6993`` (a delay cell ahead of the BIST mode registers) after
the copy was taken. The stage and sign-off read only the copy, so every figure below is that of ``735d2ad``'s
layout. We ran ``make -o build/tpg_sector/eco.odb tpg_sector-change-trial``, which takes the built database as it
stands and never runs a layout stage of the main flow.

The change
----------

One spare ``sg13g2_buf_4`` goes into an existing net, between its driver and its only load:

.. code-block:: text

   # eco/tpg_sector_trial.change
   connect spare_0_2_buf_4_0 A u_tables/_0172_
   connect spare_0_2_buf_4_0 X u_tables/_0172__buffered
   connect u_tables/hit_bin_distance[35]$_DFF_PN0_ D u_tables/_0172__buffered

The net ``u_tables/_0172_`` runs from the ``inv_1`` ``u_tables/_0619_`` to the ``D`` pin of
``hit_bin_distance[35]``. It was 4.9 um long, with +4.506 ns of setup slack at the slow corner and +0.418 ns of
hold slack at the fast corner in sign-off's timing of the start. Both pins stand in the channel between the two
offset SRAMs (``g_bank[1].u_offset`` below, ``g_bank[0].u_offset`` above), about 285 um west of the buffer
(cluster ``spare_0_2``, buffer at 472.3, 464.9 um), so each new wire is longer than 250 um.

The nearest buffer by distance was ``spare_0_1_buf_4_0`` (174.7, 215.5 um, about 260 um from both pins), which we
tried first. It lies below ``g_bank[1].u_offset``, and the router took each wire round the macro's east end:

=====================  =============  ===============  =================================
buffer                 to the buffer  from the buffer  setup slack at the buffer (stage)
=====================  =============  ===============  =================================
``spare_0_1_buf_4_0``  673.5 um       665.7 um         3.086 ns
``spare_0_2_buf_4_0``  288.0 um       296.7 um         3.853 ns
=====================  =============  ===============  =================================

The stage
---------

``make tpg_sector-change-trial`` took 8 s at 4 threads, GDS merge included:

.. code-block:: text

   CHANGE: 3 edits, 1 new nets, 3 nets to route
   CHANGE: first route of 3 nets, 23635 nets held
   ANTENNA: 0 changed nets break the antenna rules after the first route
   CHANGE: 0 instances and 0 nets outside the change differ from the start
   ANTENNA: 0 nets of the layout break the antenna rules, 0 spare diodes moved
   SPARES: spare_0_2_buf_4_0 taken by the change
   CHANGE: 580.4 um of wire more than at the start
   TIMING change: setup WNS 0.166 ns TNS 0.00 ns at slow, hold WNS 0.224 ns at slow and 0.041 ns at fast
   TIMING change: setup slack 3.853 ns, hold slack 0.609 ns through spare_0_2_buf_4_0/X

====================================  ==========  ===========
net                                   start (um)  change (um)
====================================  ==========  ===========
``u_tables/_0172_``, to the buffer           4.9        288.0
``u_tables/_0172__buffered``, new           none        296.7
``spare_0_2_tielo_5_net``                   51.0         51.6
====================================  ==========  ===========

Of the 583 um laid for the two new nets, 471 um lie on Metal5 and 84, 27 and 0.4 um on Metal4, Metal3 and Metal2.
A second run of the stage from the same copy gave the same DEF.

Other wires
-----------

We checked that nothing outside the change moved in three ways:

- The stage records every instance (master, place, orientation, status, fill included) and the sorted shapes of
  every net's wires and special wires at the start, and compares them after the route. No instance and none of the
  23,637 other nets (the supplies included) differed.
- Sign-off's frozen check counted ``nets_rerouted`` = 3, the three nets of the change, and found no change of
  ``base_layers``, ``placement``, ``logic`` or ``clock_tree``, nor of the shapes on TopVia1, TopMetal1, TopVia2 and
  TopMetal2.
- A copy of the stage that held no net routed the same change (288.0 and 290.3 um) and changed no other net either,
  so here too the router moved no neighbour. The stage holds them all the same, since the router is known to move
  neighbours and clock trunks where a route is crowded.

The stage's own checks were each seen to fail on this layout, on copies of the stage or on bad change files:

=====================================  ================================================================================
bad input                              message
=====================================  ================================================================================
clock leaf net's wires taken off       ``1 nets outside the change lost or changed wires, such as clknet_leaf_221_clk``
fill cell moved by one site            ``1 instances added, removed or moved, such as FILLER_0_36``
buffer's ``X`` on ``u_tables/_0172_``  ``u_tables\/_0172_ has 2 drivers after the change``
``disconnect spare_0_2_buf_4_0 A``     ``the change leaves the input spare_0_2_buf_4_0/A open``
unknown instance                       ``no instance spare_9_9_buf_4_0``
unknown edit (``move``)                ``not an edit: move spare_0_2_buf_4_0 A u_tables/_0172_``
=====================================  ================================================================================

The same six had failed alike on the earlier spares layout, before ``735d2ad``.

Antennas
--------

Neither new wire broke the antenna rules, in the stage and in sign-off, so no spare diode was moved. The diode path
ran only in copies of the stage that reported the new net as violating. The first moved
``spare_0_1_antennanp_0`` off ``spare_0_1_tielo_5_net`` onto ``u_tables/_0172__buffered``, routed both nets again
with every other wire held, and the compare and the antenna check then passed. That diode was the nearest by
distance to the ``D`` pin (249.4 um), but it stands below ``g_bank[1].u_offset``, and its branch took the
protected net from 296.7 to 765.0 um. The second copy kept the violation in place. It took
``spare_0_1_antennanp_1`` (260.9 um) and ``spare_0_2_antennanp_1`` (286.2 um) and then stopped with an error after
three rounds, as it must.

Sign-off
--------

Each subset ran in its own folder from ``make tpg_sector-change-signoff THREADS=4`` on
``signoff/tpg_sector_change.toml`` at the 150 MHz grade (6.6667 ns), in 4 min 44 s. Every subset ended in
``SIGNOFF PARTIAL`` with all its checks passed. The frozen subset ran again, with the same command, after TopVia1
and TopVia2 joined the frozen layers.

.. code-block:: text

   PASS  placement    3 of 3 items passed, 9 s
   PASS  frozen       12 of 12 items passed, 34 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 17 s
   PASS  routing      6 of 6 items passed, 66 s
   PASS  parasitics   3 of 3 items passed, 75 s
   PASS  corners      15 of 15 items passed, 75 s
   PASS  electrical   28 of 28 items passed, 75 s
   PASS  slack        60 of 60 items passed, 75 s
   PASS  clocks       15 of 15 items passed, 159 s
   PASS  constrained  26 of 26 items passed, 159 s
   PASS  exceptions   3 of 3 items passed, 160 s
   PASS  sdc          29 of 29 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 8 s

The frozen check kept ``base_layers``, ``placement``, ``logic``, ``clock_tree``, ``ports``, ``pins``,
``pin_order`` and ``outline`` with no exception, and the goals held cells added, removed, resized and moved at 0
and nets routed again at 3. Antenna found 0 nets breaking a rule. Routing found 0 router violations, 0 shorts and
0 of 23,638 signal nets open. Equivalence proved 3,272 registers, 297 outputs and 976 macro inputs equal to the
synthesized netlist, with ``scan_en`` and ``test_mode`` at 0.

We ran the slack check on the start's DEF alone for the figures before the change. It passed 60 of 60 items. The
worst setup endpoint of both is the output ``res_data[59]``, and the change moved neither worst figure by more
than 0.1 ps.

============================================  =========  =========
sign-off figure                               start      change
============================================  =========  =========
setup slack, worst endpoint, slow (ns)        +0.31805   +0.31812
hold slack, worst endpoint, fast (ns)         +0.04138   +0.04138
``hit_bin_distance[35]/D`` setup, slow (ns)   +4.506     +3.873
``hit_bin_distance[35]/D`` hold, fast (ns)    +0.418     +0.605
============================================  =========  =========

Again on the release layout
---------------------------

The layout of release 2.1 (``f5b6993``, whose partition the clean clone rebuilt bit for bit: ``eco.gds``
``45b8d96b921a``) differs from ``735d2ad``'s by the delay cell ahead of the BIST mode register. The same change file
ran on it with ``make -o build/tpg_sector/eco.odb tpg_sector-change-trial tpg_sector-change-signoff THREADS=4``
(start ``start.odb`` ``65bfdac44913``, ``start.def`` ``b8947b7ed432``; change ``change.def`` ``92d4cb4f7c19``,
``change.gds`` ``103b7824c5f4``):

.. code-block:: text

   CHANGE: first route of 3 nets, 23538 nets held
   CHANGE: 0 instances and 0 nets outside the change differ from the start
   ANTENNA: 0 nets of the layout break the antenna rules, 0 spare diodes moved
   CHANGE: u_tables\/_0172_ 290.4 um of wire, 4.9 um at the start
   CHANGE: u_tables\/_0172__buffered 290.8 um of wire, 0.0 um at the start
   TIMING change: setup slack 3.777 ns, hold slack 0.622 ns through spare_0_2_buf_4_0/X

Every subset passed again: placement 3 of 3, frozen 12 of 12, goals 7 of 7, antenna 1 of 1, routing 6 of 6, the
timing group (slack 60 of 60, worst setup +0.259 ns, hold +0.036 ns at 6.6667 ns) and equiv 6 of 6.

On the layout of release 3.1
----------------------------

The same change file ran once more on the ECO stage database of the layout ``fa82371``, with ``make -o
build/tpg_sector/eco.odb CHANGE_BUILD=... tpg_sector-change-trial`` into a folder of its own. Synthesis had named
other nets alike: there ``u_tables/_0172_`` is the output of ``u_tables/_0614_`` with three loads, and the D pin of
``hit_bin_distance[35]`` lies on ``u_tables/_0166_``. The stage made the change without a complaint, which moves
that D pin onto a buffered copy of another signal and so changes the function:

.. code-block:: text

   CHANGE: u_tables\/_0172_ 1375.9 um of wire, 38.7 um at the start
   CHANGE: u_tables\/_0172__buffered 1355.9 um of wire, 0.0 um at the start
   TIMING change: setup WNS 0.126 ns TNS 0.00 ns at slow, hold WNS 0.174 ns at slow and -0.031 ns at fast

The trial's change file therefore belongs to release 2.1's partition, and runs at ``ba5440b``. No sign-off ran on
this result, which was deleted.

Not run
-------

- DRC and LVS on the change's GDS, the ``rtl`` check, gate-level simulation, power and IR drop.
- A change whose new wire breaks the antenna rules in fact.

Open points
-----------

- The stage picks a spare diode by distance to the gate pins and does not see the macros. On this layout the
  nearest one lies across an SRAM, and the free diodes stand 250 to 290 um from the gate in any case. Such a diode
  protects the gate only where the router joins the two below the violating layer, which the stage does not steer.
- A buffer chosen by distance has the same fault (the first choice above). The change file names its spare, so the
  choice rests with whoever writes it.
- A change whose pins lie under other nets' Metal1 or Metal2 wires may find no way in, since every other net is
  held. The stage then fails on the router's violations. This trial did not meet the case.
- ``make tpg_sector-change-trial`` copies the flow's database again whenever it changes, so a rebuilt flow moves
  the start of the next run. The digests above name the start of this one.
