import math
from dataclasses import dataclass, field
from fractions import Fraction

from link_words import (
    CANDIDATES, CHANNELS, DATA_WORDS, HALF_TIME, LINKS, REGISTER_ESTIMATE_STEP, REGISTER_LINK_ENABLE,
    REGISTER_WATCHDOG_LIMIT, TARGET_MASK, TARGET_OFFSET, TARGET_SECTOR_REGISTER, TIME_MASK, TIME_MODULUS, TOP_TARGETS,
    TYPE_HEADER, TYPE_HIT, TYPE_MARKER, decode_word, pack_cfg,
)

# RING
BIN_WIDTH = 250
CLOSE_MARGIN = 500
BIN_NUMBER_MASK = 0xFFF
VOTE_LIMIT = 63
MULTIPLICITY_LIMIT = 1023
LATE_LIMIT = 63
VOTE_FIELD = 24

RESULT_BITS = 12 + 6 + LINKS + 10 + 6 * CANDIDATES
PACKET = 4                   # event kind of a completed configuration packet

# LOCAL TIME ESTIMATE
STEP_RESET = 0x488B          # 72 + 8/11 units, one period at 137.5 MHz

# TABLES
CHANNEL_DISABLE = 0x8000     # offset entry bit that disables the channel, from release 2.2
OFFSET_ALL_ONES = 0xFFFF
MASK_ALL_ONES = (1 << CANDIDATES) - 1


@dataclass
class SectorResult:
    bin: int
    late: int = 0
    link_flags: int = 0
    multiplicity: int = 0
    votes: list = field(default_factory=lambda: [0] * CANDIDATES)
    sequence: int = field(default=0, compare=False)   # bin number without wrap

    def pack(self):
        value = (self.bin << 212) | (self.late << 206) | (self.link_flags << 202) | (self.multiplicity << 192)
        for candidate, votes in enumerate(self.votes):
            value |= votes << (6 * candidate)
        return value

    @classmethod
    def unpack(cls, value):
        return cls(
            bin=(value >> 212) & 0xFFF,
            late=(value >> 206) & 0x3F,
            link_flags=(value >> 202) & 0xF,
            multiplicity=(value >> 192) & 0x3FF,
            votes=[(value >> (6 * c)) & 0x3F for c in range(CANDIDATES)],
        )


@dataclass
class TopWrite:
    target: int
    address: int
    payload: int
    sequence: int            # oldest open bin of the sector when the write was made
    link: int = 0
    index: int = 0

    @property
    def cfg_data(self):
        return pack_cfg(self.target, self.address, self.payload)


@dataclass
class HitCounts:
    discarded: int = 0       # before the start, or on a disabled link
    late: int = 0
    binned: int = 0          # in emitted results
    open: int = 0            # in bins still open at the end
    waiting: int = 0         # after the final frontier, still in a FIFO
    disabled: int = 0        # read a disabled offset entry, counted nowhere

    @property
    def accepted(self):
        return self.late + self.binned + self.open + self.waiting

    def __add__(self, other):
        return HitCounts(*(getattr(self, name) + getattr(other, name)
                           for name in ("discarded", "late", "binned", "open", "waiting", "disabled")))


@dataclass
class SectorOutput:
    results: list
    top_writes: list
    live: bool
    start_time: int | None
    frontier: int | None
    counts: HitCounts
    offsets: list
    masks: list
    link_enable: int
    watchdog_limit: int
    estimate_step: int = STEP_RESET


# Counts are kept whole and saturated when the bin closes, which gives the same value as a saturating counter.
# The votes of all candidates add as one integer with a 24-bit field each, to keep long runs fast.
class _Bin:
    def __init__(self):
        self.late_hits = 0
        self.hits = 0
        self.votes = 0

    def result(self, sequence):
        field_mask = (1 << VOTE_FIELD) - 1
        votes = [min((self.votes >> (VOTE_FIELD * c)) & field_mask, VOTE_LIMIT) for c in range(CANDIDATES)]
        return SectorResult(bin=sequence & BIN_NUMBER_MASK, late=min(self.late_hits, LATE_LIMIT),
                            multiplicity=min(self.hits, MULTIPLICITY_LIMIT), votes=votes, sequence=sequence)


def step_register(step):
    """Register 2 value of a step in time units whose fractional part has a denominator of at most 15."""
    step = Fraction(step)
    whole = math.floor(step)
    part = step - whole
    if not 0 <= whole < 256 or part.denominator > 15:
        raise ValueError(f"step {step} is not a whole number below 256 and a fraction of at most 15ths")
    return (whole << 8) | (part.numerator << 4) | part.denominator


def advance_estimate(time, fraction, step, cycles=1):
    """Time and fraction of the local time estimate after cycles that advance it by the step of register 2. The
    time is left unwrapped."""
    whole = step >> 8
    numerator = step >> 4 & 0xF
    denominator = step & 0xF
    for _ in range(cycles):
        total = fraction + numerator
        if total >= denominator:
            time += whole + 1
            total -= denominator
        else:
            time += whole
        fraction = total & 0xF
    return time, fraction


def bist_tables(background):
    """Offsets and masks of a sector whose four banks were written through the BIST port with one background bit
    at every address. A background of 1 sets bit 15 of every offset entry, so every channel is disabled."""
    offset = OFFSET_ALL_ONES if background else 0
    mask = MASK_ALL_ONES if background else 0
    return [offset] * CHANNELS, [mask] * CHANNELS


def _spread(mask):
    value = 0
    for candidate in range(CANDIDATES):
        if mask >> candidate & 1:
            value |= 1 << (VOTE_FIELD * candidate)
    return value


def _decode_links(link_streams):
    first_times = []
    for link, words in enumerate(link_streams):
        for index, word in enumerate(words):
            if word >> 30 in (TYPE_HIT, TYPE_MARKER):
                first_times.append((index, link, word & TIME_MASK))
                break
    reference = min(first_times)[2] if first_times else 0

    # events are (unwrapped time, link, index, kind, detail, payload)
    events = []
    last_times = [None] * LINKS
    start = None
    for link, words in enumerate(link_streams):
        latest = None
        packet = None
        for index, raw in enumerate(words):
            kind = raw >> 30

            # time words
            if kind == TYPE_HIT or kind == TYPE_MARKER:
                packet = None
                time = raw & TIME_MASK
                if latest is None:
                    distance = (time - reference) % TIME_MODULUS
                    if distance >= HALF_TIME:
                        distance -= TIME_MODULUS
                    latest = reference + distance
                else:
                    step = (time - latest) % TIME_MODULUS
                    if step >= HALF_TIME:
                        raise ValueError(f"link {link} word {index}: time {time} goes back")
                    latest += step
                if kind == TYPE_HIT:
                    events.append((latest, link, index, TYPE_HIT, (raw >> 21) & 0x1FF, 0))
                    continue
                events.append((latest, link, index, TYPE_MARKER, 0, 0))
                if raw >> 29 & 1 and (start is None or (index, link) < start[:2]):
                    start = (index, link, latest)
                continue

            # configuration packets
            word = decode_word(raw)
            if kind == TYPE_HEADER:
                packet = [word.target, word.address, []] if word.target in DATA_WORDS else None
                continue
            if packet is None:
                continue
            packet[2].append(word.payload)
            if len(packet[2]) == DATA_WORDS[packet[0]]:
                payload = sum(part << (16 * i) for i, part in enumerate(packet[2]))
                time = latest if latest is not None else float("-inf")
                events.append((time, link, index, PACKET, (packet[0], packet[1]), payload))
                packet = None
        last_times[link] = latest

    # Events of one time go in stream position order, then in link order. With the links driven in step a position
    # is a cycle, so the writes of one time are made in the order in which their last data words arrive, the lowest
    # link first within one cycle, as the chip makes them.
    events.sort(key=lambda event: (event[0], event[2], event[1]))
    return events, last_times, start


def simulate_sector(link_streams, offsets=None, masks=None, link_enable=0b1111, watchdog_limit=16,
                    estimate_step=STEP_RESET, channel_disable=True):
    """Results of one sector for its four link streams (lists of 32-bit words). With channel_disable false the
    sector is that of release 2.1, which takes all 16 bits of an offset entry as the offset."""
    link_streams = list(link_streams) + [[]] * (LINKS - len(link_streams))
    offsets = list(offsets) if offsets is not None else [0] * CHANNELS
    masks = list(masks) if masks is not None else [0] * CHANNELS
    events, last_times, start = _decode_links(link_streams)

    # final frontier
    enable = link_enable
    for _, _, _, kind, detail, payload in events:
        if kind == PACKET and detail == (TARGET_SECTOR_REGISTER, REGISTER_LINK_ENABLE):
            enable = payload & 0xF
    bounds = [last_times[n] for n in range(LINKS) if enable >> n & 1 and last_times[n] is not None]
    known = [time for time in last_times if time is not None]
    frontier = min(bounds) if bounds else (max(known) if known else None)

    # ring state
    start_index = start[0] if start else None
    start_time = start[2] if start else None
    bins = {}
    results = []
    closed = 0
    counts = HitCounts()
    top_writes = []
    spread = {}

    def bins_closed_by(time):
        if start_time is None or time == float("-inf"):
            return 0
        return max(0, (time - CLOSE_MARGIN - start_time) // BIN_WIDTH)

    def close_until(time):
        nonlocal closed
        while closed < bins_closed_by(time):
            accumulator = bins.pop(closed, None) or _Bin()
            results.append(accumulator.result(closed))
            counts.binned += accumulator.hits
            counts.late += accumulator.late_hits
            closed += 1

    for time, link, index, kind, detail, payload in events:

        # configuration
        if kind == PACKET:
            target, address = detail
            if target == TARGET_OFFSET:
                offsets[address & 0x1FF] = payload
            elif target == TARGET_MASK:
                masks[address & 0x1FF] = payload
            elif target == TARGET_SECTOR_REGISTER and address == REGISTER_LINK_ENABLE:
                link_enable = payload & 0xF
            elif target == TARGET_SECTOR_REGISTER and address == REGISTER_WATCHDOG_LIMIT:
                watchdog_limit = payload & 0xFF
            elif target == TARGET_SECTOR_REGISTER and address == REGISTER_ESTIMATE_STEP:
                estimate_step = payload & 0xFFFF
            elif target in TOP_TARGETS:
                top_writes.append(TopWrite(target, address, payload, bins_closed_by(time), link, index))
            continue
        if kind == TYPE_MARKER:
            continue

        # hits
        if start is None or index < start_index or not link_enable >> link & 1:
            counts.discarded += 1
            continue
        if time > frontier:
            counts.waiting += 1
            continue
        close_until(time)
        if channel_disable and offsets[detail] & CHANNEL_DISABLE:
            counts.disabled += 1
            continue
        corrected = time - offsets[detail]
        if corrected < start_time + closed * BIN_WIDTH:
            bins.setdefault(closed, _Bin()).late_hits += 1
            continue
        accumulator = bins.setdefault((corrected - start_time) // BIN_WIDTH, _Bin())
        accumulator.hits += 1
        mask = masks[detail]
        if mask not in spread:
            spread[mask] = _spread(mask)
        accumulator.votes += spread[mask]

    if start is not None:
        close_until(frontier)
    counts.open = sum(accumulator.hits + accumulator.late_hits for accumulator in bins.values())

    return SectorOutput(
        results=results, top_writes=top_writes, live=start is not None,
        start_time=None if start_time is None else start_time & TIME_MASK,
        frontier=None if frontier is None else frontier & TIME_MASK,
        counts=counts, offsets=offsets, masks=masks, link_enable=link_enable, watchdog_limit=watchdog_limit,
        estimate_step=estimate_step)
