#!/usr/bin/env python3
import argparse
import shutil
import sys
from pathlib import Path

# Each case rewrites the record lines of one log so that they still agree with
# each other, and leaves BENCH PASS in place, so that only the BIST verdict
# itself is wrong.
CASES = {
    "bank_fail": ("run.test=bist,seed=5.ones.log", [
        ("BIST_STATUS 0000000a ", "BIST_STATUS 0000080e "),
        ("BIST bank 3 pass", "BIST bank 3 fail"),
        ("BIST failed banks none", "BIST failed banks 3"),
    ]),
    "planted_pass": ("run.test=bist_fault,sram_stuck_bit=77,sram_stuck_value=0,sram_stuck_path=g_bank_5_,"
                     "sram_coupling_aggress.ones.log", [
        ("BIST_STATUS 0000240e ", "BIST_STATUS 0000040e "),
        ("BIST bank 5 fail", "BIST bank 5 pass"),
        ("BIST failed banks 2 5", "BIST failed banks 2"),
    ]),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("clean", help="sign-off output folder of svm_slice")
    parser.add_argument("out", help="folder for the damaged copy, outside the sign-off outputs")
    parser.add_argument("--case", choices=sorted(CASES), required=True)
    args = parser.parse_args()

    clean = Path(args.clean).resolve()
    out = Path(args.out).resolve()
    if out == clean or clean in out.parents:
        sys.exit(f"damage_bist_logs: {out} is inside the clean outputs")

    # COPY
    # The logs and command files are enough, since the record reads the
    # netlist and the bench binary at the paths named in the command files.
    shutil.rmtree(out, ignore_errors=True)
    (out / "gatesim/final").mkdir(parents=True)
    (out / "layout").mkdir()
    for path in (clean / "gatesim/final").iterdir():
        if path.is_file() and path.name.endswith((".log", ".log.cmd")):
            shutil.copy2(path, out / "gatesim/final" / path.name)
    shutil.copy2(clean / "layout/export.tcl", out / "layout/export.tcl")

    # DAMAGE
    name, edits = CASES[args.case]
    log = out / "gatesim/final" / name
    text = log.read_text()
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"damage_bist_logs: '{old}' is not in {name} exactly once")
        text = text.replace(old, new)
    log.write_text(text)
    print(f"damage_bist_logs: {args.case} written to {log}")


if __name__ == "__main__":
    main()
