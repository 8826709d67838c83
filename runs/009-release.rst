Release runs
============

``make signoff`` ran from a clean clone of commit b301a3c with an empty build
folder. It synthesized both levels from the RTL frozen at 158374b, laid them
out with the flow of commit b8291ea, ran the sign-off command whole on each
level with ``--record`` and ended with ``make own-checks``. It took 128 minutes. To overlap the work, the
top's layout and GDS were built by ``make route-top gds-top`` in the same
checkout while the partition's run went on, so ``make signoff`` found them
up to date. Both layouts equal those of run 008's row f by content (DEF
lines sorted, header aside).

=============  ======================================================================================
Step           Verdict
=============  ======================================================================================
signoff-part   ``SIGNOFF PASS hcl_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
signoff-top    ``SIGNOFF OPEN hcl_top (not signed off): 29 passed; open: goals; not applicable: frozen,
               rebuilt, faults, record``
own-checks     ``own checks: all passed``
=============  ======================================================================================

The verdict lines and figures are in ``runs/signoff/009-hcl_part-summary.txt``,
``runs/signoff/009-hcl_top-summary.txt`` and
``runs/signoff/009-own-checks.txt``, and ``runs/signoff.csv`` holds the
figures that the runs recorded.

After it, ``make release`` ran the sign-off command with its release bars on
the same checkout, layouts and record:

=============  ======================================================================================
Step           Verdict
=============  ======================================================================================
release-part   ``SIGNOFF PASS hcl_part: 30 passed; not applicable: frozen, rebuilt, levels, faults``
release-top    ``SIGNOFF FAIL hcl_top (not signed off): 30 passed; failed: goals; not applicable: frozen,
               rebuilt, faults``
=============  ======================================================================================

The partition's release run also compared its figures with the record, and
all 18 items passed. Its lines are in ``runs/signoff/009-hcl_part-release.txt``
and the top's in ``runs/signoff/009-hcl_top-release.txt``. The one bar
that the top's release run reports as failed is the die area goal
(``die_area_um2`` of 9.3505e+06 against at most 9.031e+06), the item that
stands open on the pending list. Its 18 record items passed.

``make handoff`` then built the 20 views and the manifest from the same
checkout in 20 seconds. The manifest notes one path that differs from the
commit, ``runs/signoff.csv``, which the runs had just written.

Figures
-------

=====================================  ===================  ===================
Figure                                 ``hcl_part``         ``hcl_top``
=====================================  ===================  ===================
Setup, worst of modes and corners      +0.327 ns            +0.071 ns
Hold, worst of modes and corners       +0.070 ns            +0.139 ns
Die area                               1,924,407 um2        9,350,525 um2
Cells placed                           48,440               31,427
Power (power workload)                 32.7 mW              166.1 mW
Static IR drop at peak                 0.049%               0.587%
Clock latency, skew (own registers)    1.825 ns, 0.161 ns   3.594 ns, 0.611 ns
=====================================  ===================  ===================

Of the own
checks, flat timing across both levels on the runs' extractions gave +0.039
ns of setup and +0.306 ns of hold at the slow corner and +1.416 ns and
+0.007 ns at the fast one in ``func``, and +5.654, +0.306, +6.790 and +0.007
ns in ``shift``. The sum of the levels' drops times 1.25 is 0.795% (limit
2%). Scan flushed all 16 and 80 chains, the reset check saw no unknown
control output, and the BIST passed clean and named the faulty SRAM with a
stuck cell. Decap is 6.00% of the rows at both levels, the farthest cell
from a spare group is 140.1 um in the partition and 138.8 um at the top, and
every metal layer of the merged GDS lies inside the kit's density window.

Compared with the README
------------------------

The README's figures before this run were those of run 007. They were
replaced by the figures above, and the flat timing miss of -0.017 ns left
the pending list.

Open
----

- The top's die area, 3.5% over the goal, and its utilization at the
  floorplan, 36.7% against 52%, stand on the pending list (run 006).
- Flat hold at the fast corner is +0.007 ns (run 008).
- The BIST broadcast has no register stage or budget of its own. Placement
  put the BIST registers at the strip's east end, and the broadcast closes
  only as a repaired buffer tree (+0.200 ns into ``u_part0``).
- After the runs, ``scripts/flat_timing.tcl`` was run once more on the same
  layouts and extractions with the kit's own cell Liberty (revision 0.1.4)
  in place of the platform's copy. It failed: setup -0.166 ns in ``func`` at
  the slow corner, from ``g_border[2].u_east_queue.count[3]`` to
  ``u_event_builder.write_data[3]``, and hold -0.035 ns at the fast corner,
  to ``scan_out[74]``, in both modes. ``shift`` at the slow corner passed.
  The miss stands on the pending list.
