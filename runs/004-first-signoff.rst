First whole sign-off runs
=========================

The sign-off command ran whole on both levels, each in both modes at the
slow, typical and fast corners, on the layouts of run 003 (flow commit
86c1217, RTL 158374b): ``signoff run signoff/hcl_part.toml`` and
``signoff run signoff/hcl_top.toml``. The verdict lines of the partition's
run are in ``runs/signoff/004-hcl_part-summary.txt`` and its failing items in
``runs/signoff/004-hcl_part-failures.txt``; the top's are beside them.

Partition
---------

Twenty-five checks passed, among them setup and hold in both modes at every
corner, clocks, electrical limits but one, crossings, equivalence with the
synthesized netlist and with the RTL, gate simulation from random starts,
coverage (99.7% of lines, 99.1% of branches), LVS, antennas, the grid, power
and IR.

============================  ===========================
Figure                        Value
============================  ===========================
Setup slack, func, slow       +0.330 ns
Hold slack, func, fast        +0.079 ns
Clock skew, latency           0.130 ns, 1.61 ns (slow)
Clock slew at registers       67 ps (typical)
Power on the workload         31.7 mW
Static drop                   0.072% (0.86 mV)
Mutants caught                26 of 30, 17 of 20 in control
============================  ===========================

Four checks failed:

::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
    fail rule/M1Fil.a1: 3790 of 'Min. Metal1:filler width = 1.00' ...
    fail rule/M2Fil.a1: 143656 of 'Min. Metal2:filler width = 1.00' ...
    error run: runs/signoff.csv has no row for hcl_part: run once with --record, and commit it

The fill script had drawn 0.5 um squares into the slots that larger fill
left, which the kit's filler width rule forbids on every metal; the markers
that first looked like tile-edge slivers were those squares. The script now
draws nothing under 1.0 um; 1.4 um squares and 1.0 by 2.4 um bars keep
Metal2 at 36.9% in a trial fill of the routed partition, where dropping the
0.5 um squares alone left it at 34.6%, under the 35% window. The reset input
lost its port buffer in the final repair, and the flow must buffer it again.
The mutant check failed only on a pending row that the new reset test had
made stale.

Top
---

The top's run passed lock, design, size, antennas, the grid, placement,
equivalence, parasitics, corners, the testbench, clocks, constraints, SDC,
exceptions, macros, gate simulation, power, coverage, routing, IR and the
RTL check. It failed these:

::

    fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[64]
    fail unlisted/func: 79 crossings with no [[crossing]] entry ...
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst load_slew7418/X 330.1 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 1 pins over; worst u_output_fifo.g_sram[0].u_sram.u_macro/A_BIST_DIN[22] 0.4815 ns (at most 0.476)
    fail setup/func/slow_1p08V_125C: -0.18802 ns (at least 0), u_bist.bist_wdata[16]$_DFF_PN0_/Q to u_part0/bist_wdata[16]
    error inside/hcl_part: nothing shows that this macro is clean

The tie net of the top's own scan outputs kept the name of scan_out[64] after
the scan stitch moved the port to the chain, and a netlist joins the two by
name; the final stage now renames such nets. The crossings are listed in the
configuration. The two electrical misses and the BIST bus path are left for an
ECO on the routed top. LVS and the levels check wait for the partition's own
pass. The kit's DRC (main rules; the extra rules are left out above 10,000
cells, as at a release) found 5,421 markers: the top's fill comes within
0.42 um of the partitions' metal along their north and south edges, and six
Metal4 spacing markers lie on the partitions' south edge.

::

    fail rule/M5Fil.c: 3413 of '5.18. M5Fil.c : Min. Metal5:filler space to Metal5 is 0.42 um' ...
    fail rule/M4.b: 6 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 um.' at (279.52, 238.37) ...

The mutant check stayed open at 25 of 30, as listed. The top's static drop
is 0.164% at its five taps per rail.

Everything that failed stands in ``signoff/pending``. Not run here: the
flat timing, scan, reset and BIST scripts on these netlists, and the density
deck on the merged GDS.

Own checks
----------

``make own-checks`` ran on the same layouts, with the sign-off runs'
parasitics for flat timing.

================================  =============================================
Check                             Result
================================  =============================================
Scan flush, partition             16 chains of up to 408 flops, none failed
Scan flush, top                   80 chains, none failed
Four-state reset, both levels     no unknown control output in 700 cycles
BIST on the final netlists        BIST_STATUS 0002, BIST_PARTS 0000; with one
                                  stuck SRAM cell 0006 and 0200, as required
Flat timing, func, slow           setup -0.216 ns (u_part2's mx_ready to its
                                  pin), hold +0.211 ns
Flat timing, func, fast           setup +1.453 ns, hold +0.070 ns
Flat timing, shift, slow / fast   setup +5.329 / +6.738 ns, hold +0.211 /
                                  +0.070 ns
Decap, fill, spares               6.00% of rows at both levels, no empty site,
                                  farthest cell 140.7 um (partition) and
                                  137.1 um (top) from a spare group
Metal density, merged GDS         Metal1 to Metal5 36.2 to 49.0%, TopMetal1
                                  38.0%, TopMetal2 39.7%
IR sum                            1.25 x (0.072% + 0.164%) = 0.294%, limit 2%
================================  =============================================

The reset check passes since the idle count waits for the configuration
(commit 158374b); on the earlier netlists the control outputs were unknown
for 669 of 700 cycles. Shift-mode flat timing passes since the reset inputs
are bounded by the mode's period (commit 1ff0c42); before, the reset paths
missed by 3.49 ns against 7.5 ns.
