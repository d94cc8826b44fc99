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

Sign-off of the grade's layout
------------------------------

Commit ``eada8f5`` (the layout of run 3, unchanged since) was signed off in full in the working checkout, each run
with ``--record``. ``tpg_sector_150`` and ``tpg_sector`` gave SIGNOFF PASS with 29 checks each. ``tpg_top_150`` and
``tpg_top`` passed every check but two:

- ``design``: ``bench/runs: 14 runs (at most 12)``. The chip bench had gained ``vote_threshold`` and
  ``estimate_step``. As release 1.2 did, ``backpressure`` with seed 2 and ``estimate_step`` moved to an extra bench
  in the top's configurations, and the design keeps twelve runs, which the mutants use alone.
- ``crossings``: ``in mode mbist, rst_n to u_func_reset.stages[0]: stage 1 of 2 ... feeds nothing``. With the case
  value of ``mbist`` on the registered mode, the hold input of the functional synchronizer is constant, so its
  stages are too. The reset scheme now covers the BIST synchronizer in ``mbist``, and the functional one is listed
  there with that reason.

With both mended (``4477a80``), ``--only design,bench,crossings`` passed (14, 15 and 9 items).

==========================  ==============  ==============  =============  ===========
configuration               setup (ns)      hold (ns)       power (mW)     mutants
==========================  ==============  ==============  =============  ===========
``tpg_sector_150``          +0.233          +0.045          30.2           26/30, 18/20
``tpg_sector``              +0.536          +0.045          27.7           26/30, 18/20
``tpg_top_150``             +0.247          +0.081          134.0          27/30, 17/20
``tpg_top``                 +0.853          +0.081          132.9          27/30, 17/20
==========================  ==============  ==============  =============  ===========

Sign-off's power check counts each partition instance of the top at the power of the partition's own run (its note:
each ``tpg_sector`` counts with the partition's figure), so the top's 134.0 mW is the core's power at 150 MHz on the
workload, the four partitions included. An earlier version of this record added the partitions a second time.

Flat timing across both levels (``make flat-timing`` and ``make flat-timing-137``, sign-off's extraction):

=====  ======  =====================  =====================  ========
mode   corner  setup at 6.6667 ns     setup at 7.2727 ns     hold
=====  ======  =====================  =====================  ========
func   slow    +0.248                 +0.854                 +0.128
func   fast    +2.236                 +2.678                 +0.021
mbist  slow    +0.248                 +0.854                 +0.128
mbist  fast    +2.236                 +2.678                 +0.021
shift  slow    +4.395                 +4.395                 +0.128
shift  fast    +9.039                 +9.039                 +0.021
=====  ======  =====================  =====================  ========

The hand-off files alone gave the same figures at 150 MHz, with +1.665 ns setup and +0.075 ns hold at the typical
corner. ``make check-targets`` passed: the partition at 52.5% on release 1.2's outline, pins and layers in place, 48
chains of 364 to 409 flops, IR drop 0.093% and 0.529%, latency 26 and 25 cycles end to end.

Before and after, by path class
-------------------------------

Partition, slow corner, setup, both modes alike (``make path-classes`` at the project's timer; near is within
0.3 ns of failing):

==============================  ==========================  ==========================
class                           release 1.2 at 6.6667 ns    grade's layout
==============================  ==========================  ==========================
link FIFOs to the merge         590 failing, -0.573         0 failing, 17 near, +0.275
SRAM read to capture            15 failing, -0.458          none near
links to the tables             7 failing, -0.288           none near
output ports                    2 failing, -0.190           0 failing, 5 near, +0.117
merge                           1 failing, -0.038           none near
vote ring                       17 near, +0.078             none near
reset recovery                  +0.573 (sign-off)           none near
==============================  ==========================  ==========================

The fast corner's worst hold moved from +0.056 to +0.044 ns (into the SRAMs). At the top the worst setup moved from
+0.476 ns (``hit_valid[8]`` to ``u_sector2/link_valid[0]``) to +0.248 ns (``u_result_fifo3/read_pointer[0]`` to
``u_align/pending_pop[1]``), and the partition view's minimum period no longer limits it.

Run 4: the reset tree kept from repair
--------------------------------------

The recovery path of the signed-off run 3 layout showed that repair had rebuilt the tree: 31 buffers lay in a
string between the synchronizer and one register, repair's ``load_slew`` and ``fanout`` cells with one tree buffer
among them, sized down to drive 1. The tree now gets a root buffer beside its top branches, and its nets were kept from repair.
With every net of the tree kept, the ECO round's slew repair sized cells on an SRAM data input's path, and
``u_tables/mask_din[0]`` to ``A_DIN[0]`` of the odd mask bank missed hold by 0.143 ns at sign-off (-0.173 ns with
the ECO's hold margin raised to 0.1 ns, so that was not the cure). Keeping only the branches above the leaves from
repair passed:

=====================  ==============  ==============
configuration          setup (ns)      hold (ns)
=====================  ==============  ==============
``tpg_sector_150``     +0.248          +0.020
``tpg_sector``         +0.551          +0.020
``tpg_top_150``        +0.833          +0.035
``tpg_top``            +1.439          +0.035
=====================  ==============  ==============

The leaves' nets are still repaired. Along the SRAM read data registers, whose groups of eight span a bank's edge,
the worst recovery path of the memory reset passes the tree's three levels and then 13 repair buffers behind one
leaf. The partition's worst recovery slack is +0.760 ns at the slow corner.

Estimate step tests
-------------------

The review of the estimate step (design review, E1 and E2) found that ``estimate_step`` caught only a step that is
too fast. The run now holds an outage of 4,502 cycles, so a third of a unit a cycle moves the oldest bin by 1,500
units. Sixteen old hits of sectors 0 and 1 come back at least 844 units before the oldest open bin at 200/3, late
there and kept at 66, and every other returning hit lies at least 547 units past it. All four links of each sector
write register 2 in one cycle, link 3 last with 200/3, and two links rewrite it in consecutive cycles during the
outage. A bound checker (``tests/checks/estimate_rule.sv``) recomputes each sector's estimate by the rule of
Interface every cycle, checks register 2 at 0x488B after every reset and flags a change without a write. Two cases
played as the ``reset`` and ``mbist`` runs write 200/3, then reset or run MBIST, then judge an outage at 800/11.

Eight wrong designs, each a copy of the RTL with one change, against the chip bench with the checker bound:

=================================  ===========================================  ========
change                             failing runs                                 caught
=================================  ===========================================  ========
estimate never advances            14 of 14, and every bins-alone case          yes
carry stuck at 0                   14 of 14, and every bins-alone case          yes
carry stuck at 1                   14 of 14, and every bins-alone case          yes
``>`` for ``>=`` in the carry      7 of 14, by the checker                      yes
a write keeps the fraction         ``estimate_step``, by the checker            yes
reset value 0x4A01                 14 of 14 (reset value), and the E2 cases     yes
reset value 0x4901                 14 of 14 (reset value), and the E2 cases     yes
lowest link wins a shared write    ``estimate_step``                            yes
=================================  ===========================================  ========

Without the checker, the changed carry compare and the kept fraction pass every case, since they move the
estimate by less than a unit and no bin shows that. Sign-off's bench lists leave the project's bound checkers out,
so its own mutant draw would see those two survive. The targets, each seen to fail on its bad input:

- ``make bench-step-bad-input``: the run judged at 800/11 and at 66 fails (``ERROR: cycle 5216: primitive 82 is
  5070f0ba2078a17e ..., expected 573160a50ceb56d7`` at 800/11);
- ``make bench-step-rule-bad-input``: the carry taken by ``>`` fails on the checker alone (``estimate 821966
  differs from 821967, the rule's value for register 2 4223``);
- ``make bench-step-after`` passes (6,172 and 27,962 cycles), and ``make bench-step-after-bad-input``, with register
  2 kept through a reset, fails both cases with wrong primitives.

Not covered: the checker trusts the design's ``time_valid`` and ``word_time``; in the MBIST case the second MBIST run
(a stopped test, then a full test) is not judged; the throttling of every sector by a slow step while one is silent
is not tested.

Stall limit at 150 MHz
----------------------

The ``stall_limit`` case takes the TDC clock as an option of the generator (``--clock 200/3``), which sets the marker
links' rate during the stall and writes register 2 of every sector to match. At 200/3 units a cycle the lead of 97%
of 2^20 takes 16,212 cycles of ``prim_ready`` low, against 14,859 at 800/11. ``make stall-limit-150`` passed with a
largest lead of 1,018,001 units (97.08%), and ``make stall-limit-beyond-150``, at 17,155 cycles, failed as it must,
with a lead of 104.89% and no run to its end. The locked case of 137.5 MHz is written unchanged.

Release 2.0
-----------

A clean clone of ``7cb0870`` ran ``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` from 20:44 on. It rebuilt both
levels bit for bit as in the working checkout (partition ``eco.gds`` ``79df82c46bed``, top ``final.gds``
``6685451de690``), and every step passed: the four sign-off runs (SIGNOFF PASS, 28 and 29 checks, ``lock`` not
applicable outside the project's own folder), ``make verify``, flat timing at both grades and from the hand-off
files, the target checks, the latency checkers, both stall-limit pairs, the estimate step's tests with their bad
inputs, and the strict antenna run on the top (0 markers over 31 rules, 14 minutes). The recorded figures went into
``runs/signoff.csv``, and commit ``e560495`` adds them to ``7cb0870`` with the pending list
emptied. From a checkout of ``e560495`` in the project's folder, with the clone's build:

==========================  ===============  ===========  ==========  ===========  ==========
configuration               verdict          setup (ns)   hold (ns)   power (mW)   mutants
==========================  ===============  ===========  ==========  ===========  ==========
``tpg_sector_150``          PASS, 30 checks  +0.248       +0.020      30.4         26/30, 18/20
``tpg_sector``              PASS, 30 checks  +0.551       +0.020      27.9         26/30, 18/20
``tpg_top_150``             PASS, 31 checks  +0.833       +0.035      134.5        27/30, 17/20
``tpg_top``                 PASS, 31 checks  +1.439       +0.035      123.3        27/30, 17/20
==========================  ===============  ===========  ==========  ===========  ==========

``signoff lock`` passed (320 files, no pending row beyond the locked list). Flat timing in the clean clone:

=====  ======  =====================  =====================  ========
mode   corner  setup at 6.6667 ns     setup at 7.2727 ns     hold
=====  ======  =====================  =====================  ========
func   slow    +0.353                 +0.488                 +0.136
func   fast    +2.301                 +2.457                 +0.038
mbist  slow    +0.353                 +0.488                 +0.136
mbist  fast    +2.301                 +2.457                 +0.037
shift  slow    +5.030                 +5.030                 +0.136
shift  fast    +9.279                 +9.279                 +0.037
=====  ======  =====================  =====================  ========

At 7.2727 ns the worst flat path is the reset net's bound of 3.6 ns from ``rst_n`` to sector 3's synchronizers,
which does not follow the period. The hand-off files gave the same figures, and +1.759 ns and +0.084 ns at the
typical corner. ``make check-targets``: utilization 52.4% on release 1.2's outline, IR drop 0.101% and 0.532%, 48
chains of 364 to 409 flops, latency 26 and 25 cycles end to end. The hand-off record (``runs/handoff.rst``) lists
the 28 files that the clone's ``make handoff`` wrote, the 137.5 MHz SDC files among them. CI at ``7cb0870`` in a
fresh clone with an empty home folder: 5 steps passed, 0 failed, in 10.4 minutes.

The release runs leave out the kit's extra DRC rules, as the command does at this size. ``make
signoff-extra-rules`` ran them on the top in the clean clone as the last step of ``make signoff``: ``drc`` passed,
3 of 3 items, in 2,338 s. The whole ``make signoff`` took 87 minutes and ended with exit 0.

After the release: mutant 94
----------------------------

Sign-off's mutant draw at the top leaves survivor 94, ``address[n] == REG_ESTIMATE_STEP`` held true in
``u_sector3.u_config``, so that a write to an undefined sector register number sets sector 3's step. The
``estimate_step`` run now writes 0x1111 into the undefined register 3 on link 1 of every sector after register 2,
and sector 3's links also come back with old hits (4 of them, 974 units or more before the oldest open bin). The
same change made in every sector fails the run on 8 wrong primitives without the bound checker, and on the
checker's ``register 2 changed from 4223 to 1111 without a write``. Sign-off's draw still survives, also in a trial
with ``estimate_step`` among the design's twelve runs in place of ``backpressure`` seed 1 (the lists were left as
released): a sector whose estimate runs slow holds the chip's closes back until its links return, and the returning
time words load its estimate, so the bins come out the same. Every run of the chip bench and the estimate step's
targets pass on the changed case, and each bad input still fails.
