import argparse
import collections
import os
import re
import sys
import textwrap
import tomllib

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")
# leaf-name prefixes of the buffers that the flow and the tools insert, in the
# order they are matched
ROLES = [
    (re.compile(r"^hold\d+$"), "hold repair"),
    (re.compile(r"^(clkbuf_|clkload\d|clk_|delaybuf_|eco_clk_|eco_skew_)"), "clock tree"),
    (re.compile(r"^(place|rebuffer|split|wire|load_slew|max_cap|max_length|clone)\d*$"), "timing and electrical repair"),
    (re.compile(r"^(input|output)\d+$|^eco_port_"), "port buffers"),
    (re.compile(r"^scan_out_\d+$"), "scan output buffers"),
    (re.compile(r"^_\d+_$"), "synthesized logic"),
]
WIDEST_CONE = 2000


def role_of(leaf):
    for pattern, role in ROLES:
        if pattern.match(leaf):
            return role
    return "other"


def path_parts(inst_name):
    """Hierarchy levels of a flat name, in which an escaped slash is no divider."""
    return re.split(r"(?<!\\)/", inst_name)


def bus_of(name):
    return re.sub(r"\[.*", "", name)


def group_of(inst_name):
    """The first two levels of the instance's module path, indices folded."""
    parts = [part.replace("\\", "") for part in path_parts(inst_name)[:-1]]
    folded = [re.sub(r"\[\d+\]", "[*]", part) for part in parts[:2]]
    return "/".join(folded) or "(top)"


# trace: runs in openroad -python on the routed database

def trace(args):
    import odb

    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from metrics import HOLD_NAME, LOGIC_TYPES, area_um2

    if not os.path.isfile(args.db):
        print(f"FAIL  database: no file {args.db}")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.db)
    block = database.getChip().getBlock()
    dbu = database.getTech().getDbUnitsPerMicron()
    if block.getName() != args.level:
        print(f"FAIL  database: {args.db} holds {block.getName()}, not {args.level}")
        sys.exit(1)

    def is_hold(inst):
        return HOLD_NAME.match(path_parts(inst.getName())[-1]) is not None

    def is_clock_pin(iterm):
        master = iterm.getInst().getMaster()
        name = iterm.getMTerm().getName()
        return (SEQUENTIAL.match(master.getName()) and name == "CLK") or (master.isBlock() and name.endswith("clk"))

    def endpoint_of(iterm):
        """The endpoint key of a load pin, or None for a combinational cell."""
        inst = iterm.getInst()
        master = inst.getMaster()
        pin = iterm.getMTerm().getName()
        if master.isBlock():
            kind = "SRAM input" if master.getName().startswith("fakeregfile") else f"{master.getName()} input"
            return f"pin|{inst.getName()}|{pin}", kind, f"{master.getName()} {bus_of(pin)}"
        if SEQUENTIAL.match(master.getName()):
            if master.getName().startswith("ICG"):
                kind = "clock-gate enable"
            elif pin == "SI":
                kind = "register scan input"
            elif pin == "D":
                kind = "register data input"
            else:
                kind = f"register {pin}"
            return f"pin|{inst.getName()}|{pin}", kind, group_of(inst.getName())
        return None

    # standard cells and every buffer by the role its name gives
    cells = 0
    cell_area = 0.0
    roles = collections.defaultdict(lambda: [0, 0.0, collections.Counter()])
    holds = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() not in LOGIC_TYPES:
            continue
        area = area_um2(master, dbu)
        cells += 1
        cell_area += area
        if is_hold(inst) or re.match(r"^(BUF|HB|DLY)", master.getName()):
            role = role_of(path_parts(inst.getName())[-1])
            roles[role][0] += 1
            roles[role][1] += area
            roles[role][2][master.getName()] += 1
        if is_hold(inst):
            holds.append((inst, area))

    # each hold buffer to the endpoints after it
    # A chain of hold buffers is followed to the pin it was put in front of. When
    # repair put it before a gate, the gate's cone is followed to its endpoints.
    out = open(args.out + ".part", "w")
    print(f"level\t{args.level}", file=out)
    print(f"database\t{args.db}", file=out)
    print(f"cells\t{cells}\t{cell_area:.4f}", file=out)
    for role, (count, area, masters) in sorted(roles.items()):
        print(f"role\t{role}\t{count}\t{area:.4f}\t{' '.join(f'{m}:{n}' for m, n in masters.most_common())}", file=out)
    endpoints = {}
    on_clock = 0
    for inst, area in holds:
        found = set()
        wide = False
        pending = [inst]
        seen = set()
        while pending:
            current = pending.pop()
            if current.getId() in seen:
                continue
            seen.add(current.getId())
            for output in current.getITerms():
                if not output.isOutputSignal() or output.getNet() is None:
                    continue
                net = output.getNet()
                for bterm in net.getBTerms():
                    key = f"port|{bterm.getName()}"
                    endpoints[key] = ("output port", f"port {bus_of(bterm.getName())}")
                    found.add(key)
                for load in net.getITerms():
                    if not load.isInputSignal():
                        continue
                    if is_clock_pin(load):
                        on_clock += int(is_hold(current))
                        continue
                    if is_hold(load.getInst()):
                        pending.append(load.getInst())
                        continue
                    endpoint = endpoint_of(load)
                    if endpoint:
                        endpoints[endpoint[0]] = endpoint[1:]
                        found.add(endpoint[0])
                    elif len(seen) < WIDEST_CONE:
                        pending.append(load.getInst())
                    else:
                        wide = True
        names = ";".join(sorted(found))
        print(f"buffer\t{inst.getName()}\t{inst.getMaster().getName()}\t{area:.4f}\t{int(wide)}\t{names}", file=out)
    for key, (kind, group) in sorted(endpoints.items()):
        print(f"endpoint\t{key}\t{kind}\t{group}", file=out)
    print(f"clock_loads\t{on_clock}", file=out)
    print("end", file=out)
    out.close()
    os.replace(args.out + ".part", args.out)
    with open(args.endpoints, "w") as listing:
        for key in sorted(endpoints):
            print(key, file=listing)
    print(f"hold buffers of {args.level}: {len(holds)}, {len(endpoints)} endpoints after them, {on_clock} on clock pins")


# report: plain Python on the trace and the clocks of each level

def read_trace(path):
    level = {"path": path, "roles": {}, "buffers": [], "endpoints": {}}
    if not os.path.isfile(path):
        raise ValueError(f"no file {path}")
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            tag = fields[0]
            try:
                if tag == "level":
                    level["level"] = fields[1]
                elif tag == "database":
                    level["database"] = fields[1]
                elif tag == "cells":
                    level["cells"] = int(fields[1])
                    level["cell_area"] = float(fields[2])
                elif tag == "role":
                    level["roles"][fields[1]] = (int(fields[2]), float(fields[3]), fields[4])
                elif tag == "buffer":
                    targets = [key for key in fields[5].split(";") if key]
                    level["buffers"].append((fields[1], fields[2], float(fields[3]), fields[4] == "1", targets))
                elif tag == "endpoint":
                    level["endpoints"][fields[1]] = {"kind": fields[2], "group": fields[3]}
                elif tag == "clock_loads":
                    level["clock_loads"] = int(fields[1])
                elif tag == "end" and len(fields) == 1:
                    ended = True
                else:
                    raise ValueError
            except (IndexError, ValueError):
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    missing = [key for key in ("level", "database", "cells", "clock_loads") if key not in level]
    if missing or not ended:
        raise ValueError(f"{path}: incomplete, {'no end line' if not ended else 'missing ' + ', '.join(missing)}")
    return level


def read_clocks(path, level):
    if not os.path.isfile(path):
        raise ValueError(f"no file {path}")
    timed = set()
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields == ["end"]:
                ended = True
                continue
            if fields[0] == "corner" and len(fields) == 2:
                level["corner"] = fields[1]
                continue
            if len(fields) != 4 or fields[0] not in level["endpoints"]:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            endpoint = level["endpoints"][fields[0]]
            endpoint["launch"] = fields[1]
            endpoint["capture"] = fields[2]
            endpoint["slack"] = float(fields[3]) if fields[3] != "-" else None
            timed.add(fields[0])
    if not ended:
        raise ValueError(f"{path}: incomplete, no end line")
    untimed = set(level["endpoints"]) - timed
    if untimed:
        raise ValueError(f"{path}: {len(untimed)} endpoints not timed, e.g. {sorted(untimed)[0]}")


def attribute(level):
    """Each buffer goes to the endpoint after it with the least hold slack."""
    rows = []
    for name, master, area, wide, targets in level["buffers"]:
        if not targets:
            rows.append((name, area, "no endpoint", "(none)", "(none)", wide))
            continue

        def worst(key):
            slack = level["endpoints"][key]["slack"]
            return (slack is None, slack if slack is not None else 0.0, key)

        endpoint = level["endpoints"][min(targets, key=worst)]
        if endpoint["slack"] is None:
            pair = "no hold check"
        else:
            pair = f"{endpoint['launch']} to {endpoint['capture']}"
        rows.append((name, area, pair, endpoint["kind"], endpoint["group"], wide))
    return rows


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
    lines += [rule, ""]
    return lines


def breakdown(rows, index, hold_area, cell_area):
    sums = collections.defaultdict(lambda: [0, 0.0])
    for row in rows:
        sums[row[index]][0] += 1
        sums[row[index]][1] += row[1]
    ordered = sorted(sums.items(), key=lambda item: -item[1][1])
    return [(name, count, f"{area:.1f}", f"{100 * area / hold_area:.1f}%", f"{100 * area / cell_area:.2f}%")
            for name, (count, area) in ordered]


def report(args):
    limit = 8.0
    source = "the specification's limit"
    if args.limits:
        source = f"tightened by {args.limits}"
        with open(args.limits, "rb") as stream:
            tighter = tomllib.load(stream)
        unknown = set(tighter) - {"hold_buffer_pct"}
        if unknown:
            sys.exit(f"unknown limit {', '.join(sorted(unknown))} in {args.limits}")
        limit = float(tighter.get("hold_buffer_pct", limit))

    labels = dict(item.split("=", 1) for item in args.label)
    title = "hold-buffers: hold buffers of each routed level"
    lines = [title, "=" * len(title), ""]
    if args.command:
        lines += [f"Generated by ``{args.command}`` (checks/hold_report.py); not edited by hand.", ""]
    text = (f"Hold buffers are the cells whose own name is hold<N>, as repair_timing and the top's hold batches "
            f"(flow/scripts/hold_batch.tcl) name them, counted against the standard-cell area without fill, decap "
            f"and tap cells and held to at most {limit:g}% of it per level ({source}). Tree, repair and port buffers have "
            f"names of their own, listed below by role, and no hold buffer drives a clock pin. Each hold buffer is "
            f"put to the endpoint after it with the least hold slack, and to the clocks of that endpoint's worst "
            f"hold path under the flow's constraints, which hold both modes at once.")
    lines += textwrap.wrap(text, 100) + [""]
    verdicts = []
    failed = 0
    for name, trace_path, clocks_path in args.level:
        try:
            level = read_trace(trace_path)
            if level["level"] != name:
                raise ValueError(f"{trace_path} traces {level['level']}, not {name}")
            read_clocks(clocks_path, level)
            if level["cells"] == 0:
                raise ValueError(f"{trace_path}: no standard cell")
        except ValueError as error:
            print(f"FAIL  {name}: {error}")
            failed += 1
            continue
        rows = attribute(level)
        hold_area = sum(row[1] for row in rows)
        share = 100 * hold_area / level["cell_area"]
        passed = share <= limit
        verdict = (f"{'PASS' if passed else 'MISS'}  {name}: {len(rows)} hold buffers, {hold_area:.1f} um2, "
                   f"{share:.2f}% of {level['cell_area']:.1f} um2 of standard cells, at most {limit:g}%")
        print(verdict)
        verdicts.append(passed)
        if level["clock_loads"]:
            print(f"FAIL  {name}: {level['clock_loads']} hold-buffer loads are clock pins")
            failed += 1
        wide = sum(1 for row in rows if row[5])
        unmatched = sum(1 for row in rows if row[2] == "no endpoint")

        heading = f"{name} ({labels[name]})" if name in labels else name
        lines += [heading, "-" * len(heading), ""]
        lines += [f"Database {level['database']}, hold timing at the {level.get('corner', '?')} corner.", ""]
        lines += ["::", "", f"   {verdict}", ""]
        buffers = []
        for role, (count, area, masters) in sorted(level["roles"].items(), key=lambda item: -item[1][1]):
            masters = masters.split()
            shown = " ".join(masters[:3]) + (f" and {len(masters) - 3} more" if len(masters) > 3 else "")
            buffers.append((role, count, f"{area:.1f}", shown))
        lines += table("Buffers by the role their names give:", ("Role", "Cells", "um2", "Masters"), buffers)
        header = ("{}", "Buffers", "um2", "Of hold area", "Of cell area")
        lines += table("By the clocks of the worst hold path at the endpoint each buffer serves:",
                       tuple(["Launch to capture"] + list(header[1:])), breakdown(rows, 2, hold_area, level["cell_area"]))
        lines += table("By endpoint kind:", tuple(["Endpoint"] + list(header[1:])),
                       breakdown(rows, 3, hold_area, level["cell_area"]))
        pairs = [(row[0], row[1], f"{row[2]}, {row[3]}") for row in rows]
        lines += table("By clocks and endpoint kind together:", tuple(["Clocks, endpoint"] + list(header[1:])),
                       breakdown(pairs, 2, hold_area, level["cell_area"]))
        groups = breakdown(rows, 4, hold_area, level["cell_area"])
        if len(groups) > args.groups:
            rest = groups[args.groups:]
            groups = groups[:args.groups] + [(f"{len(rest)} other groups", sum(row[1] for row in rest),
                                               f"{sum(float(row[2]) for row in rest):.1f}", "", "")]
        lines += table("By endpoint group (module path, two levels):", tuple(["Group"] + list(header[1:])), groups)
        notes = []
        if wide:
            notes.append(f"{wide} buffers sit before a gate whose cone reaches more than {WIDEST_CONE} cells, "
                         "and were followed only that far.")
        if unmatched:
            notes.append(f"{unmatched} buffers reach no endpoint.")
        lines += notes + ([""] if notes else [])

    if args.out:
        with open(args.out, "w") as stream:
            stream.write("\n".join(lines).rstrip() + "\n")
    missed = verdicts.count(False)
    print(f"hold-report: {missed} missed, {failed} could not be measured")
    sys.exit(1 if missed or failed else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command_name", required=True)
    tracing = commands.add_parser("trace", help="hold buffers of a routed database (openroad -python)")
    tracing.add_argument("level", choices=["amx_slice", "amx_top"])
    tracing.add_argument("db")
    tracing.add_argument("--out", required=True)
    tracing.add_argument("--endpoints", required=True, help="endpoint list for the timing session")
    reporting = commands.add_parser("report", help="judge and tabulate the traced levels")
    reporting.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "TRACE", "CLOCKS"))
    reporting.add_argument("--limits", help="a TOML file that tightens hold_buffer_pct")
    reporting.add_argument("--out")
    reporting.add_argument("--command", help="the command line to name in the report")
    reporting.add_argument("--label", action="append", default=[], metavar="LEVEL=RUN", help="the run of a level")
    reporting.add_argument("--groups", type=int, default=12)
    args = parser.parse_args()
    if args.command_name == "trace":
        trace(args)
    else:
        report(args)


if __name__ == "__main__":
    main()
