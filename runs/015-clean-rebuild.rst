Clean rebuild of run 012's layouts
==================================

Run 012's sign-off was made in a working checkout. This run rebuilt commit
edfb442, the last commit of run 012, from a clean clone with an empty build
folder, as the first candidate for release 1.1, and ran ``make signoff``,
``make handoff`` and ``make release`` there.

The partition's layout was built first (``make route-part views-part
gds-part``, 5 minutes). ``make signoff`` then ran its partition step while
the top was laid out by hand in the same clone (``make route-top gds-top
views-top``, 12 minutes), so that the top's step found its layout built. The
run was held for 26 minutes between the partition's and the top's sign-off
runs, with the clone unchanged, while the trials of run 014 used the cores.

Both layouts equal run 012's. The top's final stage gave the same summary
(+0.223 ns of setup, +0.120 ns of hold, 31,866 cells), and the sign-off runs
recorded the same figures, so ``runs/signoff.csv`` was left unchanged by
their record.

=====================================  ====================  ======================
Check                                  ``hcl_part``          ``hcl_top``
=====================================  ====================  ======================
Whole run (``make signoff``)           SIGNOFF PASS, 29      SIGNOFF OPEN, 28
                                       passed                passed, open: mutants,
                                                             goals
Setup, slow corner                     +0.327 ns             +0.154 ns
Hold, fast corner                      +0.070 ns             +0.126 ns
Static IR drop                         0.049%                0.610%
Release run (``make release``)         SIGNOFF PASS, 30      SIGNOFF FAIL, 29
                                       passed                passed, failed:
                                                             mutants, goals
=====================================  ====================  ======================

The top's mutants were open at 25 of 30 (the row ``hcl_top:mutants`` of that
commit). A release allows nothing open, so the top's release run failed on
its mutants and its die area goal alone, and its record check passed (18 of
18 figures as recorded). The own checks passed but for flat timing with the kit's cell
Liberty (-0.121 ns, listed then), and ``make handoff`` packed 33 files. The
excerpts are in ``runs/signoff/015-*``.

Run 014's trial t7 closed that flat run, and the bench of run 013 caught the
top's survivor, so release 1.1 was built again from a later commit in
run 016, and this run stands as the check that a clean clone reproduces run
012.
