Interface
=========

This note specifies what is seen at the ports of the partition ``tpg_sector`` and of the top ``tpg_top``, and the
rules that decide every result. It is written to verify from. Sizes are given for ``CANDIDATES`` = 32, the value in
``tpg_pkg``.

All logic runs on ``clk``. Times are in units of 100 ps, 21 bits wide, and are compared modulo 2^21: ``a`` is before
``b`` when ``(b - a) mod 2^21`` lies in 1 to 2^20 - 1. A transfer on a valid/ready port happens in a cycle in which
both are high at the rising edge.

Link words
----------

Every link word is 32 bits.

=====  ============  =====================  ==================  ===================
bits   hit (type 0)  time marker (type 1)   header (type 2)     data (type 3)
=====  ============  =====================  ==================  ===================
31:30  0             1                      2                   3
29     channel       start marker when set  target (29:26)      zero
28:26  channel       zero                   target              zero
25:21  channel       zero                   address (25:16)     zero
20:16  time          time                   address             zero
15:0   time          time                   zero                payload
=====  ============  =====================  ==================  ===================

Channel bit 21 selects the odd bank and channel bits 29:22 address the entry. A link delivers hits and markers in
nondecreasing time order. While a link is enabled it is never idle: in a cycle without a hit the TDC board sends a
time marker. Because times compare modulo 2^21, no word may lead the oldest open bin's start by 2^20 units or more,
and no link may lag the frontier by as much.

A configuration packet is a header followed by its data words, 16 payload bits each, low half first. Payload bits
above the packet's own data words are zero. The number of
data words depends on the target. After every packet the link sends a hit or a marker before the next header, so at
most four configuration words come in a row.

======  =======================  =========================  ==========  ===================================
target  name                     address                    data words  payload
======  =======================  =========================  ==========  ===================================
0       sector time offset       channel (8:0)              1           offset, 0 to 500
1       sector vote mask         channel (8:0)              2           one bit per candidate, bit c for c
2       sector register          register number            1           see Sector registers
8       ring centre table entry  entry (7:0)                3           centre x, centre y, radius
9       top register             register number            1           see Top registers
======  =======================  =========================  ==========  ===================================

Targets 8 and 9 are forwarded to the top on ``cfg_data``. A header with any other target, a data word without a
header, and a packet cut short by a hit or marker are discarded. A header that arrives before the previous packet is
complete discards that packet and starts a new one. Fields marked zero are ignored on input. A table address uses
only the bits it needs (8:0 for a channel, 7:0 for a ring entry), and a write to an undefined register number is
ignored. Only hits and markers carry time: configuration
words never change a link's latest time.

Partition ``tpg_sector``
------------------------

Ports
~~~~~

Ports lie on the south edge in the order of this table, west to east, with links 2 and 3 after the test pins.

==============  ===  ========  ==============================================================
port            dir  width     function
==============  ===  ========  ==============================================================
link_valid      in   4         link n word valid
link_data       in   128       link n word at bits 32n+31:32n
link_ready      out  4         link n can take a word; a register output
res_valid       out  1         a result transfer; no ready, see Result credits
res_data        out  224       result, see Result format
res_credit      in   1         one result FIFO entry freed at the top
res_live        out  1         the sector has seen its start marker since reset
cfg_valid       out  1         a configuration write for the top
cfg_data        out  62        target (61:58), address (57:48), payload (47:0)
cfg_credit      in   1         one configuration FIFO entry freed at the top
bist_mode       in   1         holds the functional logic in reset
bist_enable     in   1         BIST access to all four macros
bist_write      in   1         BIST write
bist_read       in   1         BIST read
bist_port       in   1         0 for port A, 1 for port B
bist_addr       in   8         BIST address
bist_data       in   1         background bit, written or expected
bist_fail       out  4         miscompare, one bit per macro
clk             in   1         clock
rst_n           in   1         reset, active low, asynchronous assertion
test_mode       in   1         scan test, bypasses the reset synchronizers
scan_en         in   1         scan shift
scan_in         in   8         chain inputs
scan_out        out  8         chain outputs
==============  ===  ========  ==============================================================

Every port but ``clk``, ``rst_n`` and the scan ports is registered inside the partition next to its pin.

Links
~~~~~

A word accepted in cycle n sits in a skid register at the port in cycle n+1. A kept hit is then written into the
link's four-entry hit FIFO at the end of cycle n+1 and can issue from cycle n+2. A configuration word is taken by the
configuration unit, and a marker is used for its time alone.

``link_ready`` looks one word ahead. Without configuration traffic it is high in cycle n+1 exactly when the FIFO at
the end of cycle n, counting the kept hit that moves in from the skid register and less the hits issued in cycle n,
holds at most three hits, or at most two if ``link_ready`` is high in cycle n, because a word accepted in cycle n
still has to find room. It is low during reset and while ``bist_mode`` holds the logic in reset, so no word is
accepted then. After a reset it rises at the third rising edge of ``clk`` after ``rst_n`` rises.

Each link keeps its latest time, taken from every accepted hit and marker that is not discarded. A word counts from
the cycle after its acceptance, while it still sits in the port register. Configuration words and discarded hits
leave the latest time unchanged.

Words accepted before the first start marker since reset are handled as follows: hits are discarded, markers set the
latest time, configuration packets are carried out. The first start marker on any link, enabled or
not, starts the sector. Its time becomes the start of bin 0, and ``res_live`` rises three cycles after the marker's
acceptance. Hits that reach the FIFO stage in the same cycle as the start marker or later are kept. When start
markers reach that stage on several links in one cycle, the lowest link's time is taken. A later start marker is an
ordinary marker.

A disabled link (see Sector registers) still takes words. Its hits are discarded, its markers leave the frontier
alone, its watchdog count and flag are cleared, and its configuration packets are carried out. Hits already in its
FIFO when it is disabled stay there, bound the frontier and issue as usual.

Watchdog
~~~~~~~~

The watchdog of an enabled link counts the cycles in which ``link_ready`` is high and ``link_valid`` is low. It is
cleared by every accepted word. When the count reaches the watchdog limit the link is dropped: its flag is set and
its latest time leaves the frontier, both in the second cycle after the counted cycle that brought the count to the
limit. A limit written at or below the count already reached makes the link's next counted cycle the one that drops
it. Hits already in its FIFO stay in the frontier and are issued as usual. The next
accepted hit or marker clears the flag and brings the link back with that word's time. A configuration word clears
the count but not the flag. A hit of a returning link
whose corrected time lies in a bin that has closed is counted as late.

Cycles with ``link_ready`` low never count, so back-pressure from the top cannot drop a healthy link.

Frontier and merge
~~~~~~~~~~~~~~~~~~

The frontier is the earliest time that the sector can still issue. Each link gives one bound:

- the time of its FIFO head, if its FIFO holds a hit;
- else its latest time, if it is enabled, not dropped, and has kept a hit or marker since reset;
- else nothing.

The frontier is the earliest of these bounds. If no link gives a bound, the frontier is the local time estimate.
Every kept hit or marker on an enabled link loads the estimate (the lowest link's word when several arrive in one
cycle). In the second cycle after the acceptance of the word that loads it, the estimate is that word's time, and it
advances by the step in sector register 2 at the end of that cycle and of every later one until the next load. The
step is one clock period in time units, 800/11 at 137.5 MHz (its reset value) and 200/3 at 150 MHz, so a 150 MHz
part must write 200/3 before its links carry traffic. The sector therefore keeps closing bins on time while all its
links are silent or disabled, and a link that comes back rejoins at the current bin. The estimate is taken from the
sector clock, so drift of the TDC clock against it during an outage, or a step that is not the clock's period, makes
the returning link's hits early or late by that difference.

The step is an integer part I, a numerator N and a denominator D (Sector registers). The estimate keeps a 4-bit
fraction F besides its time, and both are cleared or loaded together. In a cycle that advances the estimate, let
S = F + N. If S is at least D, the time advances by I + 1 and F becomes S - D, else the time advances by I and F
becomes S. Both are kept modulo their widths. With N below D the estimate advances by exactly I + N/D a cycle on
average. Between two loads or writes it never lags the exact value by a unit or more, and each write, which drops
the fraction, can add less than one unit to that. A write to register 2 takes effect as the other sector registers
do (see Configuration). The advance at the end of the cycle after the acceptance of its last data word still adds
the old step's I or I + 1, but F becomes 0, so the new step starts from an empty fraction.

The merge issues up to two hits a cycle, the two earliest among the FIFO heads and the second entries, on lane 0 and
lane 1. A hit issues only when

- no other link gives an earlier bound,
- its time lies before the end of the newest open bin (the start of the oldest open bin plus 1000),
- no table write is being made in this cycle (see Configuration).

Each link offers a first element, its FIFO head or else its latest time, and a second element, its second entry or
else, behind a head, its latest time. Lane 0 takes the earliest first element of all links. Lane 1 takes the
earliest of the other links' first elements and the second element of lane 0's link. A lane issues only when its
element is a hit that meets the conditions above, and lane 1 only when lane 0 issues. Elements are ordered by time,
then a hit before a latest time, then by link, then a head before a second entry.

Within one cycle, hits of equal time therefore issue in link order, and a link's head before its second entry.
Across cycles the order of equal times is free, because a link's latest time is an inclusive bound and the link may
still send a hit at that time. Lane 1 carries the later of the two. Nothing issues or closes in the two cycles after
the start marker's acceptance.

The merge sustains two hits a cycle. When every link sends hits only, faster than they can issue, the links take two
hits a cycle on average.

Bins and the ring
~~~~~~~~~~~~~~~~~

The sector has four open bins, each 250 units wide. The ring keeps the start of the oldest open bin modulo 2^21 and
its 12-bit bin number. The oldest bin closes when the frontier less 500 has reached its end (equal counts). The
frontier of a cycle is taken from the first elements of that cycle, before its issues, and a close issued in cycle c
leaves as a result in cycle c+6. At most one bin closes per cycle. Each close adds 250 to the start and one to the
bin number, both with wrap. Every bin closes in order, empty or not.

A close is issued by the merge and needs a result credit. It travels down the lane pipeline as a token beside the
hits of its cycle, so every hit issued before it reaches the bin first. A hit issued in the same cycle as the close of
its bin is added to that closing result. With offsets of at most 500 this cannot happen, because the close needs the
frontier 750 past the oldest start, so the bypass serves only offsets outside the specification.

Each hit is corrected by subtracting its channel's time offset. Its bin is found by the distance of the corrected time
from the oldest open bin's start, counted before a close issued in the same cycle. A hit whose corrected time lies
before the oldest open bin is late: it adds one to the late count of the oldest open bin and nothing else. The offset is
taken as 16 bits. An offset above 500 is outside the specification, and its hits may be counted as late.

In its bin a hit adds one to the multiplicity and one to the vote count of every candidate whose bit is set in its
channel's vote mask. Counts saturate: votes at 63, multiplicity at 1023, the late count at 63.

Result format
~~~~~~~~~~~~~

A closed bin leaves as one result on ``res_data``, with ``res_valid`` high for one cycle. Between results
``res_data`` keeps the last one, and it is zero from reset until the first.

==========  ============  ===================================================================
bits        field         meaning
==========  ============  ===================================================================
223:212     bin           bin number, counted from 0 at the start marker, with wrap
211:206     late          late hits counted while this bin was the oldest open bin
205:202     link flags    bit n set when link n was dropped in the cycle the close issued
201:192     multiplicity  hits in the bin
191:0       votes         vote count of candidate c at bits 6c+5:6c
==========  ============  ===================================================================

Result credits
~~~~~~~~~~~~~~

The sector holds four result credits after reset, one for each entry of its result FIFO at the top. Issuing a close
takes one. A pulse on ``res_credit`` in cycle n returns one, which a close can take from cycle n+2. With no credit
left no close issues, so the merge stops at the end of the newest open bin and the links fill and drop
``link_ready``. No result is lost, and the FIFO at the top cannot overflow.

Configuration
~~~~~~~~~~~~~

Each link assembles its own packets. A write to a sector register takes effect in the second cycle after the
acceptance of its last data word. Register writes completed on several links in one cycle take effect in link
order, so the highest link's value stays.

A write to a sector table takes one merge cycle in which neither lane issues a hit, and is made through port A of
the addressed bank. It is made in the second cycle after the acceptance of its last data word, or later while table
writes completed before it are made, one per cycle. A close may issue in the cycle of a table write. No hit issues
while a table write is pending, so a hit issued before that cycle reads the old entry and one issued after it reads
the new one. Hits accepted on any link after the packet's last data word read the new entry. Hits already waiting
in a FIFO when the last data word arrives may read either, so the order between them is free.

A write for the top needs a configuration credit, of which the sector holds four after reset, and leaves on
``cfg_valid`` and ``cfg_data``. With a credit at hand and no earlier write for the top waiting, it leaves in the
third cycle after the acceptance of its last data word. Between writes ``cfg_data`` keeps the last one, and it is
zero from reset until the first. A pulse on ``cfg_credit`` returns one.

The table writes of one sector are made in the order in which their last data words were accepted, and its writes
for the top leave in that order too. Among writes whose last data words were accepted in the same cycle, the lowest
link goes first. A table write never waits for a write for the top, nor the reverse. When two table writes address
one entry, the one completed later stays, or the higher link's when both completed in one cycle.

A table write or a write for the top holds its link's ``link_ready`` low from the second cycle after the acceptance
of its last data word, whatever word comes next. For a table write it stays low through the cycle in which the write
is made. For a write for the top it stays low until the write leaves on ``cfg_valid``, and it can rise in that
cycle. A write to a sector register leaves ``link_ready`` alone.

Sector registers
~~~~~~~~~~~~~~~~

=========  =================  =====  ========  ================================================
register   name               bits   reset     meaning
=========  =================  =====  ========  ================================================
0          link enable        3:0    0b1111    bit n enables link n
1          watchdog limit     7:0    16        counted cycles before a drop; 0 turns it off
2          estimate step      15:0   0x488B    bits 15:8 integer part I, 7:4 numerator N, 3:0
                                               denominator D of the local time estimate's step
=========  =================  =====  ========  ================================================

The reset value of register 2 is the step 72 + 8/11 = 800/11. The step 66 + 2/3 = 200/3 is 0x4223.

Tables
~~~~~~

==============  ====================  ==========  ================================================
table           macro                 entries     content
==============  ====================  ==========  ================================================
offset even     256x16, two-port      256         time offset of the even channel 2e
offset odd      256x16, two-port      256         time offset of the odd channel 2e+1
mask even       256x32, two-port      256         vote mask of channel 2e
mask odd        256x32, two-port      256         vote mask of channel 2e+1
==============  ====================  ==========  ================================================

Lane 0 reads through port A and lane 1 through port B, so two hits of one parity never conflict. A table write and a
hit read never meet, because the write cycle issues no hits. Reset keeps the table contents. MBIST overwrites them, so
they must be loaded again after a test.

Channel disable (from release 2.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 takes bit 15 of a channel's offset entry as the channel's disable; release 2.1 has no disable and takes
the entry as a 16-bit offset.

- A hit of a channel whose offset entry has bit 15 set is discarded after its table read. It adds nothing to its bin,
  neither to the multiplicity nor to any vote count, and nothing to the late count, whatever its time. Bits 14:0 of
  such an entry are ignored.
- Everything ahead of the tables still sees the hit: its link's latest time, the frontier, the watchdog, the merge
  order and ``link_ready``. Closes, results, latency and throughput are those of release 2.1 for the same link words.
  Seen at the ports, only the late count differs from release 2.1, whose compare makes every hit of such an entry
  late, since the offset is then 32768 or more.
- A write of bit 15 follows the table write order of Configuration: hits accepted after the packet's last data word
  see the new entry, and hits already waiting in a FIFO may see either.
- Reset keeps the tables, so a disabled channel stays disabled across a reset of either level. A completed MBIST run
  ends on a zero background, so it leaves every channel enabled at offset 0 until the offsets are loaded again. A
  test stopped part way, or BIST writes with ``bist_data`` high, can leave bit 15 set in any entry.
- An entry with bit 15 clear behaves as in release 2.1. Offsets of 501 to 32767 stay outside the specification.

BIST bus
~~~~~~~~

The bus is registered at the sector's pins. One cycle later the registered values drive the ``*_BIST_*`` pins of all
four macros: ``bist_enable`` drives ``A_BIST_EN`` and ``B_BIST_EN``, and a write or read goes to the port that
``bist_port`` selects. Write data and expected read data are ``bist_data`` in every bit. A read taken at the pins in
cycle n gives ``bist_fail`` for that read in cycle n + 3. Bit m of ``bist_fail`` is set when macro m read anything
other than the background: 0 offset even, 1 offset odd, 2 mask even, 3 mask odd. Each bit is a one-cycle pulse for
one read. The BIST enables change only with
two idle cycles on each side.

Top ``tpg_top``
---------------

Ports
~~~~~

Functional pins lie on the south edge, west to east: sector 0 links 0 to 3, sector 1 links 0 to 3, ``clk``,
``rst_n``, ``prim_ready``, ``prim_valid``, ``prim_data[0..63]``, sector 2 links, sector 3 links. Each link is
``hit_valid``, ``hit_data`` (32 bits) and ``hit_ready``, with index 4s + n for link n of sector s. Test and MBIST pins
are on the west and east edges of the southern strip.

================  ===  =====  =================================================================
port              dir  width  function
================  ===  =====  =================================================================
hit_valid         in   16     link word valid
hit_data          in   512    link word, link i at bits 32i+31:32i
hit_ready         out  16     link can take a word
prim_ready        in   1      the L0 serializer takes a primitive
prim_valid        out  1      primitive valid
prim_data         out  64     primitive, see Primitive format
mbist_mode        in   1      MBIST mode, holds the functional logic of both levels in reset
mbist_start       in   1      a rising edge starts the test while ``mbist_mode`` is high
mbist_done        out  1      the test has ended
mbist_fail        out  1      the test found a miscompare
mbist_fail_macro  out  5      id of the failing macro
mbist_fail_addr   out  8      address of the failing read
clk               in   1      clock, 137.5 MHz
rst_n             in   1      reset, active low, asynchronous assertion
test_mode         in   1      scan test
scan_en           in   1      scan shift
scan_in           in   48     chain inputs, 8 for each sector, then 16 of the top
scan_out          out  48     chain outputs, in the same order
================  ===  =====  =================================================================

Alignment
~~~~~~~~~

Each sector's results enter a four-entry FIFO at the top, and each pop returns a credit on ``res_credit``. Alignment
looks at the heads of the live sectors, and a sector counts as live in every cycle in which its ``res_live`` is high.
When the heads all carry the same bin number, it pops them together, and a sector that is not live counts with zero
votes and zero multiplicity. When the heads differ, every head that carries the oldest bin number (12 bits, with
wrap) is dropped without a primitive. No bin is popped while the primitive buffer lacks room for every bin already
popped and not yet written (see Primitive buffer).

A result that leaves a sector on ``res_valid`` in cycle r can be popped from cycle r + 2. A drop of heads takes two
cycles, as a pop does, and a pop or drop in cycle p gives its pulse on ``res_credit`` in cycle p + 1. These figures
set how fast a sector catches up after its frontier jumps ahead. A credit taken by a close in cycle c can be taken
again from cycle c + 11, so such a sector delivers at most four results in any 11 cycles.

A sector whose ``res_live`` stays low, because it was never cabled or got no start marker, therefore cannot stop the
others. It joins at the next reset. The TDC boards must send their start markers with one common time: sectors
started at different times number their bins apart, and every mismatch then drops heads, so such bins make no
primitive. A start marker that reaches a sector 2,048 or more bins after the other live sectors started is outside
the specification, and such a sector joins at the next reset. Bin numbers are compared in 12 bits, so it would
otherwise pair its bin k with the others' bin k + 4,096 from then on.

Sum, select and table
~~~~~~~~~~~~~~~~~~~~~

The top adds the four vote counts of each candidate (8 bits) and the multiplicities (12 bits). The best candidate
is the one with the most votes, the lowest index on a tie. Its entry in the ring centre table is read at address
``{page, candidate}``, where ``page`` is top register 0 and the candidate index fills the low five bits.

Primitive format
~~~~~~~~~~~~~~~~

A bin makes a primitive when its summed multiplicity is at least the threshold in top register 1 and the summed
votes of its best candidate (the vote field) are at least the vote threshold in top register 2. A bin below either
threshold leaves without a primitive, and its place in the primitive buffer is released as for any bin without one.
Register 2 exists from release 1.2. At its reset value of 0 every bin passes the vote test, so while register 2 is
not written the chip behaves as release 1.1 did. In release 1.1 a write to register 2 was ignored.

=======  ============  ===================================================
bits     field         meaning
=======  ============  ===================================================
63:52    bin           bin number
51:44    multiplicity  summed multiplicity, saturated at 255
43:36    vote          summed votes of the best candidate
35:24    centre x      table bits 15:4
23:12    centre y      table bits 31:20
11:0     radius        table bits 47:36
=======  ============  ===================================================

Primitive buffer
~~~~~~~~~~~~~~~~

Primitives are written into a 256-entry buffer and read ahead into a two-entry output register, which drives
``prim_valid`` and ``prim_data``. While the buffer is empty a primitive passes straight to the output register. A
write has priority over a read. ``prim_valid`` stays high with unchanged data until ``prim_ready`` takes it.
While ``prim_valid`` is low, ``prim_data`` keeps the last primitive shown. A reset of the top's functional logic,
by ``rst_n`` or by MBIST, clears it to zero.
Alignment stops when the buffer and output register have no room for every bin in flight, so a full buffer stalls the
sectors through their credits and loses nothing. The room counts 257 bins, the 256 entries and one output entry,
because the second output entry takes a primitive only while the buffer holds none.

Configuration at the top
~~~~~~~~~~~~~~~~~~~~~~~~

Each sector's writes enter a four-entry FIFO, and each pop returns a credit on ``cfg_credit``. The four FIFOs are
served round robin, one write per cycle. With no other configuration write pending in the sector or at the top, the
top serves a write five cycles after the acceptance of its last data word on its link. Writes from one sector keep
their order. Two sectors writing one top address in the same period are served in round-robin order, so the order
between them is free.

=========  ===============  =====  ======  ==========================================
register   name             bits   reset   meaning
=========  ===============  =====  ======  ==========================================
0          page             2:0    0       ring centre table page
1          threshold        11:0   1       least summed multiplicity for a primitive
2          vote threshold   7:0    0       least summed votes of the best candidate
=========  ===============  =====  ======  ==========================================

A register takes the low bits of the payload, as many as it holds, and the higher bits are ignored. Other register
numbers are ignored, the full 10-bit number being compared.

A bin is judged with the values that registers 1 and 2 hold in the cycle after the one in which its best candidate
is read from the ring centre table. A write takes effect in the cycle after the top serves it, so a bin read in the
cycle in which the write is served is judged with the new value, and a bin read one cycle earlier with the old one. Seen at the ports, a write travels through its sector and the configuration FIFO while
bins keep closing, and bins may wait at the top for the table read while ``prim_ready`` is low. A bin that leaves the
top before the acceptance of the write's last word is therefore judged with the old value, and a bin whose last
closing word is accepted after the write is served with the new one. For every other bin the order is free, which
includes every bin that waits at the top while the write is served. A bench that needs an exact outcome puts writes
where no bin in that window passes under either value. A reset of the top's functional logic, by ``rst_n`` or by
MBIST, returns both registers to their reset values.

A ring centre table entry holds centre x (payload 15:0), centre y (31:16) and radius (47:32). A table write takes
one cycle of the table's single port and has priority over the read of a bin, which waits for the next cycle without
a write. While the top serves table writes back to back, every read waits until they end.

MBIST
~~~~~

While ``mbist_mode`` is high the functional logic of both levels is held in reset, within four cycles of its rise,
and released from reset within six cycles of its fall. This holds across a reset: with ``mbist_mode`` high, the
release of ``rst_n`` does not release the functional logic, and ``hit_ready`` stays low. A rising edge of ``mbist_start`` while ``mbist_mode`` is high
starts March C- with a solid background on all 18 macros at once, on port A and then on port B of the two-port
macros. ``mbist_done`` rises when the test ends and stays high until the next start or until ``mbist_mode`` falls, and
falls within four cycles of either. At
the first miscompare the test stops, ``mbist_fail`` rises, and ``mbist_fail_macro`` and ``mbist_fail_addr`` give the
macro and address of that read. When several macros fail in one read, the lowest id is given. While ``mbist_fail``
is low, both fields are zero. A test that finds no miscompare takes a fixed time: ``mbist_done`` is first high 5,143
cycles after the first cycle of the ``mbist_start`` pulse that started it.

=====  =====================================
id     macro
=====  =====================================
4s+0   sector s, offset even
4s+1   sector s, offset odd
4s+2   sector s, mask even
4s+3   sector s, mask odd
16     ring centre table
17     primitive buffer
=====  =====================================

A fall of ``mbist_mode`` during a test stops it. The tables then hold test patterns and must be loaded again. A test
whose ``mbist_mode`` is first seen low at most 11 cycles after the first cycle of its start pulse stops before its
first access, even though the BIST enables may have risen, so every SRAM keeps its contents.

Reset
-----

``rst_n`` asserts asynchronously. Each level releases it through its own two-flop synchronizer, which ``test_mode``
bypasses. ``test_mode`` is static: it may change only while ``rst_n`` is low. A reset returns every register to its
reset value and keeps the SRAM contents. The clock must run for at least three cycles while ``rst_n`` is low.

The table writes take the reset at the clock edge instead, so that a fall of ``rst_n`` never changes a table SRAM's
inputs while the SRAM samples them. A table write that the SRAM takes at the first clock edge after the fall is made,
one at the second edge is made in full or not at all, and none is made later. This covers the sector's offset and
vote mask tables and the ring centre table. The registered copies of ``mbist_mode`` that hold the functional logic in
reset take no reset at all, which is why the clock must run while ``rst_n`` is low. While the logic behind a port is in reset, ``link_ready``, ``hit_ready``, ``res_valid``,
``cfg_valid`` and ``prim_valid`` are low, so no port accepts or offers a transfer. ``res_live`` is low as well,
which includes the time that ``bist_mode`` holds the partition in reset. ``hit_ready`` rises within four cycles of
the release of ``rst_n``, and within eight cycles of the fall of ``mbist_mode``. After reset the sector discards
hits until a start marker, and the credits return to four.

Latency
-------

The bounds hold without contention, that is with every link sending a word in every cycle, no configuration
traffic, and ``prim_ready`` high.

- A hit reaches its bin within 11 cycles of its acceptance at the port. Seen at the top, a hit whose bin is closed by
  the next words on every link leaves in a primitive within 26 cycles of its acceptance, because those words come
  at the earliest one cycle after it and the primitive leaves within 25 cycles of the last of them.
- A chip bin closes when the last sector closes it. A sector closes a bin within 12 cycles of the acceptance of the
  word that moved its frontier past the bin's end plus 500, and the primitive leaves within 13 cycles of that close,
  so within 25 cycles of the last such word on any link.

A latency is the difference of two cycle numbers, each event taking the number of the cycle at whose closing edge it
is sampled. A hit runs from its acceptance to the cycle in which the vote ring adds it to its bin, and it is without
contention when, in every cycle from the one to the other, every link of its sector transfers a hit or a marker, no
table write is pending and the sector holds a result credit, which is how a high ``prim_ready`` is seen at the
partition. A bin runs from the cycle in which the last live sector's ring closes it (and loads the result register)
to the first cycle in which ``prim_valid`` shows its primitive, and it is without contention when ``prim_ready`` is
high in every cycle in between, no configuration write is at a ``cfg_valid`` or in a configuration FIFO of the top,
and the primitive buffer and output register hold no earlier primitive when the bin closes. After a stall of
``prim_ready`` the buffer still holds older primitives, which leave first, so a bin that closes while they drain can
miss 13 cycles although ``prim_ready`` is high from its close on. A sector's close runs from the acceptance of the
last word that moves its frontier past the bin's end plus 500 to the cycle in which its ring closes the bin, and it
is without contention on the same terms as a hit. Late hits add no votes and have no bound.

The 12 cycles of a sector's close are reached when ten hits before the close point wait in the link FIFOs and port
registers as the closing words arrive, which is the most that the links can hold while ``link_ready`` stays high.
The two lanes then need five cycles for them, and the close issues in the cycle after the last. When the closing
words also pass the points of the next two bins, these close in the two following cycles, because at most one bin
closes per cycle. A fourth bin in a row would take the last result credit. At the top the three primitives leave 21,
23 and 25 cycles after the last closing word, since the alignment takes one bin in two cycles, and a hit of the
third bin accepted in the cycle before those words leaves 26 cycles after its acceptance.

Without contention the timing is exact for a bin that does not wait behind the bin before it, since the alignment
takes one bin in two cycles. A bin closed by the same words as the bin before it waits behind that bin, and only its
bound applies. The last live sector's ring closes the bin 6 cycles after the later of two cycles: the acceptance of
the last word that moves that sector's frontier past the bin's end plus 500, and the issue of the sector's last hit
whose time lies before that point. The close issues in the cycle after the later of the two, because a hit still in
a FIFO holds the frontier at its own time. A hit accepted in cycle n that meets no other hit at the merge issues in
cycle n+2, or in the cycle after the acceptance of the word that brings the last other link of its sector up to its
time, whichever is later. Hits that meet at the merge issue two a cycle in time order, each no earlier than it would
alone. A hit accepted in the cycle before the last closing word, or one that waits for a marker that is itself the
last closing word, therefore delays the close by one cycle. The primitive is presented 11 cycles after the close, so
with ``prim_ready`` high it is taken 17 cycles after the later of the two.