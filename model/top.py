from collections import deque
from dataclasses import dataclass, field

from link_words import (
    CANDIDATES, ENTRIES, REGISTER_PAGE, REGISTER_THRESHOLD, REGISTER_VOTE_THRESHOLD, SECTORS, TARGET_RING_TABLE,
    TARGET_TOP_REGISTER,
)

BIN_NUMBERS = 1 << 12
ENTRY_MASK = (1 << 48) - 1


def bin_before(a, b):
    return 0 < (b - a) % BIN_NUMBERS < BIN_NUMBERS // 2


@dataclass
class Primitive:
    bin: int
    multiplicity: int        # summed over the sectors, 12 bits, not saturated
    candidate: int
    vote: int
    entry: int               # ring centre table word read for the candidate
    sequence: int = field(default=0, compare=False)

    @property
    def word(self):
        centre_x = (self.entry >> 4) & 0xFFF
        centre_y = (self.entry >> 20) & 0xFFF
        radius = (self.entry >> 36) & 0xFFF
        return ((self.bin << 52) | (min(self.multiplicity, 255) << 44) | (self.vote << 36)
                | (centre_x << 24) | (centre_y << 12) | radius)


@dataclass
class TopOutput:
    primitives: list
    quiet_bins: list         # bin numbers formed below either threshold
    dropped: list            # (sector, bin number) heads dropped by the alignment
    ring_table: list
    page: int
    threshold: int
    vote_threshold: int = 0


def apply_top_write(state, write):
    if write.target == TARGET_RING_TABLE:
        state["ring_table"][write.address & 0xFF] = write.payload & ENTRY_MASK
    elif write.target == TARGET_TOP_REGISTER and write.address == REGISTER_PAGE:
        state["page"] = write.payload & 0x7
    elif write.target == TARGET_TOP_REGISTER and write.address == REGISTER_THRESHOLD:
        state["threshold"] = write.payload & 0xFFF
    elif write.target == TARGET_TOP_REGISTER and write.address == REGISTER_VOTE_THRESHOLD:
        state["vote_threshold"] = write.payload & 0xFF


def select_candidate(votes):
    return max(range(len(votes)), key=lambda c: (votes[c], -c))


def simulate_top(sector_results, live=None, top_writes=None, ring_table=None, page=0, threshold=1,
                 vote_threshold=0):
    """Primitives from the four sectors' ordered results."""
    live = list(live) if live is not None else [bool(results) for results in sector_results]
    state = {
        "ring_table": list(ring_table) if ring_table is not None else [0] * ENTRIES,
        "page": page,
        "threshold": threshold,
        "vote_threshold": vote_threshold,
    }

    # writes in bin order
    writes = []
    for sector, sector_writes in enumerate(top_writes or [[]] * SECTORS):
        writes.extend((write.sequence, sector, order, write) for order, write in enumerate(sector_writes))
    writes.sort(key=lambda item: item[:3])
    writes = deque(write for *_, write in writes)

    queues = {s: deque(sector_results[s]) for s in range(len(sector_results)) if live[s]}
    primitives = []
    quiet_bins = []
    dropped = []
    while queues and all(queues.values()):
        heads = {s: queue[0] for s, queue in queues.items()}
        numbers = {head.bin for head in heads.values()}

        # alignment
        if len(numbers) > 1:
            oldest = next((s for s, head in heads.items()
                           if not any(bin_before(other.bin, head.bin) for other in heads.values())),
                          min(heads, key=lambda s: heads[s].sequence))
            dropped.append((oldest, heads[oldest].bin))
            queues[oldest].popleft()
            continue
        for queue in queues.values():
            queue.popleft()
        sequence = min(head.sequence for head in heads.values())
        while writes and writes[0].sequence <= sequence:
            apply_top_write(state, writes.popleft())

        # sum, select and table
        votes = [sum(head.votes[c] for head in heads.values()) & 0xFF for c in range(CANDIDATES)]
        multiplicity = sum(head.multiplicity for head in heads.values()) & 0xFFF
        bin_number = next(iter(numbers))
        candidate = select_candidate(votes)
        if multiplicity < state["threshold"] or votes[candidate] < state["vote_threshold"]:
            quiet_bins.append(bin_number)
            continue
        entry = state["ring_table"][(state["page"] << 5) | candidate]
        primitives.append(Primitive(bin_number, multiplicity, candidate, votes[candidate], entry, sequence))

    while writes:
        apply_top_write(state, writes.popleft())
    return TopOutput(primitives, quiet_bins, dropped, state["ring_table"], state["page"], state["threshold"],
                     state["vote_threshold"])
