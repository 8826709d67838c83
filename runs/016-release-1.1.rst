Release 1.1
===========

Release 1.1 is commit 4199694, tagged ``release-1.1``. Against run 015's
build of commit edfb442 it carries run 014's ECO (t7), which closes flat
timing with the kit's own cell Liberty, and run 013's BIST start testbench
in the top's sign-off configuration. The partition's flow and RTL are
unchanged, and its routed layout equals release 1.0's, with run 012's fill.

Both levels were rebuilt in a clean clone with an empty build folder. The
clone was made at commit 33147b4, the ECO's commit, and brought forward to
the release commit while the partition was being laid out. The commits
between change only the specification, run 014's record and the pending list.
The layouts were built first (``make route-part views-part gds-part``, then
``make route-top gds-top views-top``, 14 minutes in all), and ``make
signoff`` on the release commit found them current and ran both whole
sign-off runs, the check of the top's views and the own checks (66 minutes).
``make handoff`` and ``make release`` followed in the same clone. The
sign-off runs' record rewrote the top's figures in ``runs/signoff.csv``,
which is committed with this run, so the release runs and ``make handoff``
saw that one file changed from the commit.

Results
-------

=====================================  ====================  ======================
Check                                  ``hcl_part``          ``hcl_top``
=====================================  ====================  ======================
Whole run (``make signoff``)           SIGNOFF PASS, 29      SIGNOFF OPEN, 29
                                       passed                passed, open: goals
Setup, slow corner                     +0.327 ns             +0.198 ns (run 015:
                                                             +0.154)
Hold, fast corner                      +0.070 ns             +0.126 ns (+0.126)
Static IR drop                         0.049%                0.610%
Mutants over all modules, with each    27 of 30 (26)         26 of 30 (25)
level's extra bench (design's bench)
Release run (``make release``)         SIGNOFF PASS, 30      SIGNOFF FAIL, 29
                                       passed                passed, failed:
                                                             mutants, goals
=====================================  ====================  ======================

::

    signoff-part: SIGNOFF PASS hcl_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff-top: SIGNOFF OPEN hcl_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
    signoff-views: views: ok, 3 timing models and the abstract agree with the layout
    signoff: no level failed

``make release`` then gave, in the same clone::

    SIGNOFF PASS hcl_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL hcl_top (not signed off): 29 passed; failed: mutants, goals; not applicable: frozen, rebuilt, faults

Both release runs' record checks passed (18 of 18 figures as recorded).

Every own check passed. Flat timing across both levels, on sign-off's
extractions:

=========  ========================  ========================  =====================
Mode       Sign-off's Liberty, slow  Kit's Liberty, slow       Hold, fast (both)
=========  ========================  ========================  =====================
func       +0.188 ns                 +0.107 ns (run 015:       +0.070 ns, +0.048 ns
                                     -0.121)
shift      +5.958 ns                 +5.940 ns                 +0.070 ns, +0.048 ns
=========  ========================  ========================  =====================

The static drops add to 0.824% at 1.25 times peak. Scan flushed all 16 and
80 chains on the final netlists, the BIST passed and found a stuck cell, the
layout checks found decap at 6.00% of the rows on both levels and the
farthest cell 140.1 um (partition) and 137.7 um (top) from a spare group,
and every metal layer of the merged GDS lies in its density window (Metal1
36.4%). ``make handoff`` packed 33 files. The excerpts are in
``runs/signoff/016-*``.

The top's final stage reported +0.250 ns of setup and +0.091 ns of hold on
its own unscaled extraction (run 015: +0.223 and +0.120), and 32,053 cells.
Its hold against the delivered constraints was +0.025 ns after the tree
stage, where the matrix inputs' hold target now lies, +0.071 ns at global
route and +0.091 ns at the end.

What stays open
---------------

The top's die area stays 1.9% over its goal (9,201,087 against 9,031,000
um2), with its utilization at the floorplan at 40.5% against 52%, both
listed. A release allows nothing open, so the top's release run fails on
that goal, and on its mutants, since a release counts the design's bench
alone (25 of 30), which is held for this release and cannot take the BIST
start test. The line of a registered FIFO read path was not tried. The
gate-level check runs the design's bench alone, so the BIST start testbench
was not simulated on a netlist.
