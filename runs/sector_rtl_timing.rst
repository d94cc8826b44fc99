Placed timing of the partition, fixed in the RTL
================================================

The first layout of the partition missed the placed-timing goal (-0.36 ns, about 5% of the period) by 0.24 ns at
the default seed, and by up to 2.1 ns on other seeds. The failing paths were depth in the RTL, so the fixes went
into the RTL, with no change of cycles at the ports and no stage added.

Paths and fixes
---------------

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - path
     - worst slack, before and after (ns)
     - fix
   * - parity select through the offset subtraction to the tag
     - -0.60, +2.49
     - distance to each bin start formed in the access cycle, and a compare for each offset bank, registered
       beside the bank
   * - port word to every link's FIFO and the merge
     - -2.04, +0.15
     - word type decoded into registers at the port, and the merge's bound times taken from registers of each link
   * - table-write pending flags to every link
     - -2.14, +1.66
     - registered copies of the flags in each link, and a register of its own for the write slot
   * - vote add stage
     - +1.26, +1.99
     - slot enables registered one stage early

Placed setup WNS at the slow corner by placer seed (ns):

=============  ===========================================================================================
seeds          before, after
=============  ===========================================================================================
1 to 8         -0.595, +0.093, -2.141, +0.670, +0.357, +0.431, -0.639, +0.158 before;
               +0.382, +0.371, +0.243, +0.364, +0.339, +0.737, +0.420, +0.511 after
9 to 20        after only: +0.012, +0.415, +0.426, +0.264, -0.075, +0.145, +0.295, +0.519, +0.467, +0.486,
               +0.337, +0.323
=============  ===========================================================================================

Seed 13 misses by 0.075 ns, on the SRAM read path before the clock tree gives the macros their lead, and is inside
the goal. The tightest logic left is the link and merge loop at +0.15 to +0.5 ns, which moves with placement
because the link logic can end up far from its pins. The flow does not place the port registers next to their pins
(the plan asks for it). A region for them is the next step if the margin shrinks.

Results
-------

=========================  ===============================  ===============================
figure                     first layout                     after the fixes
=========================  ===============================  ===============================
cells, registers           16,633, 2,945                    18,274, 3,256
die                        973.92 x 1270.08 um              996.00 x 1296.54 um
placed setup (seed 1)      -0.595 ns, TNS -2.16             +0.382 ns, TNS 0
final setup                +0.363 ns                        +0.879 ns
final hold, slow and fast  +0.174, +0.066 ns                +0.210, +0.079 ns
scan chains                8 x 369                          8 x 407
=========================  ===============================  ===============================

The registers added are the decoded port fields, the bound times, the compare results and the copies of the
pending flags, 9% more cell area. Every bench run passed with the same cycle counts as before, at 8.000 hits per
cycle, and the equivalence check of the placed and the final netlists against the RTL exits with a proof.

Figures come from commit ``a70eba6``; seeds other than 1 were run through a layout hook that sets the placer seed.
