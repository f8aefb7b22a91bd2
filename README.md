# Sicamous-SVM

Sicamous-SVM is the steering-vector memory slice of a 64-antenna, 16-layer
massive-MIMO radio unit. One slice, `svm_slice`, holds the channel estimates of
16 antennas by 8 users over 32 subcarrier groups for the committed slot and the
next one, in eight 256x128 SRAM macros, and returns them to the matrix-inversion
engine as 1,024-bit row or column vectors with a fixed six-cycle latency. It is
built in ASAP7 for 1.0625 GHz at SS with OpenROAD-flow-scripts and the
project's own Tcl.

![Routed svm_slice with two rows of four macros in facing pairs, write side west and read side east](doc/routed.png)

The picture is the final database of run `trunk` (runs, Run trunk). Its
global-route congestion map is in `doc/congestion.png`.

## Status

The design is **not signed off**.

The last sign-off on record is run `trunk`: `ECO_ROUNDS=0 JOBS=8 make
signoff-record FLOW_CPUS=0-11 FLOW_THREADS=12` in a clean clone of
`78d1742`, with the stages through global route kept from the same clone's
build at `ee255ff`, whose flow inputs are the same, and no ECO round (runs,
Run trunk). It ends `SIGNOFF FAIL` with 25 checks passed: `clocks` fails on
clock-pin slew, `slack` and `electrical` are open, and `make power-report`
fails on the two-user ratio. The release bars (`signoff run --release`)
end `SIGNOFF FAIL` with 26 passed, so no release is cut. The figures below
come from run `trunk`. Later commits change documents, the stage stamps
and the ECO stage, which a run with no ECO round does not use.

Closed:
- RTL of every unit at full size, a testbench of twelve runs written from
  the specification, coverage and mutants in CI, and proofs that the four
  surviving faults cannot be seen at the ports (Proofs of the surviving
  faults).
- Static drop, DRC, LVS, gate simulation, equivalence, crossings, the power
  grid, placement and the port registers' clock budget (sign-off, run
  `trunk`).
- The `ctrl_clk` mean latency is within 30 ps of the `clk` mean (`make
  check-latency`).
- The clock trunk detour over the SRAM columns: with a double-spacing rule
  on the 51 trunk nets the router takes them straight, detailed routing
  takes 1 h 27 min instead of 2 h 34 min, and hold misses at FF fall from
  731 endpoints to 2 (design review, C13).
- Hand-off views are built by `make views` and checked, and memory BIST
  passes on the final netlist with planted faults reported as exactly their
  banks (runs, Memory BIST on the final netlist (run trunk)).

Open:
- Setup misses by 20.3 ps at SS on 28 endpoints. The global-route stage
  read -1.54 ps, so extraction still reads about 19 ps worse.
- Hold misses by 1.3 ps at TT and 2.6 ps at FF on an input port path, and
  by 1.9 ps at FF on one SRAM address pin.
- 180 data pins exceed 320 ps of slew at SS (382.1 ps), and 33 register
  clock pins exceed 60 ps at TT (94.0 ps).
- These are for the ECO on the routed database, which has not completed a
  round in a run that reached sign-off. A route of only the changed nets
  stopped on pins without access points in earlier trials (runs, ECO
  trial); each round now also routes the signal nets of the cells beside
  each change.
- Two-user power is 41.0% of full load, against 40%. Three changes have
  missed the bound, and the balance buffers ahead of the clock gates, which
  toggle in every workload, are its largest avoidable share (Power of
  svm_slice).

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Reads in every 8-cycle window at the peak row rate | at least 7 | 7 | testbench `test=workload` in sign-off `bench`, `trunk` |
| Read latency without contention | at most 6 cycles | 6 | testbench `test=workload` in sign-off `bench`, `trunk` |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 (the four survivors, 4, 90, 98 and 103, proved invisible at the ports) | `make function`, `make prove-survivors`, `b2bce76` |
| Coverage, lines / branches | 90% / 90% | 100% / 99.46% | `make function`, `b2bce76` |
| Synthesised cells | about 50,000 | 60,939 (sign-off `size`) | `trunk` |
| Die area | at most 44,082 um2 | 44,082 um2 (184.606 x 238.788 um) | `trunk` |
| `ctrl_clk` mean latency against `clk`, SS / FF | within 30 ps | 20.5 / 6.2 ps (`ctrl_clk` later) | `make check-latency`, `trunk` |
| Setup WNS at SS | 0 | -20.3 ps (28 endpoints), no ECO round | sign-off `slack`, `trunk` |
| Hold WNS, SS / TT / FF | 0 | +4.5 / -1.3 / -2.6 ps (0 / 1 / 2 endpoints), no ECO round | sign-off `slack`, `trunk` |
| Hold buffers, tree / global route | none stated | 5,645 / 478 | `trunk` |
| Global-route overflow | 0 | 0 (M3 49.9%) | `trunk` |
| Router violations | 0 | 0 | sign-off `routing`, `trunk` |
| Idle / two-user standard-cell power of full load | at most 15% / 40% | 9.9% / 41.0% | `make power-report`, `trunk` |
| Full-load power at TT | none stated | 25.4 mW cells, 57.3 mW with 6.4 macros on (estimate) | `make power-report`, `trunk` |
| Static drop at full load | 2.4% per rail | VDD 1.42%, VSS 1.72% at 89.8 mW (estimate) | sign-off `ir`, `trunk` |
| Clock-pin slew at TT | at most 60 ps | 94.0 ps, 33 pins over, no ECO round | sign-off `clocks`, `trunk` |
| Port registers against the mean clock latency | 47.05 ps | 0 of 2,280 over (worst 26.6 ps at SS) | sign-off `clocks`, `trunk` |
| Data slew | Liberty's 320 ps | 382.1 ps, 180 pins over at SS, no ECO round | sign-off `electrical`, `trunk` |
| DRC / LVS | no class beyond a stock block's | pass / pass | sign-off `drc`, `lvs`, `trunk` |
| Gate simulation, BIST included | every run on both netlists | 24 of 24 | sign-off `gatesim`, `trunk` |
| Memory BIST on the final netlist | all eight macros, a planted fault found | all pass in 2,585 cycles from the START write, and planted faults are reported as their banks | `make bist-record`, `trunk` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL (25 passed; `clocks` failed, `slack` and `electrical` open) | `make signoff-record`, `trunk` |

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
