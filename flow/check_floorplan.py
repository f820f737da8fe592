import argparse
import re
import sys

import odb

TARGET_UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 2.0
PIN_CLEARANCE_UM = 5.0
SCAN_CHAINS = 8
MAX_SIGNAL_LAYER = "M5"
SUPPLY_PIN_LAYER = "M6"
NORTH_PINS = re.compile(r"^(slc_in_|slc_ack_|slc_credit$|csr_|fab_clk$)")
SOUTH_PINS = re.compile(r"^(sch_|pc_clk$)")
SETTING = re.compile(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$")


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as lines:
            for line in lines:
                match = SETTING.match(line.split("#", 1)[0])
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


class Check:
    def __init__(self):
        self.failed = 0
        self.count = 0

    def rule(self, name, passed, detail):
        self.count += 1
        if not passed:
            self.failed += 1
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")


def layer_number(name):
    return int(name[1:])


def pin_edge(inst):
    """The side of a macro that holds its signal pins, as placed."""
    box = inst.getBBox()
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        found, x, y = iterm.getAvgXY()
        if found:
            xs.append(x)
    middle = (box.xMin() + box.xMax()) / 2
    return "east" if sum(xs) / len(xs) > middle else "west"


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def scan_loads(net):
    """Scan flops fed at SI by this net and output ports, through buffers."""
    flops = []
    ports = []
    pending = [net]
    while pending:
        net = pending.pop()
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                flops.append(inst)
            elif re.match(r"^(BUF|HB)", master) and iterm.isInputSignal():
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    pending.append(output)
    return flops, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--settings", action="append", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    dbu = db.getTech().getDbUnitsPerMicron()
    check = Check()

    # utilization
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    utilization = 100.0 * used / core_area
    check.rule("utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
               f"{utilization:.1f}% of the core, target {TARGET_UTILIZATION:.0f} +/- {UTILIZATION_TOLERANCE:.0f}")
    target = float(settings.get("TARGET_UTILIZATION", "nan"))
    check.rule("utilization setting", target == TARGET_UTILIZATION, f"TARGET_UTILIZATION = {target:g}")

    # SRAM columns and orientation
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("fakeregfile")]
    die = block.getDieArea()
    die_middle = (die.xMin() + die.xMax()) / 2
    core_middle = (core.yMin() + core.yMax()) / 2
    check.rule("table SRAMs", len(srams) == 4, f"{len(srams)} found")
    columns = {}
    for sram in srams:
        box = sram.getBBox()
        columns.setdefault(box.xMin(), []).append(sram)
        side = "west" if (box.xMin() + box.xMax()) / 2 < die_middle else "east"
        facing = pin_edge(sram)
        check.rule(f"orientation {sram.getName()}", facing != side,
                   f"{side} column, {sram.getOrient()}, pins on its {facing} edge")
        check.rule(f"upper half {sram.getName()}", box.yMin() >= core_middle,
                   f"bottom edge at {box.yMin() / dbu:.2f} um, core middle at {core_middle / dbu:.2f} um")
    check.rule("SRAM columns", sorted(len(members) for members in columns.values()) == [2, 2],
               f"{len(columns)} columns of {sorted(len(members) for members in columns.values())}")

    # keep-outs in front of the pin edges
    clearance = float(settings.get("MACRO_PIN_CLEARANCE", "0"))
    check.rule("keep-out setting", clearance >= PIN_CLEARANCE_UM, f"MACRO_PIN_CLEARANCE = {clearance:g} um")
    blockages = [(b.getBBox().xMin(), b.getBBox().yMin(), b.getBBox().xMax(), b.getBBox().yMax())
                 for b in block.getBlockages()]
    cells = [inst for inst in block.getInsts()
             if inst.getMaster().getType() == "CORE" and inst.isPlaced()]
    for sram in srams:
        box = sram.getBBox()
        depth = int(PIN_CLEARANCE_UM * dbu)
        if pin_edge(sram) == "east":
            strip = (box.xMax(), box.yMin(), box.xMax() + depth, box.yMax())
        else:
            strip = (box.xMin() - depth, box.yMin(), box.xMin(), box.yMax())
        # the blockage may start behind the end caps of the rows at the pin edge
        if pin_edge(sram) == "east":
            covered = any(overlaps(strip, b) and b[2] >= strip[2] and b[1] <= strip[1] and b[3] >= strip[3]
                          for b in blockages)
        else:
            covered = any(overlaps(strip, b) and b[0] <= strip[0] and b[1] <= strip[1] and b[3] >= strip[3]
                          for b in blockages)
        # cell centers, since global placement may still overlap a blockage edge
        intruders = []
        for inst in cells:
            box = inst.getBBox()
            x = (box.xMin() + box.xMax()) // 2
            y = (box.yMin() + box.yMax()) // 2
            if strip[0] < x < strip[2] and strip[1] < y < strip[3]:
                intruders.append(inst.getName())
        check.rule(f"keep-out {sram.getName()}", covered and not intruders,
                   f"{'blocked' if covered else 'no blockage'} over {PIN_CLEARANCE_UM:g} um, "
                   f"{len(intruders)} cells inside")

    # pin sides and layers
    wrong_side = []
    high_pins = []
    supply_layers = set()
    max_signal = settings.get("MAX_ROUTING_LAYER", "")
    for bterm in block.getBTerms():
        name = bterm.getName()
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                layer = shape.getTechLayer().getName()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    supply_layers.add(layer)
                    continue
                if layer_number(layer) > layer_number(MAX_SIGNAL_LAYER):
                    high_pins.append(name)
                if NORTH_PINS.match(name) and shape.yMax() != die.yMax():
                    wrong_side.append(f"{name} (north)")
                if SOUTH_PINS.match(name) and shape.yMin() != die.yMin():
                    wrong_side.append(f"{name} (south)")
    check.rule("pin sides", not wrong_side,
               "all on their edges" if not wrong_side else f"{len(wrong_side)} off, e.g. {wrong_side[:3]}")
    check.rule("signal pin layers", not high_pins, f"{len(high_pins)} pins above {MAX_SIGNAL_LAYER}")
    check.rule("signal layer setting", max_signal == MAX_SIGNAL_LAYER, f"MAX_ROUTING_LAYER = {max_signal}")
    check.rule("supply pin layer", supply_layers == {SUPPLY_PIN_LAYER},
               f"supply pins on {sorted(supply_layers) or 'no layer'}")

    # scan chains
    chain_setting = int(settings.get("SCAN_CHAINS", "0"))
    check.rule("scan chain setting", chain_setting == SCAN_CHAINS, f"SCAN_CHAINS = {chain_setting}")
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    stitched = [flop for flop in flops if flop.findITerm("SI").getNet() is not None]
    if not stitched:
        check.rule("scan chains", bool(flops), f"not stitched yet, {len(flops)} scan flops")
    else:
        lengths = []
        for bit in range(SCAN_CHAINS):
            port = block.findBTerm(f"test_si[{bit}]")
            if port is None:
                continue
            length = 0
            flops_next, ports = scan_loads(port.getNet())
            while len(flops_next) == 1 and length <= len(flops):
                length += 1
                net = flops_next[0].findITerm("QN").getNet()
                flops_next, ports = scan_loads(net) if net is not None else ([], [])
            if not flops_next and any(name.startswith("test_so[") for name in ports):
                lengths.append(length)
        check.rule("scan chains", len(lengths) == SCAN_CHAINS and sum(lengths) == len(flops),
                   f"{len(lengths)} chains from test_si to test_so, {sum(lengths)} of {len(flops)} flops")

    print(f"fp-check: {check.count} rules, {check.failed} failed")
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
