Timing with the kit's own cell Liberty
=======================================

Run 009 read the release layouts flat once more with the kit's own cell
Liberty, revision 0.1.4, in place of the platform's revision 0.1.3 that
sign-off and the flow read. Flat timing then missed by 0.166 ns of setup in
``func`` at the slow corner and 0.035 ns of hold at the fast corner. This run
looked for the causes and repaired the top against both revisions. The
partition was not changed: its layout, rebuilt by this flow, equals that of
release 1.0 by content.

Causes
------

The kit's revision is slower on data paths. On the worst path, from
``g_border[2].u_east_queue.count[3]`` to ``u_event_builder.write_data[3]``,
the arrival went from 10.327 to 10.537 ns, about 3% of the path, while the
clock arrivals moved by 0.04 ns::

    revision 0.1.3   10.327 data arrival   10.398 required    +0.071 slack
    revision 0.1.4   10.537 data arrival   10.371 required    -0.166 slack

The matrix inputs carried up to 0.70 ns of delay cells at the slow corner.
On ``mx_valid[5]`` the port buffer had been sized to ``sg13g2_dlygate4sd2_1``
by the hold repair after the clock tree, where the partitions' clocks are
set late by the expected growth (0.26 ns), and a later stage added a second
one. The partition already keeps 0.15 ns of hold margin behind these
inputs, and at the end the top read +0.273 ns of hold on them at the fast
corner. The same paths, from ``mx_valid`` into the partitions' idle
counters, were the worst in flat timing with both revisions.

Flat timing reads the port budgets at the register nearest the mean clock
arrival of both levels' registers, while the top, whose partitions are
macros, takes its own registers' mean. On the layout of trial k1 below, at
the fast corner with sign-off's Liberty, the top read +0.201 ns of hold on
``scan_out[74]``, where flat timing's worst hold was +0.010 ns and its
reference was a register inside ``u_part0``. On run 010's layout the
reference's clock arrives at 3.916 ns in flat timing and 3.776 ns at the top
at the slow corner, and at 1.785 and 1.670 ns at the fast one, so flat
timing gives the matrix inputs 0.14 ns less setup and the outputs about
0.12 ns less hold.

Trials
------

Each trial below changed the top's final stage. Trials k1 to k3 reran that
stage on the routed top of release 1.0, and k4 and k5 rebuilt the top from
its floorplan. Flat figures are setup in ``func`` at the slow corner and hold
at the fast one, on the flow's extraction scaled as sign-off scales it,
except the first and last rows, which read sign-off's own extractions.

=====  ==================================================  ===============  ===============
Trial  Change                                              0.1.3 (ns)       0.1.4 (ns)
=====  ==================================================  ===============  ===============
009    release 1.0                                         +0.039, +0.007   -0.166, -0.035
k1     routed repairs read both revisions                  +0.034, +0.010   -0.087, -0.033
k2     k1 and delay cells swapped where setup is short     +0.100, +0.011   -0.026, -0.015
k3     k2 and 0.15 ns of hold margin on every scan output  stopped          not run
k4     k2, matrix input and top chain output margins       +0.006, +0.070   -0.232, +0.036
k5     k4 and a second ECO round                           +0.050, +0.070   -0.058, +0.049
010    k5 from a clean checkout, sign-off's extractions    +0.052, +0.070   -0.052, +0.030
=====  ==================================================  ===============  ===============

In k1 the final stage loads four corners, the platform's slow and fast and
the kit's slow and fast, with partition views written for the kit's corners
too, and the routed repairs and the ECO work on all four. In k2 the ECO swaps
each delay cell whose setup slack is under 0.40 ns and whose hold slack
exceeds its own fast delay plus the margin for ``sg13g2_buf_1`` (34 cells),
but the hold repair that follows put buffers back on the matrix inputs.

k3 added 0.15 ns of hold margin on every scan output. The stage's own report
then showed ``scan_out[42]``, fed from ``u_part2``'s chain with a ``func``
budget of 1.875 ns, missing setup by 0.220 ns at the kit's slow corner, so
it was taken back. k4 gives the matrix inputs their
top hold margin back (a minimum input delay of +0.10 ns in the flow's repair
constraints only, since the partition keeps 0.15 ns behind them) and holds the
top's own chain outputs (``scan_out[64]`` to ``scan_out[78]``) to 0.30 ns of
hold. The top was rebuilt, and routing came out 0.35 ns worse than k2's
before the repairs. The ECO's one round then rerouted 978 nets that no round
judged again, and flat setup fell to -0.232 ns with the kit's revision on
``u_event_builder.write_data[34]``. k5 runs the ECO twice, and the second
round rerouted 200 nets.

Result
------

``make signoff`` ran from a clean clone of commit 807352e with an empty
build folder and took 164 minutes. It gave the figures of the last row.

=============  ======================================================================================
Step           Verdict
=============  ======================================================================================
signoff-part   ``SIGNOFF PASS hcl_part: 28 passed; not applicable: lock, frozen, rebuilt, levels,
               faults, record``
signoff-top    ``SIGNOFF OPEN hcl_top (not signed off): 29 passed; open: goals; not applicable: frozen,
               rebuilt, faults, record``
own-checks     ``own checks: failed: check-flat-timing-func-slow_kit``
=============  ======================================================================================

The partition's run found no locked limits to compare, so its lock check
was not applicable. The top's run, started later, compared them and passed
its lock check, and ``signoff run --only lock`` on the partition of the same
checkout passed too. The partition's layout equals
that of release 1.0 by content, and its recorded figures are unchanged. The
lines are in ``runs/signoff/010-hcl_part-summary.txt``,
``runs/signoff/010-hcl_top-summary.txt`` and
``runs/signoff/010-own-checks.txt``. ``make handoff`` then built its 20
views from the same checkout. ``make release`` was not run.

=====================================  ===================  ===================
Figure of the top                      release 1.0          run 010
=====================================  ===================  ===================
Setup, worst of modes and corners      +0.071 ns            +0.193 ns
Hold, worst of modes and corners       +0.139 ns            +0.086 ns
Cells placed                           31,427               31,002
Hold delay cells                       1,490                1,031
Power (power workload)                 166.1 mW             166.0 mW
Static IR drop at peak                 0.587%               0.588%
=====================================  ===================  ===================

The BIST broadcast's worst setup into a partition pin, read in a router
session with the flow's libraries and sign-off's slow extraction of this
layout, is +0.195 ns at ``u_part0/bist_addr[0]`` (+0.201 ns at
``u_part0/bist_wdata[13]`` on release 1.0, read the same way).

Every other own check passed: both scan flushes, both reset checks, the
BIST clean and with a stuck cell, the IR sum (0.796%), the layout figures
and the density of every layer of the merged GDS.

With the kit's revision, hold passes flat, and setup misses by
0.052 ns from ``mx_valid[7]`` into ``u_part1``'s region 3 idle counters.
That input still carries one ``sg13g2_dlygate4sd3_1`` (``hold16238``, 0.642
ns at the slow corner). The swap left it because the top needs it for hold:
at the fast corner with the kit's revision the top reads 0.164 ns of hold
slack behind it, less than its own 0.250 ns, while setup there reads
+0.087 ns at the top. Flat timing's later budget reference takes the rest.
The miss stays in ``signoff/pending`` as ``own_flat_timing_kit_liberty``.

Not tried: taking flat timing's budget reference from the top's registers
alone, which the sign-off command's own SDC procedure decides, and a smaller
delay cell in that place.
