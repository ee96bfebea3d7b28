# ==============================================================================
# check_floorplan.py
# Holds a placed level to its floorplan targets
# ==============================================================================

import argparse
import os
import re
import sys

import odb

# Target utilization and routing layers of each level.
TARGETS = {
    "fht_lane":    {"utilization": 53.0, "layers": ("M2", "M6")},
    "fht_stats":   {"utilization": 52.0, "layers": ("M2", "M6")},
    "cheviot_fht": {"utilization": None, "layers": ("M2", "M7")},
}

# The tree and timing repair add several points after placement, so a placed
# level may lie up to this far under its target, never above it.
UTILIZATION_HEADROOM = 10.0

LEGAL_ORIENTATIONS = ("R0", "MY")
NOT_COUNTED = re.compile(r"^(FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDF")


class Check:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)

    def report(self):
        for message in self.failures:
            print(f"FAIL {message}")
        if self.failures:
            print(f"check_floorplan: {len(self.failures)} failures")
            return 1
        print("check_floorplan: PASS")
        return 0


def flow_settings(level):
    settings = {}
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    for path in (f"{root}/flow/common.mk", f"{root}/flow/{level}/config.mk"):
        if not os.path.exists(path):
            sys.exit(f"check_floorplan: {path} is missing")
        for line in open(path):
            match = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_of(block, shape):
    return [microns(block, v) for v in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_place(block, bterm):
    boxes = [box_of(block, box) for pin in bterm.getBPins() for box in pin.getBoxes()]
    layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
    if not boxes:
        return None, None, layers
    box = boxes[0]
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, layers


def edge_of(block, x, y):
    die = box_of(block, block.getDieArea())
    for name, distance in (("south", y - die[1]), ("north", die[3] - y),
                           ("west", x - die[0]), ("east", die[2] - x)):
        if distance < 0.5:
            return name
    return "inside"


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_utilization(check, block, target):
    core = box_of(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = 0.0
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macro_area += area
        elif not NOT_COUNTED.match(master.getName()):
            cell_area += area
    utilization = 100.0 * cell_area / (core_area - macro_area)
    print(f"utilization {utilization:.1f}% (cells {cell_area:.0f} um2, "
          f"core {core_area:.0f} um2, macros {macro_area:.0f} um2)")
    if target is None:
        return
    if utilization > target or utilization < target - UTILIZATION_HEADROOM:
        check.fail(f"utilization {utilization:.1f}% against a target of {target}% "
                   f"(allowed {target - UTILIZATION_HEADROOM}% to {target}% after placement)")


def check_macros(check, block, halo):
    core = box_of(block, block.getCoreArea())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    keepouts = []
    for inst in macros:
        name = inst.getName()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            check.fail(f"macro {name} is {inst.getPlacementStatus()}, not fixed")
        if inst.getOrient() not in LEGAL_ORIENTATIONS:
            check.fail(f"macro {name} is {inst.getOrient()}, only R0 and MY keep its pins legal")
        box = box_of(block, inst.getBBox())
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            check.fail(f"macro {name} at {box} leaves the core {core}")
        keepouts.append((name, box, [box[0] - halo[0], box[1] - halo[1], box[2] + halo[0], box[3] + halo[1]]))
    for index, (name, box, _) in enumerate(keepouts):
        for other, _, keepout in keepouts[index + 1:] + keepouts[:index]:
            if overlaps(box, keepout):
                check.fail(f"macro {name} overlaps the keep-out of {other}")
    print(f"macros {len(macros)}")


def check_flops(check, block):
    flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not SCAN_FLOP.match(inst.getMaster().getName())]
    print(f"flops {len(flops)}")
    if plain:
        check.fail(f"{len(plain)} flops are not scan flops, first {plain[0]}")


def check_layers(check, block, settings, allowed):
    tech = block.getDb().getTech()
    lowest = tech.findLayer(allowed[0]).getRoutingLevel()
    highest = tech.findLayer(allowed[1]).getRoutingLevel()
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        value = settings.get(key)
        layer = tech.findLayer(value) if value else None
        if layer is None:
            check.fail(f"{key} is not set to a layer")
        elif not lowest <= layer.getRoutingLevel() <= highest:
            check.fail(f"{key} = {value} lies outside {allowed[0]} to {allowed[1]}")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                level = box.getTechLayer().getRoutingLevel()
                if not lowest <= level <= highest:
                    check.fail(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")


def mac_order():
    order = []
    for byte in range(16):
        order += [f"tx_tdata[{8 * byte + bit}]" for bit in range(8)] + [f"tx_tkeep[{byte}]"]
        order += [f"rx_tdata[{8 * byte + bit}]" for bit in range(8)] + [f"rx_tkeep[{byte}]"]
    order += ["tx_tlast", "tx_tvalid", "tx_tready", "rx_tlast", "rx_tvalid", "rx_tuser"]
    return order


def check_order(check, places, names, label):
    missing = [name for name in names if name not in places]
    if missing:
        check.fail(f"{label}: {len(missing)} pins missing, first {missing[0]}")
        return
    xs = [places[name][0] for name in names]
    for index in range(1, len(xs)):
        if xs[index] <= xs[index - 1]:
            check.fail(f"{label}: {names[index]} at x {xs[index]:.3f} is not east of "
                       f"{names[index - 1]} at x {xs[index - 1]:.3f}")
            return


def lane_pins(check, block, places):
    order = mac_order()
    for name in order:
        if name in places and places[name][2] != "south":
            check.fail(f"MAC pin {name} is on the {places[name][2]} edge")
    check_order(check, places, order, "MAC pin order")
    for name, (x, y, edge) in places.items():
        if name not in order and edge != "north":
            check.fail(f"pin {name} is on the {edge} edge, not north")


def stats_pins(check, block, places):
    fields = {"lat_valid": 1, "lat_bin": 8, "err_valid": 1, "err_flow": 6, "err_count": 16}
    for name, (x, y, edge) in places.items():
        if edge != "south":
            check.fail(f"pin {name} is on the {edge} edge, not south")
    previous = None
    for lane in range(4):
        names = [f"{field}[{lane * width + bit}]" for field, width in fields.items() for bit in range(width)]
        missing = [name for name in names if name not in places]
        if missing:
            check.fail(f"event pins of lane {lane} missing, first {missing[0]}")
            continue
        span = (min(places[name][0] for name in names), max(places[name][0] for name in names))
        if previous is not None and span[0] <= previous[1]:
            check.fail(f"event pins of lane {lane} are not east of lane {lane - 1}")
        previous = span


def top_pins(check, block, places):
    spans = []
    for lane in range(4):
        order = [name.replace("tx_", f"tx{lane}_").replace("rx_", f"rx{lane}_") for name in mac_order()]
        for name in order:
            if name in places and places[name][2] != "south":
                check.fail(f"MAC pin {name} is on the {places[name][2]} edge")
        check_order(check, places, order, f"lane {lane} MAC pin order")
        present = [places[name][0] for name in order if name in places]
        spans.append((min(present), max(present)) if present else (0, 0))
    for lane in range(1, 4):
        if spans[lane][0] <= spans[lane - 1][1]:
            check.fail(f"lane {lane} MAC pins are not east of lane {lane - 1}")
    for name, (x, y, edge) in places.items():
        if name.startswith("tod_"):
            if edge != "south" or not spans[1][1] < x < spans[2][0]:
                check.fail(f"pin {name} is not on the south edge between lanes 1 and 2")
        elif name.startswith("dft_") and edge != "west":
            check.fail(f"test pin {name} is on the {edge} edge, not west")
        elif name in ("clk", "rst_n") and edge != "north":
            check.fail(f"pin {name} is on the {edge} edge, not north")


PIN_RULES = {"fht_lane": lane_pins, "fht_stats": stats_pins, "cheviot_fht": top_pins}


def corrupt(block):
    """Breaks a copy in memory: one macro turned R180 and two MAC pins swapped."""
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if macros:
        macros[0].setPlacementStatus("PLACED")
        macros[0].setOrient("R180")
        print(f"corrupt: {macros[0].getName()} turned R180")
    pins = [block.findBTerm(name) for name in ("tx_tdata[0]", "rx_tdata[0]", "tx0_tdata[0]", "rx0_tdata[0]")]
    pins = [bterm for bterm in pins if bterm is not None][:2]
    if len(pins) == 2:
        boxes = [bterm.getBPins()[0].getBoxes()[0] for bterm in pins]
        places = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes]
        for bterm, place in zip(pins, reversed(places)):
            pin = bterm.getBPins()[0]
            odb.dbBPin_destroy(pin)
            pin = odb.dbBPin_create(bterm)
            odb.dbBox_create(pin, *place)
            pin.setPlacementStatus("PLACED")
        print(f"corrupt: {pins[0].getName()} and {pins[1].getName()} swapped")


def main():
    parser = argparse.ArgumentParser(description="Run under openroad -python.")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--corrupt", action="store_true", help="check a broken copy, which must fail")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        print(f"FAIL {args.odb} is missing")
        sys.exit(1)
    db = odb.dbDatabase.create()
    db = odb.read_db(db, args.odb)
    block = db.getChip().getBlock() if db and db.getChip() else None
    if block is None:
        print(f"FAIL {args.odb} holds no block")
        sys.exit(1)
    if args.corrupt:
        corrupt(block)

    settings = flow_settings(args.level)
    target = TARGETS[args.level]
    halo = [float(settings.get("MACRO_ROWS_HALO_X", 0)), float(settings.get("MACRO_ROWS_HALO_Y", 0))]

    check = Check()
    check_utilization(check, block, target["utilization"])
    check_macros(check, block, halo)
    check_flops(check, block)
    check_layers(check, block, settings, target["layers"])

    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        x, y, _ = pin_place(block, bterm)
        if x is None:
            check.fail(f"pin {bterm.getName()} is not placed")
            continue
        places[bterm.getName()] = (x, y, edge_of(block, x, y))
    PIN_RULES[args.level](check, block, places)
    print(f"pins {len(places)}")

    sys.exit(check.report())


if __name__ == "__main__":
    main()
