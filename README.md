# Mimulus-TPG

Mimulus-TPG is the digital core of the Level-0 trigger ASIC for the RICH Cherenkov counter of a fixed-target
rare-kaon experiment. It takes 16 hit links from the TDC boards, four for each of four sectors, corrects and bins
the hits into 25 ns windows, votes for ring centres and sends one 64-bit primitive per accepted bin to the L0
serializer. It is built in IHP SG13G2 at 137.5 MHz as a top level, `tpg_top`, around four copies of one hardened
partition, `tpg_sector`, with 18 SRAMs in all.

![Placed partition](doc/images/tpg_sector_placed.png)

The picture shows the placed partition: the two vote-mask banks with the vote band between them, the two offset
banks stacked below, and the link, result and configuration logic along the south edge.

## Status

The design is not signed off. Both levels have been taken from the frozen RTL to GDS, and the sign-off command has
run in full on both. Figures name the run record in `runs/` and the commit they come from; open items stand in
`signoff/pending`.

**RTL freeze:** commit `df0401b`. Every later change of `rtl/` names its reason (a report, a review finding or a
failing test) in its commit.

| target | specification | measured | from | status |
|---|---|---|---|---|
| clock, slow corner with 5% OCV | 137.5 MHz (7.2727 ns), 0.22 ns setup and 0.05 ns hold uncertainty | partition +0.734 ns setup, +0.037 ns hold in all modes and corners (sign-off) | Second sign-off of the partition, `6dc362c` | met on the partition |
| placed timing | within 5% of the period (-0.36 ns) | partition +0.382 ns (seed 1, worst of 20 seeds -0.075 ns); top +1.03 ns | Placed timing of the partition, fixed in the RTL | met |
| modes | functional, MBIST, scan shift at 25 MHz | three SDCs per level, every mode timed at every corner | sign-off slack check | met on the partition |
| scan chains | at most 500 flops | partition 8 x 407; top 16 x 372 | scan shift simulation, floorplan check | met |
| throughput | 8.0 hits per cycle (1.1 G hits/s) | 8.000 | testbench workload run | met |
| latency, hit to bin | 11 cycles | worst 19 of the 24-cycle end-to-end bound | testbench latency run | met |
| latency, close to primitive | 13 cycles | worst 18 of the 21-cycle bound | testbench latency run | met |
| partition aspect and utilization | about 1:1.3 at 52% | 996.00 x 1296.54 um (1:1.30), 54.2% | Second sign-off of the partition | met |
| top aspect, channels | about 2:1, at most 30 um | 4200 x 2100 um, 29.76 um | target check | met |
| pins | south edges in the stated order | both levels in order | target check, floorplan check | met |
| static IR drop | 3% (2% partition, 1% top) | partition 0.12% | Second sign-off of the partition | open at the top |
| flat timing | setup and hold met across both levels in all modes | hold -0.084 ns on top input ports | flat timing | open |
| MBIST | stuck bit found within 10,000 cycles | 36 of 36 faults, at most 1,294 cycles; clean test 5,143 cycles | `runs/mbist_faults.log` | met |
| size | about 83,000 cells, 18 SRAMs | 88,777 cells at synthesis (4 x 18,274 + 15,681) | Placed timing of the partition, fixed in the RTL | met |
| sign-off | SIGNOFF PASS at every level | partition: 27 checks pass, mutants and the record open | Second sign-off of the partition | open |

## Using it

The sign-off command `signoff` of the machine is the project's sign-off, and the project needs it; only SIGNOFF
PASS counts as signed off. The synthesis, layout, simulation and equivalence tools, their versions and which step
each runs are listed in [tools/README.rst](tools/README.rst). Everything else is KLayout, OpenROAD (for pictures)
and Verilator.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench and its mutants, the partition's flow through placement with the flow's own checks, the
equivalence check of the placed netlist against the RTL, the early sign-off of both levels and the floorplan check.

Other targets:

- `make bench`: the ten testbench runs in the simulator.
- `make verify`: MBIST fault injection, the four-state reset check and the scan shift simulation.
- `make model`: the protocol models (outside CI; needs the rumur package).
- `make tpg_sector-final`, `make tpg_top-final`: one level through routing and extraction; `-gds` and `-views` give
  the hand-off files.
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
