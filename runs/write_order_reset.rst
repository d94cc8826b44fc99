Write order and reset repairs
=============================

Release 3.1 places and routes both levels again from RTL with four repairs: configuration writes of one sector are
made in the order of completion, ``mbist_mode`` holds the functional logic through a reset, a fall of ``rst_n``
cannot change a table SRAM's inputs, and the scan stitcher's rule for synchronizer first stages names the real
instances. The README's release 3.1 table gives the sign-off figures; this record gives the causes, the runs that
showed them and the layout runs.

Write order
-----------

``sector_config`` granted a pending table write, and a pending write for the top, to the lowest link with one
pending in every cycle. A write completed later on a lower link therefore overtook an earlier one on a higher link
that still waited, behind another table write or for a configuration credit. Each link holds one pending write at
most, so a 4 x 4 matrix of completion order (12 registers, ``older[n][m]``) now gives each kind of write to the
oldest, with the lower link first among writes completed in the same cycle. The reference model had the same
order, by link among events of one time, and now orders them by stream position.

Each new run fails on release 3.0's RTL and passes now:

- ``top_write_order``: ``primitive 87 is 0b5150b64d89ab19 (bin 181 ...), expected 0570f08f90063854 (bin 87 ...)``.
- ``table_write_order``: ``primitive 88 is 0581b0d6104c2e57 (bin 88 mult 27 vote 13 ...), expected 0581a0c6104c2e57
  (bin 88 mult 26 vote 12 ...)``.
- ``write_flood``: ``hit_ready of link 0 stayed low for 175 cycles up to cycle 2256, bound 24``; now 14 cycles at
  most.

The flood's bound of 24 cycles is the bench's own (16 cycles for four writes of each of four sectors through the
top's one write a cycle, and 8 in hand), not a figure of Interface.

MBIST mode through a reset
--------------------------

The functional synchronizers of both levels were held by registered copies of ``mbist_mode`` (the controller's mode
register, each repeater's ``bist_mode`` and each partition's mode register), and ``rst_n`` cleared all three. With
``mbist_mode`` high, both levels' synchronizers released at the second edge after ``rst_n`` rose and the top's
``hit_ready`` was 0xffff in cycles 3 to 5. The three copies now take no reset and run on the free clock, so they hold
the synchronizers from the first edge after the release. ``mbist_held`` fails on release 3.0's RTL with
``mbist_mode holds the logic in reset but hit_ready is ffff and prim_valid 0, rst_n 1`` (cycles 21 to 23, 62 to 64,
105 and 106) and passes now, with ``hit_ready`` rising 6 cycles after each fall of ``mbist_mode``.

Table inputs at a fall of rst_n
-------------------------------

The registers at the functional pins of the offset and mask banks, and the configuration request register behind
the ring centre table's pins, had asynchronous clears. The enables now take the reset at the clock edge and the
addresses and data have no reset. A clocked reset at the pins alone would still let the edge at which ``rst_n``
falls capture a write command whose parts were cleared at different times, so the registers that form a table write
on its way to the pins take their reset on the clock too: the sector's pending table writes, the order matrix and
the held packets, and at the top the configuration FIFOs, the round robin, the request and page registers and the
select stage's valid bit and candidate. A write at that edge is then made in full or not at all.

``make table-reset-paths`` times every path from ``rst_n`` through a register's clear arc to a functional pin of the
five table SRAMs, with ``test_mode`` and ``scan_en`` at 0.

=====================================  =========================================================================
netlist                                result
=====================================  =========================================================================
release 3.0, partition (synthesized)   fail: 184 paths from 92 registers in ``u_tables`` (addresses, enables, data)
release 3.0, top (synthesized)         fail: 176 paths from 70 registers (``u_config/request``, ``request_valid``,
                                       ``page``, ``u_select/candidate``, ``u_select/valid``)
release 3.1, both levels               pass: no path, on the synthesized and the hand-off netlists
``tests/cases/table_reset_hazard``     fail, as it must: ``u_table/write_enable`` into ``A_MEN`` and ``A_WEN``
=====================================  =========================================================================

The macros' BIST pins stay out of the check: their registers hold 0 in functional use, and a reset during MBIST
leaves test patterns in every table anyway.

Scan chain ends
---------------

The stitcher's rule that no chain ends on a synchronizer's first stage was set as ``*reset_sync/stages\[0\]*``,
which matched no instance, and the floorplan check read the same pattern. The rule now names ``u_reset_*`` in the
partition and ``u_*_reset`` at the top, and the check fails when the rule matches no scan flop. A chain also may no
longer end on a register without reset: the first layout ended top chain 37 on one, and the four-state netlist run
failed with ``scan_out bit 37 is x`` from cycle 7 after the release.

Layout runs
-----------

Each run is ``make handoff`` at 8 threads. Setup and hold are the flow's figures at its last stage, slow corner and
fast corner, unless sign-off is named.

===  ===================================================  =====================  ===========  ===============
run  change                                               partition              utilization  top
===  ===================================================  =====================  ===========  ===============
A    repaired RTL, synthesis at medium effort             +0.110, +0.049         53.9%        +0.382, +0.091
     sign-off at 150 MHz                                  +0.151, +0.053,        
                                                          28.50 mW
B    tie nets and port register nets kept whole through   +0.140, +0.079         53.9%        +0.598, +0.093
     global placement, tie cells split by place
C    synthesis at high effort                             +0.133, +0.078         52.7%        +0.189, +0.091
     sign-off at 150 MHz                                  +0.185, +0.076,
                                                          28.08 mW; 302.3 fF
                                                          over 300 fF
D    reset tree root next to its synchronizer             +0.127, +0.073         52.7%        +0.120, +0.091
     sign-off at 150 MHz                                  +0.196, +0.075,
                                                          28.04 mW
E    chain ends on registers with a reset                 as D, bit for bit      52.7%        +0.182, +0.091
===  ===================================================  =====================  ===========  ===============

Run A's partition came out 2.0% larger than release 3.0's in cell area. Synthesis gave 286 more cells (the order
matrix and its logic in ``u_config`` +1,497 um2, but ``u_link`` +1,767 um2 with its RTL unchanged), and placement
another 3,600 um2. The tie-high net of the 383 registers without reset had been buffered by timing-driven placement
and then taken by the reset tree step for eleven reset nets (105 buffers), and placement's buffers on port nets had
left 46 port registers unmoved (261 of 307). Run B mended both (64 tie cells, 309 port registers) without changing
the utilization, which synthesis at high effort brought to 52.7% (17,822 cells against 19,053). In run C the
memory reset synchronizer's multiplexer drove 302.3 fF to a root buffer 300 um away at the centre of the macros'
branches; the root now stands at the synchronizer.

Sign-off
--------

``signoff run --record`` on run E (layout commit ``fa82371``) gave SIGNOFF PASS for all four configurations, 30 checks
each. The top's first record runs had failed ``levels`` alone, because they read partition reports from runs made
before the partition's figures were recorded; the partition's runs against the record and the top's after them
passed.

=====================  ===========  ==========  =========
configuration          setup (ns)   hold (ns)   power (mW)
=====================  ===========  ==========  =========
``tpg_sector_150``     +0.196       +0.075      28.04
``tpg_sector``         +0.665       +0.075      25.70
``tpg_top_150``        +0.271       +0.084      126.00
``tpg_top``            +0.877       +0.084      115.51
=====================  ===========  ==========  =========

Flat timing from sign-off's extraction: +0.196 ns setup and +0.013 ns hold at 150 MHz, +0.801 ns and +0.013 ns at
137.5 MHz (release 3.0: +0.060 ns hold). The worst hold paths across the boundary keep 0.153 ns. The 0.013 ns are
those of ``prim_ready`` into ``u_prim_buffer/out_valid[1]``, an input of the top timed with no minimum input delay
from the mean clock arrival of both levels' registers, which the partitions' registers bring earlier than the top's
own sign-off run counts it. The flat run at 150 MHz puts the mean clock arrival of the top's registers at 3.805 ns
at the slow corner and the partitions' means at 3.622 to 3.841 ns (0.18 ns before to 0.04 ns after); at the fast
corner 1.680 ns and 1.459 to 1.631 ns. Flat timing from the hand-off files of this layout gives the same slack at
the slow and fast corners, and +1.675 ns setup and +0.107 ns hold at the typical corner. An earlier hand-off folder,
written before the last top and partition stages, had given +1.744 ns and +0.154 ns at the typical corner, which the
first record of this release quoted. ``make check-targets`` passed (utilization 52.9%, IR drop 0.113% and 0.491%),
and so did ``make verify``, the spare checks and the floorplan check. On the same build, from the checkout at
``08aa010``, ``signoff run --release`` gave SIGNOFF PASS for all four configurations (30 and 31 checks).

Release checks
--------------

These ran on the layout of ``fa82371`` (partition ``sram.gds`` ``637c30577f4a``, top ``sram.gds``
``8e60096c6836``) after the runs above.

- The kit's extra DRC rules on the top (``make signoff-extra-rules THREADS=3`` in the working checkout): ``PASS  drc
  3 of 3 items passed, 2825 s``, 862 KLayout rules and no marker, with the partitions (from their passing sign-off of
  the same GDS) and the kit's SRAMs as black boxes. Density was not checked, as in every earlier run.
- The strict antenna run on the merged top (``make antenna-strict``): ``antenna-strict PASS: 0 markers over 31 rules
  on tpg_top (tpg_top.gds), 14 minutes``.
- CI (``.ci/run``) in a clean clone of ``8bda5e3`` with HOME unset: 6 of 6 steps passed in 13 minutes. The clone lay
  away from the lock, so the lock check was not applicable there.
- ``make signoff THREADS=8`` in a clean clone of ``8bda5e3`` beside the lock, with an empty build folder: exit 0 in
  102 minutes. Both levels came out bit for bit as in the working checkout (the DEF and GDS of each level's hand-off
  stage, and all 30 files of both hand-off folders). The four sign-off runs gave SIGNOFF PASS with the lock check
  passed and their figures equal to the recorded ones (``record`` passed); flat timing at both grades and from the
  hand-off files, the target checks, latency, the stall-limit pairs, the netlist runs, the spare and floorplan checks,
  the benches and every run that must fail passed; the strict antenna run gave 0 markers in 17 minutes and the extra
  DRC rules passed again (``2737 s``). No committed record changed. ``make handoff-record``, ``make
  integration-figures`` and ``make power-breakdown`` then ran in that clone: the layout tables of the integration
  notes came out the same but for the commit that they name, and the hand-off record and the power breakdown, which
  still gave release 2.1's and release 3.0's files, are now this layout's.
- ``signoff run --release`` in that clone, on its build, for the four configurations (two at a time at ``-j 6``,
  23 minutes): ``SIGNOFF PASS`` for ``tpg_sector_150`` and ``tpg_sector`` (30 passed; not applicable: frozen, rebuilt,
  levels, faults) and for ``tpg_top_150`` and ``tpg_top`` (31 passed; not applicable: frozen, rebuilt, faults).

Release 3.1 is cut from ``8bda5e3``; later commits change documents and records only.
