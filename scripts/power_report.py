#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM_RC = FLOW_HOME / "platforms/asap7/setRC.tcl"
SDC = ROOT / "constraints/svm_slice_func.sdc"
BENCH = ROOT / "tb/svm_slice_tb.sv"
DUMP_TOP = ROOT / "tb/power_dump.sv"
MACRO = "fakeram_256x128"
MACRO_MODEL = ROOT / "tb/models/fakeram_256x128.sv"
MACRO_ENABLE = "ce_in"
TOP = "svm_slice"
SCOPE = "power_dump/bench/dut/u_netlist"
CLOCK = "clk"

# Specified macro power and the idle and two-user limits
MACRO_MW = 5.0
WORKLOADS = ("idle", "two_user", "workload")
FULL_LOAD = "workload"
BOUNDS = {"idle": 0.15, "two_user": 0.40}
MIN_ANNOTATED = 0.95

# Unit rows must add up to the standard-cell total within this share.
# report_power sums its groups in single precision, which puts them up to
# about 0.01% from the sum of the instances.
UNIT_TOLERANCE = 0.001
CLOCK_TREE = "clock tree"
BUFFERS = "hold and repair buffers"
TOP_LOGIC = "top-level logic"
OTHER = "other flat cells"
FLAT_ROWS = (TOP_LOGIC, CLOCK_TREE, BUFFERS, OTHER)
CLOCK_NAME = re.compile(r"(clkbuf_|clknet_|clkload\d|clock_slew_|clock_eco_|ctrl_clk_root_delay|delaybuf_)")
BUFFER_NAME = re.compile(r"((hold|rebuffer|split|wire|input|output|place|load_slew)\d+|scan_(in|out)_buffer_\d+)$")

# Yosys names the registers of the output lanes after the ports they drive.
PORT_REGISTERS = {"rd_rsp_data": "g_output[*]", "rd_rsp_exponent": "g_output[*]"}

BUILD_SECONDS = 7200
RUN_SECONDS = 1800
STA_SECONDS = 1800

# The kit's integrated clock gate has a state table, which read_liberty cannot
# model. The latch is open while CLK is low.
CLOCK_GATE_MODEL = """module {name} (output GCLK, input ENA, input SE, input CLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


class CheckFailed(Exception):
    pass


def fail(message):
    raise CheckFailed(message)


def run(command, log, timeout, env=None, cwd=ROOT):
    environment = {**os.environ, **env} if env else None
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd,
                                    env=environment)
    except FileNotFoundError:
        fail(f"tool not found: {command[0]}")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s, log {log}")
    return result.returncode, Path(log).read_text(errors="replace"), time.monotonic() - start


def need_file(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{what} missing or empty: {path}")
    return path


def liberty_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


# CELL MODELS
def write_cell_models(folder, libs, netlist):
    folder.mkdir(parents=True, exist_ok=True)
    cell_libs = [lib for lib in libs if not re.search(rf"cell\s*\(\s*\"?{MACRO}\b", liberty_text(lib))]
    if not cell_libs:
        fail("no standard-cell Liberty among the libraries")

    script = folder / "cells.ys"
    models = folder / "cells.v"
    lines = [f"read_liberty -ignore_miss_func {lib}" for lib in cell_libs]
    lines.append(f"write_verilog -noattr {models}")
    script.write_text("\n".join(lines) + "\n")
    code, log, _ = run(["yosys", "-q", "-s", str(script)], folder / "cells.log", 600)
    if code != 0 or not models.is_file():
        fail(f"yosys could not write the cell models, log {folder / 'cells.log'}")

    untrace_internals(models)
    defined = set(re.findall(r"^module\s+(\S+?)\s*\(", models.read_text(), re.M))
    used = set(INSTANCE.findall(netlist.read_text())) - KEYWORDS
    clock_gates = sorted(cell for cell in used if cell.startswith("ICG"))
    gates = folder / "clock_gates.sv"
    gates.write_text("".join(CLOCK_GATE_MODEL.format(name=cell) for cell in clock_gates))

    missing = sorted(used - defined - set(clock_gates) - {MACRO})
    if missing:
        fail(f"no model for cells {' '.join(missing)}")
    return [models, gates]


def untrace_internals(models):
    """Leaves the nets inside each cell model out of the trace.

    Only cell pins carry activity for the power analysis, and the internal
    nets of the flip-flop models would nearly double the trace.
    """
    lines = []
    ports = set()
    inside = False
    for line in models.read_text().splitlines():
        header = re.match(r"module\s+\S+?\s*\((.*)\);", line)
        if header:
            ports = {port.strip() for port in header.group(1).split(",")}
            inside = False
        declaration = re.match(r"\s*(wire|reg)\b.*?(\S+);\s*$", line)
        if declaration and declaration.group(2) not in ports and not inside:
            lines.append("  /*verilator tracing_off*/")
            inside = True
        if line.startswith("endmodule") and inside:
            lines.append("  /*verilator tracing_on*/")
        lines.append(line)
    models.write_text("\n".join(lines) + "\n")


# GATE-LEVEL BUILD
def write_shell(folder, netlist, top):
    """Puts the netlist one level below a shell with the same name and ports.

    Verilator 5.046 stops with an internal error (V3Localize) when it traces
    signals that the testbench drives from its tasks. The testbench is left
    untraced, and the shell passes every input on after 1 ps, so that no
    traced net of the netlist is one of the testbench's variables. Clocks
    and data move together, so the cycles are unchanged.
    """
    text = netlist.read_text()
    header = re.search(rf"^module\s+{top}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        fail(f"module {top} not found in {netlist}")
    body = text[header.end():]
    ports = []
    for line in body.splitlines():
        match = re.match(r"\s*(input|output)\s+(\[[^]]+\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;\s*$", line)
        if match:
            ports.append(match.groups())
        elif line.strip() or ports:
            break
    if not ports:
        fail(f"no port declarations of {top} in {netlist}")

    renamed = folder / "netlist.v"
    renamed.write_text(text[:header.start()] + f"module {top}_netlist (" + header.group(1) + ");" + body)

    lines = [f"module {top} ({header.group(1)});"]
    for direction, width, name in ports:
        width = (width or "").strip()
        lines.append(f"  {direction} {width} {name};")
        lines.append(f"  wire {width} {name}_netlist;")
        if direction == "input":
            lines.append(f"  assign #1ps {name}_netlist = {name};")
        else:
            lines.append(f"  assign {name} = {name}_netlist;")
    connections = ", ".join(f".{name}({name}_netlist)" for _, _, name in ports)
    lines += [f"  {top}_netlist u_netlist ({connections});", "endmodule"]
    shell = folder / "shell.v"
    shell.write_text("\n".join(lines) + "\n")

    trace_config = folder / "trace.vlt"
    trace_config.write_text(f"`verilator_config\ntracing_off -file \"*/{BENCH.name}\"\n"
                            f"no_inline -module \"{top}_netlist\"\n")
    return [renamed, shell, trace_config]


def build(folder, libs, netlist, jobs):
    models = write_cell_models(folder / "cells", libs, netlist)
    renamed, shell, trace_config = write_shell(folder, netlist, TOP)
    sources = models + [MACRO_MODEL, renamed, shell, BENCH, DUMP_TOP, trace_config]
    binary = folder / "obj/power_sim"

    # C++ at -O0 builds in minutes, and the runs are short anyway.
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "--timescale", "1ns/1ps",
               "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", str(jobs), "--top", "power_dump", "-o", "power_sim", "--Mdir", str(folder / "obj"),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + [str(source) for source in sources]

    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        digest.update(Path(source).read_bytes())
    stamp = folder / "build.stamp"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print(f"power_report: gate-level model up to date, {binary}")
        return binary, 0.0

    stamp.unlink(missing_ok=True)
    code, _, seconds = run(command, folder / "build.log", BUILD_SECONDS)
    if code != 0 or not binary.is_file():
        fail(f"Verilator build failed, log {folder / 'build.log'}")
    stamp.write_text(digest.hexdigest())
    print(f"power_report: gate-level model built in {seconds:.0f} s")
    return binary, seconds


# WORKLOADS
def bench_plusargs(name):
    design = json.loads((ROOT / "design.json").read_text())
    for entry in design["bench"]["plusargs"]:
        if f"+test={name}" in entry.split():
            return entry.split()
    fail(f"design.json has no bench run +test={name}")


def simulate(binary, name, period_ns, folder):
    full_dump = folder / f"{name}.full.vcd"
    full_dump.unlink(missing_ok=True)
    command = [str(binary)] + bench_plusargs(name) + [f"+power_vcd={full_dump}", f"+period_ns={period_ns}"]
    code, log, seconds = run(command, folder / f"{name}.sim.log", RUN_SECONDS)
    printed = [line for line in log.splitlines() if line.strip() and not line.startswith("- ")]
    if code != 0 or not printed or printed[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in printed):
        fail(f"bench run {name} did not pass on the netlist, log {folder / f'{name}.sim.log'}")
    figures = dict(re.findall(r"^FIGURE (steady_from_ns|steady_to_ns) (\d+)$", log, re.M))
    if len(figures) != 2:
        fail(f"bench run {name} printed no steady_from_ns and steady_to_ns")
    return full_dump, int(figures["steady_from_ns"]), int(figures["steady_to_ns"]), seconds


def cut_window(source, target, from_ns, to_ns, period_ns, names):
    """Copies the dump between the bench's steady markers, in whole clk cycles.

    The copy opens with the values that hold at the start of the window, so
    that read_vcd counts only transitions inside it and takes its duration
    from the first and last time stamps. Instances listed in names get their
    escaped names.
    """
    need_file(source, "activity file")
    with open(source) as dump:
        header = []
        scope = []
        clock = None
        for line in dump:
            fields = line.split()
            if fields[:1] == ["$scope"] and "/".join(scope) == SCOPE and fields[2] in names:
                line = line.replace(fields[2], names[fields[2]])
            header.append(line)
            if fields[:1] == ["$scope"]:
                scope.append(fields[2])
            elif fields[:1] == ["$upscope"]:
                scope.pop()
            elif fields[:1] == ["$var"] and "/".join(scope) == SCOPE and fields[4] == CLOCK:
                clock = fields[3]
            elif line.startswith("$enddefinitions"):
                break
        else:
            fail(f"activity file has no $enddefinitions: {source}")
        if clock is None:
            fail(f"activity file has no {SCOPE}/{CLOCK}: {source}")
        match = re.search(r"\$timescale\s+1\s*(ps|ns)\s+\$end", "".join(header))
        if not match:
            fail(f"activity file has no readable $timescale: {source}")
        ticks_per_ns = 1000 if match.group(1) == "ps" else 1
        cycles = math.floor((to_ns - from_ns) / period_ns)
        if cycles < 100:
            fail(f"window {from_ns}-{to_ns} ns holds fewer than 100 cycles")
        start = from_ns * ticks_per_ns
        end = start + round(cycles * period_ns * ticks_per_ns)

        values = {}
        changes = 0
        clock_edges = 0
        time_now = None
        with open(target, "w") as out:
            out.writelines(header)
            inside = False
            for line in dump:
                if line[0] == "#":
                    time_now = int(line[1:])
                    if time_now > end:
                        break
                    if time_now > start and not inside:
                        out.write(f"#{start}\n$dumpvars\n")
                        out.writelines(f"{value}{identifier}\n" if len(value) == 1 else f"{value} {identifier}\n"
                                       for identifier, value in values.items())
                        out.write("$end\n")
                        inside = True
                    if inside:
                        out.write(line)
                    continue
                if line[0] in "\n$":
                    continue
                if inside:
                    out.write(line)
                    changes += 1
                    if line[0] in "01" and line[1:].rstrip("\n") == clock:
                        clock_edges += 1
                elif line[0] in "bB":
                    value, identifier = line.split()
                    values[identifier] = value
                else:
                    values[line[1:].rstrip("\n")] = line[0]
            if not inside or time_now is None or time_now < end:
                fail(f"activity file {source} does not cover the window {start}-{end} ({match.group(1)})")
            out.write(f"#{end}\n")
    if changes == 0:
        fail(f"no transitions inside the window of {source}")
    if abs(clock_edges - 2 * cycles) > 2:
        fail(f"{CLOCK} makes {clock_edges} transitions in {cycles} cycles of {period_ns} ns in {source}")
    return cycles


# POWER
def escaped_names(args, folder):
    names = folder / "names.txt"
    names.unlink(missing_ok=True)
    env = {"POWER_STEP": "names", "POWER_ODB": str(args.odb), "POWER_NAMES": str(names)}
    code, log, _ = run(["openroad", "-no_splash", "-exit", str(ROOT / "scripts/power_report.tcl")],
                       folder / "names.log", STA_SECONDS, env)
    if code != 0 or "power_report: names done" not in log or not names.is_file():
        fail(f"instance names not read from the database, log {folder / 'names.log'}")
    return dict(line.split() for line in names.read_text().splitlines())


def analyse(name, dump, args, folder):
    result = folder / f"{name}.json"
    instances = folder / f"{name}.instances.txt"
    clock_instances = folder / f"{name}.clock_instances.txt"
    for path in (result, instances, clock_instances):
        path.unlink(missing_ok=True)
    env = {
        "POWER_STEP": "power", "POWER_ODB": str(args.odb), "POWER_LIBS": " ".join(str(lib) for lib in args.libs), "POWER_SDC": str(SDC),
        "POWER_SPEF": "estimate" if args.spef == "estimate" else str(args.spef), "POWER_RC": str(PLATFORM_RC),
        "POWER_VCD": str(dump), "POWER_SCOPE": SCOPE, "POWER_JSON": str(result), "POWER_MACRO": MACRO,
        "POWER_MACRO_ENABLE": MACRO_ENABLE, "POWER_INSTANCES": str(instances),
        "POWER_CLOCK_INSTANCES": str(clock_instances),
    }
    log_path = folder / f"{name}.sta.log"
    code, log, seconds = run(["openroad", "-no_splash", "-exit", str(ROOT / "scripts/power_report.tcl")],
                             log_path, STA_SECONDS, env)
    if code != 0 or "power_report: done" not in log or re.search(r"^\[?ERROR", log, re.M):
        fail(f"power analysis of {name} failed, log {log_path}")

    try:
        groups = json.loads(result.read_text())
        power = {group: {kind: float(groups[group][kind]) * 1e3 for kind in ("internal", "switching", "leakage", "total")}
                 for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"power report of {name} not read ({error}), file {result}")

    # report_activity_annotation leaves out the vcd line when no pin is annotated.
    annotated = re.search(r"^vcd\s+(\d+)\s*$", log, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", log, re.M)
    if not unannotated:
        fail(f"activity annotation summary not found in {log_path}")
    annotated = int(annotated.group(1)) if annotated else 0
    share = annotated / max(1, annotated + int(unannotated.group(1)))
    if share < MIN_ANNOTATED:
        fail(f"{name}: the dump gives the activity of {100 * share:.1f}% of the pins, below {100 * MIN_ANNOTATED:.0f}%")

    enables = re.findall(r"^power_report: macro_enable (\S+) (\S+) (\S+) (\S+)", log, re.M)
    if len(enables) != args.macros or any(origin != "vcd" for *_, origin in enables):
        fail(f"{name}: {len(enables)} of {args.macros} macro enables have activity from the dump, log {log_path}")
    enabled = sum(float(duty) for _, _, duty, _ in enables)

    expected = "estimate" if args.spef == "estimate" else "spef"
    if f"power_report: parasitics {expected}" not in log:
        fail(f"{name}: parasitics not read, log {log_path}")

    counts = re.search(r"^power_report: instances (\d+) clock (\d+) seconds (\S+)$", log, re.M)
    if not counts:
        fail(f"{name}: no power by instance, log {log_path}")
    return {"power": power, "annotated": share, "enabled": enabled, "seconds": seconds,
            "macro_names": [macro for macro, *_ in enables],
            "supplies": re.findall(r"^power_report: supply (POWER|GROUND) (\S+)$", log, re.M),
            "instances": instances, "instance_count": int(counts.group(1)),
            "clock_instances": clock_instances, "clock_count": int(counts.group(2)),
            "instance_seconds": float(counts.group(3))}


# REPORT
def report(results, windows, parasitics, reused):
    print()
    print(f"svm_slice power at TT, clk {windows['period_ns']} ns, parasitics {parasitics}, "
          "macro power estimated at 5 mW per enabled macro (estimate)")
    if reused:
        print("activity reused from an earlier run, not simulated now")
    print()
    header = (f"{'workload':<10} {'window ns':>13} {'cycles':>6} {'internal':>9} {'switching':>9} {'leakage':>8} "
              f"{'cells':>8} {'clock':>6} {'macros':>6} {'macro*':>7} {'total*':>8}")
    print(header)
    print(f"{'':<10} {'':>13} {'':>6} {'mW':>9} {'mW':>9} {'mW':>8} {'mW':>8} {'share':>6} {'on':>6} "
          f"{'mW':>7} {'mW':>8}")
    print("-" * len(header))
    for name in WORKLOADS:
        if name not in results:
            continue
        entry = results[name]
        power = entry["power"]
        cells = {kind: power["Total"][kind] - power["Macro"][kind] - power["Pad"][kind]
                 for kind in ("internal", "switching", "leakage", "total")}
        entry["cells"] = cells["total"]
        macro = MACRO_MW * entry["enabled"]
        from_ns, to_ns, cycles = windows[name]
        print(f"{name:<10} {f'{from_ns}-{to_ns}':>13} {cycles:>6} {cells['internal']:>9.3f} {cells['switching']:>9.3f} "
              f"{cells['leakage']:>8.3f} {cells['total']:>8.3f} {power['Clock']['total'] / cells['total']:>6.1%} "
              f"{entry['enabled']:>6.2f} {macro:>7.1f} {cells['total'] + macro:>8.2f}")
    print()
    print("cells: standard cells, with the clock tree and clock gates; clock share: the clock group of")
    print("report_power in the standard-cell total; macros on: enabled macros per cycle, from the duty of")
    print(f"{MACRO_ENABLE}; * estimate, resting on the abstract SRAM model.")
    print()

    failures = []
    full = results[FULL_LOAD]["cells"]
    if full <= 0:
        fail(f"full-load standard-cell power is {full} mW")
    for name, bound in BOUNDS.items():
        ratio = results[name]["cells"] / full
        verdict = "PASS" if ratio <= bound else "FAIL"
        print(f"{name} standard cells / full load standard cells: {ratio:.1%} (at most {bound:.0%})  {verdict}")
        if verdict == "FAIL":
            failures.append(name)
    return failures


# UNITS
def read_instance_power(path, count):
    """Reads report_power -instances: internal, switching, leakage and total in W, then the name."""
    need_file(path, "power by instance")
    lines = path.read_text().splitlines()
    if len(lines) < 3 or lines[0].split()[:3] != ["Internal", "Switching", "Leakage"] or not lines[2].startswith("---"):
        fail(f"no report_power -instances header in {path}")
    powers = {}
    for number, line in enumerate(lines[3:], 4):
        fields = line.split()
        try:
            if len(fields) != 5:
                raise ValueError
            values = [float(field) * 1e3 for field in fields[:4]]
            if not all(math.isfinite(value) for value in values):
                raise ValueError
        except ValueError:
            fail(f"instance power line {number} of {path} not read: {line.strip()!r}")
        if fields[4] in powers:
            fail(f"instance {fields[4]} twice in {path}")
        powers[fields[4]] = values
    if len(powers) != count:
        fail(f"{path} holds {len(powers)} instances, the analysis reported {count}")
    return powers


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def unit_of(name, clock):
    """Row of one instance, by the hierarchy that its name keeps.

    A '/' escaped in the name belongs to a flat name, such as a clock
    buffer named after the gated net that it drives.
    """
    parts = re.split(r"(?<!\\)/", name, maxsplit=1)
    top = unescape(parts[0])
    scope = re.match(r"(g_\w+)\[\d+\]\.", top)
    if len(parts) > 1:
        return f"{scope.group(1)}[*]" if scope else top
    if clock or CLOCK_NAME.match(top):
        return CLOCK_TREE
    if BUFFER_NAME.match(top):
        return BUFFERS
    if scope:
        return f"{scope.group(1)}[*]"
    port = re.match(r"(\w+)\[\d+\]\$", top)
    if port and port.group(1) in PORT_REGISTERS:
        return PORT_REGISTERS[port.group(1)]
    if re.fullmatch(r"_\d+_", top) or "$" in top:
        return TOP_LOGIC
    return OTHER


def unit_power(name, entry):
    powers = read_instance_power(entry["instances"], entry["instance_count"])
    clock = read_instance_power(entry["clock_instances"], entry["clock_count"])
    if not clock.keys() <= powers.keys():
        fail(f"{name}: clock-network instances missing from {entry['instances']}")

    macros = set(entry["macro_names"])
    rows = {}
    macro_total = 0.0
    for instance, (internal, switching, leakage, total) in powers.items():
        if unescape(instance) in macros:
            macros.discard(unescape(instance))
            macro_total += total
            continue
        row = rows.setdefault(unit_of(instance, instance in clock),
                              {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0, "clock": 0.0,
                               "instances": 0})
        row["internal"] += internal
        row["switching"] += switching
        row["leakage"] += leakage
        row["total"] += total
        row["instances"] += 1
        if instance in clock:
            row["clock"] += total
    if macros:
        fail(f"{name}: macros {' '.join(sorted(macros))} not in {entry['instances']}")

    clock_total = sum(values[3] for values in clock.values())
    checks = (("macro instances", macro_total, entry["power"]["Macro"]["total"]),
              ("clock-network instances", clock_total, entry["power"]["Clock"]["total"]))
    for what, measured, group in checks:
        if abs(measured - group) > UNIT_TOLERANCE * abs(group):
            fail(f"{name}: {what} add up to {measured:.4f} mW, report_power's group {group:.4f} mW")
    return rows


def unit_report(results, analysis):
    supplies = results[FULL_LOAD]["supplies"]
    power_nets = [net for kind, net in supplies if kind == "POWER"]
    ground_nets = [net for kind, net in supplies if kind == "GROUND"]
    if len(power_nets) != 1 or len(ground_nets) != 1:
        fail(f"expected one supply pair, the database has power nets {power_nets} and ground nets {ground_nets}")

    rows = {name: unit_power(name, results[name]) for name in WORKLOADS}
    for name in WORKLOADS:
        summed = sum(row["total"] for row in rows[name].values())
        cells = results[name]["cells"]
        if abs(summed - cells) > UNIT_TOLERANCE * abs(cells):
            fail(f"{name}: unit rows add up to {summed:.4f} mW, standard cells {cells:.4f} mW "
                 f"(more than {UNIT_TOLERANCE:.1%} apart)")

    names = set().union(*(rows[name] for name in WORKLOADS))
    empty = {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0, "clock": 0.0, "instances": 0}
    units = sorted((unit for unit in names if unit not in FLAT_ROWS),
                   key=lambda unit: -rows[FULL_LOAD].get(unit, empty)["total"])
    order = units + [unit for unit in FLAT_ROWS if unit in names]

    print()
    print("standard-cell power by unit at TT, mW, from report_power -instances on every instance")
    header = f"{'unit':<24} {'idle':>9} {'two_user':>9} {'workload':>9}   {'clock share of the row':>24}"
    print(header)
    print(f"{'':<24} {'mW':>9} {'mW':>9} {'mW':>9}   {'idle':>6} {'two_user':>8} {'workload':>8}")
    print("-" * len(header))
    for unit in order:
        entries = [rows[name].get(unit, empty) for name in WORKLOADS]
        shares = [entry["clock"] / entry["total"] if entry["total"] > 0 else 0.0 for entry in entries]
        print(f"{unit:<24} {entries[0]['total']:>9.3f} {entries[1]['total']:>9.3f} {entries[2]['total']:>9.3f}   "
              f"{shares[0]:>6.1%} {shares[1]:>8.1%} {shares[2]:>8.1%}")
    print("-" * len(header))
    sums = [sum(row["total"] for row in rows[name].values()) for name in WORKLOADS]
    cells = [results[name]["cells"] for name in WORKLOADS]
    print(f"{'sum of rows':<24} {sums[0]:>9.3f} {sums[1]:>9.3f} {sums[2]:>9.3f}")
    print(f"{'standard cells':<24} {cells[0]:>9.3f} {cells[1]:>9.3f} {cells[2]:>9.3f}")
    print()
    print("g_bank[*] without the macros. Clock share: cells of the row in a clock network (gates, clock buffers),")
    print("as in report_power's clock group. The clock pins of flops are part of the flops' internal power and")
    print("are not separated. Buffers on a unit's gated clock have flat names and count in the clock tree row.")
    print("top-level logic: cells of svm_slice itself, outside every instance. Rows add up to the standard-cell")
    print(f"total within {UNIT_TOLERANCE:.1%} in every workload.")
    print()
    print(f"supply: {power_nets[0]} and {ground_nets[0]} are the only supply nets, so all standard-cell and macro "
          f"power is drawn from {power_nets[0]}")

    summary = {
        "unit": "mW",
        "corner": "TT",
        "supply": {"power": power_nets[0], "ground": ground_nets[0]},
        "rows": order,
        "workloads": {
            name: {
                "standard_cells": round(results[name]["cells"], 6),
                "sum_of_rows": round(sum(row["total"] for row in rows[name].values()), 6),
                "instance_report_seconds": results[name]["instance_seconds"],
                "units": {unit: {key: round(value, 6) if isinstance(value, float) else value
                                 for key, value in rows[name].get(unit, empty).items()} for unit in order},
            } for name in WORKLOADS
        },
    }
    (analysis / "units.json").write_text(json.dumps(summary, indent=2) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Power of svm_slice on the testbench's workloads")
    parser.add_argument("--netlist", required=True, type=Path, help="netlist of the database (6_final.v)")
    parser.add_argument("--odb", required=True, type=Path, help="database (6_final.odb)")
    parser.add_argument("--spef", required=True,
                        help="extracted parasitics (6_final.spef), or 'estimate' for a placed database")
    parser.add_argument("--libs", required=True, help="typical Liberty files, the macro's included")
    parser.add_argument("--out", default=ROOT / "build/power", type=Path)
    parser.add_argument("--jobs", default=1, type=int)
    parser.add_argument("--period-ns", dest="period_ns", default=None, type=float)
    parser.add_argument("--reuse-activity", action="store_true",
                        help="analyse the window dumps of an earlier run in OUT/activity, without simulating")
    args = parser.parse_args()

    try:
        design = json.loads((ROOT / "design.json").read_text())
        if args.period_ns is None:
            args.period_ns = float(design["clocks"][0]["period_ns"])
        args.libs = [need_file(lib, "Liberty file") for lib in args.libs.split()]
        if not args.libs:
            fail("no Liberty files given")
        need_file(args.odb, "database")
        need_file(args.netlist, "netlist")
        args.macros = INSTANCE.findall(args.netlist.read_text()).count(MACRO)
        if args.macros == 0:
            fail(f"no instance of {MACRO} in {args.netlist}")
        if args.spef != "estimate":
            args.spef = need_file(args.spef, "parasitics")
        for path in (SDC, BENCH, DUMP_TOP, MACRO_MODEL, PLATFORM_RC):
            need_file(path, "project file")

        activity = args.out / "activity"
        analysis = args.out / "analysis"
        activity.mkdir(parents=True, exist_ok=True)
        analysis.mkdir(parents=True, exist_ok=True)
        (analysis / "units.json").unlink(missing_ok=True)

        binary = None
        if not args.reuse_activity:
            binary, _ = build(args.out / "sim", args.libs, args.netlist.resolve(), args.jobs)
            names = escaped_names(args, analysis)

        windows = {"period_ns": args.period_ns}
        results = {}
        for name in WORKLOADS:
            dump = activity / f"{name}.vcd"
            marker = activity / f"{name}.window"
            sim_seconds = 0.0
            cut_seconds = 0.0
            if args.reuse_activity:
                need_file(dump, "activity file")
                need_file(marker, "window of the activity file")
                from_ns, to_ns, cycles = (int(field) for field in marker.read_text().split())
            else:
                dump.unlink(missing_ok=True)
                marker.unlink(missing_ok=True)
                full_dump, from_ns, to_ns, sim_seconds = simulate(binary, name, args.period_ns, activity)
                start = time.monotonic()
                cycles = cut_window(full_dump, dump, from_ns, to_ns, args.period_ns, names)
                cut_seconds = time.monotonic() - start
                full_dump.unlink()
                marker.write_text(f"{from_ns} {to_ns} {cycles}\n")
            need_file(dump, "activity file")
            windows[name] = (from_ns, to_ns, cycles)
            results[name] = analyse(name, dump, args, analysis)
            print(f"power_report: {name}: simulation {sim_seconds:.0f} s, window cut {cut_seconds:.0f} s, "
                  f"power analysis {results[name]['seconds']:.0f} s, "
                  f"{100 * results[name]['annotated']:.1f}% of pins annotated")

        parasitics = "extracted (SPEF)" if args.spef != "estimate" else "estimated from placement"
        failures = report(results, windows, parasitics, args.reuse_activity)
        unit_report(results, analysis)
    except CheckFailed as error:
        print(f"POWER FAIL: {error}")
        return 1

    if failures:
        print(f"POWER FAIL: {' '.join(failures)} over the bound")
        return 1
    print("POWER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
