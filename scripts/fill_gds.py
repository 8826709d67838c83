import sys
import time

import pya

# run as: klayout -zz -r fill_gds.py -rd input=GDS -rd output=GDS -rd layers="Metal1 ..." [-rd blocks="CELL ..."]
# Fill goes into the top cell alone, on the kit's filler datatype. Fill on Metal1 to Metal5 stays off the blocks
# named, whose own gds holds it, and device layers stay off every cell.

TILE = 400.0

# name: drawn layer, least distance to it, fill sizes from the largest down, spacing between fills,
# keep-outs from other layers as (layer, datatype, distance) and from the edges of a layer alike
# no fill is narrower than 1.0 um (the kit's MxFil.a1); the 1.4 um squares and 1.0 by 2.4 um bars fill the
# slots that 0.5 um squares filled before, which keeps Metal2 above its 35% window in the partition
METAL_SIZES = [(4.0, 4.0), (2.0, 2.0), (1.4, 1.4), (1.0, 2.4), (2.4, 1.0), (1.0, 1.0)]
RULES = {
    "Activ": ((1, 0), 0.42, [(3.4, 3.4)], 1.6,
              [(5, 0, 1.1), (6, 0, 1.1), (26, 0, 1.0)], [(31, 0, 1.0), (46, 21, 1.5)]),
    "GatPoly": ((5, 0), 1.1, [(5.0, 1.4)], 1.1,
                [(1, 0, 1.1), (6, 0, 1.1), (14, 0, 1.1), (7, 21, 1.1), (28, 0, 1.1), (1, 22, 1.1), (31, 0, 1.1)],
                []),
    # 0.42 is the rule; fill keeps 0.45 so that rounding never meets it
    "Metal1": ((8, 0), 0.45, METAL_SIZES, 0.42, [], []),
    "Metal2": ((10, 0), 0.45, METAL_SIZES, 0.42, [], []),
    "Metal3": ((30, 0), 0.45, METAL_SIZES, 0.42, [], []),
    "Metal4": ((50, 0), 0.45, METAL_SIZES, 0.42, [], []),
    "Metal5": ((67, 0), 0.45, METAL_SIZES, 0.42, [], []),
    # the kit's own fill keeps 3.05 from TopMetal, since 3.0 gave stray markers
    "TopMetal1": ((126, 0), 3.05, [(5.0, 10.0)], 3.0, [(26, 0, 4.9)], []),
    "TopMetal2": ((134, 0), 3.05, [(5.0, 10.0)], 3.0, [(26, 0, 4.9)], []),
}
DEVICE_LAYERS = ("Activ", "GatPoly")
# the top routes from Metal2 up, and its Metal1 rails stay a row away from the partitions, so Metal1 fill may
# reach the outline, where the partitions' margins hold most of their Metal1 fill
EDGE_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
BLOCK_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()
block_names = globals().get("blocks", "").split()


def um(value):
    return int(round(value / dbu))


def shapes_near(layer, datatype, box):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    region = pya.Region(top.begin_shapes_rec_touching(index, box))
    region.merge()
    return region


# outlines of the cells in the top, and of the blocks among them
cell_outlines = pya.Region()
block_outlines = pya.Region()
for instance in top.each_inst():
    cell_outlines.insert(instance.bbox())
    if instance.cell.name in block_names:
        block_outlines.insert(instance.bbox())
cell_outlines.merge()
block_outlines.merge()

started = time.time()
for name in layers.split():
    (layer, datatype), distance, sizes, spacing, keepouts, edges = RULES[name]
    fill_layer = layout.layer(layer, 22)
    nofill = (layer, 23)
    # each footprint carries half the spacing round its fill, so fills of every size keep their distance
    half = spacing / 2
    patterns = []
    for width, height in sizes:
        cell = layout.create_cell("%s_FILL_%s_%gx%g" % (top.name, name, width, height))
        cell.shapes(fill_layer).insert(pya.Box(um(half), um(half), um(half + width), um(half + height)))
        patterns.append((cell.cell_index(), pya.Box(0, 0, um(width + spacing), um(height + spacing))))
    outside = pya.Region()
    if name in DEVICE_LAYERS:
        outside = cell_outlines
    elif name in BLOCK_LAYERS:
        outside = block_outlines
    reach = um(max([distance] + [d for _, _, d in keepouts + edges]) + 1.0)
    # fill on the layers that the level above routes on keeps its distance to drawn metal from the outline too, so
    # that a wire of that level may run along the outside of the cell's edge
    inside = pya.Region(die)
    if name in EDGE_LAYERS:
        inside = pya.Region(die.enlarged(-um(distance - half), -um(distance - half)))
    placed = 0
    y = die.bottom
    while y < die.top:
        x = die.left
        while x < die.right:
            tile = pya.Box(x, y, min(x + um(TILE), die.right), min(y + um(TILE), die.top))
            x += um(TILE)
            room = (pya.Region(tile) & inside) - outside
            if room.is_empty():
                continue
            near = room.bbox().enlarged(reach, reach)
            blocked = shapes_near(layer, datatype, near).sized(um(distance - half))
            blocked += shapes_near(*nofill, near)
            for other_layer, other_datatype, other_distance in keepouts:
                blocked += shapes_near(other_layer, other_datatype, near).sized(um(other_distance - half))
            for other_layer, other_datatype, other_distance in edges:
                shapes = shapes_near(other_layer, other_datatype, near)
                blocked += shapes.sized(um(other_distance - half)) - shapes.sized(-um(other_distance - half))
            room -= blocked
            for cell_index, footprint in patterns:
                if room.is_empty():
                    break
                left = pya.Region()
                before = top.child_instances()
                top.fill_region(room, cell_index, footprint, pya.Vector(footprint.width(), 0),
                                pya.Vector(0, footprint.height()), None, left)
                placed += top.child_instances() - before
                room = left
        y += um(TILE)
    print("fill_gds: %s, %d fills, %.0f s" % (name, placed, time.time() - started))
    sys.stdout.flush()

layout.write(output)
print("fill_gds: %s written" % output)
