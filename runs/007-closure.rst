Closure of both levels
======================

These runs took the partition to its first passing whole sign-off and
rebuilt the top against it. Each fix below was found in a report of the run
before it. The RTL stayed frozen at 158374b throughout.

Partition
---------

Three classes failed in run 004.

The timing repair after the clock tree took the input buffers off ``rst_n``,
``scan_en`` and ``test_mode`` (sign-off: "ports meet logic with no buffer or
pad between: rst_n"). The clock-tree and global-route stages now put a buffer
back at each input pin whose net no longer meets a single buffer or delay
cell, after their repairs.

The fill script had drawn 0.5 um squares on every metal (542,792 markers of
MxFil.a1, filler width at least 1.0 um). Its fill sizes start at 1.0 um since
commit 54307ff, and the rebuilt GDS is clean in the kit's deck.

Repairs now aim 20% inside the Liberty slew limits and 15% inside the
capacitance limits of every corner loaded, since the SRAM's slew limit is
tighter at the fast and typical corners than at the slow one.

The outline, SRAM places and pin places became fixed figures (commit
2f48a26), and the rebuilt floorplan equals the one derived before.

=================================  ===========  ===========
Partition, sign-off                Run 004      This run
=================================  ===========  ===========
Checks passed                      25           29 (PASS)
Setup, func, slow                  +0.330 ns    +0.264 ns
Hold, func, fast                   +0.079 ns    +0.078 ns
Ports without a buffer             1            0
Fill width markers                 542,792      0
Power on the workload              31.7 mW      32.1 mW
=================================  ===========  ===========

The run was ``signoff run --record`` on the layout of flow commit 2f48a26
(commit f2cd2ad), and ``runs/signoff.csv`` holds its figures. Its verdict
lines are in ``runs/signoff/007-hcl_part-summary.txt``.

Top
---

The top's fixes, in the order the reports showed them:

- The partition abstract kept only its wires' merged shapes as
  obstructions, so the top's global route ran through the partitions' free
  tracks beside fill that the abstract does not show. It is now obstructed
  over the whole outline on Metal1 to Metal5, cut back at the pins.
- The partitions' fill runs up to their outline, and the top's wires along
  their edges came within its spacing (M2Fil.c to M5Fil.c in run 004). The
  top floorplan draws a 0.5 um routing ring round each partition on Metal2
  to Metal5, open at the pins.
- The platform's wire values set every via to a ten-thousandth of the
  technology LEF's resistance, and extraction read that value. The flow's
  extraction read the top's long nets 0.33 ns faster than sign-off's. The
  LEF's cut resistances are now set before every extraction.
- Detailed routing's detours cost the lanes and the BIST bus up to 0.25 ns
  over the global route. The top is repaired again on its extracted wires in
  the final stage, aiming at 0.35 ns of setup and 0.1 ns of hold.
- With the views written from an extraction that the timer never read, the
  partition's arcs had lost their wires (clock tree path 1.10 ns in place of
  1.64 ns), and flat timing missed by 0.935 ns where the top's own analysis
  passed. The views read the final stage's SPEF again.
- Flat timing then showed the partitions' registers 0.5 ns earlier than the
  top registers' mean after routing, although on the tree builder's estimate
  they had stood within 0.07 ns of it. The budgets between the levels are counted
  against each level's mean, so every path out of a partition was padded for
  hold and the matrix inputs lost the difference. The final stage reads the
  gap on the extracted routed top and puts two buffers on each partition's
  clock pin, which leaves the partitions within 0.1 ns of the top's mean.
- Sign-off scales its slow extraction's capacitance by 1.12 and its fast one
  by 0.88, and the flow read one unscaled extraction for both corners, so
  the BIST bus into ``u_part0`` (a 5.6 mm broadcast from the west end) read
  0.2 ns better in the flow and missed in sign-off by 0.158 ns. An ECO round
  in the final stage repairs on extractions scaled the same way and reroutes
  the 459 nets it touched.

===============================  ==================  ==================
Top, slack and electrical        Run 004             Layout of bb9ee27
===============================  ==================  ==================
Setup, func, slow                -0.188 ns           +0.124 ns
Hold, fast                       +0.106 ns           +0.117 ns
Capacitance and slew misses      4 pins              0
Flat setup, func, slow           -0.216 ns           -0.141 ns
Die (um)                         5647.68 x 1655.64   5647.68 x 1655.64
===============================  ==================  ==================

The first whole run of the top (commit a6e0300, layout of flow commit
bb9ee27) passed 27 checks, DRC, LVS, levels, slack and electrical among
them. The kit's decks found no marker, so neither the fill spacing nor the
Metal4 notches of run 004 came back once the abstract was obstructed whole
and the ring kept the top's wires off the partitions. Crossings failed: the
top's reset entry took ``rst_n`` and ``ring_rst_n`` to the partitions' reset
pins, which are no flip-flops, and left the entry written for those pins with
nothing to match. With that entry listed first, crossings pass. Mutants (25
of 30) and the die area goal were open. Its verdict lines are in
``runs/signoff/007-hcl_top-first-summary.txt``.

=========================================  ===================  ===================
Top, whole sign-off run                    Run 004              First of run 007
=========================================  ===================  ===================
Checks passed                              22                   27
Setup, func, slow                          -0.188 ns            +0.124 ns
Hold, fast                                 +0.106 ns            +0.117 ns
DRC markers                                5,421                0
Static drop at peak                        0.164%               0.574%
=========================================  ===================  ===================

Flat timing on sign-off's extractions still missed by 0.141 ns in func at
the slow corner, on the matrix ready outputs, whose paths carried hold delay
from the repairs that ran while the partitions were early. The partitions'
clocks are therefore aligned already after the tree (commit d6a4b7b), against
the top registers' mean plus the 0.38 ns by which routing had raised it. On
the extracted routed top this overshoots: the partitions' registers end 0.09
to 0.36 ns after the top's mean, and the hold delay cells at the top rose
from 1,392 to 1,874. Sign-off's setup slack rose to +0.192 ns and flat setup
to -0.017 ns (on ``mx_valid[2]`` into ``u_part0``), so this layout was kept
for the second whole run.

The second whole run of the top (``signoff run --record`` at commit
50626a7, layout of flow commit d6a4b7b) gave ``SIGNOFF OPEN``: 29 checks
pass, and only the die area goal is open, as the pending list says. The
faulty-SRAM run of run 005, then an extra bench that a release does not
count, brought the mutants to 26 of 30, and crossings
pass with the reordered entries. Its verdict lines are in
``runs/signoff/007-hcl_top-summary.txt``, and ``runs/signoff.csv`` holds its
figures.

=========================================  ===================  ===================
Top, whole sign-off run                    First of run 007     Second of run 007
=========================================  ===================  ===================
Checks passed                              27                   29
Failed or open                             crossings, mutants,  goals
                                           goals
Setup, func, slow                          +0.124 ns            +0.192 ns
Hold, fast                                 +0.117 ns            +0.118 ns
DRC markers                                0                    0
Static drop at peak                        0.574%               0.574%
Power, all levels on the workload          162.4 mW             162.3 mW
Cells (no fill or decap)                   28,438               28,772
=========================================  ===================  ===================

The project's own checks on these layouts (``make own-checks``) pass but for
flat timing. The scan flush went through all 16 and 80 chains, the
four-state reset check found no unknown control output, and BIST passed and
reported its stuck cell. The IR sum is 1.25 x (0.032% + 0.574%) = 0.758%
against 2%, both levels' decap is 6.00%, the farthest cell from a spare
group is 137 um at the top, and every metal of the merged GDS lies inside
the kit's density window. Flat timing on both sign-off extractions misses by
0.017 ns in ``func`` at the slow corner, from ``mx_valid[2]`` to idle counters
in ``u_part0``, and passes in ``shift`` and at the fast corner. ``make
handoff`` built all 20 views from these databases.

Not done in these runs: the tie cells that hold ``RESET_B`` high on the
partition's flops without reset are one net, which placement's repair turns
into a tree of 901 buffers. Splitting that net into local tie cells would
remove most of them, but it changes the signed-off partition and was left
for a later run.
