Mends of release 1.1, laid out and put to sign-off
==================================================

This run lays out once the mends of the five design faults of release 1.1
(ring frames at the end of a ring reset, merge suppression, the idle clear,
a lowered idle limit, and output words that pair hit records of different
partitions), with the south supply taps brought to the die edge and the
kit's extra DRC rules on the top, and runs the whole sign-off of both levels
on it. The build folder started empty. The stages ran by ``make`` from the
committed sources as the trials below mended them, and ``make signoff`` ran
on commit 7ef104c. The top's failures there led to a mended grid, which was
laid out again and read by part of the sign-off groups.

Setup at the idle compare
-------------------------

The layout of commit a309d96, the first with all mends, missed setup in the
flow's own timing, by 0.312 ns in the partition and 0.345 ns at the top::

    mx_valid -> idle_counting -> idle_next (12-bit increment) -> idle_next >= cfg_idle_limit -> idle_done

The mend of the lowered idle limit had turned an equality into an
at-or-above compare behind the increment, and ``mx_valid`` arrives late from
the port. Commit aadecb6 computes the increment and both compares from
registers alone, and ``mx_valid`` only selects among them: the next count
reaches the limit when the count already does, or when it counts and is one
below. The count stays below 4,095 whenever it counts, so the function is
unchanged. The directed and config benches passed on it before the layout.

The top's strip
---------------

The event builder's pairing added 37,800 um2 of cells to the strip, whose
utilization at the floorplan rose from 49.4% (run 018) to 53.6%. The top's
layout was then tried four times in the one build folder, each from the
stage that the change touched. The figures are the flow's own, with the slow
corner's setup and the fast corner's hold.

=====  ======================  =========  =====================  ===============  ==================
Trial  Flow                    Place WNS  Global route           Router           Final
=====  ======================  =========  =====================  ===============  ==================
t1     commit aadecb6          +0.528     14 gcell edges short   1 short          stopped: the
                                          of tracks, clock                        extraction refused
                                          rules dropped                           the short
t2     router called again     (t1)       (t1)                   1 short after    not run
                                                                 four calls
t3     placement blockage      +0.589     1,332 edges over       clean            +0.362 ns,
       over the north rows                adjusted capacity,                      +0.146 ns, one
                                          none short                              output driver
                                                                                  100.8 um away
t4     port buffer step in     (t3)       (t3)                   clean            +0.339 ns,
       the routed repair                                                          +0.137 ns, all
                                                                                  checks pass
=====  ======================  =========  =====================  ===============  ==================

The short of t1 lay on TopMetal1 over partition 1, near the north edge,
between the reset and data nets of ten edge-copy registers of the middle
border compare. Global placement had put them in the three rows above the
partitions, which are kept for the matrix pins' buffers, their diodes and
the spares, 1.4 mm from their logic, since the strip was full. The router
said that a further call goes on from its wires, but three more calls kept
the short (t2; the loop stays in the flow, commit 08c7e02). A placement
blockage over those rows now stands through both global placements and is
taken away before the port buffers go in (commit e0cd159). Global routing
then kept every clock's non-default rule (t1 had dropped it on the clock
nets to ease congestion), and the router finished clean.

In t3 the repair round on the routed top put a hold buffer between
``ser_data[60]``'s output buffer and its pin. That buffer stayed 100.8 um
from the pin, over the floorplan check's reach of 100 um, which keeps the
views' clock to output true. The round now runs the port buffer step before
its legalization, as the tree and global route stages do (commit 6879e30).

The floorplan check had failed the top's placement in every trial, at
64.9% (t1) and 63.3% (t3) against a window of 62%. The window was ten points
over the target, while its derivation (run 017) is a growth after placement
and the floorplan may lie two points off the target. It is now added to the
floorplan's own figure (commit afc83f2), and the top grew 9.7 points in t3.
The check fails with a floorplan def cut to 2,000 cells and with none.

.. figure:: images/019-hcl_top-congestion.png
   :width: 700
   :alt: gcells of the top's global route over their capacity

   The south part of the top (up to 300 um) at t4's global route, drawn by
   ``scripts/congestion_map.py`` from the stage's congestion report: each
   gcell over its adjusted capacity from yellow (just over) to red (twice or
   more). The crowding lies under the west end of partition 2, round the
   event builder and the middle border compare.

Mutants
-------

The mends changed the draws of both levels' mutant groups. On this RTL
before the new tests, the top's group caught 25 of 30 (24 by the design's
testbench alone). Commit 186239f adds two checks to the directed test of the
design's testbench, although its message places the second in the bist
test:

- a run of border merges naming the target's label 3 in the after mask,
  which are never suppressed, through all eight entries of each border queue
  at every partition border and both ways (kills mutant 6, bit 31 of a
  stored queue entry stuck at 0);
- a BIST start on the idle design that finds the edge at which the hold
  closes the ports, and a second start that meets a hit at that edge in four
  ports, a touching pair across a partition border among them. Every
  ``mx_ready`` must fall and rise at one edge, every record from before the
  BIST must leave before the ports open, and the BIST status must read
  0002 (kills mutant 16, the controller's wait before it takes the idle
  flags, which only the BIST start bench caught before).

Both were seen to fail on hand-made copies of their mutants. The top's group
then caught 26 of 30, all by the design's testbench. Its survivors, read in
the RTL and not tested:

=======  ================================  =====================================
Mutant   Change                            Reading
=======  ================================  =====================================
12       a BIST clear sets bit 5 of an     equivalent: the region's edge clear
         edge copy's valid bits            clears it two cycles later, before
                                           the ports can open
15       the top's idle flag ignores the   equivalent: a hit stays counted in
         border compares                   its partition until its merge is in
                                           the border queue, which the flag
                                           covers
29       an upset counter stops at 0xEFFF  reachable only after 61,440
                                           corrections (92 ms of ring clock);
                                           the probe run of ``config``, built
                                           apart from sign-off, catches it
32       a window's newest timestamp is    equivalent: after a reset the
         never reset                       window, labels and ring are empty,
                                           so a jump on the first hit changes
                                           nothing
=======  ================================  =====================================

The partition's group caught 26 of 30 before and after the new tests, one
of them (mutant 10, a BIST compare's fail bit stuck at 0) only by the
partition's extra bench, whose BIST run holds a bit of a ring SRAM of the
partition under test. Its survivors 5, 6, 23 and 24 were not read further.

Results
-------

``make signoff`` ran on commit 7ef104c. The partition passed. The top's run
failed on two checks, and ``make signoff`` was then stopped before the check
of the top's views and the own checks: its next step had started to lay out
the top again with the mend of the first failure, which had been committed
meanwhile.

=====================================  ====================  ======================
Check                                  ``hcl_part``          ``hcl_top``
=====================================  ====================  ======================
Whole run                              SIGNOFF PASS, 29      SIGNOFF FAIL, 28
                                       passed                passed, failed: ir,
                                                             drc
Setup, slow corner                     +0.261 ns (run 018:   +0.389 ns (+0.283)
                                       +0.355)
Hold, fast corner                      +0.040 ns (+0.078)    +0.113 ns (+0.125)
Static IR drop                         0.039%                0.833% VSS, 0.668% VDD
                                                             (0.713%)
Die area                               1,924,407 um2         9,008,953 um2
Mutants over all modules               26 of 30              26 of 30
Power, workload                        32.1 mW               168.8 mW
=====================================  ====================  ======================

::

    SIGNOFF PASS hcl_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL hcl_top (not signed off): 28 passed; failed: ir, drc; not applicable: frozen, rebuilt, faults, record
            fail drop/VSS: 0.83342 % (at most 0.8), 10 mV at u_part2 (3523.52, 886.205)
            fail rule/Slt.c.TM2: 3 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (963.78, 25.89) in hcl_top, (2846.34, 25.89) in hcl_top, (4683.90, 25.89) in hcl_top

The top's DRC ran the kit's main and extra rules, and ended 5,684 s into the
run. Its
only markers outside the partitions are Slt.c.TM2 on the three VDD south
taps. The extra rules also reported two M2.d and two M4.d markers (minimum
area) on via pads 1.5 to 2.5 um inside the partitions' south edges, where the
check reads the partitions' GDS only in a band round their outlines; the
check leaves those inside the partitions, which passed in the partition's
own run, out of its verdict. The excerpts are in ``runs/signoff/019-*``.

Drop and taps
-------------

VSS drops about 2 mV more than VDD everywhere, already 3 mV next to its
south taps, against 1.7 mV for VDD. The VSS southmost strap on TopMetal2 lies
under the VDD taps, which cut it into four pieces: each VSS tap feeds one
piece from one end, through a junction as narrow as 12 um, and the piece
between the middle and the east VDD taps has no tap. With three south taps a
rail, as the requirements set, one piece always goes without, so the current
has to spread through the upper straps. Commit 2576ac1 widens the top's
TopMetal2 straps from 6 to 10 um at the same pitch, and commit c372ec9
narrows the taps to 28 um, under the width at which Slt.c.TM2 asks for
slits. Layouts of both, from the top's floorplan on with the same partition,
were read by the sign-off command's power and drop checks alone:

=========================  ===========  ==========  ==========  =============
Top grid                   Setup, flow  VSS drop    VDD drop    Router
=========================  ===========  ==========  ==========  =============
6 um straps, 40 um taps    +0.339 ns    0.833%      0.668%      clean
(whole run)
10 um straps, 40 um taps   +0.326 ns    0.613%      0.518%      clean
10 um straps, 28 um taps   +0.365 ns    0.620%      0.545%      clean
=========================  ===========  ==========  ==========  =============

The levels' drops then add to 0.659%, and to 0.824% at 1.25 times peak,
against 2%.

Layout of the mended grid
-------------------------

The top was laid out again on commit c372ec9 in the build folder of this
run, with the partition of the whole run, and read by ``signoff run
--only`` with the layout, timing, power and drop groups (size, placement,
structure, grid, antenna, crossings, parasitics, equiv, electrical, slack,
corners, clocks, exceptions, constrained, sdc, power, macros, routing, ir).
All passed: setup +0.364 ns at the slow corner, hold +0.146 ns at the fast
one, drop 0.620% on VSS and 0.545% on VDD. The ir group failed only on the
pending row of the drop, since nothing failed under it, and commit 65b96ec
removes the row. LVS, run apart on the merged GDS, passed too (11 of 11 items). The floorplan check and the layout check pass on
this layout (placement at 63.1% against a window up to 63.6%, the farthest
cell 122.8 um from a spare group). The excerpt is
``runs/signoff/019-hcl_top-partial.txt``.

What stays open
---------------

The top is not signed off. Its layout of commit c372ec9 needs a whole
sign-off run, which reads the new taps with the extra DRC rules and the
drop with the wider straps (the whole run of commit 7ef104c took 95 minutes
on this machine); the
check of the top's views, the own checks (scan, reset and BIST on the final
netlists, flat timing, the drop sum, metal density), the release runs and
the hand-off set follow it. None of them ran on either top layout of this
run, so flat timing, the netlist checks and the metal density of the merged
GDS are unread here.

At a release the partition counts 25 of 30 mutants, under 85%, since the
design's BIST run of the partition level holds no SRAM bit and only the
partition's extra bench catches mutant 10. The top's four surviving mutants
and the partition's four were read as above, and have no tests.

The design's ``make bench-rtl`` with ``+sram_fault`` fails in the simulator
as the project runs it, because ``tools/sim.mk`` builds the bench with the
kit's SRAM model rather than the testbench's own, which holds the fault; the
sign-off bench, which reads the testbench's model, passes that run. This was
seen and not mended.
