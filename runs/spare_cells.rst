Spare cells
===========

Release 2.1 adds spare cell clusters to both levels of release 2.0 and signs the new layout off at both grades. The
RTL is release 2.0's. The clusters, their connections and their grid are those of Plan, Spare cells.

Starting point: release 2.0
---------------------------

From the clean clone of release 2.0 (record 150 MHz grade, Release 2.0):

==========================  ==========  =========  ===========  ===========================================
configuration               setup (ns)  hold (ns)  power (mW)   note
==========================  ==========  =========  ===========  ===========================================
``tpg_sector_150``          +0.248      +0.020     30.4         hold into an SRAM data input
``tpg_sector``              +0.551      +0.020     27.9
``tpg_top_150``             +0.833      +0.035     134.5        the core, four partitions included
``tpg_top``                 +1.439      +0.035     123.3
==========================  ==========  =========  ===========  ===========================================

Partition utilization was 52.4%, the chains 8 x 409 in the partition and 364 to 373 at the top, and the reset
trees' leaves were left to repair, which put up to 13 buffers behind one leaf along the SRAM read data registers.

Run 1: clusters east of the banks
---------------------------------

The first layout placed the clusters as the plan first gave them: a grid point whose cluster met a macro, its halo,
the rows in front of any of an SRAM's pins or the tagger channel went east of it, and the clusters of a grid row that
took such a point were spread over the free span. The project's floorplan check failed it on two items:

- farthest site 426.3 um from a cluster in the partition (limit 300), at 5.04 463.05, the west end of the tagger
  channel, and 697.8 um at the top (limit 400), under the primitive buffer;
- eight clusters whose own grid points were free had been pushed aside by the spreading.

The rows in front of the primitive buffer's pins reach the core's edge, because its data pins span its whole
784 um edge and it stands 60 um above that edge. No cluster outside them can bring the rows under it within 400 um
(about 450 um at best). Design review H2 names the pins that matter: the address, clock and enable pins, where the
input diodes and the hold delay cells sit. The keep-out now covers the rows in front of those pins, and the data and
mask pins' rows stay open. A displaced cluster goes, in grid order, to the free place nearest one of the sites that
lie farthest from every cluster so far, the candidate that gives the shortest farthest site winning. The partition's
reach fell to 258.0 um and the top's to 341.1 um, and no cluster with a free grid point moves.

Sign-off timing of the first layout, partition at 6.6667 ns, showed a hold miss of -0.0335 ns at the fast corner on
a scan path (``u_result/res_data[114]`` to ``u_vote_ring/add_votes[35]/SCD``) that the flow read at +0.055 ns.
Sign-off's clock reached the capturing register 0.126 ns later than the flow's. The flow's final and ECO stages
extracted the routed layout after sourcing the platform's estimate values, which set every via to a ten-thousandth
of the technology LEF's 20 ohms a cut, so the long clock branches read fast. Those stages now set the LEF's layer
resistance before extraction, as the hand-off SPEF already did, and the path read +0.051 ns at sign-off.

Run 2: the reset trees to their leaves
--------------------------------------

The reset trees now split a leaf's registers until they lie within 100 um (half the perimeter of their box), since
every release 2.0 leaf of 100 um or more had taken repair buffers and none below, and every net of the tree is kept
from repair. The partition's memory reset tree grew from 37 to 89 buffers and the functional one from 585 to 649.
On the hand-off layout, all 3,268 register resets of the partition are reached from their leaf with no repair
buffer between. The 40 other ``RESET_B`` pins are the spare flops' on their tie-high cells.

With every tree net kept, the partition missed hold again at an SRAM data input, -0.013 ns at the fast corner from
``u_tables/mask_din[23]`` to ``A_DIN[23]`` of the odd mask bank, as release 2.0's run 4 had (-0.143 ns there). The
final stage had read that input at +0.056 ns. The ECO round's slew repair, which keeps a 20% margin for sign-off's
slow-corner capacitance, had sized up the driver of ``mask_din[23]``'s net, which feeds ``A_DIN[23]`` of both mask
banks 400 um apart, to an ``inv_16``, and that took 0.07 ns off the input's hold. The round's own hold repair
(0.03 ns margin, failing ends only) did not see it, because its estimate of the rerouted net read the input up to
0.1 ns better than the routed net.

The ECO round now gives each SRAM input that holds less than 0.2 ns, twice the flow's SRAM margin, a delay cell
(``sg13g2_dlygate4sd1_1``) at its pin where setup has 1 ns to spare. With 0.1 ns, ``A_DIN[22]`` kept +0.005 ns, since
the round had read it above 0.1 ns. With 0.2 ns, 154 inputs took a cell, and the partition's hold at sign-off came
to +0.041 ns, on a scan path.

Run 3: a BIST mode register
---------------------------

The top of runs 1 and 2 missed hold by 0.003 ns at the fast corner in ``mbist`` and ``shift``, from ``mbist_mode``
to ``u_mbist/mode``. The functional constraints hold that port by case analysis, so the flow, which repairs the
functional mode, never times it. The partition's ``bist_mode`` to ``u_bist/mode`` read +0.005 ns in ``shift``. A
register that such a port feeds now gets a delay cell ahead of its ``D`` pin at placement. Sign-off timing of both
levels at 6.6667 ns on this layout (``f5b6993``):

==========================  ==========  =========
configuration               setup (ns)  hold (ns)
==========================  ==========  =========
``tpg_sector_150``          +0.256      +0.036
``tpg_top_150``             +0.611      +0.054
==========================  ==========  =========

The layout
----------

=====================================  ====================  ====================
figure                                 partition             top
=====================================  ====================  ====================
clusters, spare cells                  20, 660               24, 792
spare cell area                        8,999 um2             10,799 um2
clusters at their grid points          12                    21
farthest site from a cluster           258.0 um (300)        341.1 um (400)
chains                                 8 x 414               15 x 376, 1 x 367
utilization of the core                53.2% (52.4%)         n/a
placed timing, slow corner, 6.6667 ns  -0.193 ns             +0.565 ns
=====================================  ====================  ====================

Every layout stage counts the spares against the floorplan's list, and its log says so (``SPARES: eco holds 660
spare cells in 20 clusters, in place and tied``). ``make tpg_sector-spares``, ``make tpg_top-spares`` and ``make
spares-routed`` pass, and ``make spares-bad-inputs`` fails each of its six bad inputs on its own item.

The stages' own count was seen to fail on the placed partition in a scratch session: a spare gate moved by one site
(its status set from firm to placed first, since the database refuses to move a firm cell) failed with ``moved: 1
spares lost or moved, such as spare_1_3_nand2_2_0``, and one of its inputs taken off its tie (its own and its net's
``dont_touch`` cleared first, since the database refuses that too) failed with ``untied: 1 spare inputs off their
ties, such as spare_1_3_nand2_2_0/A``.

Sign-off of the layout
----------------------

A clean clone of ``f5b6993`` rebuilt both levels with ``make signoff SIGNOFF_OPTIONS=--record`` and no thread count,
bit for bit as in the working checkout (partition ``eco.gds`` ``45b8d96b921a``, top ``final.gds``
``53eb43628bd0``). All four sign-off runs passed, and the run then stopped at the project's flat timing, which
counted the spare gates' 2,496 open outputs as drivers without parasitics. They drive no net, so there is nothing to
annotate. The check now counts them apart and still fails on any other driver without parasitics (``make
flat-timing-annotation-bad-input``, 4 unannotated drivers from one net left out of the partition's extraction).

==========================  ============  ==========  =========  ==========  ==========
configuration               verdict       setup (ns)  hold (ns)  power (mW)  IR drop
==========================  ============  ==========  =========  ==========  ==========
``tpg_sector_150``          PASS, 28      +0.256      +0.036     30.28       0.094%
``tpg_sector``              PASS, 28      +0.559      +0.036     27.76       0.086%
``tpg_top_150``             PASS, 29      +0.658      +0.077     134.46      0.530%
``tpg_top``                 PASS, 29      +1.264      +0.077     123.25      0.486%
==========================  ============  ==========  =========  ==========  ==========

The top's power is the core's, each partition counted with its own run's figure. Before and after the spare cells:

========================================  ================  ================
figure                                    release 2.0       release 2.1
========================================  ================  ================
partition setup, 150 MHz (ns)             +0.248            +0.256
partition hold, fast corner (ns)          +0.020            +0.036
top setup, 150 MHz (ns)                   +0.833            +0.658
top hold, fast corner (ns)                +0.035            +0.077
partition power, 150 MHz (mW)             30.43             30.28
core power, 150 MHz (mW)                  134.5             134.5
core power, 137.5 MHz (mW)                123.3             123.3
partition utilization                     52.4%             53.2%
flat timing, 150 MHz setup / hold (ns)    +0.353 / +0.037   +0.421 / +0.036
========================================  ================  ================

The spare cells' own power on the workload, from sign-off's ``power/instances.tsv``, is 0.265 mW in each partition
and 0.312 mW at the top at 150 MHz (0.243 and 0.286 mW at 137.5 MHz), nearly all in the spare flops, whose clock
pins toggle every cycle. That makes 1.37 mW for the chip, against the plan's estimate of about 0.8 mW (design review
H3), and the core's total stays at 134.5 mW because the other changes of the layout saved about as much.

The partition lost no setup or hold margin. The top's worst setup fell from +0.833 ns to +0.658 ns: it is now the
functional reset's recovery into ``u_sum/half_votes[244]``, whose tree buffers repair sized down to ``buf_1`` on the
last three levels (the tree's nets are kept from buffering, not its cells from sizing), so the reset reaches the
registers with 0.43 ns edges. It passes, and was left as it stands.

Correction, read again for release 2.2: the recovery path into ``u_sum/half_votes[244]`` is the first path of
sign-off's setup report, but it has +3.079 ns. The worst setup endpoint, +0.658 ns, is
``u_align/pending_pop[0]`` from ``u_result_fifo1/read_pointer[1]``, and the loss since release 2.0 is not traced
(run record Channel disable).

Release 2.1
-----------

A clean clone of ``7b0d985`` (the flat timing's count of open outputs, and the spare checks in ``make signoff``) ran
``make signoff SIGNOFF_OPTIONS=--record`` with no thread count in 98 minutes, exit 0. It rebuilt both levels bit for
bit as before (the clone of ``f5b6993``, the working checkout), and its four sign-off runs gave SIGNOFF PASS with the
same recorded figures. Flat timing at both grades and from the hand-off files, the target checks, the latency
checkers, the four stall-limit runs, the estimate step's tests and bad inputs, the MBIST fault injection (36 of 36
on the RTL and the hand-off netlists), the four-state reset check, the scan shift through all 48 chains, the spare
checks on the hand-off layouts with their six bad inputs, the flat timing's annotation bad input, the strict
antenna run on the top (0 markers over 31 rules, 13 minutes) and the kit's extra DRC rules on the top (2,138 s)
passed. ``make handoff-record`` in the clone wrote the hand-off record (28 files).

Commit ``e6389bb`` adds the recorded figures, the MBIST log of the hand-off netlists and the hand-off record to
``7b0d985``'s design and scripts. ``signoff lock`` passed from a checkout of it in the project's folder (348 files).
``signoff run --release`` from that checkout, with the clone's build, passed both partition runs and
``tpg_top_150``, but ``tpg_top`` failed its record check: it counted each partition at 30.28 mW (core 133.35 mW
against the recorded 123.25 mW). Its configuration did not name its partition run's report, as ``tpg_top_150``'s
does, and sign-off took the 150 MHz partition run, which had finished beside the 137.5 MHz one. Commit ``10b7893``
names ``build/signoff/tpg_sector/report.json``, and both tops ran again from a checkout of it:

==========================  ===============  ===========  ==========  ===========  ==========
configuration               verdict          setup (ns)   hold (ns)   power (mW)   checkout
==========================  ===============  ===========  ==========  ===========  ==========
``tpg_sector_150``          PASS, 30 checks  +0.256       +0.036      30.28        ``e6389bb``
``tpg_sector``              PASS, 30 checks  +0.559       +0.036      27.76        ``e6389bb``
``tpg_top_150``             PASS, 31 checks  +0.658       +0.077      134.46       ``10b7893``
``tpg_top``                 PASS, 31 checks  +1.264       +0.077      123.25       ``10b7893``
==========================  ===============  ===========  ==========  ===========  ==========

``10b7893`` keeps the partition configurations of ``e6389bb``, so release 2.1 is cut from ``10b7893``.

A second clean clone, of ``10b7893`` itself, passed ``make signoff SIGNOFF_OPTIONS=--record`` with no thread count
in 108 minutes, exit 0: both levels came out bit for bit the same (partition ``eco.gds`` ``45b8d96b921a``, top
``final.gds`` ``53eb43628bd0``), all four sign-off runs gave SIGNOFF PASS, and neither ``runs/signoff.csv`` nor the
MBIST log changed. CI at ``f7b8512`` with an empty HOME passed 5 of 5 in 11.5 minutes.
