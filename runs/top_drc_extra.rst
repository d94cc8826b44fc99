Extra DRC rules of the kit on the top
=====================================

The top's working sign-off runs leave out the kit's extra DRC rules, as a release of over 10,000 cells does,
because they take over an hour on its 9.1 mm2 die. They had never run on the top. ``make signoff-extra-rules``
now runs the DRC check alone from a copy of the top's configuration with ``extra_rules = true``, on the GDS of the
layout ``b865e2b`` and with the partition's passing sign-off of the same GDS beside it.

Result
------

The check passed twice on the same GDS: first from a hand-made copy of the configuration in 78 minutes, then by
``make signoff-extra-rules THREADS=6`` at commit ``447d130`` in 69 minutes (exit 0). The partitions and the kit's
SRAMs were black boxes that passed their own runs. The second run's report:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4158 s
         note: black boxes, not checked inside: tpg_sector (passed in build/signoff/tpg_sector/report.json)
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
         note: density was not checked

=================================  ===========  =======
deck part                          markers      time
=================================  ===========  =======
main deck, front end               0            7 min
main deck, wells                   0            6 min
main deck, back end                0            6 min
extra rules, six parts             1 (M3.d)     8 to 72 min each, in parallel
=================================  ===========  =======

The table gives the first run's times. The latch-up rules (LU.*) took most of the time, 66 and 72 minutes for the
two largest parts. In both runs one part of the extra back-end rules wrote one marker, a Metal3 area of 0.1439 um2
against 0.144 at (2180.0, 773.5), 0.3 um inside the south edge of ``u_sector2``, under the partition's
``link_data[20]`` pin. The check counted no item for it. The copy that the check reads holds only a band along the
partition's edge, and that band cuts off the Via2 pad that belongs to this Metal3 shape. In the merged GDS the same
polygon has 0.1619 um2, and the partition's own sign-off, which runs the extra rules on its whole layout, passes.

Not run
-------

- The density rules, which neither level's configuration switches on.
- The extra rules at a release of either level, which leaves them out by design; the partition's working runs run
  them in full.
