Fourth sign-off of the partition, at the 52% outline
=====================================================

The limits gained a goal on the partition's die area: 1.32 to 1.40 mm2, the outline at 52% utilization of the
frozen design's cells and SRAMs. The third sign-off's layout stood at 996.00 x 1296.54 um (1.291 mm2, 54.6%), because
the flow sized the core with a growth factor of 1.2 over the synthesized cell area, where scan, the tree, repair and
the ECO round grew it by 1.31. With the measured factor the flow gives a core of 1010.40 x 1311.66 um and a die of
1020.00 x 1326.78 um (1.353 mm2). The vote band keeps its 400 um, the south region grows from 167 to 198 um and the
east strip by 24 um. The derivation is in Plan, Outline.

The first layouts at the new outline met timing in the flow, and three partial sign-off runs found what the flow's
own checks did not. Each fix went into the flow, and the full run below was made with ``--record`` on 8 cores in
20 minutes, at commit ``b865e2b``.

Partial runs
------------

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: net3434 on Metal4 at u_tables/g_bank[1].u_mask/u_macro/A_ADDR[2]
         (ratio 219.78, at most 200.00)

The router's own antenna check read no violation on the same layout. The address and enable nets of the banks come
from the east strip and end at the macros' pins on a long Metal4 run. The partition's routing step now puts a diode
beside each of the 88 address and enable pins of the four banks, just outside the halo, before the antenna repair.

.. code-block:: text

   FAIL  slack        58 of 60 items passed
         fail setup/func/slow_1p08V_125C: -0.017663 ns (at least 0), g_link[0].u_link/entries[18]$_DFFE_PN0P_/Q
         to g_link[3].u_link/next_stored[0]$_DFF_PN0_/D; 1 of 6995 endpoints miss

The flow read this west-to-east link path at +0.229 ns. Sign-off's slow extraction takes the rules' capacitance
times 1.12, and the flow's the nominal one, so the ECO round now repairs setup to a margin of 0.25 ns on the flow's
extraction. It resized one cell.

.. code-block:: text

   FAIL  electrical   16 of 28 items passed
         fail capacitance/func/slow_1p08V_125C: 3 pins over; worst load_slew5201/X 463 fF (at most 300),
         u_tables/mask_din[5]$_DFFE_PN0P_/Q 325.7 fF (at most 300)
         fail slew/func/slow_1p08V_125C: 2 pins over; worst hold6658/A 3.048 ns (at most 2.507)

The global-route repair had put a hold buffer 355 um from its driver, and the router led that net round the new
diodes. The ECO round now repairs slew and capacitance on the final extraction with a 20% margin before it repairs
timing. It added 3 buffers and resized 6 cells, and electrical, antennas and slack then passed.

Full run
--------

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
         pass lines: 99.523 % (at least 90), 626 of 629 covered
         pass branches: 98.985 % (at least 90), 195 of 197 covered
   PASS  mutants      2 of 2 items passed
         pass all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
         pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   PASS  gatesim      22 of 22 items passed
   PASS  slack        60 of 60 items passed
         pass setup/func/slow_1p08V_125C: 0.033404 ns (at least 0), g_link[0].u_link/entries[18]$_DFFE_PN0P_/Q to
         g_link[3].u_link/next_stored[0]$_DFF_PN0_/D
         pass hold/func/slow_1p08V_125C: 0.14482 ns (at least 0), u_tables/mask_din[5]$_DFFE_PN0P_/Q to
         u_tables/g_bank[1].u_mask/u_macro/A_DIN[5]
   PASS  clocks       15 of 15 items passed
         pass port_skew/func/slow_1p08V_125C/clk: 0.087686 ns (at most 0.5)
   PASS  ir           2 of 2 items passed
         pass drop/VDD: 0.11567 % (at most 2), 1.39 mV at input3846 (6.311, 11.617)
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  goals        2 of 2 items passed
         pass die_area_um2/min: 1.3533e+06 (at least 1.32e+06)
         pass die_area_um2/max: 1.3533e+06 (at most 1.4e+06)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tpg_sector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutants are judged on the partition's own testbench, which is now its design bench; the chip testbench runs as
an extra bench. The mutants left alive change nothing that a port shows:

- 4: two latest-time bounds tied at equal time, which only moves data on a lane-1 slot that does not issue.
- 5: the clock gate of the even mask bank's port-B read register always open; the register is read only in the
  cycle after a real load, and the extra loads capture the same value.
- 16: FIFO entry 3 written while beyond the fill count; such an entry is never read before a fresh write.
- 24: link 1's FIFO entries not reset; each entry is written before the count reaches it.
- 90 (control): the BIST port select stuck at port A; both ports reach the same array and the compare follows the
  same select, so ``bist_fail`` is the same.
- 91 (control): FIFO entry 3 takes the new hit on every FIFO clock; it is valid only when it holds the new hit. Power is taken on the partition bench's workload run (2.0 hits a cycle, the partition's share).

=====================================  ===================  ===================
figure                                 third sign-off       this run
=====================================  ===================  ===================
die                                    996.00 x 1296.54 um  1020.00 x 1326.78 um
die area                               1.291 mm2            1.353 mm2
utilization, cells and macros          54.6%                52.0%
setup slack, slow corner               +0.444 ns            +0.033 ns
hold slack, worst (fast corner)        +0.056 ns            +0.055 ns
static IR drop, VDD                    0.11%                0.12%
router violations                      0                    0
mutants, all and control               23 of 30, 18 of 20   26 of 30, 18 of 20
verdict                                SIGNOFF OPEN         SIGNOFF PASS
=====================================  ===================  ===================

The setup margin is thin. The worst path runs from link 0's FIFO at the west end of the south edge to link 3's
stored bound at the east end, across the width of the south region. Not run here: flat timing across both levels,
which the project's own run covers (Sign-off of the top at the 52% outline).
