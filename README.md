# Mimulus-TPG

Mimulus-TPG is the digital core of the Level-0 trigger ASIC for the RICH Cherenkov counter of a fixed-target
rare-kaon experiment. It takes 16 hit links from the TDC boards, four for each of four sectors, corrects and bins
the hits into 25 ns windows, votes for ring centres and sends one 64-bit primitive per accepted bin to the L0
serializer. It is built in IHP SG13G2 at 137.5 MHz as a top level, `tpg_top`, around four copies of one hardened
partition, `tpg_sector`, with 18 SRAMs in all.

![Routed top](doc/images/tpg_top_routed.png)

The routed top of the signed-off layout: the four partitions in a row along the north edge (shown by their
abstracts), and the top logic with the primitive buffer and the ring centre table in the strip along the south edge,
where the hit links and the primitive pins enter. The placed partition and the placed top are in
`doc/images/tpg_sector_placed.png` and `doc/images/tpg_top_placed.png`.

## Status

Main carries the 150 MHz speed grade, release 2.0, which is in progress and not signed off. It folds the vote
threshold of release 1.2 into the RTL, adds sector register 2 (the estimate step) and judges one layout at 150 MHz
(`tpg_sector_150`, `tpg_top_150`) and at 137.5 MHz (`tpg_sector`, `tpg_top`). Its runs so far are in
`runs/grade_150.rst`, and its open items in `tb/pending`. The figures below are those of release 1.2. Release 1.2 is
rebuilt from a clean checkout of its commit `d8732ce` with `make signoff`, since main no longer holds its change
stage.

Release 1.2 is cut from commit `d8732ce` and signed off: a clean clone of it rebuilt release 1.1 bit for bit and the
change stage, `make signoff` passed, and `signoff run --release` gave SIGNOFF PASS for `tpg_sector` (30 checks),
`tpg_top` (31) and `tpg_top_vote` (32) (record Release 1.2). The sign-off
command gives SIGNOFF PASS at both levels of release 1.1 and for the changed top, `tpg_top_vote`, and the project's
own checks pass on both tops: flat timing across both levels in every mode and corner, also from the hand-off files
alone, the target checks, the latency checkers, the stall-limit runs, the scan shift through all 48 chains, the
four-state reset check and the MBIST fault injection on the RTL and on the hand-off netlists. The pending list of
sign-off is empty. Release 1.1 figures come from the layout of commit `b865e2b`, release 1.2 figures from the change
stage at commit `d8732ce`; their sign-off runs are recorded in `runs/signoff.csv`, and each row below names the run
record in `runs/` that gives it.

**Release 1.2** adds top register 2, the vote threshold: a bin whose best candidate has fewer summed votes than the
register makes no primitive (Interface, Primitive format). It is made as a change on the routed top of release 1.1,
without touching the partitions, the frozen RTL or the frozen layout scripts, so `make` still rebuilds release 1.1
bit for bit. The RTL, model and bench changes are the patch `eco/vote_threshold.patch`, which make applies to a copy;
the change stage `flow/tpg_top_vote/change.tcl` brings the 9 new registers and the cones of the changed inputs into
the routed database with every frozen cell locked (the vote threshold change note, record Vote threshold change on
the routed top). Its hand-off record (`runs/handoff.rst`) was written from the clean clone of `d8732ce`. Its hand-off views are in `build/handoff/tpg_top_vote`, the module still named `tpg_top`.

![Cells of the change](doc/images/tpg_top_vote_change.png)

The cells of the change (highlighted) among the frozen cells of `u_config` and `u_primitive`, above the ring centre
table.

**Release 1.1** is cut from commit `ec722bc`, on the same layout as release 1.0 (`3b1052d`), with the corrected
end-to-end latency figures of Interface and the stall-limit run. A clean checkout of it rebuilt the layout bit for
bit with `make signoff`, which passed, and both levels gave SIGNOFF PASS under `signoff run --release` (record
Release 1.1). The kit's extra DRC rules on the top and the strict antenna run, which joined `make signoff` after the
cut, passed on the same layout.

**RTL freeze:** commit `df0401b`. Every later change of `rtl/` names its reason in its commit; the only one so far
(`8cfd397`) answers a failing run of the partition's own testbench.

| target | specification | measured | from | status |
|---|---|---|---|---|
| clock, slow corner with 5% OCV | 137.5 MHz (7.2727 ns), 0.22 ns setup and 0.05 ns hold uncertainty | partition +0.033 ns setup, +0.055 ns hold; top +1.081 ns, +0.059 ns; every mode at every corner | Fourth sign-off of the partition; Sign-off of the top at the 52% outline | met |
| placed timing | within 5% of the period (-0.36 ns) | partition +0.370 ns, top +1.087 ns at placement | flow logs of the layout `b865e2b` | met |
| modes | functional, MBIST, scan shift at 25 MHz | three SDCs per level, every mode timed at every corner | sign-off slack check | met |
| flat timing | setup and hold across both levels in all modes, extracted | setup +0.033 ns, hold +0.056 ns (fast); reset bound in shift +4.101 ns | Sign-off of the top at the 52% outline | met |
| scan chains | at most 500 flops | partition 8 x 407; top 16 x 372 (48 chains, 18,975 flops shifted on the hand-off netlists) | `make verify` | met |
| throughput | 8.0 hits per cycle (1.1 G hits/s), 2 per sector | 8.000 on the chip testbench, 2.000 on the partition's | sign-off bench and goals checks | met |
| latency, hit to bin | 11 cycles without contention | worst 10 over 264 hits, with hits waiting a cycle for another link and ten-hit backlogs at a close (13 with contention) | Latency of the partition and the top | met |
| latency, close to primitive | 13 cycles without contention | worst 13 over 1,703 bins, the third of three bins closed by the same words | Latency of the partition and the top | met |
| partition aspect and utilization | about 1:1.3 at 52% (die 1.32 to 1.40 mm2) | 1020.00 x 1326.78 um (1:1.30, 1.353 mm2), 52.0% of the core by cells and macros | Fourth sign-off of the partition | met |
| top aspect, channels | about 2:1, at most 30 um (die at most 9.25 mm2) | 4260 x 2130 um (9.074 mm2), channels 29.76 um | Sign-off of the top at the 52% outline; `make check-targets` | met |
| pins | south edges in the stated order | both levels in order | `make check-targets`, floorplan check | met |
| static IR drop | 3% (2% partition, 1% top) | partition 0.12%; top 0.48% fed from both ends of every TopMetal2 strap | sign-off ir check | met |
| MBIST | stuck bit found within 10,000 cycles | 36 of 36 faults, at most 1,294 cycles, on the RTL and on the hand-off netlists; clean test 5,143 cycles | `runs/mbist_faults.log`, `runs/mbist_faults_netlist.log` | met |
| size | about 83,000 cells, 18 SRAMs | 84,656 cells of both levels in the netlists that sign-off reads, 18 SRAMs | Sign-off of the top at the 52% outline | met |
| mutants | 85% of 30 and 70% of 20 at each level, the design bench alone | partition 26 of 30, 18 of 20; top 27 of 30, 18 of 20 | sign-off mutants check | met |
| DRC and LVS | clean | both levels clean, top with the partitions merged; the kit's extra rules on the top clean (69 minutes); antenna rules with diodes counted per layer, 0 markers on the merged top | sign-off drc and lvs checks; Extra DRC rules of the kit on the top; Antenna rules across the partition edges | met |
| sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at both levels (partition 29 checks, top 30; 30 and 31 in the release runs, which add the record check) | Fourth sign-off of the partition; Sign-off of the top at the 52% outline | met |

### Release 1.2: the changed top

| target | specification | measured | from | status |
|---|---|---|---|---|
| clock, slow corner with 5% OCV | as release 1.1 | top +0.359 ns setup (the new compare from `u_config/threshold[1]` to `u_primitive/entry_pass`), +0.057 ns hold | Vote threshold change on the routed top | met |
| flat timing | setup and hold across both levels in all modes, extracted | setup +0.033 ns, hold +0.056 ns (fast), shift +4.098 ns; the same from the hand-off files alone, at all three corners | `make tpg_top_vote-checks` | met |
| frozen design | ports, pins, pin order, outline, placement and clock tree of release 1.1 kept | no change beyond the named new clock-tree cells and the 24 removed cone cells | sign-off frozen check | met |
| size of the change | goals from the synthesized change: at most 154 cells added, 36 removed, 0 moved, 0 resized, 231 nets routed again | 89, 24, 0, 0, 217 | sign-off goals check | met |
| equivalence | the final netlist equal to the patched RTL's synthesized netlist | 5,959 registers, 96 outputs and 1,140 macro inputs proved | sign-off equiv check | met |
| scan chains | at most 500 flops | chain 39 from 372 to 380 flops; 48 chains, 18,983 flops shifted | `make tpg_top_vote-verify` | met |
| throughput, latency | as release 1.1 | 8.000 hits per cycle; worst 10 of 11 and 13 of 13 cycles | bench, `make tpg_top_vote-latency` | met |
| static IR drop | 1% at the top | 0.48% | sign-off ir check | met |
| MBIST | stuck bit found within 10,000 cycles | 36 of 36 faults, at most 1,294 cycles, on the patched RTL and the change's netlists | `runs/mbist_faults_vote_netlist.log` | met |
| mutants, coverage | 85% of 30 and 70% of 20 | 27 of 30 and 18 of 20 with the extra bench; coverage 98.2% of lines, 97.0% of branches, every line of the changed modules | sign-off mutants and coverage checks | met |
| DRC, LVS, antennas | clean | clean | sign-off drc, lvs and antenna checks | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks; 32 under `--release` beside `tpg_sector` (30) and `tpg_top` (31) | Vote threshold change on the routed top; Release 1.2 | met |

## Known limits

- The partition's setup margin is thin: +0.033 ns at the slow corner, on a link path across its south region.
- The links must not lead the oldest open bin by 2^20 time units or more, where the modular time compares turn, so
  the L0 serializer must not hold `prim_ready` low for about 14,400 cycles (104.9 us) after the last close. The
  `stall_limit` run (`make stall-limit`) holds it low for 14,859 cycles at threshold 0, to a lead of 97% of 2^20,
  and every primitive matches the model; at 103% the chip stops closing bins, as `make stall-limit-beyond` must
  show (Stall of prim_ready at the lead limit).
- The stall tests cover only links that lead the oldest bin. A link that lags the frontier by 2^20, a sector closing
  from its local time estimate during a stall, and the chip's recovery after a lead beyond the limit are not tested:
  Interface does not specify the recovery, and the stall run's streams end before a lead of 2^21 (Stall of
  prim_ready at the lead limit).
- The vote threshold change costs the top 0.72 ns of its setup margin: its compare is copied from synthesis as ten
  gates of drive 1, and one of them stands 116 um from its neighbours, where the legalizer found the nearest free
  site. It meets with +0.359 ns; the partition's +0.033 ns stays the chip's worst.
- Interface gives the order between a write to a top register and the bins around it by port events, not by a cycle
  count of the write's path through the sector and the configuration FIFO.
- The top's working sign-off runs and every release run leave out the kit's extra DRC rules, as the command does at
  a release of this size. `make signoff-extra-rules` runs them on the top alone (69 minutes, passed).
- The hit-to-bin bound rests on the 264 hits of the latency run, because in the workload every hit meets contention.
- Release 1.0 was checked against end-to-end figures that Interface has since corrected: a sector closes a bin
  within 12 cycles of the last closing word (not 8), and the primitive leaves within 25 cycles of that word and 26
  of a hit accepted the cycle before it (not 21 and 24). Ten hits waiting as the closing words arrive reach these
  exactly, in the partition's timing run and the chip's latency run. Release 1.1 checks the corrected figures. The
  requirements' bounds of 11 and 13 cycles are met; the close-to-primitive bound with no cycle to spare.
- The mutants left alive, with their reasons, are listed in the sign-off records of both levels. Each changes only
  state that no output reads, or shows only in a case that the link rules forbid.
- The locked planned sizes in the limits (34,000 cells for the partition, 30,000 for the top) are twice the estimates
  of the requirements (17,000 and 15,000); the size check passes against either.

## Using it

The sign-off command `signoff` of the machine is the project's sign-off, and the project needs it; only SIGNOFF
PASS counts as signed off. The synthesis, layout, simulation and equivalence tools, their versions and which step
each runs are listed in [tools/README.rst](tools/README.rst). Everything else is KLayout, OpenROAD (for pictures
and the hand-off SPEF) and Verilator.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the chip testbench with coverage and mutants, the partition's testbench and the changed top's bench on the
patched copy, the partition's flow through placement with the flow's own checks (on to its views, which the top's
early run needs), the equivalence check of the placed netlist against the RTL, the early sign-off of both levels and
the floorplan check.

Other targets:

- `make bench`, `make sector-bench`: the chip testbench's runs and the partition testbench's runs in the simulator.
- `make verify`: MBIST fault injection, the four-state reset check and the scan shift simulation, on the RTL and
  on the hand-off netlists.
- `make latency`: the latency checkers in the chip testbench's latency and workload runs.
- `make stall-limit`: the chip testbench's `stall_limit` run, `prim_ready` held low to 97% of the lead limit.
- `make model`: the protocol models (outside CI; needs the rumur package).
- `make tpg_sector-final`, `make tpg_top-final`: one level through routing and extraction; `-eco` runs the scripted
  repair round on the routed database.
- `make handoff`: the hand-off files of both levels (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of each
  mode) in `build/handoff/LEVEL`, from each level's hand-off stage, the ECO round for the partition.
- `make flat-timing`, `make check-targets`: timing across both levels and the targets that sign-off does not
  measure, after a sign-off run of both levels.
- `make vote-bench`, `make tpg_top_vote-change`, `make tpg_top_vote-checks`, `make tpg_top_vote-handoff`: release
  1.2, the patched copy's bench runs, the change stage on the frozen top, the project's checks on the changed top,
  and its hand-off views in `build/handoff/tpg_top_vote`.
- `make flat-timing-handoff`: timing across both levels from the hand-off folders alone, at all three corners.
- `make antenna-strict`: the kit's antenna deck on the top's merged GDS with a diode counted only on the layers that
  reach it, because the partitions' abstracts carry no antenna values (about 25 minutes).
- `make signoff`: every level from a clean checkout to GDS, the vote threshold change included, then the full
  sign-off of all three configurations and the project's own checks.

Build results go to `build/`, which may be a link to a cache folder.

## Contents

- `rtl/`: SystemVerilog of both levels, with the SRAM, clock-gate and reset-synchronizer wrappers.
- `tb/`, `tests/`: the chip and partition testbenches, their generated cases, and the project's own checks.
- `model/`: the Python reference model and the protocol models.
- `constraints/`: SDC per level and mode.
- `flow/`: the layout flow library and each level's setup, floorplan, clock and ECO scripts.
- `tools/`: the tool calls, the synthesis script and the tool notes.
- `signoff/`, `designs/`: sign-off configurations and design descriptions, `tpg_top_vote` for the changed top.
- `eco/`: the patch of the vote threshold change (RTL, model, bench and case generator).
- `doc/`: the plan, the interface specification, the integration notes, the design review and the model-checking
  notes.
- `runs/`: the table of runs and a record of each run that decided something.
