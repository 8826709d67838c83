Design specification
====================

Weyburn-HCL is the spatio-temporal hit clusterer of a pixel tracker readout
chip. It sits below the sensor matrix, takes the hits of sixteen matrix
regions, groups hits that touch in space and time under a cluster label, and
passes hit and merge records to the serializer as 64-bit words. It is built
in IHP SG13G2 at 133 MHz as two levels: the partition ``hcl_part``, hardened
once and placed four times as ``u_part0`` to ``u_part3`` from west to east,
each serving four regions, and the top ``hcl_top``, which holds the
partitions and everything that joins them.

What is seen at the ports and registers, including every record format and
labelling rule, is specified in the Interface specification. This document
covers the structure, clocking, floorplan, power and test of the design, and
derives its main sizes and margins.

Data flow
---------

A hit enters at its region's port on the north edge and passes through a
fixed pipeline that never stalls once the port has accepted it.

=====  =========================  ==========  ==================================================
Stage  Unit                       Level       Work
=====  =========================  ==========  ==================================================
0      port                       partition   input register, registered ``mx_ready``
1      decode                     partition   first row, 3 by 2 pixel mask, malformed check
2      window                     partition   own-window compare, oldest-match pick, label mux
                                              or allocation, write-back, in one cycle; neighbor
                                              compares against the neighbor windows
3      merge formation            partition   masks, suppression, merge queue write; edge
                                              stream register at the partition's south corner
4      ring write                 partition   port A of the region's 256x32 SRAM
5+     ring read                  partition   port B, head entry prefetched into registers,
                                              released once aged
4      border copy and compare    top         copies of the edge windows, compare registered
5      border merge               top         merge record formed
6      event builder input        top         border merge queue write
=====  =========================  ==========  ==================================================

Each partition sends its records on two 32-bit lanes to the event builder in
the top. The builder takes the lanes of up to two partitions a cycle into a
small buffer and writes one 64-bit word a cycle into the output FIFO (two
256x32 SRAMs side by side, 64 bits by 256), which sends the words to the
serializer on the south edge. A merge record fills its word, and hit records
are paired across transfers and partitions. Border merges take the FIFO first,
each partition sends its merge records first, and the builder keeps the order
of the transfers apart from moving a merge ahead of a hit record, so a merge
record always leaves before the hit that caused it, which still waits in its
ring.

The window update is the one loop that must close in one cycle. Decode
precomputes the new hit's dilated mask, and window entries store their own
masks, so only the own-window compare, the oldest-match pick, the 4-bit label
mux or allocation and the write-back stay in the loop. Neighbor compares
produce merge records only, so they are registered and lie outside the loop.

The 256-bit edge windows never leave a partition. Each partition sends only
the edge hit streams of its regions 0 and 3 (hit, label, allocation and clear
flags) to its south corners, and the top rebuilds each edge window beside the
border compare by the same update rule. Both sides of a border therefore lag
their regions by the same two cycles, and a compare at stage 4 against the
copies sees what a compare at stage 2 against the windows would have seen.

Throughput
----------

Each region port takes one hit per cycle in bursts. The output carries one
64-bit word per cycle, which is two hit records, so the chip sustains two hits
per cycle. Merge records take output slots, so the throughput target is
measured as hits per cycle on the sustained workload, in which all sixteen
ports burst and clusters stay inside their regions and never join two labels.
Clustered traffic across regions is measured in records per cycle, and its
hits per cycle are reported.

A ring reads one word a cycle, so a partition's lanes carry at most one hit
record of each region, and a partition with one busy region offers one hit a
cycle. The event builder therefore grants up to two partitions a cycle and
pairs their hit records, so that any two busy regions fill the output. The
grant (``rec_hold``) is a register and a partition refills its lanes in the
cycle they are taken, so each partition also drives ``rec_next``, the valid of
its lane 0 as it will be in the next cycle: where its lanes are taken now,
whether the refill finds a record. The builder grants only partitions whose
``rec_next`` is high, first those whose lanes it is not taking now, and every
grant brings a word. With two partitions of one hit record a transfer, two
entries are paired into the word of the cycle while two more are granted, so
the buffer has four entries of one transfer each. While the rings of two or
more regions hold hits that may leave, two partitions offer a word in every
cycle and the output carries a word of two hit records in every cycle, however
other partitions start and stop sending.

Ports never stall the pipeline. Each ``mx_ready`` is a register computed from
thresholds that count every hit in flight, as the Interface specification's
section on readiness states, so the serializer's back-pressure reaches the
ports only through ring, merge queue and border queue room.

Merge records and queue sizes
-----------------------------

A merge record carries label masks, so the number of records that one hit can
cause is small and fixed. A hit touches its western neighbor only from double
column 0 and its eastern neighbor only from double column 15, so it causes at
most one own-region record and one neighbor record. Each region's merge queue
holds six entries, each with the one or two records of one hit. Before a port
accepts a hit it must find room for that hit and for every hit in stages 0 to
2, at most four entries, which leaves two entries of slack for a queue that
the output is draining.

At the top, each border has a queue for each side, of eight records. A border
record is formed for an edge hit at stage 5 and written at stage 6. The
partition registers ``edge_*_room`` once more before its registered
``mx_ready``, so after the last cycle in which the top keeps room high, up to
ten records can still arrive: from hits in stages 0 to 5, from the hit that
the registered ``mx_ready`` can still accept, and from the two room registers.
The top therefore keeps room high only while its queue count and the records
in its own stages 3 to 5 add up to at most one. A region whose every hit makes
a border merge is then held to about half the port rate, while a queue never
overflows.

Clocks and modes
----------------

============  ============  =========  ==========
Clock         Port          ``func``   ``shift``
============  ============  =========  ==========
``clk``       ``clk``       7.5 ns     40 ns
``ring_clk``  ``ring_clk``  50 ns      40 ns
============  ============  =========  ==========

The two clocks are asynchronous. The modes are ``func`` (``scan_en`` = 0,
``test_mode`` = 0) and ``shift`` (``scan_en`` = 1, ``test_mode`` = 1), each
with a setup uncertainty of 0.2 ns, a hold uncertainty of 0.05 ns and 5%
on-chip variation on cells and nets. Clock gates are the kit's
``sg13g2_slgcp_1`` behind the wrapper ``hcl_clock_gate``, with the test enable
driven by ``scan_en`` or ``test_mode``. Every crossing between the clocks is a
two-flop synchronizer (``hcl_sync``) or held data qualified by one, and is
bounded by a maximum delay of one core period.

Timing is read at three corners: slow (1.08 V, 125 C), typical (1.2 V, 25 C)
and fast (1.32 V, -40 C), with one extraction whose capacitance is scaled by
1.12 at the slow corner and 0.88 at the fast one. Every timing step reads the
cell Liberty that sign-off reads, the layout flow's platform copy (revision
0.1.3). The kit's own copy (revision 0.1.4) differs in some tables and pin
capacitances, and its data paths are about 3% slower (run 010). The top's
routed repairs therefore load the kit's slow and fast corners beside
sign-off's, with partition views written for them. Flat timing with
revision 0.1.4 still misses by 0.052 ns of setup on one matrix input
(run 010).

Port budgets
~~~~~~~~~~~~

Top budgets are counted from the mean clock arrival at the registers, in
``func``. Every input is driven by ``sg13g2_buf_4`` and every output carries
10 fF. The partition's budgets follow from the top's: a matrix input reaches
the partition's north edge about 25 um below the top's pin, which adds about
0.3 ns of wire and 0.1 ns for the port buffer, and the lane, edge and BIST
signals run from a register on one side to a register on the other.

=====================================  ==========  ===========  ===============================================
Ports                                  Top         Partition    Derivation of the partition's figure
=====================================  ==========  ===========  ===============================================
``mx_valid``, ``mx_hit`` (in)          4.9 ns      5.3 ns       top budget, 0.3 ns of top wire, 0.1 ns buffer
``mx_ready`` (out)                     4.9 ns      5.3 ns       the same, in the other direction
``ser_*``                              3.0 ns      none         top only
``rec_hold``, ``edge_*_room`` (in)     none        2.0 ns       top register clock to output 0.5 ns, 1.0 ns of
                                                                wire, 0.5 ns margin
``rec_*``, ``edge_*`` (out)            none        4.5 ns       the top's compare and event builder logic
                                                                gets 4.5 ns, the partition 2.8 ns
``rec_next`` (out)                     none        3.5 ns       the top's grant logic gets 3.5 ns, which
                                                                leaves the partition 2.0 ns after ``rec_hold``
``bist_*``                             none        3.5 ns       registered on both sides, half the period less
                                                                0.25 ns
``ring_in``, ``ring_out``              22 ns       22 ns        50 ns ring clock, one station a stage
``scan_in``, ``scan_out`` (shift)      10 ns       10 ns        a quarter of the 40 ns shift period
=====================================  ==========  ===========  ===============================================

The resets are asynchronous and bounded by a maximum delay of one core
period. ``part_id`` is tied at the top and has no hold requirement.

The two levels' budgets add up only where each partition's registers are
clocked at the top registers' mean arrival. The top's clock tree is built
against the partition view's clock tree path, and routing then moves the
top's registers later than the tree builder's estimate (by 0.19 ns in run
007). The flow therefore delays each partition's clock pin by buffers: after
the tree, against the top's mean plus 0.26 ns, and again on the extracted
routed top for any gap that remains. The buffer on the pin is a strong one,
since the wire from it to the pin can be long (0.19 pF in run 007, where a
FIFO SRAM lay under the pin with no row near it). The partition's mean register latency behind its clock pin is
measured at the slow corner, with the late derate, when its slow view is
written (1.873 ns in run 008), and the top reads it from there.

The partition's view folds that latency into the arc of its ``rst_n`` pin,
where the reset's maximum delay, taken without clock latency, would count it
in the reset's favour. The top's repairs therefore hold ``rst_n`` to the
partitions' pins to the period less that latency and 0.2 ns. Flat timing
across both levels, with the levels' netlists and sign-off's extractions, is
the figure that judges the result.

Flat timing reads the port budgets at the register nearest the mean arrival of
both levels' registers, which lies about 0.14 ns later than the top's own at
the slow corner and 0.12 ns later at the fast one (run 010). The flow
therefore holds the top's own scan chain outputs to 0.30 ns of hold. On the
matrix inputs the same offset shortens setup into the partitions, by 0.18 ns
on ``mx_valid[10]`` at the slow corner in run 014, and lengthens hold. The
flow's hold repairs therefore read the matrix inputs' hold 0.025 ns later than
the delivered constraints, with each stage's own margin on top, so that each
repair leaves them at least 0.025 ns clear of the delivered constraints. Every
stage reports its worst hold against the delivered constraints alone
(``hold_sdc_wns_ns`` in the stage summary). The hold repair also pads paths
into a partition whose own hold already meets the margin (run 014), and the
tree stage pads for the partitions' late clocks, which routing takes back.
Each ECO round therefore ends, after its own hold repair, by swapping delay
cells for the lightest cell (a buffer or a smaller delay cell) that keeps the
ECO's hold margin at every corner, and by removing hold buffers whose fastest
delay the margin does not need, wherever their path is short of setup. The ECO
runs three rounds, so that the reroute of the last, which no repair judges,
stays small.

Resets
~~~~~~

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Each is asserted asynchronously and released through ``hcl_reset_sync``
in every partition and in the top, which passes the pin through in test mode.
What each reset alone does is specified in the Interface specification.

Memories
--------

All eighteen memories are ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.83 by
136.97 um, signal pins on Metal2 along the bottom edge, supply pins on
Metal4), each behind ``hcl_sram_2p`` with ``A_DLY`` and ``B_DLY`` tied high.
Port A writes and port B reads. Read data leaves the macro about 5.3 ns after
the clock at the slow corner, so it goes straight into a register. A FIFO
never reads an address in the cycle in which it is written. Macros are placed
R0 or MX only.

The ring SRAMs are tested through the macro's own BIST port. The two output
FIFO SRAMs lie in the top's strip, where the nets on their pin edges bind the
routing, so they are tested through their functional ports instead
(``hcl_sram_2p`` with ``PORT_BIST`` set). In BIST mode a multiplexer in the
wrapper gives port A the BIST write enable, address and data and port B the
BIST read enable and address, and the FIFO holds its pointers and count. The
macro's BIST pin set is tied, which leaves 86 of the 372 signal pins of each
FIFO SRAM on 83 nets, against 142 pins on 127 nets with the BIST port.

Output FIFO SRAM ties
~~~~~~~~~~~~~~~~~~~~~

Along the data part of the pin edge, each bit ``i`` has ``B_DOUT[i]``,
``A_BM[i]``, ``A_BIST_BM[i]``, ``B_DIN[i]``, ``B_BIST_DIN[i]``,
``A_BIST_DIN[i]``, ``A_DIN[i]``, ``B_BIST_BM[i]``, ``B_BM[i]`` and the open
``A_DOUT[i]``, in that order. The address and control pins lie in the middle
of the edge, with each ``BIST_ADDR`` bit beside an ``ADDR`` bit and the BIST
enables and clocks among the port enables and clocks. Where a tied pin's value
does not matter, it is given the value of its tied neighbours, so that one tie
cell can serve each run of neighbouring tied pins. Every tied data and mask
pin is therefore high and every tied address, enable and clock pin low, apart
from the delay selects. The 254 tied pins of each SRAM form 80 runs between
driven pins, against 198 pins in 102 runs before.

==================================  =====  ==========================================
Pins                                Value  Reason
==================================  =====  ==========================================
``A_BM``                            1      port A writes whole words
``A_REN``                           0      port A never reads (``A_DOUT`` is open)
``B_WEN``                           0      port B never writes
``A_DLY``, ``B_DLY``                1      as the datasheet asks
``A_BIST_EN``, ``B_BIST_EN``        0      selects the functional pins
``A_BIST_MEN``, ``A_BIST_WEN``,     0      unused, low like the enables and
``A_BIST_REN``, ``A_BIST_ADDR``            addresses beside them
and the same on port B
``A_BIST_CLK``, ``B_BIST_CLK``      0      unused, low like ``BIST_MEN`` beside them
``B_DIN``, ``B_BM``,                1      unused, high like ``A_BM`` beside them
``A_BIST_DIN``, ``B_BIST_DIN``,
``A_BIST_BM``, ``B_BIST_BM``
==================================  =====  ==========================================

The macro's clock multiplexer passes ``A_CLK`` and ``B_CLK`` while the BIST
enables are low, so the tied BIST clocks leave functional access and the BIST
through the ports exactly as they were, and take the BIST clock pins off the
clock tree.

The ring SRAMs keep their BIST port, and their tied pins keep their values,
so the partition's netlist does not change.

Floorplan
---------

Utilization is standard-cell area over the placeable area, measured at the
floorplan with scan flops in and before the clock tree. In a partition the
placeable area is the core less the SRAM footprints. At the top it is the
strip below the partitions less the FIFO SRAMs, without the channels. The
targets are 46% in the partitions and 52% at the top.

Partition
~~~~~~~~~

From north to south the partition holds a band with the four region slices
from west to east, so that window buses cross only between neighboring slices
and never over an SRAM. Below it the four SRAMs stack in the middle in two
pairs that face a shared logic row (the upper macro of each pair R0 with its
pins down, the lower one MX with its pins up), with each ring's controller and
read registers in that row. Two side columns west and east of the stack carry
the ring write and read buses, the edge hit streams to the south-west and
south-east corners, and the output arbiter toward the south edge.

========================  =========  =========================================
Pins                      Edge       Place
========================  =========  =========================================
``mx_*`` of region r      north      above slice r
``rec_*``, ``bist_*``     south      centre
``scan_*``, ``clk``,      south      centre
``rst_n``, ``part_id``
``edge_w_*``              south      west corner
``edge_e_*``              south      east corner
``ring_in``               west
``ring_out``              east
========================  =========  =========================================

The outline is derived from the first synthesis at window depth 6, with scan
flops swapped in: 694,462 um2 of standard cells and four SRAMs of 96,267 um2.
At 46% the core needs 694,462 / 0.46 + 385,066 = 1,894,800 um2. The region
slices and the ring columns both grow with the logic, so the core is made
square. Since RTL freeze the die, the core, the SRAM places and every pin
place are fixed figures of the flow's settings and pin table, and the
floorplan check holds the layout to them, so that the outline the top is
built against does not move with the netlist.

=========================  =====================================
Partition figure           Value
=========================  =====================================
Die                        1387.20 by 1387.26 um
Core                       die less 4.80 um left and right and 3.78 um
                           top and bottom
Region band                40% of the core height, about 552 um
SRAM halo                  10 um left and right, 5 um top and bottom
Utilization at floorplan   45.9%
Utilization, routed         53.9% (cells without fill, decap and diodes, run 018)
=========================  =====================================

The partition routes signals on Metal1 to Metal5. Its grid has horizontal
straps on Metal5, which cross the SRAMs' Metal4 supply pins, and vertical
straps on TopMetal1, which are its supply pins.

Top
~~~

The partitions stand in a row along the north edge with channels of at most
30 um. Below them a strip holds the border compares with their edge-window
copies below each channel mouth, the event builder and the output register at
the south-centre pins, and the ring stations and the BIST controller where the
placer puts them (in run 018, both stations and the controller in the strip's
east half). The two FIFO SRAMs lie at the strip's two ends on the south edge,
MX with their pins up, under the west part of ``u_part0`` and the east part of
``u_part3``. Each has 41.58 um of logic rows on its pin side, against the 40 um
that a FIFO SRAM's pin side must keep; where that band and 52% cannot both
hold, the band wins. The outline is about 3.5 to 1.

The strip is as low as that band allows. At the top only Metal3 and Metal5
carry signals east and west, since each partition is obstructed on Metal1 to
Metal5 over its whole outline, and over an SRAM only Metal5 does. With the
SRAMs under ``u_part1`` and ``u_part2`` (runs 006 to 016), about 500 nets
crossed the strip beside each SRAM's inner end, between the event builder,
border compare 1 and the FIFO in the middle and the two halves, and the strip
needed 59 rows to carry them. At the ends, only the nets of ``u_part0``'s or
``u_part3``'s own pins above the SRAM, the SRAM's own nets and the ring pass
beside it: 286 nets beside SRAM 0's east end and 202 beside SRAM 1's west end
at the global route of run 017. The partitions' pins above an SRAM turn aside
in the band over it.

Each FIFO SRAM brings 86 pins on 83 nets to its pin edge, as its BIST runs
through its functional ports, and its 254 tied pins take one tie cell for each
run of neighbouring pins of one value, in the row over the pins. The FIFO's
read registers take the SRAM's read data with nothing in front of them, and
each lies in the second row over its data pin, so that the read word has a
whole cycle from the strip's end to the output register in the middle (about
2.3 mm). The write word, the pointers and the enables reach the SRAMs from the
FIFO's logic in the middle within the cycle. The partitions' fill on Metal2
and above keeps its distance to metal from their outline, so the top's wires
may run along the outline, and the row along each partition's edge is removed
because its rail would lie on the outline.

The strip has 50 rows (189.00 um): the SRAM (136.97 um) on the core's south
edge and 52.03 um over it to the partitions. The rows over the SRAM start
147.42 um above the die's south edge, the first row clear of its 5 um halo,
and the row along the partitions' edge is removed, so 11 rows (41.58 um)
remain. Three rows lie above the partitions, of which the two clear of the
partitions' edge row hold the matrix pins' buffers, their diodes and the
spares that serve them. The strip's length follows from the partitions, four
of 1387.20 um with three channels of 29.76 um. The top's standard cells fill
49.4% of the strip less the FIFO SRAMs at the floorplan, so the band wins over
52% and the shortfall is recorded, since a strip of 49 rows would leave 37.80
um of rows on the SRAMs' pin side. The die meets the outline goal of the
locked limits (at most 9,031,000 um2). The attempts are in runs 006, 012 and
017.

=========================  =====================================
Top figure                 Value
=========================  =====================================
Die                        5647.68 by 1595.16 um (3.54 to 1),
                           9,008,953 um2
Core                       die less 4.80 um left and right and 3.78 um
                           top and bottom
Channels                   29.76 um
Strip height               189.00 um (50 rows)
FIFO SRAM places           (4.80, 3.78) and (4939.68, 3.78), MX
FIFO SRAM pin-side band    41.58 um of rows (11)
Rows above the partitions  3 (11.34 um)
Utilization at floorplan   49.4%
=========================  =====================================

Power
-----

The design has one supply, VDD and VSS. The top grid is on TopMetal1 and
TopMetal2 and joins each partition from TopMetal2 down to its TopMetal1 pins.
Supply enters through five taps per rail on TopMetal2: three on the south
edge, one at the west end and one at the east end.

Static drop must be at most 2% per rail at 1.25 times peak load, which is
1.6% at peak load. Peak is the power workload, in which all sixteen ports
burst and the output runs at full rate. The drops of the two levels add, so
each level is held to 0.8% at peak, and the sum of the two levels' worst
drops, scaled by 1.25, to 2%.

Decap covers at least 5% of the row area and is inserted before detailed
routing. Every other site gets plain filler. Spare groups (two scan flops,
two NAND2, two NOR2, two inverters and one mux2, with their inputs tied) lie
on a grid of at most 200 um, so that every cell has one within 150 um.

Test
----

Both levels have full scan, with chains per clock domain of at most about 500
flops, stitched by placement after a first global placement, none ending on a
synchronizer's first stage. A partition has fifteen ``clk`` chains and one
``ring_clk`` chain, and the top fifteen and one of its own besides the
partitions' 64, all brought to the south edge. Scan shift runs at 25 MHz in
``shift`` mode. The memory BIST is run over the register ring on all eighteen
SRAMs at once, as the Interface specification describes.

BIST registers
~~~~~~~~~~~~~~

The BIST controller is placed in the strip with the ring stations, up to
4.3 mm from the partitions' BIST pins. Its broadcast therefore passes one
register stage
before each partition (``g_bist_stage[P].u_stage``, placed beside the
partition's south-centre BIST pins) and one before the output FIFO
(``u_bist_stage_fifo``, in the middle of the strip between the FIFO
SRAMs, beside the FIFO's logic). The same stages register
each partition's ``bist_idle`` and ``bist_fail`` and the FIFO's read word on
their way back. Every broadcast signal passes the same stage, so address,
data, expected data and check keep their relative timing at every SRAM and
compare. The stage registers have a reset, as the controller's do, except the
FIFO read word, which has none, as in the FIFO.

Every March data word repeats one pair of bits: all zeros or all ones on the
solid background, and ``0x5555_5555`` or ``0xaaaa_aaaa`` on the checkerboard.
The controller therefore sends only bits 1:0 of its write data and expected
data to the stages, and each stage registers the pair and widens it to 32 bits
beside its SRAMs. This keeps 60 of the broadcast's nets out of every cut across
the strip. The controller asserts in simulation that every word it holds
repeats its pair, so a later pattern that breaks the rule fails the bench.

Every BIST path at the top is then a single cycle of ``clk`` between
registers: from the controller to a stage across the strip, and from a stage
to its partition's BIST pins, where the partition's own constraints leave
3.5 ns outside the pins. The second hop's budget is held by the top's timing
through the partition's views rather than by an exception, because a maximum
delay to a partition pin would take the place of the view's setup check
there.

The controller counts the added cycles. Cycle 0 below is the cycle in which a
value leaves the controller's registers.

===================================================================  =====
Event                                                                Cycle
===================================================================  =====
value at the partitions' BIST pins and at the FIFO SRAM wrappers     1
FIFO SRAM read word at the controller's compare                      4
partition compare of a read                                          5
that compare's failure bit at the controller                         7
first idle flags that the controller takes after raising the hold    9
===================================================================  =====

The idle flags taken at cycle 9 left the partitions at cycle 8, seven cycles
after the hold reached them, which covers a hit accepted in the cycle after
the hold arrives. Counted from the last read, the controller raises
``bist_clear`` in cycle 7, when the last failure bit has arrived, and sets the
done bit in cycle 8. A BIST lasts four cycles longer than it would without the
stages.

Size
----

The window depth moves the size most. At depth ``d`` a window holds ``d``
entries of 32 bits: timestamp (9), label (4), first row (8), double column
(4), pixel mask (6) and valid (1). The depth is six, the least of its range
of six to ten, so it can take no more cells out of the design.

The requirements estimated 18,000 cells per partition and 13,000 at the top,
85,000 for all levels as placed. That estimate stands only as an estimate.
The netlists hold about twice as many cells, and their sizes by unit
are given below. They were read from ``build/hcl_part/synth.v`` and
``build/hcl_top/synth.v``, synthesized from the RTL of commit aadecb6,
by ``scripts/size_by_unit.py`` with the slow Liberty of the cells and the
macros. Areas are in um2 and the cell counts leave out the macros.

Synthesis keeps the instance path in the names of registers, clock gates and
macros only. Every other cell is counted with the unit of the cells it
drives (the most common one where it drives several units), and a cell that
drives only unnamed cells takes its unit from those once they have one. The
few cells that drive no other cell take the unit of the cells that drive
them. A
partition's register station and its BIST registers and compare are counted
apart, so that the row ``other`` holds only the reset synchronizers.

Partition, all four regions:

=======================================  ======  =====  ==========
Unit                                      Cells  Flops  Area (um2)
=======================================  ======  =====  ==========
window and label table                   12,838  1,464     180,562
compares                                  6,745    126      71,700
merge queues                              3,631  1,744     102,241
ring control and release                  5,848  1,460     111,520
pipeline                                  4,766    970      81,496
output arbiter                            2,407     71      26,115
ring station                              1,773    414      32,176
BIST bus and compare                        328    118       8,531
other                                         6      4         232
total                                    38,342  6,371     614,574
RM_IHPSG13_2P_256x32_c2_bm_bist (macro)       4      0     385,067
=======================================  ======  =====  ==========

The pipeline holds the port, decode and result registers, the edge streams,
the idle count, the counters and the readiness logic. The merge queues
include merge formation and suppression, and the compares are the neighbor
compares with their result registers.

Top, without the partitions' contents:

=======================================  ======  =====  ==========
Unit                                      Cells  Flops  Area (um2)
=======================================  ======  =====  ==========
edge copies                               2,016    954      56,793
border compares and queues               10,775  2,790     212,524
event builder                             4,880    350      62,231
FIFO control                                825    354      22,033
ring stations                             1,397    326      25,547
BIST                                        633    374      21,087
other                                        31      4         405
total                                    20,557  5,152     400,619
RM_IHPSG13_2P_256x32_c2_bm_bist (macro)       2      0     192,533
hcl_part (macro)                              4      0   7,430,149
=======================================  ======  =====  ==========

The area of ``hcl_part`` is that of its timing view. The top's BIST row
holds the controller and the BIST stages, and its ``other``
holds its reset synchronizers, the inverters beside them that drive the
partitions, and the tie cell and buffers that hold the top's own scan outputs
low until the chains are stitched.

Growth in the layout
~~~~~~~~~~~~~~~~~~~~

``scripts/cell_classes.py`` sorts the cells of a layout by the names and
masters that the flow gives them. A synthesized cell that keeps its name is
counted as from synthesis, even where placement resized it or swapped in its
scan flop. Port buffers that hold repair turned into delay cells count as
hold delay cells. Filler, decap and macros are shown apart and are not in
the total.

Partition, read from ``build/hcl_part/2_place.def`` and
``build/hcl_part/6_final.def`` of the build of run 019 (commit 7ef104c):

========================  =========  =======  =======
Class                     synthesis  2_place  6_final
========================  =========  =======  =======
antenna diodes                    0        0        4
spares                            0        0    1,458
from synthesis               38,342   34,708   34,679
hold delay cells                  0        2      964
port buffers                      0      353      208
clock tree                        0        0    1,193
tie cells                         0      792      792
repeaters and rebuffers           0    7,705    8,984
logic remapped by repair          0      460      460
unclassified                      0        0        0
total cells                  38,342   44,020   48,742
filler                            0        0   61,652
decap                             0        0    7,494
macros                            4        4        4
========================  =========  =======  =======

Top, read from ``build/hcl_top/2_place.def`` and ``build/hcl_top/6_final.def``
of the same build:

========================  =========  =======  =======
Class                     synthesis  2_place  6_final
========================  =========  =======  =======
antenna diodes                    0        0    1,461
spares                            0        0    1,728
from synthesis               20,557   19,522   19,391
hold delay cells                  0        0    2,641
port buffers                      0      603      538
clock tree                        0        0    1,210
tie cells                         0      518      528
repeaters and rebuffers           0    7,688    8,945
logic remapped by repair          0       98      151
unclassified                      0        0       11
total cells                  20,557   28,429   36,604
filler                            0        0   25,138
decap                             0        0    4,645
macros                            6        6        6
========================  =========  =======  =======

At the top the repeaters are the largest class, and rose from 4,697 in run
007 to 8,945. Holding the top's data nets to 0.6 ns of slew alone took the
top from 29,253 to 30,663 cells in run 008. The repeaters were not broken
down by net. The antenna diodes
come next: one stands beside each partition input and each gate that a
partition drives, since the partition's abstract carries no antenna values.
The hold delay cells fell from 1,874 in run 007 to 1,490 once the partitions'
clocks were aligned on sign-off's library and extraction (run 009). They
were 1,031 in run 010, whose flow adds no hold margin of the top's own on the
matrix inputs, and are 2,641 in run 019. Sorted by the first cell that each
drives in run 019, 957 stand before the registers of the border queues, which
take the partitions' edge streams, 159 before the partitions' matrix inputs
and 63 before ``ser_data``, and 902 drive another delay cell of a chain. Why
the queues' inputs take more of them than in run 010 was not traced.

The breakdown below was read from run 007's partition (commit 2f48a26),
which had 48,883 cells against the 48,440 above.

Repeaters grow most, and nearly all of them are placed by the timing-driven
global placement. Most of them build fan-out trees rather than cut long
wires: 1,117 carry ``scan_en`` to the 6,372 scan flops, 901 hold
``RESET_B`` high on the 4,667 flops that have no reset, 367 spread the two
synchronized resets and 134 the registered BIST clear. The rest serve about
1,400 other nets, most of all the decoded hit and the window entries on
their way to the compares. Placement also removed 3,485 synthesized cells,
3,287 of them buffers and inverters, so repeaters add about 4,600 cells
net.

Of the hold delay cells, 911 stand before the data, address and BIST inputs
of the ring SRAMs, 226 before the matrix port registers, whose inputs carry
a hold margin of 0.15 ns, and 157 on scan data paths.
