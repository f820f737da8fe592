import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

BUFFER = re.compile(r"^(BUF|INV|HB\d|CKINV|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^(DLL|DHL)")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")


class Chain:
    def __init__(self, scan_in):
        self.scan_in = scan_in
        self.scan_out = None
        self.flops = []
        self.lockups = 0
        self.inversions = 0

    @property
    def length(self):
        return len(self.flops)


class ChainError(Exception):
    pass


# every scan input, scan flop, lockup latch, block scan pin or scan output
# that a net reaches through buffers and inverters
def reach(modules, module, net, scan_outputs):
    hits = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        net, inversions = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if net in scan_outputs:
            hits.append(("port", scan_outputs[net], None, inversions))
        for instance, pin in module.loads.get(net, []):
            master = instance.master
            if BUFFER.match(master) and pin == "A":
                pending.append((instance.bits.get("Y"), inversions + bool(INVERTER.match(master))))
            elif SCAN_FLOP.match(master) and pin == "SI":
                hits.append(("flop", instance, None, inversions))
            elif LATCH.match(master) and pin == "D":
                hits.append(("latch", instance, None, inversions))
            elif master in modules and pin.startswith("test_si"):
                hits.append(("block", instance, pin, inversions))
    return hits


def trace(modules, name, scan_in, cache):
    key = (name, scan_in)
    if key in cache:
        return cache[key]
    module = modules[name]
    scan_outputs = {module.find(bit): bit for bit in module.outputs if bit.startswith("test_so")}
    chain = Chain(scan_in)
    net = module.find(scan_in)
    seen = set()
    while True:
        hits = reach(modules, module, net, scan_outputs)
        where = f"{name}: chain from {scan_in} after {chain.length} flops at net {net}"
        if not hits:
            raise ChainError(f"{where}: reaches no scan flop or scan output")
        if len(hits) > 1:
            found = ", ".join(f"{kind} {getattr(what, 'name', what)}" for kind, what, _, _ in hits)
            raise ChainError(f"{where}: forks to {found}")
        kind, what, pin, inversions = hits[0]
        chain.inversions += inversions
        if kind == "port":
            chain.scan_out = what
            break
        if what.name in seen:
            raise ChainError(f"{where}: closes a loop at {what.name}")
        seen.add(what.name)
        if kind == "flop":
            chain.flops.append(what.name)
            chain.inversions += 1
            net = what.bits.get("QN")
        elif kind == "latch":
            chain.lockups += 1
            net = what.bits.get("Q")
        else:
            inner = trace(modules, what.master, pin, cache)
            chain.flops.extend(f"{what.name}/{flop}" for flop in inner.flops)
            chain.lockups += inner.lockups
            chain.inversions += inner.inversions
            net = what.bits.get(inner.scan_out)
        if net is None:
            raise ChainError(f"{where}: {what.name} has no output net")
    cache[key] = chain
    return chain


def scan_flops(modules, name):
    total = 0
    plain = 0
    for instance in modules[name].instances.values():
        if SCAN_FLOP.match(instance.master):
            total += 1
        elif PLAIN_FLOP.match(instance.master):
            plain += 1
        elif instance.master in modules:
            inner_total, inner_plain = scan_flops(modules, instance.master)
            total += inner_total
            plain += inner_plain
    return total, plain


# The cut case holds one flop's scan enable low, the fault that a tester sees
# as a chain that loses its pattern partway.
def cut_enable(text, module, chain, position, path):
    instance = module.instances[chain.flops[position - 1]]
    body = text[instance.start:instance.end]
    edited, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", body)
    if count != 1:
        raise ChainError(f"{instance.name} has no single SE pin to cut")
    with open(path, "w") as handle:
        handle.write(text[:instance.start] + edited + text[instance.end:])
    return instance.name


def declaration(module, port):
    if port in module.widths:
        high, low = module.widths[port]
        return f"[{high}:{low}] {port}"
    return port


def write_bench(path, module, chains, cycles, clocks, holds, swapped):
    inputs = [name for name in module.declared["input"]]
    outputs = [name for name in module.declared["output"]]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    count = len(chains)
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("  int length [CHAINS];")
    lines.append("  bit inverted [CHAINS];")
    lines.append("")
    for name in inputs:
        lines.append(f"  logic {declaration(module, name)};")
    for name in outputs:
        lines.append(f"  wire {declaration(module, name)};")
    lines.append("  logic scan_clock;")
    lines.append("  logic [CHAINS-1:0] scan_in;")
    lines.append("  wire [CHAINS-1:0] scan_out;")
    lines.append("  bit history [CHAINS][CYCLES];")
    lines.append("  int mismatches [CHAINS];")
    lines.append("  int unknown [CHAINS];")
    lines.append("  int first_bad [CHAINS];")
    lines.append("  int passed;")
    lines.append("  int seed;")
    lines.append("  logic expected;")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name in inputs + outputs)
    lines.append(f"  {module.name} dut (\n{connections}\n  );")
    lines.append("")

    # stimulus ports
    driven = set()
    order = list(range(count))
    if swapped:
        first, second = swapped
        order[first], order[second] = order[second], order[first]
    for index, chain in enumerate(chains):
        lines.append(f"  assign {chain.scan_in} = scan_in[{order[index]}];")
        lines.append(f"  assign scan_out[{index}] = {chain.scan_out};")
        driven.add(chain.scan_in)
    for bit in module.inputs:
        if bit.startswith("test_si") and bit not in driven:
            lines.append(f"  assign {bit} = 1'b0;")
    lines.append("")
    lines.append("  initial begin")
    for name in inputs:
        if name in clocks or name.startswith("test_si"):
            continue
        lines.append(f"    {name} = '{holds.get(name, '0')};")
    lines.append("  end")
    for name in clocks:
        lines.append(f"  assign {name} = scan_clock;")
    lines.append("")
    lines.append("  initial begin")
    for index, chain in enumerate(chains):
        lines.append(f"    length[{index}] = {chain.length};")
        lines.append(f"    inverted[{index}] = {chain.inversions % 2};")
    lines.append("  end")
    lines.append("""
  initial begin
    scan_clock = 1'b1;
    forever #5 scan_clock = ~scan_clock;
  end

  // scan_out is sampled and scan_in changed at the falling edge, so cycle n
  // must show the bit driven at cycle n - length
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_bad[chain] = -1;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = history[chain][cycle - length[chain]] ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) begin
              unknown[chain]++;
            end else begin
              mismatches[chain]++;
            end
            if (first_bad[chain] < 0) begin
              first_bad[chain] = cycle;
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        history[chain][cycle] = 1'($urandom);
        scan_in[chain] = history[chain][cycle];
      end
    end
    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d checked %0d mismatches %0d unknown %0d first_bad %0d %s", chain,
               CYCLES - length[chain], mismatches[chain], unknown[chain], first_bad[chain],
               (mismatches[chain] == 0 && unknown[chain] == 0 && CYCLES > length[chain]) ? "PASS" : "FAIL");
      if (mismatches[chain] == 0 && unknown[chain] == 0 && CYCLES > length[chain]) begin
        passed++;
      end
    end
    $display("SHIFT DONE %0d of %0d chains", passed, CHAINS);
    $finish;
  end
""")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def simulate(args, bench, netlists, blocks, log_path):
    sources = [bench] + netlists + args.cells + args.models
    if args.simulator == "icarus":
        binary = os.path.join(args.work, "scan_shift.vvp")
        build = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb"] + sources
        run = ["vvp", "-n", binary, f"+seed={args.seed}"]
    else:
        obj_dir = os.path.join(args.work, "obj_dir")
        # each hardened block is verilated once, not once for every copy
        config = os.path.join(args.work, "blocks.vlt")
        with open(config, "w") as handle:
            handle.write("`verilator_config\n")
            for block in blocks:
                handle.write(f'hier_block -module "{block}"\n')
        sources = [config] + sources
        build = ["verilator", "--hierarchical", "--binary", "--timing", "-j", "4", "--threads", "1", "-Wno-fatal",
                 "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--x-initial", "unique", "--x-assign", "unique",
                 "--Mdir", obj_dir, "--top-module", "scan_shift_tb", "-o", "scan_shift"] + sources
        run = [os.path.join(obj_dir, "scan_shift"), f"+seed={args.seed}", "+verilator+rand+reset+2",
               f"+verilator+seed+{args.seed}"]
    with open(log_path, "w") as log:
        started = time.time()
        log.write(" ".join(build) + "\n")
        log.flush()
        result = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            return None, f"compile failed ({result.returncode})"
        built = time.time()
        log.write(" ".join(run) + "\n")
        log.flush()
        result = subprocess.run(run, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write(result.stdout)
        finished = time.time()
    return result.stdout, f"compile {built - started:.0f} s, run {finished - built:.0f} s"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="top level first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--cells", action="append", default=[])
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--tail", type=int, default=100, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cut-enable", help="SCAN_IN:POSITION, ties that flop's SE low")
    parser.add_argument("--swap", help="SCAN_IN,SCAN_IN, drives each with the other's pattern")
    parser.add_argument("--case", help="file of further options")
    args = parser.parse_args()
    if args.case:
        with open(args.case) as handle:
            extra = [word for line in handle if not line.startswith("#") for word in line.split()]
        args = parser.parse_args(sys.argv[1:] + extra)
    os.makedirs(args.work, exist_ok=True)

    # netlists
    modules = {}
    texts = {}
    for path in args.netlist:
        found, text = netlist.read(path)
        for name in found:
            if name in modules:
                sys.exit(f"FAIL module {name} is defined twice")
            texts[name] = (path, text)
        modules.update(found)
    if args.top not in modules:
        sys.exit(f"FAIL {args.top} is not in {args.netlist}")
    for module in modules.values():
        netlist.connect(modules, module)
    top = modules[args.top]

    # chains
    cache = {}
    chains = []
    errors = []
    for bit in top.inputs:
        if bit.startswith("test_si"):
            try:
                chains.append(trace(modules, args.top, bit, cache))
            except ChainError as error:
                errors.append(str(error))
    ends = [chain.scan_out for chain in chains]
    for bit in top.outputs:
        if bit.startswith("test_so") and ends.count(bit) != 1:
            errors.append(f"{args.top}: scan output {bit} ends {ends.count(bit)} chains")
    total, plain = scan_flops(modules, args.top)
    on_chains = sum(chain.length for chain in chains)
    if on_chains != total:
        errors.append(f"{args.top}: {on_chains} flops on chains, {total} scan flops in the netlist")
    if plain:
        errors.append(f"{args.top}: {plain} flops have no scan input")
    if any(chain.length == 0 for chain in chains):
        errors.append(f"{args.top}: a chain holds no flop")

    # faults on request
    notes = []
    netlists = list(args.netlist)
    if args.cut_enable:
        port, position = args.cut_enable.split(":")
        chain = next(chain for chain in chains if chain.scan_in == port)
        path, text = texts[args.top]
        edited = os.path.join(args.work, "cut_" + os.path.basename(path))
        flop = cut_enable(text, top, chain, int(position), edited)
        netlists[netlists.index(path)] = edited
        notes.append(f"case: scan enable of {flop} (flop {position} of the chain from {port}) tied low")
    swapped = None
    if args.swap:
        first, second = args.swap.split(",")
        swapped = [[chain.scan_in for chain in chains].index(port) for port in (first, second)]
        notes.append(f"case: {first} and {second} are driven with each other's pattern")

    cycles = max([chain.length for chain in chains] + [0]) + args.tail
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    write_bench(bench, top, chains, cycles, args.clock, dict(hold.split("=") for hold in args.hold), swapped)

    output = None
    timing = "not simulated"
    if not errors:
        blocks = sorted({instance.master for instance in top.instances.values() if instance.master in modules})
        output, timing = simulate(args, bench, netlists, blocks, os.path.join(args.work, "simulation.log"))
        if output is None:
            errors.append(f"simulation: {timing}, see {args.work}/simulation.log")

    # report
    results = {}
    done = None
    for line in (output or "").splitlines():
        match = re.match(r"CHAIN (\d+) checked (\d+) mismatches (\d+) unknown (\d+) first_bad (-?\d+) (PASS|FAIL)", line)
        if match:
            results[int(match.group(1))] = match.groups()[1:]
        match = re.match(r"SHIFT DONE (\d+) of (\d+) chains", line)
        if match:
            done = (int(match.group(1)), int(match.group(2)))
    if output is not None and (done is None or len(results) != len(chains)):
        errors.append("simulation: the bench did not report every chain")

    rows = []
    passing = 0
    for index, chain in enumerate(chains):
        checked, mismatches, unknown, first_bad, verdict = results.get(index, ("-", "-", "-", "-", "FAIL"))
        if verdict == "PASS":
            passing += 1
        polarity = "inverted" if chain.inversions % 2 else "same"
        inverters = chain.inversions - chain.length
        first_bad = "-" if first_bad == "-1" else first_bad
        rows.append(f"{chain.scan_in:<16} {chain.scan_out:<16} {chain.length:>6} {chain.lockups:>7} {inverters:>9} "
                    f"{polarity:<8} {cycles:>6} {checked:>7} {mismatches:>10} {unknown:>7} {first_bad:>9}  {verdict}")
    lines = [f"scan shift of {args.top}: {len(chains)} chains, {on_chains} flops on chains, {total} scan flops, "
             f"{plain} plain flops",
             f"simulator {args.simulator}, {timing}, seed {args.seed}",
             "two-state: flops start at random values, so an unknown shows as mismatches"
             if args.simulator == "verilator" else "four-state: an unknown on a scan output fails its chain",
             *notes,
             "",
             f"{'scan in':<16} {'scan out':<16} {'length':>6} {'lockups':>7} {'inverters':>9} {'polarity':<8} {'cycles':>6} "
             f"{'checked':>7} {'mismatches':>10} {'unknown':>7} {'first bad':>9}  result"]
    lines += rows
    lines += [""] + [f"FAIL {error}" for error in errors]
    verdict = "PASS" if not errors and passing == len(chains) and chains else "FAIL"
    lines.append(f"SCAN SHIFT {verdict} {args.top}: {passing} of {len(chains)} chains pass")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
