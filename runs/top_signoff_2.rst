Sign-off of the top at the 52% outline, with flat timing
=========================================================

The top was redrawn around the partition of the 52% outline: 4260 x 2130 um (9.07 mm2, 2:1), the partitions in a
row 29.76 um apart with 45 um at each end, and the strip 736 um high. The sign-off command ran every check with
``--record`` at commit ``b865e2b`` plus the removal of the levels row from the pending list, on 10 cores in about
16 minutes, and gave SIGNOFF PASS. The flat run of both levels on sign-off's extraction then met every mode and
corner.

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed
         pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
         pass control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent, 3 set aside)
   PASS  gatesim      24 of 24 items passed
   PASS  slack        69 of 69 items passed
         pass setup/func/slow_1p08V_125C: 1.0812 ns (at least 0), hit_valid[8] to u_sector2/link_valid[0]
   PASS  clocks       15 of 15 items passed
         pass port_skew/func/slow_1p08V_125C/clk: 0.046348 ns (at most 0.5)
   PASS  ir           2 of 2 items passed
         pass drop/VDD: 0.48 % (at most 1), 5.76 mV at u_sector2 (2654.92, 1436.67)
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  levels       1 of 1 items passed
         pass tpg_sector: build/signoff/tpg_sector/report.json says PASS
   PASS  goals        2 of 2 items passed
         pass bench_hits_per_cycle: 8 (at least 8)
         pass die_area_um2: 9.0738e+06 (at most 9.25e+06)
   SIGNOFF PASS tpg_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The mutants left alive are:

- 15: a read register of a mask bank loaded every cycle; the SRAM output changes only after a read, so it loads
  the same value.
- 20: the ring centre table's read register never reset; nothing reads it before its first load.
- 29: a bin-compare bit stuck at 0; it counts only when its four-bit group already differs, so it is redundant.
- 100 (control): ``oldest_start`` never reset; the start marker loads it before any use.
- 104 (control): ``port_consumed`` inverted; it shows only when a header directly follows a packet whose write is
  waiting, which the link rules forbid, since a hit or marker follows every packet.

The DRC ran the kit's main deck without its extra rules (``[decks] extra_rules = false``), as a release of this size
does. The supply sources of the IR-drop check moved to both ends of the 42 TopMetal2 straps of the wider die.

Clock balance
-------------

The previous layout (``9d4bf0d``) aimed the partitions' clock pins with two hand-set figures: 1.29 ns from a
partition's pin to its mean register and 0.12 ns for the placement estimate. Its flat run showed the partitions'
registers 0.18 to 0.24 ns after the top's at the slow corner and 0.12 to 0.15 ns at the fast one. Since the flat
run's output budgets count from the mean arrival of all 19,000 registers, two thirds of them in the partitions,
``prim_data`` missed its output hold by 43 ps at the fast corner.

The partition alone, with the 0.1 to 0.2 ns edge that the top's tree gives its pin, has 1.65 to 1.70 ns from pin to
mean register, so the hand-set 1.29 ns was the cause. The clock step now reads the partition's latency from its
hand-off layout (``views/tpg_sector_clock_slow.txt``, measured with a 0.15 ns edge), tries every string of up to
two delay cells at each pin, and takes its estimate correction (0.042 ns) from the flat run of the first layout at
this outline.

.. code-block:: text

   CLOCK: partition latency 1.486 ns over 3256 registers, top registers' mean arrival 2.506 ns, correction 0.042 ns, partition clk pins aimed at 1.062 ns
   CLOCK: u_sector0 clk at 1.031 ns, 0.704 ns without delay cells, with sg13g2_buf_2, sg13g2_dlygate4sd1_1
   CLOCK: u_sector1 clk at 1.057 ns, 0.632 ns without delay cells, with sg13g2_buf_2, sg13g2_dlygate4sd2_1
   CLOCK: u_sector2 clk at 1.072 ns, 0.678 ns without delay cells, with sg13g2_dlygate4sd2_1, sg13g2_buf_2
   CLOCK: u_sector3 clk at 1.033 ns, 0.703 ns without delay cells, with sg13g2_buf_2, sg13g2_dlygate4sd1_1

Flat timing
-----------

``make flat-timing`` read both levels' sign-off netlists and extraction (slow and fast), one session a mode and
corner.

.. code-block:: text

   mode   corner setup WNS setup TNS  hold WNS  hold TNS unannotated seconds
   func   slow       0.033     0.000     0.140     0.000           0       7
   func   fast       2.612     0.000     0.056     0.000           0       7
   mbist  slow       0.033     0.000     0.140     0.000           0       7
   mbist  fast       2.612     0.000     0.056     0.000           0       7
   shift  slow       4.101     0.000     0.140     0.000           0       7
   shift  fast       8.857     0.000     0.056     0.000           0       7

   Clock arrival at the registers (ns from the clock's edge at the chip's pin): count, mean, earliest, latest, and at the partition's clk pin
   slow   top          5951   2.583   2.518   3.221
   slow   u_sector0    3256   2.603   2.504   3.029   1.039
   slow   u_sector3    3256   2.645   2.546   3.071   1.083
   fast   top          5951   1.118   1.075   1.409
   fast   u_sector0    3256   1.124   1.079   1.313   0.469
   fast   u_sector3    3256   1.150   1.105   1.340   0.496

The worst setup path of the flat run is the partition's own (+0.033 ns), and the worst hold the top's. The reset's
shift-mode bound, which the previous flat run missed by 0.26 ns, now holds with 4.1 ns: the reset counts from the
clock's edge at its pin in every mode at both levels (Plan, Budgets), where the top's shift constraints had counted it
from the registers' mean arrival, 2.8 ns behind the pin. Behind the partition's bypass multiplexer the reset still
runs through a string of about 30 buffers that timing repair laid along it, 5.4 ns of the 12 ns bound.

================================  ========================  ========================
figure                            layout ``9d4bf0d``        this layout
================================  ========================  ========================
die                               4200 x 2100 um            4260 x 2130 um
setup slack, top alone            +0.644 ns                 +1.081 ns
hold slack, top alone             +0.064 ns                 +0.059 ns
static IR drop, VDD               0.49%                     0.48%
partitions' registers after top   0.18 to 0.24 ns (slow)    0.02 to 0.06 ns (slow)
flat hold, fast corner            -0.043 ns                 +0.056 ns
flat reset bound in shift         -0.258 ns                 +4.101 ns
cells of both levels              84,977                    84,656
mutants, all and control          25 of 30, 18 of 20        27 of 30, 18 of 20
verdict                           SIGNOFF OPEN              SIGNOFF PASS
================================  ========================  ========================
