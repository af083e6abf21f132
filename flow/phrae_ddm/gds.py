import argparse
import os
import re
import sys
import time
import resource

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--seal", help="seal ring layout whose shapes join the top cell")
parser.add_argument("--out", required=True)
args = parser.parse_args()

start = time.time()


def log(text):
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"gds: {text} ({time.time() - start:.0f} s, {memory:.0f} MB)", flush=True)


def fail(text):
    print(f"gds: error: {text}", file=sys.stderr)
    sys.exit(1)


for path in [args.def_file, *args.lef, *args.gds] + ([args.seal] if args.seal else []):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# DEF with every LEF named by an absolute path, so that no via depends on the
# folder that the DEF lies in. Macros come in as ghost cells, to be filled from GDS.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    fail(f"no cell {args.top} in {args.def_file}")
log(f"read {args.def_file}")



def wired_vias(path):
    with open(path) as source:
        text = source.read()
    names = set()
    for section in ("NETS", "SPECIALNETS"):
        match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
        if match:
            names.update(re.findall(r"\)\s+([A-Za-z_][^\s()]*)", match.group(1)))
    return names - {"NEW", "RECT", "MASK", "VIRTUAL"}


# Every via that the wiring uses must be drawn: one from a LEF that was not
# read is dropped with a warning at most.
used = wired_vias(args.def_file)
undrawn = sorted(name for name in used if layout.cell(f"VIA_{name}") is None or layout.cell(f"VIA_{name}").is_empty())
if undrawn:
    fail(f"{len(undrawn)} vias without layout: {' '.join(undrawn[:10])}")
log(f"{len(used)} kinds of via in the wiring")


def drawn(cell):
    owner = cell.layout()
    shapes = {}
    for index in owner.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = owner.get_info(index)
            texts = sorted((text.string, text.x, text.y) for text in db.Texts(cell.shapes(index)).each())
            shapes[(info.layer, info.datatype)] = (db.Region(cell.shapes(index)), texts)
    instances = sorted((instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb, str(instance.a), str(instance.b))
                       for instance in cell.each_inst())
    return shapes, instances


def same_layout(first, second):
    one, one_instances = drawn(first)
    other, other_instances = drawn(second)
    return (one.keys() == other.keys() and one_instances == other_instances
            and all(one[key][1] == other[key][1] and (one[key][0] ^ other[key][0]).is_empty() for key in one))


# A cell already drawn keeps its layout, and a later file's copy of it only
# supplies the references. Such copies are the partition's standard cells, the
# vias of its DEF and the cells that its SRAM shares with the chip's. Each must
# match the kept cell in its own shapes, texts and child instances, and the
# children are compared by name in turn.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in args.gds:
    source = db.Layout()
    source.read(path)
    shared = 0
    differ = []
    for cell in source.each_cell():
        mine = layout.cell(cell.name)
        if mine is not None and not mine.ghost_cell:
            shared += 1
            if not same_layout(mine, cell):
                differ.append(cell.name)
    if differ:
        fail(f"{len(differ)} cells in {path} differ from those of the same name read before: {' '.join(sorted(differ)[:10])}")
    source = None
    layout.read(path, merge)
    log(f"read {path}, {shared} cells the same as before")

# the top's tree alone, without the libraries' unused cells
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(args.top)
result_top.copy_tree(top)

# the SRAMs' empty placeholder cells are expected
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
missing = [cell.name for cell in result.each_cell()
           if cell.cell_index() != result_top.cell_index()
           and (cell.ghost_cell or cell.is_empty()) and not placeholder.match(cell.name)]
if missing:
    fail(f"{len(missing)} cells without layout: {' '.join(sorted(missing)[:20])}")

# Seal ring shapes go straight into the top cell: sign-off takes extra shapes
# there, but no extra cell. Its registration texts stay out, so that no label
# floats in the top cell.
if args.seal:
    seal = db.Layout()
    seal.read(args.seal)
    seal_top = seal.top_cell()
    for index in seal.layer_indexes():
        info = seal.get_info(index)
        shapes = db.Region(seal_top.begin_shapes_rec(index))
        if not shapes.is_empty():
            result_top.shapes(result.layer(info.layer, info.datatype)).insert(shapes)
    log(f"seal ring from {args.seal}, box {seal_top.dbbox()}")

stream = db.SaveLayoutOptions()
stream.format = "GDS2"
result.write(args.out, stream)
log(f"wrote {args.out} with {result.cells()} cells")
