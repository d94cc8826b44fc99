First placement of the top
==========================

The top was placed first on stand-in views of the partition, an abstract of the placed partition with Liberty
arcs at the budgets (3.416 ns of setup and clock-to-output, no clock latency), since the partition's own views did
not exist yet.

Fences
------

The plan puts each sector's result and configuration FIFOs under that partition's result pins. Alignment pops all
four FIFOs in one cycle from their heads, so fences under the four partitions stretch that loop across the whole
row.

==================================================  ==========  ==========
FIFO placement                                      WNS (ns)    TNS (ns)
==================================================  ==========  ==========
result and configuration FIFOs fenced               -1.87       -87
no fences                                           -0.81       -63.5
only the BIST repeaters fenced                      -0.60       -56.9
==================================================  ==========  ==========

Only the BIST repeaters stay fenced, since the plan needs their depth to be the same for every partition. The
remaining misses were the 528 hit link endpoints, about 0.085 ns short through the smallest port buffer, and
``res_live``, which fed the alignment with no register (-0.6 ns).

With the partition's views
--------------------------

With the partition's own views, sixteen top chains of 372 flops, and ``res_live`` registered at the top, the placed
top met the period with +0.99 ns of setup slack at the slow corner. The tree stage, with stand-in views, balanced
to 108 ps of skew and led the two top SRAMs by 0.63 and 0.65 ns.

Figures come from commits ``8a7372e`` (fences) and ``a451869`` (partition views).
