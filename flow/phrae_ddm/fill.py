import argparse
import multiprocessing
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


def pieces(area, tile, number=None, distance=0):
    """Area less every shape of the layer grown by distance, cut into tiles of
    the given size from the origin and left unmerged."""
    # the processor holds its inputs by reference only
    inputs = [area.snapped(grid, grid)]
    processor = db.TilingProcessor()
    processor.input("area", inputs[0])
    names = []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == number:
            inputs.append(top.begin_shapes_rec(index))
            inputs[-1].unselect_cells(whole)
            processor.input(f"layer{index}", inputs[-1])
            names.append(f"layer{index}")
    result = db.Region()
    processor.output("result", result)
    processor.tile_origin(0, 0)
    processor.tile_size(*tile)
    processor.tile_border(distance + 1, distance + 1)
    processor.threads = 1
    processor.dbu = dbu
    processor.var("distance", um(distance))
    drawn = " + ".join(names) if names else "Region.new"
    if distance > 0:
        drawn = f"({drawn}).sized(distance)"
    processor.queue(f"_output(result, (area & _tile) - {drawn}, true)")
    processor.execute("fill area")
    result.merged_semantics = False
    return result


def split(region, footprint):
    """The polygons of region whose bounding box holds the footprint, and the rest."""
    fitting = db.Region()
    rest = db.Region()
    for polygon in region.each():
        box = polygon.bbox()
        fits = box.width() >= footprint.width() and box.height() >= footprint.height()
        (fitting if fits else rest).insert(polygon)
    fitting.merged_semantics = False
    rest.merged_semantics = False
    return fitting, rest


def fill(name, target, margin, boxes, area, aligned=True):
    """Fill the pieces of area with boxes given as width, height, gap and rounds,
    the largest first. Every box keeps margin from the edge of its piece and
    from the boxes placed before, and its gap from those of its round. The first
    round may keep the tiles' grid; later ones take an origin in each piece and
    retry only the pieces that took fill. Pieces stay unmerged: fill on the
    whole area's polygons took hours."""
    scratch = layout.create_cell(f"fill_{name}")
    remaining = area
    for number, (width, height, gap, rounds) in enumerate(boxes):
        pattern = layout.create_cell(f"fill_{name}_{width}x{height}")
        for layer, datatype, box in target(width, height):
            pattern.shapes(layout.layer(layer, datatype)).insert(box)
        footprint = db.Box(-um(margin), -um(margin), um(width + margin), um(height + margin))
        origin = db.Point(0, 0) if aligned and number == 0 else None
        candidates, remaining = split(remaining, footprint)
        for attempt in range(rounds):
            parts = db.Region()
            untouched = db.Region()
            scratch.fill_region(candidates, pattern.cell_index(), footprint,
                                db.Vector(um(width + gap), 0), db.Vector(0, um(height + gap)),
                                origin, parts, db.Vector(0, 0), untouched)
            if origin is None:
                remaining += untouched
            else:
                parts += untouched
            candidates, rest = split(parts, footprint)
            remaining += rest
            origin = None
            if candidates.is_empty():
                break
        remaining += candidates
        remaining.merged_semantics = False
        log(f"{name}: {width} x {height} um after {attempt + 1} rounds")
    scratch.flatten(-1, True)
    placed = {}
    for index in layout.layer_indexes():
        if scratch.shapes(index).size():
            info = layout.get_info(index)
            placed[(info.layer, info.datatype)] = [(shape.box.left, shape.box.bottom, shape.box.right, shape.box.top)
                                                   for shape in scratch.shapes(index).each()]
    layout.delete_cell(scratch.cell_index())
    log(f"{name}: {sum(len(boxes) for boxes in placed.values())} shapes")
    return placed


def place(placed):
    for (layer, datatype), boxes in placed.items():
        shapes = top.shapes(layout.layer(layer, datatype))
        for box in boxes:
            shapes.insert(db.Box(*box))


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


place(fill("activ", device_tile, 0.4, [(4.2, 4.2, 0.8, 3)], pieces(device_area, (1000, 1000)), aligned=False))


def drawn(number):
    shapes = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == number:
            iterator = top.begin_shapes_rec(index)
            iterator.unselect_cells(whole)
            shapes += db.Region(iterator)
    return shapes


# Metal1 to Metal5: squares in the open, then bars along the routing direction
# and small squares between the wires, all 0.45 um from any drawn metal, pin or
# blockage and 0.5 um from each other. Between two rails of a filler row that
# leaves 2.44 um for the upright Metal1 bars. Drawn metal is grown by 0.2 um
# first: that merges neighbouring wires and cell shapes, without which the fill
# area has a hole for each of them and fills for hours. The squares are denser
# on Metal2, which the pads hardly use, and sparser on Metal5, which the pads
# and the map banks' straps fill well. The SRAMs are full up to Metal4.
# TopMetal1 and TopMetal2 take the kit's 5 x 10 um shapes, 3.05 um from drawn
# metal and from each other.
metal_rare = drawn(26).sized(um(0.75)) + drawn(160).sized(um(0.2))
top_rare = drawn(26).sized(um(3.4)) + drawn(160).sized(um(1.55))
jobs = [
    ("metal1", 8, [(3.0, 3.0, 1.2, 2), (1.6, 2.2, 1.2, 3), (1.0, 1.0, 0.9, 2)]),
    ("metal2", 10, [(3.5, 3.5, 0.9, 2), (1.0, 4.0, 0.9, 3), (1.0, 1.0, 0.9, 2)]),
    ("metal3", 30, [(3.0, 3.0, 1.2, 2), (4.0, 1.0, 0.9, 3), (1.0, 1.0, 0.9, 2)]),
    ("metal4", 50, [(3.0, 3.0, 1.2, 2), (1.0, 4.0, 0.9, 3), (1.0, 1.0, 0.9, 2)]),
    ("metal5", 67, [(3.0, 3.0, 1.5, 2), (4.0, 1.0, 0.9, 3), (1.0, 1.0, 0.9, 2)]),
    ("topmetal1", 126, [(5.0, 10.0, 3.05, 2), (5.0, 5.0, 3.05, 2)]),
    ("topmetal2", 134, [(5.0, 10.0, 3.05, 2), (5.0, 5.0, 3.05, 2)]),
]


def fill_layer(job):
    name, number, boxes = job
    if number in (126, 134):
        distance, margin = 1.55, 1.525
        area = inside_seal.sized(-um(2.5)) - pad_boxes.sized(um(distance)) - top_rare
    else:
        distance, margin = 0.2, 0.25
        area = inside_seal.sized(-um(1.5)) - pad_boxes.sized(um(distance)) - metal_rare
        if number != 67:
            area -= sram_boxes.sized(um(distance))
    width, height, gap, rounds = boxes[0]
    tile = ((width + gap) * round(100 / (width + gap)), (height + gap) * round(100 / (height + gap)))
    area = pieces(area, tile, number, distance)
    return fill(name, lambda width, height: [(number, 22, db.Box(0, 0, um(width), um(height)))],
                margin, boxes, area)


# one process a layer, each from a copy of the layout
with multiprocessing.get_context("fork").Pool(4) as pool:
    for placed in pool.imap_unordered(fill_layer, jobs):
        place(placed)
log("metal fill placed")

if layout.top_cells() != [top]:
    fail(f"cells other than {args.top} at the top: {[cell.name for cell in layout.top_cells()]}")
stream = db.SaveLayoutOptions()
stream.format = "GDS2"
layout.write(args.out, stream)
log(f"wrote {args.out}")
