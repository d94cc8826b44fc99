Channel disable, release 2.2
============================

Release 2.2 adds a channel disable to release 2.1 as a metal-only change of the partition (Plan, Channel disable;
Interface, Channel disable). Bit 15 of a channel's offset entry disables the channel, and a disabled hit counts in
no bin and in no late count. Main keeps release 2.1's RTL, testbench and cases, and ``eco/channel_disable.patch``
holds the change's versions, which make applies to a copy in ``build/disable/src``. The change's start is release
2.1's partition hand-off database, ``build/tpg_sector/eco.odb``, which make rebuilt bit for bit (every stage DEF and
hand-off file with the digests of release 2.1's clean clones).

The change
----------

``eco/tpg_sector_disable.change`` takes six cells of the cluster ``spare_0_2``, at the east end of the offset banks,
and moves the ``D`` pin of both lanes' ``tag_valid`` registers onto the new gate. Nets are named by a pin of the
start where synthesis gave them a number:

.. code-block:: text

   connect spare_0_2_mux2_2_0 A0 u_tables/g_bank[0].u_offset/a_dout_q[15]$_DFF_PN0_:Q
   connect spare_0_2_mux2_2_0 A1 u_tables/g_bank[1].u_offset/a_dout_q[15]$_DFF_PN0_:Q
   connect spare_0_2_mux2_2_0 S u_tables/hit_offset_parity[0]$_DFF_PN0_:Q
   connect spare_0_2_mux2_2_0 X u_tagger0/disabled
   connect spare_0_2_inv_2_0 A u_tables/hit_valid[0]$_DFF_PN0_:Q
   connect spare_0_2_inv_2_0 Y u_tagger0/valid_n
   connect spare_0_2_nor2_2_0 A u_tagger0/valid_n
   connect spare_0_2_nor2_2_0 B u_tagger0/disabled
   connect spare_0_2_nor2_2_0 Y u_tagger0/tag_valid_next
   connect u_tagger0/tag_valid$_DFF_PN0_ D u_tagger0/tag_valid_next
   # and the same for lane 1 with port B, hit_offset_parity[1], hit_valid[1] and the cells _1

Synthesis kept one register for each lane's ``tag_valid``, so these two are all that hold it. ``make
disable-change`` ran the stage in 40 s at 4 threads:

.. code-block:: text

   CHANGE: 20 edits, 6 new nets, 17 nets to route
   CHANGE: first route of 17 nets, 23529 nets held
   ANTENNA: 0 changed nets break the antenna rules after the first route
   CHANGE: 0 instances and 0 nets outside the change differ from the start
   ANTENNA: 0 nets of the layout break the antenna rules
   SPARES: spare_0_2_inv_2_0, spare_0_2_inv_2_1, spare_0_2_mux2_2_0, spare_0_2_mux2_2_1, spare_0_2_nor2_2_0, spare_0_2_nor2_2_1 taken by the change
   CHANGE: 3711.1 um of wire more than at the start

.. image:: ../doc/images/tpg_sector_disable.png

The picture (``make disable-picture``) shows the 17 nets over the partition's macros between y 200 and 960 um: the
offset banks at the bottom, the odd mask bank above them, and the cluster at the east end of the offset banks, from
which the nets of lane 0 run north round the mask bank to its registers.

No diode was needed, so the change file names none. The long nets are those that run north from the cluster to the
lanes' registers:

==================================  ==========  ===========
net                                 start (um)  change (um)
==================================  ==========  ===========
lane 0 bank select (``_0174_``)     52.8        950.5
lane 0 valid (``_0178_``)           15.4        862.3
``u_tagger0/tag_valid_next``, new   none        913.1
lane 1 bank select (``_0175_``)     29.5        904.7
lane 1 valid (``_0179_``)           218.6       175.5
``u_tagger1/tag_valid_next``, new   none        74.6
four read data nets of bit 15       440.6       608.4
==================================  ==========  ===========

The stage's equivalence step proved the change's netlist equal to the patched RTL (``make
tpg_sector-disable-equivalence``, three jobs, 3 s each), and the same netlist against release 2.1's RTL is found
different in all three jobs, first at ``res_data[206]``, bit 0 of the late count (``make
tpg_sector-disable-equivalence-release21``, which must fail).

Paths of the change
-------------------

``make disable-paths`` times the pins of the change on the flow's extraction of the start and of the change, in
``func`` and ``mbist`` at both grades, a session a corner. Each figure is the worst over the slow and the fast
corner. Through the four read data registers of bit 15, setup falls by 0.04 to 0.38 ns, to +3.26 ns or more at
150 MHz, because their worst path is now the new one to ``tag_valid``. Their compare and BIST paths lose up to
0.09 ns to the mux's load. The new paths have +2.64 ns or more, and hold through every pin of the change stays at
+0.16 ns or more. A first table was made before the stage's database was read with its built clock tree, and showed
the bit-15 registers gaining slack; it was replaced.

.. include:: channel_disable_paths.rst

Hand-off of release 2.2
-----------------------

The change's database is release 2.2's partition hand-off stage (``make disable-handoff``): its GDS, LEF, Liberty
and SPEF at three corners, netlist and SDC of each mode in ``build/disable/handoff/tpg_sector``, written by the rules
that write release 2.1's. The first views were written with ideal clocks, because the flow read a stage named
``change`` as one without a tree (no reference pins in the port budgets, Liberty 20% smaller). That was fixed in the
flow's stage reader, and both levels of release 2.1 were rebuilt with the fix, bit for bit. The top's hand-off folder
of release 2.2 is release 2.1's with the merged GDS. ``runs/handoff_disable.rst`` lists the files.

The top's DEF of release 2.2 is release 2.1's with one comment line that names the change. Sign-off's frozen check
refuses a start that is byte for byte the layout it judges ("frozen.start is the final layout itself"), and with the
line it compares the two in full. A ``HISTORY`` statement, the DEF's own record, stops the database reader
(ODB-0126).

Verification
------------

The ``channel_disable`` run of both benches of the patched copy checks every result against the patched model. Its
cases are hot channels on every link and of both parities, disables and enables again in mid-traffic by table
writes, disabled entries with votes in their masks and a value in offset bits 14:0, disabled hits with late times,
a reset of each level in mid-traffic with channels disabled and an access in the first cycle after each reset, in
the chip bench a completed MBIST run and then the reload, and in the partition bench the offset banks filled
through the BIST port with ``bist_data`` high and hits sent before any offset write. The top's ports carry no late
count, so the chip bench checks each partition's results through a bound checker (``sector_result_check``), which
the project's own runs include and sign-off's bench leaves out.

==========================================  =========================================================================
run                                         result
==========================================  =========================================================================
``make disable-bench``                      15 of 15 chip runs pass, ``channel_disable`` in 0.2 s (7,793 cycles)
``make disable-sector-bench``               12 of 12 partition runs pass, ``channel_disable`` 273 results in 2,699
                                            cycles
``make disable-bench-release21``            fails as it must: ``sector 0 result 0 differs from the model: late
                                            count 26, expected 12``
``make disable-sector-bench-release21``     fails as it must: ``result 1 differs in the late count``
``make disable-bench-four-state``           ``channel_disable`` passes in the four-state simulator
model self-checks                           28 of 28 pass (``tpg_model.py --selftest`` in the copy)
``make disable-verify``                     MBIST fault injection 36 of 36 on the changed netlists, the four-state
                                            reset check and the scan shift through every chain of both levels pass
``make disable-spares``                     the spare check on the change's layout passes with 6 used cells, and
                                            both bad inputs fail on their lines
``make disable-antenna-strict``             0 markers over 31 rules on the merged top, 15 minutes
==========================================  =========================================================================

The mutants of the new expression that the benches were tried on by hand (``valid`` stuck at either value, the
bank select inverted, stuck or taken from the wrong stage, bit 15 read from bits 0, 8 or 14, the ``!`` lost, ``&&``
for ``||``) all fail the partition bench and the chip bench with its checker. Bit 14 for bit 15 changes only the
late count, so the chip bench at its ports alone misses it. Taking the mask's parity register, a copy of the
offset's, changes nothing.

Sign-off
--------

The four configurations of the change first ran in the working checkout. The partition's first runs failed only
the function checks, because the patched bench was not yet in the copy (its ``channel_disable`` run did not exist),
and ``record``. The top's first frozen run stopped at once: its DEF was byte for byte the start. After the bench
patch, the comment line in the top's DEF and ``--record`` (commit ``7567c0a``), all four gave SIGNOFF PASS:

============================  ======  ============  ===========  ==========  =========================================
configuration                 checks  setup (ns)    hold (ns)    power (mW)  frozen, goals
============================  ======  ============  ===========  ==========  =========================================
``tpg_sector_disable_150``    30      +0.25532      +0.036106    30.305      13 of 13 (2 registers excepted), 17 nets
                                      (+0.255758)   (+0.036109)  (30.280)    rerouted, 0 cells changed
``tpg_sector_disable``        30      +0.55832      +0.036106    27.78       the same
                                      (+0.559)      (+0.036)     (27.76)
``tpg_top_disable_150``       31      +0.65833      +0.077271    134.56      22 of 22, 0 nets rerouted, 0 cells changed
                                      (+0.658)      (+0.077)     (134.46)
``tpg_top_disable``           31      +1.2643       +0.077271    123.35      the same
                                      (+1.264)      (+0.077)     (123.25)
============================  ======  ============  ===========  ==========  =========================================

Release 2.1's figures are in brackets. The partition's setup at 150 MHz fell by 0.0004 ns and its hold by 3 fs,
so the change's bounds (0.1 ns of setup, hold at +0.036 ns) hold. The worst paths of both levels are those of
release 2.1. Mutants and coverage of the change's configurations:

==================  ==============  ==============  ============  ==============
level               all mutants     control         lines         branches
==================  ==============  ==============  ============  ==============
partition           26 of 30        18 of 20        99.4%         97.5%
top                 27 of 30        17 of 20        97.9%         96.2%
==================  ==============  ==============  ============  ==============

The partition's survivors are release 2.1's (4, 5, 16, 24, 90 and 91). The top's are release 2.1's but one:
survivor 105 of release 2.1 (``port_consumed`` inverted in a link of sector 3) is caught now. No mutant of the new
expression survived. The top's bench list holds twelve runs, the most that sign-off allows, so ``vote_threshold``
moved to the extra bench to make room for ``channel_disable``, and the top's coverage by its design bench fell from
98.1% and 96.5% to 97.9% and 96.2%.

Flat timing of the changed chip (``make disable-flat-timing``) passes in every mode: setup +0.424 ns and hold
+0.036 ns at 150 MHz (release 2.1: +0.421 and +0.036), +0.753 ns and +0.036 ns at 137.5 MHz, and from the hand-off
files alone +1.756 ns and +0.097 ns at the typical corner. ``make disable-check-targets`` passes every target that
sign-off does not measure, with the latency run on the patched RTL (worst 26 cycles from a hit, 25 from the last
closing word).

The top's worst path, read again
--------------------------------

Release 2.1's record named the functional reset's recovery into ``u_sum/half_votes[244]`` as the top's worst setup
at 150 MHz. In ``tpg_top_disable_150``, whose top layout is release 2.1's, that path is the first of sign-off's
setup report (``timing/func/slow_1p08V_125C/setup.rpt``) with +3.079 ns. The worst setup endpoints in sign-off's
table of the same corner are:

.. code-block:: text

   setup  0.658326  u_align/pending_pop[0]$_DFFE_PN0P_/D  from u_result_fifo1/read_pointer[1]$_DFFE_PN0P_/Q
   setup  0.659712  u_align/pending_pop[1]$_DFFE_PN0P_/D  from u_result_fifo1/read_pointer[1]$_DFFE_PN0P_/Q
   setup  0.734950  u_sum/half_mult[9]$_DFF_PN0_/D        from u_result_fifo0/read_pointer[0]$_DFFE_PN0P_/Q

The result FIFO's read pointer into the alignment's pop is the class that bound the top during the 150 MHz work.
Why it lost 0.175 ns from release 2.0 was not traced; a metal-only release cannot move or size cells, so it stays
the first item for the next release that places the layout again (README, Known limits).

Release 2.2
-----------

Release 2.2 is cut from ``ba5440b``. A clean clone of ``f0aa086``, whose flow files ``ba5440b`` keeps, ran ``make
handoff disable-layout``: both levels of release 2.1 and release 2.2's change, hand-off and top views came out bit
for bit as in the working checkout (``eco.gds`` ``45b8d96b921a``, top ``final.gds`` ``53eb43628bd0``, change
``change.def`` ``a67ef8d6ded0`` and ``change.gds`` ``4d3aca03229d``, the merged top ``b8f63bcc94ab``, and every file
of ``build/disable/handoff``). A checkout of ``ba5440b`` beside the project's lock, with that build, then ran
``signoff run --release`` for all eight configurations, three at a time at ``-j 4``, in 43 minutes:

.. code-block:: text

   SIGNOFF PASS tpg_sector_disable_150: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS tpg_sector_disable: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS tpg_top_disable_150: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS tpg_top_disable: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS tpg_sector_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tpg_sector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tpg_top_150: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS tpg_top: 31 passed; not applicable: frozen, rebuilt, faults

Their timing and power equal the recorded figures. ``make disable-checks`` then passed in the same checkout: flat
timing at both grades and from the hand-off files, the target checks, the netlist runs on the hand-off folder's
netlist (the MBIST log differs from the working checkout's only in the netlist's path, with the same digest), the
spare check and its bad inputs, both equivalence targets, the path table (the same file), the benches and the two
runs that must fail, the strict antenna run (0 markers, 14 minutes) and the kit's extra DRC rules on the merged top
(``PASS  drc  3 of 3 items passed, 2331 s``). CI at ``a028a5f`` passed 6 of 6 steps in 11 minutes with no HOME set.

Not run or open
---------------

- ``make signoff`` as one command ran after the cut, in a clean clone of ``dc8176c`` with ``THREADS=8``: exit 0 in
  151 minutes, both releases' sign-off runs SIGNOFF PASS (without ``--release``, and without the lock check,
  since that clone lies away from the lock), every project check of both releases passed, the GDS files had the
  digests above and no committed record changed.
- The chip bench judges the late count only through the bound checker, which sign-off's bench leaves out.
- The top's DEF carries one comment line so that sign-off's frozen check compares it with release 2.1's.
- The partition's patched bench releases the links while ``rst_n`` is low at a reset event, so the first ready
  cycle after a reset carries the next word; release 2.1's runs on main keep the old event.
- The cause of the top's setup loss since release 2.0 is not traced (K1).
