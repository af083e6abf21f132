# Wire capacitance of the global routes' estimate against the extraction, and
# per layer fitted to the extraction over the routed lengths.
# openroad -python -no_splash -exit scripts/wire_model.py ROUTED.odb EXTRACTED.spef ESTIMATE.spef
import re
import sys

import numpy
import odb
from openroad import Design, Tech

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PLATFORM = {"Metal2": 0.169, "Metal3": 0.183, "Metal4": 0.166, "Metal5": 0.0857}


def net_capacitance(path):
    names, capacitance = {}, {}
    with open(path) as spef:
        in_map = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                match = re.match(r"(\*\d+) (\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                capacitance[names.get(fields[1], fields[1])] = float(fields[2])
    if not capacitance:
        sys.exit(f"FAIL  no D_NET in {path}")
    return capacitance


def routed_lengths(block):
    decoder = odb.dbWireDecoder
    lengths = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        wire = decoder()
        wire.begin(net.getWire())
        layer, last, per_layer = None, None, {}
        while True:
            operation = wire.next()
            if operation == decoder.END_DECODE:
                break
            if operation in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
                layer, last = wire.getLayer().getName(), None
            elif operation in (decoder.POINT, decoder.POINT_EXT):
                point = wire.getPoint()
                if last is not None:
                    per_layer[layer] = per_layer.get(layer, 0) + abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
            elif operation == decoder.VIA:
                layer = wire.getVia().getTopLayer().getName()
            elif operation == decoder.TECH_VIA:
                layer = wire.getTechVia().getTopLayer().getName()
        lengths[net.getName()] = {name: value / 1000.0 for name, value in per_layer.items()}
    return lengths


def main():
    if len(sys.argv) != 4:
        sys.exit("FAIL  usage: wire_model.py ROUTED.odb EXTRACTED.spef ESTIMATE.spef")
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    lengths = routed_lengths(design.getBlock())
    extracted = net_capacitance(sys.argv[2])
    estimated = net_capacitance(sys.argv[3])

    names = [name for name, per_layer in lengths.items()
             if name in extracted and sum(per_layer.values()) >= 20]
    routed = numpy.array([[lengths[name].get(layer, 0.0) for layer in LAYERS] for name in names])
    measured = numpy.array([extracted[name] for name in names])
    fitted = numpy.linalg.lstsq(routed, measured, rcond=None)[0]
    print(f"fit over {len(names)} nets of 20 um or more")
    print("layer      fitted fF/um  platform fF/um  share of length")
    for layer, value, share in zip(LAYERS, fitted, routed.sum(0) / routed.sum()):
        platform = f"{PLATFORM[layer]:.3f}" if layer in PLATFORM else "LEF"
        print(f"{layer:10} {value * 1e3:12.3f}  {platform:>14}  {share:15.3f}")
    ratio = measured / (routed @ fitted)
    print(f"extracted over fitted: median {numpy.median(ratio):.3f}, "
          f"10th percentile {numpy.percentile(ratio, 10):.3f}, 90th {numpy.percentile(ratio, 90):.3f}")

    print("routed length   nets  extracted over estimate (median)")
    total = routed.sum(1)
    for low, high in [(20, 100), (100, 300), (300, 1000), (1000, float("inf"))]:
        chosen = [index for index, name in enumerate(names)
                  if low <= total[index] < high and estimated.get(name, 0) > 0]
        if not chosen:
            continue
        values = [measured[index] / estimated[names[index]] for index in chosen]
        label = f"{low}-{high} um" if high != float("inf") else f">= {low} um"
        print(f"{label:15} {len(chosen):5d}  {numpy.median(values):.3f}")


main()
