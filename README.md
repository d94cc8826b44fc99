# Mimulus-TPG

Mimulus-TPG is the digital core of the Level-0 trigger ASIC for the RICH Cherenkov counter of a fixed-target
rare-kaon experiment. It takes 16 hit links from the TDC boards, four for each of four sectors, corrects and bins
the hits into 25 ns windows, votes for ring centres and sends one 64-bit primitive per accepted bin to the L0
serializer. It is built in IHP SG13G2 at 137.5 MHz as a top level, `tpg_top`, around four copies of one hardened
partition, `tpg_sector`, with 18 SRAMs in all.

![Placed partition](doc/images/tpg_sector_placed.png)

The picture shows the placed partition of the signed-off layout (commit `9d4bf0d`): the two vote-mask banks with
the vote band between them, the two offset banks stacked below with the tagger channel between them, and the link,
result and configuration logic along the south edge. The placed top of the same layout is in
`doc/images/tpg_top_placed.png`.

## Status

The design is not signed off. Both levels have been taken from the frozen RTL to GDS, the partition through a
scripted ECO round on its routed database, and the sign-off command has run in full on both: SIGNOFF OPEN at each
level. Every check passes but the mutants (three short of the bar at the partition and one at the top, after three rounds
of new tests) and, at the top, the levels check that follows from the partition's open run. These, the flat run's hold
miss and the model counterexamples without a bench run stand in `signoff/pending`. Figures name the run record in
`runs/` and the layout commit they come from.

The locked planned sizes in the limits (34,000 cells for the partition, 30,000 for the top) are twice the estimates
of the requirements (17,000 and 15,000); the size check passes against either.

**RTL freeze:** commit `df0401b`. Every later change of `rtl/` names its reason in its commit; the only one so far
(`8cfd397`) answers a failing run of the partition's own testbench.

| target | specification | measured | from | status |
|---|---|---|---|---|
| clock, slow corner with 5% OCV | 137.5 MHz (7.2727 ns), 0.22 ns setup and 0.05 ns hold uncertainty | partition +0.444 ns setup, +0.056 ns hold; top +0.644 ns, +0.064 ns; every mode at every corner | Third sign-off of the partition; Sign-off of the top, `9d4bf0d` | met |
| placed timing | within 5% of the period (-0.36 ns) | partition +0.378 ns (worst of 20 seeds -0.075 ns); top +0.879 ns | Placed timing of the partition, fixed in the RTL; Layout of the top | met |
| modes | functional, MBIST, scan shift at 25 MHz | three SDCs per level, every mode timed at every corner | sign-off slack check | met |
| flat timing | setup and hold across both levels in all modes | prim_data output hold -0.043 ns at the fast corner, rst_n bound in shift -0.258 ns; all else met | Layout of the top | open |
| scan chains | at most 500 flops | partition 8 x 407; top 16 x 372 (48 chains, 18,975 flops shifted) | scan shift simulation | met |
| throughput | 8.0 hits per cycle (1.1 G hits/s) | 8.000 | testbench workload run | met |
| latency, hit to bin | 11 cycles | worst 19 of the 24-cycle end-to-end bound | testbench latency run | met |
| latency, close to primitive | 13 cycles | worst 18 of the 21-cycle bound | testbench latency run | met |
| partition aspect and utilization | about 1:1.3 at 52% | 996.00 x 1296.54 um (1:1.30), 54.6% | Third sign-off of the partition | met |
| top aspect, channels | about 2:1, at most 30 um | 4200 x 2100 um, 29.76 um | target check | met |
| pins | south edges in the stated order | both levels in order | target check, floorplan check | met |
| static IR drop | 3% (2% partition, 1% top) | partition 0.11%; top 0.49% fed from both ends of every TopMetal2 strap | sign-off ir check | met |
| MBIST | stuck bit found within 10,000 cycles | 36 of 36 faults, at most 1,294 cycles; clean test 5,143 cycles | `runs/mbist_faults.log` | met |
| size | about 83,000 cells, 18 SRAMs | 84,977 cells of both levels in the netlists that sign-off reads, 18 SRAMs | Sign-off of the top | met |
| mutants | 85% of 30 and 70% of 20 at each level | partition 23 of 30, 18 of 20; top 25 of 30, 18 of 20 | sign-off mutants check | open |
| DRC and LVS | clean | both levels clean, top with the partitions merged | Sign-off of the top | met |
| sign-off | SIGNOFF PASS at every level | SIGNOFF OPEN at both levels (partition 27 checks pass, top 28) | Third sign-off of the partition; Sign-off of the top | open |

## Using it

The sign-off command `signoff` of the machine is the project's sign-off, and the project needs it; only SIGNOFF
PASS counts as signed off. The synthesis, layout, simulation and equivalence tools, their versions and which step
each runs are listed in [tools/README.rst](tools/README.rst). Everything else is KLayout, OpenROAD (for pictures)
and Verilator.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the chip and partition testbenches with coverage and mutants, the partition's flow through placement with
the flow's own checks (on to its views, which the top's early run needs), the equivalence check of the placed
netlist against the RTL, the early sign-off of both levels and the floorplan check.

Other targets:

- `make bench`: the ten testbench runs in the simulator.
- `make verify`: MBIST fault injection, the four-state reset check and the scan shift simulation.
- `make model`: the protocol models (outside CI; needs the rumur package).
- `make tpg_sector-final`, `make tpg_top-final`: one level through routing and extraction; `-eco` runs the scripted
  repair round on the routed database, and `-handoff` gives the hand-off files (GDS, LEF, Liberty at three corners,
  netlist, SPEF, SDC of each mode) from the level's hand-off stage, the ECO round for the partition.
- `make flat-timing`, `make check-targets`: timing across both levels and the targets that sign-off does not
  measure, after a sign-off run of both levels.
- `make signoff`: every level from a clean checkout to GDS, then the full sign-off.

Build results go to `build/`, which may be a link to a cache folder.

## Contents

- `rtl/`: SystemVerilog of both levels, with the SRAM, clock-gate and reset-synchronizer wrappers.
- `tb/`, `tests/`: the top-level testbench, its generated cases, and the project's own checks.
- `model/`: the Python reference model and the protocol models.
- `constraints/`: SDC per level and mode.
- `flow/`: the layout flow library and each level's setup, floorplan, clock and ECO scripts.
- `tools/`: the tool calls, the synthesis script and the tool notes.
- `signoff/`, `designs/`: sign-off configurations and design descriptions.
- `doc/`: the plan, the interface specification, the design review and the model-checking notes.
- `runs/`: the table of runs and a record of each run that decided something.
