Top floorplan attempts
======================

The locked limits set a goal of at most 9,031,000 um2 on the top's die, which
at the fixed width of 5647.68 um is a strip of 47 rows (177.66 um) under the
partitions. The first top had a strip of 62 rows (234.36 um) with an 80 um
band on the pin side of each FIFO SRAM. Each attempt below was taken from the
floorplan through placement, the clock tree and global route, with the RTL
frozen at 158374b, the partition laid out at 2f48a26 and the flow of that
commit with the settings named. Setup is at the slow corner in ``func``.

The SRAM has 375 pins, all on one long edge, and every net that leaves the
pins must run east or west in the band before it can turn. At the top only
Metal3 and Metal5 run horizontally for signals, and the global route's
congestion reports were horizontal in every attempt.

A second fault showed during the attempts. The partition's abstract held the
merged shapes of its own wires as obstructions, so the free tracks between
them stayed open, and the top's global route ran about 1,400 gcell segments
on Metal2 to Metal5 inside the partitions (670 on Metal5), beside metal fill
that the abstract does not show. From attempt a0 on, the abstract is
obstructed over the whole outline on Metal1 to Metal5, cut back only at the
pins (commit fc2a804), which leaves the strip as the only horizontal route.

=======  =======  ======================  ======  ===========  ===========================================================
Attempt  Strip    FIFO SRAMs              Metal3  Abstract     Place, tree, global route WNS (ns)
=======  =======  ======================  ======  ===========  ===========================================================
a1       47 rows  R0, pins south, 6 rows  0.5     shapes       -0.088, -0.768, failed: 472 nets on 264 tracks under SRAM 0
a2       47 rows  MX, pins north, 8 rows  0.5     shapes       +0.607, +0.259, failed: 255% at (3268.8, 187.2)
a3       47 rows  as a2                   0.25    shapes       +0.607, +0.259, failed: 252% at (2289.6, 201.6)
a4       47 rows  as a1                   0.25    shapes       -0.088, -0.768, failed: 472 nets on 302 tracks
a0       62 rows  R0, 80 um band          0.5     whole        +0.740, +0.256, -7.678 (a 0.9 pF detour)
a3b      47 rows  as a2                   0.25    whole        +0.738, +0.239, failed: 681 nets on 449 tracks
a5       62 rows  R0, 80 um band          0.2     whole        +0.740, +0.256, -0.255 (TNS -8.96)
a6       47 rows  as a2                   0.2     whole        +0.738, +0.239, failed: 681 nets on 467 tracks
a7       57 rows  R0, 60 um band          0.2     whole        +0.564, +0.126, -0.208 (TNS -1.27)
a7r      57 rows  R0, 60 um band          0.2     whole, ring  +0.609, +0.181, failed: 191% at (1670.4, 216.0)
b1       59 rows  R0, 60 um band          0.2     whole, ring  +0.688, +0.354, -1.072 (TNS -1.46)
b2       62 rows  R0, 80 um band          0.2     whole, ring  +0.747, +0.333, -0.271 (TNS -0.27)
c1       47 rows  ends, pins south         0.2     whole, ring  -1.213, -1.872, failed: 175% at (288.0, 43.2)
=======  =======  ======================  ======  ===========  ===========================================================

In a1 and a4 the SRAMs face the south edge with six rows beneath them, and
the pins' own nets alone outnumber the tracks across that band. In a2, a3,
a3b and a6 they face the partitions, so that the partitions' south pins and
the SRAM pins share one band of eight rows; there 681 nets meet at most 467
tracks. The adjustments of a5 to a7 (Metal2 0.5, Metal3 0.2, Metal4, Metal5
and TopMetal1 0.1, where the others had the partition's Metal2 0.65, Metal4
and above 0.15) give the strip back the horizontal tracks that the
partition's settings hold back for its detailed routing speed; they turned
the 62-row strip from a 0.9 pF detour into a route 0.26 ns short.

The last three rows add a 0.5 um routing ring round each partition (commit
894fc55), which keeps the top's wires off the partitions' fill. The 60 um
band then failed global route at the west SRAM's north-west corner, where
the nets that pass over the SRAM squeeze between it and u_part1, and two
more rows there (b1) routed with a 1.07 ns detour.

The goal's strip of 47 rows failed global route with the SRAMs facing either
way, so the goal is not met. The outline kept is b2, with the 80 um band and
a strip of 62 rows: die 5647.68 by 1655.64 um (9,350,700 um2, 3.5% over the
goal) and 36.7% utilization in the strip against 52%. a7 routed clean
without the ring (die 5647.68 by 1636.74 um), and its route was the smallest
seen, but it was not kept: without the ring the top's wires may run along the
partitions' edges within the fill's spacing, as run 004's DRC found for the
first top, and a7 was not checked by DRC. Taking
the FIFO SRAMs out of the strip's middle, for example to its ends with a
registered read path, was left as the remaining way to the goal. Attempt c1
below placed them at the ends, and global route failed there too.

Attempt c1 took the FIFO SRAMs out of the strip's middle to its two ends,
under the west part of u_part0 and the east part of u_part3, facing south
with 25 um of rows under them and pushed up to the partitions' halo, so
that the strip's traffic between the partitions and the event builder no
longer passes them. It ran with the flow of commit 5dd8cf0 on the partition
of release 1.0. Global route ended with 1,352 gcell edges over their
adjusted capacity and 66 with more wires than free tracks, up to 175% near
(288.0, 43.2) on SRAM 0's pin edge, and 1,342 of the 1,863 congested gcells
were vertical. Over an SRAM only TopMetal1 runs upright (3.28 um pitch),
and the partitions' south pins above it must cross it there. The
partition's 256 south pins span 115 to 1258 um of its 1387 um edge, with
166 of them in its west 713 um (over SRAM 0 in c1) and 96 in its east
713 um (over SRAM 1), and the east end, under fewer pins, had about 340
congested gcells against 940 at the west end. No place in the strip is
clear of those pins. The placement's worst path (-1.213 ns) was the core
reset's recovery path to the FIFO's read pointers, and after the repairs at
global route the worst was the read path from SRAM 0 to the FIFO's output
word (-0.072 ns), so SRAMs at the ends would also need the registered read
path that the attempt left out.
