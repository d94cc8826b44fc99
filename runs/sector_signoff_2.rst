Second sign-off of the partition
================================

The sign-off command ran every check on the partition laid out from the frozen RTL (commit ``df0401b``, with the
flow of ``bceea8d``), on 6 cores in about 25 minutes. It gave SIGNOFF FAIL with 27 checks passed and two failed.
Against the first run, the reset crossing is now listed and gate simulation passes, since the invariants moved out
of the RTL into bound checkers.

.. code-block:: text

   PASS  crossings    6 of 6 items passed
   PASS  slack        60 of 60 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   FAIL  mutants      1 of 2 items passed
         fail all: 66.667 % (at least 85), 20 of 30 caught
         pass control: 75 % (at least 70), 15 of 20 caught
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for tpg_sector

=========================================  ===================================
figure                                     value
=========================================  ===================================
setup slack, slow corner (func, mbist)     +0.734 ns
setup slack, shift at 25 MHz               +4.813 ns
hold slack, fast corner (func, shift)      +0.059 ns, +0.037 ns
clock latency and skew                     1.35 ns, 0.52 ns
utilization                                54.2%
cells in the synthesized netlist, placed   18,270, 22,068
power on the workload (typical)            27.8 mW
static IR drop                             0.12%
line and branch coverage                   99.5%, 98.5%
=========================================  ===================================

Mutants
-------

The partition's draw picks 30 mutants over its own modules, and the only bench that tests it is the chip's, which
sees the partition through the top. Several survivors change only what the top does not pass on: the late count
and its adder, the link flags, and the BIST port select. Others need sharper tests at the chip's ports (a FIFO entry
select, the choice of a second entry in the merge, a link that ignores its markers). A bench of the partition at
its own ports, checked against the model's results with their late counts and flags, and with a BIST write and
read-back through each port, is the fix that follows.

Two survivors change nothing a port can show within the specification: the clock gate of a read data register held
open (its register loads the value the macro holds), and the payload index of a fourth data word, which only a
packet longer than the specification's three data words reaches.

The record check fails until the figures are recorded with ``--record`` once the design stops moving.
