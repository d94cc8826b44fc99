First full sign-off of the partition
====================================

The sign-off command ran every check on the routed partition of the first layout, on 6 cores in 27 minutes. It
gave SIGNOFF FAIL with 25 checks passed and four failed.

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  slack        60 of 60 items passed
         pass setup/func/slow_1p08V_125C: 0.10291 ns (at least 0), u_tables/hit_parity[0]$_DFF_PN0_/Q to u_tagger0/tag[1]$_DFF_PN0_/D
   PASS  lvs          11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
         pass drop/VDD: 0.11158 % (at most 2), 1.34 mV
   PASS  drc          3 of 3 items passed
   FAIL  crossings    2 of 4 items passed
         fail unlisted/func: 4 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_memory.stages[1] (clk)
   FAIL  gatesim      0 of 20 items passed
         fail synth/test=workload: fails from seed1, seed3, ones: %Error: tpg_sram_1p_256x64.sv:95: Assertion failed
   FAIL  mutants      0 of 2 items passed
         fail all: 63.333 % (at least 85), 19 of 30 caught
         fail control: 65 % (at least 70), 13 of 20 caught
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for tpg_sector

========================================  ======================
figure                                    value
========================================  ======================
setup slack, slow corner, every mode      +0.103 ns
hold slack, worst (shift, fast corner)    +0.074 ns
clock latency and skew (slow)             1.69 ns, 0.56 ns
utilization                               54.3%
power on the workload (typical)           25.2 mW
static IR drop, VDD and VSS               0.112% and 0.074%
line and branch coverage                  99.5% and 98.1%
========================================  ======================

Causes and fixes
----------------

- crossings: the configuration listed no scheme for the reset. Both levels now name the synchronized release in
  ``func`` and ``mbist`` and the bypass in ``shift``.
- gatesim: the immediate assertions in the RTL, here the SRAM wrapper's check of the BIST enable rule in the top's
  RTL around the partition netlist, fire at the first clock edge of a run that starts from random register
  values, before reset has acted. No register of the design can tell that reset has not yet been applied, so the
  assertions move out of the RTL into checkers that the project's own runs bind to the design.
- mutants: the partition's own draw of 30 mutants catches 19. The survivors need better tests: among them the
  link-enable register write, a FIFO entry select, the merge's choice of a second entry, and the BIST write enable.
  Several others change nothing at the ports (an always-open clock gate on a read data register, the payload index
  of a fourth data word).
- record: the figures are recorded once the design stops moving.

Not judged: the hardened-block levels, goals and faults checks had nothing to judge at this level.

Figures come from the layout of commit ``f5af223`` with the sign-off configuration of ``50f3211``.
