#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

# Sign-off's gatesim runs every bench entry from all ones and from three random starts.
STARTS = ["ones", "seed1", "seed2", "seed3"]
START_NAMES = {"ones": "all ones", "seed1": "random 1", "seed2": "random 2", "seed3": "random 3"}
BANKS = range(8)
STATUS_BUSY = 0x1
STATUS_DONE = 0x2
STATUS_FAIL = 0x4

# RECORD LINES OF THE BENCH
STATUS_LINE = re.compile(r"BIST_STATUS ([0-9a-fA-F]{8}) read (\d+) cycles after the START write")
BANK_LINE = re.compile(r"BIST bank (\d) (pass|fail)")
FAILED_LINE = re.compile(r"BIST failed banks (none|\d( \d)*)")
CYCLES_LINE = re.compile(r"FIGURE bist_cycles (\d+)")
ELEMENTS_LINE = re.compile(r"FIGURE bist_elements (\d+)")
BENCH_STUCK_LINE = re.compile(r"BIST fault stuck bit: banks (none|\d( \d)*), every word, bit (\d+), value ([01])")
BENCH_COUPLING_LINE = re.compile(
    r"BIST fault coupling: banks (none|\d( \d)*), word (\d+), bit (\d+), value ([01]), when the bit rises in word (\d+)")

# LINES OF THE MACRO MODEL
MODEL_STUCK_LINE = re.compile(r"fakeram_256x128: (\S+) bit (\d+) stuck at ([01])")
MODEL_COUPLING_LINE = re.compile(r"fakeram_256x128: (\S+) bit (\d+) of word (\d+) set to ([01]) when it rises in word (\d+)")
BANK_PATH = re.compile(r"g_bank\[(\d)\]")


def bank_text(banks):
    return " ".join(str(bank) for bank in sorted(banks)) or "none"


def banks_phrase(banks):
    return ("banks " if len(banks) > 1 else "bank ") + bank_text(banks)


def parse_banks(text):
    return set() if text == "none" else {int(word) for word in text.split()}


def digest(path):
    hash_value = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hash_value.update(block)
    return hash_value.hexdigest()


def read_command(cmd_path):
    words = shlex.split(cmd_path.read_text())
    root = words[words.index("cd") + 1] if "cd" in words else ""
    first_plusarg = next((index for index, word in enumerate(words) if word.startswith("+")), len(words))
    binary = words[first_plusarg - 1] if first_plusarg > 0 else ""
    plusargs = [word for word in words[first_plusarg:]
                if word.startswith("+") and not word.startswith("+verilator+") and not word.startswith("+period_ns=")]
    return root, binary, plusargs


def parse_log(log_path, faulty, problems):
    where = log_path.name
    found = {"status": [], "banks": {}, "failed": [], "cycles": [], "elements": [],
             "bench_stuck": [], "bench_coupling": [], "model_stuck": [], "model_coupling": [],
             "passed": False, "bench_failed": False}
    patterns = [(STATUS_LINE, "status"), (FAILED_LINE, "failed"), (CYCLES_LINE, "cycles"),
                (ELEMENTS_LINE, "elements"), (BENCH_STUCK_LINE, "bench_stuck"),
                (BENCH_COUPLING_LINE, "bench_coupling"), (MODEL_STUCK_LINE, "model_stuck"),
                (MODEL_COUPLING_LINE, "model_coupling")]
    for line in log_path.read_text(errors="replace").splitlines():
        line = line.strip()
        if line == "BENCH PASS":
            found["passed"] = True
        if line.startswith("BENCH FAIL"):
            found["bench_failed"] = True
        match = BANK_LINE.fullmatch(line)
        if match:
            bank = int(match.group(1))
            if bank in found["banks"] or bank not in BANKS:
                problems.append(f"{where}: bank line repeated or out of range: {line}")
            found["banks"][bank] = match.group(2)
            continue
        for pattern, key in patterns:
            match = pattern.fullmatch(line)
            if match:
                found[key].append(match)
                break
        else:
            if line.startswith(("BIST", "FIGURE bist_", "fakeram_256x128:")):
                problems.append(f"{where}: record line not understood: {line}")

    # PRESENCE
    if found["bench_failed"] or not found["passed"]:
        problems.append(f"{where}: the bench did not pass")
    missing = []
    for key, text in [("status", "BIST_STATUS"), ("failed", "BIST failed banks"), ("cycles", "FIGURE bist_cycles"),
                      ("elements", "FIGURE bist_elements")]:
        if len(found[key]) > 1:
            problems.append(f"{where}: {len(found[key])} '{text}' lines, expected one")
        if not found[key]:
            missing.append(f"'{text}'")
    missing_banks = [bank for bank in BANKS if bank not in found["banks"]]
    if missing_banks:
        missing.append(f"'BIST bank' of bank {bank_text(missing_banks)}")
    if missing:
        problems.append(f"{where}: record lines missing: {', '.join(missing)}")
    if len(found["status"]) != 1 or len(found["failed"]) != 1 or missing_banks:
        return None

    # AGREEMENT OF THE RECORD LINES
    status = int(found["status"][0].group(1), 16)
    failed = {bank for bank, verdict in found["banks"].items() if verdict == "fail"}
    status_banks = {bank for bank in BANKS if status >> (8 + bank) & 1}
    if status & STATUS_BUSY or not status & STATUS_DONE:
        problems.append(f"{where}: BIST_STATUS {status:08x} is not a finished test")
    if status_banks != failed or parse_banks(found["failed"][0].group(1)) != failed:
        problems.append(f"{where}: bank lines ({bank_text(failed)}), BIST_STATUS {status:08x} and "
                        f"'BIST failed banks {found['failed'][0].group(1)}' disagree")
    if bool(status & STATUS_FAIL) != bool(failed):
        problems.append(f"{where}: BIST_STATUS {status:08x} has FAIL {'clear' if failed else 'set'} "
                        f"with failed banks {bank_text(failed)}")

    # PLANTED FAULTS
    stuck = {}
    coupling = {}
    for match in found["model_stuck"]:
        bank = BANK_PATH.search(match.group(1))
        if not bank:
            problems.append(f"{where}: no bank in macro path {match.group(1)}")
            continue
        stuck[int(bank.group(1))] = (int(match.group(2)), int(match.group(3)))
    for match in found["model_coupling"]:
        bank = BANK_PATH.search(match.group(1))
        if not bank:
            problems.append(f"{where}: no bank in macro path {match.group(1)}")
            continue
        coupling[int(bank.group(1))] = tuple(int(match.group(index)) for index in (2, 3, 4, 5))
    planted = set(stuck) | set(coupling)
    if not faulty:
        if planted:
            problems.append(f"{where}: the fault-free run has a fault planted in {banks_phrase(planted)}")
        if failed:
            problems.append(f"{where}: the fault-free run reports {banks_phrase(failed)} failed")
    else:
        if not stuck:
            problems.append(f"{where}: the macro model planted no stuck bit")
        if len(found["bench_stuck"]) != 1:
            problems.append(f"{where}: {len(found['bench_stuck'])} 'BIST fault stuck bit' lines, expected one")
        else:
            match = found["bench_stuck"][0]
            if parse_banks(match.group(1)) != set(stuck) \
                    or any(fault != (int(match.group(3)), int(match.group(4))) for fault in stuck.values()):
                problems.append(f"{where}: the bench's stuck bit ({match.group(0)}) is not the one the macro model planted")
        if len(found["bench_coupling"]) > 1 or bool(found["bench_coupling"]) != bool(coupling):
            problems.append(f"{where}: the bench's and the macro model's coupling faults differ")
        elif coupling:
            match = found["bench_coupling"][0]
            if parse_banks(match.group(1)) != set(coupling) or any(
                    fault != (int(match.group(4)), int(match.group(3)), int(match.group(5)), int(match.group(6)))
                    for fault in coupling.values()):
                problems.append(f"{where}: the bench's coupling fault ({match.group(0)}) is not the one the macro model planted")
        if failed != planted:
            problems.append(f"{where}: BIST reports {banks_phrase(failed)} failed, the fault was planted in "
                            f"{banks_phrase(planted)}")

    return {
        "status": status,
        "banks": found["banks"],
        "failed": failed,
        "cycles": found["cycles"][0].group(1) if found["cycles"] else "-",
        "elements": found["elements"][0].group(1) if found["elements"] else "-",
        "stuck": stuck,
        "coupling": coupling,
        "planted": planted,
    }


def fault_text(record):
    if not record["planted"]:
        return "none"
    parts = []
    for (bit, value), banks in group(record["stuck"]).items():
        parts.append(f"bit {bit} of every word stuck at {value} in {banks_phrase(banks)}")
    for (bit, victim, value, aggressor), banks in group(record["coupling"]).items():
        parts.append(f"bit {bit} of word {victim} set to {value} when it rises in word {aggressor}, in {banks_phrase(banks)}")
    return "; ".join(parts)


def group(faults):
    grouped = {}
    for bank, fault in faults.items():
        grouped.setdefault(fault, set()).add(bank)
    return grouped


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


# Paths in the record are given from the project root. The build folder is often a link into a
# cache, so its target maps back to build/.
def project_prefixes(roots):
    prefixes = {}
    for root in roots:
        root_path = Path(root)
        build = root_path / "build"
        if build.exists():
            prefixes[str(build.resolve())] = "build"
        prefixes[str(root_path.resolve())] = ""
        prefixes[str(root_path.absolute())] = ""
    return sorted(prefixes.items(), key=lambda item: len(item[0]), reverse=True)


def project_path(text, prefixes):
    for prefix, replacement in prefixes:
        if text == prefix:
            return replacement or "."
        if text.startswith(prefix + "/"):
            rest = text[len(prefix) + 1:]
            return f"{replacement}/{rest}" if replacement else rest
    return text


def project_command(command, roots, prefixes):
    for root in roots:
        if command.startswith(f"cd {root} && "):
            command = command[len(f"cd {root} && "):]
            break
    for prefix, replacement in prefixes:
        command = command.replace(prefix + "/", f"{replacement}/" if replacement else "")
    return command


def commit_text(root):
    try:
        described = subprocess.run(["git", "-C", root, "describe", "--always", "--dirty"],
                                   capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "not a git checkout"
    if described.endswith("-dirty"):
        return f"``{described[:-len('-dirty')]}``, with uncommitted changes to tracked files, when this record was written"
    return f"``{described}`` when this record was written"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff/svm_slice", help="output folder of the sign-off run")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="build/signoff/bist_record.rst")
    arguments = parser.parse_args()

    signoff = Path(arguments.signoff)
    logs = signoff.absolute() / "gatesim" / "final"
    out = Path(arguments.out)
    problems = []

    # BENCH ENTRIES
    with open(arguments.design) as handle:
        entries = json.load(handle)["bench"]["plusargs"]
    runs = [(entry, entry.split()) for entry in entries if {"+test=bist", "+test=bist_fault"} & set(entry.split())]
    if not any("+test=bist" in words for _, words in runs):
        problems.append(f"{arguments.design} has no +test=bist run")
    if not any("+test=bist_fault" in words for _, words in runs):
        problems.append(f"{arguments.design} has no +test=bist_fault run")

    # NETLIST
    netlist = {}
    build_cmd = logs / "build.log.cmd"
    flatten_cmd = logs / "flatten.log.cmd"
    export_tcl = signoff / "layout" / "export.tcl"
    for needed in (build_cmd, flatten_cmd, export_tcl):
        if not needed.is_file():
            problems.append(f"{needed} is missing")
    if build_cmd.is_file():
        words = shlex.split(build_cmd.read_text())
        flat = [word for word in words if word.endswith("/flat.sv")]
        model_dir = words[words.index("--Mdir") + 1] if "--Mdir" in words[:-1] else None
        if len(flat) != 1 or not model_dir:
            problems.append(f"{build_cmd}: no flat.sv or --Mdir in the bench's build command")
        else:
            netlist["flat"] = flat[0]
            netlist["binary"] = model_dir + "/bench"
    if flatten_cmd.is_file():
        match = re.search(r'read_verilog\s+"?([^";\s]+)', flatten_cmd.read_text())
        if match:
            netlist["final"] = match.group(1)
        else:
            problems.append(f"{flatten_cmd}: no read_verilog")
    if export_tcl.is_file():
        match = re.search(r'set ::so::odb "([^"]+)"', export_tcl.read_text())
        if match:
            netlist["odb"] = match.group(1)
        else:
            problems.append(f"{export_tcl}: no database")
    for key in ("final", "flat"):
        if key in netlist:
            if Path(netlist[key]).is_file():
                netlist[key + "_digest"] = digest(netlist[key])
            else:
                problems.append(f"{netlist[key]} is missing")

    # LOGS
    commands = {}
    for cmd_path in sorted(logs.glob("run.*.log.cmd")):
        start = cmd_path.name[:-len(".log.cmd")].rsplit(".", 1)[-1]
        root, binary, plusargs = read_command(cmd_path)
        commands[(" ".join(plusargs), start)] = (cmd_path, root, binary)
    results = []
    roots = set()
    for entry, words in runs:
        faulty = "+test=bist_fault" in words
        for start in STARTS:
            found = commands.get((" ".join(words), start))
            log_path = found[0].with_suffix("") if found else None
            if not found or not log_path.is_file():
                problems.append(f"no gatesim log of '{entry}' from start {start} in {logs}")
                continue
            cmd_path, root, binary = found
            if root:
                roots.add(root)
            if "binary" in netlist and binary != netlist["binary"]:
                problems.append(f"{cmd_path.name}: runs {binary}, not the final netlist's bench {netlist['binary']}")
            record = parse_log(log_path, faulty, problems)
            results.append((entry, start, log_path, cmd_path.read_text().strip(), record))

    # PATHS FROM THE PROJECT ROOT
    prefixes = project_prefixes(sorted(roots) + [str(Path.cwd())])
    shown = {key: project_path(str(netlist[key]), prefixes) for key in ("odb", "final", "flat", "binary") if key in netlist}
    shown["logs"] = project_path(str(logs), prefixes)
    commands = [project_command(command, sorted(roots), prefixes) for _, _, _, command, _ in results]
    outside = sorted({path for path in shown.values() if path.startswith("/")}
                     | {word for command in commands for word in shlex.split(command) if word.startswith("/")})
    for path in outside:
        problems.append(f"{path} is outside the project root and its build folder")

    if problems:
        for problem in problems:
            print(f"bist_record: {problem}", file=sys.stderr)
        if out.exists():
            out.unlink()
        print(f"bist_record: FAIL, {len(problems)} problem{'' if len(problems) == 1 else 's'}, no record written", file=sys.stderr)
        return 1

    # RECORD
    lines = ["Memory BIST on the final netlist", "=" * 32, "",
             "Written by ``scripts/bist_record.py`` from the gate simulation of the final netlist by the sign-off "
             f"gatesim check, with its logs in ``{shown['logs']}``. "
             "Each bank's status is the BIST_STATUS register read over AXI4-Lite after the test. "
             "The cycles run from the START write to the cycle in which in_ready and rd_req_ready are high again. "
             "Paths are given from the project root, where the command lines run.", "",
             "Netlist", "-------", "",
             f"- Database: ``{shown['odb']}``",
             f"- Netlist written from it: ``{shown['final']}`` (sha256 ``{netlist['final_digest']}``)",
             f"- Flattened netlist simulated: ``{shown['flat']}`` (sha256 ``{netlist['flat_digest']}``)",
             f"- Testbench binary: ``{shown['binary']}``",
             "- Commit: " + ", ".join(commit_text(root) for root in sorted(roots)), ""]
    stuck_runs = 0
    for entry, words in runs:
        entry_results = [(result, command) for result, command in zip(results, commands) if result[0] == entry]
        records = [result[4] for result, _ in entry_results]
        faults = sorted({fault_text(record) for record in records})
        if "+test=bist_fault" in words:
            stuck_runs += 1
            title = f"Stuck-bit run {stuck_runs}"
        else:
            title = "Fault-free run"
        lines += [title, "-" * len(title), "",
                  f"Bench entry ``{entry}``.", "",
                  f"Planted fault: {'; '.join(faults)}.", ""]
        header = ["Start", "BIST_STATUS"] + [f"Bank {bank}" for bank in BANKS] + ["Failed", "Elements", "Cycles"]
        rows = [[START_NAMES[start], f"{record['status']:08x}"] + [record["banks"][bank] for bank in BANKS]
                + [bank_text(record["failed"]), record["elements"], record["cycles"]]
                for (_, start, _, _, record), _ in entry_results]
        lines += table(header, rows) + ["", "Command lines:", "", "::", ""]
        lines += [f"    {command}" for _, command in entry_results] + [""]
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))
    print("\n".join(lines))
    print(f"bist_record: pass, {len(results)} logs, record in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
