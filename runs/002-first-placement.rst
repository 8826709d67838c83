First placement of both levels
==============================

Both levels were synthesized at the slow corner, floorplanned, given scan
flops, globally placed, stitched and legalized, and timed at the slow corner
in ``func`` with 5% derates, 0.2 ns setup uncertainty and ideal clocks.

The first partition run missed by 0.675 ns. Its worst paths ran from the
matrix inputs, which arrive 5.3 ns into the cycle, through the ring count to
``mx_ready``:

::

    Startpoint: mx_valid[1] (input port clocked by clk)
    Endpoint: g_region[1].u_region.mx_ready$_DFF_PN0_
                                     7.613   data arrival time
                                     6.932   data required time
                                    -0.681   slack (VIOLATED)

The ready register took the handshake of the same cycle into its count, so
every input delay landed on a 9-bit adder and compare. Ready now assumes that
an offered hit is taken, and the count adds the stage-0 hit from its valid
register one cycle later, which keeps ready conservative by one hit for one
cycle at the threshold only. The port register also loads every cycle, so
``mx_valid`` gates nothing at the port. The next paths, from the partition's
BIST input registers to the SRAM BIST pins across the partition (-0.376 ns),
got a register beside each SRAM.

Hard fences on each region's logic held its flops in the band while its
unnamed gates drifted toward the rings, which cost about half a nanosecond,
so the slices are now held by the matrix pins above them alone.

=========================  =================  ================  ===============
Partition run              WNS (ns)           TNS (ns)          Note
=========================  =================  ================  ===============
first RTL, region fences   -0.675             -33.3
fences on submodules       -0.427             -16.7
no fences                  -0.165             -0.66
port and BIST fixes        +0.531             0                 commit a1e12b2
=========================  =================  ================  ===============

The top placed with +0.180 ns and no negative slack.

=================================  ===============  ===============
Figure                             hcl_part         hcl_top
=================================  ===============  ===============
Synthesized cells                  38,904           17,707
Registers                          6,372            4,629
Standard-cell area at floorplan    694,462 um2      413,514 um2
Utilization floorplan / placed     45.9% / 49.5%    44.2% / 49.1%
Scan chains                        15 + 1           15 + 1
Longest chain                      408              295
=================================  ===============  ===============

Unchecked at this stage: hold (the SRAM inputs showed -0.69 ns before the
clock tree), the clock trees, routing and the scan flush.

The pictures of this run, drawn by ``flow/image.tcl`` from the placed DEF,
are ``runs/images/002-hcl_part-place.png`` and
``runs/images/002-hcl_top-place.png``.
