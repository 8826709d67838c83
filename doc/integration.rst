Integration manual
==================

Weyburn-HCL is placed on the readout chip as one hard block, ``hcl_top``,
below the sensor matrix and above the serializer. This manual gives what is
needed to place and connect it: its outline and pins, the timing its ports
are budgeted for, its clocks, resets and test procedures, its supply taps,
and the views it is delivered as. What the ports and registers do is
specified in the Interface specification, and the design itself in the
Design specification.

Spare cells
-----------

Both levels hold spare groups on a grid. Each group has two scan flops, two
NAND2, two NOR2, two inverters and one MUX2, and every input of these cells
except the flops' clock is held low by a tie cell of its own, as the Design
specification's section Power states. A metal-only change takes a spare cell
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
its centre to the nearest group centre. The partition's summary, as the
script printed it from ``build/hcl_part/6_final.def``:

::

    hcl_part: build/hcl_part/6_final.def
    hcl_part: 81 groups of 9 spare cells and 9 tie cells, 1458 cells in all
    hcl_part: grid pitch 153.5 um, widest gap from a group to its nearest
    hcl_part: farthest of 46,628 logic cells 135.8 um from a group (rebuffer1119)
    hcl_part: every spare input but the flops' clock is on a tie net

The top's summary is to be added from its final layout.
