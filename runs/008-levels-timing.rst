Timing between the levels
=========================

Run 007 left flat timing 0.017 ns short in ``func`` at the slow corner, while
each level passed on its own. The runs below took the layouts of run 007
(flow commit d6a4b7b) through four causes of disagreement between the levels'
timing and flat timing, each fixed where it arose, at flow commit b8291ea. The
figures are from sign-off's timing group alone (``--only timing``) on each
layout and from ``scripts/flat_timing.tcl`` on sign-off's extractions of both
levels. Rows a to c ran the flat check with the kit's own cell Liberty, rows e
and f with the platform's copy that sign-off reads (see the third cause).

======  ================================================  ============  ===========  ===========  ===========
Layout  Change                                            Top setup     Top hold     Flat setup   Flat hold
======  ================================================  ============  ===========  ===========  ===========
007     run 007's whole sign-off                          +0.192        +0.118       -0.017       passed
a       strong driver on the partitions' clock pins       +0.098        +0.127       -0.118       +0.054
b       views and final alignment on scaled extraction    +0.233        +0.134       +0.116       +0.045
c       slew repair at the end of the ECO round           +0.155        +0.134       -0.009       +0.047
d       the platform's cell Liberty in every step         -0.022        +0.128       not run      not run
e       data nets held to 0.6 ns of slew at the top       +0.048        +0.108       -0.577       +0.015
f       partition latency measured, reset budget          +0.071        +0.139       +0.039       +0.007
======  ================================================  ============  ===========  ===========  ===========

Setup is at the slow corner in ``func`` and hold at the fast corner, in ns.
The partition was laid out again for row d; its timing group then gave
+0.327 ns of setup and +0.070 ns of hold.

Partition clock pins
--------------------

Flat timing of run 007 on sign-off's extraction put the partitions' registers
0.04, 0.48, 0.29 and 0.07 ns after the top registers' mean. The last delay
buffer ahead of ``u_part1``'s and ``u_part2``'s clock pins had been legalized
under the FIFO SRAM, since no row lies between the SRAM and the partition,
and drove the pin's wire as a ``sg13g2_buf_2``::

    2    0.193    0.617    0.442    9.039 ^ u_part1_clock_delay_27719/X (sg13g2_buf_2)
    1    0.117    0.087    0.384    9.423 ^ u_part1/clkbuf_0_clk/X (sg13g2_buf_16)

The buffer on the pin is now a ``sg13g2_buf_8`` and later buffers go upstream
of it. The alignment then reads each partition's latency from the file that
its slow view writes (1.873 ns behind the pin in row f) rather than a fixed
1.70 ns.

Views on scaled extraction
--------------------------

Sign-off extracts once and scales the capacitance by 1.12 at the slow corner
and 0.88 at the fast one. The partition's views were written from the unscaled
extraction, so that ``u_part2``'s arc from ``clk`` to ``mx_ready[1]`` read
3.053 ns at the top and 3.184 ns flat. The views, the final stage's alignment
and the ECO round now read copies of the extraction scaled per corner. The
ECO round's setup repair had left two buffers driving 2.1 mm at 2.7 ns of
slew (row b), and the round now ends with a slew repair.

Two cell libraries
------------------

In row c the worst flat path, from ``g_border[1].u_east_queue.count[1]`` to
``u_event_builder.write_data[3]``, read -0.009 ns, and sign-off's worst to
that register +0.188 ns. The same netlist, extraction and constraints gave
-0.010 ns in OpenROAD's timer as well, and +0.196 ns once the platform's copy
of the cell Liberty was read in place of the kit's own. Sign-off reads
``platforms/ihp-sg13g2/lib`` of the flow (revision 0.1.3), and the flow, the
views and the flat check read the kit's ``libs.ref`` (revision 0.1.4). The
averages of each cell's delay tables agree between them, while other tables
and some pin capacitances differ. Every timing step now reads the
platform's copy, so that the flow repairs what sign-off judges. Synthesis and the equivalence check still read
the kit's copy, since their functions are the same.

Slow edges on the strip
-----------------------

With the platform's Liberty the top missed by 0.022 ns from
``u_bist.bist_addr[0]`` into ``u_part0``. Placement had put the BIST
registers at the strip's east end (x = 4,927 um), about 4.3 mm from
``u_part0``'s BIST pins, and the path ran through eight ``sg13g2_buf_1``,
``sg13g2_buf_2`` and inverter stages with edges of up to 0.87 ns, which the
Liberty's limit of 2.5 ns allows. The top's repairs now hold data nets to
0.6 ns (``flow/repair_targets.tcl``), which took the top from 29,253 to
30,663 cells. The BIST bus's worst path into a partition then read
+0.105 ns in row e and +0.200 ns in row f.

Reset into the partitions
-------------------------

Row e's flat timing missed by 0.577 ns from ``rst_n`` to ``u_part3``'s reset
synchronizer, while the top read +1.271 ns at ``u_part3/rst_n``. The
partition's view folds its clock latency into the setup arc of ``rst_n``
(-1.28 ns), and the reset's maximum delay, taken without clock latency, then
counts that latency in the reset's favour. The top's repairs now hold
``rst_n`` to the partitions' pins to the period less the partition's latency
and 0.2 ns. This target is the flow's own and is not in the delivered
constraints, so sign-off at the top cannot see a miss of it. Only flat timing
does.

Open
----

- The tree stage's offset of 0.26 ns was set from run 007. In row f the
  partitions ended 0.05 to 0.10 ns after the top's mean on the flow's
  extraction, so the final stage added no buffer.
- Flat hold at the fast corner is +0.007 ns, from a top register to
  ``scan_out[74]`` against a ``u_part1`` register, which the flat mean picks
  as the port budgets' reference.
- The top's grid-stage hold repair pads some ``mx_ready`` outputs with a
  ``sg13g2_dlygate4sd3_1`` (0.63 ns at the slow corner) that the fast corner
  does not need at the end (+0.615 ns of hold in row a). The cause was not
  found.
- The layouts were closed against revision 0.1.3 of the cell Liberty. Read
  with revision 0.1.4 they miss flat timing (run 009).
