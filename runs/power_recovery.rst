Power recovery, release 3.0
===========================

Release 3.0 places and routes both levels again from RTL that holds the channel disable of release 2.2, and lowers
the core's power on the sustained workload (Plan, Power recovery). The figures are sign-off's power check: the
whole workload run of the benches at the typical corner, with no power window and no activity setting, as in
release 2.2. The goals are the specification's.

==========================  ===========  ===========  ================
figure                      release 2.2  goal         release 3.0
==========================  ===========  ===========  ================
partition, 150 MHz          30.31 mW     29.1 mW      28.16 mW
partition, 137.5 MHz        27.78 mW     26.7 mW      25.82 mW
core, 150 MHz               134.56 mW    129.2 mW     126.09 mW
core, 137.5 MHz             123.35 mW    118.5 mW     115.58 mW
==========================  ===========  ===========  ================

Where the power went
--------------------

We measured first. ``scripts/power_breakdown.py`` adds up sign-off's per-instance table (``power/instances.tsv``)
by group and stops where the table does not add up to sign-off's own total within 1%. It was seen to fail on a copy
of a table with the vote ring's rows taken out (24.661 mW against 28.222 mW). The tables below are its output, pasted
from the sign-off runs named; ``make power-breakdown`` writes the release's tables into ``runs/power_breakdown.rst``.

Release 2.2 at 150 MHz, from a build of release 2.1's layout with release 2.2's change (``make handoff
disable-layout`` at ``c2c75a6``, which rebuilds it bit for bit) and sign-off's power check of ``tpg_sector_disable_150``
and ``tpg_top_disable_150``:

Partition (30.305 mW):

===========================  =====  =============  ==============  ==========  =====
group                        cells  internal (mW)  switching (mW)  total (mW)  share
===========================  =====  =============  ==============  ==========  =====
macros                       4      4.079          0.035           4.114       13.6%
clock tree buffers           717    3.343          3.398           6.742       22.2%
clock gates                  23     0.100          0.016           0.116       0.4% 
registers, g_link[*].u_link  956    4.916          0.494           5.410       17.9%
registers, u_bist            24     0.007          0.000           0.007       0.0% 
registers, u_config          380    0.602          0.010           0.613       2.0% 
registers, u_merge           95     0.551          0.022           0.574       1.9% 
registers, u_reset_function  2      0.013          0.000           0.013       0.0% 
registers, u_reset_memory    2      0.013          0.000           0.013       0.0% 
registers, u_result          239    0.308          0.037           0.345       1.1% 
registers, u_tables          546    3.238          0.332           3.570       11.8%
registers, u_tagger0         50     0.372          0.045           0.417       1.4% 
registers, u_tagger1         50     0.364          0.037           0.401       1.3% 
registers, u_vote_ring       928    2.778          0.180           2.959       9.8% 
logic, g_link[*].u_link      3700   0.329          0.788           1.117       3.7% 
logic, u_bist                257    0.010          0.009           0.018       0.1% 
logic, u_config              1337   0.022          0.107           0.130       0.4% 
logic, u_merge               2711   0.155          0.281           0.437       1.4% 
logic, u_reset_function      3      0.000          0.000           0.000       0.0% 
logic, u_reset_memory        1      0.000          0.000           0.000       0.0% 
logic, u_result              22     0.000          0.000           0.001       0.0% 
logic, u_tables              920    0.042          0.080           0.123       0.4% 
logic, u_tagger0             301    0.032          0.079           0.111       0.4% 
logic, u_tagger1             294    0.031          0.067           0.098       0.3% 
logic, u_vote_ring           4638   0.137          0.195           0.332       1.1% 
repair buffers               3481   0.310          1.888           2.198       7.3% 
hold delay cells             543    0.101          0.048           0.149       0.5% 
reset trees                  726    0.000          0.001           0.002       0.0% 
spares                       660    0.266          0.000           0.266       0.9% 
other top-level cells        150    0.005          0.026           0.031       0.1% 
===========================  =====  =============  ==============  ==========  =====

Top (13.336 mW, the partitions counted apart):

=========================  =====  =============  ==============  ==========  =====
group                      cells  internal (mW)  switching (mW)  total (mW)  share
=========================  =====  =============  ==============  ==========  =====
macros                     6      0.442          0.004           0.447       3.3% 
clock tree buffers         1167   1.331          2.219           3.550       26.6%
clock gates                52     0.150          0.007           0.158       1.2% 
registers, u_align         6      0.037          0.002           0.038       0.3% 
registers, u_bist_reset    2      0.013          0.000           0.013       0.1% 
registers, u_config        88     0.028          0.000           0.029       0.2% 
registers, u_config_fifo0  256    0.054          0.000           0.054       0.4% 
registers, u_config_fifo1  256    0.056          0.000           0.056       0.4% 
registers, u_config_fifo2  256    0.056          0.000           0.056       0.4% 
registers, u_config_fifo3  256    0.055          0.000           0.056       0.4% 
registers, u_func_reset    2      0.013          0.000           0.013       0.1% 
registers, u_mbist         141    0.027          0.000           0.027       0.2% 
registers, u_prim_buffer   232    0.423          0.014           0.437       3.3% 
registers, u_primitive     128    0.260          0.048           0.308       2.3% 
registers, u_repeater0     18     0.000          0.000           0.000       0.0% 
registers, u_repeater1     18     0.000          0.000           0.000       0.0% 
registers, u_repeater2     18     0.000          0.000           0.000       0.0% 
registers, u_repeater3     18     0.000          0.000           0.000       0.0% 
registers, u_result_fifo0  864    0.619          0.026           0.646       4.8% 
registers, u_result_fifo1  864    0.629          0.025           0.654       4.9% 
registers, u_result_fifo2  864    0.629          0.020           0.650       4.9% 
registers, u_result_fifo3  864    0.616          0.027           0.644       4.8% 
registers, u_ring_table    49     0.117          0.039           0.156       1.2% 
registers, u_select        107    0.207          0.016           0.222       1.7% 
registers, u_sum           652    1.309          0.290           1.600       12.0%
logic, u_align             349    0.012          0.034           0.046       0.3% 
logic, u_bist_reset        1      0.000          0.000           0.000       0.0% 
logic, u_config            232    0.000          0.001           0.001       0.0% 
logic, u_config_fifo0      212    0.000          0.000           0.000       0.0% 
logic, u_config_fifo1      215    0.000          0.000           0.000       0.0% 
logic, u_config_fifo2      212    0.000          0.000           0.000       0.0% 
logic, u_config_fifo3      215    0.000          0.000           0.000       0.0% 
logic, u_func_reset        2      0.000          0.000           0.000       0.0% 
logic, u_mbist             377    0.000          0.000           0.001       0.0% 
logic, u_prim_buffer       540    0.013          0.055           0.068       0.5% 
logic, u_primitive         70     0.002          0.007           0.008       0.1% 
logic, u_repeater0         1      0.000          0.000           0.000       0.0% 
logic, u_repeater1         1      0.000          0.000           0.000       0.0% 
logic, u_repeater2         1      0.000          0.000           0.000       0.0% 
logic, u_repeater3         1      0.000          0.000           0.000       0.0% 
logic, u_result_fifo0      680    0.025          0.143           0.168       1.3% 
logic, u_result_fifo1      719    0.025          0.064           0.089       0.7% 
logic, u_result_fifo2      697    0.025          0.059           0.084       0.6% 
logic, u_result_fifo3      723    0.025          0.167           0.193       1.4% 
logic, u_ring_table        120    0.002          0.004           0.006       0.0% 
logic, u_select            557    0.019          0.034           0.053       0.4% 
logic, u_sum               3217   0.116          0.160           0.277       2.1% 
repair buffers             3686   0.222          1.422           1.645       12.3%
hold delay cells           441    0.031          0.013           0.044       0.3% 
reset trees                1340   0.001          0.002           0.003       0.0% 
spares                     792    0.311          0.000           0.312       2.3% 
other top-level cells      3020   0.179          0.344           0.523       3.9% 
=========================  =====  =============  ==============  ==========  =====

In the partition, the registers and the clock tree that drives them take 20.2 of the 30.3 mW, against 4.1 mW of
macros. An ungated flop costs about 5.5 uW at 150 MHz in clock and internal power alone, whatever its data does, so
the registers that hold most of the run were the first target, then the tree. At the top, most registers already
sit behind gates that open once a bin, and the tree takes 3.6 of its 13.3 mW.

Measures
--------

Each working layout below was built with ``make tpg_sector-handoff`` (and ``tpg_top-handoff``) and judged with
sign-off's slack and power checks at 150 MHz. The layouts move with any change of their inputs, so a group's figure
is read against the change that should move it.

=====  ===================================================================================  ========  ======  ======
run    change                                                                               power     setup   hold
=====  ===================================================================================  ========  ======  ======
A      gates on the vote counters, the links' latest time, the merge's ring and the sector    28.348    +0.167  +0.021
       registers; power recovery after the route repair; reset trees kept from sizing
B      sector registers' gates taken out (see below); SRAM delay cells in a stage of their    30.372    +0.056  +0.031
       own; the tree builder took 85 ``buf_16``
C      clock tree of ``buf_2``, ``buf_4`` and ``buf_8``                                       28.960    +0.125  +0.073
D      clock tree of ``buf_2`` and ``buf_4``                                                  28.279    +0.103  +0.079
E      SRAM clock lead 0.5 ns in place of 0.4 ns                                              28.222    +0.137  +0.069
F      E without the power recovery step                                                      28.300    +0.124  +0.076
=====  ===================================================================================  ========  ======  ======

===========================  ========  ======  ======  ======  ======  ======  ======
group                        2.2 (mW)  A (mW)  B (mW)  C (mW)  D (mW)  E (mW)  F (mW)
===========================  ========  ======  ======  ======  ======  ======  ======
macros                       4.114     4.102   4.111   4.109   4.109   4.110   4.111 
clock tree buffers           6.742     6.262   7.256   5.801   5.154   5.184   5.190 
clock gates                  0.116     0.455   0.451   0.426   0.428   0.427   0.427 
registers, g_link[*].u_link  5.410     5.152   5.169   5.148   5.162   5.153   5.153 
registers, u_bist            0.007     0.007   0.009   0.009   0.009   0.009   0.009 
registers, u_config          0.613     0.434   0.620   0.621   0.619   0.619   0.619 
registers, u_merge           0.574     0.278   0.268   0.268   0.266   0.266   0.266 
registers, u_reset_function  0.013     0.013   0.013   0.013   0.013   0.013   0.013 
registers, u_reset_memory    0.013     0.013   0.013   0.013   0.013   0.013   0.013 
registers, u_result          0.345     0.349   0.295   0.293   0.294   0.294   0.294 
registers, u_tables          3.570     3.620   3.588   3.565   3.570   3.563   3.567 
registers, u_tagger0         0.417     0.388   0.429   0.424   0.420   0.420   0.431 
registers, u_tagger1         0.401     0.388   0.407   0.407   0.407   0.406   0.406 
registers, u_vote_ring       2.959     2.320   2.417   2.410   2.415   2.408   2.411 
logic, g_link[*].u_link      1.117     1.201   1.127   1.118   1.134   1.142   1.153 
logic, u_bist                0.018     0.017   0.017   0.017   0.018   0.017   0.017 
logic, u_config              0.130     0.109   0.145   0.146   0.143   0.146   0.145 
logic, u_merge               0.437     0.364   0.347   0.378   0.351   0.390   0.396 
logic, u_reset_function      0.000     0.000   0.000   0.000   0.000   0.000   0.000 
logic, u_reset_memory        0.000     0.000   0.000   0.000   0.000   0.000   0.000 
logic, u_result              0.001     0.000   0.001   0.001   0.001   0.001   0.001 
logic, u_tables              0.123     0.164   0.109   0.109   0.109   0.108   0.108 
logic, u_tagger0             0.111     0.092   0.179   0.180   0.167   0.180   0.183 
logic, u_tagger1             0.098     0.090   0.178   0.178   0.172   0.168   0.169 
logic, u_vote_ring           0.332     0.384   0.435   0.435   0.434   0.434   0.434 
repair buffers               2.198     1.735   2.353   2.461   2.411   2.292   2.304 
hold delay cells             0.149     0.117   0.136   0.127   0.161   0.162   0.184 
reset trees                  0.002     0.003   0.003   0.003   0.003   0.003   0.003 
spares                       0.266     0.263   0.267   0.267   0.266   0.266   0.266 
other top-level cells        0.031     0.028   0.030   0.034   0.029   0.029   0.030 
macros, sign-off's figure    4.114     4.102   4.111   4.109   4.109   4.110   4.111 
total, sign-off's figure     30.305    28.348  30.372  28.960  28.279  28.222  28.300
===========================  ========  ======  ======  ======  ======  ======  ======

Vote counters
~~~~~~~~~~~~~

Each slot's 32 vote counters clocked on any hit into the slot. They now sit behind one gate per pair of candidates
(64 ``slgcp_1`` a partition), whose enable comes from the stage 7 registers: the slot decode of either lane with
that lane's mask bit for one of the pair, or the slot's closing flag. Every gate takes ``test_enable``. The slot's
multiplicity and late counters keep the slot's gate. The vote ring's registers fell from 2.96 to 2.41 mW, and its
logic rose by 0.10 mW for the enables, about what the plan expected (0.3 to 0.4 mW net).

A counter whose partner takes a vote adds zero behind the shared gate, so a pair's enable stuck at one loads every
counter of the pair with its own value and changes no port. That one mutant of each pair gate is equivalent, which
sign-off proves or counts as a survivor. The draws of release 3.0 put none on a new enable: the partition caught 26
of 30 and 18 of 20, the top 27 of 30 and 18 of 20.

Registers under an enable
~~~~~~~~~~~~~~~~~~~~~~~~~

- Each link's latest time and its ``seen`` flag (22 flops) load on a kept hit or a marker. They now sit behind a
  gate with that enable. A gate that opens wrongly loads the port word's time, which the merge reads.
- The merge's ring registers (66 flops) move on a start, in the cycle after it and on a close. Behind their gate
  the last branch advances the ring by one bin without testing the close, so a gate that opens wrongly moves the
  ring. The merge's registers fell from 0.57 to 0.27 mW.
- The top's SRAM buffer pointers (two groups of 8) move at most once a bin and sit behind a gate each. The buffer's
  registers fell from 0.44 to 0.34 mW.
- The sector registers (link enable, watchdog limit, estimate step, 28 flops) were put behind a gate each in run A
  and taken out again. Their reset values are not zero, and with the gate shut in reset the simulator never applies
  an asynchronous reset that has no edge: the chip bench starts with the synchronized reset low and saw the estimate
  step at 0 after reset, so every run failed. In silicon the reset is a level and the gates are sound, but the
  benches run in the simulator. Release 2.2 spent 0.61 mW on these registers, and run A 0.43 mW.
- Registers that load every cycle (the tables' lane pipeline, the taggers, the links' first and next times) and
  those whose value is free when they do not load (the write data registers of the banks) stay as they were.

Power recovery
~~~~~~~~~~~~~~

After the setup repair on global routes, a power recovery step sizes cells down on every path with slack and keeps
0.15 ns in hand at the partition (the global routes read its worst path 0.37 ns slower than sign-off did in release
2.1) and 0.4 ns at the top (the top's setup margin), and the hold repair follows. In run E it sized 971 cells down and
146 up (0.4% of the area). Measured alone (E against F) it gave 0.08 mW, because the setup repair already sizes
down cells on paths that met. It stays, with its figure listed as small.

SRAM input delay cells
~~~~~~~~~~~~~~~~~~~~~~

Release 2.1's ECO round gave every SRAM input under 0.2 ns of hold a delay cell (154), reading inputs of rerouted
nets from the round's estimate. The first layouts of release 3.0 showed the estimate's error on such nets to be up
to 0.23 ns, not 0.1 ns: an input that the estimate read at 0.236 ns or more ended at +0.003 ns after routing. The
cells now go in a stage of their own, ``sram``, after the ECO round (the partition) or the final stage's ECO round
(the top). It reads the routed layout's extraction, gives a cell to every input under the hold floor plus 0.1 ns
(0.136 ns at the partition, 0.177 ns at the top) where setup has 1 ns to spare, takes all bank inputs of one net
together, since a cell at one bank reroutes the net to the other, and takes the longer ``dlygate4sd3_1`` where the
short cell's 0.06 ns would not reach the floor. ``reports/sram_inputs.txt`` lists each input's hold and setup. The
hold delay cells are about 0.1 to 0.2 mW in every run, so the gain in power is small, as the plan expected; the
stage is there for hold.

Clock tree
~~~~~~~~~~

With the new gates the tree builder took 85 ``buf_16`` (run B, 7.26 mW of tree), against 21 in release 2.1. We
tried buffer lists on the placement of run B with the typical estimate of the tree: the builder's own choice 8.1 mW,
``buf_2`` to ``buf_8`` 6.7 mW, ``buf_4`` and ``buf_8`` 6.8 mW, ``buf_2`` and ``buf_4`` 5.9 mW. The partition uses
the last. Its latency rose by about 0.2 ns, which the read paths of the banks paid for until the SRAM clock lead
went from 0.4 to 0.5 ns (run E). At the top, the same lists made the tree worse (7.9 and 7.2 mW against 6.7 mW), so
the top keeps the builder's choice.

=========================  =========================  =========================
tree (clock tree stage)    release 2.1                release 3.0
=========================  =========================  =========================
partition buffers          701 (520 leaves)           951 (772 leaves)
partition sizes            18 ``buf_1``, 38 ``buf_2``,  650 ``buf_2``, 301 ``buf_4``
                           274 ``buf_4``, 350
                           ``buf_8``, 21 ``buf_16``
partition latency, skew    1.41 to 1.53 ns, 117 ps    1.60 to 1.72 ns, 118 ps
partition wire             103,351 um                 93,116 um
top buffers                1,165 (837 leaves)         1,199 (844 leaves)
top wire                   214,507 um                 210,566 um
=========================  =========================  =========================

Reset trees
~~~~~~~~~~~

The repairs of release 2.1 took every leaf of both levels' reset trees down to ``buf_1`` (605 in the partition,
1,136 at the top), since the trees' nets were kept from repair but their cells were not. The cells are now kept too.
Kept at release 2.1's sizes (``buf_4`` up), they took the partition to 53.7%, over its band, so the trees now start
at ``buf_2`` (620 leaves, 115 ``buf_4``, 22 ``buf_8`` in the partition), and the partition stands at 53.3%.

Top
~~~

=========================  ========  ======  ======
group                      2.2 (mW)  G (mW)  H (mW)
=========================  ========  ======  ======
macros                     0.447     0.447   0.447 
clock tree buffers         3.550     3.826   3.531 
clock gates                0.158     0.164   0.162 
registers, u_align         0.038     0.037   0.037 
registers, u_bist_reset    0.013     0.013   0.013 
registers, u_config        0.029     0.034   0.034 
registers, u_config_fifo0  0.054     0.055   0.055 
registers, u_config_fifo1  0.056     0.057   0.057 
registers, u_config_fifo2  0.056     0.056   0.056 
registers, u_config_fifo3  0.056     0.053   0.053 
registers, u_func_reset    0.013     0.013   0.013 
registers, u_mbist         0.027     0.022   0.022 
registers, u_prim_buffer   0.437     0.339   0.339 
registers, u_primitive     0.308     0.305   0.303 
registers, u_repeater0     0.000     0.000   0.000 
registers, u_repeater1     0.000     0.000   0.000 
registers, u_repeater2     0.000     0.000   0.000 
registers, u_repeater3     0.000     0.000   0.000 
registers, u_result_fifo0  0.646     0.642   0.644 
registers, u_result_fifo1  0.654     0.654   0.654 
registers, u_result_fifo2  0.650     0.662   0.662 
registers, u_result_fifo3  0.644     0.641   0.642 
registers, u_ring_table    0.156     0.153   0.154 
registers, u_select        0.222     0.222   0.222 
registers, u_sum           1.600     1.572   1.582 
logic, u_align             0.046     0.068   0.070 
logic, u_bist_reset        0.000     0.000   0.000 
logic, u_config            0.001     0.001   0.001 
logic, u_config_fifo0      0.000     0.000   0.000 
logic, u_config_fifo1      0.000     0.000   0.000 
logic, u_config_fifo2      0.000     0.000   0.000 
logic, u_config_fifo3      0.000     0.000   0.000 
logic, u_func_reset        0.000     0.000   0.000 
logic, u_mbist             0.001     0.001   0.001 
logic, u_prim_buffer       0.068     0.071   0.068 
logic, u_primitive         0.008     0.005   0.005 
logic, u_repeater0         0.000     0.000   0.000 
logic, u_repeater1         0.000     0.000   0.000 
logic, u_repeater2         0.000     0.000   0.000 
logic, u_repeater3         0.000     0.000   0.000 
logic, u_result_fifo0      0.168     0.166   0.162 
logic, u_result_fifo1      0.089     0.094   0.088 
logic, u_result_fifo2      0.084     0.079   0.080 
logic, u_result_fifo3      0.193     0.217   0.218 
logic, u_ring_table        0.006     0.005   0.005 
logic, u_select            0.053     0.050   0.050 
logic, u_sum               0.277     0.279   0.281 
repair buffers             1.645     1.661   1.679 
hold delay cells           0.044     0.182   0.130 
reset trees                0.003     0.004   0.004 
spares                     0.312     0.311   0.311 
other top-level cells      0.523     0.597   0.606 
macros, sign-off's figure  0.447     0.447   0.447 
total, sign-off's figure   13.336    13.759  13.442
=========================  ========  ======  ======

Run G is the top on the partition of run E's flow with the reset trees from ``buf_2`` (28.16 mW), handed off from
the final stage; run H adds the alignment clock delay, the longer delay cell at the BIST mode register and the ECO
round on the flow's own extraction, and is handed off from the SRAM input stage. The pointer gates took 0.10 mW off
the SRAM buffer, and the tree, the port buffers and the hold delay cells gave it back: the top's own power stayed at
13.4 mW, and 13.89 mW in the release layout, whose tree came out 0.4 mW larger (the partitions' clock pin drivers
that flat timing asked for, below, add 0.12 mW of it). The core goal is met by the partitions, four times 2.1 mW.

The top's setup at 150 MHz (K1)
-------------------------------

The top's worst setup fell from +0.833 ns (release 2.0) to +0.658 ns (release 2.1). Both releases were built again
(``e560495`` and ``c2c75a6``) and timed path by path against sign-off's slack check, which they matched within 1 ps.

- Release 2.0's worst path enters a partition link input; release 2.1's is ``u_result_fifo1/read_pointer[1]`` to
  ``u_align/pending_pop[0]``, which had +1.249 ns in release 2.0. Of its 0.59 ns, 0.54 ns is one net: the head
  multiplexer's output of FIFO 1, a ``nand2_1`` driving 578 um and 101 fF (0.818 ns), where release 2.0 had a
  ``nand2_2`` beside ``u_align`` driving 156 um (0.274 ns). The rest is clock (0.05 ns after pessimism removal). The
  route has no detour, and the constraints are the same file.
- Placement put that multiplexer at the FIFO's storage, 486 um from ``u_align``, and the route stage's repair sized
  its driver down. Top builds with one input changed at a time (release 2.0's partition views, release 2.0's flow,
  other seeds, no spares, another reset leaf span, a larger setup margin) gave +0.566 to +0.789 ns, so this class of
  paths, FIFO heads into the alignment registers, moves by 0.1 to 0.2 ns with any change of placement.
- The fix is at the alignment registers, whose own paths keep 2.75 ns: the top's clock step takes their clock one
  delay cell later than the tree delivers it (0.23 to 0.30 ns). In the release layout the class stands at +0.325 ns
  (run G, without the delay: +0.232 ns), below release 2.1's +0.658 ns, since the partition's deeper tree and the
  new placement moved it too. The top's worst path at 150 MHz is ``prim_ready`` into the SRAM buffer's output
  gate (+0.237 ns).

Flat timing and the top's clock
-------------------------------

The first flat run of these layouts missed twice, where each level's own sign-off passed:

- The chip's reset bound of 3.6 ns from ``rst_n`` runs through the partitions, whose views carry their 1.2 ns only as
  a check at the pin. The top's repairs therefore saw slack on the reset net and sized it down to an ``inv_1``
  driving 172 fF, and flat timing missed the bound by 0.177 ns into sector 3's synchronizer. The top's layout stages
  now read ``flow/tpg_top/budgets.sdc``, which bounds the top's own 2.4 ns to every partition's reset pin (Plan,
  Budgets); the views and hand-off constraints leave it out.
- The top aims each partition's clk pin so that the partition's mean register meets the top's, from the partition's
  latency measured with a sharp edge at its pin. The string of delay cells ended in a ``buf_1``, which gave the pin's
  0.17 pF a 1.1 ns edge, and the partition's first buffer then took 0.67 ns: the partitions' registers came 0.26 to
  0.36 ns after the top's, and an output hold at the slow corner missed by 0.027 ns. Each pin now has a ``buf_16``
  of its own, kept from repair, with the string in front of it.

With both, ``make flat-timing`` (sign-off's extraction of both levels) gives +0.108 ns setup and +0.060 ns hold at
150 MHz and +0.714 ns and +0.060 ns at 137.5 MHz; from the hand-off files, +0.108 ns and +0.060 ns at the slow
and fast corners and +1.449 ns and +0.127 ns at the typical one. The partitions' mean registers lie 0.063 ns before
to 0.023 ns after the top's at the slow corner. Flat setup at 150 MHz keeps only 8 ps over its budget of +0.10 ns.

Release figures
---------------

``signoff run --record`` in the working checkout at ``6c3e4a0`` gave SIGNOFF PASS for all four configurations, 29
checks for each partition run and 30 for each top run:

======================  ==============  ==============  =============  =============
figure                  tpg_sector_150  tpg_sector      tpg_top_150    tpg_top
======================  ==============  ==============  =============  =============
setup (ns)              +0.116          +0.672          +0.237         +0.843
hold (ns)               +0.071          +0.071          +0.092         +0.092
power (mW)              28.16           25.82           126.53 (core)  115.99 (core)
goal (mW)               29.1            26.7            129.2          118.5
cell area (um2)         399,021         399,021         584,840        584,840
======================  ==============  ==============  =============  =============

In release 2.2 the partition held +0.255 ns of setup and +0.036 ns of hold at 150 MHz and the top +0.658 ns and
+0.077 ns. Setup stays above the budget of +0.10 ns at both levels, and hold above both floors. The partition's
utilization on the hand-off layout is 53.3% (release 2.2: 53.2%), its scan chains 8 of 414 flops. Mutants: partition
26 of 30 and 18 of 20, top 27 of 30 and 18 of 20; coverage 99.4% and 97.5% (partition), 97.9% and 96.2% (top).

``make power-breakdown`` writes the release's tables by group into ``runs/power_breakdown.rst``. Against release
2.2, the partition's tree fell from 6.74 to 4.97 mW, its vote ring's registers from 2.96 to 2.42 mW and its merge's
from 0.57 to 0.27 mW, while the 64 pair gates and 5 other new gates added 0.32 mW and the taggers' logic 0.15 mW.

Not done or not measured
------------------------

- The sector registers stay ungated (0.62 mW), for the reason above.
- Each measure was judged in a layout of its own, and the layouts move with any input, so a group's figure from
  one run to the next mixes the measure with that movement (run B's tree is the largest case).
- The SRAM input stage's cell count depends on the layout: 48 to 107 at the partition in the runs above, against
  154 in release 2.1. No delay cell was removed from a layout by reading the per-instance table, since every layout
  was built again.
- The top's own power did not fall: 13.34 mW in release 2.2, 13.89 mW at the release. Its tree's buffers rose from
  3.53 to 3.93 mW with the new layout, and the partitions' clock pin drivers and delay strings take 0.28 mW (0.16 mW
  before the drivers).
- The clean-clone build and the ``--release`` runs are recorded in the README where they were made.
