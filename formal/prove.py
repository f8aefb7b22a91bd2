#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

FORMAL = Path(__file__).resolve().parent
TOOLS = ("sby", "yosys", "yosys-smtbmc", "z3")
FAILED = re.compile(r"failed assertion \S+ at (\S+?):(\d+)\.\S* step (\d+)")


def run(name, task, out, timeout):
    folder = out / f"{name}_{task}"
    start = time.monotonic()
    with open(out / f"{name}_{task}.log", "w") as log:
        process = subprocess.Popen(["sby", "-f", "-d", str(folder), f"{name}.sby", task], cwd=FORMAL, stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # sby stops its solvers on SIGTERM, since each runs in a process group of its own.
            process.terminate()
            try:
                process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            return "TIMEOUT", "", time.monotonic() - start

    status = folder / "status"
    logfile = folder / "logfile.txt"
    words = status.read_text().split() if status.is_file() else []
    text = logfile.read_text() if logfile.is_file() else ""
    return (words[0] if words else "ERROR"), text, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each sby run")
    args = parser.parse_args()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    names = sorted(path.stem for path in FORMAL.glob("*.sby"))
    missing = ", ".join(tool for tool in TOOLS if shutil.which(tool) is None)
    passed = 0
    failed = 0

    for name in names:
        if missing:
            print(f"FAIL {name} (missing {missing})")
            print(f"FAIL {name} bad input (missing {missing})")
            failed += 2
            continue

        # PROOF
        status, text, seconds = run(name, "proof", out, args.timeout)
        if status == "PASS":
            print(f"PASS {name} ({seconds:.0f} s)")
            passed += 1
        else:
            print(f"FAIL {name} ({status}, {out}/{name}_proof/logfile.txt)")
            failed += 1

        # BAD INPUT
        # Only a counterexample to an assertion of the proof's own wrapper counts.
        status, text, seconds = run(name, "bad", out, args.timeout)
        found = FAILED.search(text)
        if status == "FAIL" and found and found.group(1) == f"{name}.sv":
            print(f"PASS {name} bad input fails ({found.group(1)}:{found.group(2)}, step {found.group(3)})")
            passed += 1
        else:
            print(f"FAIL {name} bad input ({status}, {out}/{name}_bad/logfile.txt)")
            failed += 1

    print(f"formal: {passed} passed, {failed} failed")
    return 1 if failed or not names else 0


if __name__ == "__main__":
    sys.exit(main())
