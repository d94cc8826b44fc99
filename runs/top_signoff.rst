Sign-off of the top
===================

The sign-off command ran every check, with ``--record``, on the top laid out from the frozen RTL around the
partition's ECO layout (commit ``9d4bf0d``), on 10 cores in about 21 minutes. It gave SIGNOFF OPEN: 28 checks passed,
and the two open ones stand in the pending list.

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  slack        69 of 69 items passed
         pass setup/func/slow_1p08V_125C: 0.64417 ns (at least 0), u_mbist/line_data[4]$_DFF_PN0_/Q to u_mbist/top_fail_seen[1]$_DFF_PN0_/D
   PASS  clocks       15 of 15 items passed
         pass port_skew/func/slow_1p08V_125C/clk: 0.046314 ns (at most 0.5)
   PASS  ir           2 of 2 items passed
         pass drop/VDD: 0.48867 % (at most 1), 5.86 mV at u_sector1 (1598.92, 1421.79)
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
         pass control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent, 3 set aside)
   OPEN  levels       0 of 1 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF OPEN tpg_top (not signed off): 28 passed; open: mutants, levels

===========================================  ===================================
figure                                       value
===========================================  ===================================
setup slack, slow corner                     +0.644 ns
hold slack, worst                            +0.064 ns
clock latency and skew (top registers)       2.66 ns, 0.76 ns
power on the workload, four partitions in    125.8 mW
static IR drop, fed at both strap ends       0.49% (limit 1%)
cells of both levels as placed               84,977
line and branch coverage                     98.2%, 97.0%
FIGURE hits_per_cycle (goal at least 8.0)    8.0
===========================================  ===================================

The DRC ran the kit's main deck without its extra rules, as a release of this size does; the extra rules had not
finished after 35 minutes on an earlier layout and were stopped. LVS compared 194,596 instances, with the partition
taken as clean from its own run on the same GDS. The clock skew includes the SRAMs' lead and the gated branches;
the skew at the port registers is 0.046 ns.

Open
----

- mutants: 25 of 30 over all modules, one short of the bar, after three rounds of new tests. The survivors are a
  BIST write of port B that writes what is already there, a read register that loads every cycle or is not reset
  before its first read, a frontier bound one cycle more cautious (inside the latency bounds), and a bin compare bit
  that is logically redundant.
- levels: the partition's own run is SIGNOFF OPEN for its mutants.
- Not judged here: flat timing, which the project's own run covers (Layout of the top).
