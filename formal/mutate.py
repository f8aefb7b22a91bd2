#!/usr/bin/env python3
import sys
from pathlib import Path

# FAULTS
# Each fault renames its module and makes edits whose text must occur exactly
# once in the module's file.
ENDCASE = "      endcase\n"
MARCH = "        MARCH: begin\n"
FAULTS = {
    # element[1] inverted on the hold arm of the element multiplexer, which
    # holds in every state but DRAIN and MARCH
    "element_hold": ("svm_mbist", [
        (ENDCASE, ENDCASE + "      if ((state != DRAIN) && (state != MARCH)) begin\n"
                            "        element[1] <= ~element[1];\n"
                            "      end\n"),
    ]),
    # The same inversion on the hold of the MARCH arm, which changes the March
    "element_march_hold": ("svm_mbist", [
        (MARCH, MARCH + "          element[1] <= ~element[1];\n"),
    ]),
    # The enable of the bank's BIST clock gate stuck at 1
    "bank_bist_load": ("svm_bank", [
        ("assign bist_load       = bist_active | (|compare_pipe) | clear_fail;", "assign bist_load       = 1'b1;"),
    ]),
    # traffic_zero stuck at 0 in the bank's zero select
    "bank_zero": ("svm_bank", [
        ("bist_active ? ~bist_data : traffic_zero;", "bist_active ? ~bist_data : 1'b0;"),
    ]),
    # take stuck at 1 in the logic of stage1_marker, which then follows
    # in_marker in cycles without a transfer
    "normalizer_marker": ("svm_normalizer", [
        ("take & in_marker", "1'b1 & in_marker"),
    ]),
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        print(f"usage: mutate.py {'|'.join(FAULTS)} SOURCE OUTPUT")
        return 1
    name, source, output = sys.argv[1:]
    module, edits = FAULTS[name]
    text = Path(source).read_text()

    # Yosys logs only the standard output of a command that it runs. The
    # module's name is followed by its ports or by its parameters.
    for old, new in [(f"module {module} ", f"module {module}_mutant ")] + edits:
        count = text.count(old)
        if count != 1:
            print(f"mutate.py: {name}: {old.strip()!r} occurs {count} times in {source}, not once")
            return 1
        text = text.replace(old, new)

    Path(output).write_text(text)
    print(f"mutate.py: {name} written to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
