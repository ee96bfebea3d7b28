#!/usr/bin/env python3
# ==============================================================================
# partition_refresh.py
# Refreshes a partition's abstract in the top's routed database
# ==============================================================================
# Run with openroad -python. A partition whose outline shrinks while every
# pin keeps its place needs no new top floorplan: the top's wiring ends on
# the same pin shapes. This script reads the partition's new abstract LEF,
# and only where every pin of the new master is the same as the old one
# (name, direction, use and each shape with its layer) and the new outline
# and obstructions lie inside the old ones, it writes the new size and
# obstructions into the master of the top's database. Anything else stops
# with an error, so a changed pin always sends the top back to its
# floorplan.
#
# --corrupt moves one pin shape of the new abstract by one track before the
# comparison, to show that the check refuses a changed pin.

import argparse
import os
import shutil
import sys
import tempfile

import odb


def fail(message):
    print(f"partition_refresh: FAIL {message}")
    sys.exit(1)


def box_tuple(box):
    layer = box.getTechLayer()
    return (layer.getName() if layer else "", box.xMin(), box.yMin(), box.xMax(), box.yMax())


def pin_shapes(master):
    pins = {}
    for mterm in master.getMTerms():
        shapes = []
        for mpin in mterm.getMPins():
            shapes += [box_tuple(box) for box in mpin.getGeometry()]
        pins[mterm.getName()] = (mterm.getSigType(), mterm.getIoType(), sorted(shapes))
    return pins


# The top's clock tree stage marks the partition's clock pin CLOCK in its
# database, while the abstract writes USE SIGNAL, so those two uses count as
# one. Every other use and direction must match.
def same_pin(old, new):
    uses = {old[0], new[0]}
    return (old[0] == new[0] or uses == {"CLOCK", "SIGNAL"}) and old[1:] == new[1:]


def inside(inner, outer):
    return inner[1] >= outer[1] and inner[2] >= outer[2] and inner[3] <= outer[3] and inner[4] <= outer[4]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True)
    parser.add_argument("--odb", required=True, help="the top's routed database")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", required=True, help="the partition's new abstract")
    parser.add_argument("--out", help="database to write; without it the script only compares")
    parser.add_argument("--corrupt", action="store_true")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None:
        fail(f"cannot read {args.odb}")
    old = db.findMaster(args.partition)
    if old is None:
        fail(f"{args.odb} has no master {args.partition}")

    scratch = odb.dbDatabase.create()
    odb.read_lef(scratch, args.tech_lef)
    odb.read_lef(scratch, args.lef)
    new = scratch.findMaster(args.partition)
    if new is None:
        fail(f"{args.lef} has no macro {args.partition}")

    if new.getDb().getTech().getDbUnitsPerMicron() != db.getTech().getDbUnitsPerMicron():
        fail("the abstract and the database use different database units")

    old_pins = pin_shapes(old)
    new_pins = pin_shapes(new)
    if args.corrupt:
        name = sorted(name for name, (sig, _, _) in new_pins.items() if sig == "SIGNAL")[0]
        sig, io, shapes = new_pins[name]
        layer, x0, y0, x1, y1 = shapes[0]
        new_pins[name] = (sig, io, [(layer, x0 + 36, y0, x1 + 36, y1)] + shapes[1:])
        print(f"partition_refresh: --corrupt moved pin {name} by 36 units")

    # Pins, one by one
    errors = []
    for name in sorted(set(old_pins) | set(new_pins)):
        if name not in new_pins:
            errors.append(f"pin {name} is gone from the new abstract")
        elif name not in old_pins:
            errors.append(f"pin {name} is new in the new abstract")
        elif not same_pin(old_pins[name], new_pins[name]):
            errors.append(f"pin {name} differs: {old_pins[name][0]} {old_pins[name][1]} {old_pins[name][2][:2]} against {new_pins[name][0]} {new_pins[name][1]} {new_pins[name][2][:2]}")
    for error in errors[:20]:
        print(f"partition_refresh: {error}")
    if errors:
        fail(f"{len(errors)} of {len(old_pins)} pins differ, so the top needs its floorplan again")
    shapes = sum(len(value[2]) for value in new_pins.values())
    print(f"partition_refresh: {len(new_pins)} pins with {shapes} shapes are the same in both abstracts")

    # Outline and obstructions: the new ones inside the old
    if new.getWidth() != old.getWidth():
        fail(f"width {new.getWidth()} against {old.getWidth()}")
    if new.getOrigin() != old.getOrigin():
        fail(f"origin {new.getOrigin()} against {old.getOrigin()}")
    if new.getHeight() > old.getHeight():
        fail(f"height {new.getHeight()} is more than {old.getHeight()}")
    if list(old.getPolygonObstructions()) or list(new.getPolygonObstructions()):
        fail("polygon obstructions are not handled")
    old_obs = [box_tuple(box) for box in old.getObstructions()]
    new_obs = [box_tuple(box) for box in new.getObstructions()]
    for shape in new_obs:
        if not any(shape[0] == other[0] and inside(shape, other) for other in old_obs):
            fail(f"obstruction {shape} lies outside the old obstructions")
    dbu = db.getTech().getDbUnitsPerMicron()
    print(f"partition_refresh: outline {old.getWidth() / dbu:.3f} x {old.getHeight() / dbu:.3f} um "
          f"-> {new.getWidth() / dbu:.3f} x {new.getHeight() / dbu:.3f} um, "
          f"{len(old_obs)} obstructions -> {len(new_obs)}")
    if args.corrupt:
        fail("--corrupt given, but the comparison passed")
    if not args.out:
        return

    # Swap every instance to the new abstract. odb cannot delete a master's
    # obstructions, so the new LEF comes in as a library of its own, the
    # instances change master (their terminals keep their nets and wires,
    # matched by name), and the old library goes. A second swap gives the
    # library the partition's name again, as the floorplan's read named it.
    block = db.getChip().getBlock()
    instances = [inst for inst in block.getInsts() if inst.getMaster().getName() == args.partition]
    if not instances:
        fail(f"no instance of {args.partition}")
    connected = {inst.getName(): sum(1 for iterm in inst.getITerms() if iterm.getNet()) for inst in instances}
    old_lib = old.getLib()
    with tempfile.TemporaryDirectory() as folder:
        for lib_name in (f"{args.partition}_refresh", old_lib.getName()):
            path = os.path.join(folder, lib_name)
            shutil.copyfile(args.lef, path)
            lib = odb.read_lef(db, path)
            if lib is None or lib.getName() != lib_name:
                fail(f"reading {args.lef} as library {lib_name} failed")
            master = lib.findMaster(args.partition)
            # Clock pins keep the use that the top's flow gave them
            for mterm in master.getMTerms():
                if old_pins[mterm.getName()][0] == "CLOCK" and mterm.getSigType() == "SIGNAL":
                    mterm.setSigType("CLOCK")
            for inst in instances:
                if not inst.swapMaster(master):
                    fail(f"{inst.getName()} refused the new master")
            odb.dbLib.destroy(old_lib)
            old_lib = lib

    # The written database must hold the new abstract and nothing of the old
    for inst in instances:
        master = inst.getMaster()
        obstructions = sorted(box_tuple(box) for box in master.getObstructions())
        now_pins = pin_shapes(master)
        if obstructions != sorted(new_obs) or set(now_pins) != set(new_pins) \
                or any(now_pins[name] != old_pins[name][:1] + new_pins[name][1:] for name in now_pins):
            fail(f"{inst.getName()} does not carry the new abstract after the swap")
        if master.getHeight() != new.getHeight() or inst.getBBox().yMax() - inst.getBBox().yMin() != new.getHeight():
            fail(f"{inst.getName()} keeps a height other than {new.getHeight()}")
        now = sum(1 for iterm in inst.getITerms() if iterm.getNet())
        if now != connected[inst.getName()]:
            fail(f"{inst.getName()} had {connected[inst.getName()]} connected pins and has {now}")
        bbox = inst.getBBox()
        print(f"partition_refresh: {inst.getName()} now {bbox.xMin() / dbu:.3f} {bbox.yMin() / dbu:.3f} "
              f"{bbox.xMax() / dbu:.3f} {bbox.yMax() / dbu:.3f}, {now} pins connected")
    names = [lib.getName() for lib in db.getLibs()]
    if names.count(args.partition) != 1 or any(name.startswith(f"{args.partition}_refresh") for name in names):
        fail(f"libraries after the swap: {names}")
    odb.write_db(db, args.out)
    print(f"partition_refresh: {len(instances)} instance(s) of {args.partition} refreshed, {args.out} written")


if __name__ == "__main__":
    main()
