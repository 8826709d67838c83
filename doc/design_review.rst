Design review
=============

The plan was reviewed before any design work, and a second set of cases was
worked through the plan later. Each row gives the failing case, its severity,
the fix in the specification or the reason for none, and the testbench run or
flow run that covers it. Testbench runs are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Merge records take output slots: one merge per 20 hits gives 1.90 hits
       per cycle, and a cluster six rows high across a border repeated one
       merge three times.
     - serious
     - Throughput is measured in hits per cycle on a workload whose clusters
       stay inside regions. Clustered traffic is measured in records per
       cycle. Repeated merges for the same label pair and generation are
       suppressed.
     - ``test=workload`` (hits per cycle), ``test=clustered`` (records per
       cycle), the repeated-merge case of ``test=directed``
   * - A label was reused while hits holding it still waited in the ring.
     - serious
     - A label is reused only when its last hit is ``W`` or more crossings
       older. The receiver separates generations by time.
     - ``test=directed`` (more than 15 clusters within ``W``, label reuse)
   * - Window entries aged by count matched a hit 515 crossings later.
     - serious
     - Entries age by timestamp, are invalid at 256 crossings, and are cleared
       by the idle limit, which is shorter than half the wrap.
     - ``test=directed`` (quiet region across the wrap)
   * - A window of eight hides a touching pair when the neighbor sends eight
       hits in between.
     - serious
     - None in the logic, because the window holds the last hits of its
       region (six, after trial synthesis). The loss is stated in the
       Interface specification and kept by the model.
     - ``test=directed`` (a neighbor that accepts six hits between two
       touching hits)
   * - A same-cycle pair of neighboring hits gave two merges.
     - moderate
     - The western hit alone compares a same-cycle pair, inside partitions and
       at borders. Neighbor compares use the windows as they stood.
     - ``test=directed`` (same-cycle pairs inside and across borders)
   * - Bounding boxes over-match runs of three or four pixels.
     - moderate
     - Decode to a first row and a 3 by 2 mask, and match on masks.
     - ``test=directed`` (L- and S-shaped runs)
   * - Ready fell after the pipeline was committed, so accepted hits had no
       ring slot.
     - serious
     - Nothing after the handshake stalls. Ready is a register computed from
       thresholds that count every hit in flight.
     - ``test=backpressure``
   * - One hit could owe 17 merge records at one border.
     - serious
     - Merge records carry label masks, so one hit causes at most two. Queue
       sizes follow from that worst case.
     - ``test=directed`` (many labels on both sides of a border)
   * - BIST started with hits in the rings sent march data as hits.
     - serious
     - A BIST start holds the ports and waits until everything is empty. A
       BIST end clears state as a core reset does.
     - ``test=bist``
   * - A ring reset during an apply changed the held configuration.
     - moderate
     - Held data and the request change only while no apply is in progress.
     - ``test=resets``
   * - The side columns carried about 520 vertical wires against 450 tracks.
     - serious
     - Partitions send only edge hit streams. The top rebuilds the edge
       windows.
     - partition placement and global route congestion, ``test=clustered``
       (border merges through the copies)
   * - The top strip left 28 um beside each FIFO SRAM and measured 44%.
     - serious
     - Top utilization is over the strip without channels, and a band of at
       least 40 um stays on each FIFO SRAM's pin side.
     - floorplan check script
   * - The region band runs above the partition average.
     - moderate
     - The band is sized from a trial synthesis of one region slice.
     - floorplan check script (band utilization)
   * - The locked cell ceilings are twice the estimates.
     - moderate
     - None: the locked figure is a ceiling on synthesized cells. The cell
       count as placed is held to the estimates by the window depth.
     - cell counts in the README's table

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - One crossing brings a region 300 hits. The ring closes the port, and
       the head never ages because no later timestamp can enter.
     - serious
     - A ring at its threshold releases its head. Idle counts only while
       ``mx_valid`` is low or a BIST drains, so a stall never clears a window.
     - ``test=directed`` (300 hits in one crossing)
   * - With ``W`` = 1, a region that had moved one crossing on cleared an
       entry that a lagging neighbor still needed.
     - serious
     - Entries are cleared only by overwrite, the idle limit, a jump or an age
       of 256 crossings.
     - ``test=directed`` (slower neighbor)
   * - A gap of more than half the timestamp range was read as a hit out of
       order.
     - serious
     - Every step is taken as 0 to 511 crossings forward, and a step of 256
       or more clears the window.
     - ``test=directed`` (gap over half the range)
   * - Ready ignored the partition's merge queues, which could overflow while
       the output was held.
     - serious
     - Each region's ready counts its merge queue's free entries against the
       hits in stages 0 to 2.
     - ``test=backpressure`` (merge storm with the output held)
   * - Label 15 acted as a real label and joined unrelated clusters.
     - serious
     - Label-15 hits enter the windows and copies invalid and cause no merge.
     - ``test=directed`` (label 15)
   * - A label mask with one timestamp could not tell which generation of a
       neighbor's label was merged.
     - serious
     - Separate before and after masks, each naming one generation.
     - ``test=directed`` (generation case)

Review of release 1.0
---------------------

Release 1.0 and the build that followed it were read against the
requirements, and the cases below were worked through the layout and the
flow. Runs 011 to 017 record the work that answered them, and run 018 the
build of release 1.1 that carries the answers.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Each FIFO SRAM brought 142 driven pins on 127 nets and 198 tied pins,
       each on a tie cell of its own, to one 703 um edge in the strip, whose
       band under the SRAM bound the strip's height.
     - serious
     - The BIST reaches the FIFO SRAMs through their functional ports (86
       pins on 83 nets), the macro's BIST pins are tied, neighbouring tied
       pins share one value where the value is free, and the floorplan
       serves each run of equal pins with one tie cell in the row under the
       pins (508 pins on 160 tie cells).
     - ``test=bist`` with its faulty SRAM, run 012 (cut-line counts at global
       route, trials d1 to e10)
   * - The rows above the partitions (26.46 um) held only the matrix pins'
       buffers and diodes and their spares.
     - moderate
     - Three rows, of which the one along the partitions' edge is removed.
     - run 012, the layout check (spare reach)
   * - The top kept a 0.5 um ring round each partition because the
       partition's metal fill ran to its outline.
     - moderate
     - The partition's fill on Metal2 and above keeps its distance to metal
       (0.45 um) from its outline as well, and the ring is gone. Metal1 fill
       still reaches the outline, since the top does not route on Metal1 and
       its rails stay a row away.
     - both levels' DRC in their whole sign-off runs (run 012)
   * - The FIFO read path from an SRAM at the strip's ends missed by 0.072 ns
       at global route (attempt c1).
     - moderate
     - The read path already ends in a register with nothing in front of
       it, and the placer had pulled that register toward its loads. The
       SRAMs now lie at the strip's two ends on the south edge with their
       pins up, each read register is placed over its SRAM's data pin, and
       the read word has a whole cycle to the middle. The strip fell from 59
       rows to 50 and the die meets its goal.
     - runs 017 (trials f1 and f2, cut-line counts) and 018 (the top's whole
       sign-off run, goals included)
   * - The BIST broadcast ran 4.3 mm in one cycle with no budget of its own
       (+0.195 ns into ``u_part0``).
     - serious
     - A register stage before each partition and before the FIFO, both
       ways, placed beside the pins it serves. Only bits 1:0 of the data
       words cross the strip, because every March word repeats that pair,
       and the controller asserts it.
     - ``test=bist`` with its faulty SRAM, ``check-bist`` on the final
       netlist, the top's sign-off timing
   * - Flat timing read with the kit's own cell Liberty missed by -0.052 ns
       behind a 0.64 ns delay cell that the tree stage had added for the
       partitions' late clocks.
     - moderate
     - Each ECO round ends, after its hold repair, by swapping such delay
       cells for the lightest cell that keeps the hold margin at every corner
       and by removing hold buffers that the margin does not need, wherever
       setup is short. The repairs read the matrix inputs' hold 0.025 ns
       later than the delivered constraints, and the ECO runs three rounds.
       All eight flat runs pass (kit Liberty: +0.107 ns setup, +0.048 ns
       hold).
     - ``check-flat-timing-*_kit`` (runs 014 and 016)
   * - The flow repaired the matrix inputs' hold 0.10 ns later than the
       delivered constraints, so its tree and ECO stages could leave them at
       -0.05 ns.
     - moderate
     - The offset became 0.025 ns, which the repairs' own margin of 0.05 ns
       covers, so that each repair leaves these inputs at least 0.025 ns
       clear of the delivered constraints, and every stage reports its hold
       against the delivered constraints alone (+0.025 ns after the tree,
       +0.091 ns at the end in run 016).
     - ``hold_sdc_wns_ns`` in each stage summary (runs 012 and 016)
   * - The hand-off set lacked the spare-cell map, the IR and density
       figures, the scan and BIST results and the top's own views.
     - moderate
     - ``make handoff`` packs them, with the top's abstract and Liberty at
       three corners, and fails on any piece that is missing, failed or
       older than its inputs.
     - ``make handoff``, ``make check-views-top``
   * - The README was long and put its figures after the status.
     - minor
     - A short README with the picture and the targets table first, and the
       build and hand-off detail in the integration manual.
     - the README
   * - Only the top's routed layout had a committed picture.
     - minor
     - The routed partition and the top's global route congestion are
       committed as pictures.
     - the integration manual, run 012
   * - Seven of the partition's mutants survived without a reason or a test.
     - moderate
     - Each has its reason, and mutant 10 is caught by a BIST run with a
       faulty ring SRAM. Three need a partition bench, which waits for the
       testbench to be released.
     - run 011

Review of the FIFO SRAMs' move
------------------------------

Moving the FIFO SRAMs to the strip's ends (run 017) changed the plan's
floorplan, so the change was reviewed apart from the work on it, from the
requirements, the plan, the changed specification and flow, and the routed
layout of the 49-row trial.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The 49-row strip left 37.80 um of rows over each FIFO SRAM, under the
       40 um that a FIFO SRAM's pin side must keep. The floorplan check had
       measured the distance to the partitions less the halo (43.25 um).
     - moderate
     - The strip has 50 rows (41.58 um of rows), and the check adds up the
       rows along each SRAM on its pin side.
     - the floorplan check (fails the 49-row layout), runs 017 and 018
   * - Six of the FIFO BIST stage's registers lay in the rows above the
       partitions, about 1,400 um from their stage, in run 016's layout as
       in the trials.
     - minor
     - The stage placement reads the partitions' lower edge as a coordinate,
       so all 77 registers lie in the strip.
     - run 017 (trial f3) and the layout of run 018
   * - The floorplan check's window of ten more points after placement had
       no derivation.
     - minor
     - Derived from the measured growth after placement (7.4 points at the
       top, 4.1 in the partition), in run 017. The window is added to the
       floorplan's own figure, which may lie two points off the target.
     - the floorplan check at the final stage of both levels

Review of the release 1.1 repairs
---------------------------------

The mends of the five design faults of release 1.1 (ring frames at the end of
a ring reset, merge suppression, the idle clear, a lowered idle limit, and
the pairing of hit records across partitions) were read against the Interface
specification and the Design specification as they stand after them, and the
cases below were worked through the RTL. One, the grant that brings nothing,
needed a change to the event builder and a port of the partition; every other
fix is in the documents. The testbench runs named below were run on the
mended RTL and pass.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Back-pressure does not run the idle count, so a port held closed with
       ``mx_valid`` high keeps its window and merge suppression. With
       ``W`` = 4, region 5 takes hit A at ts 300 and closes behind a stalled
       serializer. 513 crossings later it takes hit B, which touches A, at ts
       301. The step is 1, so B matches A and takes its label, although the
       two lie a wrap apart.
     - moderate
     - The Interface specification's section Idle limit adds a condition of
       use. Successive hits of a region must be less than 512 crossings
       apart unless a clear comes between them. Because hits are offered
       less than 128 crossings late, the serializer must not keep a port
       closed for more than 384 crossings, or else the matrix must lower
       ``mx_valid`` of a closed port for ``idle_limit`` cycles.
     - the Interface specification, Idle limit. Not covered by a testbench
       run. The testbench stops its crossing count while it holds the
       serializer, and no stall spans a wrap.
   * - The Interface specification bounded ``idle_limit`` by the core cycles
       in 256 crossings without the crossing period, and gave no lower
       bound. A limit below the quiet time between two touching hits of one
       cluster clears the window between them. The two hits then take two
       labels and no merge record joins them.
     - moderate
     - The bound is written with the system's crossing period ``T`` (below
       ``256 T / 7.5 ns``), and the reset value of 512 cycles holds for a
       period of 15 ns or more. The logic takes any value from 1, and
       ``idle_limit`` must exceed the cycles with ``mx_valid`` low that the
       matrix can leave between two hits that touch less than ``W``
       crossings apart.
     - the Interface specification, Idle limit. Not covered by a testbench
       run.
   * - The idle clear keeps the label table, and no hit expires it while the
       region is quiet. With ``W`` = 4, region 6 allocates labels 0 to 14 at
       ts 40 and goes quiet, is cleared at the idle limit, and takes its next
       hit 512 crossings later, again at ts 40. The step of 0 is no jump,
       every label reads as used 0 crossings ago, and the hit takes label
       15.
     - minor
     - None in the logic, since keeping the labels is the mend of the idle
       clear. The Interface specification's section Idle limit states that
       the kept labels age modulo 512 and can read as busy a whole number of
       wraps later, down to label 15.
     - ``test=config +seed=4`` (labels 0 and 1 read as busy by their
       timestamps after an idle clear, so the next hit at the same timestamp
       takes label 2). A full table that gives label 15 is not covered.
   * - A grant that brings nothing costs an output cycle. The builder
       granted a partition whose lanes it was taking without having seen its
       next word. With ports 1 and 5 bursting one region each and port 9
       sending a lone hit every third cycle, partition 2's second grant after
       each hit brought nothing, one record waited for its partner, and the
       output carried 1.733 hits per cycle where the rings of regions 1 and 5
       held hits that could leave in every cycle.
     - serious
     - Each partition drives ``rec_next``, its lane 0 valid of the next cycle,
       and the builder grants only partitions whose ``rec_next`` is high, so
       every grant brings a word and the record buffer has no gaps. The
       Design specification's section Throughput and the Interface
       specification's sections Ports of ``hcl_top`` and Ports of
       ``hcl_part`` describe the grant.
     - ``test=backpressure,packing +seed=2``: ports 1 and 5 with port 9 every
       third and every fifth cycle, and with the fourteen other ports at 2%
       a cycle, each measured over 1,000 cycles at 2.0000 hits per cycle; the
       RTL before the mend gives 1.732, 1.800 and 1.930. A simulation check
       in the builder stops on a grant that brings no word.
   * - "The clear also removes hits of the region that are still in the
       pipeline" could be read as dropping them from the output. The clear
       is piped behind them. With ``idle_limit`` = 1, a hit accepted at edge
       ``k`` is labelled and written to the window at edge ``k + 2``, and the
       clear empties the window and releases the ring, that hit included, at
       edge ``k + 3``.
     - minor
     - The sentence in the Interface specification's section Idle limit now
       says that hits accepted before the count reaches the limit are
       processed against the window as it stood and keep their records, and
       that the clear then removes them from the window and releases them.
     - the Interface specification, Idle limit. Not covered by a testbench
       run. A hit is still in stages 0 to 3 when the count reaches the limit
       only for limits of 1 to 3, and the lowest non-zero limit that a run
       applies is 10.
   * - "Two hit records, of one region or of any two" and "a hit record in
       lane 0 is older than one in lane 1 of the same region" suggest that
       one transfer can carry one region twice. A partition takes its two hit
       records from two different rings, and the event builder pairs records
       of one region only across transfers.
     - minor
     - The Interface specification now says that a word's two hit records
       can be of one region, of two regions of one partition or of two
       partitions, with the older record of one region in the first slot,
       and that the lanes of one transfer hold two different regions.
     - the Interface specification, Records and output words and Ports of
       ``hcl_part``. Every run of the design's testbench checks the order of
       each region's records, first slot before second.
   * - The rule that frames starting at the first two ``ring_clk`` edges
       after the ring reset are dropped holds only behind the reset
       synchronizers, which test mode bypasses. There a station leaves the
       reset at the first edge. After a ring reset of two cycles, the oldest
       of the three line bits that a station keeps can come from before the
       reset, and the station then drops a frame that starts at the first
       edge and takes its last bits for a new frame.
     - minor
     - The Interface specification's sections Register ring and Resets state
       that in test mode frames are taken from the first edge after the
       rise, which must meet that edge's recovery and removal times, and
       that ``ring_rst_n`` must then be held low for at least three cycles.
     - ``test=resets +seed=3`` covers functional mode, early and late
       synchronizers included. Test mode is not covered, since the
       testbench holds ``test_mode`` low.
