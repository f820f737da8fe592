import argparse
import gzip
import re
import subprocess
import sys

# read_liberty leaves out the integrated clock gates (a statetable), so they are
# written here: the enable is latched while CLK is low and gates the high phase.
ICG = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latch;
  always @*
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def cell_names(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", handle.read(), re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    script = "".join(f"read_liberty -overwrite -ignore_miss_func {path}; " for path in args.liberty)
    script += f"write_verilog -noattr {args.out}"
    result = subprocess.run(["yosys", "-q", "-l", args.log, "-p", script])
    if result.returncode != 0:
        sys.exit(f"yosys failed on the cell libraries, see {args.log}")

    with open(args.out) as handle:
        modelled = set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    gates = sorted({name for path in args.liberty for name in cell_names(path) if name.startswith("ICG")})
    with open(args.out, "a") as handle:
        for name in gates:
            if name not in modelled:
                handle.write(ICG.format(name=name))
    print(f"{len(modelled)} cells from Liberty, {len(gates)} clock gates written")


if __name__ == "__main__":
    main()
