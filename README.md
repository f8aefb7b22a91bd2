# Sicamous-SVM

Sicamous-SVM is the steering-vector memory slice of a 64-antenna, 16-layer
massive-MIMO radio unit. One slice, `svm_slice`, holds the channel estimates of
16 antennas by 8 users over 32 subcarrier groups for the committed slot and the
next one, in eight 256x128 SRAM macros, and returns them to the matrix-inversion
engine as 1,024-bit row or column vectors with a fixed six-cycle latency. It is
built in ASAP7 for 1.0625 GHz at SS with OpenROAD-flow-scripts and the
project's own Tcl.

![Routed svm_slice with two rows of four macros in facing pairs, write side west and read side east](doc/routed.png)

The picture is the final database of run `slew-eco` (runs, Run
slew-eco), and `doc/congestion.png` the global-route congestion map of the
run `reset` database, whose global route run `slew-eco` repeats.

## Status

The design is **signed off**: `signoff run signoff/svm_slice.toml` ends
`SIGNOFF PASS` with 28 checks passed and an empty `signoff/pending`.
The release bars (`signoff run --release`) end `SIGNOFF PASS` with 29
passed, and `make signoff-record` passed all of its 13 steps.

The figures below come from run `slew-eco` (runs, Run slew-eco).
Synthesis to detailed routing ran at `ed4ec93` from an empty build folder
(`make route FLOW_CPUS=0-11 FLOW_THREADS=12`); the global route and the
extraction before the ECO equal run `reset`'s. Then `JOBS=8 make
signoff-record FLOW_CPUS=0-11 FLOW_THREADS=12` ran at `3065f40` on that
build folder: the stamps kept synthesis to detailed routing, and the ECO
stage, the final stage, the project's checks, sign-off and the release
bars ran at `3065f40`. Every project check, `make power-report` and the
BIST record pass. Later commits change documents, run records and the
project's own check inputs only.

The layout has one ECO round on the routed database (`flow/eco_clocks.tcl`,
`flow/eco_repair.tcl`, `flow/eco_route.tcl`: clock edits, among them
buffers of their own for a leaf's slow clock pins, repair at SS, TT and
FF, and a route of every net), and the final stage swaps threshold-voltage
flavours on the routed database (`flow/hold_vt.tcl`: slower registers for
the hold misses left where no load's slew goes over 310.4 ps, faster clock
buffers for slow clock pins, and faster drivers for data pins over 310.4
ps). The ECO's route of only the changed nets (`ECO_ROUTE_ALL=0`, with its
retries on pins without access points) is not part of this layout and the
build and CI do not run it; it stays in the tree and last ran at `087a29e`
(runs, ECO trial on run reset).

Closed:
- RTL of every unit at full size, a testbench of twelve runs written from
  the specification, coverage and mutants in CI, and proofs that the four
  surviving faults cannot be seen at the ports (Proofs of the surviving
  faults).
- Every flop and clock gate of a handshake takes its transfer from the
  ready and valid registers, so an asynchronous reset cannot split a
  transfer; `make check-reset-split` delays the reset to one group of loads
  and fails on the earlier RTL (design specification, Resets).
- Setup (+18.6 ps at SS) and hold (+17.6 / +11.2 / +3.9 ps at SS / TT /
  FF) in both modes (sign-off, run `slew-eco`).
- Data slew: no pin over Liberty's 320 ps at any corner in either mode
  (worst 308.3 ps at SS). The final stage tests each hold swap against the
  slew at the swapped register's loads, and gives the driver of a pin
  still over 310.4 ps a faster flavour (sign-off, run `slew-eco`).
- Clock-pin slew: no register clock pin over 60 ps at TT (worst 45.5 ps of
  13,541), and port registers within 47.05 ps of the mean latency at every
  corner (worst 45.6 ps at SS) (sign-off, run `slew-eco`).
- The final stage's scripts name every variable that their procedures
  share as a global, since the flow sources them inside a procedure; `make
  check-tcl-scope` fails on any that is not (Project checks).
- Power: idle is 7.8% and two-user 39.7% of full-load standard-cell
  power, with every quad committed before the windows open, so all eight
  macros are enabled in every full-load cycle (Power of svm_slice).
- Static drop (VDD 1.61%, VSS 1.90%), DRC, LVS, routing rules, gate
  simulation, equivalence, crossings, the power grid and placement
  (sign-off, run `slew-eco`).
- The `ctrl_clk` mean latency is within 30 ps of the `clk` mean (`make
  check-latency`).
- Hand-off views are built by `make views` and checked, and memory BIST
  passes on the final netlist with planted faults reported as exactly their
  banks (runs, Memory BIST on the final netlist (run slew-eco)).

Open:
- No sign-off item is open. Weaknesses found and not mended are listed in
  runs, Run slew-eco (Readings): the ECO clock step takes slow clock pins
  in an order that follows memory addresses, so two runs of one head do
  not give the same layout; the final stage's timing reads after a swap
  were not shown to be fresh; and the data-slew step has no remedy for a
  driver that already has its fastest flavour.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Reads in every 8-cycle window at the peak row rate | at least 7 | 7 | testbench `test=workload` in sign-off `bench`, `slew-eco` |
| Read latency without contention | at most 6 cycles | 6 | testbench `test=workload` in sign-off `bench`, `slew-eco` |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 (the four survivors, 4, 91, 98 and 103, proved invisible at the ports) | `make function`, `make prove-survivors`, `fcc9316` |
| Coverage, lines / branches | 90% / 90% | 100% / 99.46% | `make function`, `fcc9316` |
| Synthesised cells | about 50,000 | 60,761 (sign-off `size`) | `slew-eco` |
| Die area | at most 44,082 um2 | 44,082 um2 (184.606 x 238.788 um) | `slew-eco` |
| `ctrl_clk` mean latency against `clk`, SS / FF | within 30 ps | 4.0 / 7.9 ps (`ctrl_clk` earlier) | `make check-latency`, `slew-eco` |
| Setup WNS at SS | 0 | +18.6 ps | sign-off `slack`, `slew-eco` |
| Hold WNS, SS / TT / FF | 0 | +17.6 / +11.2 / +3.9 ps | sign-off `slack`, `slew-eco` |
| Hold buffers, tree / global route / ECO | none stated | 4,538 / 209 / 73 | `slew-eco` |
| Global-route overflow | 0 | 0 (M3 46.0%) | `slew-eco` |
| Router violations | 0 | 0, and none at sign-off | sign-off `routing`, `slew-eco` |
| Idle / two-user standard-cell power of full load | at most 15% / 40% | 7.8% / 39.7% | `make power-report`, `slew-eco` |
| Full-load power at TT | none stated | 28.95 mW cells, 68.95 mW with 8.00 macros on (estimate) | `make power-report`, `slew-eco` |
| Static drop at full load | 2.4% per rail | VDD 1.61%, VSS 1.90% at 93.8 mW (estimate) | sign-off `ir`, `slew-eco` |
| Clock-pin slew at TT | at most 60 ps | 45.5 ps, 0 of 13,541 pins over | sign-off `clocks`, `slew-eco` |
| Port registers against the mean clock latency | 47.05 ps | 0 of 2,281 over (worst 45.6 ps at SS) | sign-off `clocks`, `slew-eco` |
| Data slew | Liberty's 320 ps | none over (worst 308.3 ps at SS, 271.3 ps at TT, 285.6 ps at FF) | sign-off `electrical`, `slew-eco` |
| DRC / LVS | no class beyond a stock block's | pass / pass | sign-off `drc`, `lvs`, `slew-eco` |
| Gate simulation, BIST included | every run on both netlists | 24 of 24 | sign-off `gatesim`, `slew-eco` |
| Memory BIST on the final netlist | all eight macros, a planted fault found | all pass in 2,585 cycles from the START write, and planted faults are reported as their banks | `make bist-record`, `slew-eco` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (28 passed, empty pending list) | `make signoff-record` at `3065f40`, `slew-eco` |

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

It runs `signoff run signoff/svm_slice.toml --only lock,design,bench,coverage,mutants`,
`make check-reset-split` and `make prove-survivors` on cores 12 to 14, while
`make check-tcl-scope` and then the flow through detailed placement run on
cores 0 to 11 with the placed-design and floorplan checks and `signoff run
--early`, and ends with `ci: N passed, N failed`.
From a clean clone of `ca7efd2` with an empty home folder and nothing else
running, `.ci/run` passed its six steps in 20 min 50 s.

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
(default 1, as in run `slew-eco`) and `ECO_ROUTE_ALL=0` routes only the
nets that a round changed.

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
