import argparse
import re
import resource
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

start = time.time()


def log(text):
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"fill: {text} ({time.time() - start:.0f} s, {memory:.0f} MB)", flush=True)


def fail(text):
    print(f"fill: error: {text}", file=sys.stderr)
    sys.exit(1)


layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    fail(f"no cell {args.top} in {args.gds}")
dbu = layout.dbu
log(f"read {args.gds}")


def um(value):
    return int(round(value / dbu))


# the kit's drawing grid, which fill must keep too
grid = um(0.005)


# fill stays inside the seal ring, which the top cell must hold already
index = layout.find_layer(39, 0)
seal = db.Region() if index is None else db.Region(top.shapes(index)).merged()
inside_seal = seal.holes()
if inside_seal.count() != 1:
    fail(f"the seal ring (39/0) in the top cell encloses {inside_seal.count()} areas, one expected")

# The kit's pads and SRAMs are taken whole: none of their shapes is read, and
# their outlines keep fill out on the layers that they draw.
pad_pattern = re.compile(r"sg13g2_(IOPad|Corner|Filler\d)|bondpad_")
sram_pattern = re.compile(r"RM_IHPSG13_")
pad_boxes = db.Region()
bond_boxes = db.Region()
cell_boxes = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    cell_boxes.insert(instance.bbox())
    if pad_pattern.match(name):
        pad_boxes.insert(instance.bbox())
    if name.startswith("bondpad_"):
        bond_boxes.insert(instance.bbox())


def sram_outlines(cell, transform):
    """SRAM outlines under cell, without descending into library cells."""
    for instance in cell.each_inst():
        child = instance.cell
        if sram_pattern.match(child.name):
            for element in instance.each_cplx_trans() if instance.is_regular_array() else [instance.cplx_trans]:
                sram_boxes.insert(child.bbox().transformed(transform * element))
        elif not re.match(r"sg13g2_|VIA_|bondpad_", child.name):
            for element in instance.each_cplx_trans() if instance.is_regular_array() else [instance.cplx_trans]:
                sram_outlines(child, transform * element)


sram_boxes = db.Region()
sram_outlines(top, db.ICplxTrans())
log(f"{pad_boxes.count()} pad cells, {sram_boxes.count()} SRAMs, {cell_boxes.count()} cells in the top")

whole = [cell.cell_index() for cell in layout.each_cell()
         if pad_pattern.match(cell.name) or sram_pattern.match(cell.name)]


def keep_out(number, distance, area):
    """Area less every shape of the layer, grown by distance; in tiles."""
    processor = db.TilingProcessor()
    processor.input("area", area)
    names = []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == number:
            iterator = top.begin_shapes_rec(index)
            iterator.unselect_cells(whole)
            processor.input(f"layer{index}", iterator)
            names.append(f"layer{index}")
    result = db.Region()
    processor.output("result", result)
    processor.tile_size(400, 400)
    processor.tile_border(distance + 1, distance + 1)
    processor.threads = 4
    processor.dbu = dbu
    processor.var("distance", um(distance))
    drawn = " + ".join(names) if names else "Region.new"
    processor.queue(f"_output(result, (area & _tile) - ({drawn}).sized(distance), true)")
    processor.execute(f"keep out of layer {number}")
    return result.merged()


def fill(name, target, boxes, gap, area):
    """Fill area with boxes at a pitch of box plus gap, the largest first; area
    is where the boxes themselves may lie. Each piece of area takes its own
    origin, and the leftovers are filled again in further rounds."""
    scratch = layout.create_cell(f"fill_{name}")
    remaining = area.sized(um(gap / 2))
    for width, height in boxes:
        pattern = layout.create_cell(f"fill_{name}_{width}x{height}")
        for layer, datatype, box in target(width, height):
            pattern.shapes(layout.layer(layer, datatype)).insert(box)
        pitch = db.Box(-um(gap / 2), -um(gap / 2), um(width + gap / 2), um(height + gap / 2))
        for attempt in range(3):
            before = scratch.child_instances()
            remaining = remaining.snapped(grid, grid)
            parts = db.Region()
            untouched = db.Region()
            scratch.fill_region(remaining, pattern.cell_index(), pitch,
                                db.Vector(pitch.width(), 0), db.Vector(0, pitch.height()),
                                None, parts, db.Vector(0, 0), untouched)
            remaining = parts + untouched
            if scratch.child_instances() == before:
                break
    scratch.flatten(-1, True)
    count = 0
    for index in layout.layer_indexes():
        shapes = scratch.shapes(index)
        count += shapes.size()
        top.shapes(index).insert(shapes)
    layout.delete_cell(scratch.cell_index())
    log(f"{name}: {count} shapes")


# Activ and GatPoly fill: disjoint, outside every cell with room for the cells'
# wells, 5 um inside the seal ring's Activ (Seal.b) and beyond the recommended
# distance from the pad openings.
device_area = inside_seal.sized(-um(5.0)) - cell_boxes.sized(um(1.5)) - bond_boxes.sized(um(12.0))


def device_tile(width, height):
    bar = 0.7
    space = 0.3
    size = width - bar - space
    return [
        (1, 22, db.Box(0, 0, um(size), um(size))),
        (5, 22, db.Box(um(size + space), 0, um(width), um(height))),
        (5, 22, db.Box(0, um(size + space), um(width), um(height))),
    ]


fill("activ", device_tile, [(4.2, 4.2)], 0.8, device_area)


def drawn(number):
    shapes = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == number:
            iterator = top.begin_shapes_rec(index)
            iterator.unselect_cells(whole)
            shapes += db.Region(iterator)
    return shapes


# Metal1 to Metal5: squares 0.6 um from any drawn metal, pin or blockage, and
# 1.2 um from each other. Between two rails of a filler row 2.34 um are left
# at 0.5 um, which the upright Metal1 shapes use. The SRAMs are full up to Metal4.
rare = drawn(26).sized(um(1.0)) + drawn(160)
metals = [
    (8, "metal1", 0.5, [(3.5, 3.5), (1.6, 2.2), (1.2, 1.2)]),
    (10, "metal2", 0.6, [(3.5, 3.5), (1.2, 1.2)]),
    (30, "metal3", 0.6, [(3.5, 3.5), (1.2, 1.2)]),
    (50, "metal4", 0.6, [(3.5, 3.5), (1.2, 1.2)]),
    (67, "metal5", 0.6, [(3.5, 3.5), (1.2, 1.2)]),
]
for number, name, distance, boxes in metals:
    area = inside_seal.sized(-um(2.0)) - pad_boxes.sized(um(distance)) - rare
    if number != 67:
        area -= sram_boxes.sized(um(distance))
    area = keep_out(number, distance, area)
    fill(name, lambda width, height, number=number: [(number, 22, db.Box(0, 0, um(width), um(height)))],
         boxes, 1.2, area)

# TopMetal1 and TopMetal2: the kit's 5 x 10 um shapes, 3 um apart and from drawn metal
rare = drawn(26).sized(um(4.9)) + drawn(160)
for number, name in ((126, "topmetal1"), (134, "topmetal2")):
    area = inside_seal.sized(-um(4.0)) - pad_boxes.sized(um(3.05)) - rare
    area = keep_out(number, 3.05, area)
    fill(name, lambda width, height, number=number: [(number, 22, db.Box(0, 0, um(width), um(height)))],
         [(5.0, 10.0), (5.0, 5.0)], 3.05, area)

if layout.top_cells() != [top]:
    fail(f"cells other than {args.top} at the top: {[cell.name for cell in layout.top_cells()]}")
stream = db.SaveLayoutOptions()
stream.format = "GDS2"
layout.write(args.out, stream)
log(f"wrote {args.out}")
