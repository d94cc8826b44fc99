Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked only from the requirements
and the plan. Each finding below was shown with a concrete failing case. A second review of the plan added the cases
S1 to S5. The fix of each finding is now part of the specification (Interface) and of the plan, and each has the test
or run named in the last column. Tests are runs of the top-level testbench (``+test=NAME``) unless stated otherwise.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Even hits at time 1000 on links 1 to 3 hold the frontier while lane 1 issues odd hits at 1300 to 2100 from
       link 0. These lie beyond the newest open bin, their tags alias to retired bins, and they are dropped as late.
     - serious
     - A hit issues only when its time lies before the end of the newest open bin.
     - ``burst_gap``, every hit checked against the model; ring pipeline model.
   * - R2
     - With the lanes split by parity and single-port banks, the even/odd balance of random channels drifts and the
       lane ahead stalls at the ring's edge, giving 1.81 to 1.94 hits per cycle per sector.
     - serious
     - Two-port banks, one port per lane, and the merge issues the two earliest hits of any parity.
     - ``workload``, ``FIGURE hits_per_cycle`` of at least 8.0.
   * - R3
     - 2^21 is not a multiple of 250, so after the first wrap a tagger that divides by 250 disagrees with a ring
       numbered from 0, and hits land one bin off.
     - serious
     - The ring keeps its oldest start modulo 2^21 and adds 250 per close. Hits are placed by modular distance and
       bin numbers come from a counter.
     - ``wrap``, the time and the bin number each wrapped twice, checked against the model.
   * - R4
     - With the latest time taken from markers only, two links blocked on full FIFOs wait on each other's stale time
       and the merge deadlocks.
     - serious
     - Every accepted hit or marker updates the link's latest time.
     - Link and merge model (deadlock); ``workload``, busy links with hits only and no markers.
   * - R5
     - With markers only every 25 ns, a lone hit on a quiet sector waits up to four cycles for another link's
       marker and reaches its bin in 12 to 15 cycles.
     - serious
     - A link sends a marker in every cycle without a hit. The pipeline uses eight cycles and at most one of waiting.
     - ``latency``, a lone hit seen at ``prim_data`` within 26 cycles of its acceptance.
   * - R6
     - After a reset in mid-traffic the ring restarts at time 0 while the TDC times continue near 1,200,000, so every
       hit is late for about 12,000 cycles.
     - serious
     - After reset a sector discards hits until a start marker, whose common time becomes bin 0 everywhere.
     - ``reset``, with a word offered in the first cycle after reset, then a start marker and checked traffic.
   * - R7
     - A TDC board stops. Its latest time freezes, the frontier stops, and all 16 links stall, so the packet that
       would disable the link cannot get in.
     - serious
     - A watchdog drops a silent enabled link from the frontier and flags it, and the next hit or marker restores it.
     - ``silent``, a link silenced in mid-traffic and then disabled.
   * - R8
     - With registered valid and ready, a two-entry result FIFO at the top receives two more results after it fills.
     - serious
     - Four-entry FIFOs at the top with one credit per entry (see S3).
     - ``backpressure``, with sector skew, and the overflow assertion in the FIFO.
   * - R9
     - On entry to MBIST the BIST enables rise while the merge still reads the tables, and afterwards the tables hold
       test patterns.
     - serious
     - ``mbist_mode`` holds the functional logic in reset, the BIST enables change with two idle cycles on each side,
       and the tables are loaded again afterwards.
     - ``mbist``, entered in mid-traffic and left, with the enable-rule checker bound to every SRAM wrapper in the project's own runs.
   * - R10
     - A quiet sector closes a bin up to four cycles after the others, so the primitive leaves 16 or more cycles
       after the first close.
     - serious
     - The 13 cycles count from the last sector's close, and markers in every idle cycle keep the sectors together.
     - ``latency``, within 25 cycles of the last closing word.
   * - R11
     - The vote ring's flops and adders fill about 85% of a 282 um band between the mask rows.
     - serious
     - A band of about 400 um at no more than 60% density.
     - Placement run and the floorplan check.
   * - R12
     - At 48 candidates the mask banks would need 256x48 two-port macros, which the kit lacks.
     - serious
     - ``CANDIDATES`` stays within 24 to 32.
     - Trial synthesis record in runs/.
   * - R13
     - Bin, multiplicity, vote, candidate and a 48-bit table word need 85 bits, not 64.
     - minor
     - Bin 12, multiplicity 8 (saturating), vote 8, and 12 bits each of centre x, centre y and radius.
     - Every primitive of every run compared with the model.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - All links of one sector go silent or are disabled. Its frontier is a minimum over no links, no bin closes,
       alignment waits for its head, and the whole chip stops. A sector never cabled gets no start marker at all.
     - serious
     - With no link bound the frontier follows a local time estimate, so the sector keeps closing bins on time. A
       sector reports ``res_live`` once started, and alignment ignores a sector that is not live.
     - ``silent``, sector 3 with all four links silent and then disabled.
   * - S2
     - Long back-pressure stops every word on a healthy sector for 16 cycles, all four watchdogs drop their links,
       and with no link in the frontier the sector hangs.
     - serious
     - The watchdog counts only cycles with ``link_ready`` high and ``link_valid`` low. A dropped link's queued hits
       stay in the frontier.
     - ``backpressure``, with ``prim_ready`` low for 1,200 cycles at full hit rate, and ``watchdog``, with pauses of
       exactly the limit less one and the limit while ``hit_ready`` is low around them.
   * - S3
     - A dropped link makes the frontier jump 18 bins, the merge issues a close per cycle, and the results already in
       the lane pipeline overflow the top's result FIFO before ``res_ready`` can act.
     - serious
     - One credit per entry of the top's result FIFO. A close needs a credit and every pop returns one.
     - ``silent``, sector 2 with a watchdog limit of 64, markers only and one link silent.
   * - S4
     - The primitive buffer fills under a held ``prim_ready`` while bins are still in the stages between alignment
       and the buffer write, so they overwrite entries or vanish.
     - serious
     - Alignment pops only while the buffer and output register have room for every bin in flight.
     - ``backpressure``, with a threshold of 0 so that every bin makes a primitive.
   * - S5
     - A configuration packet's payload taken as link time moves the frontier by up to 2,180 units, and the hits the
       board held back during the packet then count as late.
     - serious
     - Only hits and markers carry time. After each packet the link sends a hit or marker, so a packet holds the
       frontier for at most four cycles.
     - ``config``, a three-word packet on link 4 with an empty FIFO while the others carry hits.

Changes after review
--------------------

Changes of the plan that came from later runs get the same treatment.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - Both offset banks side by side in row C leave only 337 routing tracks east of them for the 842 nets between
       the south region and the vote band, since a macro blocks Metal1 to Metal4. Global routing of the partition
       failed.
     - serious
     - The offset banks stand at the west edge as a mirrored pair with a 100 um tagger channel between their pins.
     - Partition routing run with no violation, and the floorplan check of macro rows and orientations.
   * - L2
     - The core was sized with a growth factor of 1.2 over the synthesized cells, but scan, the tree, repair and the
       ECO round grew them by 1.31. The partition stood at 54.6% utilization (1.291 mm2), outside 52% within
       1.5 points.
     - moderate
     - The flow sizes the core with the measured 1.31: die 1020.00 x 1326.78 um (52.0%). The top grows to
       4260 x 2130 um around it, with the same channels.
     - Sign-off goals on the die area at both levels; the floorplan check holds the hand-off layout to 52% within
       1.5 points.
   * - L3
     - The top aimed the partitions' clock pins with a hand-set latency of 1.29 ns, where the partition has 1.65 to
       1.70 ns from pin to mean register behind the top's tree. Its registers saw the clock 0.18 to 0.24 ns after
       the top's, which moved the mean arrival of the flat run's output budgets and broke ``prim_data`` hold by 43 ps.
     - serious
     - The latency is measured on the partition's hand-off layout and the pins are aimed with it.
     - Flat timing with sign-off's extraction, which reports each level's register arrivals.
   * - M1
     - The message model issued two hits of equal time from links 0 and 1 in one cycle, then a second hit at the
       same time from link 0, after link 1's. The specification had promised link order for equal times.
     - minor
     - Link order of equal times holds within one cycle; across cycles it is free. The bins are unaffected.
     - Message model; ``model_trace``, the trace from the start in every sector with hits on the last unit of
       their bins.
   * - M2
     - The ring model showed that the bypass into a closing result is never used with offsets of at most 500,
       since a close needs the frontier 750 past the oldest start.
     - minor
     - None needed. The bypass stays for offsets above 500, and the specification says so.
     - Ring model, with a copy that reports the bypass as an error passing on legal offsets.
   * - M3
     - With the local estimate fed by any link, a disabled link's word three bins ahead closed bin 0 before an
       enabled link's first hits, which then counted as late.
     - serious
     - The estimate takes only kept words of enabled links.
     - Message model on the earlier rule; ``model_trace``, after its reset, a disabled link's start marker and
       word three bins ahead while the one enabled link is silent.
   * - M4
     - During a stall from the top, a link whose FIFO is empty keeps taking markers, and after about 104.9 us
       (14,400 cycles) its latest time leads the ring by 2^20 units, where modular compares turn.
     - minor
     - None in the design. The specification bounds the lead to 2^20 units, so the L0 serializer must not hold
       ``prim_ready`` low that long. This stays a stated limit of the design.
     - ``stall_limit`` (``make stall-limit``), a stall to 97% of the limit with every primitive checked, and
       ``make stall-limit-beyond``, the same streams at 103%, which must fail.

Review of the vote threshold change
-----------------------------------

The vote threshold change of release 1.2 (the plan in the vote threshold change note, and Interface) was reviewed
in the same way by a reviewer with no part in it, given only the requirements, Interface, the change's plan and the
chip's plan. The cases worked without a fault were a first write after each reset, a write at MBIST entry and after
its exit, MBIST with register 2 set, the reset of the new flops in shift, the chain limits, a discarded bin with the
primitive buffer full, the latency bounds, thresholds 0 and 253 to 255 (the summed votes reach at most 252), ties,
register numbers that share low bits with 2, the compare's timing and the layout goals. V8 came from the bench's
own probe of the two top modules.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - With ``prim_ready`` low the result FIFOs at the top hold four closed bins. A write to register 2 accepted
       1,000 cycles after they closed still reaches them, since they are read from the table only after
       ``prim_ready`` rises. Interface had made only bins that close around the write's arrival free, and gave no
       window a bench could place writes by.
     - serious
     - Interface states the rule by port events: a bin that left before the write's last word is judged with the
       old value, a bin whose last closing word comes after the write is served with the new one, and every other
       bin, those waiting at the top included, is free. No cycle count of the write's path is given.
     - ``vote_threshold``, each write in 100 positions of markers only, and a generator that stops on any bin with
       hits within 8 bins of a write.
   * - V2
     - A release 1.1 run that wrote register 2, then ignored, would now lose primitives, so "at reset value 0 the
       chip behaves as release 1.1" was false as stated.
     - minor
     - Interface: as release 1.1 while register 2 is not written. No release 1.1 case writes register 2 (the
       config run writes register 3).
     - Every release 1.1 run on the patched RTL (``make vote-bench``) and on the change's netlists (sign-off's gate
       simulation of the change); ``vote_threshold`` writes registers 3 and 258.
   * - V3
     - The plan did not say that the 8 flops are made as scan flops or where the new gate's test enable goes. Left
       tied, the gate would open in shift only when the shifted decode is true, and chain 39 would drop bits.
     - serious
     - The change stage makes them ``sg13g2_sdfrbpq_1``, as ``u_config/threshold[3]``, and joins the gate's test
       enable to that of ``u_config/u_threshold_gate``. The plan says so.
     - Scan shift through all 48 chains of the change's netlists (``make tpg_top_vote-verify``), chain 39 at 380.
   * - V4
     - A write with payload 0x0105 could set register 2 to 5, to 255 or not at all: Interface did not say which bits
       a register takes.
     - minor
     - Interface: a register takes the low payload bits, as many as it holds.
     - ``vote_threshold``, writes with bits above 7:0 set; the model's self-test.
   * - V5
     - The chip plan gave 6,879 top registers (the first RTL) beside 5,951, and no chain length after the change.
     - minor
     - The plan gives 5,951 registers, 372 flops a chain (one 371), and 380 in chain 39 after the change.
     - Scan shift through all 48 chains, which traces every chain from the netlist.
   * - V6
     - Interface said a reset clears every register, but top register 1 resets to 1 and the sector registers to
       1111 and 16, so a bench would expect primitives for empty bins.
     - minor
     - Interface: a reset returns every register to its reset value.
     - ``reset`` and ``vote_threshold``, empty bins after each reset make no primitive.
   * - V7
     - The chip plan gave the southern strip as 736 um in its table and 743 um in its outline sum.
     - minor
     - The table gives 743 um, with rows in 735.66 um of it.
     - Floorplan log of the top (``STRIP: 735.66 um high``).
   * - V8
     - Interface said a bin is judged with the register values of its table read cycle, but the compare registers
       ``entry_pass`` one cycle later, so a bin read in the cycle in which a write is served sees the new value.
       The same holds for register 1 since release 1.1.
     - minor
     - Interface states the cycle after the table read. The RTL is unchanged.
     - Not seen at the ports, where this order is free (V1). Shown only by a probe of ``top_config`` and
       ``top_primitive`` outside the project's runs.

Review of the 150 MHz grade
---------------------------

The plan of the 150 MHz grade (Plan, 150 MHz grade) was reviewed by a reviewer with no part in it, who worked the
budgets at 6.6667 ns from the requirements, the plan and the released records. G5 came from reading the RTL while
the grade's plan was written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Counted from ``clk`` at the chip's pin instead of the registers' mean clock arrival (2.58 ns later at the
       slow corner), ``prim_data`` would miss by 0.07 ns and ``hit_ready`` by 0.02 to 0.15 ns.
     - serious
     - The grade keeps the release's mean-arrival reference at both levels.
     - Sign-off's setup items on the ``prim_*`` and ``hit_*`` ports of ``tpg_top_150``, and ``make flat-timing`` at
       6.6667 ns.
   * - G2
     - Under the pin reference a partition's link budgets would count from its own mean arrival, so a partition
       could pass alone while 2.6 ns late at the chip.
     - serious
     - Both levels count from the mean arrival, which the top keeps within 0.06 ns between the levels.
     - ``make flat-timing`` across both levels at 6.6667 ns, and the partition clock arrival table of the
       integration notes (``make clock-latency``).
   * - G3
     - Under the pin reference a minimum input delay of 0 fails hold on all 529 inputs by about 0.8 ns at the fast
       corner.
     - serious
     - As G1. No hold cells at the ports.
     - Sign-off's hold items on the input ports at the fast corner, and ``make flat-timing``.
   * - G4
     - ``mbist_mode`` was set by case analysis at its pin in ``func`` and ``mbist``, so its 30% budget was never
       timed at speed.
     - minor
     - In ``mbist`` the case value goes on the registered mode (``u_mbist/mode``).
     - Sign-off's port items of ``tpg_top_150`` in ``mbist``.
   * - G5
     - A silent sector's estimate advanced by the constant 800/11 units a cycle, 9% fast at 150 MHz, so it closed
       bins early and a returning link's hits were counted late.
     - serious
     - Sector register 2 holds the step, reset 800/11; a 150 MHz part writes 200/3.
     - ``estimate_step``, and ``make bench-step-bad-input`` (the run judged at 800/11 must fail).
   * - G6
     - The plan understated the 256x32 access time (5.28 to 5.33 ns, 5.60 ns with the derate) and called the enable
       setup negative (it is +0.3 to +0.97 ns).
     - minor
     - Figures corrected in the plan's review; the read path keeps its capture registers at the ``DOUT`` pins and
       the macros' lead of 0.4 to 0.6 ns.
     - The grade's starting table (SRAM read to capture, -0.458 ns on the release's layout) and sign-off's slack
       items on the grade's layout.

Review of the estimate step
---------------------------

The grade's functional change, sector register 2 and its bench run, was reviewed by a reviewer with no part in it,
from the requirements, the plan, Interface, the RTL and the bench. The reviewer traced the estimate against the
rule cycle by cycle over four runs and a write during an outage (no difference), and worked several links writing in
one cycle, encodings with N not below D or D = 0, the fraction's width, the 2^21 time wrap with a silent sector, and
dropped and disabled links without a fault.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The ``estimate_step`` run caught only a step that is too fast. Eight wrong designs passed every run: an
       estimate that never advances, a carry stuck at 0 or at 1, ``>`` for ``>=`` in the carry, a write that keeps
       the fraction, reset values of 0x4A01 and 0x4901, and the lowest link winning a write in one cycle. A slow
       step throttles every sector while one is silent.
     - serious
     - A longer outage with returning hits on both sides of the 200/3 boundary, a second bad input judged at a
       slow step, and a bound checker that recomputes each sector's estimate by the rule every cycle.
     - ``estimate_step`` with the estimate's bound checker, ``make bench-step-bad-input`` and ``make
       bench-step-rule-bad-input`` (the grade's run record, Estimate step tests).
   * - E2
     - No run checked that reset and MBIST return register 2 to 800/11.
     - minor
     - Runs that write 0x4223, then reset or run MBIST, then judge an outage at 800/11.
     - ``make bench-step-after`` and ``make bench-step-after-bad-input`` (the grade's run record, Estimate step
       tests).
   * - E3
     - Interface and the integration notes gave 200/3 as 4223 without its radix. Read as decimal it is 0x107F, a
       step of 16 + 7/15 units.
     - minor
     - Both documents write 0x4223 and 0x488B, and the register table marks each reset value's radix.
     - Reading of Interface and the integration notes.
   * - E4
     - The integration notes' MBIST steps did not say to write register 2 again, so a part that follows them runs at
       800/11 after MBIST.
     - minor
     - Step 5 writes 0x4223 into every sector before the start markers.
     - Reading of the integration notes.
   * - E5
     - Interface said the estimate never lags the exact value by a unit or more, but a write during an outage drops
       the fraction, so the lag can reach 1.58 units across one write.
     - minor
     - Interface bounds the lag between loads and writes, and says that each write can add less than a unit.
     - The bound checker of E1 checks the rule itself.

Review of the spare cells
-------------------------

The spare cells of release 2.1 (Plan, Spare cells) were reviewed by a reviewer with no part in them, from the
requirements, the whole plan, the released records and the kit's cell sizes. The reviewer recomputed the spare
budgets, and the cluster sizes, the utilization of 52.4% rising to about 53.1%, the chain lengths and the reach
held. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - A metal-only change can add no cell, but the released layout already needs antenna diodes (sign-off read
       219.78 of 200 on a bank address net). A new wire of 226 um to a ``mux2_2`` data input or a spare flop's
       ``D`` (0.2262 um2 of gate) breaks the cumulative rule of 200, and a new diode would break ``base_layers``.
     - serious
     - Every cluster holds two ``sg13g2_antennanp`` on a tie-low net. The change stage fixes antennas only by the
       router's layer changes or by moving a spare diode onto the failing net.
     - The metal-only change trial, a spare buffer with at least 250 um of new wire, judged by sign-off's antenna
       and ``[frozen]`` checks (run record Metal-only change trial).
   * - H2
     - With clusters moved to the nearest free rows, 7 of the 8 partition grid points that fall in a macro or its
       halo land on the rows in front of an SRAM's pins or in the tagger channel. The rows in front of the mask
       banks' address, clock and enable pins (x 320 to 392 um) hold the input diodes and the 0.85 ns of address
       hold delay, and the tagger channel's 60 um of rows hold the 64 offset read data registers.
     - minor
     - No cluster on the rows in front of an SRAM's address, clock and enable pins or in the tagger channel, and
       the reach measured again. The plan sent such a point east of the banks, but that rule left sites 426 um from
       a cluster in the partition (limit 300) and 698 um at the top (limit 400) and pushed aside clusters with free
       grid points. As built, a displaced cluster goes to the free place that keeps the farthest site nearest, and
       the data and mask pins' rows stay open (Plan, Spare cells).
     - The floorplan check's cluster items and reach figure (``make tpg_sector-spares``, and ``make
       spares-bad-inputs``, whose cluster on an SRAM's address pin rows must fail), and the SRAM read class in the
       path table (``make path-classes``).
   * - H3
     - The spare flops' power was given as about 0.1 mW at 150 MHz from their clock pins' charge alone. With their
       own clock energy (about 21.7 fJ a cycle each) it is about 0.16 mW per partition, 0.19 mW at the top and
       0.8 mW for the chip.
     - minor
     - Figures corrected in the plan.
     - Sign-off's power check on the workload, before and after the spare cells (run record Spare cells).

Review of the channel disable
-----------------------------

The channel disable of release 2.2 (Plan, Channel disable) was reviewed from the requirements, the plan and release
2.1's records, the trial of the metal-only change stage among them. No requirement was eased.
The configurations and make targets named below are those of release 2.2's commit ``ba5440b``, except the runs of
D4, which main keeps under new names now that it holds the disable in its RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The plan took the cells from the clusters nearest the compare registers and branched from the read data nets
       there. Bit 15 is the east end of each bank's data pins (x 400.7 and 417.5 um of a 419.95 um edge), so the
       four read data registers of bit 15 stand at the east end of the offset banks, and the cluster nearest the
       compares lies under the odd bank, to which the trial routed 670 um a net (about 115 fF on a register output,
       about +0.5 ns on the compare and BIST paths). The stage routes a touched net whole, so no branch point can
       be set.
     - serious
     - Both lanes take their cells from ``spare_0_2``, at the east end of the offset banks, 30 to 50 um from the
       registers. The branch rule is dropped, and the cost is read from a before-and-after report of the four
       registers' paths in ``func`` and ``mbist``, within 0.1 ns of setup at 150 MHz.
     - Sign-off timing of ``tpg_sector_disable_150`` and ``tpg_sector_disable``, and the path table of the run
       record Channel disable (``make disable-paths``).
   * - D2
     - The plan said that an MBIST background with bit 15 set leaves every channel disabled. The top's MBIST
       sequence is fixed and ends on a zero background, so a completed test leaves every channel enabled at offset
       0, hot ones included, until the offsets are loaded again. A case that needs a background with bit 15 set
       needs MBIST stopped in one exact cycle.
     - serious
     - Interface states that a completed test enables every channel at offset 0. The partition bench fills the
       banks through the BIST port with ``bist_data`` high, and the chip bench checks a completed test and then the
       reload.
     - The ``channel_disable`` runs of both benches.
   * - D3
     - ``make signoff`` holds the partition's hand-off DEF to the spare plan and writes the views, the top's macro
       files, flat timing from the hand-off files and the netlist runs from the ECO stage. Left so, all of them
       judge release 2.1's partition, and the spare check fails the twelve inputs that the change lifts off their
       ties.
     - serious
     - The change's database is release 2.2's partition hand-off stage, with every view written from it. The spare
       check takes the cells that the change file names as used and holds the rest to the plan.
     - ``make disable-spares`` (the check on the change's layout and its two bad inputs) and the hand-off record of
       release 2.2.
   * - D4
     - A case of disabled hits that would have met a closing bin cannot be made at the ports: with bit 15 set the
       offset is at least 32768, and every issued hit lies within 1000 units of the oldest bin, so the compare
       makes it late in both RTLs.
     - minor
     - The case is dropped. The plan states that the late count is the only figure at the ports that differs from
       release 2.1, and the bad input fails on it.
     - The ``channel_disable`` runs on a tagger that ignores bit 15, as release 2.1's did, which must fail on the
       late count (``make bench-ignore-disable``, ``make sector-bench-ignore-disable``).
   * - K1
     - Release 2.1's record gave the top's worst setup at 150 MHz as the functional reset's recovery into
       ``u_sum/half_votes[244]``, through reset tree buffers that repair sized down to ``buf_1`` (0.43 ns edges),
       because the tree's nets are kept from repair but its cells are not, and put on it the top's loss of 0.175 ns
       from release 2.0 (+0.833 to +0.658 ns). Read again for release 2.2, that recovery path is the first of
       sign-off's setup report but has +3.079 ns; the worst setup path is ``u_result_fifo1/read_pointer[1]`` to
       ``u_align/pending_pop[0]`` at +0.658 ns.
     - minor
     - A metal-only release cannot change cells, so release 2.2 keeps both. The first item for the next release
       that places the layout again: trace the loss on the result FIFO's read pointer path, and keep the reset
       tree's cells from sizing down as well as its nets.
     - README, Known limits; sign-off timing of ``tpg_top_disable_150``.

Review of the power recovery
----------------------------

The power recovery of release 3.0 (Plan, Power recovery) was reviewed from the requirements, the whole plan, the
vote ring, tagger and clock gate RTL, the spare and scan plans, the records of the spare cells and the channel
disable, the workload's tables and the kit's Liberty. No requirement was eased. Release 2.2's records were read for
two more findings (L1, L2), and release 2.1's top was traced for K1.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A counter behind a gate of its own, with the data input ``vote_sum`` that equals its value when no vote comes,
       keeps its value when the gate's enable is stuck at 1, so no port differs and the mutant survives. The
       partition caught 26 of 30 mutants, exactly the bar.
     - serious
     - A register moves behind a gate only where the RTL already loads it under an enable, or where its next value
       assumes that the gate opened: the merge's ring registers now advance by one bin on any cycle their gate
       opens, and each link's latest time loads the port word. The vote counters share a gate per pair of
       candidates, so a counter whose partner takes a vote adds zero, and a pair's gate stuck open is the one case
       that no bench can see; sign-off proves such a mutant equivalent or counts it a survivor.
     - Sign-off's mutants at both levels: partition 26 of 30 and 18 of 20, top 27 of 30 and 18 of 20, none drawn on
       a new gate's enable.
   * - P2
     - Gates per counter, 128 ``slgcp_1`` with their enables, take the partition from 53.2% to 53.8%.
     - serious
     - Pair gates, 64 a partition. The reset trees, now kept from sizing, start at ``sg13g2_buf_2`` so that the
       partition stays in its band.
     - The floorplan check on the hand-off layout (``make check-targets``), and the power goals at both grades.
   * - P3
     - Removing every SRAM input delay cell that the flow's timing does not need brings back a miss at the odd mask
       bank's data inputs, and the ECO round's estimate reads these inputs up to 0.1 ns better than the routed
       layout.
     - serious
     - The delay cells go in a stage of their own after the ECO round, chosen on its routed extraction where an
       input holds under 0.136 ns, with every bank input of a net together, since a cell at one reroutes the net to
       the other.
     - Sign-off's hold at both grades, and the SRAM input rows of ``reports/sram_inputs.txt``.
   * - P4
     - A gate per spare cluster needs a 49th load on tie cells that carry the kit's fanout limit of eight, saves
       about 0.15 mW and leaves a spare flop unknown in the four-state run.
     - minor
     - The spare flops stay ungated.
     - Sign-off's fanout check on constant nets, and the four-state reset run.
   * - P5
     - The plan took two reads a cycle for the SRAM floor, where the workload gives 10,400 hits in 6,787 cycles.
     - minor
     - The floor is about 9.2 mW of reads and 0.6 mW of writes, and the macros' share is read from sign-off's own
       figure.
     - The power breakdown in the run record Power recovery.
   * - L1
     - Release 2.2's top configurations compared the top's DEF with itself, and a comment line went into that DEF
       only to pass sign-off's guard against a start equal to the final layout.
     - minor
     - For a later metal-only change that leaves the top unchanged, the top's configurations get no ``[frozen]``
       table, and the top's files are compared with the base release's by digest (Integration, Metal-only changes).
       Release 2.2's record keeps its own account.
     - Integration notes.
   * - L2
     - The README's release 2.2 latency row gave the monitor's end-to-end figures in place of the specification's
       two bounds.
     - minor
     - Every latency row gives both bounds, 11 cycles from a hit at a partition port to its votes in a bin and 13
       from a bin closing to its primitive, with the measured maxima.
     - README, targets tables; ``make latency``.
