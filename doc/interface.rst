Interface specification
=======================

Weyburn-HCL receives pixel hits from sixteen matrix regions, gives every hit a
cluster label, and sends hit records and merge records to the serializer as
64-bit words. This document states what is seen at the ports and in the
registers of the top ``hcl_top`` and of the partition ``hcl_part``, fully
enough to verify the design from. Timing budgets and the floorplan are in the
design specification.

Hits and geometry
-----------------

A hit word has 24 bits.

=========  ======  ==================================================
Field      Bits    Meaning
=========  ======  ==================================================
``dc``     23:20   double column in the region, 0 to 15
``addr``   19:11   pixel address in snake order, 0 to 511
``run``    10:9    the hit covers ``run + 1`` pixels
``ts``     8:0     bunch-crossing timestamp, modulo 512
=========  ======  ==================================================

Pixel ``addr`` lies in row ``addr[8:1]`` and in column ``addr[0] xor
addr[1]`` of its double column. A run continues in snake order, so the pixels
of a hit are the addresses ``addr`` to ``addr + run``. Region ``r`` of the
matrix (0 westmost) holds global columns ``32r`` to ``32r + 31``, and a pixel
lies in global column ``32r + 2dc + column``.

A hit whose last pixel would lie past address 511 (``addr + run > 511``) is
malformed. The port accepts it, counts it in the region's ``MALFORMED``
counter and drops it, so it gets no label, no record and takes no part in any
compare, and it leaves the region's newest timestamp unchanged.

Two hits touch when some pixel of one is at most one row and at most one
global column away from some pixel of the other. Decode turns a hit into its
first row and a mask of three rows by two columns, so runs of three or four
pixels keep their L or S shape and are never widened to a bounding box.

Time and the window
-------------------

``W`` is the time window, 1 to 4 crossings, set in ``CONFIG``. Each region
keeps its newest timestamp. The step of a new hit is ``(ts - newest) mod
512``, so every new timestamp is taken as 0 to 511 crossings after the
newest. A backward step is therefore read as a forward jump. A step of 256 or
more is a jump, and it clears the region's window and label table before the
hit is processed.

Each region keeps a window of its last ``D`` accepted, well-formed hits
(``D`` = 6), newest first, each with a valid bit. For a window entry ``e``
the age is ``d = (ts_new - ts_e) mod 512``, taken when the new hit is
processed. An entry with ``d >= 256`` is invalid from then on. An entry is
also cleared by a jump, by the idle limit and by a reset or BIST end. It is
never cleared because the region's own newest timestamp moved ``W`` past it,
so a neighbor that lags still finds it.

For neighbor compares the difference is signed: ``s = (ts_new - ts_e) mod
512`` read in the range -256 to 255. The neighbor entry lies *before* the
new hit when ``s >= 0`` and *after* it when ``s < 0``. Results are exact
while the newest timestamps of two neighboring regions stay within 128
crossings of each other. Results are exact only for hits offered less than
128 crossings after their own crossing, so the matrix drops hits that it held
longer, such as those held through a BIST.

Matching and labels
-------------------

A label is 4 bits and local to its region. Labels 0 to 14 name clusters.
Label 15 marks an unclustered hit.

A new hit matches an own-window entry when the entry is valid, its age ``d``
is less than ``W`` and the two hits touch. The new hit takes the label of the
oldest (first accepted) valid matching entry. If no entry matches, it takes
the lowest label from 0 to 14 that is free. A label is free when no hit has
used it since the last reset, BIST end or jump, or when its last hit is ``W``
or more crossings older than the new hit. The age is taken as for window
entries, and a label whose age is 256 or more when a well-formed hit is
processed stays free until it is allocated again. The idle clear frees no
label. If no label is free, the
hit gets label 15 and the region's ``UNCLUSTERED`` counter counts it. Taking a
free label is an *allocation*, which starts a new generation of that label.

A hit with label 15 enters its window and the border copies with its valid
bit clear, so no later hit matches it, and it causes no merge record.
Window entries are never relabeled.

A receiver identifies a cluster by region, label and time: a hit that is
``W`` or more crossings after the previous hit with its region and label
starts a new cluster. The label rule guarantees this, because a label is only
reused when its last hit is at least ``W`` crossings old, and a hit only
inherits a label from a hit less than ``W`` crossings older.

Merge records
-------------

Every other label that a new hit with a label from 0 to 14 matches is named
in a merge record: labels of its own window, and labels of the two neighbor
regions' windows (as they stood before the cycle in which the new hit is
processed), where a neighbor entry matches when it is valid, ``|s| < W``
and the hits touch.

A pair of neighboring new hits processed in the same cycle is compared once,
by the western hit. The western hit then also compares against the eastern
hit, which counts as a neighbor entry with the eastern hit's label. The
eastern hit does not compare against the western one.

One merge record names one target region. Its before mask holds the target
labels matched by entries at or before the new hit, its after mask those
after it. Each mask names exactly one generation of each label in it: the one
with a hit less than ``W`` crossings before (or after) the new hit, since two
generations of one label lie at least ``W`` crossings apart. Own-window
labels are always in the before mask, and the new hit's own label is never in
a mask of its own region.

A window holds only the last ``D`` hits of its region, so a touching pair is
missed when the region of the earlier hit accepts ``D`` or more hits before the
later hit is processed. Within one region the later hit then gets a new label,
and across a region border no merge record is sent.

A hit of double column 0 can only touch its western neighbor and a hit of
double column 15 only its eastern neighbor, so one hit causes at most two
merge records: one for its own region and one for one neighbor. The first
region of the matrix has no western neighbor and the last no eastern one.

Repeated merges are suppressed. For each region and each target (own, west,
east) the design keeps a label ``L``, a before mask ``B`` and a valid bit. A
new merge is not sent when the kept state is valid, the new hit's label is
``L``, the merge's after mask is empty and its before mask lies inside ``B``.
A merge that is sent makes the kept state valid and sets ``L`` to its label.
It adds its before mask to ``B`` when the kept state was valid with the same
``L``, and otherwise replaces ``B`` by its before mask. A merge that is not
sent leaves the kept state as it is.

Every well-formed hit whose timestamp differs from that of the previous
well-formed hit of its region makes the kept state of that region invalid
before its own merges are judged, whether or not it has a label or causes a
merge. Suppression therefore acts only among hits of one region with one
timestamp, in the order in which the region accepted them. Allocations and
the hits of other regions do not enter the rule. Within one crossing the new
hit's label is one generation, and bit ``n`` of a before mask names one
generation of target label ``n``, so a merge that is not sent names no pair
of generations that a sent merge has not already joined. After masks are not
kept, so a merge with an after mask is always sent.

Records and output words
------------------------

A record has 32 bits. Records travel as 64-bit words: bits 31:0 are the first
slot and bits 63:32 the second.

A hit record holds the global region ``4p + r`` (``p`` the partition, ``r``
the region in it) in bits 31:28, the hit word in bits 27:4 and the label in
bits 3:0.

Records of any other kind carry ``addr = 511`` with a non-zero run in the
hit-word position, which no well-formed hit can have.

=====================  ============================================================
Kind                   Layout
=====================  ============================================================
hit                    [31:28] region, [27:4] hit, [3:0] label
merge, first slot      [31:28] region of the new hit, [27:24] target region,
                       [23:15] 511, [14:13] 1, [12:4] ts of the new hit,
                       [3:0] label of the new hit
merge, second slot     [31:30] 0, [29:15] after mask, [14:0] before mask
                       (bit ``n`` names label ``n``)
fill                   [23:15] 511, [14:13] 3, all other bits 0
=====================  ============================================================

A merge record fills a whole word, first slot then second. Every other word
holds either two hit records or one hit record in the first slot and a fill
record in the second. The two hit records can be of one region, of two regions
of one partition or of regions of two partitions, and when both are of one
region the older one is in the first slot. A hit record leaves with a fill
only when the event builder holds no second hit record and has granted no
partition that could bring one. Run code 2 is reserved.

Order at the output:

- hit records of one region leave in the order in which their hits were
  accepted;
- every merge record leaves before the hit record of the hit that caused it;
- between regions, and among merge records, the order is free.

Pipeline and latency
--------------------

Nothing after a port handshake stalls. Counting the handshake edge as stage
0, a hit is decoded in stage 1, processed by the window (compare, label,
write-back) in stage 2, and its merges are formed in stage 3. The window of a
region updates at the end of stage 2, so a hit accepted in the next cycle
sees it. A hit leaves its ring to the output only when one of these holds:

- the region's newest timestamp is ``W`` or more crossings past it;
- the ring holds 240 or more hits, counting those in stages 0 to 3;
- the region has reached its idle limit, or a BIST start is draining it.

A border merge record reaches the event builder's merge input at most six
cycles after the handshake of the hit that caused it.

Idle limit
----------

Each region counts the cycles in which its ``mx_valid`` is low, and restarts
the count at every handshake, reset and BIST end. Every cycle of a BIST hold
counts, with ``mx_valid`` high or low, since the hold closes the ports.
Outside a hold, a cycle with ``mx_valid`` high and ``mx_ready`` low does not
count, so back-pressure never clears a window. The count stops at
``idle_limit``.

When the count reaches ``idle_limit``, the region clears its window and its
merge suppression, and releases every hit in its ring. This idle clear happens
once until the count restarts. It keeps the label table and the newest
timestamp, so every label stays busy until its last hit is ``W`` or more
crossings older than a new hit, as described in Matching and labels. A hit of
the region after the clear never matches one of its hits from before it, even
one that it touches. A neighbor's hit accepted in the cycle in which the count
reaches ``idle_limit`` still finds the old window, and one accepted later
finds it empty. Hits that the region accepted before that cycle are still
processed against the window as it stood and keep their labels and merge
records. The clear follows them down the pipeline, so it removes them from the
window as well, and they leave the ring with the other released hits.

No hit expires the kept labels while the region is quiet, and their ages are
taken modulo 512 when the next hit comes. A label whose last hit lies a whole
number of wraps (512 crossings each) plus less than ``W`` crossings before a
new hit therefore reads as busy, unless the new hit is a jump. The hit then
takes another free label, or label 15 if all fifteen read as busy, and
``UNCLUSTERED`` counts it.

A count at or above a newly applied ``idle_limit`` has reached it. The region
then clears in the first cycle after the capture that has no handshake, unless
it has already cleared since the count last restarted. A raised
``idle_limit`` lets a count that stopped at the old limit run on to the new
one, with no second clear.

``idle_limit`` is counted in core cycles, while timestamps count crossings,
whose period ``T`` is set by the system. ``idle_limit`` must be below the
number of core cycles in 256 crossings, that is ``256 T / 7.5 ns``. The reset
value of 512 cycles meets this for a crossing period of 15 ns or more. The
logic works with any value from 1, but a hit after a clear never matches one
from before it. ``idle_limit`` must therefore exceed the number of cycles with
``mx_valid`` low that the matrix can leave between two hits of a region that
touch and lie less than ``W`` crossings apart. An ``idle_limit`` of 0 turns
the idle clear off.

Back-pressure does not run the count. A port that takes no hit while its
``mx_valid`` stays high therefore keeps the region's window, labels and merge
suppression for as long as the stall lasts. Results are exact only while
successive well-formed hits of a region are less than 512 crossings apart,
unless a reset or a BIST comes between them. When an idle clear comes between
them, a longer gap affects only the label ages above. Without one, a new hit
can match window entries a whole wrap older, and a merge can be suppressed by
one sent a wrap earlier. Hits are offered less than 128 crossings after their
crossing, so a port that stays closed for more than 384 crossings can already
break this. The serializer must not stall the output that long, or else the
matrix must lower ``mx_valid`` of a closed port for ``idle_limit`` cycles
during the stall. The neighbors of a closed region go on comparing against its
window, so the condition on neighboring regions in Time and the window must
hold during a stall as well.

Ports of ``hcl_top``
--------------------

=====================  =====  =====================================================
Port                   Dir    Meaning
=====================  =====  =====================================================
``clk``                in     core clock, 133 MHz
``rst_n``              in     core reset, asserted low asynchronously
``ring_clk``           in     register ring clock, 20 MHz, asynchronous to ``clk``
``ring_rst_n``         in     register ring reset, asserted low asynchronously
``ring_in``            in     ring serial input
``ring_out``           out    ring serial output
``mx_valid[15:0]``     in     region ``r`` offers a hit
``mx_hit[383:0]``      in     hit of region ``r`` in bits ``24r+23`` to ``24r``
``mx_ready[15:0]``     out    region ``r`` accepts; driven by a register
``ser_valid``          out    output word offered
``ser_data[63:0]``     out    output word
``ser_ready``          in     the serializer takes the word
``scan_en``            in     scan shift enable
``test_mode``          in     test mode: resets from the pins, clock gates open
``scan_in[79:0]``      in     scan chain inputs
``scan_out[79:0]``     out    scan chain outputs
=====================  =====  =====================================================

A matrix transfer happens at a rising edge of ``clk`` where ``mx_valid[r]``
and ``mx_ready[r]`` are both high. ``mx_valid`` may fall before a transfer,
and the hit is then not taken. An output transfer happens at a rising edge
where ``ser_valid`` and ``ser_ready`` are both high. Once ``ser_valid`` is
high, ``ser_valid`` and ``ser_data`` hold until the word is taken or a core
reset. When the serializer is always ready and the rings of two or more
regions keep hits that may leave, the output settles to one word in every
cycle, with two hit records in each word that holds hits. This holds however
other partitions start and stop sending, since the event builder grants a
partition only when its ``rec_next`` shows a word for that cycle.

Scan chains 0 to 63 are the partitions' (chain ``16p + k`` is chain ``k`` of
partition ``p``), chains 64 to 78 are the top's ``clk`` chains and chain 79 is
the top's ``ring_clk`` chain. In the RTL the scan outputs are tied low, and
the scan chains are stitched in the layout.

Ports of ``hcl_part``
---------------------

========================  =====  ==================================================
Port                      Dir    Meaning
========================  =====  ==================================================
``clk``, ``rst_n``        in     core clock and reset
``ring_clk``              in     register ring clock
``ring_rst_n``            in     register ring reset
``part_id[1:0]``          in     partition number, tied at the top
``mx_valid[3:0]``         in     region offers a hit
``mx_hit[95:0]``          in     hit of region ``r`` in bits ``24r+23`` to ``24r``
``mx_ready[3:0]``         out    region accepts; driven by a register
``rec_valid[1:0]``        out    lane 0 and lane 1 hold a record
``rec_merge``             out    the two lanes hold one merge record
``rec_data[63:0]``        out    lane 0 in bits 31:0, lane 1 in bits 63:32
``rec_next``              out    ``rec_valid[0]`` as it will be in the next cycle
``rec_hold``              in     the top does not take the lanes in this cycle
``edge_w_valid``          out    region 0 processed a hit
``edge_w_hit[23:0]``      out    that hit
``edge_w_label[3:0]``     out    its label
``edge_w_new``            out    its label was allocated by it
``edge_w_clear``          out    region 0 cleared its window (idle limit, BIST end)
``edge_w_room``           in     the top can take a border merge from region 0
``edge_e_*``              both   the same for region 3
``ring_in``                in     ring serial input
``ring_out``               out    ring serial output
``bist_*``                both   BIST bus, below
``scan_en``               in     scan shift enable
``test_mode``             in     test mode
``scan_in[15:0]``         in     chains 0 to 14 on ``clk``, chain 15 on ``ring_clk``
``scan_out[15:0]``        out    scan chain outputs
========================  =====  ==================================================

The lanes transfer at a rising edge where ``rec_valid`` is not zero and
``rec_hold`` is low. Lane 1 is only valid with lane 0. The two hit records of
a transfer are of two different regions, and the hit records of one region are
sent in the order in which its hits were accepted. When ``rec_merge`` is high
both lanes are valid and hold the first and second slot of one merge record.
The partition sends its merge records ahead of its hit records.

``rec_next`` is the value that ``rec_valid[0]`` takes at the next rising edge,
given ``rec_hold`` in this cycle: where the lanes are taken, or empty, whether
the partition's refill finds a merge or hit record; otherwise ``rec_valid[0]``
itself. It is low during a BIST clear. It leaves logic behind the rings'
registers and ``rec_hold``, not a register, and the top grants the lanes for
the next cycle only where it is high.

The edge streams leave from registers one cycle after the window update
(stage 3). ``edge_w_clear`` is high for one cycle, in the cycle in which an
edge hit processed at the same time would have been sent. A jump is signalled
by the hit itself (its step is seen by the copy), so ``clear`` is only needed
for the idle limit and is also high for a BIST end. When ``edge_w_room`` is
low, region 0 lowers ``mx_ready`` at its next update, and the same holds for
region 3 and ``edge_e_room``.

Readiness
---------

``mx_ready[r]`` is driven by a register. It is low while the core reset is
asserted, until the core has loaded its configuration after a reset, while a
BIST is held or running, and while any of these holds:

- the ring's hits plus those in stages 0 to 3 reach 240;
- the merge queue's entries plus the hits in stages 0 to 2, plus one, exceed
  its depth of six entries (an entry holds the one or two merge records of
  one hit);
- for regions 0 and 3, the matching ``edge_*_room`` is low.

``rec_hold`` from the top and ``edge_*_room`` are driven by registers of the
top. The top lowers ``edge_*_room`` while its border merge queue for that
side has fewer free entries than the border merges that can still arrive
from hits already accepted or about to be.

Register ring
-------------

The ring runs on ``ring_clk`` from ``ring_in`` through six stations to
``ring_out``: the top's west station (number 0), partitions 0 to 3 (numbers 1
to 4, that is ``1 + part_id``), and the top's east station (number 5). Each
station delays the stream by one ``ring_clk`` cycle. The line idles at 0.
A frame has 29 bits, sent in this order, and every field is sent MSB first:

========  ====  =============================================================
Field     Bits  Meaning
========  ====  =============================================================
start     1     always 1
station   4     station number; 15 is a broadcast write to every station
write     1     1 for a write, 0 for a read
address   6     register address
data      16    write data, or read data filled in by the station, MSB first
ack       1     sent as 0; set to 1 by the station that took the frame
========  ====  =============================================================

A station takes a frame addressed to its number, or a broadcast write. For a
read it replaces the data bits with the register's value as they pass. A
read of an unused address returns 0 and is acknowledged. A broadcast read is
taken by no station and returns the host's own data with ack 0. Frames must be
separated by at least one idle bit.

A frame whose start bit comes at the first or second rising edge of
``ring_clk`` after ``ring_rst_n`` rises is taken by no station. No register
changes, no station acknowledges the frame, none of it comes back at
``ring_out``, and a frame that follows it after one idle bit is taken
normally. Frames that start at the third edge or later are taken normally.
When ``ring_rst_n`` rises within the recovery or removal time of an edge,
each station's synchronizer can take the rise at that edge or at the next,
and the stations then leave the reset up to one edge apart. A frame that
starts at the second or third edge is then taken whole or by no station, and
frames from the fourth edge on are taken normally.

These edges hold in functional mode. In test mode the synchronizers are
bypassed, and every station leaves the reset at the first rising edge after
``ring_rst_n`` rises, which must meet that edge's recovery and removal times.
Frames that start at that edge or later are then taken normally, provided the
ring reset was held as the section Resets states for test mode.

Registers of every station:

=========  ================  ======  ================================================
Address    Name              Access  Meaning
=========  ================  ======  ================================================
0x00       ``ID``            r       [15:8] 0x48, [7:4] station number, [3:0] 1
0x01       ``CONFIG``        rw      [1:0] ``W - 1``, [15:4] ``idle_limit`` in core
                                     cycles, [3:2] read as 0; reset 0x2003 (``W`` = 4,
                                     512 cycles).
                                     Triplicated (partitions and west station).
0x02       ``APPLY``         rw      write bit 0 = 1: send ``CONFIG`` to the core.
                                     Read: [0] apply pending, [1] the core has
                                     loaded a configuration since its reset
0x03       ``TMR_MASK``      rw      [2:0] copies of ``CONFIG`` that a write
                                     updates; reset 7
0x04       ``SEU_COUNT``     rw      cycles in which scrubbing corrected a bit,
                                     saturating at 0xFFFF; a write clears it
0x05       ``SNAPSHOT``      rw      write bit 0 = 1: copy the core's status into
                                     the status registers. Read: [0] pending
=========  ================  ======  ================================================

Status registers of a partition (values of the last snapshot):

=============  =====================  ============================================
Address        Name                   Meaning
=============  =====================  ============================================
0x08 + r       ``UNCLUSTERED[r]``     hits of region ``r`` given label 15,
                                      saturating at 0xFFFF
0x0C + r       ``MALFORMED[r]``       malformed hits dropped by region ``r``,
                                      saturating
0x10           ``BIST_FAIL``          [3:0] ring SRAM ``r`` failed the last BIST
=============  =====================  ============================================

The west station also has:

=========  ================  ======  ================================================
Address    Name              Access  Meaning
=========  ================  ======  ================================================
0x06       ``BIST_CTRL``     rw      write bit 0 = 1: start a BIST. Read: [0]
                                     start pending
0x08       ``BIST_STATUS``   r       (snapshot) [0] running, [1] done, [2] any
                                     failure, [4:3] output FIFO SRAM 0 and 1 failed
0x09       ``BIST_PARTS``    r       (snapshot) bit ``4p + r``: ring SRAM ``r`` of
                                     partition ``p`` failed
=========  ================  ======  ================================================

The east station has ``ID`` and two status registers, with ``SNAPSHOT``:
0x08 ``WORDS_OUT`` (output words sent, modulo 65536) and 0x09
``MERGE_WORDS`` (merge records sent, modulo 65536). It has only ``ID``,
``SNAPSHOT`` and these two status registers, and its other addresses read 0.

Bits that a table does not name read as 0.

The same ``CONFIG`` must be written to all five stations that have one, for
example by a broadcast write followed by a broadcast write of ``APPLY``.

Triplication
~~~~~~~~~~~~

``CONFIG`` is held in three copies. Reads and the apply use the bitwise
majority. In every ``ring_clk`` cycle each copy that differs from the majority
is rewritten, and ``SEU_COUNT`` counts the cycle. ``TMR_MASK`` lets a test
write fewer than three copies, so that a corrupted copy can be made and its
correction observed.

Apply and status handshakes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An apply copies the majority of ``CONFIG`` into a held register and raises a
request level. The core synchronizes the request, captures the held register
in one cycle, and raises an acknowledge, which the ring synchronizes. The
request then falls, and the acknowledge follows. The held register and the
request change only while no apply is in progress (request and synchronized
acknowledge both low). A write of ``APPLY`` during an apply is remembered and
started once the apply ends. A new configuration takes effect for hits that
reach the window stage after the capture.

A snapshot works the same way in the other direction: the core copies its
counters into held registers, the ring captures them after the synchronized
acknowledge. ``BIST_CTRL`` crosses as an apply does and starts the BIST
controller once.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
every partition and in the top. In test mode the synchronizers are bypassed.
Both resets must be asserted together at power-up for at least four cycles of
each clock, with both clocks running. The two resets may be released in either
order. An ``APPLY`` or ``BIST_CTRL`` written while the core is in reset is
carried out once the core reset has ended.

Core reset alone (``rst_n``): windows, label tables, merge suppression,
pipelines, rings, merge queues, border copies and queues, the event builder,
the output FIFO and the BIST controller return to empty or idle, and every
``mx_ready`` and ``ser_valid`` is low. The ring stations and their
configuration are untouched. After the reset ends, each partition and the top
ask the ring for a reload, and the ring stations answer it as an apply of the
held register, unchanged. The ports open once the core has captured it, a few
``ring_clk`` cycles later. Counters in the core are cleared, and
``BIST_STATUS`` and ``BIST_PARTS`` read 0 after the next snapshot.

Ring reset alone (``ring_rst_n``): the stations' frame logic, ``CONFIG``
copies, ``TMR_MASK``, ``SEU_COUNT`` and status copies return to their reset
values. ``ring_rst_n`` must be held low for at least two ``ring_clk`` cycles,
or three in test mode, with ``ring_in`` low throughout. A station keeps the
last three bits of its line so that it can pass over a frame that started
while its synchronizer still held it. In test mode it reads them at the first
edge after the reset, where a bit left from before a reset of two cycles would
make it drop a frame that starts at that edge and take the frame's last bits
for a new one. ``ring_out`` is low while the ring reset is asserted, and
frames that start as it ends are taken or dropped as the section Register ring
states. The held register and the request are not changed asynchronously: an
apply in progress completes with the data it started with, and only then does
the held register return to the reset value of ``CONFIG``. The core keeps the
configuration that it has applied, so traffic goes on. A core reset after a
ring reset therefore reloads the reset value of ``CONFIG``.

BIST
----

A BIST start, from ``BIST_CTRL``, makes the top raise ``bist_hold``. A start
that arrives while a BIST runs is ignored. All
sixteen ``mx_ready`` fall in the same cycle, the rings release all their hits,
and the top waits until every partition reports ``bist_idle`` and its own
queues, event builder and output FIFO are empty and the last word has been
taken by the serializer. Then the top raises ``bist_mode`` and runs a March C-
test, with a solid and then a checkerboard data background, on all eighteen
SRAMs at once at the core clock: the ring SRAMs through their BIST ports and
the output FIFO SRAMs through their functional ports, while the FIFO holds its
own reads and writes. Each partition compares its own four SRAMs' read data
with ``bist_expect`` when ``bist_check`` is high, two cycles after the read
was sent, and keeps a sticky failure bit for each SRAM. The top compares the
two FIFO SRAMs itself. At the end the top pulses ``bist_clear``, which clears
windows, label tables, ring pointers, merge queues and suppression as a core
reset does, while the configuration and the failure bits are kept. The
counters keep their values.
``bist_mode`` and ``bist_hold`` then fall, and the ports open, again all in
the same cycle. The failure bits are read through a snapshot.

The top drives every partition's BIST inputs from registers beside the
partition and registers ``bist_idle`` and ``bist_fail`` once more before its
controller reads them. A partition's ``bist_idle`` is taken as drained only
from the seventh cycle after ``bist_hold`` rises at its pin, and its
``bist_fail`` only once the result of its last compare has arrived. The
failure bits in ``BIST_STATUS`` and ``BIST_PARTS`` are final when the done bit
is set.

BIST ports of ``hcl_part``:

=====================  =====  ================================================
Port                   Dir    Meaning
=====================  =====  ================================================
``bist_hold``          in     lower every ``mx_ready``, drain the rings
``bist_mode``          in     the SRAMs' BIST ports are selected
``bist_men``           in     memory enable, both ports
``bist_wen``           in     write enable, port A
``bist_ren``           in     read enable, port B
``bist_addr[7:0]``     in     address, both ports
``bist_wdata[31:0]``   in     write data
``bist_expect[31:0]``  in     expected read data
``bist_check``         in     compare the read data registered this cycle
``bist_clear``         in     one-cycle clear at the end of a BIST
``bist_idle``          out    pipelines, rings, queues, lanes and edge
                              registers are empty
``bist_fail[3:0]``     out    sticky failure bits, cleared at a BIST start
=====================  =====  ================================================
