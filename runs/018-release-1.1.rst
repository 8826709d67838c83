Release 1.1
===========

Release 1.1 is tagged ``release-1.1``, on the commit that records this run.
Its RTL, flow and sign-off configuration are those of commit a4bb70f, which
the release build used. It replaces the build of run 016 (commit 4199694),
which missed the top's die area goal. Against run 016 it carries run 017's
floorplan of the top: the FIFO SRAMs at the strip's two ends, a strip of 50
rows, and the die within its goal. The partition's RTL and floorplan are
unchanged.

First build
-----------

A clean clone of commit 15a71c0 was built with an empty build folder by ``make
signoff``. While the partition was being built and signed off, the clone was
brought forward to commit 4409eee, so that the top was laid out with the FIFO
BIST stage's placement fix, the strip of 50 rows, the pending list without the
die area goal and the floorplan check of run 017. None of those commits
touches the partition. The partition and the top both gave ``SIGNOFF PASS``
and every own check passed, but the check of the top's views failed::

    views: FAIL, build/hcl_top/hcl_top_slow.lib: ring_out clock_to_output_max 2.6998 ns, timed 2.8231 ns
    views: FAIL, build/hcl_top/hcl_top_fast.lib: ring_out clock_to_output_min 1.3119 ns, timed 1.3458 ns

``ring_out``'s last buffer, a ``sg13g2_buf_1``, had been moved 172 um from
its pin, which now lies above the east FIFO SRAM, and the timing view leaves
the port's own wire out. In that top 69 of 162 outputs had their driver more
than 50 um from the pin (31 in run 016, none in the partition). The tree and
global route stages now place each output's last buffer at its pin (commit
798785d), and the floorplan check fails a final layout with an output's
driver more than 100 um from its pin (commits 224c467 and 815076a). The
check fails the first build's top (19 drivers, ``ring_out`` at 177.6 um).

The first build's figures, for comparison: top setup +0.409 ns, hold
+0.108 ns, static drop 0.714%, flat setup with the kit's Liberty +0.149 ns.

Release build
-------------

A second clean clone, of commit 224c467, was built the same way. The change
reaches the partition's outputs too, so both levels were laid out and signed
off again. Both gave ``SIGNOFF PASS``, and the views now agreed with the
layout (within 17.2 ps at the slow corner), but two of the eight flat runs
failed on one hold path::

    flat timing: FAIL func  fast_kit setup   1.449 ns  hold  -0.011 ns
    flat timing: FAIL shift fast_kit setup   7.014 ns  hold  -0.011 ns

The path is ``u_output_fifo.ser_data[7]`` to its output port, which the
top's own sign-off run gave +0.203 ns of hold. Flat timing takes an output's
budget at the register nearest the mean arrival of both levels' registers,
later than the top's own registers, and reads the output's hold about
0.21 ns tighter, as it did the scan outputs' 0.19 ns. In the first build,
whose output buffers stood farther from their pins, flat hold at the fast
corner had been +0.070 ns with sign-off's Liberty and +0.043 ns with the
kit's. The top's repairs now hold ``ser_valid`` and ``ser_data`` 0.30 ns
later than the delivered constraints, as they hold the top's scan outputs
(commit a4bb70f). The partition was not touched.

In the same clone the partition's release run followed, and the top was laid
out again on commit a4bb70f (``make route-top gds-top views-top``), signed
off (``make signoff-top signoff-views own-checks``) and given its release
run. ``make handoff`` followed. The sign-off runs' record rewrote both
levels' figures in ``runs/signoff.csv``, which is committed with this run.

Results
-------

=====================================  ====================  ======================
Check                                  ``hcl_part``          ``hcl_top``
=====================================  ====================  ======================
Whole run                              SIGNOFF PASS, 29      SIGNOFF PASS, 30
                                       passed                passed
Setup, slow corner                     +0.355 ns (run 016:   +0.283 ns (+0.198)
                                       +0.327)
Hold, fast corner                      +0.078 ns (+0.070)    +0.125 ns (+0.126)
Static IR drop                         0.049%                0.713% (0.610%)
Die area                               1,924,407 um2         9,008,953 um2
                                                             (9,201,087)
Mutants over all modules, with each    28 of 30 (27)         26 of 30 (25)
level's extra bench (design's bench)
Release run (``make release``)         SIGNOFF PASS, 30      SIGNOFF FAIL, 30
                                       passed                passed, failed:
                                                             mutants
=====================================  ====================  ======================

::

    SIGNOFF PASS hcl_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hcl_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    views: ok, 3 timing models and the abstract agree with the layout
    own checks: all passed

The partition's verdict is from the clone's ``make signoff`` on commit
224c467, and the top's, the views' and the own checks' from ``make
signoff-top signoff-views own-checks`` on a4bb70f. ``make release`` then
gave::

    SIGNOFF PASS hcl_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL hcl_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

Both release runs' record checks passed (18 of 18 figures as recorded).
``make handoff`` packed 33 files and their manifest, and noted the one path
that differed from the commit, ``runs/signoff.csv``.

Every own check passed. Flat timing across both levels, on sign-off's
extractions:

=========  ========================  ========================  =====================
Mode       Sign-off's Liberty, slow  Kit's Liberty, slow       Hold, fast (both)
=========  ========================  ========================  =====================
func       +0.274 ns                 +0.130 ns (run 016:       +0.078 ns, +0.055 ns
                                     +0.107)
shift      +6.237 ns                 +6.228 ns                 +0.078 ns, +0.055 ns
=========  ========================  ========================  =====================

The static drops add to 0.952% at 1.25 times peak. Scan flushed all 16 and
80 chains on the final netlists, the BIST passed and found a stuck cell, the
layout checks found decap at 6.00% of the rows on both levels and the
farthest cell 140.0 um (partition) and 125.7 um (top) from a spare group,
every metal layer of the merged GDS lies in its density window (Metal1
36.5%), and the floorplan check passed both final layouts. The top's views
agree with its layout within 25.2 ps at the slow corner. The excerpts are
in ``runs/signoff/018-*``.

The top's final stage reported +0.329 ns of setup and +0.136 ns of hold on
its own unscaled extraction, and 31,067 cells (run 016: 32,053). Its
global route left 109 gcell edges over their adjusted capacity, none short
of tracks (1,159 in run 016).

.. figure:: images/018-hcl_top-congestion.png
   :width: 700
   :alt: gcells of the top's global route over their capacity

   The south part of the top (up to 300 um) at this build's global route,
   drawn by ``scripts/congestion_map.py`` from the stage's congestion report
   (91 entries): partitions and SRAMs in grey, each gcell over its capacity
   from yellow (just over) to red (twice or more). The FIFO SRAMs lie at the
   two ends.

What stays open
---------------

A release allows nothing open, so the top's release run fails on its
mutants, since a release counts the design's bench alone (25 of 30), which is
held for this release and cannot take the BIST start test. The gate-level
check runs the design's bench alone, so the BIST start testbench was not
simulated on a netlist. The top's static drop is 0.713% against its limit of
0.8%, with its worst point in the band over the east FIFO SRAM, where run 016
measured 0.610% with the SRAMs in the middle.
