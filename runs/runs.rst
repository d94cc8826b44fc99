Runs
====

One row for each run that decided something. Setup and hold are the worst slack at the slow and fast corners
(ns), TNS the total negative setup slack (ns), overflow the global router's, DRC the detailed router's markers, and
area the cell area without fill (um2). The first column gives the title of the run's record.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 8 8 8 8 6 10

   * - run
     - commit
     - stage
     - setup
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - Trial synthesis (partition)
     - ``3dca45d``
     - synthesis
     - 0.00 (est.)
     - 0
     - n/a
     - n/a
     - n/a
     - 267,372
   * - Trial synthesis (top)
     - ``f03cd02``
     - synthesis
     - +0.49 (ideal)
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
   * - First layout of the partition, row C side by side
     - ``93a74bb``
     - global route
     - n/a
     - n/a
     - n/a
     - failed
     - n/a
     - n/a
   * - First layout of the partition, offset banks stacked
     - ``f5af223``
     - placement
     - -0.595
     - -2.16
     - -0.303 / -0.141 (ideal clock)
     - n/a
     - n/a
     - n/a
   * - First layout of the partition, offset banks stacked
     - ``f5af223``
     - final
     - +0.363
     - 0
     - +0.174 / +0.066
     - 0
     - 0
     - n/a
   * - First placement of the top, stand-in partition views, FIFOs fenced
     - ``8a7372e``
     - placement
     - -1.87
     - -87
     - n/a
     - n/a
     - n/a
     - n/a
   * - First placement of the top, stand-in partition views, repeaters fenced
     - ``8a7372e``
     - placement
     - -0.599
     - -56.9
     - -0.508 / -0.214
     - n/a
     - n/a
     - n/a
   * - First placement of the top, partition views
     - ``a451869``
     - placement
     - +0.99
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
   * - First full sign-off of the partition
     - ``f5af223``
     - sign-off
     - +0.103
     - 0
     - +0.074 (fast, shift)
     - 0
     - 0
     - 349,829
   * - Placed timing of the partition, fixed in the RTL
     - ``a70eba6``
     - placement
     - +0.382
     - 0
     - -0.265 / -0.131 (ideal clock)
     - 0
     - n/a
     - n/a
   * - Placed timing of the partition, fixed in the RTL
     - ``a70eba6``
     - final
     - +0.879
     - 0
     - +0.210 / +0.079
     - 0
     - 0
     - n/a
   * - Second sign-off of the partition
     - ``6dc362c``
     - sign-off
     - +0.734
     - 0
     - +0.037 (fast, shift)
     - 0
     - 0
     - 377,350
   * - Layout of the top
     - ``9d4bf0d``
     - final
     - +0.775
     - 0
     - +0.183 / +0.095
     - 0
     - 0
     - n/a
   * - Layout of the top, flat timing across both levels
     - ``9d4bf0d``
     - flat
     - +0.208
     - 0
     - +0.121 / -0.006
     - n/a
     - n/a
     - n/a
   * - Third sign-off of the partition
     - ``9d4bf0d``
     - sign-off
     - +0.444
     - 0
     - +0.056 (fast)
     - 0
     - 0
     - 383,138
   * - Sign-off of the top
     - ``9d4bf0d``
     - sign-off
     - +0.644
     - 0
     - +0.064
     - 0
     - 0
     - 562,420
   * - Fourth sign-off of the partition, at the 52% outline
     - ``b865e2b``
     - sign-off
     - +0.033
     - 0
     - +0.055 (fast)
     - 0
     - 0
     - 382,075
   * - Sign-off of the top at the 52% outline, with flat timing
     - ``b865e2b``
     - sign-off
     - +1.081
     - 0
     - +0.059 (fast)
     - 0
     - 0
     - 557,050
   * - Sign-off of the top at the 52% outline, with flat timing
     - ``b865e2b``
     - flat
     - +0.033
     - 0
     - +0.056 (fast)
     - n/a
     - n/a
     - n/a
   * - Release 1.0, partition and top
     - ``3b1052d``
     - release
     - +0.033, +1.081
     - 0
     - +0.055, +0.059 (fast)
     - 0
     - 0
     - 382,075 and 557,050
   * - Stall of prim_ready at the lead limit
     - ``671689c``
     - simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - Release 1.1, partition and top
     - ``ec722bc``
     - release
     - +0.033, +1.081
     - 0
     - +0.055, +0.059 (fast)
     - 0
     - 0
     - 382,075 and 557,050
   * - Extra DRC rules of the kit on the top
     - ``b865e2b``
     - sign-off DRC
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - Antenna rules across the partition edges
     - ``b865e2b``
     - merged GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (870 without the top's diodes)
     - n/a
   * - Hand-off SPEF at each corner's RC
     - ``cf4f9b5``
     - hand-off views
     - +0.033 (flat)
     - 0
     - +0.056 (flat, fast)
     - n/a
     - n/a
     - n/a
   * - Vote threshold change on the routed top, first run (whole top repaired)
     - before ``d64111a``
     - change
     - n/a
     - n/a
     - n/a
     - 233
     - 306
     - n/a
   * - Vote threshold change on the routed top, signed off
     - ``d8732ce``
     - sign-off
     - +0.359
     - 0
     - +0.057 (fast)
     - 0
     - 0
     - 558,050
   * - Release 1.2, clean rebuild and release runs
     - ``d8732ce``
     - release
     - +0.359
     - 0
     - +0.057 (fast)
     - 0
     - 0
     - n/a
   * - 150 MHz grade: starting table (release 1.2's partition at 6.6667 ns)
     - ``70996b6``
     - sign-off timing
     - -0.573
     - -148.2
     - +0.055 (fast)
     - n/a
     - n/a
     - 382,075
   * - 150 MHz grade, run 1: the release's flow at 6.6667 ns
     - ``5f7c0e4``
     - sign-off timing
     - -0.008
     - -0.008
     - +0.002 (fast)
     - n/a
     - n/a
     - n/a
   * - 150 MHz grade, run 2: port registers at their pins, reset tree
     - before ``eada8f5``
     - sign-off timing
     - +0.057
     - 0
     - +0.045 (fast)
     - n/a
     - n/a
     - n/a
   * - 150 MHz grade, run 3: corner capacitance in the flow, signed off
     - ``eada8f5``
     - sign-off
     - +0.233
     - 0
     - +0.045 (fast)
     - 0
     - 0
     - 388,331
   * - 150 MHz grade, run 4: reset tree kept from repair
     - ``fb0448e``
     - sign-off timing
     - +0.248
     - 0
     - +0.020 (fast)
     - 0 (679 edges over the adjusted capacity, all with free tracks)
     - 0
     - n/a
   * - Release 2.0, clean rebuild and release runs (150 MHz partition)
     - ``e560495``
     - release
     - +0.248
     - 0
     - +0.020 (fast)
     - 0
     - 0
     - 387,298
   * - Release 2.0, clean rebuild and release runs (150 MHz top)
     - ``e560495``
     - release
     - +0.833
     - 0
     - +0.035 (fast)
     - 0
     - 0
     - 565,254
   * - Spare cells, run 1: clusters east of the banks (partition, not committed)
     - before ``735d2ad``
     - sign-off timing
     - +0.323
     - 0
     - -0.034 (fast)
     - n/a
     - n/a
     - n/a
   * - Spare cells, runs 1 and 2: extraction resistance, reset trees, SRAM input delay cells (partition)
     - ``735d2ad``
     - sign-off
     - +0.318
     - 0
     - +0.041 (fast)
     - 0
     - 0
     - 397,530
   * - Spare cells, run 3: BIST mode registers (partition)
     - ``f5b6993``
     - sign-off timing
     - +0.256
     - 0
     - +0.036 (fast)
     - n/a
     - n/a
     - n/a
   * - Spare cells, run 3: BIST mode registers (top)
     - ``f5b6993``
     - sign-off timing
     - +0.611
     - 0
     - +0.054 (fast)
     - n/a
     - n/a
     - n/a
   * - Metal-only change trial (partition)
     - ``f5b6993``
     - change
     - +0.259
     - 0
     - +0.036 (fast)
     - n/a
     - 0
     - n/a
   * - Release 2.1, clean rebuild and release runs (150 MHz partition)
     - ``10b7893``
     - release
     - +0.256
     - 0
     - +0.036 (fast)
     - 0
     - 0
     - 397,838
   * - Release 2.1, clean rebuild and release runs (150 MHz top)
     - ``10b7893``
     - release
     - +0.658
     - 0
     - +0.077 (fast)
     - 0
     - 0
     - n/a
   * - Channel disable, release 2.2 (150 MHz partition, metal-only change)
     - ``f0aa086``
     - release
     - +0.255
     - 0
     - +0.036 (fast)
     - 0
     - 0
     - 397,838
   * - Channel disable, release 2.2 (150 MHz top)
     - ``f0aa086``
     - release
     - +0.658
     - 0
     - +0.077 (fast)
     - 0
     - 0
     - n/a
   * - Power recovery, release 3.0 (150 MHz partition)
     - ``6c3e4a0``
     - release
     - +0.116
     - 0
     - +0.071 (fast)
     - 0
     - 0
     - 399,021
   * - Power recovery, release 3.0 (150 MHz top)
     - ``6c3e4a0``
     - release
     - +0.237
     - 0
     - +0.092 (fast)
     - 0
     - 0
     - 584,840
   * - Write order and reset repairs, release 3.1 (150 MHz partition)
     - ``fa82371``
     - release
     - +0.196
     - 0
     - +0.075 (fast)
     - 0
     - 0
     - 393,532
   * - Write order and reset repairs, release 3.1 (150 MHz top)
     - ``fa82371``
     - release
     - +0.271
     - 0
     - +0.084 (fast)
     - 0
     - 0
     - 591,297
