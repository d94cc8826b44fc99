Antenna rules across the partition edges
=========================================

The partitions enter the top by their abstracts, which carry no antenna values, so the router's antenna check at
the top sees no gate behind a partition input. The top's flow puts an antenna diode beside each partition input
and beside each top gate that a partition output drives, ahead of global routing, and sign-off's antenna check
passes. The kit's antenna deck would not show a miss there either, because it counts a net as protected as soon as
any diode is on it, even one that only a higher metal joins.

``make antenna-strict`` runs the kit's antenna deck on the top's merged GDS (the four partitions included) with that
credit taken per layer: a diode counts only on the layers that already reach it. The deck is written into the build
folder from the kit's own file by three edits, and the script stops if any of them does not match exactly once.
Any marker fails the run.

Results
-------

Both runs read the top's hand-off GDS of the layout ``b865e2b``: the first the one that the release 1.1 checkout
rebuilt, the second the working tree's, which is the same file byte for byte. ``make antenna-strict`` gave:

.. code-block:: text

   antenna-strict PASS: 0 markers over 31 rules on tpg_top (tpg_top.gds), 27 minutes

======================================  =======  ======================================================  =======
input                                   markers  rules with markers                                      time
======================================  =======  ======================================================  =======
hand-off GDS                            0        none of 31                                              27 min
same GDS, 1,815 top antenna cells cut   870      Metal3 2, Metal4 176, Metal5 220, TopMetal1 236,        25 min
                                                 TopMetal2 236 (Ant.b, cumulative ratio without diode)
======================================  =======  ======================================================  =======

The second run is ``make antenna-strict-bad-input``, which removes every ``sg13g2_antennanp`` instance of the top
cell from a copy of the GDS and must fail. The 236 nets that break the rule on the upper layers are the long nets
between the top and the partitions, so the diodes beside the partition pins are what keeps them clean.

.. code-block:: text

   antenna-strict: removed 1815 instances of sg13g2_antennanp from tpg_top
   Ant.b_Metal3: 2
   Ant.b_Metal4: 176
   Ant.b_Metal5: 220
   Ant.b_TopMetal1: 236
   Ant.b_TopMetal2: 236
   antenna-strict FAIL: 870 markers over 31 rules on tpg_top (tpg_top.gds), 25 minutes

Not covered
-----------

- The partitions' own diodes, inside the partition cell, were kept in the bad input. The partition's nets are held
  by the router's check and sign-off's antenna check on the partition.
- The run takes about 25 minutes on one thread for most of its steps, so it is part of ``make signoff`` but not of
  CI.
