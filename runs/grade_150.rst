150 MHz grade
=============

Starting point: release 1.2 at 6.6667 ns
----------------------------------------

We timed the layouts of release 1.2 (a clean clone of ``70996b6``, rebuilt with ``make tpg_sector-handoff
tpg_top-handoff``, bit for bit as in the release record) at 6.6667 ns without changing them. Each level's constraints
were the release's with the period alone changed, and the partition's port budgets were half the new period. Sign-off
ran ``--only timing`` on copies of the grade's configurations, the path classes come from ``make path-classes``
on sign-off's netlists and extraction, and the flat figures from ``make flat-timing`` on the same files.

Sign-off's slack items at 6.6667 ns:

- partition: setup -0.5726 ns (``g_link[0].u_link/entries[18]`` to ``g_link[3].u_link/next_stored[0]``), 613 of
  6,995 endpoints miss, by 148.2 ns in all; output setup -0.082 ns on ``res_data[55]``, 2 endpoints; recovery
  +0.573 ns; hold +0.055 ns;
- top: setup +0.475 ns (``hit_valid[8]`` to ``u_sector2/link_valid[0]``), hold +0.059 ns, and the partition's
  minimum period of 6.995 ns in its Liberty view misses by 0.328 ns.

Path classes of the partition, slow corner, setup (both modes alike). "Near" counts endpoints within 0.3 ns of
failing. The fast corner has no endpoint within 0.05 ns of failing hold, and the worst hold is +0.056 ns.

==============================  =======  =====  ===========
class                           failing  near   worst (ns)
==============================  =======  =====  ===========
link FIFOs to the merge         590      147    -0.573
SRAM read to capture            15       34     -0.458
links to the tables             7        21     -0.288
output ports                    2        11     -0.190
merge                           1        1      -0.038
vote ring                       0        17     +0.078
==============================  =======  =====  ===========

The top has no endpoint within 0.3 ns of failing setup or 0.05 ns of failing hold, in either mode, at either corner.
Its worst setup is +0.476 ns and its worst hold +0.060 ns (fast).

Flat timing across both levels:

=====  ======  =========  =========  ========
mode   corner  setup WNS  setup TNS  hold WNS
=====  ======  =========  =========  ========
func   slow    -0.573     -593.821   +0.140
func   fast    +2.385     0          +0.056
mbist  slow    -0.573     -593.821   +0.140
mbist  fast    +2.385     0          +0.056
shift  slow    +4.101     0          +0.140
shift  fast    +8.857     0          +0.056
=====  ======  =========  =========  ========

The worst partition path shows the cause. The FIFO entry register, a drive-1 scan flop, drives 172 fF with a
1.08 ns slew, and an inverter of drive 1 then drives 141 fF in 1.21 ns, across the south region from link 0 to the
merge's compare. At 7.2727 ns the path met its clock, so repair had stopped there. The recovery path runs from the
synchronizer through the bypass multiplexer and 32 repair buffers in a string, 5.1 ns, and meets 6.6667 ns only
because the FIFO's gated clock arrives late at its registers. The output port paths leave the result register in the
middle of the block through two small buffers on 382 fF and 184 fF.

The project's timer reads the output port paths 0.1 ns worse than sign-off, because it takes the mean clock
arrival of the port budgets from its own copy of the reference procedure. Every other class agrees with sign-off
within 1 ps.

Run 1: the release's flow at 6.6667 ns
--------------------------------------

The first build of main at the grade took the release's flow unchanged but for the period, the new link budgets and
release 1.2's die held fixed (the flow had sized the die from the synthesized area, and the grade's 2.3% more
cells grew it to 1026.24 x 1338.12 um, which moved the top's partitions and left a 42 um gap for 68 pins between
sectors 1 and 2). Repair, now aimed at 6.6667 ns, sized the drivers that the starting table showed.

==================  ==================  ==================
figure              starting table      run 1
==================  ==================  ==================
partition setup     -0.573 ns           -0.008 ns
partition hold      +0.055 ns           +0.002 ns
top setup           +0.475 ns           +0.545 ns
flat setup (slow)   -0.573 ns           +0.544 ns
flat hold (fast)    +0.056 ns           +0.002 ns
==================  ==================  ==================

The one partition miss was ``res_data[86]``, whose register sat in the middle of the block and reached its pin
through a drive-2 buffer on 382 fF and a drive-1 buffer on 184 fF. The link FIFO class closed with repair alone
(worst +0.3 ns and more at the project's timer), and the reset still ran through a string of repair buffers.

Run 2: port registers at their pins and a reset tree
----------------------------------------------------

Placement moved each port register next to its pin after global placement (205 in the partition), and built the
reset trees in place of the repair buffers (3 levels to 3,044 registers). Placed timing was -0.207 ns at the slow
corner, within 5% of the period. Sign-off gave setup +0.232 ns and hold +0.021 ns, and failed ``port_buffers``
on ``rst_n``: the walk back from the registers had taken the port's own buffer for a repair buffer and removed it.
With the walk stopped at a port's buffer, setup fell to +0.057 ns on the link FIFO class (432 endpoints within
0.3 ns). The flow's own timing read +0.294 ns on that layout, so its ECO round had stopped short.

Run 3: corner capacitance in the flow
-------------------------------------

The flow read its extraction at nominal capacitance for both corners, while sign-off reads 1.12 times it at the slow
corner and 0.88 at the fast one. The final, ECO, view and clock latency stages now read each corner's scaled copy,
and the partition's ECO round repairs setup to 0.1 ns instead of 0.25 ns. The final stage then read -0.389 ns where
it had read -0.109 ns, the ECO round repaired it to +0.199 ns, and sign-off gave +0.233 ns setup and +0.045 ns
hold. The flow and sign-off now agree within 0.034 ns.
