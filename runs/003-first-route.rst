First route of both levels
==========================

Both levels were taken from placement through the clock trees, global
route, antenna repair, detailed route, decap, fill and spare groups to
GDS, at commit 86c1217 (RTL of 1ff0c42). Repair used the slow and fast
corners together; setup is reported at the slow corner and hold at the fast
one, against the plain SDC.

==========  ========  =================  ===============  ===============
Level       Stage     Setup WNS / TNS    Hold WNS fast    Hold WNS slow
==========  ========  =================  ===============  ===============
partition   place     +0.390 / 0
partition   cts       +0.148 / 0         +0.052           +0.226
partition   grt       +0.076 / 0         +0.053           +0.275
partition   final     +0.299 / 0         +0.062           +0.254
top         place     +0.628 / 0
top         cts       +0.202 / 0         +0.060           +0.184
top         grt       -0.064 / -0.270    +0.076           +0.237
top         final     +0.115 / 0         +0.062           +0.145
==========  ========  =================  ===============  ===============

The first top floorplan had a 40 um band under each FIFO SRAM
and 300 um between the SRAMs. Its global route failed: 940 nets had to pass
under the east SRAM on 341 tracks, because the event builder's inputs from
u_part2 and u_part3 and the border queues all crossed there. The band went
to 80 um and the SRAMs to 900 um apart, with the event builder between
them, and no global-route edge was then short of tracks.

The top's hold repair first put delay cells on the matrix ports about
1.4 mm from the partition pins, which broke setup by up to 0.58 ns. The
partition now keeps 0.15 ns of extra hold margin on its matrix inputs and
0.20 ns on ``mx_ready`` during its own repair, so the top needs none there.
The final reports use the plain SDC.

==============================  ==================  ==================
Figure                          hcl_part            hcl_top
==============================  ==================  ==================
Cells (no fill or decap)        48,217              28,221
Cell area                       805,938 um2         522,268 um2
Router violations, antennas     0, 0                0, 0
Decap share of row area         6.00%               6.00%
Spare groups, grid, farthest    81, 153 um, 141 um  96, 177 um, 137 um
clk latency, slow               1.44 to 1.55 ns     2.52 to 2.91 ns
ring_clk latency, slow          0.49 to 0.50 ns     1.89 to 1.93 ns
==============================  ==================  ==================

The top's tree reaches the partition clock pins at 1.24 to 1.40 ns at the
slow corner; with the partition's own tree (1.29 to 1.46 ns) the partition's
registers land within about 0.1 ns of the top's mean.

Unchecked in this run: the kit's DRC on the top and its density deck on the
merged GDS, LVS, IR, and the sign-off command's own timing with its
extraction, which the whole sign-off runs give.

Outline at RTL freeze
---------------------

============================  ======================  =======================
Figure                        hcl_part                hcl_top
============================  ======================  =======================
Die                           1387.20 by 1387.26 um   5647.68 by 1655.64 um
Core margin                   4.80 um by 3.78 um      4.80 um by 3.78 um
Aspect ratio                  1.0 to 1                3.41 to 1
Channels between partitions                           29.76 um
Strip height                                          234.36 um
Utilization, floorplan        45.9%                   36.7%
Utilization, routed           53.2%                   46.5%
============================  ======================  =======================
