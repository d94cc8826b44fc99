from fractions import Fraction

from link_words import (
    CHANNELS, TIME_MODULUS, decode_word, encode_data, encode_header, encode_hit, encode_marker, encode_start,
    mask_packet, offset_packet, ring_entry, ring_entry_packet, sector_register_packet, top_register_packet,
)
from sector import STEP_RESET, SectorResult, advance_estimate, bist_tables, simulate_sector, step_register
from top import Primitive, simulate_top
from tpg_model import (
    expected_hits_accepted, expected_primitive_words, hit_counts, run_chip, simulate_chip, tables_after_mbist,
)


def stream(*items):
    """Link words from (time, word) pairs, kept in time order."""
    return [word for _, word in sorted(items, key=lambda item: item[0])]


def tables(offsets=None, masks=None):
    offset_table = [0] * CHANNELS
    mask_table = [0] * CHANNELS
    for channel, value in (offsets or {}).items():
        offset_table[channel] = value
    for channel, value in (masks or {}).items():
        mask_table[channel] = value
    return offset_table, mask_table


def votes(**counts):
    values = [0] * 32
    for name, count in counts.items():
        values[int(name[1:])] = count
    return values


# LINK WORDS
def test_word_encoding():
    assert encode_hit(5, 100) == 0x00A00064
    assert encode_hit(511, 0x1FFFFF) == 0x3FFFFFFF
    assert encode_marker(7) == 0x40000007
    assert encode_start(0) == 0x60000000
    assert encode_header(8, 3) == 0xA0030000
    assert encode_data(0xBEEF) == 0xC000BEEF
    hit = decode_word(0x00A00064)
    assert (hit.kind, hit.channel, hit.time) == (0, 5, 100)
    start = decode_word(0x600000FF)
    assert (start.kind, start.start, start.time) == (1, True, 255)


def test_packets():
    assert offset_packet(3, 500) == [0x80030000, 0xC00001F4]
    assert mask_packet(257, 0x80000001) == [0x85010000, 0xC0000001, 0xC0008000]
    assert sector_register_packet(1, 16) == [0x88010000, 0xC0000010]
    assert ring_entry_packet(0x45, 0x1234, 0x5678, 0x9ABC) == [0xA0450000, 0xC0001234, 0xC0005678, 0xC0009ABC]
    assert top_register_packet(1, 3) == [0xA4010000, 0xC0000003]


def test_result_packing():
    result = SectorResult(bin=0xABC, late=5, link_flags=0b1010, multiplicity=1023, votes=votes(c0=1, c31=63))
    value = result.pack()
    assert value >> 212 == 0xABC
    assert (value >> 206) & 0x3F == 5
    assert (value >> 202) & 0xF == 0b1010
    assert (value >> 192) & 0x3FF == 1023
    assert value & 0x3F == 1
    assert (value >> 186) & 0x3F == 63
    assert value < 1 << 224
    assert SectorResult.unpack(value) == result


# SECTOR
def test_bins_and_edge():
    offsets, masks = tables(masks={1: 0b1})
    links = [
        stream((1000, encode_start(1000)), (1000, encode_hit(1, 1000)), (1249, encode_hit(1, 1249)),
               (1250, encode_hit(1, 1250)), (2250, encode_marker(2250))),
        [encode_start(1000), encode_marker(2250)],
        [encode_start(1000), encode_marker(2250)],
        [encode_start(1000), encode_marker(2250)],
    ]
    results = simulate_sector(links, offsets, masks).results
    assert [(r.bin, r.multiplicity, r.votes[0]) for r in results] == [(0, 2, 2), (1, 1, 1), (2, 0, 0)]

    # bin 2 ends at 1750 and needs the frontier at 2250
    links[3][-1] = encode_marker(2249)
    results = simulate_sector(links, offsets, masks).results
    assert [r.bin for r in results] == [0, 1]


def test_offset_correction():
    offsets, masks = tables(offsets={2: 100, 3: 500}, masks={2: 0b10, 3: 0b100})
    links = [
        [encode_start(1000), encode_hit(2, 1300), encode_hit(3, 1749), encode_marker(2000)],
        [encode_start(1000), encode_hit(2, 1350), encode_marker(2000)],
        [encode_start(1000), encode_marker(2000)],
        [encode_start(1000), encode_marker(2000)],
    ]
    results = simulate_sector(links, offsets, masks).results
    assert len(results) == 2
    assert (results[0].multiplicity, results[0].votes[1], results[0].votes[2]) == (2, 1, 1)
    assert (results[1].multiplicity, results[1].votes[1]) == (1, 1)


def test_time_wrap():
    start = TIME_MODULUS - 300
    offsets, masks = tables(masks={3: 1 << 5})
    end = (start + 1500) % TIME_MODULUS
    links = [
        [encode_start(start), encode_hit(3, TIME_MODULUS - 60), encode_hit(3, 10), encode_marker(end)],
        [encode_start(start), encode_marker(TIME_MODULUS - 1), encode_hit(3, 200), encode_marker(end)],
        [encode_start(start), encode_marker(end)],
        [encode_start(start), encode_marker(end)],
    ]
    output = simulate_sector(links, offsets, masks)
    assert end == 1200
    assert [(r.bin, r.multiplicity, r.votes[5]) for r in output.results] == [(0, 1, 1), (1, 1, 1), (2, 1, 1),
                                                                             (3, 0, 0)]
    assert output.start_time == 2096852


def test_bin_number_wrap():
    start = TIME_MODULUS - 1000
    offsets, masks = tables(masks={4: 1})
    markers = [(start + 250 * i, encode_marker(start + 250 * i)) for i in range(1, 4101)]
    hits = [(start + 250 * 4095 + 10, encode_hit(4, start + 250 * 4095 + 10)),
            (start + 250 * 4096 + 10, encode_hit(4, start + 250 * 4096 + 10))]
    links = [stream((start, encode_start(start)), *markers, *(hits if n == 1 else [])) for n in range(4)]
    results = simulate_sector(links, offsets, masks).results
    assert len(results) == 4098
    assert [(r.bin, r.multiplicity) for r in results[4094:]] == [(4094, 0), (4095, 1), (0, 1), (1, 0)]


def test_saturation():
    offsets, masks = tables(masks={5: 0b1000, 6: 0})
    burst = [encode_hit(5, 1010)] * 70
    crowd = [encode_hit(6, 1300)] * 275
    links = [[encode_start(1000)] + (burst if n == 0 else []) + crowd + [encode_marker(2000)] for n in range(4)]
    results = simulate_sector(links, offsets, masks).results
    assert (results[0].multiplicity, results[0].votes[3]) == (70, 63)
    assert results[1].multiplicity == 1023
    assert sum(results[1].votes) == 0


def test_late():
    offsets, masks = tables(offsets={9: 300, 7: 500}, masks={9: 1, 10: 1, 7: 1})
    links = [
        [encode_start(5000), encode_hit(9, 5200), encode_hit(9, 5300), encode_marker(6000)],
        [encode_start(5000)] + [encode_hit(7, 5100)] * 70 + [encode_marker(6000)],
        [encode_marker(4900), encode_hit(10, 4950), encode_marker(6000)],
        [encode_start(5000), encode_marker(6000)],
    ]
    results = simulate_sector(links, offsets, masks).results
    assert len(results) == 2

    # corrected 4900 (hit at 5200), 4600 (70 of them) and 4950 come before bin 0
    assert results[0].late == 63
    assert (results[0].multiplicity, results[0].votes[0]) == (1, 1)
    assert results[1].late == 0


def test_late_into_oldest_open_bin():
    offsets, masks = tables(offsets={11: 700}, masks={11: 1})
    links = [[encode_start(0), encode_marker(1100)] + ([encode_hit(11, 1100)] if n == 0 else [])
             + [encode_marker(2000)] for n in range(4)]
    results = simulate_sector(links, offsets, masks).results
    assert [(r.bin, r.late, r.multiplicity) for r in results] == [(0, 0, 0), (1, 0, 0), (2, 1, 0), (3, 0, 0),
                                                                  (4, 0, 0), (5, 0, 0)]


def test_hits_before_start():
    offsets, masks = tables(masks={12: 1})
    links = [
        [encode_hit(12, 900), encode_marker(950), encode_start(1000), encode_hit(12, 1100), encode_marker(2000)],
        [encode_marker(900), encode_hit(12, 940), encode_hit(12, 1000), encode_marker(2000)],
        [encode_marker(900), encode_marker(950), encode_marker(1000), encode_marker(2000)],
        [encode_marker(900), encode_marker(950), encode_marker(1000), encode_marker(2000)],
    ]
    output = simulate_sector(links, offsets, masks)
    assert [(r.bin, r.multiplicity) for r in output.results] == [(0, 2), (1, 0)]
    assert output.counts.discarded == 2
    assert output.counts.binned == 2

    # the earliest start marker by word position starts the sector, whatever its link
    links[0] = [encode_marker(900), encode_hit(12, 1000), encode_start(1000), encode_marker(2000)]
    links[3] = [encode_start(1000), encode_marker(1000), encode_marker(1000), encode_marker(2000)]
    output = simulate_sector(links, offsets, masks)
    assert [(r.bin, r.multiplicity, r.late) for r in output.results] == [(0, 2, 1), (1, 0, 0)]
    assert output.counts.discarded == 0


def test_configuration_packets():
    offsets, masks = tables(masks={20: 1, 21: 1})
    link0 = ([encode_start(0)] + mask_packet(20, 0x80000001) + [encode_marker(0)]
             + offset_packet(21, 200)[:1] + [encode_marker(0)]      # cut short
             + [encode_header(5, 21), encode_data(300), encode_marker(0)]   # unknown target
             + [encode_data(7), encode_marker(0)]                    # data without a header
             + sector_register_packet(0, 0b1101) + [encode_marker(0)]
             + [encode_hit(20, 10), encode_hit(21, 20), encode_marker(1000)])
    links = [link0,
             [encode_start(0), encode_marker(5), encode_hit(21, 30), encode_marker(1000)],
             [encode_start(0), encode_hit(21, 40), encode_marker(1000)],
             [encode_start(0), encode_marker(1000)]]
    output = simulate_sector(links, offsets, masks)
    assert output.masks[20] == 0x80000001
    assert output.offsets[21] == 0
    assert output.link_enable == 0b1101
    result = output.results[0]
    assert (result.multiplicity, result.votes[0], result.votes[31]) == (3, 3, 1)
    assert output.counts.discarded == 1


def test_estimate_step_register():
    quiet = [encode_start(0), encode_marker(1000)]
    links = [[encode_start(0)] + sector_register_packet(2, 0x4223) + [encode_marker(0)]
             + sector_register_packet(3, 0x1111) + [encode_marker(1000)], quiet, quiet, quiet]
    assert simulate_sector([quiet] * 4).estimate_step == STEP_RESET == 0x488B
    assert simulate_sector(links).estimate_step == 0x4223

    # the latest write stays, and a disabled link still carries its packets
    links[2] = [encode_start(0)] + sector_register_packet(0, 0b1011) + [encode_marker(100)] + (
        sector_register_packet(2, 0x4001) + [encode_marker(200), encode_marker(1000)])
    output = simulate_sector(links)
    assert (output.estimate_step, output.link_enable) == (0x4001, 0b1011)

    # registers given for the chip, one value or four, and a write in a stream over the given value
    streams = [quiet] * 16
    chip = run_chip(streams, registers={"estimate_step": 0x4223})
    assert [sector.estimate_step for sector in chip.sectors] == [0x4223] * 4
    streams = [links[0]] + [quiet] * 15
    chip = run_chip(streams, registers={"estimate_step": [0x4001, 0x4223, STEP_RESET, 0x4223]})
    assert [sector.estimate_step for sector in chip.sectors] == [0x4223, 0x4223, STEP_RESET, 0x4223]


def test_estimate_arithmetic():
    assert step_register(Fraction(800, 11)) == STEP_RESET
    assert step_register(Fraction(200, 3)) == 0x4223
    assert step_register(64) == 0x4001

    # one period at each grade, cycle by cycle
    def advances(step, cycles):
        time, fraction, steps = 0, 0, []
        for _ in range(cycles):
            later, fraction = advance_estimate(time, fraction, step)
            steps.append(later - time)
            time = later
        return steps, fraction

    assert advances(STEP_RESET, 11) == ([72, 73, 73, 72, 73, 73, 73, 72, 73, 73, 73], 0)
    assert advances(0x4223, 3) == ([66, 67, 67], 0)
    assert advance_estimate(1000, 0, 0x4223, 3) == (1200, 0)

    # never ahead of the exact time and never a unit behind it
    for exact in (Fraction(800, 11), Fraction(200, 3), Fraction(1007, 15), Fraction(64)):
        time, fraction = 5000, 0
        for cycles in range(1, 1500):
            time, fraction = advance_estimate(time, fraction, step_register(exact))
            assert 0 <= 5000 + cycles * exact - time < 1

    # after 1,000 cycles the reset step leads the 150 MHz period by more than six bins
    assert advance_estimate(0, 0, STEP_RESET, 1000)[0] - advance_estimate(0, 0, 0x4223, 1000)[0] == 6061

    # a numerator not below the denominator, and a denominator of 0, keep the rule with a 4-bit fraction
    assert advance_estimate(0, 15, 0x0AF1) == (11, 13)
    assert advance_estimate(0, 14, 0x0A30) == (11, 1)
    assert advance_estimate(0, 0, 0x0A00, 4) == (44, 0)


def test_top_writes_forwarded():
    links = [[encode_marker(0)] + ring_entry_packet(9, 1, 2, 3) + [encode_start(0)]
             + top_register_packet(1, 5) + [encode_marker(1500), encode_marker(2000)]] + [
             [encode_start(0), encode_marker(2000)]] * 3
    writes = simulate_sector(links).top_writes
    assert [(w.target, w.address, w.payload, w.sequence) for w in writes] == [(8, 9, 0x000300020001, 0),
                                                                              (9, 1, 5, 0)]
    assert writes[0].cfg_data == (8 << 58) | (9 << 48) | 0x000300020001



def test_write_order():
    # links 1 and 3 complete their packets at one position, link 2 one position later, all at time 500
    def writer(packet, delay):
        return [encode_start(0), encode_marker(500)] + [encode_marker(500)] * delay + packet + [encode_marker(2000)]

    quiet = writer([], 0)
    links = [quiet, writer(offset_packet(9, 100), 0), writer(offset_packet(8, 0), 1), writer(offset_packet(8, 400), 0)]
    output = simulate_sector(links)
    assert (output.offsets[8], output.offsets[9]) == (0, 100)
    links[2] = writer(offset_packet(8, 0), 0)
    assert simulate_sector(links).offsets[8] == 400

    # writes for the top leave in the same order, so register 1 ends at 0 and every later bin passes
    links = [quiet, writer(top_register_packet(2, 0), 0), writer(top_register_packet(1, 0), 1),
             writer(top_register_packet(1, 4095), 0)]
    writes = simulate_sector(links).top_writes
    assert [(w.link, w.address, w.payload) for w in writes] == [(1, 2, 0), (3, 1, 4095), (2, 1, 0)]
    chip = run_chip(links + [quiet] * 12)
    assert chip.top.threshold == 0
    assert [p.bin for p in chip.primitives] == [0, 1, 2, 3, 4, 5]

# TOP
def test_primitive_packing():
    primitive = Primitive(bin=5, multiplicity=300, candidate=3, vote=7, entry=ring_entry(0x1234, 0x5678, 0x9ABC))
    assert primitive.word == 0x005FF071235679AB


def test_selection_tie_and_page():
    ring = [0] * 256
    ring[3] = ring_entry(0x0030, 0, 0)
    ring[67] = ring_entry(0x0670, 0, 0)
    sector_results = [[SectorResult(0, multiplicity=2, votes=votes(c3=2, c7=2))],
                      [SectorResult(0, multiplicity=1, votes=votes(c7=1, c3=1))],
                      [SectorResult(0)], [SectorResult(0)]]
    primitive = simulate_top(sector_results, ring_table=ring).primitives[0]
    assert (primitive.candidate, primitive.vote, primitive.multiplicity) == (3, 3, 3)
    assert primitive.word == (3 << 44) | (3 << 36) | (0x003 << 24)
    primitive = simulate_top(sector_results, ring_table=ring, page=2).primitives[0]
    assert primitive.word == (3 << 44) | (3 << 36) | (0x067 << 24)


def test_threshold():
    sector_results = [[SectorResult(0, multiplicity=2), SectorResult(1, multiplicity=3),
                       SectorResult(2, multiplicity=0)]] + [[SectorResult(0), SectorResult(1), SectorResult(2)]] * 3
    assert [p.bin for p in simulate_top(sector_results).primitives] == [0, 1]
    assert [p.bin for p in simulate_top(sector_results, threshold=3).primitives] == [1]
    assert [p.bin for p in simulate_top(sector_results, threshold=0).primitives] == [0, 1, 2]


def test_vote_threshold():
    first = [SectorResult(0, multiplicity=3, votes=votes(c5=2, c9=1)),
             SectorResult(1, multiplicity=1, votes=votes(c2=1)),
             SectorResult(2, multiplicity=2), SectorResult(3)]
    second = [SectorResult(0, multiplicity=2, votes=votes(c5=2)),
              SectorResult(1, multiplicity=2, votes=votes(c2=2, c7=2)),
              SectorResult(2), SectorResult(3)]
    sector_results = [first, second] + [[SectorResult(k) for k in range(4)]] * 2

    def judged(**registers):
        output = simulate_top(sector_results, **registers)
        return [p.bin for p in output.primitives], output.quiet_bins

    # bin 0: multiplicity 5, best vote 4; bin 1: 3 and 3; bin 2: 2 and 0; bin 3: empty
    assert judged() == ([0, 1, 2], [3])
    assert judged(vote_threshold=3) == ([0, 1], [2, 3])
    assert judged(vote_threshold=4) == ([0], [1, 2, 3])
    assert judged(vote_threshold=5) == ([], [0, 1, 2, 3])
    assert judged(threshold=4, vote_threshold=3) == ([0], [1, 2, 3])
    assert judged(threshold=0) == ([0, 1, 2, 3], [])
    assert judged(threshold=0, vote_threshold=1) == ([0, 1], [2, 3])

    # four saturated sectors give 252 votes, so 255 passes no bin
    full = [[SectorResult(0, multiplicity=63, votes=votes(c31=63))] for _ in range(4)]
    assert [p.vote for p in simulate_top(full, vote_threshold=252).primitives] == [252]
    assert simulate_top(full, vote_threshold=253).primitives == []
    assert simulate_top(full, vote_threshold=255).quiet_bins == [0]


def test_vote_threshold_written():
    masks = [0] * CHANNELS
    masks[0] = 1 << 4
    link_streams = []
    for s in range(4):
        for n in range(4):
            words = top_register_packet(2, 0x111) + [encode_marker(0)] if (s, n) == (0, 0) else []
            words += [encode_start(0)]
            for k in range(4):
                words += [encode_hit(0, 250 * k + 10), encode_marker(250 * k + 200)]
                if (s, n, k) == (1, 2, 3):
                    words += top_register_packet(2, 16) + [encode_marker(950)] + top_register_packet(3, 0)
            link_streams.append(words + [encode_marker(1500)])

    # 17 before the start, 16 from bin 1, the oldest open at frontier 950
    chip = run_chip(link_streams, tables={"masks": masks})
    made = [(p.bin, p.multiplicity, p.candidate, p.vote) for p in chip.primitives]
    assert made == [(1, 16, 4, 16), (2, 16, 4, 16), (3, 16, 4, 16)]
    assert (chip.top.quiet_bins, chip.top.vote_threshold, chip.top.threshold) == ([0], 16, 1)


def test_alignment():
    sector_results = [[SectorResult(4095, multiplicity=1), SectorResult(0, multiplicity=1),
                       SectorResult(1, multiplicity=1)],
                      [SectorResult(0, multiplicity=2), SectorResult(1, multiplicity=2)],
                      [SectorResult(0, multiplicity=4), SectorResult(1, multiplicity=4)],
                      []]
    output = simulate_top(sector_results, live=[True, True, True, False])
    assert output.dropped == [(0, 4095)]
    assert [(p.bin, p.multiplicity) for p in output.primitives] == [(0, 7), (1, 7)]


# CHIP
def test_chip():
    masks = [0] * CHANNELS
    masks[100] = 1 << 9
    masks[101] = (1 << 9) | (1 << 2)
    configuration = (ring_entry_packet(64 + 9, 0x1000, 0x2000, 0x0150) + [encode_marker(0)]
                     + top_register_packet(0, 2) + [encode_marker(0)]
                     + top_register_packet(1, 2) + [encode_marker(0)])
    link_streams = []
    for s in range(4):
        for n in range(4):
            words = configuration if (s, n) == (2, 3) else []
            words = words + [encode_start(100)]
            if n == 1:
                words += [encode_hit(100 + s // 2, 150)]                 # bin 0: one hit per sector
            if s == 0 and n == 0:
                words += [encode_hit(100, 400)]                          # bin 1: alone, below threshold
            link_streams.append(words + [encode_marker(1350)])
    results, primitives = simulate_chip(link_streams, tables={"masks": masks})
    assert [len(r) for r in results] == [3, 3, 3, 3]
    assert [(p.bin, p.multiplicity, p.candidate, p.vote) for p in primitives] == [(0, 4, 9, 4)]
    assert expected_primitive_words(link_streams, tables={"masks": masks}) == [0x0000404100200015]
    assert expected_hits_accepted(link_streams, tables={"masks": masks}) == 5


def test_random_traffic_against_direct_count():
    import random

    generator = random.Random(7)
    offsets = [generator.randint(0, 500) for _ in range(CHANNELS)]
    masks = [generator.getrandbits(32) for _ in range(CHANNELS)]
    start = TIME_MODULUS - 20000
    final = start + 60000
    links = []
    hits = []
    for n in range(4):
        words = [encode_start(start)]
        time = start
        while time < final - 100:
            time += generator.randint(0, 60)
            if generator.random() < 0.6:
                channel = generator.randrange(CHANNELS)
                words.append(encode_hit(channel, time))
                hits.append((time - offsets[channel], masks[channel]))
            else:
                words.append(encode_marker(time))
        links.append(words + [encode_marker(final)])

    # count each bin directly from the corrected times
    bins = (final - 500 - start) // 250
    multiplicity = [0] * bins
    counts = [[0] * 32 for _ in range(bins)]
    late = 0
    for corrected, mask in hits:
        if corrected < start:
            late += 1
            continue
        k = (corrected - start) // 250
        if k < bins:
            multiplicity[k] += 1
            for c in range(32):
                counts[k][c] += mask >> c & 1

    results = simulate_sector(links, offsets, masks).results
    assert len(results) == bins
    assert late > 0 and max(multiplicity) < 1023
    for k, result in enumerate(results):
        assert result.bin == k & 0xFFF
        assert result.late == (min(late, 63) if k == 0 else 0)
        assert result.multiplicity == multiplicity[k]
        assert result.votes == [min(count, 63) for count in counts[k]]


def test_hits_after_final_frontier():
    offsets, masks = tables()
    links = [[encode_start(0), encode_hit(1, 100), encode_hit(1, 1600), encode_marker(1700)],
             [encode_start(0), encode_hit(1, 1550), encode_marker(1550)],
             [encode_start(0), encode_marker(1600)],
             [encode_start(0), encode_marker(1600)]]
    output = simulate_sector(links, offsets, masks)
    assert [(r.bin, r.multiplicity) for r in output.results] == [(0, 1), (1, 0), (2, 0), (3, 0)]
    assert (output.counts.binned, output.counts.open, output.counts.waiting) == (1, 1, 1)
    assert output.frontier == 1550


def test_top_write_during_traffic():
    link_streams = []
    for s in range(4):
        for n in range(4):
            words = [encode_start(0)]
            for k in range(4):
                words += [encode_hit(0, 250 * k + 10), encode_marker(250 * k + 200)]
                if (s, n, k) == (1, 2, 3):
                    words += top_register_packet(1, 17)                   # frontier 950: bin 1 oldest open
            link_streams.append(words + [encode_marker(1500)])
    results, primitives = simulate_chip(link_streams)
    assert [len(r) for r in results] == [4, 4, 4, 4]
    assert [(p.bin, p.multiplicity) for p in primitives] == [(0, 16)]


# CHANNEL DISABLE
def test_channel_disable():
    # channels 30, 31 and 33 are disabled with different low bits, 32 shares entry 16 with the disabled 33
    offsets, masks = tables(offsets={30: 0x8000, 31: 0x812C, 32: 200, 33: 0xFFFF},
                            masks={30: 0b1, 31: 0b10, 32: 0b100, 33: 0xFFFF_FFFF})
    links = [
        [encode_start(1000), encode_hit(30, 1000), encode_hit(30, 1300), encode_marker(2500)],
        [encode_start(1000), encode_hit(31, 1100), encode_hit(32, 1100), encode_hit(32, 1300), encode_marker(2500)],
        [encode_start(1000), encode_hit(33, 1250), encode_hit(32, 1450), encode_marker(2500)],
        [encode_start(1000), encode_hit(31, 1251), encode_hit(33, 1900), encode_marker(2500)],
    ]
    output = simulate_sector(links, offsets, masks)
    assert [(r.bin, r.late, r.multiplicity, r.votes[2], sum(r.votes)) for r in output.results] == [
        (0, 1, 1, 1, 1), (1, 0, 1, 1, 1), (2, 0, 0, 0, 0), (3, 0, 0, 0, 0)]
    assert (output.counts.disabled, output.counts.late, output.counts.binned) == (6, 1, 2)
    assert output.counts.accepted == 3

    # release 2.1 takes the entries as offsets of 32768 and more, so every such hit is late
    output = simulate_sector(links, offsets, masks, channel_disable=False)
    assert [(r.late, r.multiplicity) for r in output.results] == [(6, 1), (1, 1), (0, 0), (0, 0)]
    assert output.counts.disabled == 0


def test_channel_disable_written():
    offsets, masks = tables(offsets={40: 100}, masks={40: 0b1000})
    quiet = [encode_start(0), encode_marker(250), encode_marker(500), encode_marker(750), encode_marker(2000)]
    link0 = ([encode_start(0), encode_hit(40, 150), encode_marker(250)] + offset_packet(40, 0x8064)
             + [encode_marker(250), encode_hit(40, 400), encode_marker(500)] + offset_packet(40, 0x0064)
             + [encode_marker(500), encode_hit(40, 650), encode_hit(40, 700), encode_marker(2000)])
    output = simulate_sector([link0, quiet, quiet, quiet], offsets, masks)
    assert [(r.bin, r.multiplicity, r.votes[3]) for r in output.results[:3]] == [(0, 1, 1), (1, 0, 0), (2, 2, 2)]
    assert output.offsets[40] == 0x0064
    assert output.counts.disabled == 1

    # the tables of one run, kept through a reset, start the next
    chip = run_chip([[encode_start(0)] + offset_packet(40, 0x8000) + [encode_marker(2000)]] + [quiet] * 15)
    kept = {"offsets": [sector.offsets for sector in chip.sectors], "masks": [masks] * 4}
    streams = [[encode_start(0), encode_hit(40, 300), encode_marker(2000)]] * 16
    assert hit_counts(streams, kept).disabled == 4
    assert hit_counts(streams, kept).binned == 12


def test_tables_after_bist_and_mbist():
    links = [[encode_start(0)] + [encode_hit(channel, 100 + channel) for channel in range(4 * n, 4 * n + 4)]
             + [encode_marker(1500)] for n in range(4)]
    offsets, masks = bist_tables(1)
    assert (offsets[0], offsets[511], masks[0], masks[511]) == (0xFFFF, 0xFFFF, 0xFFFF_FFFF, 0xFFFF_FFFF)
    output = simulate_sector(links, offsets, masks)
    assert sum(r.multiplicity + r.late for r in output.results) == 0
    assert output.counts.disabled == 16

    # an offset write enables its channel, which then votes for every candidate
    links[0] = links[0][:1] + offset_packet(2, 5) + [encode_marker(0)] + links[0][1:]
    output = simulate_sector(links, offsets, masks)
    assert (output.results[0].multiplicity, output.results[0].votes) == (1, [1] * 32)
    assert bist_tables(0) == ([0] * CHANNELS, [0] * CHANNELS)

    # a completed MBIST run enables every channel at offset 0 with no votes
    streams = [[encode_start(0), encode_hit(7, 240), encode_marker(1500)]] + [[encode_start(0),
                                                                                 encode_marker(1500)]] * 15
    chip = run_chip(streams, tables_after_mbist(), {"threshold": 1})
    assert [(p.bin, p.multiplicity, p.candidate, p.vote, p.entry) for p in chip.primitives] == [(0, 1, 0, 0, 0)]
