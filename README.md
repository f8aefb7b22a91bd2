# Sicamous-SVM

Sicamous-SVM is the steering-vector memory slice of a 64-antenna, 16-layer
massive-MIMO radio unit. One slice, `svm_slice`, holds the channel estimates of
16 antennas by 8 users over 32 subcarrier groups for the committed slot and the
next one, in eight 256x128 SRAM macros, and returns them to the matrix-inversion
engine as 1,024-bit row or column vectors with a fixed six-cycle latency. It is
built in ASAP7 for 1.0625 GHz at SS with OpenROAD-flow-scripts and the
project's own Tcl.

![Routed svm_slice with two rows of four macros in facing pairs, write side west and read side east](doc/routed.png)

The picture is the final database of run `reset-eco` (runs, Run
reset-eco), and `doc/congestion.png` the global-route congestion map of the
run `reset` database that it starts from.

## Status

The design is **not signed off**: sign-off fails on clock-pin slew alone,
with 2 of 13,541 register clock pins over 60 ps at TT (worst 65.3 ps).

The figures below come from run `reset-eco` (runs, Run reset-eco): `make
final FLOW_CPUS=0-11 FLOW_THREADS=12` in a clean clone whose build folder
held run `reset`'s stages, so synthesis to detailed routing are those of
`e3117ce` (runs, Run reset), kept by their stamps; the ECO stage ran at
`c93e7d5` and the final stage at `77d25bf`, then `JOBS=8 make signoff-record
FLOW_CPUS=0-11 FLOW_THREADS=12` at `43f7b66` with an empty pending list.
Sign-off ends `SIGNOFF FAIL` with 27 checks passed and `clocks` failed;
`signoff/pending` is empty. The release bars (`signoff run --release`) end
`SIGNOFF FAIL` with 28 passed and `clocks` failed, so no release is cut.
`make power-report`, `make check-reset-split` and every other project check
pass. Later commits change documents and run records only.

The layout has one ECO round on the routed database (`flow/eco_clocks.tcl`,
`flow/eco_repair.tcl`, `flow/eco_route.tcl`: clock edits, repair at SS, TT
and FF, and a route of every net), and the final stage swaps threshold
voltage flavours on the routed database (`flow/hold_vt.tcl`: slower
launching registers for the hold misses left, faster clock buffers for
slow clock pins). The ECO's route of only the changed nets
(`ECO_ROUTE_ALL=0`, with its retries on pins without access points) is not
part of this layout and the build and CI do not run it; it stays in the
tree and last ran at `087a29e` (runs, ECO trial on run reset).

Closed:
- RTL of every unit at full size, a testbench of twelve runs written from
  the specification, coverage and mutants in CI, and proofs that the four
  surviving faults cannot be seen at the ports (Proofs of the surviving
  faults).
- Every flop and clock gate of a handshake takes its transfer from the
  ready and valid registers, so an asynchronous reset cannot split a
  transfer; `make check-reset-split` delays the reset to one group of loads
  and fails on the earlier RTL (design specification, Resets).
- Setup (+8.3 ps at SS) and hold (+23.0 / +14.5 / +4.6 ps at SS / TT / FF)
  in both modes, data slew (no pin over 320 ps at any corner), and port
  registers within 47.05 ps of the mean latency at every corner (worst
  45.0 ps at SS) (sign-off, run `reset-eco`).
- Power: idle is 7.8% and two-user 39.7% of full-load standard-cell
  power, with every quad committed before the windows open, so all eight
  macros are enabled in every full-load cycle (Power of svm_slice).
- Static drop (VDD 1.61%, VSS 1.90%), DRC, LVS, routing rules, gate
  simulation, equivalence, crossings, the power grid and placement
  (sign-off, run `reset-eco`).
- The `ctrl_clk` mean latency is within 30 ps of the `clk` mean (`make
  check-latency`).
- Hand-off views are built by `make views` and checked, and memory BIST
  passes on the final netlist with planted faults reported as exactly their
  banks (runs, Memory BIST on the final netlist (run reset-eco)).

Open:
- Clock-pin slew: `u_normalizer/g_two_passes.second_held[2]` and `[3]` are
  over 60 ps at TT (worst 65.3 ps). Both are loads of the ECO's slew buffer
  `clock_eco_1_0`, which drives 15 pins; its fastest flavour is already in
  place. The leaf needs a second or stronger buffer, which moves cells and
  needs a route of the changed nets; that has not been run. There is no
  pending row: sign-off fails on it.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Reads in every 8-cycle window at the peak row rate | at least 7 | 7 | testbench `test=workload` in sign-off `bench`, `reset-eco` |
| Read latency without contention | at most 6 cycles | 6 | testbench `test=workload` in sign-off `bench`, `reset-eco` |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 (the four survivors, 4, 91, 98 and 103, proved invisible at the ports) | `make function`, `make prove-survivors`, `fcc9316` |
| Coverage, lines / branches | 90% / 90% | 100% / 99.46% | `make function`, `fcc9316` |
| Synthesised cells | about 50,000 | 60,761 (sign-off `size`) | `reset-eco` |
| Die area | at most 44,082 um2 | 44,082 um2 (184.606 x 238.788 um) | `reset-eco` |
| `ctrl_clk` mean latency against `clk`, SS / FF | within 30 ps | 4.0 / 7.9 ps (`ctrl_clk` earlier) | `make check-latency`, `reset-eco` |
| Setup WNS at SS | 0 | +8.3 ps | sign-off `slack`, `reset-eco` |
| Hold WNS, SS / TT / FF | 0 | +23.0 / +14.5 / +4.6 ps | sign-off `slack`, `reset-eco` |
| Hold buffers, tree / global route / ECO | none stated | 4,538 / 209 / 73 | `reset`, `reset-eco` |
| Global-route overflow | 0 | 0 (M3 46.0%) | `reset` |
| Router violations | 0 | 0, and none at sign-off | sign-off `routing`, `reset-eco` |
| Idle / two-user standard-cell power of full load | at most 15% / 40% | 7.8% / 39.7% | `make power-report`, `reset-eco` |
| Full-load power at TT | none stated | 28.9 mW cells, 68.9 mW with 8.00 macros on (estimate) | `make power-report`, `reset-eco` |
| Static drop at full load | 2.4% per rail | VDD 1.61%, VSS 1.90% at 93.8 mW (estimate) | sign-off `ir`, `reset-eco` |
| Clock-pin slew at TT | at most 60 ps | 65.3 ps, 2 of 13,541 pins over | sign-off `clocks`, `reset-eco` |
| Port registers against the mean clock latency | 47.05 ps | 0 of 2,281 over (worst 45.0 ps at SS) | sign-off `clocks`, `reset-eco` |
| Data slew | Liberty's 320 ps | none over (worst 313.8 ps at SS, 300.5 ps at FF) | sign-off `electrical`, `reset-eco` |
| DRC / LVS | no class beyond a stock block's | pass / pass | sign-off `drc`, `lvs`, `reset-eco` |
| Gate simulation, BIST included | every run on both netlists | 24 of 24 | sign-off `gatesim`, `reset-eco` |
| Memory BIST on the final netlist | all eight macros, a planted fault found | all pass in 2,585 cycles from the START write, and planted faults are reported as their banks | `make bist-record`, `reset-eco` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL (27 passed; `clocks` failed on clock-pin slew) | `make signoff-record` at `43f7b66`, `reset-eco` |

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
`make check-reset-split` and `make prove-survivors` on cores 12 to 14, while the flow runs through
detailed placement on cores 0 to 11 with the placed-design and floorplan
checks and `signoff run --early`, and ends with `ci: N passed, N failed`.
From a clean clone of `076fab2` with an empty home folder and nothing else
running, `.ci/run` passed its five steps in 17 min 26 s.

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
(default 1, as in run `reset-eco`) and `ECO_ROUTE_ALL=0` routes only the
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
