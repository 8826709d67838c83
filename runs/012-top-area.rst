Top area recovery
=================

Release 1.0's top was 3.5% over its die area goal, with a strip of 62 rows
under the partitions where the goal allows 54 rows for the strip and the
rows above the partitions together (47 for the strip with the 7 rows above
that release 1.0 kept). This run took four lines of work against the strip's
height and judged each at global route, with the congestion report and the
count of nets that cross vertical cut lines beside each FIFO SRAM
(``scripts/cut_lines.py`` on the global route's guides).

What changed
------------

- The FIFO SRAMs' BIST runs through their functional ports, and their BIST
  pins are tied. Each FIFO SRAM now has 86 driven pins on 83 nets (142 on
  127 before) and 254 tied pins, whose values were chosen so that
  neighbouring pins match wherever the value is free. ``flow/sram_ties.tcl``
  finds the tied pins by query and serves each run of equal neighbouring
  pins, up to the fanout limit of 8, with one tie cell in the row under the
  pins: 508 pins on 160 tie cells, where there had been 198 tie cells a
  SRAM placed freely.
- The BIST broadcast passes a register stage before each partition and the
  FIFO, both ways, and ``flow/bist_stages.tcl`` places each stage's
  registers in a block of rows under the middle of the partition's BIST
  pins, or beside the FIFO SRAM that lies there. Only bits 1:0 of the March
  data words cross the strip, since every word repeats that pair, and the
  controller asserts it. The assertion was seen to fail on a copy of the
  controller whose checkerboard word was ``0xaaaa_aaa8``.
- The partition's fill on Metal2 to Metal5 keeps 0.45 um from its outline,
  as it does from its own metal (measured on the signed-off GDS: 0.45 um
  from the edge to the nearest fill, where it had come to 0.21 um), so the
  top's 0.5 um ring round each partition is gone. Metal1 fill still reaches
  0.21 um from the edge (see Metal1 density below).
- Three rows above the partitions replace the seven, and the row along
  each partition's north and south edge is removed, since its rail would
  lie on the outline. The two rows left hold the matrix pins' buffers, the
  hold buffers and delay cells on those paths, their diodes and the spares
  that cover them (2,156 cells in the routed top).

Trials
------

Each trial ran from the floorplan through global route with the RTL and
flow of commit 6baa445 or later (d1 with release 1.0's RTL), the partition
of release 1.0 and pins planned for the outline. "Short" counts the gcell edges with more wires than
free tracks after the global route's repairs, which was 0 in release 1.0.
Utilization is the cells' area at the floorplan (430,091 um2 with scan
flops, 414,062 um2 for d1) over the strip less the SRAMs, computed by hand
by the floorplan check's rule. The check itself gave 40.5% on the kept
outline's floorplan.

=====  ======  =====  ==============================  ============  ==========  ============
Trial  Strip   Band   Change                          Utilization   GRT WNS     Global route
=====  ======  =====  ==============================  ============  ==========  ============
d1     51      44     rows above and ring only,       46.3%         not read    failed, 708 nets
                      release 1.0's RTL                                          on 458 tracks
d2     51      44     the RTL of this run, ties,      48.1%         not read    failed, 768 nets
                      stages                                                     on 458 tracks
e3     51      44     as d2, band under the SRAMs     48.1%         not read    failed across
                      filled to 30% at most                                      14% of the die
e5     55      59     as e3                           43.9%         -7.472 at   failed
                                                                    the tree
e4     55      59     as d2                           43.9%         +0.094      20 short
e9     56      59     as d2, 10.45 um over the SRAM   43.0%         +0.163      87 short
e7     56      63     as d2                           43.0%         -0.791      28 short
e6     57      66     as d2                           42.1%         -0.246      10 short
e10    57      63     as e8, SRAMs 37.8 um outward    42.1%         -0.232      20 short
e8     57      63     as d2, 10.45 um over the SRAM   42.1%         -0.584      2 short
=====  ======  =====  ==============================  ============  ==========  ============

The strip of 51 rows that the goal allows failed global route in d1, with
708 nets for 458 tracks across the edges of the band under SRAM 0, and in
d2 with the RTL and ties of this run (768 nets). The cut-line counts show
why the SRAM pin edge was not the binding demand. Across a vertical line
beside each SRAM's inner end about 500 nets cross the strip, between the
event builder, border compare 1 and the FIFO in the middle and the western
and eastern halves, and beside the SRAM the strip has only its band and the
Metal5 tracks over the SRAM to carry them.

=====================  ==========  ==========  ==========  ==========
Nets across the strip  SRAM 0      SRAM 0      SRAM 1      SRAM 1
                       west side   east side   west side   east side
=====================  ==========  ==========  ==========  ==========
release 1.0, 62 rows   462         527         511         387
d1, 51 rows            433         460         499         397
d2, 51 rows            460         511         517         394
e8, 57 rows            397         497         517         287
=====================  ==========  ==========  ==========  ==========

In d1, 104 of the 433 nets on SRAM 0's west side belonged to the BIST
broadcast; after the data pair and the stages of d2 they were 52, but the
nets of the border compares' logic that the placer spread under the SRAMs
rose by as many (classified by the registers and ports each net reaches
through buffers). Keeping the band under the SRAMs sparse with a placement
blockage at 30% (e3, e5) drove the placer to spread cells elsewhere and broke
both the placement's timing (-7.472 ns) and the global route across 14% of
the die, so it was dropped.

Of the strips that passed global route, 57 rows with 10.45 um between each
SRAM and the partitions (e8) left the fewest gcell edges short (2), and was
routed in full at commit 28ef72a. Detailed routing ended clean after 41
iterations, counting the reroutes after antenna repairs (6,121 violations
after the first), against 18 counted alike in run 010. The final stage's first ECO round then rerouted 1,332 nets and left 43
violations, 40 of them shorts on Metal5 and TopMetal1 over the two SRAMs, and
the second round's extraction refused the shorted layout. The ECO's changes
need the over-SRAM tracks that the route had used up, so the strip of 57 rows
does not close.

Strips of 58, 59 and 61 rows then ran through the whole flow in separate
checkouts, each with the band and gap given below.

=====  =====  ======  ======  ======================================================
Strip  Band   Gap     Die     Result
=====  =====  ======  ======  ======================================================
57     63.0   10.45   +1.4%   global route 2 short; ECO round 1 left 43 violations,
                              round 2's extraction refused the shorts
58     63.0   14.23   +1.6%   detailed route at 32 violations after 18 iterations,
                              stopped
59     66.8   14.23   +1.9%   clean: detailed route 0 after 10 iterations, both ECO
                              rounds clean, +0.223 ns setup and +0.120 ns hold
61     70.6   18.01   +2.4%   global route failed: the gap held two rows of cells,
                              which drew logic under the partitions' pins
=====  =====  ======  ======  ======================================================

Band and gap are in um, and the die is against the goal. The strip of 59
rows was kept (commit e1e2937). Its gap holds no row, since a single row
there falls under the least height of a row area (7 um) and is cut, while
the 18 um gap of 61 rows kept two.

.. figure:: images/016-hcl_top-congestion.png
   :width: 700
   :alt: gcells of the top's global route over their capacity

   The south part of the top (up to 300 um) at the kept outline's global
   route, drawn by ``scripts/congestion_map.py`` from the stage's congestion
   report of run 016's build of this outline (917 entries): partitions and
   SRAMs in grey, each gcell over its capacity from yellow (just over) to red
   (twice or more). Of this run's report's 1,034
   entries, 688 lie in the band under the SRAMs (491 horizontal) and 275
   over the SRAMs (250 vertical, where TopMetal1 is the only upright layer
   that the SRAM leaves free).

Stage figures of the kept outline, setup at the slow corner and hold at the
fast one, with the hold read against the delivered constraints alone in the
last column (``hold_sdc_wns_ns``):

===========  =========  =========  ===============
Stage        Setup      Hold       Hold, SDC alone
===========  =========  =========  ===============
placement    +0.546     n/a        n/a
clock tree   +0.234     +0.051     +0.051
global       +0.169     +0.068     +0.068
final        +0.223     +0.120     +0.120
===========  =========  =========  ===============

The matrix inputs are now repaired against the delivered constraints, so
the top holds 477 delay cells where release 1.0 held 394. The ECO swapped
42 delay cells in its first round and 45 in its second for lighter ones
(release 1.0: one or two buffers), and the smaller cells now make up more of
them (103, 181 and 193 of ``dlygate4sd1``, ``sd2`` and ``sd3``, against 48,
94 and 252).

Metal1 density
--------------

The first merged GDS of the kept outline failed the project's density check
on Metal1, 33.1% of the chip against the kit's window of 35% to 60%
(release 1.0: 36.4%). The partition's Metal1 fill had fallen from 105,094
to 39,435 um2, because most of it lies in the margin between the partition's
outline and its rows, which the fill's new distance from the outline left
too narrow. The top routes on Metal2 and above, and its Metal1 rails stay a
row away from the partitions, so the fill keeps its distance from the
outline on Metal2 to TopMetal2 only, and Metal1 fill reaches the edge as
before. The whole sign-off run of the top that had started on the first GDS
was stopped, and both levels were signed off again on the new fill.

Net names
---------

The second whole run of the top reported in its first minutes that seven
groups (rtl, structure, crossings, equiv, power, ir and one gate-level run)
could not read the final netlist, and that the parasitics group found 32 nets
without parasitics, all of them ``sram_tie_<n>``. It was stopped.


::

    ERROR rtl  error run: ... final.v:130260: ERROR: Failed to detect width for identifier \sram_tie_...
    FAIL  parasitics  32 of 30697 loaded nets have no or partial parasitics (unrouted or open?): sram_tie_115, ...

Where synthesis had shared one tie cell between two runs of pins,
``flow/sram_ties.tcl`` made a tie cell and a net of one name for the second
run, and a Verilog netlist cannot hold an instance and a net of one name. The
final stage already renames nets that share a port's name, and it now renames
a net that shares an instance's name as well (``_net``). Only the final stage
and the GDS were made again, on the same routed database. The tie script
itself still names both alike, since changing it would lay out the top anew.

Sign-off
--------

Both levels were signed off in the working checkout of the kept outline,
whose build had the partition of release 1.0 with the new fill, not from a
clean checkout, and ``make release`` was not run.

=========================  ==============================  ================================
Figure                     Partition                       Top
=========================  ==============================  ================================
Verdict                    ``SIGNOFF PASS``, 29 passed     ``SIGNOFF FAIL``, 28 passed,
                                                           goals open, mutants failed
Setup, slow corner (ns)    +0.327                          +0.154 (run 010: +0.193)
Hold, fast corner (ns)     +0.070                          +0.126 (run 010: +0.086)
Static IR drop             0.049%                          0.610% (run 010: 0.588%)
Mutants, all modules       27 of 30 (26 by the design's    25 of 30
                           bench alone)
Die area (um2)             1,924,407                       9,201,087 (goal 9,031,000)
=========================  ==============================  ================================

The top's DRC, with the kit's density deck, passed without the ring round
the partitions. Its mutants were listed as pending (``hcl_top:mutants``) only
after the run had started, so the run counted them as failed. Its new
survivor 15 (``wait_count != 4'd9`` stuck at 0 in the BIST controller) lets
the controller take the partitions' idle flags in the first cycles of a hold,
which only a BIST started while a port still accepts a hit can show, and the
held testbench never does that. The levels' drops add to 0.824% at 1.25 times
peak, against 2% (``make check-ir``). The own checks of scan, reset and BIST
on the final netlists, the layout checks of both levels and the density check
(every layer inside its window, Metal1 at 36.4%) passed, and ``make handoff``
packed the set with the top's views checked against the layout. The layout
checks found decap at 6.00% of the rows on both levels and the farthest cell
140.1 um (partition) and 137.7 um (top) from a spare group, against 150 um.

::

    SIGNOFF PASS hcl_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL hcl_top (not signed off): 28 passed; failed: mutants; open: goals; ...
    ir sum: ok, 1.25 x 0.659% = 0.824%, limit 2.0%

Flat timing
-----------

``make check-flat-timing`` on the sign-off extractions of both levels:

==================  ================  ================
Run                 Setup (ns)        Hold (ns)
==================  ================  ================
func, slow          +0.051            +0.314
func, fast          +1.417            +0.070
shift, slow         +5.924            +0.314
shift, fast         +6.912            +0.070
func, slow_kit      -0.121            +0.281
func, fast_kit      +1.292            +0.049
shift, slow_kit     +5.903            +0.281
shift, fast_kit     +6.899            +0.048
==================  ================  ================

The kit's Liberty run misses by more than in run 010 (-0.052 ns). Its worst
path runs from ``mx_valid[10]`` through five ``buf_1`` hold buffers into
``u_part2``'s region 2 idle counters. With the matrix inputs now repaired
against the delivered constraints, the tree stage's hold repair pads them
for the partitions' clocks, which that stage sets 0.26 ns late for the
growth that routing brings, and the ECO's swap left buffers where it
removed delay cells. Repairing those inputs' hold only once the
partitions' clocks stand after routing was not tried.

Not done
--------

- The registered FIFO read path was not tried: the SRAMs stay beside the
  event builder, where the read path closes.
- The BIST stages' budget is stated in the specification and held by the
  top's timing through the partitions' views, with no constraint of its own.
- ``flow/sram_ties.tcl`` still names a new tie cell and its net alike; the
  final stage renames the net.
- The top's supply taps stand in its sign-off configuration as figures that
  must follow the outline by hand.
- After the top was laid out, a comment and the new ``sram_gap`` setting
  were added to the top's settings, and the net rename in the final stage
  changed the partition's final stage as well, whose views and GDS were not
  made again. The next ``make`` therefore lays out the later stages of both
  levels once more, with the same result expected but not yet seen.
