#!/usr/bin/env python3
import argparse
import json
import shutil
import sys
from pathlib import Path

# The write response register loses its reset, so axi_bvalid holds X after
# ctrl_rst_n and only a write response could clear it.
DAMAGED_FILE = "rtl/svm_axi_regs.sv"
REMOVED_LINE = "      b_valid <= 1'b0;\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("root", help="project checkout whose design.json lists the RTL")
    parser.add_argument("out", help="folder for the damaged copy, outside the checkout")
    args = parser.parse_args()

    root = Path(args.root).resolve()
    out = Path(args.out).resolve()
    if out == root or root in out.parents:
        sys.exit(f"damage_xprop_rtl: {out} is inside the checkout")

    # COPY
    files = json.loads((root / "design.json").read_text())["files"]
    shutil.rmtree(out, ignore_errors=True)
    (out / "rtl").mkdir(parents=True)
    for name in files:
        shutil.copy2(root / name, out / name)

    # DAMAGE
    text = (out / DAMAGED_FILE).read_text()
    if text.count(REMOVED_LINE) != 1:
        sys.exit(f"damage_xprop_rtl: the reset of b_valid is not in {DAMAGED_FILE} exactly once")
    (out / DAMAGED_FILE).write_text(text.replace(REMOVED_LINE, ""))

    # ONE SOURCE FILE
    # check_xprop.py takes a single design file with --netlist, so the copy is
    # read through includes in the order of design.json.
    top = out / "svm_slice_rtl.sv"
    top.write_text("".join(f'`include "{out / name}"\n' for name in files))
    print(f"damage_xprop_rtl: reset of b_valid removed from {out / DAMAGED_FILE}, design file {top}")


if __name__ == "__main__":
    main()
