#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def run(command, log, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
    except (OSError, subprocess.TimeoutExpired) as error:
        return 1, f"{command[0]}: {error}"
    return result.returncode, Path(log).read_text()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--jobs", type=int, default=3, help="compile jobs")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # SOURCES
    # The bench forces nets inside the RTL, so it runs on the RTL alone, with
    # the formal model of the kit's clock gate cell.
    design = json.loads((ROOT / "design.json").read_text())["files"]
    sources = ["formal/clock_gate_cell.sv", "tb/models/fakeram_256x128.sv", *design, "tb/reset_split_tb.sv"]

    # BUILD AND RUN
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(args.jobs), "--Mdir", str(out / "obj"), "--top-module", "reset_split_tb", "-o", "reset_split",
               *sources]
    status, text = run(command, out / "compile.log", 900)
    if status != 0:
        print(text[-3000:])
        print(f"RESET SPLIT FAIL: the RTL does not compile, see {out / 'compile.log'}")
        return 1
    compiled = time.time()

    status, text = run([str(out / "obj" / "reset_split")], out / "run.log", 300)
    lines = [line for line in text.splitlines() if line.startswith("reset split") or line.startswith("RESET SPLIT")]
    print("\n".join(lines))
    passed = status == 0 and lines and lines[-1] == "RESET SPLIT PASS"
    print(f"reset split: compile {compiled - start:.0f} s, run {time.time() - compiled:.1f} s, log {out / 'run.log'}")
    print("RESET SPLIT PASS" if passed else "RESET SPLIT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
