#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import shutil
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def rtl_files():
    design = json.loads((ROOT / "design.json").read_text())
    return ["design.json"] + list(design["files"])


# STAGES
# A fresh checkout gives every source a new date, so the flow's make rules
# would rebuild from synthesis. Each stage is judged by a hash of the files
# that it reads instead, chained to the stage before. Results are globs under
# the variant's results folder, or logs/ for the logs that make rules name,
# in the order in which the flow writes them.
STAGES = [
    ("synth", rtl_files() + ["flow/config.mk", "flow/synth.tcl", "constraints/svm_slice_flow.sdc"],
     ["clock_period.txt", "1_1_*", "1_2_*", "1_synth.*"]),
    ("floorplan", ["flow/parasitics.tcl", "flow/floorplan.tcl", "flow/scan_swap.tcl", "flow/pins.tcl", "flow/tapcell.tcl",
                   "flow/pdn.tcl", "flow/post_pdn.tcl"],
     ["2_1_*", "2_2_*", "2_3_*", "2_4_*", "2_floorplan.*"]),
    ("place", ["flow/scan_stitch.tcl", "flow/place_vt.tcl", "flow/detail_place.tcl"],
     ["3_1_*", "3_2_*", "3_3_*", "3_4_*", "3_5_*", "3_place.*"]),
    ("cts", ["flow/pre_cts.tcl", "flow/post_cts.tcl", "flow/clock_leaves.tcl", "flow/clock_balance.tcl",
             "flow/gate_enables.tcl"],
     ["4_1_*", "4_cts.*"]),
    ("grt", ["flow/grt_repair.tcl"],
     ["5_1_*", "route.guide"]),
    ("route", ["flow/eco.tcl"],
     ["5_2_route_pre_eco.odb"]),
    ("eco", ["flow/flow.mk", "flow/eco_extract.tcl", "flow/data_slew.tcl", "flow/eco_common.tcl", "flow/eco_clocks.tcl",
             "flow/eco_repair.tcl", "flow/eco_route.tcl"],
     ["5_2_eco_*", "5_2_route_eco.*", "5_2_route.odb"]),
    ("finish", ["flow/final_report.tcl", "flow/hold_vt.tcl", "flow/data_slew.tcl"],
     ["5_3_*", "5_route.*", "6_1_fill.*", "6_final.sdc", "logs/6_*", "6_final.odb", "6_final.def",
      "6_final.v", "6_final.spef", "6_1_merged.gds", "6_final.gds"]),
]


# The ECO's own settings (rounds and routing mode) count in its stage alone,
# so that a routed database serves ECO runs of any setting.
def stage_hashes(settings, eco_settings):
    previous = hashlib.sha256(settings.encode()).hexdigest()
    hashes = []
    for name, inputs, _ in STAGES:
        digest = hashlib.sha256(previous.encode())
        if name == "eco":
            digest.update(eco_settings.encode())
        for relative in inputs:
            path = ROOT / relative
            digest.update(relative.encode())
            digest.update(path.read_bytes() if path.exists() else b"(missing)")
        previous = digest.hexdigest()
        hashes.append(previous)
    return hashes


# Files come in the order of their patterns, and by date within a pattern.
def stage_files(results, logs, patterns):
    files = []
    for pattern in patterns:
        if pattern.startswith("logs/"):
            found = logs.glob(pattern[len("logs/"):])
        else:
            found = results.glob(pattern)
        for path in sorted(found, key=lambda path: path.stat().st_mtime_ns):
            if path not in files:
                files.append(path)
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["refresh", "record"])
    parser.add_argument("--results", required=True, type=Path)
    parser.add_argument("--logs", required=True, type=Path)
    parser.add_argument("--settings", default="", help="flow settings given on the command line")
    parser.add_argument("--eco-settings", default="", help="ECO settings given on the command line")
    parser.add_argument("stages", nargs="*", help="stages to record")
    args = parser.parse_args()

    names = [name for name, _, _ in STAGES]
    hashes = dict(zip(names, stage_hashes(args.settings, args.eco_settings)))
    stamps = args.results / "stamps"

    if args.command == "record":
        for name in args.stages:
            if name not in hashes:
                sys.exit(f"flow_stamps: no stage {name}")
            stamps.mkdir(parents=True, exist_ok=True)
            (stamps / name).write_text(hashes[name] + "\n")
            print(f"flow_stamps: recorded {name}")
        return

    # REFRESH
    # Results of current stages get dates a microsecond apart in stage order,
    # all just before now, so that make sees each newer than its sources.
    current = []
    for name, _, patterns in STAGES:
        stamp = stamps / name
        files = stage_files(args.results, args.logs, patterns)
        if stamp.exists() and stamp.read_text().strip() == hashes[name] and files:
            current.append((name, files))
            continue
        break
    stale = names[len(current):]

    dated = [path for _, files in current for path in files]
    start = time.time_ns() - 1000 * (len(dated) + 1)
    for index, path in enumerate(dated):
        moment = start + 1000 * index
        os.utime(path, ns=(moment, moment))

    for name, _, patterns in STAGES[len(current):]:
        (stamps / name).unlink(missing_ok=True)
        for path in stage_files(args.results, args.logs, patterns):
            if name == "eco" and path.name == "5_2_route.odb":
                continue
            path.unlink()

    # The ECO replaces the routed database. Without a current ECO the routed
    # database goes back to the router's own, dated after the route stage.
    pre_eco = args.results / "5_2_route_pre_eco.odb"
    routed = args.results / "5_2_route.odb"
    if "eco" in stale and "route" not in stale and pre_eco.exists():
        shutil.copyfile(pre_eco, routed)
        moment = time.time_ns()
        os.utime(routed, ns=(moment, moment))
    elif "route" in stale and routed.exists():
        routed.unlink()

    print(f"flow_stamps: current {' '.join(name for name, _ in current) or 'none'}; "
          f"to build {' '.join(stale) or 'none'}")


if __name__ == "__main__":
    main()
