import argparse
import os
import re
import sys
import tomllib

import odb

LIMITS = {
    "hold_buffer_pct": 8.0,
    "slvt_pct": 32.0,
    "slice_utilization_pct": 53.0,
    "utilization_tolerance_pct": 2.0,
    "channel_um": 12.0,
}
SLICES = 8
LOGIC_TYPES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL"}
# repair_timing names each hold buffer hold<N> inside the module of its load,
# so only the last part of the name is matched
HOLD_NAME = re.compile(r"^hold\d+$")


class Report:
    def __init__(self):
        self.missed = 0
        self.failed = 0

    def target(self, name, passed, detail):
        if not passed:
            self.missed += 1
        print(f"{'PASS' if passed else 'MISS'}  {name}: {detail}")

    def fail(self, name, detail):
        self.failed += 1
        print(f"FAIL  {name}: {detail}")

    def note(self, text):
        print(f"      {text}")


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu ** 2


def level_figures(block, dbu):
    figures = {"cells": 0, "cell_area": 0.0, "hold": 0, "hold_area": 0.0, "slvt": 0,
               "taps": 0, "tap_area": 0.0, "macros": [], "macro_area": 0.0, "unplaced": 0}
    prefixes = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = area_um2(master, dbu)
        if not inst.isPlaced():
            figures["unplaced"] += 1
        if master.isBlock():
            figures["macros"].append(inst)
            figures["macro_area"] += area
            continue
        kind = master.getType()
        if kind == "CORE_WELLTAP" or kind.startswith("ENDCAP"):
            figures["taps"] += 1
            figures["tap_area"] += area
            continue
        if kind not in LOGIC_TYPES:
            continue
        figures["cells"] += 1
        figures["cell_area"] += area
        if master.getName().endswith("_SL"):
            figures["slvt"] += 1
        leaf = inst.getName().split("/")[-1]
        if HOLD_NAME.match(leaf):
            figures["hold"] += 1
            figures["hold_area"] += area
        if re.match(r"^(BUF|HB|DLY)", master.getName()):
            prefix = re.sub(r"[\d_]+$", "", leaf) or "(numbered)"
            prefixes[prefix] = prefixes.get(prefix, 0) + 1
    figures["buffer_names"] = prefixes
    return figures


def channels(block, dbu, slices):
    """Gaps between the slice outlines in the row, at its ends and under it."""
    row = sorted(slices, key=lambda inst: inst.getBBox().xMin())
    boxes = [inst.getBBox() for inst in row]
    die = block.getDieArea()
    bottoms = {box.yMin() for box in boxes}
    if len(bottoms) != 1:
        return None, f"slices are not in one row (bottom edges at {sorted(b / dbu for b in bottoms)} um)"
    gaps = [("west end", boxes[0].xMin() - die.xMin())]
    for left, right in zip(row, row[1:]):
        gaps.append((f"{left.getName()}-{right.getName()}", right.getBBox().xMin() - left.getBBox().xMax()))
    gaps.append(("east end", die.xMax() - boxes[-1].xMax()))
    gaps.append(("south strip", boxes[0].yMin() - die.yMin()))
    return [(name, gap / dbu) for name, gap in gaps], None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["amx_slice", "amx_top"])
    parser.add_argument("db")
    parser.add_argument("--limits", help="a TOML file that tightens the limits")
    args = parser.parse_args()

    limits = dict(LIMITS)
    if args.limits:
        with open(args.limits, "rb") as stream:
            tighter = tomllib.load(stream)
        for key, value in tighter.items():
            if key not in limits:
                sys.exit(f"unknown limit {key} in {args.limits}")
            limits[key] = float(value)

    report = Report()
    if not os.path.isfile(args.db):
        print(f"FAIL  database: no file {args.db}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, args.db)
        block = db.getChip().getBlock()
    except Exception as error:
        print(f"FAIL  database: cannot read {args.db}: {error}")
        sys.exit(1)
    dbu = db.getTech().getDbUnitsPerMicron()
    print(f"metrics of {block.getName()} from {args.db}")
    if block.getName() != args.level:
        report.fail("database", f"holds {block.getName()}, not {args.level}")

    figures = level_figures(block, dbu)
    if figures["unplaced"]:
        report.fail("placement", f"{figures['unplaced']} instances are not placed")
    cells = figures["cells"]
    cell_area = figures["cell_area"]
    if not cells:
        report.fail("cells", "no standard cell found")
        sys.exit(1)
    report.note(f"standard cells {cells}, {cell_area:.1f} um2 (no fill, decap or tap)")
    report.note(f"taps {figures['taps']}, {figures['tap_area']:.1f} um2; "
                f"macros {len(figures['macros'])}, {figures['macro_area']:.1f} um2")
    buffers = ", ".join(f"{name}* {count}" for name, count in
                        sorted(figures["buffer_names"].items(), key=lambda item: -item[1])[:8])
    report.note(f"buffer and delay cells by name: {buffers}")

    # hold buffers
    hold_pct = 100.0 * figures["hold_area"] / cell_area
    report.target("hold buffer area", hold_pct <= limits["hold_buffer_pct"],
                  f"{figures['hold']} hold buffers, {figures['hold_area']:.1f} um2, {hold_pct:.2f}% of "
                  f"standard-cell area, at most {limits['hold_buffer_pct']:g}%")

    # threshold voltage mix
    slvt_pct = 100.0 * figures["slvt"] / cells
    report.target("SLVT share", slvt_pct <= limits["slvt_pct"],
                  f"{figures['slvt']} of {cells} cells, {slvt_pct:.1f}%, at most {limits['slvt_pct']:g}%")

    # utilization
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu ** 2
    free_area = core_area - figures["macro_area"]
    cells_only = 100.0 * cell_area / free_area
    with_macros = 100.0 * (cell_area + figures["tap_area"] + figures["macro_area"]) / core_area
    report.note(f"core {core_area:.1f} um2; standard cells over the core less macros {cells_only:.1f}%; "
                f"cells, taps and macros over the core {with_macros:.1f}%")
    if args.level == "amx_slice":
        target = limits["slice_utilization_pct"]
        tolerance = limits["utilization_tolerance_pct"]
        report.target("slice utilization", abs(with_macros - target) <= tolerance,
                      f"{with_macros:.1f}% (cells, taps and macros over the core), "
                      f"target {target:g} +/- {tolerance:g}; standard cells alone {cells_only:.1f}% of the free core")

    # channels between the slices
    if args.level == "amx_top":
        slices = [inst for inst in figures["macros"] if inst.getMaster().getName() == "amx_slice"]
        if len(slices) != SLICES:
            report.fail("channels", f"{len(slices)} amx_slice macros placed, expected {SLICES}")
        else:
            gaps, problem = channels(block, dbu, slices)
            if problem:
                report.fail("channels", problem)
            else:
                report.note("channels: " + ", ".join(f"{name} {width:.2f}" for name, width in gaps) + " um")
                widest_name, widest = max(gaps, key=lambda gap: gap[1])
                narrowest = min(width for name, width in gaps)
                report.target("channel width", narrowest > 0 and widest <= limits["channel_um"],
                              f"{narrowest:.2f} to {widest:.2f} um (widest {widest_name}), at most "
                              f"{limits['channel_um']:g} um")

    print(f"metrics {args.level}: {report.missed} missed, {report.failed} could not be measured")
    sys.exit(1 if report.missed or report.failed else 0)


if __name__ == "__main__":
    main()
