Integration manual
==================

Weyburn-HCL is placed on the readout chip as one hard block, ``hcl_top``,
below the sensor matrix and above the serializer. This manual gives what is
needed to place and connect it: its outline and pins, the timing its ports
are budgeted for, its clocks, resets and test procedures, its supply taps,
and how it is built and delivered. What the ports and registers do is
specified in the Interface specification, and the design itself in the
Design specification.

Outline and pins
----------------

The block is a rectangle with the four partitions in a row along its north
edge and a strip of logic and the two FIFO SRAMs below them, as the Design
specification's section Floorplan describes. The matrix pins of each region
lie on the north edge above the region's slice of its partition. The
serializer, clock, core reset, test and scan pins lie on the south edge, the
ring input, ring clock and ring reset on the west edge and the ring output
on the east edge. Every pin is a rectangle at the die edge, on Metal4 on the
north and south edges and on Metal3 on the west and east edges. The flow
places each output's last buffer at its pin. In run 018 every output driver
lay within 54 um of its pin on the top (ser_data[14], in the dense group of
64 serializer pins) and within 12 um on the partition.

Each partition holds its region slices in a band along its north edge, with
its four ring SRAMs stacked below them in the middle.

.. figure:: images/hcl_part_layout.png
   :width: 330
   :alt: routed partition with its four ring SRAMs

   The routed partition ``hcl_part`` of run 018, drawn by ``flow/image.tcl``
   and reduced to half its size as run 011 records.

.. include:: generated/pin_map.rst

Both tables are written by ``scripts/pin_map.py`` from the top's pin places
and settings, and must be written again after any change of the floorplan::

    python3 scripts/pin_map.py

Port budgets
------------

Every budget is counted from the mean arrival of its clock at the block's
own registers, not from the clock pin. In the constraints, each port delay
names the register clock pin whose arrival is nearest that mean, so the
block's clock insertion delay is part of the delivered constraints and views
rather than of the budget. For an input, the maximum is the latest time
after that arrival at which the input may change at the pin, and the
minimum the earliest. For an output, the maximum is the time that the chip
takes from the pin to its own register before the next such arrival, and
the minimum is the hold time that the chip's register needs after it.

=================================  ============  =====  ===  =========
Ports                              Clock           Max  Min  Mode
=================================  ============  =====  ===  =========
``mx_valid``, ``mx_hit`` (in)      ``clk``         4.9  0.0  ``func``
``mx_ready`` (out)                 ``clk``         4.9  0.0  ``func``
``ser_ready`` (in)                 ``clk``         3.0  0.0  ``func``
``ser_valid``, ``ser_data`` (out)  ``clk``         3.0  0.0  ``func``
``ring_in``, ``ring_out``          ``ring_clk``   22.0  0.0  both
scan ports of ``clk`` chains       ``clk``       1.875  0.0  ``func``
scan ports of ``ring_clk`` chains  ``ring_clk``   12.5  0.0  ``func``
scan ports of every chain          both           10.0  0.0  ``shift``
=================================  ============  =====  ===  =========

Figures are in ns. A scan port's budget is a quarter of its clock's period.
The ``ring_clk`` chains are chains 15, 31, 47, 63 and 79, and all other
chains run on ``clk``. The budgets hold for inputs driven by
``sg13g2_buf_4`` and outputs that carry 10 fF, with a setup uncertainty of
0.2 ns, a hold uncertainty of 0.05 ns and 5% on-chip variation on cells and
nets. The chip must time its own side against the same figures, or time the
block flat with the delivered netlist, extraction and constraints.

``rst_n`` and ``ring_rst_n`` have no budget against a clock edge. Each must
reach the block within one core period (7.5 ns in ``func``, 40 ns in
``shift``) and has no hold requirement, because each is asserted
asynchronously and released through a synchronizer inside the block.
``scan_en`` and ``test_mode`` are constants in each mode and are not timed.

Clocks
------

============  =========  ========  =========  =============================
Clock         Pin edge   ``func``  ``shift``  Registers
============  =========  ========  =========  =============================
``clk``       south      7.5 ns    40 ns      core, BIST, 75 scan chains
``ring_clk``  west       50 ns     40 ns      register ring, 5 scan chains
============  =========  ========  =========  =============================

The two clocks are asynchronous, and every crossing between them is made
inside the block through two-flop synchronizers or data held stable by them.
The chip may therefore run them from unrelated sources. Each clock has its
own tree in every partition and in the top, and the clock gates are opened
by ``scan_en`` or ``test_mode``.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the register ring, both active
low. At power-up the chip brings the block up as follows:

1. Start both clocks, with ``test_mode`` and ``scan_en`` low.
2. Assert both resets together for at least four cycles of each clock, so
   at least 200 ns at the functional ``ring_clk``.
3. Release ``ring_rst_n``, and then ``rst_n``.
4. Wait for the core to load its configuration from the ring, a few
   ``ring_clk`` cycles after the core reset ends. The ports open then, and
   ``mx_ready`` rises.

The block then runs with the reset value of ``CONFIG``. Another
configuration is written to every station by a broadcast write of
``CONFIG`` and then of ``APPLY``, as the Interface specification's section
Register ring describes. What each reset alone does, and the frame format of
the ring, are also given there, in its sections Resets and Register ring.

Scan chains
-----------

The block has 80 chains, all brought to the south edge and numbered as the
Interface specification's section Ports of hcl_top states. Chains hold at
most 500 flops by the layout's rule. In the partition's final layout the 15 ``clk``
chains hold 408 flops or fewer and the ``ring_clk`` chain 257. The layout of
each level lists its chains, with clock, length and end flops, in
``scan_chains.txt`` beside its DEF.

A chain is shifted as follows:

1. Set ``test_mode`` high. The clock gates open and both resets come
   straight from the pins, so both are held high while shifting.
2. Set ``scan_en`` high and run ``clk`` and ``ring_clk`` at 40 ns.
3. Apply each chain's next bit at ``scan_in`` and read ``scan_out``, once
   for every rising edge, for as many edges as the longest chain holds.
4. Lower ``scan_en`` for the capture edge, and raise it again to unload.

Capture, with ``scan_en`` low and ``test_mode`` high, is not timed as a mode
of its own in the constraints.

Memory BIST
-----------

The memory BIST tests all eighteen SRAMs at once over the register ring, as
the Interface specification's section BIST describes, with the registers of
the west station given in its section Register ring. From the chip it runs
as follows:

1. Bring the block out of reset until its ports open.
2. Write ``BIST_CTRL`` of station 0 with bit 0 set.
3. Keep ``ser_ready`` high until the test ends. The block first drains its
   rings and its output FIFO, and the test waits until the serializer has
   taken the last word.
4. Wait until every ``mx_ready`` rises again, which ends the test.
5. Write ``SNAPSHOT`` of station 0, read it until its pending bit is clear,
   and then read ``BIST_STATUS`` and ``BIST_PARTS``.

The ports stay closed while the test runs. A passing block reads
``BIST_STATUS`` as 0x0002 (done, no failure) and ``BIST_PARTS`` as 0.

Supply
------

The block has one supply, ``VDD`` and ``VSS``. Its upper grid runs straps of
10.00 um on TopMetal2 at a pitch of 60 um across the whole outline, over
straps of 4.00 um on TopMetal1 that repeat with the partitions. Supply
enters through five taps per rail on TopMetal2, each a piece of TopMetal2
pinned at the die edge. The south taps are 28 um wide, under the 30 um
above which TopMetal2 needs slits, and run up from the
south edge to the southmost strap of their rail, at the middle of each third
of the die width, with the two rails 5 um apart. The VSS strap lies south of
the VDD strap, so it is cut where each VDD tap crosses it. The west and east
taps lie on the middle strap of each rail and reach from the die edge to
28 um inside the strap's end.

=====  ====================  ===============  ================
Rail   Tap                   Centre (um)      Size (um)
=====  ====================  ===============  ================
VDD    south                 957.78, 28.89    28.00 by 57.78
VDD    south                 2840.34, 28.89   28.00 by 57.78
VDD    south                 4689.90, 28.89   28.00 by 57.78
VDD    west                  32.34, 832.78    64.68 by 10.00
VDD    east                  5621.08, 832.78  53.20 by 10.00
VSS    south                 924.78, 13.89    28.00 by 27.78
VSS    south                 2807.34, 13.89   28.00 by 27.78
VSS    south                 4722.90, 13.89   28.00 by 27.78
VSS    west                  22.22, 802.78    44.44 by 10.00
VSS    east                  5611.08, 802.78  73.20 by 10.00
=====  ====================  ===============  ================

The sign-off configuration feeds each tap 1 um inside the die edge, at the
middle of its width. The final layout writes the feed points again with each build, and the
places of the west and east taps move with the height of the die. The drop
budget that the chip's own grid shares is given in the Design
specification's section Power.

The static drop below was read by the sign-off command with the power of
the testbench's ``workload`` run, in which all sixteen matrix ports burst
and the output runs at full rate. Both levels' figures come from their whole
sign-off runs in run 020, and the density is that of run 020's merged GDS
against the kit's global windows, as the project's metal density check read
it.

==========================  ============  ============  ================
Figure                      ``hcl_part``  ``hcl_top``   Both levels
==========================  ============  ============  ================
Power                       32.1 mW       168.6 mW
Static drop at peak         0.031%        0.617%        0.648%
Static drop at 1.25 x peak  0.039%        0.771%        0.810% (max 2%)
==========================  ============  ============  ================

==========  =======  ============
Layer       Density  Window
==========  =======  ============
Metal1      36.6%    35% to 60%
Metal2      36.9%    35% to 60%
Metal3      38.8%    35% to 60%
Metal4      47.9%    35% to 60%
Metal5      48.4%    35% to 60%
TopMetal1   37.7%    25% to 70%
TopMetal2   52.4%    25% to 70%
==========  =======  ============

Keep-outs and layers
--------------------

The block takes every routing layer inside its outline, so no chip wire may
cross it. The chip's wires end on the pins at the die edge, on each pin's
own layer.

==============  =================================================================
Layers          Use inside the block
==============  =================================================================
Metal1          cell rails of the supply grid, cell pins
Metal2 to 5     signals of both levels, and clock nets on Metal3 to Metal5
Metal5          supply straps over the partitions and the SRAMs, 2.40 um
TopMetal1       top signals, supply straps of the partitions and the top, 4.00 um
TopMetal2       supply straps of the top, 10.00 um at 60 um, and the supply taps
==============  =================================================================

Inside the block, the SRAMs keep a halo of 10 um at their sides and 5 um
above and below, the row along each partition's north and south edge is
removed, and the channels between partitions hold no rows. The core lies 4.80 um inside the
die at the west and east edges and 3.78 um at the north and south edges.
The block asks for no keep-out outside its outline.

Building and hand-off
---------------------

Both levels are built from the RTL by ``make`` into ``build/`` and are
judged there by the sign-off command. Four targets test, build, judge and
pack the delivery.

``make ci`` is the test that CI runs. It runs the sign-off command's lock,
design, testbench, coverage and mutant checks on both levels, the
partition's flow through global placement with the floorplan and scan check,
an equivalence check of the placed partition against its RTL, the sign-off
command's early checks of both levels' constraints, the reference model's
self-check and the testbench's probe runs. The steps run in lanes side by
side, each step runs even when another has failed, and the target fails when
any step fails.

``make signoff`` brings both levels up to date through GDS, with the
partition's views. It then runs the sign-off command whole on eight cores,
first on the partition and then on the top with the partition from
``build/hcl_part``, and last ``make own-checks``. Both sign-off runs write
their figures to ``runs/signoff.csv``. Each of the three steps runs even when
one before it has failed, and their output is kept in ``build/release/``. The
target ends with the verdict of each step, which is the ``SIGNOFF`` line of
each run and the last line of the own checks. It fails when a step fails or
leaves no verdict. An ``OPEN`` verdict does not fail it, because every check
that failed is then listed as pending. A rebuild from the RTL with both runs
took 128 minutes in run 009, 164 in run 010 and 63 in run 018.

``make release`` runs the sign-off command with its release bars on both
levels. It must follow ``make signoff`` on the same layouts, because a
release run compares its figures with the record in ``runs/signoff.csv``.
An item on the pending list fails a release run.

``make handoff`` packs the final databases of both levels into
``build/handoff/`` and builds nothing itself, so it is run after
``make signoff``::

    make signoff
    make handoff
    cd build/handoff && sha256sum -c MANIFEST.txt

A missing input is named on a line of its own and fails ``make handoff``.
A sign-off extraction older than the level's ``6_final.def`` fails it too,
since that run judged an earlier layout.

Hand-off views
~~~~~~~~~~~~~~

====================================  ============================================================
File                                  Contents
====================================  ============================================================
``hcl_top.gds``                       merged GDS of the top, with the partitions and fill
``hcl_part.gds``                      GDS of the partition, with its own fill
``hcl_part.lef``                      abstract of the partition
``hcl_part_<corner>.lib``             timing views of the partition (slow, typ, fast)
``hcl_top.lef``                       abstract of the top: every metal is obstructed over the
                                      outline except beside the pins, and the supply pins are the
                                      five TopMetal2 taps of each rail
``hcl_top_<corner>.lib``              timing views of the top in ``func`` (slow, typ, fast),
                                      without input drivers; delay arcs are nominal and the chip
                                      derates them, while setup and hold include the 5% OCV
``<level>.v``                         final netlist
``<level>_supply.v``                  final netlist with supply pins
``<level>_<corner>.spef``             sign-off extraction at each of its three corners
``<level>_<mode>.sdc``                constraints of ``func`` and ``shift`` as read
``spare_map.csv``                     every cell of every spare group of both levels, with its
                                      place and tie nets
``ir_density.csv``                    static drop per rail and level, their sum at 1.25 times peak
                                      against 2%, and the merged GDS's metal density per layer;
                                      each row names its run, verdict and layout (with the
                                      layout's sha256)
``check_scan_*.log``,                 scan shift, reset and BIST (clean and with a stuck SRAM
``check_reset_*.log``,                cell) on the final netlists
``check_bist_top*.log``
``check_views_top.log``               result of the top's views check
``MANIFEST.txt``                      commit, notes and the sha256 of every file
====================================  ============================================================

The extractions are copied as the sign-off runs wrote them. The netlists and
constraints are written by the router from each level's ``6_final.odb``.
Each SDC is written after the level has been read in its mode with the
sign-off extraction at the slow corner, so it needs no ``SIGNOFF_MODE``
variable. Its port delays name the register clock pin that stands for the
mean clock arrival at that corner.

The top's views are written by ``make views-top`` (``flow/views_top.tcl``),
one corner a session as the partition's are, from the top's final database
and the flow's scaled extraction. ``make check-views-top`` holds the
abstract's size and pins to the top's DEF, the Liberty's pins to the
netlist, and ten port paths of each Liberty to the top's own timing at that
corner, within 1% or 5 ps. ``make signoff`` runs both after the top's
sign-off run. The spare map, ``ir_density.csv`` and the check logs are
copied only when each check passed and is newer than the netlists it read.

The header of ``MANIFEST.txt`` notes a checkout that differs from the
commit, and any stage whose stamp in ``build/stamps`` no longer matches the
sources or is newer than the database built from it.

Spare cells
-----------

Both levels hold spare groups on a grid, with the cells and spacing that the
Design specification's section Power gives. Every input of a spare cell
except a flop's clock is held low by a tie cell of its own. A metal-only
change takes a spare cell
into use by cutting the net between it and its tie cell, and then wiring its
pins.

The full map is written as CSV by ``scripts/spare_map.py`` from each level's
final DEF, with one row for every cell of every group:

===========  ===========================================================
Column       Contents
===========  ===========================================================
group        group name, ``spare_<n>``
level        ``hcl_part`` or ``hcl_top``
instance     instance name
master       cell
x_um, y_um   centre of the cell, in um from the level's origin
tie_nets     ``pin=net`` for every pin on a tie net, the nets to cut
===========  ===========================================================

::

    python3 scripts/spare_map.py spares.csv build/hcl_part/6_final.def \
        build/hcl_top/6_final.def --lef build/hcl_part/hcl_part.lef

The grid pitch is the widest gap from a group's centre to that of its
nearest neighbour, along x or y. The farthest logic cell is measured from
its centre to the nearest group centre. The summary, as the script printed
it from the build of run 020:

::

    hcl_part: 81 groups of 9 spare cells and 9 tie cells, 1458 cells in all
    hcl_part: grid pitch 153.7 um, widest gap from a group to its nearest
    hcl_part: farthest of 46,000 logic cells 133.0 um from a group (g_region[3].u_region.u_queue.g_entry[4].stored[17]$_DFF_P_)
    hcl_part: every spare input but the flops' clock is on a tie net
    hcl_top: 96 groups of 9 spare cells and 9 tie cells, 1728 cells in all
    hcl_top: grid pitch 178.0 um, widest gap from a group to its nearest
    hcl_top: farthest of 31,356 logic cells 123.8 um from a group (u_output_fifo.read_word[0]$_DFF_P_)
    hcl_top: every spare input but the flops' clock is on a tie net

Sign-off state
--------------

Both levels pass the sign-off command in their whole runs of run 020, the
top with the kit's extra DRC rules. A release run of the partition would
fail on its mutants, because a release counts the design's testbench alone
(25 of 30), while the whole run also counts the partition's extra bench (26
of 30); that item stands in ``signoff/pending``.

Other limits of the hand-off, outside what the sign-off command judges:

- Flat timing across both levels passes with +0.301 ns of setup and +0.041
  ns of hold.
- The sign-off command reads the flow's platform copy of the cell Liberty
  (revision 0.1.3). The top's routed repairs also read the kit's own copy,
  revision 0.1.4, and flat timing read with it passes with +0.173 ns of
  setup and +0.018 ns of hold.
- The flow holds ``rst_n`` to the partitions' pins to the period less the
  partition's clock latency, a target that the delivered constraints do not
  carry, because the partition's timing view cannot express it. The
  project's flat timing check times it.
