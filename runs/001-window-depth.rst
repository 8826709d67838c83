Window depth from trial synthesis
=================================

One region slice (``hcl_region`` with its ring SRAM) was synthesized at the
slow corner (1.08 V, 125 C) with a 7.5 ns clock, plain flops and the
technology LEF, at window depths 6, 8 and 10. The RTL was that of commit
5363da4 with ``WINDOW_DEPTH`` changed alone.

=====  ======  ==========  ===========  =================
Depth  Cells   Registers   Area (um2)   Estimated slack
=====  ======  ==========  ===========  =================
6      8,919   1,352       233,030      +0.03 ns
8      10,466  1,426       251,804      +0.04 ns
10     11,831  1,490       267,057      +0.04 ns
=====  ======  ==========  ===========  =================

The area includes the SRAM (96,267 um2). With the blocks kept apart at depth
6, the window and label table took 3,324 cells, the region's pipeline, ready
and merge logic 2,343, the ring controller 1,379, the neighbor compare 1,376,
the merge queue 766 and decode 115.

Each step of two entries moves the region by about 700 cells, so the depth
cannot bring a partition near the estimate of 18,000 cells: the flat
partition at depth 8 synthesized to 43,181 cells (6,271 registers). Depth 6
comes nearest the estimates and is the chosen depth. The estimate
assumed about 2,900 flops for a partition, against about 5,700 as built, of
which the merge queues, the ring release groups and prefetch, and the
pipeline registers of the neighbor compare take the most beyond the plan.

Not checked here: timing with scan flops and after placement, which the
placement runs give.
