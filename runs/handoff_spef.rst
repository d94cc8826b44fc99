Hand-off SPEF at each corner's RC
=================================

The hand-off folders carried ``LEVEL_slow.spef``, ``LEVEL_typ.spef`` and ``LEVEL_fast.spef``, but the views rule
copied the hand-off stage's own extraction under all three names, so each level had one digest for its three files
(``063af845ecf3`` for the partition, ``4e6c1c598f31`` for the top). That extraction is also not at the sign-off RC
at any corner. The layout stages source the platform's wire values, which give every via a tenth of the technology
LEF's resistance (2 ohms a cut from Via1 to Via4 for the LEF's 20), and the database keeps them, so the stage's
extraction put 27% (partition) and 32% (top) of sign-off's total net resistance into the files. Its capacitance is
the nominal one at every corner.

Sign-off's extraction was read from its parasitics folder of both levels (script, command line, log and the three
SPEF headers). It extracts once with the flow platform's OpenRCX rules, which are the same file as the kit's, with
the cut resistance of the technology LEF. The three files it writes hold the same values and differ only in
``*C_UNIT``, which is 1.12 pF at slow, 1 pF at typical and 0.88 pF at fast. The resistance is not scaled.

Fix
---

The views rule no longer copies the extraction. A rule of its own (``views/spef.done``, with a stamp on the hand-off
stage's DEF, the LEF views, the rules and ``flow/common/parasitics.tcl``) builds a database from the LEF views and
the hand-off stage's DEF, so every via keeps the LEF's resistance, extracts it with the platform's rules and writes
one file per corner with the capacitance unit of the header scaled by 1.12, 1.00 and 0.88. The header's date is
left empty, so that a rebuild gives the same files. The Liberty views, the SDC files and the clock latency still
read the stage's own extraction, which keeps the release layout's inputs unchanged. ``make flat-timing-handoff``
times both levels flat from the hand-off folders at all three corners (``FLAT_FROM=handoff``).

The first version of the step ran in the layout tool, with the LEF's cut resistance set on its database and the same
header scaling. Its total resistance came within 0.4% of sign-off's, but its capacitance was 1.9% higher on the
partition and 1.7% on the top, and the flat run missed setup at the slow corner on the partition's link path:

.. code-block:: text

   u_sector0/g_link[3].u_link/next_stored[0]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.201    9.225   -0.024 (VIOLATED)
   problem: func slow: setup slack -0.024 ns
   flat-timing FAIL

OpenROAD therefore extracts the hand-off SPEF. Its files equal sign-off's ``slow_1p08V_125C.spef``,
``typ_1p20V_25C.spef`` and ``fast_1p32V_m40C.spef`` of both levels in every line but the date.

.. code-block:: text

   SPEF: tpg_sector Via1 20 ohms a cut
   [INFO RCX-0045] Extract 22709 nets, 158481 rsegs, 158481 caps, 237464 ccs
   SPEF: tpg_sector slow from eco, capacitance x1.12, resistance as extracted
   SPEF: tpg_sector typ from eco, capacitance x1.00, resistance as extracted
   SPEF: tpg_sector fast from eco, capacitance x0.88, resistance as extracted
   [INFO RCX-0045] Extract 24696 nets, 187236 rsegs, 187236 caps, 251341 ccs
   SPEF: tpg_top slow from final, capacitance x1.12, resistance as extracted
   flat-timing PASS (build/targets/flat_timing_handoff.txt)

=========================  ==========  ================  ================
file                       size        before            after
=========================  ==========  ================  ================
``tpg_sector_slow.spef``   26,465,907  ``063af845ecf3``  ``e47748737da5``
``tpg_sector_typ.spef``    26,465,904  ``063af845ecf3``  ``430d4a4dd737``
``tpg_sector_fast.spef``   26,465,907  ``063af845ecf3``  ``41557374ffb6``
``tpg_top_slow.spef``      32,334,707  ``4e6c1c598f31``  ``6f2695b361fc``
``tpg_top_typ.spef``       32,334,704  ``4e6c1c598f31``  ``7ba6e53fc130``
``tpg_top_fast.spef``      32,334,707  ``4e6c1c598f31``  ``16bb7b52a779``
=========================  ==========  ================  ================

Sizes are those of the new files, and digests are the first 12 hexadecimal digits of SHA-256. Every other file of
the hand-off folders kept its digest.

Slack
-----

All runs are on the release 1.1 layout, whose sign-off runs are the ones compared. "Before" is the flat run on the
release's hand-off folders, "layout tool" the first version of the step, "after" ``make flat-timing-handoff``, and
"sign-off flat" ``make flat-timing`` with ``FLAT_CORNERS="slow typ fast"`` on sign-off's netlists and extraction.
The last two columns are the worst slack of each level's own sign-off run (``report.json``), which times the level
against its port budgets.

Worst setup slack (ns):

=====  ======  ======  ===========  ======  =============  =========  ======
mode   corner  before  layout tool  after   sign-off flat  partition  top
=====  ======  ======  ===========  ======  =============  =========  ======
func   slow    0.2781  -0.0243      0.0328  0.0328         0.0334     1.0812
func   typ     2.1031  2.0489       2.0569  2.0569         0.9539     2.2732
func   fast    2.5986  2.6085       2.6117  2.6117         1.0372     2.9332
mbist  slow    0.2781  -0.0243      0.0328  0.0328         0.0334     1.0812
mbist  typ     2.1031  2.0489       2.0569  2.0569         0.9539     2.2732
mbist  fast    2.5986  2.6085       2.6117  2.6117         1.0372     2.9332
shift  slow    4.3692  4.0250       4.1013  4.1013         3.8437     6.0448
shift  typ     7.1667  7.0844       7.1252  7.1252         6.0245     8.3530
shift  fast    8.8063  8.8363       8.8573  8.8573         7.2837     9.6328
=====  ======  ======  ===========  ======  =============  =========  ======

Worst hold slack (ns):

=====  ======  ======  ===========  ======  =============  =========  ======
mode   corner  before  layout tool  after   sign-off flat  partition  top
=====  ======  ======  ===========  ======  =============  =========  ======
func   slow    0.0841  0.1425       0.1401  0.1401         0.1448     0.1398
func   typ     0.0650  0.0926       0.0914  0.0914         0.1662     0.0910
func   fast    0.0431  0.0520       0.0556  0.0556         0.0551     0.0595
mbist  slow    0.0841  0.1425       0.1401  0.1401         0.1448     0.1398
mbist  typ     0.0650  0.0926       0.0914  0.0914         0.1662     0.0910
mbist  fast    0.0431  0.0520       0.0556  0.0556         0.0551     0.0595
shift  slow    0.0841  0.1424       0.1400  0.1400         0.1448     0.1397
shift  typ     0.0649  0.0926       0.0914  0.0914         0.1562     0.0909
shift  fast    0.0431  0.0519       0.0555  0.0555         0.0551     0.0595
=====  ======  ======  ===========  ======  =============  =========  ======

The flat run from the hand-off files gives the sign-off flat run's figures to 0.1 ps in every mode and corner, and
the two result files differ only in their list of inputs and the seconds. The old files read the slow corner's
setup 0.245 ns optimistic and the fast corner's hold 12.5 ps pessimistic. Each flat figure follows the level whose worst path lies inside it: slow setup 0.0328 ns against the partition's
0.0334, fast hold 0.0556 against the partition's 0.0551, and hold at slow and typical 0.1401 and 0.0914 against the
top's 0.1398 and 0.0910. The other per-level figures are paths to or from a port budget, which the flat run
replaces by the real path across the boundary.

Checks and what was not run
---------------------------

- ``make flat-timing-bad-input FLAT_FROM=handoff`` failed as it must, with setup slack -2.240 ns at func slow on
  the hand-off files.
- The step stops with an error on a corner that has no capacitance scale, seen with the corners ``slow worst``.
- A second run of the step gave the same three digests.
- The copied build was made with 8 threads, and every layout stamp holds the thread count. Each level's hand-off
  first ran as ``make LEVEL-handoff THREADS=4`` with ``-o`` on the hand-off stage's database and GDS, and with 8
  threads every layout stamp compared equal. ``make handoff THREADS=4`` then ran the floorplan, clock tree, routing and
  final stages of both levels and the partition's ECO round again in 92 s (placement kept its stamp, which holds
  no thread count). Every database, DEF, netlist and extraction of both levels, and every file of both hand-off
  folders, came out bit for bit as before, the new SPEF files included.
- Sign-off was not run again, and the run record Hand-off files was not regenerated.
- The Liberty views and the clock latency are still made from the stage's own extraction, whose flat run is the
  "before" column.
