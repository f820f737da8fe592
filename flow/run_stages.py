#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

STAGES = {
    "amx_slice": [
        ("synth", None, "1_2_yosys.v"),
        ("floorplan", "slice_floorplan.tcl", "2_floorplan.odb"),
        ("pdn", "slice_pdn.tcl", "2_pdn.odb"),
        ("scan_swap", "scan_swap.tcl", "3_scan.odb"),
        ("global_place", "global_place.tcl", "3_gpl.odb"),
        ("scan_stitch", "scan_stitch.tcl", "3_stitch.odb"),
        ("detail_place", "detail_place.tcl", "3_place.odb"),
        ("abstract", "slice_abstract.tcl", "amx_slice.lib"),
        ("cts", "clock_tree.tcl", "4_cts.odb"),
        ("global_route", "global_route.tcl", "5_1_grt.odb"),
        ("detail_route", "detail_route.tcl", "5_2_route.odb"),
        ("eco", "slice_eco.tcl", "5_3_eco.odb"),
        ("eco_swap", "extracted_swap.tcl", "5_4_swap.odb"),
        ("final", "final.tcl", "6_final.odb", {"FINAL_INPUT": "5_4_swap.odb"}),
        ("view_slow", "slice_view.tcl", "amx_slice_slow.lib", {"VIEW_CORNER": "slow"}),
        ("view_typical", "slice_view.tcl", "amx_slice_typical.lib", {"VIEW_CORNER": "typical"}),
        ("view_fast", "slice_view.tcl", "amx_slice_fast.lib", {"VIEW_CORNER": "fast"}),
    ],
    "amx_top": [
        ("synth", None, "1_2_yosys.v"),
        ("floorplan", "top_floorplan.tcl", "2_floorplan.odb"),
        ("pdn", "top_pdn.tcl", "2_pdn.odb"),
        ("scan_swap", "scan_swap.tcl", "3_scan.odb"),
        ("global_place", "global_place.tcl", "3_gpl.odb"),
        ("scan_stitch", "scan_stitch.tcl", "3_stitch.odb"),
        ("detail_place", "detail_place.tcl", "3_place.odb"),
        ("cts", "top_clock_tree.tcl", "4_cts.odb"),
        ("global_route", "top_global_route.tcl", "5_1_grt.odb"),
        ("detail_route", "top_detail_route.tcl", "5_2_route.odb"),
        ("eco", "top_eco.tcl", "5_3_eco.odb"),
        ("final", "final.tcl", "6_final.odb"),
    ],
}

# A congestion report is written only when there is congestion, so the one of
# an earlier run is removed before its stage runs again.
STALE_REPORTS = {
    "detail_place": ["3_place_congestion.rpt"],
    "global_route": ["5_1_grt_congestion*.rpt"],
    "eco": ["5_3_eco_congestion.rpt"],
}

SCRIPTS = Path("flow/scripts")
SOURCED = re.compile(r"^\s*source \[file join \[file dirname \[info script\]\] (\S+)\]", re.M)
# The thread count is left out, so that stages run on fewer threads are kept.
NOT_HASHED = {"NUM_CORES"}


def scripts_of(script):
    found = [SCRIPTS / script]
    for name in SOURCED.findall((SCRIPTS / script).read_text()):
        found += scripts_of(name)
    return found


def digest(parts, files):
    sha = hashlib.sha256()
    for part in parts:
        sha.update(part.encode() + b"\0")
    for path in files:
        sha.update(str(path).encode() + b"\0")
        sha.update(Path(path).read_bytes())
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(STAGES))
    parser.add_argument("last", help="last stage to run")
    parser.add_argument("settings", nargs="*", help="VAR=value, passed to make")
    args = parser.parse_args()

    stages = STAGES[args.level]
    names = [stage[0] for stage in stages]
    if args.last not in names:
        sys.exit(f"unknown stage {args.last}; stages of {args.level}: {' '.join(names)}")

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    config = Path("flow") / args.level / "config.mk"
    work = Path("build/flow") / args.level
    make = ["make", "--no-print-directory", "-f", f"{flow_home}/Makefile",
            f"DESIGN_CONFIG={config}", f"WORK_HOME={work}"] + args.settings

    def setting(name):
        out = subprocess.run(make + [f"print-{name}"], capture_output=True, text=True, check=True).stdout
        for line in out.splitlines():
            if line.startswith(f"{name}:"):
                return line.split(":", 1)[1].split()
        sys.exit(f"make does not know {name}")

    results = work / "results/asap7" / args.level / "base"
    stamps = work / "stamps"
    stamps.mkdir(parents=True, exist_ok=True)
    hashed_settings = sorted(s for s in args.settings if s.split("=", 1)[0] not in NOT_HASHED)
    # the main SDC sources the level's other constraint files
    sdc = setting("SDC_FILE") + sorted(str(path) for path in Path("constraints").glob(f"{args.level}_*.sdc"))
    # The top places against the slice's placed view and builds its tree and
    # routes against the routed views, one for each corner.
    placed_views = setting("SLICE_LEF") + setting("SLICE_LIB") if args.level == "amx_top" else []
    routed_views = setting("SLICE_ROUTED_VIEWS") if args.level == "amx_top" else []

    # A stage runs again when any input differs in content: its scripts, the
    # settings, the SDC, the RTL or slice views, or the stage before it.
    previous = ""
    routed = False
    for name, script, output, *stage_settings in stages:
        stage_settings = [f"{key}={value}" for key, value in (stage_settings[0] if stage_settings else {}).items()]
        routed = routed or name == "cts"
        views = placed_views + (routed_views if routed else [])
        if name == "synth":
            files = [config] + sdc + setting("VERILOG_FILES")
        else:
            files = [config] + sdc + scripts_of(script) + views
        missing = [str(path) for path in files if not Path(path).is_file()]
        if missing:
            sys.exit(f"{args.level} {name}: missing input {' '.join(missing)}")
        current = digest([previous, name] + hashed_settings + stage_settings, files)
        stamp = stamps / f"{name}.sha256"
        if stamp.is_file() and stamp.read_text() == current and (results / output).is_file():
            print(f"{args.level} {name}: inputs unchanged, kept {results / output}")
        else:
            stamp.unlink(missing_ok=True)
            reports = work / "reports/asap7" / args.level / "base"
            for pattern in STALE_REPORTS.get(name, []):
                for path in reports.glob(pattern):
                    path.unlink()
            start = time.time()
            if name == "synth":
                subprocess.run(make + ["clean_synth"], check=True, capture_output=True)
                command = make + [str(results / output)]
            else:
                # openroad reads a script as it runs, so each stage runs from a copy
                # that later edits of flow/scripts cannot reach
                copy = work / "scripts" / name
                shutil.rmtree(copy, ignore_errors=True)
                copy.mkdir(parents=True)
                for path in files:
                    if Path(path).parent == SCRIPTS:
                        shutil.copy(path, copy)
                command = make + stage_settings + ["run", f"RUN_SCRIPT={copy / script}", f"RUN_LOG_NAME_STEM={name}"]
            print(f"{args.level} {name}: running", flush=True)
            if subprocess.run(command).returncode != 0:
                sys.exit(f"{args.level} {name}: failed")
            if not (results / output).is_file():
                sys.exit(f"{args.level} {name}: no {results / output} written")
            stamp.write_text(current)
            elapsed = time.time() - start
            with open(work / "stage_times.txt", "a") as times:
                times.write(f"{name} {elapsed:.0f} s\n")
            print(f"{args.level} {name}: done in {elapsed:.0f} s")
        previous = current
        if name == args.last:
            break


if __name__ == "__main__":
    main()
