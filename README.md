# Mimulus-TPG

Mimulus-TPG is the digital core of the Level-0 trigger ASIC for the RICH Cherenkov counter of a fixed-target
rare-kaon experiment. It takes 16 hit links from the TDC boards, four for each of four sectors, corrects and bins
the hits into 25 ns windows, votes for ring centres and sends one 64-bit primitive per accepted bin to the L0
serializer. It is built in IHP SG13G2 as a top level, `tpg_top`, around four copies of one hardened partition,
`tpg_sector`, with 18 SRAMs in all. One layout serves two speed grades, 150 MHz and the original 137.5 MHz.

![Routed top](doc/images/tpg_top_routed.png)

The routed top of release 3.1 (layout commit `fa82371`): the four partitions in a row along the north edge (shown by their abstracts), and
the top logic with the primitive buffer and the ring centre table in the strip along the south edge, where the hit
links and the primitive pins enter. The placed partition and the placed top, with their spare cell clusters, are in
`doc/images/tpg_sector_placed.png` and `doc/images/tpg_top_placed.png`.

## Status

Release 3.1 places and routes both levels again, from the layout commit `fa82371`, with four repairs (run record
Write order and reset repairs). Configuration writes of one sector are made in the order in which their last data
words were accepted; `mbist_mode` holds the functional logic of both levels through a reset of `rst_n`; the path of a
table write takes its reset at the clock edge, so a fall of `rst_n` never changes a table SRAM's inputs inside its
sampling window; and the scan stitcher's rule for synchronizer first stages names the real instances. Each repair has
a chip bench run or a netlist check that fails on release 3.0's RTL. Synthesis now runs at high effort, which keeps
the partition at 52.7% utilization.

Release 3.1 is cut from `8bda5e3`; later commits change documents and records only. A clean clone of `8bda5e3`
beside the lock rebuilt both levels bit for bit and passed `make signoff THREADS=8` in 102 minutes: SIGNOFF PASS for
`tpg_sector_150`, `tpg_sector`, `tpg_top_150` and `tpg_top` with their recorded figures, flat timing at both grades,
`make check-targets`, `make verify` (MBIST 36 of 36, reset, scan shift and the table reset check on the hand-off
netlists), the spare and floorplan checks, the benches with every run that must fail, the strict antenna run on the
merged top (0 markers) and the kit's extra DRC rules on the top (no marker). `signoff run --release` in that clone
gave SIGNOFF PASS for all four configurations (30 checks for each partition run, 31 for each top run), and CI passed
6 of 6 steps in a clean clone with no HOME (run record Write order and reset repairs, Release checks). Release 3.0
was never cut; release 3.1 replaces it, and release 3.0's table below describes commit `6c3e4a0`.

### Release 3.1 targets

Sign-off figures from the `--record` runs of the layout at `fa82371`, all SIGNOFF PASS; the project's own checks
from the same build. Release 3.0's figures stand beside them in brackets.

| target | specification | measured | from | status |
|---|---|---|---|---|
| power at 150 MHz | partition at most 29.1 mW, core at most 129.2 mW | partition 28.04 mW (28.16), core 126.00 mW (126.53) | `tpg_sector_150`, `tpg_top_150` power and goals checks | met |
| power at 137.5 MHz | partition at most 26.7 mW, core at most 118.5 mW | partition 25.70 mW (25.82), core 115.51 mW (115.99) | `tpg_sector`, `tpg_top` | met |
| timing at 150 MHz | setup at least +0.10 ns at each level, hold at least +0.036 ns (partition) and +0.077 ns (top) | partition +0.196 ns, +0.075 ns (+0.116, +0.071); top +0.271 ns, +0.084 ns (+0.237, +0.092) | `tpg_sector_150`, `tpg_top_150` | met |
| timing at 137.5 MHz | met | partition +0.665 ns, +0.075 ns; top +0.877 ns, +0.084 ns | `tpg_sector`, `tpg_top` | met |
| flat timing | setup at least +0.10 ns at 150 MHz, met at both grades | +0.196 ns setup, +0.013 ns hold at 150 MHz (+0.108, +0.060); +0.801 ns, +0.013 ns at 137.5 MHz; hand-off files the same at the slow and fast corners, +1.675 ns and +0.107 ns at the typical corner | `make flat-timing flat-timing-137 flat-timing-handoff` | met |
| partition utilization | 52% within 1.5 points | 52.9% (53.3%) | `make check-targets` | met |
| write order, MBIST hold, table reset | Interface, Configuration, MBIST and Reset | `top_write_order`, `table_write_order`, `mbist_held`, `write_flood` pass (each fails on release 3.0's RTL); no path from `rst_n` through a clear arc to a table SRAM's functional pins | `make extra-bench`, `make table-reset-paths` | met |
| latency | 11 cycles from a hit to its bin; 13 from a close to its primitive | worst 10 of 11 over 264 hits, 13 of 13 over 1,703 bins | `make latency` | met |
| function, mutants, coverage | release bars | every bench run passes; partition and top mutants and coverage pass in sign-off | sign-off | met |
| netlist runs | scan, reset, MBIST on the hand-off netlists | every chain of both levels shifts, the four-state reset check passes, MBIST 36 of 36 | `make verify` | met |
| static IR drop | 2% partition, 1% top | 0.113%, 0.491% | `make check-targets` | met |
| DRC, LVS, antennas | clean | both levels clean in sign-off; strict antenna run on the merged top 0 markers; the kit's extra rules on the top no marker (47 minutes) | sign-off, `make antenna-strict signoff-extra-rules` | met |
| sign-off | SIGNOFF PASS for the four configurations under `--release`, and `make signoff` from a clean checkout | SIGNOFF PASS: partition 30 checks at each grade, top 31; `make signoff` exit 0 in a clean clone of `8bda5e3`, both levels bit for bit | record Write order and reset repairs, Release checks | met |

### Release 3.0 targets

Sign-off figures from `signoff run --record` of the working checkout at `6c3e4a0`; the project's own checks from
the same build. Release 2.2's figures stand beside them in brackets.

| target | specification | measured | from | status |
|---|---|---|---|---|
| power at 150 MHz | partition at most 29.1 mW, core at most 129.2 mW | partition 28.16 mW (30.31), core 126.53 mW (134.56) | `tpg_sector_150`, `tpg_top_150` power and goals checks | met |
| power at 137.5 MHz | partition at most 26.7 mW, core at most 118.5 mW | partition 25.82 mW (27.78), core 115.99 mW (123.35) | `tpg_sector`, `tpg_top` | met |
| timing at 150 MHz | setup at least +0.10 ns at each level, hold at least +0.036 ns (partition) and +0.077 ns (top), every mode and corner | partition +0.116 ns, +0.071 ns (+0.255, +0.036); top +0.237 ns, +0.092 ns (+0.658, +0.077) | `tpg_sector_150`, `tpg_top_150` | met |
| timing at 137.5 MHz | met | partition +0.672 ns, +0.071 ns; top +0.843 ns, +0.092 ns | `tpg_sector`, `tpg_top` | met |
| flat timing | setup at least +0.10 ns at 150 MHz, met at both grades, from sign-off's extraction and from the hand-off files | +0.108 ns setup, +0.060 ns hold at 150 MHz (+0.424, +0.036); +0.714 ns, +0.060 ns at 137.5 MHz; hand-off files +1.449 ns and +0.127 ns at the typical corner; the partitions' registers 0.06 ns before to 0.02 ns after the top's at the slow corner | `make flat-timing flat-timing-137 flat-timing-handoff` | met |
| partition utilization | 52% within 1.5 points, release 2.1's outline | 53.3% (53.2%) | `make check-targets` | met |
| scan chains | at most 500 flops | partition 8 x 414, top 15 x 376 and 1 x 367 | `make verify` | met |
| latency | 11 cycles from a hit at a partition port to its votes in a bin; 13 cycles from a bin closing to its primitive | worst 10 of 11 cycles over 264 hits, 13 of 13 over 1,703 bins (12 of 13 over the workload's 1,520) | `make latency` | met |
| throughput | 8 hits per cycle | 8 (chip), 2 (partition) | sign-off bench | met |
| function | release 2.2's, the channel disable in the RTL | every run of both benches passes, `channel_disable` included; the tagger that ignores bit 15 fails on the late count in both | sign-off bench, `make bench-ignore-disable sector-bench-ignore-disable` | met |
| mutants and coverage | release bars | partition 26 of 30, 18 of 20, 99.4% and 97.5%; top 27 of 30, 18 of 20, 97.9% and 96.2% | sign-off | met |
| netlist runs | scan, reset, MBIST on the hand-off netlists | every chain of both levels shifts, the four-state reset check passes, MBIST 36 of 36 | `make verify` | met |
| DRC, LVS, antennas | clean | both levels clean in sign-off; strict antenna run on the merged top 0 markers; the kit's extra rules on the new top not recorded | sign-off, `make antenna-strict signoff-extra-rules` | open |

### Release 2.2 targets

Sign-off figures from the release runs, which equal the working checkout's recorded runs of `7567c0a`; the project's
own checks from the release build at `ba5440b`. Release 2.1's figures stand beside them in brackets. The make
targets named here are those of commit `ba5440b`.

| target | specification | measured | from | status |
|---|---|---|---|---|
| function | a disabled channel's hits count in no bin and no late count; only the late count differs at the partition's ports | `channel_disable` passes in both benches of the patched copy, every result against the patched model; on release 2.1's RTL it fails on the late count in both | `make disable-bench disable-sector-bench`, `make disable-bench-release21 disable-sector-bench-release21` | met |
| change | spare cells only, every other cell and wire kept | 6 spares of `spare_0_2`, no diode; 17 nets rerouted, 3.7 mm of new wire; 0 cells added, removed, resized or moved; frozen 13 of 13 (partition, both `tag_valid` registers excepted) and 22 of 22 (top, every keep) | sign-off frozen and goals checks | met |
| equivalence | the change's netlist equal to the patched RTL | proved by the flow's step and by sign-off; against release 2.1's RTL it is found different | `make tpg_sector-disable-equivalence`, sign-off equiv and rtl | met |
| partition timing at 150 MHz | setup loss at most 0.1 ns from +0.256 ns, hold at least +0.036 ns | +0.255 ns setup, +0.036 ns hold (+0.256, +0.036; 0.0004 ns and 0.000003 ns less) | `tpg_sector_disable_150` | met |
| paths of the change | before-and-after report in `func` and `mbist` at both grades | bit-15 read registers +3.26 ns or more at 150 MHz (0.04 to 0.38 ns less), every path through the new cells +2.64 ns or more, hold +0.16 ns or more | `make disable-paths` | reported |
| partition timing at 137.5 MHz | met | +0.558 ns, +0.036 ns (+0.559, +0.036) | `tpg_sector_disable` | met |
| top timing | unchanged | +0.658 ns, +0.077 ns at 150 MHz; +1.264 ns, +0.077 ns at 137.5 MHz (the same) | `tpg_top_disable_150`, `tpg_top_disable` | met |
| flat timing | met at both grades, from sign-off's extraction and from the hand-off files | +0.424 ns and +0.036 ns at 150 MHz (+0.421, +0.036), +0.753 ns and +0.036 ns at 137.5 MHz; hand-off files +1.756 ns and +0.097 ns at the typical corner | `make disable-flat-timing` | met |
| throughput | as release 2.1 | 8 hits per cycle (2 per partition) | sign-off bench | met |
| latency | a hit reaches its bin within 11 cycles of its acceptance at the port, and the primitive leaves within 13 cycles of its bin's close, without contention | not recorded in the release's runs, whose target check ran only the chip testbench's end-to-end bounds (26 cycles from a hit, 25 from the last closing word, both met); `make latency` on the same RTL at `0c04ed7` gives worst 10 of 11 over 264 hits and 13 of 13 over 1,703 bins | `make disable-check-targets`, `make latency` (record Latency of the partition and the top) | met |
| power on the workload | reported | partition 30.31 mW (30.28), core 134.56 mW (134.46) at 150 MHz; 27.78 mW and 123.35 mW at 137.5 MHz | sign-off power check | reported |
| mutants and coverage | release bars | partition 26 of 30, 18 of 20, 99.4% and 97.5%; top 27 of 30, 17 of 20, 97.9% and 96.2% (the top's list moves `vote_threshold` to the extra bench to hold `channel_disable`) | sign-off | met |
| netlist runs | scan, reset, MBIST on the changed hand-off netlists | every chain of both levels shifts; the four-state reset check passes; MBIST 36 of 36 | `make disable-verify`, `runs/mbist_faults_netlist_disable.log` | met |
| spares | the change's cells used, every other spare to the plan | 6 used, 654 other spare cells held; both bad inputs fail | `make disable-spares` | met |
| DRC, LVS, antennas | clean | both levels clean in sign-off; strict antenna run on the merged top 0 markers; the kit's extra rules on the merged top clean (39 minutes) | sign-off, `make disable-antenna-strict`, `make disable-extra-rules` | met |

### Spare cells

The tables of release 2.1 below come from its clean clones' runs unless a row says otherwise.

| figure | specification | partition | top |
|---|---|---|---|
| clusters of 33 cells | 20 on a 4 x 5 grid, 24 on a 12 x 2 grid | 20 (660 cells, 8,999 um2), 12 at their grid points | 24 (792 cells, 10,799 um2), 21 at their grid points |
| farthest standard-cell site from a cluster | 300 um and 400 um | 258.0 um | 341.1 um |
| chains with the spare flops | at most 500 flops | 8 x 414 | 15 x 376, 1 x 367 |
| partition utilization | 52% within 1.5 points | 53.2% (release 2.0: 52.4%), same outline and pins | n/a |
| inputs on ties, diodes on tie-low nets, flops on the clock and in chains | every cluster | held by `make tpg_sector-spares` and `make spares-routed`, which fail on six bad inputs | the same, `make tpg_top-spares` |

A grid point whose cluster would stand on a macro, its halo, the rows in front of an SRAM's address, clock and
enable pins, the tagger channel or a fence is displaced to where it brings the farthest site nearest (Plan, Spare
cells). The plan's first rule, east of the banks, left sites 426 um from a cluster in the partition and 698 um at the
top. The integration notes list every cluster's place and say how a metal-only change is made and judged.

### Release 2.1 targets at 150 MHz

| target | specification | measured | from | status |
|---|---|---|---|---|
| clock, slow corner with 5% OCV | 150 MHz (6.6667 ns), 0.22 ns setup and 0.05 ns hold uncertainty | partition +0.256 ns setup, +0.036 ns hold (release 2.0: +0.248, +0.020); top +0.658 ns, +0.077 ns (+0.833, +0.035); every mode at every corner | `tpg_sector_150`, `tpg_top_150` | met |
| placed timing | within 5% of the period (-0.33 ns) | partition -0.193 ns, top +0.459 ns at placement (slow corner, scan, clock gates, OCV and uncertainty in) | flow logs | met |
| flat timing | setup and hold across both levels in all modes, extracted | setup +0.421 ns, hold +0.036 ns (fast); shift +6.307 ns; the same from the hand-off files, +1.759 ns and +0.097 ns at the typical corner | `make flat-timing`, `make flat-timing-handoff` | met |
| throughput | 8 hits per cycle, 1.2 G hits/s | 8.000 on the chip testbench, 2.000 on the partition's | sign-off bench and goals checks | met |
| latency | a hit reaches its bin within 11 cycles of its acceptance at the port, and the primitive leaves within 13 cycles of its bin's close, without contention | worst 10 of 11 over 264 hits, 13 of 13 over 1,703 bins (12 of 13 over the workload's 1,520); the release's clean clone passed the checkers without recording the maxima, and `make latency` at `10b7893` gives these figures | `make latency` (record Latency of the partition and the top) | met |
| power on the workload | reported | 134.5 mW for the core at the typical corner, in which each partition counts with its own 30.3 mW; the spare cells take 0.27 mW in each partition and 0.31 mW at the top, 1.4 mW in all (plan: about 0.8 mW) | sign-off power check | reported |
| static IR drop | 3% (2% partition, 1% top) | partition 0.094%, top 0.530% | sign-off ir check, `make check-targets` | met |
| partition outline and utilization | release 1.2's 1020.00 x 1326.78 um at 52% within 1.5 points | same outline and pins, 53.2% with the spares | `make check-targets` | met |
| stall limit | less than 2^20 units of lead | about 15,700 cycles (104.9 us); the run at 97% (16,212 cycles) passes and at 103% fails as it must | `make stall-limit-150 stall-limit-beyond-150` | met |
| scan chains | at most 500 flops | partition 8 x 414, top 15 x 376 and 1 x 367, spare flops included; 19,255 flops shifted | `make verify` | met |
| MBIST | stuck bit found within 10,000 cycles | 36 of 36, at most 1,294 cycles, on the RTL and the hand-off netlists | `runs/mbist_faults.log`, `runs/mbist_faults_netlist.log` | met |
| mutants | 26 of 30 and 14 of 20 per level, the design bench alone | partition 26 of 30, 18 of 20; top 27 of 30, 17 of 20 | sign-off mutants check | met |
| coverage | 90% of lines and branches | partition 99.4% and 97.5%; top 98.1% and 96.5% by the design bench alone (the write of register 2 is covered only by the extra bench runs, which coverage does not count) | sign-off coverage check | met |
| DRC, LVS, antennas | clean | both levels clean; the kit's extra rules on the top clean (36 minutes); strict antenna run on the merged top, 0 markers | sign-off, `make signoff-extra-rules`, `make antenna-strict` | met |
| sign-off | SIGNOFF PASS for the four configurations under `--release` | SIGNOFF PASS: partition 30 checks at each grade, top 31 | record Spare cells, Release 2.1 | met |

### Release 2.1 targets at 137.5 MHz on the same layout

| target | specification | measured | from | status |
|---|---|---|---|---|
| clock, slow corner with 5% OCV | 137.5 MHz (7.2727 ns) | partition +0.559 ns setup, +0.036 ns hold (release 2.0: +0.551, +0.020); top +1.264 ns, +0.077 ns (+1.439, +0.035) | `tpg_sector`, `tpg_top` | met |
| flat timing | as at 150 MHz | +0.753 ns setup, +0.036 ns hold | `make flat-timing-137` | met |
| power on the workload | reported | 123.3 mW for the core, each partition counting with its 27.8 mW | sign-off power check | reported |
| stall limit | less than 2^20 units of lead | about 14,400 cycles (104.9 us); the run at 97% (14,859 cycles) passes and at 103% fails as it must | `make stall-limit stall-limit-beyond` | met |

## Known limits

- The clock must run for at least three cycles while `rst_n` is low: the copies of `mbist_mode` take no reset, and
  the table write path takes its reset at the clock edge (Interface, Reset).
- A table write at the second clock edge after a fall of `rst_n` is made in full or not at all, which rests on the
  write enable register resolving within a cycle when `rst_n` falls inside its setup window.
- Flat hold at the fast corner keeps only +0.013 ns (release 3.0: +0.060 ns), on `prim_ready` into the primitive
  buffer's `out_valid[1]`: an input with a minimum input delay of 0 from the mean clock arrival of both levels'
  registers, which lies earlier than the top's own.
- The reference model orders the configuration writes of different times by time, which matches the chip only while
  no link of a sector runs ahead of the others in time. The flood run's bound of 24 cycles on `hit_ready` low is the
  bench's own, not a figure of Interface.
- Release 3.0 traced the top's setup loss of release 2.1 (K1, run record Power recovery): the result FIFO heads into
  the alignment registers, a class that moves by 0.1 to 0.2 ns with any change of placement. The alignment
  registers now take their clock one delay cell late. The class was not given a placement rule of its own.
- The vote counters share a clock gate per pair of candidates, so a counter whose partner takes a vote adds zero,
  and a pair gate's enable stuck open changes no port. Sign-off proves such a mutant equivalent or counts it a
  survivor; none of release 3.0's draws fell on one.
- The sector registers (link enable, watchdog limit, estimate step) stay ungated. Their reset values are not zero,
  and the simulator does not apply an asynchronous reset that has no edge to a register whose clock is stopped, so
  the chip bench failed with them gated.
- The top's own power did not fall (13.34 mW in release 2.2; 13.85 mW in release 3.1 at 150 MHz, the core's
  126.00 mW less four partitions of 28.04 mW, mostly its tree); the core goal is met by the partitions. The power
  recovery step gave 0.08 mW at the partition.
- The chip's reset bound of 3.6 ns runs through the partitions, whose views carry their share only as a check at the
  pin. The top's layout holds its own share, 2.4 ns to each partition's reset pin, by a budget of the layout alone
  (`flow/tpg_top/budgets.sdc`); sign-off judges the whole bound only in flat timing.
- The clusters follow the plan's grids and counts, but two rules of the plan's first draft were replaced: a
  displaced cluster goes where it keeps the farthest site nearest, not east of the banks, and the keep-out in front
  of an SRAM covers its address, clock and enable pins, not its data and mask pins. The first rule left sites 426 um
  and 698 um from a cluster (Plan, Spare cells).
- The metal-only change stage has made one change that keeps the function (the trial) and one that goes to the
  masks (release 2.2), both on the partition and neither needing a diode. It names the nearest free spare diode by
  distance, without seeing the macros, and has no fallback where a held wire blocks a pin beyond a `release` line
  in the change file. The top has spares but no change has been made there. A change file names nets by the names
  that synthesis gave them, and the stage does not check that a net is the one that the file was written for: on
  the layout of `fa82371` the trial's file, written for release 2.1's partition, rewires another net of that name
  (1,376 um of new wire) and so changes the function.
- Release 2.2's top DEF is release 2.1's with one comment line naming the change, because sign-off's frozen check
  refuses a start that is byte for byte the layout that it judges (run record Channel disable). A later change that
  leaves the top unchanged gives the top no frozen table and compares its files with the base release's by digest
  (integration notes, Metal-only changes).
- The chip bench sees the late count only through a bound checker of each partition's results, since the top's
  ports carry no late count. Sign-off's bench leaves bound checkers out, so there the chip's `channel_disable` run
  judges the primitives alone. A tagger that ignores bit 15 is shown to fail by the partition bench and by `make
  bench-ignore-disable`.
- Two of the eight wrong estimate-step designs of the review (a carry compare of `>` and a write that keeps the
  fraction) are caught only by the project's bound checker, because they move the estimate by less than a unit,
  which no bin shows. Sign-off's bench leaves the bound checkers out (Estimate step tests).
- The stall tests cover only links that lead the oldest bin. A link that lags the frontier by 2^20, a sector closing
  from its local time estimate during a stall, and the chip's recovery after a lead beyond the limit are not tested:
  Interface does not specify the recovery, and the stall run's streams end before a lead of 2^21 (Stall of
  prim_ready at the lead limit).
- The top's working sign-off runs and every release run leave out the kit's extra DRC rules, as the command does at
  a design of this size. `make signoff-extra-rules` runs them on the top alone.
- The project's timer reads the partition's output port paths about 0.1 ns worse than sign-off, because it takes
  the ports' mean clock arrival from its own copy of the reference procedure.
- The close-to-primitive latency reaches its bound of 13 cycles with none to spare.
- The top's tree aims the partitions' clock pins at the top registers' mean arrival as the tree stands, from the
  partition's latency measured with a sharp edge at its pin, so each pin has a strong driver of its own. On the
  layout of `fa82371`, flat timing at 150 MHz puts the mean of the top's registers at 3.805 ns and the partitions'
  means at 3.622 to 3.841 ns (slow corner), 0.18 ns before to 0.04 ns after the top's; flat setup is +0.196 ns,
  96 ps over its budget of +0.10 ns.
- One sign-off mutant of release 2.0 survives that a test could catch: the compare of sector register 2's number
  held true in sector 3 alone, which lets a write to an undefined sector register number change that sector's step.
  `estimate_step` writes the undefined register 3 in every sector after register 2 and brings old hits back in
  sector 3 too, which fails the same change made in every sector, but sign-off's draw, made in sector 3 alone, still
  survives it: a sector whose estimate runs slow only delays the chip's closes until its links return.
- The core's power is the top's sign-off figure, which counts each partition at its own workload run's power, not
  one flat run of the chip.
- The mutants left alive, with their reasons, are listed in the sign-off records of both levels.
- The locked planned sizes in the limits (34,000 cells for the partition, 30,000 for the top) are twice the estimates
  of the requirements (17,000 and 15,000); the size check passes against either.

## Using it

The sign-off command `signoff` of the machine is the project's sign-off, and the project needs it; only SIGNOFF
PASS counts as signed off. The synthesis, layout, simulation and equivalence tools, their versions and which step
each runs are listed in [tools/README.rst](tools/README.rst). Everything else is KLayout, OpenROAD (for pictures
and the hand-off SPEF) and Verilator.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the chip testbench with coverage and mutants, the lock, design and bench checks of the four configurations,
the partition's flow through placement with the flow's own checks (on to its views, which the top's early run
needs), the equivalence check of the placed netlist against the RTL, the early sign-off of both levels at
6.6667 ns, the partition's floorplan check with its two bad inputs (a chain that ends on a synchronizer's first
stage, and a first stage rule that matches no flop), the spare cell check of both levels' placement with its six bad
inputs, the model's self-checks, the `channel_disable` run of both testbenches on a copy of the tagger that
ignores bit 15, which must fail on the late count, the table reset check on both synthesized netlists and on its
hand-written bad netlist, which must fail, and the write order and MBIST hold runs of the chip with their runs that
must fail.

Other targets:

- `make bench`, `make sector-bench`: the chip testbench's runs and the partition testbench's runs in the simulator.
- `make bench-ignore-disable`, `make sector-bench-ignore-disable`: the `channel_disable` run of each testbench on a
  copy of the tagger whose `tag_valid` takes `valid` alone, as release 2.1's did. Each passes only when the run
  fails with a first error on the late count.
- `make verify`: MBIST fault injection, the four-state reset check and the scan shift simulation, on the RTL and
  on the hand-off netlists, and the table reset check on the hand-off netlists.
- `make table-reset-paths`: the timer traces `rst_n` through the clear arcs of registers, with `test_mode` and
  `scan_en` at 0, and fails on any path to a functional input of the offset, mask or ring centre tables (the BIST
  and clock pins and the primitive buffer are not judged). `make table-reset-paths-bad-input` must see it fail on
  `tests/cases/table_reset_hazard`, where a write enable register with an asynchronous clear drives `A_WEN`.
- `make extra-bench`: the chip's write order runs and the runs of `tb/tpg_tb_ready.sv` (`mbist_held`,
  `write_flood`); `make extra-bench-bad-bound` and `make write-order-model-bad-input` must see the flood bound and
  the model's old write order fail, and `make extra-bench-four-state` runs all four in the four-state simulator.
- `make latency`: the latency checkers in the chip testbench's latency and workload runs.
- `make stall-limit`: the chip testbench's `stall_limit` run, `prim_ready` held low to 97% of the lead limit;
  `make stall-limit-150` the same on the TDC clock of a 150 MHz part.
- `make model`: the protocol models (outside CI; needs the rumur package).
- `make tpg_sector-final`, `make tpg_top-final`: one level through routing and extraction; `-eco` runs the scripted
  repair round on the routed database.
- `make power-breakdown`: each level's power by group from its 150 MHz sign-off run, in `runs/power_breakdown.rst`.
- `make handoff`: the hand-off files of both levels (GDS, LEF, Liberty and SPEF at three corners, netlist, SDC of
  each mode at 150 MHz and of `func` and `mbist` at 137.5 MHz) in `build/handoff/LEVEL`, from each level's hand-off
  stage, the SRAM input stage that follows its ECO round.
- `make flat-timing`, `make check-targets`: timing across both levels and the targets that sign-off does not
  measure, after a sign-off run of both levels.
- `make flat-timing-137`: the same at 137.5 MHz, from that grade's sign-off runs.
- `make path-classes`: the endpoints near or past failing, by path class, at each level (`CLASSES_GRADE=137` for
  the slower grade).
- `make flat-timing-handoff`: timing across both levels from the hand-off folders alone, at all three corners.
- `make antenna-strict`: the kit's antenna deck on the top's merged GDS with a diode counted only on the layers that
  reach it, because the partitions' abstracts carry no antenna values (about 15 minutes).
- `make tpg_sector-spares`, `make tpg_top-spares`, `make spares-routed`: the spare clusters held to the plan on the
  placed and the hand-off layouts; `make spares-bad-inputs` must see each of its six bad inputs fail.
- `make tpg_sector-change-trial`, `make tpg_sector-change-signoff`: the metal-only change stage on a copy of the
  partition's ECO stage database with the change file `eco/tpg_sector_trial.change`, and its sign-off subsets
  (outside `make signoff` and CI). The change file names nets of release 2.1's partition, so the trial runs at
  `ba5440b`, whose `make handoff` rebuilds that layout (run record Metal-only change trial); the layout of
  `fa82371` no longer needs it.
- `make signoff`: both levels from a clean checkout to GDS, then the full sign-off of the four configurations and
  the project's own checks. Synthesis and layout run at 8 threads whatever `THREADS` says, so the layout comes out
  bit for bit as released; `THREADS` (4 by default) sets sign-off's `-j`.

Build results go to `build/`, which may be a link to a cache folder.

### Release 2.2

Release 2.2 is built from its own commit, in a work tree of its own with its own `build/`:

    git worktree add /var/tmp/release22 ba5440b
    cd /var/tmp/release22
    make handoff disable-layout
    make signoff-disable
    make disable-checks

`make handoff` rebuilds release 2.1's layout, the change's start, and `make disable-layout` makes the change, its
hand-off views in `build/disable/handoff` and the top's merged GDS. `make signoff-disable` runs release 2.2's four
sign-off configurations and `make disable-checks` its own checks (flat timing, the target checks, the netlist runs,
the spare check, both equivalence targets, the path table, the benches with the runs that must fail, the strict
antenna run and the kit's extra DRC rules on the merged top). `make signoff` in that work tree does all of it for
both releases in one command, about 150 minutes at `THREADS=8`.

The work tree must lie away from the project's lock, which now holds main's testbench and limits, so that sign-off
leaves the lock check out there, as it did in the clean clone of `dc8176c`. Beside the lock every run of release
2.2 would fail that check.

## Contents

- `rtl/`: SystemVerilog of both levels, with the SRAM, clock-gate and reset-synchronizer wrappers.
- `tb/`, `tests/`: the chip and partition testbenches, their generated cases, and the project's own checks.
- `model/`: the Python reference model and the protocol models.
- `constraints/`: SDC per level and mode at 150 MHz, and the period of the 137.5 MHz grade, which its runs read first.
- `flow/`: the layout flow library, with the spare cells and the metal-only change stage, and each level's setup,
  floorplan, clock and ECO scripts.
- `eco/`: the trial's change file for the metal-only change stage, which runs at `ba5440b`.
- `tools/`: the tool calls, the synthesis script and the tool notes.
- `signoff/`, `designs/`: sign-off configurations and design descriptions, `_150` for the 150 MHz grade.
- `doc/`: the plan, the interface specification, the integration notes, the design review and the model-checking
  notes.
- `runs/`: the table of runs and a record of each run that decided something.
