Trial synthesis and the candidate count
=======================================

The first synthesis of the full RTL at ``CANDIDATES`` = 32 decided the candidate count. Both levels were
synthesized at the slow corner (1.08 V, 125 C) against 7.2727 ns with 0.22 ns of uncertainty and 5% derates, with
every register kept under its RTL name and wires estimated from the technology LEF.

=================================  ===========  ===========  ========
level                              cells        no buffers   flops
=================================  ===========  ===========  ========
partition ``tpg_sector``           16,637       15,875       2,945
top ``tpg_top``, partition boxed   15,197       14,701       5,951
=================================  ===========  ===========  ========

The counts include the SRAMs and clock gates. The planned sizes are 17,000 cells for the partition and 15,000 for
the top, so 32 candidates, the top of the allowed range of 24 to 32, comes nearest and stays. A smaller count would
take the partition further from its planned size. The vote ring and the four link FIFOs hold most of the
partition's flops, and the four result FIFOs (four entries of 224 bits each) most of the top's.

The four partitions and the top make 4 x 16,637 + 15,197 = 81,745 cells before scan, repair and the clock tree,
against about 83,000 planned.

Timing at synthesis
-------------------

- The partition meets the period by the synthesis estimate, with no spare: synthesis trims area until the estimate
  sits at the clock. The same RTL met 6.0 ns and missed 5.6 ns by 0.04 ns, so its logic needs about 5.64 ns.
- The top's first netlist missed by 0.38 ns with ideal clocks. The three-level select tree in one stage and the
  alignment register behind the FIFO heads were the cause. The select now makes the first choice of each candidate
  pair in the sum stage, the pair sums are taken straight from the FIFO heads, and the alignment decision is
  registered, after which the top met the period with 0.49 ns to spare and 920 fewer registers.

Figures come from the partition RTL of commit ``3dca45d`` and the top RTL of commit ``f03cd02``.
