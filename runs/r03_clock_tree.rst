Clock tree settings
===================

The clock tree stage was tried on the placed 12-finger design (commit
``8b59d98``, 93,600 cells, 17,079 sinks on ``clk`` and 123 on ``clk_reg``)
before ``flow/cts.tcl`` was fixed. Every trial used leaf clusters of 8, the
kit's fanout limit. Latencies are the tree builder's own figures at the slow
corner on placement estimates.

=============================================  ======  ==========  =========  ========
tree builder options                           levels  buffers     latency    skew
=============================================  ======  ==========  =========  ========
buffer distance 160 um, max skew 0.15 ns       43      3,905       3.23-3.34  112 ps
no buffer distance, no skew bound              10      2,695       1.91-2.06  146 ps
buffer distance 300 um                         21      3,186       1.88-2.00  120 ps
no buffer distance, max skew 0.15 ns           14      2,940       1.71-1.82  109 ps
max skew 0.15 ns, sink insertion ignored       \-      \-          1.22-2.15  927 ps
=============================================  ======  ==========  =========  ========

The buffer distance, which the kit notes ask for at the root, only lengthened
the tree here: the tree builder already buffers the long run from the west
edge, and a set distance added balancing stages. Ignoring the insertion delay
of the sinks left the 72 gated branches 0.9 ns late. We keep the skew bound of
0.15 ns and no buffer distance.

SRAM clock pins
---------------

A first reading with ``report_clock_latency`` put the SRAM clock pins 1 ns
ahead of the registers. That report takes the extremes over both loaded
corners, so its earliest figure was the fast corner's. Measured at the slow
corner alone, the nine SRAM clock pins arrive 1.71 to 1.75 ns, inside the
registers' 1.71 to 1.82 ns. A variant that took the SRAM clock pins off the
net during tree building and hung each on a buffer of its own beside its
read-data flops' leaf buffers lengthened the whole tree to a mean of 2.15 ns,
and was dropped.

The stage now measures each SRAM against the mean clock arrival at the 16 or
32 flops that take its read data, and stops above 0.10 ns. On the first
routed layout the SRAMs lie 2 to 53 ps ahead of those flops, which gives the
read path a little and costs the address and data paths as little.

Hold
----

Hold repair runs at both corners with 0.03 ns of margin at every end and
0.10 ns at the SRAM inputs, given as a larger hold uncertainty at the SRAM
clock pins for the length of the repair. After the tree this took 192 hold
buffers; global routing and the ECO round added about 220 more.
