"""Floorplan and scan check of a placed or later database.

Run inside OpenROAD from the project root:
    openroad -python -exit scripts/check_floorplan.py LEVEL DATABASE [--final]
LEVEL is ddm_band or phrae_ddm. The flow settings come from flow/LEVEL/config.mk
and the routing layers from signoff/LEVEL.limits.toml. --final marks the
partition's routed final database, on which its utilization is judged.
"""

import fnmatch
import os
import re
import subprocess
import sys
import tomllib

import odb

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def settings(level, names):
    flow_home = os.environ["FLOW_HOME"]
    config = os.path.abspath(f"flow/{level}/config.mk")
    command = ["make", "--no-print-directory", "-f", f"{flow_home}/Makefile",
               f"DESIGN_CONFIG={config}"] + [f"print-{name}" for name in names]
    output = subprocess.run(command, check=True, capture_output=True, text=True).stdout
    values = {}
    for line in output.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            values[name] = value.split()
    missing = [name for name in names if name not in values]
    if missing:
        raise RuntimeError(f"settings not found: {missing}")
    return values


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def layer_number(tech, name):
    return tech.findLayer(name).getRoutingLevel()


def is_filler(master):
    return master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getType().startswith("ENDCAP") \
        or master.getName().startswith(("sg13g2_fill", "sg13g2_decap"))


def is_repeater(master):
    """A buffer, inverter or delay cell: one signal input, one signal output, no state."""
    if master.isBlock() or master.isSequential():
        return False
    inputs = [t for t in master.getMTerms() if t.getSigType() == "SIGNAL" and t.getIoType() == "INPUT"]
    outputs = [t for t in master.getMTerms() if t.getSigType() == "SIGNAL" and t.getIoType() == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1


def is_routed(block):
    return any(net.getWire() is not None for net in block.getNets()
               if net.getSigType() not in ("POWER", "GROUND"))


def check_routing(block, limits):
    tech = block.getDataBase().getTech()
    routing = dict(limits["routing"])
    routing.setdefault("top_supply_layer", routing["top_layer"])
    top = layer_number(tech, routing["top_layer"])
    supply_top = layer_number(tech, routing["top_supply_layer"])
    high_pins = []
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                level = box.getTechLayer().getRoutingLevel()
                if level > (supply_top if supply else top):
                    high_pins.append(bterm.getName())
    check(not high_pins, f"pins within {routing['top_layer']} (signals) and "
          f"{routing['top_supply_layer']} (supplies): {sorted(set(high_pins))[:5]}")
    high_wires = set()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            kind = decoder.next()
            if kind == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high_wires.add(net.getName())
                break
    check(not high_wires, f"signal wires within {routing['top_layer']}: "
          f"{sorted(high_wires)[:5]}")
    high_supply = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > supply_top:
                    high_supply.add(layer.getName())
    check(not high_supply, f"grid within {routing['top_supply_layer']}: {sorted(high_supply)}")


def scan_chains(block, flow):
    scan_in_pin = flow["SCAN_IN_PIN"][0]
    scan_enable_pin = flow["SCAN_ENABLE_PIN"][0]
    flops = [inst for inst in block.getInsts()
             if inst.findITerm(scan_in_pin) is not None and inst.findITerm(scan_enable_pin) is not None]
    # a flip-flop of the kit has CLK and D; clock gates and latches have no D or no CLK
    plain = [inst.getName() for inst in block.getInsts()
             if inst.findITerm("CLK") is not None and inst.findITerm("D") is not None
             and inst.findITerm(scan_in_pin) is None]
    check(not plain, f"every flop is a scan flop: {len(plain)} are not {plain[:5]}")

    enable = driven_nets(block.findBTerm(flow["SCAN_ENABLE_PORT"][0]).getNet())
    unheld = [inst.getName() for inst in flops
              if inst.findITerm(scan_enable_pin).getNet() is None
              or inst.findITerm(scan_enable_pin).getNet().getName() not in enable]
    check(not unheld, f"every scan enable comes from {flow['SCAN_ENABLE_PORT'][0]}: {unheld[:5]}")

    seen = set()
    complete = 0
    for scan_in, scan_out in zip(flow["SCAN_IN_PORTS"], flow["SCAN_OUT_PORTS"]):
        net = block.findBTerm(scan_in).getNet()
        length = 0
        last = None
        while True:
            follower = next_in_chain(net, scan_in_pin)
            if follower is None:
                break
            if follower.getName() in seen:
                break
            seen.add(follower.getName())
            length += 1
            last = follower
            net = follower.findITerm("Q").getNet()
        out_net = block.findBTerm(scan_out).getNet()
        ends = last is not None and out_net is not None \
            and out_net.getName() in driven_nets(last.findITerm("Q").getNet())
        check(ends and length > 0, f"chain {scan_in} to {scan_out}: {length} flops")
        if ends:
            complete += 1
            sync = fnmatch.fnmatch(last.getName(), flow["SCAN_SYNC_FIRST_STAGE"][0])
            check(not sync, f"chain {scan_in} does not end on a synchronizer's first stage "
                  f"({last.getName()})")
    check(complete == len(flow["SCAN_IN_PORTS"]),
          f"{complete} complete chains of {len(flow['SCAN_IN_PORTS'])}")
    check(len(seen) == len(flops), f"chains hold {len(seen)} of {len(flops)} scan flops")


def single_output(inst):
    """The output net of a one-input, one-output cell (a buffer the flow inserted)."""
    inputs = [t for t in inst.getITerms() if t.isInputSignal() and t.getNet() is not None]
    outputs = [t for t in inst.getITerms() if t.isOutputSignal() and t.getNet() is not None]
    if len(inputs) == 1 and len(outputs) == 1 and not inst.getMaster().isSequential():
        return outputs[0].getNet()
    return None


def next_in_chain(net, scan_in_pin):
    frontier = [net]
    visited = set()
    while frontier:
        current = frontier.pop()
        if current is None or current.getName() in visited:
            continue
        visited.add(current.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == scan_in_pin:
                return inst
            frontier.append(single_output(inst))
    return None


def driven_nets(source):
    """Names of the nets that source drives directly or through inserted buffers."""
    frontier = [source]
    found = set()
    while frontier:
        current = frontier.pop()
        if current is None or current.getName() in found:
            continue
        found.add(current.getName())
        for iterm in current.getITerms():
            if iterm.isInputSignal():
                frontier.append(single_output(iterm.getInst()))
    return found


def check_band(block, final):
    flow = settings("ddm_band", [
        "BAND_UTILIZATION", "BAND_MACRO_HALO", "BAND_PIN_LAYER", "BAND_PINS_NORTH",
        "BAND_PINS_SOUTH", "SCAN_IN_PIN", "SCAN_ENABLE_PIN", "SCAN_ENABLE_PORT", "SCAN_IN_PORTS",
        "SCAN_OUT_PORTS", "SCAN_SYNC_FIRST_STAGE", "MIN_ROUTING_LAYER",
        "MAX_ROUTING_LAYER"])
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    width, height = die[2] - die[0], die[3] - die[1]
    check(abs(height / width - 1.5) < 0.001, f"outline {width:.2f} x {height:.2f} um is an upright 3:2")

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check(len(macros) == 2, f"two SRAMs ({len(macros)})")

    # utilization against the specification's 52%: standard cells, as sign-off counts them, over the
    # core less the SRAM footprints
    target = 52.0
    tolerance = 2.0
    setting = 100 * float(flow["BAND_UTILIZATION"][0])
    check(abs(setting - target) < 0.05, f"flow sizes the outline for {setting:.1f}% ({target:.0f}%)")
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() and not is_filler(master):
            cell_area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    footprints = sum((b[2] - b[0]) * (b[3] - b[1]) for b in (box_um(block, m.getBBox()) for m in macros))
    utilization = 100 * cell_area / (core_area - footprints)
    print(f"figure utilization_pct {utilization:.2f} ({cell_area:.0f} um2 of cells over "
          f"{core_area - footprints:.0f} um2)")
    if final:
        check(is_routed(block), "the final database is routed")
        check(abs(utilization - target) <= tolerance,
              f"utilization {utilization:.1f}% within {tolerance:.0f} points of {target:.0f}%")
    else:
        # the clock tree, hold and repair buffers only add cells after placement
        check(utilization <= target + tolerance,
              f"utilization at placement {utilization:.1f}% at most {target + tolerance:.0f}% "
              f"(final {target:.0f}% within {tolerance:.0f} points)")
    print(f"note  sign-off's utilisation counts the SRAMs: "
          f"{100 * (cell_area + footprints) / core_area:.1f}%")

    # macros: north one in R0 against the top, south one in MX against the bottom
    middle = (core[1] + core[3]) / 2
    for inst in macros:
        box = box_um(block, inst.getBBox())
        north = (box[1] + box[3]) / 2 > middle
        wanted = "R0" if north else "MX"
        orient = inst.getOrient()
        check(orient == wanted, f"{inst.getName()} on the {'north' if north else 'south'} edge is "
              f"{orient} ({wanted})")
        gap = core[3] - box[3] if north else box[1] - core[1]
        check(0 <= gap < 1.0, f"{inst.getName()} lies against the core edge ({gap:.2f} um)")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
              f"{inst.getName()} is fixed ({inst.getPlacementStatus()})")

    # keep-outs: no cell or row inside an SRAM's halo
    halo = float(flow["BAND_MACRO_HALO"][0])
    zones = []
    for inst in macros:
        box = box_um(block, inst.getBBox())
        zones.append((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))

    def inside(box, zone):
        return box[0] < zone[2] and box[2] > zone[0] and box[1] < zone[3] and box[3] > zone[1]

    intruders = [inst.getName() for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and inst.isPlaced()
                 and any(inside(box_um(block, inst.getBBox()), zone) for zone in zones)]
    check(not intruders, f"no cell within {halo:.0f} um of an SRAM: {intruders[:5]}")
    rows = [row.getName() for row in block.getRows()
            if any(inside(box_um(block, row.getBBox()), zone) for zone in zones)]
    check(not rows, f"no row within {halo:.0f} um of an SRAM: {rows[:5]}")
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    check(not unplaced, f"every instance is placed: {unplaced[:5]}")

    # pins: side, strip beside the SRAMs, layer
    strip_right = min(box_um(block, m.getBBox())[0] for m in macros) - halo
    for side, patterns in (("north", flow["BAND_PINS_NORTH"]), ("south", flow["BAND_PINS_SOUTH"])):
        wrong = []
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            if not any(fnmatch.fnmatchcase(bterm.getName(), p) for p in patterns):
                continue
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    b = box_um(block, box)
                    edge = b[3] >= die[3] - 0.01 if side == "north" else b[1] <= die[1] + 0.01
                    if not edge or b[2] > strip_right or box.getTechLayer().getName() != flow["BAND_PIN_LAYER"][0]:
                        wrong.append(bterm.getName())
        check(not wrong, f"{side} pins on the {side} edge beside the SRAMs on "
              f"{flow['BAND_PIN_LAYER'][0]}: {wrong[:5]}")
    sided = [b.getName() for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")
             and not any(fnmatch.fnmatchcase(b.getName(), p)
                         for p in flow["BAND_PINS_NORTH"] + flow["BAND_PINS_SOUTH"])]
    check(not sided, f"every signal port has a side: {sided[:5]}")

    # routing layers: the flow's against the specification's
    limits = tomllib.load(open("signoff/ddm_band.limits.toml", "rb"))
    check(flow["MAX_ROUTING_LAYER"][0] == limits["routing"]["top_layer"],
          f"flow routes up to {flow['MAX_ROUTING_LAYER'][0]} ({limits['routing']['top_layer']})")
    tech = block.getDataBase().getTech()
    check(layer_number(tech, flow["MIN_ROUTING_LAYER"][0]) >= layer_number(tech, "Metal1"),
          f"flow routes from {flow['MIN_ROUTING_LAYER'][0]}")
    check_routing(block, limits)
    supply_pins = {box.getTechLayer().getName() for b in block.getBTerms()
                   if b.getSigType() in ("POWER", "GROUND") for p in b.getBPins() for box in p.getBoxes()}
    check(supply_pins == {limits["routing"]["top_supply_layer"]},
          f"supply pins on {limits['routing']['top_supply_layer']}: {sorted(supply_pins)}")

    scan_chains(block, flow)


def check_chip(block):
    die = box_um(block, block.getDieArea())
    pads = [inst for inst in block.getInsts() if inst.getName().startswith("u_pad_")]
    check(bool(pads), f"{len(pads)} pads")
    for inst in pads:
        side = re.match(r"u_pad_(west|east|south|north)_", inst.getName())
        if not side:
            check(False, f"{inst.getName()} names no side")
            continue
        b = box_um(block, inst.getBBox())
        distance = {"west": b[0] - die[0], "east": die[2] - b[2],
                    "south": b[1] - die[1], "north": die[3] - b[3]}
        nearest = min(distance, key=distance.get)
        if nearest != side.group(1):
            check(False, f"{inst.getName()} lies on the {nearest} side")
    check(not [f for f in failures if f.startswith("u_pad_")], "every pad on the side its name gives")

    middle = (die[1] + die[3]) / 2
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("RM_IHPSG13_2P_")]
    check(bool(banks), f"{len(banks)} map banks")
    for inst in banks:
        b = box_um(block, inst.getBBox())
        north = (b[1] + b[3]) / 2 > middle
        wanted = "R0" if north else "MX"
        check(inst.getOrient() == wanted, f"{inst.getName()} in the {'north' if north else 'south'} row "
              f"is {inst.getOrient()} ({wanted})")

    # partitions in one row, band 0 in the west
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "ddm_band"),
                        key=lambda inst: inst.getBBox().xMin())
    check(len(partitions) == 4, f"four band partitions ({len(partitions)})")
    bands = [int(re.search(r"(\d+)$", inst.getName()).group(1)) for inst in partitions]
    check(bands == sorted(bands), f"bands in order from the west: {[inst.getName() for inst in partitions]}")
    rows = {(inst.getBBox().yMin(), inst.getBBox().yMax()) for inst in partitions}
    check(len(rows) == 1, f"partitions in one row: {sorted(box_um(block, inst.getBBox())[1] for inst in partitions)}")

    # plain channels: the specification's 40 um at most, with wires and repeaters only
    limit = 40.0
    widest = 0.0
    for west, east in zip(partitions, partitions[1:]):
        low = max(west.getBBox().yMin(), east.getBBox().yMin())
        high = min(west.getBBox().yMax(), east.getBBox().yMax())
        left = west.getBBox().xMax()
        right = east.getBBox().xMin()
        channel = microns(block, right - left)
        widest = max(widest, channel)
        check(0 < channel <= limit, f"channel {west.getName()} to {east.getName()} {channel:.2f} um "
              f"(at most {limit:.0f})")
        repeaters = 0
        others = {}
        for inst in block.getInsts():
            box = inst.getBBox()
            master = inst.getMaster()
            if not (box.xMin() < right and box.xMax() > left and box.yMin() < high and box.yMax() > low):
                continue
            if master.isBlock() or is_filler(master) or master.getType() == "CORE_ANTENNACELL":
                continue
            if is_repeater(master):
                repeaters += 1
            else:
                others[master.getName()] = others.get(master.getName(), 0) + 1
        check(not others, f"channel {west.getName()} to {east.getName()} holds {repeaters} repeaters "
              f"and no other cell: {others}")
    print(f"figure channel_max_um {widest:.2f}")

    limits = tomllib.load(open("signoff/phrae_ddm.limits.toml", "rb"))
    check_routing(block, limits)


def main():
    arguments = [a for a in sys.argv[1:] if not a.startswith("--")]
    if len(arguments) != 2:
        print(__doc__)
        sys.exit(2)
    level, path = arguments
    if not os.path.isfile(path):
        print(f"FAIL  no database {path}")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    if level == "ddm_band":
        check_band(block, "--final" in sys.argv)
    elif level == "phrae_ddm":
        check_chip(block)
    else:
        print(f"FAIL  unknown level {level}")
        sys.exit(2)
    print(f"{len(failures)} failed" if failures else "floorplan check passed")
    sys.exit(1 if failures else 0)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL  check could not run: {error!r}")
    sys.exit(1)
