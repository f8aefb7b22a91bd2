# Sicamous-SVM

Sicamous-SVM is the steering-vector memory slice of a 64-antenna, 16-layer
massive-MIMO radio unit. One slice, `svm_slice`, holds the channel estimates of
16 antennas by 8 users over 32 subcarrier groups for the committed slot and the
next one, in eight 256x128 SRAM macros, and returns them to the matrix-inversion
engine as 1,024-bit row or column vectors with a fixed six-cycle latency. It is
built in ASAP7 for 1.0625 GHz at SS with OpenROAD-flow-scripts and the
project's own Tcl.

![Routed svm_slice with two rows of four macros in facing pairs, write side west and read side east](doc/routed.png)

The picture is the final database of run `closing` (runs, Run closing). Its
global-route congestion map is in `doc/congestion.png`.

## Status

The design is **not signed off**.

The last sign-off on record is run `closing`: `ECO_ROUNDS=0 make
signoff-record` in a clean clone of `678ff99`, synthesis to detailed routing
from an empty build folder, on the routed database with no ECO round (runs,
Run closing). It ends `SIGNOFF OPEN` with 25 checks passed. The `slack`,
`clocks` and `electrical` checks are open, and `make power-report` fails on
the two-user ratio. The release bars (`signoff run --release`, run in the same
clone after it) end `SIGNOFF FAIL` with 26 checks passed and `slack`,
`clocks` and `electrical` failed, so no release is cut. The figures below
come from run `closing`. The flow of the current commit differs from
`678ff99` in comments, in the order of the SDC commands (the same
constraints), in a bound on the ECO's hold pass and a retry of its route,
which a run with no ECO round does not use, and in a routing rule of double
spacing on the 51 nets of the clock trunk (runs, Trunk trial), which no run
has yet taken to sign-off.

Closed:
- RTL of every unit at full size, a testbench of twelve runs written from
  the specification, coverage and mutants in CI, and proofs that the four
  surviving faults cannot be seen at the ports (Proofs of the surviving
  faults).
- Static drop, DRC, LVS, gate simulation, equivalence, crossings, the
  power grid and placement (sign-off, run `closing`).
- The `ctrl_clk` mean latency is within 30 ps of the `clk` mean (`make
  check-latency`).
- Hand-off views are built by `make views` and checked, and memory BIST
  passes on the final netlist with planted faults reported as exactly their
  banks (runs, Memory BIST on the final netlist (run closing)).
- Each project check was seen to fail on a damaged input (runs, Project
  checks on damaged inputs).

Open:
- Hold at FF misses by 17.9 ps on 731 endpoints, mostly the ingest
  registers. The clock trunk wire that feeds the west write side is routed
  about twice its straight length, so that branch arrives late (runs, Run
  closing). With a routing rule of its own the trunk is routed straight, and
  on run `closing`'s tree the global-route stage then ends with setup at
  +0.24 ps and hold at +9.75 ps after 90 hold buffers, against -20.15 and
  -12.31 ps after 801 (runs, Trunk trial). Run `trunk` built that rule with
  double width, which M4 to M7 do not allow, and was stopped in detailed
  routing on 153 `Rect Only` violations (runs, Run trunk). The rule now
  doubles only the spacing. With it the global-route stage ends at -1.54 ps
  setup and +10.01 ps hold after 395 hold buffers, and the first routing
  pass has no such violation, but the build has not yet been routed to
  sign-off.
- Setup misses by 22.8 ps at SS on 29 endpoints, and 122 data pins exceed
  320 ps of slew at SS.
- Six register clock pins exceed 60 ps of slew at TT (68.2 ps), and one of
  2,280 port registers is 0.2 ps over its 47.05 ps bound.
- The ECO on the routed database has not completed a round in a run that
  reached sign-off. Each round routes every net again. A route of only the
  changed nets of run `closing`'s first round took 22 min a pass and
  stopped in its third pass on a scan-enable pin without access point
  (runs, ECO trial).
- Two-user power is 41.2% of full load, against 40%. Three changes have
  missed the bound, and the balance buffers ahead of the clock gates, which
  toggle in every workload, are its largest avoidable share (Power of
  svm_slice).

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Reads in every 8-cycle window at the peak row rate | at least 7 | 7 | testbench `test=workload` in sign-off `bench`, `closing` |
| Read latency without contention | at most 6 cycles | 6 | testbench `test=workload` in sign-off `bench`, `closing` |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 (the four survivors, 4, 90, 98 and 103, proved invisible at the ports) | `make function`, `make prove-survivors`, `b2bce76` |
| Coverage, lines / branches | 90% / 90% | 100% / 99.46% | `make function`, `b2bce76` |
| Synthesised cells | about 50,000 | 60,939 (sign-off `size`) | `closing` |
| Die area | at most 44,082 um2 | 44,082 um2 (184.606 x 238.788 um) | `closing` |
| `ctrl_clk` mean latency against `clk`, SS / FF | within 30 ps | 13.8 / 17.3 ps (`clk` later) | `make check-latency`, `closing` |
| Setup WNS at SS | 0 | -22.8 ps (29 endpoints), no ECO round | sign-off `slack`, `closing` |
| Hold WNS, SS / TT / FF | 0 | +11.0 / -6.5 / -17.9 ps (0 / 4 / 731 endpoints), no ECO round | sign-off `slack`, `closing` |
| Hold buffers, tree / global route | none stated | 5,645 / 875 | `closing` |
| Global-route overflow | 0 | 0 (M3 49.7%) | `closing` |
| Router violations | 0 | 0 | sign-off `routing`, `closing` |
| Idle / two-user standard-cell power of full load | at most 15% / 40% | 10.2% / 41.2% | `make power-report`, `closing` |
| Full-load power at TT | none stated | 25.5 mW cells, 57.4 mW with 6.4 macros on (estimate) | `make power-report`, `closing` |
| Static drop at full load | 2.4% per rail | VDD 1.48%, VSS 1.76% at 90.0 mW (estimate) | sign-off `ir`, `closing` |
| Clock-pin slew at TT | at most 60 ps | 68.2 ps, 6 pins over, no ECO round | sign-off `clocks`, `closing` |
| Port registers against the mean clock latency | 47.05 ps | 1 of 2,280 over (47.25 ps at SS), no ECO round | sign-off `clocks`, `closing` |
| Data slew | Liberty's 320 ps | 359.4 ps, 122 pins over at SS, no ECO round | sign-off `electrical`, `closing` |
| DRC / LVS | no class beyond a stock block's | pass / pass | sign-off `drc`, `lvs`, `closing` |
| Gate simulation, BIST included | every run on both netlists | 24 of 24 | sign-off `gatesim`, `closing` |
| Memory BIST on the final netlist | all eight macros, a planted fault found | all pass in 2,585 cycles from the START write, and planted faults are reported as their banks | `make bist-record`, `closing` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN (25 passed) | `make signoff-record`, `closing` |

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
running, `.ci/run` passed its four steps in 15 min 56 s.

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
