#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass

from link_words import CHANNELS, ENTRIES, LINKS, SECTORS
from sector import STEP_RESET, HitCounts, simulate_sector
from top import simulate_top


@dataclass
class ChipOutput:
    sectors: list            # SectorOutput of each sector
    top: object              # TopOutput

    @property
    def results(self):
        return [sector.results for sector in self.sectors]

    @property
    def primitives(self):
        return self.top.primitives


def _per_sector(value, default):
    if value is None:
        return [default] * SECTORS
    if isinstance(value, int) or len(value) != SECTORS:
        return [value] * SECTORS
    return list(value)


def _group_links(link_streams):
    link_streams = list(link_streams)
    if len(link_streams) == SECTORS * LINKS:
        return [link_streams[LINKS * s:LINKS * s + LINKS] for s in range(SECTORS)]
    return link_streams + [[[] for _ in range(LINKS)]] * (SECTORS - len(link_streams))


def _ring_word(entry):
    if isinstance(entry, int):
        return entry
    centre_x, centre_y, radius = entry
    return (radius << 32) | (centre_y << 16) | centre_x


def tables_after_mbist():
    """Every table after a completed MBIST run, which ends on a zero background: each channel enabled at offset 0."""
    return {"offsets": [0] * CHANNELS, "masks": [0] * CHANNELS, "ring": [0] * ENTRIES}


def run_chip(link_streams, tables=None, registers=None, channel_disable=True):
    """Both levels for 16 link streams, given as 4 x 4 lists or as 16 lists indexed 4s+n. With channel_disable
    false the sectors are those of release 2.1."""
    tables = tables or {}
    registers = registers or {}
    offsets = _per_sector(tables.get("offsets"), [0] * CHANNELS)
    masks = _per_sector(tables.get("masks"), [0] * CHANNELS)
    link_enable = _per_sector(registers.get("link_enable"), 0b1111)
    estimate_step = _per_sector(registers.get("estimate_step"), STEP_RESET)
    ring_table = [_ring_word(entry) for entry in tables.get("ring", [0] * ENTRIES)]

    sectors = [simulate_sector(streams, offsets[s], masks[s], link_enable[s], estimate_step=estimate_step[s],
                               channel_disable=channel_disable)
               for s, streams in enumerate(_group_links(link_streams))]
    top = simulate_top(
        [sector.results for sector in sectors],
        live=[sector.live for sector in sectors],
        top_writes=[sector.top_writes for sector in sectors],
        ring_table=ring_table,
        page=registers.get("page", 0),
        threshold=registers.get("threshold", 1),
        vote_threshold=registers.get("vote_threshold", 0))
    return ChipOutput(sectors, top)


def simulate_chip(link_streams, tables=None, registers=None):
    chip = run_chip(link_streams, tables, registers)
    return chip.results, chip.primitives


def hit_counts(link_streams, tables=None, registers=None):
    total = HitCounts()
    for sector in run_chip(link_streams, tables, registers).sectors:
        total = total + sector.counts
    return total


def expected_hits_accepted(link_streams, tables=None, registers=None):
    return hit_counts(link_streams, tables, registers).accepted


def expected_primitive_words(link_streams, tables=None, registers=None):
    return [primitive.word for primitive in run_chip(link_streams, tables, registers).primitives]


def expected_result_words(link_streams, tables=None, registers=None):
    return [[result.pack() for result in results] for results in run_chip(link_streams, tables, registers).results]


def selftest():
    import test_tpg_model

    failures = 0
    tests = [(name, test) for name, test in vars(test_tpg_model).items() if name.startswith("test_")]
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:
            failures += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
    print(f"{len(tests) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    arguments = parser.parse_args()
    if arguments.selftest:
        sys.exit(selftest())
    parser.print_help()
