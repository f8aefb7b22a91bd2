# Sicamous-SVM

Sicamous-SVM is the steering-vector memory slice of a 64-antenna, 16-layer
massive-MIMO radio unit. One slice, `svm_slice`, holds the channel estimates of
16 antennas by 8 users over 32 subcarrier groups for the committed slot and the
next one, in eight 256x128 SRAM macros, and returns them to the matrix-inversion
engine as 1,024-bit row or column vectors with a fixed six-cycle latency. It is
built in ASAP7 for 1.0625 GHz at SS with OpenROAD-flow-scripts and the
project's own Tcl.

![Routed svm_slice with two rows of four macros in facing pairs, write side west and read side east](doc/routed.png)

The picture is the final database of run `trunk-eco` (runs, Run trunk-eco).
Its global-route congestion map, which run `trunk` shares, is in
`doc/congestion.png`.

## Status

The design is **not signed off**.

The last sign-off on record is run `trunk-eco`: `ECO_ROUNDS=1 JOBS=8 make
signoff-record FLOW_CPUS=0-11 FLOW_THREADS=12` in a clean clone of
`99d0159`, whose build folder was a copy of run `trunk`'s, so the stages
through detailed routing were kept by their stamps and one ECO round with a
route of every net was built (runs, Run trunk-eco). Run `trunk` is the same
layout before the ECO: `ECO_ROUNDS=0` in a clean clone of `78d1742` (runs,
Run trunk). Run `trunk-eco` ends `SIGNOFF FAIL` with 24 checks passed:
`routing` and `clocks` fail (one M3 corner spacing marker, and a pending
row that no longer fails), `slack` and `electrical` are open, and `make
power-report` fails on the two-user ratio. The release bars (`signoff run
--release`) fail too, so no release is cut. The figures below come from
run `trunk-eco`. Later commits change documents and the pending list only.

Closed:
- RTL of every unit at full size, a testbench of twelve runs written from
  the specification, coverage and mutants in CI, and proofs that the four
  surviving faults cannot be seen at the ports (Proofs of the surviving
  faults).
- Static drop, DRC, LVS, gate simulation, equivalence, crossings, the power
  grid, placement, the port registers' clock budget and clock-pin slew
  (sign-off, run `trunk-eco`).
- The `ctrl_clk` mean latency is within 30 ps of the `clk` mean (`make
  check-latency`).
- The clock trunk detour over the SRAM columns: with a double-spacing rule
  on the 51 trunk nets the router takes them straight, detailed routing
  takes 1 h 27 min instead of 2 h 34 min, and hold misses at FF fall from
  731 endpoints to 2 before the ECO (design review, C13).
- Hand-off views are built by `make views` and checked, and memory BIST
  passes on the final netlist with planted faults reported as exactly their
  banks (runs, Memory BIST on the final netlist (run trunk-eco)).

Open:
- Setup misses by 25.5 ps at SS on 48 endpoints. The ECO's repair reached
  +8.5 ps in its view, but its route of every net moved the paths (-20.3 ps
  before the round). A route of only the changed nets stops on pins without
  access points (runs, ECO trial). Before routing, the global-route view is
  about 10 ps optimistic on the worst paths (runs, Run trunk).
- Hold misses by 0.9 ps at TT and 4.5 ps at FF on one input port path,
  which the ECO's view reads at +3.2 ps: the ECO times the ports from the
  reference register chosen at global route, and sign-off chooses again
  for each corner (runs, Run trunk-eco).
- 13 scan-enable pins read 331 ps of slew at SS, against 320 ps. The ECO
  leaves the scan-enable tree as routed.
- One M3 corner spacing marker at sign-off, which the router did not
  report.
- Two-user power is 41.1% of full load, against 40%. Three changes have
  missed the bound, and the balance buffers ahead of the clock gates, which
  toggle in every workload, are its largest avoidable share (Power of
  svm_slice).

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Reads in every 8-cycle window at the peak row rate | at least 7 | 7 | testbench `test=workload` in sign-off `bench`, `trunk-eco` |
| Read latency without contention | at most 6 cycles | 6 | testbench `test=workload` in sign-off `bench`, `trunk-eco` |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 (the four survivors, 4, 91, 98 and 103, proved invisible at the ports) | `make function`, `make prove-survivors`, `fcc9316` |
| Coverage, lines / branches | 90% / 90% | 100% / 99.46% | `make function`, `fcc9316` |
| Synthesised cells | about 50,000 | 60,939 (sign-off `size`) | `trunk-eco` |
| Die area | at most 44,082 um2 | 44,082 um2 (184.606 x 238.788 um) | `trunk-eco` |
| `ctrl_clk` mean latency against `clk`, SS / FF | within 30 ps | 4.3 / 8.5 ps (`clk` later) | `make check-latency`, `trunk-eco` |
| Setup WNS at SS | 0 | -25.5 ps (48 endpoints) after one ECO round; -20.3 ps (28) before it | sign-off `slack`, `trunk-eco`, `trunk` |
| Hold WNS, SS / TT / FF | 0 | +3.8 / -0.9 / -4.5 ps (0 / 1 / 1 endpoints) | sign-off `slack`, `trunk-eco` |
| Hold buffers, tree / global route / ECO | none stated | 5,645 / 478 / 2 | `trunk-eco` |
| Global-route overflow | 0 | 0 (M3 49.9%) | `trunk-eco` |
| Router violations | 0 | 0 from the router; 1 M3 corner spacing marker at sign-off | sign-off `routing`, `trunk-eco` |
| Idle / two-user standard-cell power of full load | at most 15% / 40% | 9.9% / 41.1% | `make power-report`, `trunk-eco` |
| Full-load power at TT | none stated | 25.4 mW cells, 57.3 mW with 6.4 macros on (estimate) | `make power-report`, `trunk-eco` |
| Static drop at full load | 2.4% per rail | VDD 1.43%, VSS 1.72% at 89.8 mW (estimate) | sign-off `ir`, `trunk-eco` |
| Clock-pin slew at TT | at most 60 ps | 46.8 ps, none over | sign-off `clocks`, `trunk-eco` |
| Port registers against the mean clock latency | 47.05 ps | 0 of 2,280 over (worst 27.0 ps at SS) | sign-off `clocks`, `trunk-eco` |
| Data slew | Liberty's 320 ps | 331 ps, 13 scan-enable pins over at SS | sign-off `electrical`, `trunk-eco` |
| DRC / LVS | no class beyond a stock block's | pass / pass | sign-off `drc`, `lvs`, `trunk-eco` |
| Gate simulation, BIST included | every run on both netlists | 24 of 24 | sign-off `gatesim`, `trunk-eco` |
| Memory BIST on the final netlist | all eight macros, a planted fault found | all pass in 2,585 cycles from the START write, and planted faults are reported as their banks | `make bist-record`, `trunk-eco` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL (24 passed; `routing` and `clocks` failed, `slack` and `electrical` open) | `make signoff-record`, `trunk-eco` |

## Tools

The project needs the machine's installed tools: `signoff` (the project's
sign-off, which must be on PATH), OpenROAD-flow-scripts in `$FLOW_HOME` with
its ASAP7 platform, Yosys with `read_slang`, OpenROAD, KLayout, Verilator and
Icarus Verilog (Debian package `iverilog` if it is missing), and SymbiYosys
(`sby`, `yosys-smtbmc`) with z3 for `make prove-survivors`. `make model` also
needs rumur (Debian package `rumur`), and the picture targets ImageMagick's
`convert`.

## Build and test

The test command, which CI runs through `.ci/run`, is:

    make test

It runs `signoff run signoff/svm_slice.toml --only lock,design,bench,coverage,mutants`
and `make prove-survivors` on cores 12 to 14, while the flow runs through
detailed placement on cores 0 to 11 with the placed-design and floorplan
checks and `signoff run --early`, and ends with `ci: N passed, N failed`.
From a clean clone of `5b500d3` with no home folder and nothing else
running, `.ci/run` passed its four steps in 15 min 56 s, and from a clean
clone of `1831476`, beside the fill, GDS and sign-off of run `trunk-eco`,
in 19 min 32 s.

`make signoff` rebuilds the layout with 12 threads (`make final`: synthesis
to routing, the ECO stage, fill and GDS, `FLOW_CPUS=0-11 FLOW_THREADS=12`),
then runs `signoff run signoff/svm_slice.toml` beside the hand-off views
(`make views`), the project checks (doc/checks.rst: Project checks) and the
BIST record, and last `signoff run --release` in `build/signoff_release`. It
ends with `signoff: N passed, N failed`. `make signoff-record` also renews
`runs/signoff.csv`, and `make paths RUN=name` writes the worst path of each
mode, corner and check of the last sign-off as `runs/paths_name.rst`. Stages
whose inputs are unchanged are kept from an earlier build
(`scripts/flow_stamps.py`); `ECO_ROUNDS` sets the number of ECO rounds
(default 4) and `ECO_ROUTE_ALL=0` routes only the nets that a round changed.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`svm_slice` is the top) |
| `tb/` | Testbench, the project's macro model and the testbenches of the project checks |
| `model/` | Murphi models of the versioning protocol and the Python reference model |
| `tests/cases/` | Vectors generated by `model/gen_cases.py`, and the damaged inputs of the project checks with the scripts that make them |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's SDC |
| `flow/` | ORFS configuration and the hook scripts of each stage |
| `scripts/` | CI and sign-off drivers and the project's own checks |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface specification, integration notes, power, project checks, design review, proofs, pictures |
| `runs/` | Table of runs, the record of each run that decided something, and `signoff.csv` |
| `formal/` | Proofs of the surviving faults and their driver |
