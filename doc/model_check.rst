Model checking
==============

The link and merge protocol and the ring pipeline are checked by two Murphi models in ``model/murphi``.
``make model`` generates each verifier with rumur (Debian package ``rumur``, installed by ``make model-setup``),
compiles it with ``cc -O2 -mcx16`` and runs it on four threads. The run fails on any error, on a missing pass line
and after five minutes. It is not part of CI.

Both models advance one clock cycle per rule firing. The environment picks every input of the cycle, so each state
has all its successors, and a message that a state does not expect is an error. Times are modular as in the
specification. Because every rule of the sector compares times only by modular distance, a shift of all times is a
symmetry, and both models move the oldest open bin to time 0 after every cycle. Times before it then lie just below
the wrap, so every compare of a late hit against the ring crosses it.

Message model
-------------

``link_merge.m`` holds one sector with two links. Each link delivers hits, markers, the start marker and
configuration words for the top, in nondecreasing time. The sector keeps a hit FIFO and the latest time per link,
the watchdog, the frontier with the local estimate, the merge of two hits per cycle, the close of the oldest bin with
its result credit, and the configuration credit with the header parked in the skid register while a write waits.
The top pops results and writes whenever it likes and returns each credit one cycle later.

We check these properties:

- Ownership. A hit leaves its FIFO once, on one lane, and a second entry never issues before its head.
- Order. No queued hit of a live link is earlier than a hit being issued.
- Data. A hit of a link that has stayed in the frontier since the start is never issued less than the largest
  offset after the oldest open bin's start, where it could be counted late.
- Credits. Both credit loops are conserved, and neither FIFO at the top overflows.
- Deadlock. From every state the sector can reach a state in which every FIFO is empty, no write waits and every
  result credit is back. This is a liveness property, so it covers long back-pressure from the top.

Ring model
----------

``ring.m`` holds the merge issue on two lanes, the close token beside the hits of its cycle, the tagger with its own
copy of the oldest start and ring index, the vote add with the bypass into the closing result, and the result
credits. The tables are the four open bins, named by a three-bit ring index (the index with its wrap bit). The tagger
places a hit by its modular distance from the oldest start, before a close of the same cycle, and a tag is live when
its distance from the ring index is below four, as in "Tagged FIFO" (FIFO series, part 18), section "Live tags and
stale updates". The frontier is a nondecreasing value chosen by the environment, and hits issue at the frontier or one
bin after it, with an offset of 0, 2 bins or 3 bins. The last is outside the specification and is kept so that the
bypass is reached.

At the add stage we check that every hit lands in the bin that its corrected time belongs to, and that it is counted
late exactly when that bin has already closed. We also check that every tag names an open bin, that the credits and
the closes in flight agree, that the FIFO at the top never overflows, and that the pipeline and the results always
can drain. Bins close in order by construction, one token per stage.

Sizes and runs
--------------

======================  ================  ==============  ===============
item                    specification     message model   ring model
======================  ================  ==============  ===============
links                   4                 2               (frontier only)
hit FIFO entries        4                 2               -
open bins               4                 3               4
bin width, time span    250, 2^21         1, 12           1, 16
largest offset          500 (2 bins)      1 bin           2 bins
watchdog limit          16                2               -
result credits          4                 1               2
configuration credits   4                 1               -
stages merge to add     5                 -               2
======================  ================  ==============  ===============

==========  ========  ============  ================
model       states    rules fired   time, 4 threads
==========  ========  ============  ================
message     214,812   6,173,958     185 s
ring        113,069   6,846,240     95 s
==========  ========  ============  ================

The message model with two result credits took about 380 s, most of it in the liveness proof, so we run it with
one.

Findings
--------

Hits of equal time do not always issue in link order. The specification said that they do, but a link's latest
time is an inclusive bound, since the link may still send a hit at that time. Trace (times after the shift):

#. link 1 sends a marker, link 0 the start marker, so bin 0 starts at 0;
#. both links send a hit at 1;
#. both hits issue, link 0 on lane 0 and link 1 on lane 1, and link 0 sends a second hit at 1;
#. link 0's second hit issues after link 1's.

The outcome is correct, because order within a bin does not change a sum. The specification now keeps link order
only for hits that issue in one cycle and leaves the order free across cycles (review row M1). The bench run
``model_trace`` drives this trace from the start in every sector, with two links sending a hit each at one time and
the first link sending two more at that time in later cycles. The hits lie on the last unit of their bin after an
offset of 500, so the bin stays open only because the held latest time is an inclusive bound.

The bypass into the closing result is never used within the specification. A close issues when the frontier is at
least 750 after the oldest start, every hit issued with it is at least at the frontier, and an offset of at most 500
leaves its corrected time at or after the closing bin's end. A copy of the ring model with offsets up to 2 bins and an
error on the bypass passed (41,697 states). The bypass and the late-count bypass are reached only by offsets above
500, whose hits the specification lets be counted late. The specification now says so (review row M2).

An earlier version of the message model also had the link enable register. It found that a link that has sent no
hit or marker since reset gives no bound when the start marker arrives. In its trace link 0 sent only a configuration
packet, which disabled link 1. Link 1's start marker then started the sector, and its next hit, three bins later,
became the local estimate, because the estimate takes any link's time. The estimate closed bin 0, and link 0's first
hits were late. With the link rules (a marker in every cycle without a hit, at most four configuration words in a
row) the other links cannot move 750 units in four cycles, so this needs a board that starts late or a disabled
link. The specification now takes the estimate from kept words of enabled links only (review row M3). A start marker
on a disabled link still starts the sector, as the specification states. After a reset, the same run
``model_trace`` gives each sector one enabled link that has sent only the packet disabling the others, starts the
sector with a disabled link's start marker and a hit three bins later, and then sends the enabled link's first hits
into bin 0.

The models do not find the following, but needed it to be stated. Every compare is modular, so all the times that
the sector holds must lie within 2^20 of each other. While the top stalls, links with an empty FIFO keep taking
markers and their latest times run ahead of the oldest bin. A stall of about 2^20 units (104.9 us, about 14,400
cycles) therefore makes the frontier compare wrong. We keep every word within a window of the oldest bin in both
models. The specification now states the limit of 2^20 units on any lead (review row M4), which bounds how long
the L0 serializer may hold ``prim_ready`` low.

Decisions
---------

- Words that arrive in the same cycle as the first start marker count as before it, so their hits are discarded.
  The specification keeps such hits instead, so the models do not check that case as the design builds it.
- The estimate starts from the newest latest time of any link, not from the most recently accepted word, which may
  come from a stale link.
- A hit issues when its time is not after any other link's bound. On lane 1, the bound of the lane 0 link is taken
  after lane 0's issue (its second entry or its latest time).
- The end of the newest open bin is counted before a close of the same cycle, like the tagger. A copy that counts it
  after the close fails (see below).
- ``link_ready`` is a register, so FIFO room freed by this cycle's issues, and a parked header that leaves, show one
  cycle later. The watchdog counts only cycles with ``link_ready`` high.

Failing inputs
--------------

Each model was seen to fail on a broken copy under the build folder. These copies are not committed.

==============================================  =================================================  ========
broken rule                                     failed check                                       states
==============================================  =================================================  ========
tagger counts after a same-cycle close          hit counted late while its bin is open             9,292
no bypass into the closing result               hit added to the wrong bin                         15,590
issue up to one bin past the newest open bin    tag beyond the newest bin                          6,949
bound from the latest marker, FIFO heads out    hit of a live link issued late                     16,774
equal-time link order kept as a check           equal times out of link order                      9,447
==============================================  =================================================  ========

The bench run was seen to fail on both disproved rules, each in a copy of the sector RTL under the build folder
(the close taking a latest time as an exclusive bound, and the estimate fed by markers of disabled links). Every
other bench run passed on both copies. ``make bench-wrong-rule RULE=m1`` (or ``m3``) shows the same failure on the
committed RTL by expecting the primitives of the disproved rule.

A copy of the message model whose frontier ignores the FIFO heads passed (215,491 states). With two links of two
entries, any three queued hits pin both latest times, so the model is too small to need the heads. A four-entry run
would need the head rule, and it is left to the bench.

What the models leave out
-------------------------

- Four links, four-entry FIFOs, the watchdog limit of 16 and four credits (see the table).
- Sector table writes, sector register writes (link enable, watchdog limit), packets of more than one data word, and
  configuration on more than one link.
- Reset in mid-traffic, later start markers, and the four sectors and their alignment at the top.
- Real rates. A word moves time by 0 or 1 bin, and the estimate moves 1 bin per cycle, against 72.7 units per
  cycle (0.29 bins).
- Vote masks and counter values. The ring model checks where each add goes, not the counts, and it does not cover
  a bin width that does not divide the time span.
- Address, SRAM and tagger stages. The ring model has one register between the merge and the tagger and one between
  the tagger and the add, which keeps up to two closes in flight.
