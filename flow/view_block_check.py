import argparse
import sys

import odb


def abstract(master):
    size = (master.getWidth(), master.getHeight())
    pins = {}
    for mterm in master.getMTerms():
        boxes = []
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                boxes.append((layer.getName() if layer else "", box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        # the flow marks a block's clock pins CLOCK once the tree is built
        use = mterm.getSigType() if mterm.getSigType() in ("POWER", "GROUND") else "SIGNAL"
        pins[mterm.getName()] = (mterm.getIoType(), use, sorted(boxes))
    return size, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="the level's routed database")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--block-lef", required=True, help="the block's abstract, as handed off")
    parser.add_argument("--block", required=True)
    args = parser.parse_args()

    level = odb.dbDatabase.create()
    odb.read_db(level, args.db)
    used = None
    for lib in level.getLibs():
        used = used or lib.findMaster(args.block)
    if used is None:
        sys.exit(f"FAIL  {args.db} holds no master {args.block}")

    given = odb.dbDatabase.create()
    odb.read_lef(given, args.tech_lef)
    odb.read_lef(given, args.block_lef)
    master = None
    for lib in given.getLibs():
        master = master or lib.findMaster(args.block)
    if master is None:
        sys.exit(f"FAIL  {args.block_lef} defines no {args.block}")

    used_size, used_pins = abstract(used)
    size, pins = abstract(master)
    faults = []
    if used_size != size:
        faults.append(f"size {size} against {used_size} in the database")
    for name in sorted(set(used_pins) | set(pins)):
        if name not in pins:
            faults.append(f"pin {name} missing")
        elif name not in used_pins:
            faults.append(f"pin {name} not in the database")
        elif pins[name] != used_pins[name]:
            faults.append(f"pin {name} differs")
    for fault in faults[:20]:
        print(f"FAIL  {args.block}: {fault}")
    if faults:
        sys.exit(f"FAIL  {args.block_lef} is not the abstract that {args.db} was built with ({len(faults)} differences)")
    print(f"PASS  {args.block}: {args.block_lef} matches the abstract in {args.db} ({len(pins)} pins)")


if __name__ == "__main__":
    main()
