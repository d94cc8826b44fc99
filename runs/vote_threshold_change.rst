Vote threshold change on the routed top
=======================================

Release 1.2 adds top register 2 and the vote compare (the vote threshold change note) as a change on the routed top
of release 1.1, whose database make rebuilds bit for bit. The change stage ran five times before commit ``d64111a``,
which holds the last of them, each time on the same start (``build/tpg_top/final.odb``, GDS digest ``c24d7660407f``) and the same edit
list. The first three failed or missed, and each failure decided the next step.

The edit list
-------------

``scripts/netlist_change.py`` on the frozen and the patched synthesized netlists:

.. code-block:: text

   CHANGE: 9 new registers and gates, 1 changed register inputs, 68 cone cells copied, 36 cells in the frozen cones of the changed inputs
   CHANGE: changed u_primitive/entry_pass$_DFF_PN0_/D

Synthesis of the patched RTL gave 15,712 cells, against 15,736 of the frozen RTL, with gates renamed across the
whole top (6,584 cells of the same name have another master), so only the new registers and the cones of changed
inputs are taken.

Runs
----

1. Repair on the whole top after the edits: ``repair_timing`` found one setup end on the placement estimate and
   then sized the whole top together ("Resized 1291 instances", "Removed 358 buffers"). The incremental global
   route of 2,276 nets left an overflow of 233, the router stopped with 306 markers, and extraction refused the
   layout ("66 faults of the layout; no parasitics are kept"). Fix: every frozen cell and every net that reaches no
   new cell is held (``setDoNotTouch``) while the change is repaired.
2. With the frozen top held: 90 cells added, 24 removed, none moved or resized, 149 nets without wires, no router
   marker, timing met. The frozen check of sign-off then counted 291 nets routed again: 89 new, 24 removed, and 178
   changed, of which 105 had the same pins and only other wires, moved by the router to clear space for the new
   routes (clock nets such as ``clknet_leaf_18_clk`` among them). The goals, which were written after this run
   from the synthesized figures alone (the frozen check's figures had not been read), allow 231.
3. The frozen nets near the change were routed as special nets, which the router only avoids: 30 pins of new cells
   had no access point (DRT-0073), shut in by frozen Metal1 and Metal2 wires over them.
4. Nets whose Metal1 or Metal2 wires pass over a new cell stay free: 4,966 nets held, no marker, but 102 frozen nets
   still moved. Their wires had been taken away by the antenna repair on global routes, which found 71 violations
   on estimated routes of frozen nets and put jumpers on them.
5. The antenna rules are checked on the routed wires, and a diode goes in only where one breaks them: no violation
   after the route, so no repair and no second route. This is the run that was signed off.

.. code-block:: text

   SCAN: 8 flops join the chain after u_sum\/pair_vote\[91\]$_DFF_PN0_, ahead of u_sum\/pair_vote\[88\]$_DFF_PN0_
   [INFO RSZ-0038] Inserted 4 buffers in 2 nets.
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0040] Inserted 5 buffers.
   CHANGE: 161 nets to route, 4981 nets held as special nets around them
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   CHANGE: cells added 89, removed 24, resized 0, moved 0; nets routed again 149
   TIMING change: setup WNS 0.662 ns TNS 0.00 ns at slow, hold WNS 0.081 ns at slow and 0.042 ns at fast

The stage takes 20 s at 8 threads. The 89 cells are the 77 of the edit list, the gate's three clock inverters, 4
fanout buffers on the reset and scan enable nets of ``u_config/threshold[3]``, which the 8 new flops joined (two on
each, with some frozen loads moved behind them), and 5 setup buffers and resized new
cells on the compare. Hold repair found two ends under its 0.1 ns margin on the placement estimate and added
nothing, since the nets it would have buffered were held; sign-off's hold slack is +0.057 ns at the fast corner. One of them was placed 116 um from its neighbours, because no site was free nearer
(DPL-9537).

Sign-off
--------

``signoff run signoff/tpg_top_vote.toml --record -j 6`` on that layout: SIGNOFF PASS, 31 checks, 24 minutes.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 101 s
   PASS  frozen       7 of 7 items passed, 244 s
   PASS  mutants      2 of 2 items passed, 1412 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS tpg_top_vote: 31 passed; not applicable: rebuilt, faults, record

==========================  ===============  ===============
figure                      release 1.1 top  vote change
==========================  ===============  ===============
setup slack, slow (ns)      +1.081           +0.359
hold slack, fast (ns)       +0.059           +0.057
cells added / removed       n/a              89 / 24 (goals 154 / 36)
cells moved / resized       n/a              0 / 0 (goals 0 / 0)
nets routed again           n/a              217 (goal 231)
registers proved equal      5,951            5,959
IR drop                     0.48%            0.48%
mutants, all / control      27 of 30, 18/20  27 of 30, 18/20
coverage, lines / branches  n/a              98.2% / 97.0%, no line of the changed modules uncovered
==========================  ===============  ===============

The new worst setup path runs from ``u_config/threshold[1]`` through the copied 12-bit compare to
``u_primitive/entry_pass``: ten gates of drive 1 from synthesis and the 116 um detour. It meets with 0.36 ns. The
mutant figures count the extra bench; the release run with the design bench alone is in the release 1.2 record.

Not checked here
----------------

- The kit's extra DRC rules and the strict antenna deck, which run on their own (release 1.2 record).
- Whether a repair of the new compare with a setup margin would buy back the slack: the stage repairs to zero
  margin, as the top's own repair round does.
