Grants by the next word, laid out and put to sign-off
=====================================================

This run mends the event builder's grant, which lost an output word for each
grant that brought nothing, lays out both levels once more with it, and runs
the whole sign-off of both, the top with the kit's extra DRC rules and the
grid of commit c372ec9. The build folder started empty, and every stage ran
by ``make`` from the committed sources.

The grant
---------

A partition refills its lanes in the cycle they are taken, and the grant
(``rec_hold``) is a register, so the builder granted a partition whose lanes
it was taking without having seen its next word. After a partition's last
record that grant brought nothing: one hit record came where two were
granted, and the output missed a word. Three cases were added to the packing
test (commit 7344117), each measured over 1,000 cycles after 300 cycles that
fill the rings of the bursting ports:

================================================  ===============  =======
Ports                                             Before the mend  After
================================================  ===============  =======
1 and 5 bursting, 9 every third cycle             1.7320           2.0000
1 and 5 bursting, 9 every fifth cycle             1.8000           2.0000
1 and 5 bursting, the fourteen others at 2%       1.9300           2.0000
================================================  ===============  =======

Hits per cycle, ``+test=packing`` by the simulator on the RTL of commit
55a08ac (before) and 6d0a57b (after). Over 2,000 cycles the figures before
were 1.7330, 1.8000 and 1.9270.

Each partition now drives ``rec_next``, the value that ``rec_valid[0]``
takes at the next edge given ``rec_hold``, and the builder picks its grants
among the partitions whose ``rec_next`` is high (commit 6d0a57b). Every grant
brings a word, so the record buffer's gap and shift logic went, and a
simulation check in the builder stops on a grant that brings none; no bench
run met it.

The partition
-------------

The first layout budgeted ``rec_next`` with the lanes (4.5 ns out), which
left 1.0 ns from ``rec_hold`` (2.0 ns in). The feedthrough has 0.93 ns of
cells, and with the 0.2 ns uncertainty and the launch clock 0.19 ns later
than the capture clock at the mean arrival, the partition's final timing
ended at -0.319 ns::

    rec_hold (in) -> input buffer -> nand2 -> and2 -> nand2 -> nor2 -> a21oi -> inv -> inv -> output buffer -> rec_next (out)

The grant logic after ``rec_next`` at the top is a few gates, so commit
64613a2 gives ``rec_next`` 3.5 ns at the top and leaves the partition 2.0 ns
after ``rec_hold``. The partition then ended at +0.239 ns setup and +0.033 ns
hold in the flow's own timing, 48,255 cells.

The top
-------

The top's first layout on the new partition failed the floorplan check at
placement: 63.49% against the window of its floorplan figure (53.48%) plus
ten points, 63.48%. Placement's repair had opened at -0.739 ns on 63
endpoints, the worst a recovery check of a west BIST stage register against
the core reset (the other 62 were not listed). The placer had left the reset
synchronizer 4.95 mm along the 5.65 mm strip (4.40 mm in run 019), and after
the repair the reset's path to that stage still ran through 55 buffers, the
ten worst paths of the stage's timing report all of this kind. The repair's
resizing added about 6,000 um2, where the repair of run 019's last layout
(commit c372ec9) added none.

Commit 7bfa4ed places the synchronizer's two registers at the strip's middle
(2,823.8 um) in the highest free row under the partitions, below the FIFO's
BIST stage. Placement's repair then opened at -0.358 ns on 15 endpoints,
the worst at the event builder's ``write_data`` (the others were not
listed), and placement ended at 62.6%. The routed top ended at +0.375 ns setup and
+0.134 ns hold in the flow's own timing, with no router markers, and the
floorplan and layout checks passed on it (70.6% against 73%).

.. figure:: ../doc/images/hcl_top_congestion.png
   :width: 700
   :alt: gcells of the top's global route over their capacity

   The south part of the top (up to 300 um) at this run's global route,
   drawn by ``scripts/congestion_map.py`` from the stage's congestion
   report: each gcell over its adjusted capacity from yellow (just over) to
   red (twice or more). The crowding lies round the event builder in the
   middle of the strip and over the west FIFO SRAM.

The SRAM fault in the partition's BIST run
------------------------------------------

Commit f391b80 put ``+sram_fault=u_part0.g_region[2]`` into the partition's
design BIST run, so that the design's testbench alone would catch mutant 10
(a BIST compare's fail bit stuck at 0). ``signoff run --only`` with the
testbench and mutant groups passed on it, and counted 26 of 30 by the
design's testbench alone. The whole run then failed the gate-level group:
both netlists read ``BIST_STATUS`` 0002 where 0006 was expected, with no
faulty SRAM reported. The SRAM model picks the faulty instance by its path,
and the netlist's paths read ``u_part0.u_g_region[2]`` where the RTL's read
``u_part0.g_region[2]``, so no SRAM was faulted there. The other groups of
that run had passed when it was stopped in its DRC. Commit 9fea017 takes
the fault out again, and the pending row of the partition's mutants at a
release comes back.

Results
-------

``make signoff`` ran on commit 9fea017. Both levels signed off, and the
check of the top's views and the own checks passed. The partition's whole run
is the second of this run: the first, on the sources with the SRAM fault, was
stopped once its gate-level group had failed.

=====================================  ====================  ======================
Check                                  ``hcl_part``          ``hcl_top``
=====================================  ====================  ======================
Whole run                              SIGNOFF PASS, 29      SIGNOFF PASS, 30
                                       passed                passed
Setup, slow corner                     +0.190 ns (run 019:   +0.315 ns (+0.389)
                                       +0.261)
Hold, fast corner                      +0.041 ns (+0.040)    +0.118 ns (+0.113)
Static IR drop                         0.031%                0.617% (VSS), 0.51%
                                                             (VDD)
Die area                               1,924,407 um2         9,008,953 um2
Cell area                              808,315 um2           623,967 um2
Mutants over all modules               26 of 30 (25 by the   26 of 30, all by the
                                       design's bench)       design's bench
Power, workload                        32.1 mW               168.6 mW
Clustered traffic, hits per cycle      1.084 (0.952)         1.084 (0.952)
=====================================  ====================  ======================

::

    SIGNOFF PASS hcl_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hcl_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    views: ok, 3 timing models and the abstract agree with the layout
    flat timing: ok func  slow setup   0.301 ns  hold   0.287 ns
    flat timing: ok func  fast setup   1.513 ns  hold   0.041 ns
    flat timing: ok func  slow_kit setup   0.173 ns  hold   0.250 ns
    flat timing: ok func  fast_kit setup   1.432 ns  hold   0.018 ns
    ir sum: ok, 1.25 x 0.648% = 0.810%, limit 2.0%
    own checks: all passed

The clustered traffic rose because a grant now always brings a word. The
top's DRC ran the kit's main and extra rules and ended 5,441 s into the run,
with no marker outside the partitions: the narrowed taps of commit c372ec9
are clean. The extra rules' deck 5 reported three minimum-area markers,
M2.d at (3145.8, 195.2) and (4091.9, 195.2) and M3.d at (4833.0, 193.5),
inside partitions 2 and 3 and within 2.7 um of their south edge, where the
check reads the partitions' GDS in a band round their outlines. Read in the
partition's own GDS, the two Metal2 shapes are 0.21 by 2.35 um (0.472 um2)
and the Metal3 shape 0.77 by 0.21 um (0.157 um2), whole and passing there,
so the markers are pieces cut at the band's edge; the check left them out of
its verdict. The bench runs took 43 s in all, and the sign-off command notes
that over 40 s makes its gate-level and mutant runs slow. How much of that
the three new packing cases take was not measured.

``make handoff`` packed the delivery set from this run (33 files). Its
manifest notes that the tree differed from commit 9fea017 in six paths, the
documents and this run's record that were being written.

The top's release run (``make release-top``) ran on commit da6a7dc, whose
layouts are those of commit 9fea017, and gave ``SIGNOFF PASS hcl_top: 31
passed``, the record's 18 figures among them (excerpt in
``runs/signoff/020-hcl_top-release.txt``). Its DRC took 2,689 s. No release
run of the partition was made, since its pending row fails one.

CI (``bash .ci/run``, clean clone with an empty home) passed on commit
9fea017 in 1,333 s, while the partition's whole run shared the machine, and
on commit da6a7dc in 1,101 s, while the top's release run did.

Commit 7bfa4ed also carries the removal of the SRAM fault from the
partition's BIST run and the move of run 019's congestion map to
``runs/images``, which were staged when it was made; commit 9fea017, whose
message describes the removal, holds only the pending row.

What stays open
---------------

The partition counts 25 of 30 mutants at a release, under 85%, so its
release run would fail on the pending row. Two ways were not tried: a target
string that both paths hold, such as every partition's region 2 SRAM with
the testbench's expectations to match, or a bench option that names the
netlist path. The survivors 5, 6, 23 and 24 of the partition and 12, 15, 29
and 32 of the top are as in run 019.
