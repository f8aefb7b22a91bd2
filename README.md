# Sicamous-SVM

Sicamous-SVM is the steering-vector memory slice of a 64-antenna, 16-layer
massive-MIMO radio unit. One slice, `svm_slice`, holds the channel estimates of
16 antennas by 8 users over 32 subcarrier groups for the committed slot and the
next one, in eight 256x128 SRAM macros, and returns them to the matrix-inversion
engine as 1,024-bit row or column vectors with a fixed six-cycle latency. It is
built in ASAP7 for 1.0625 GHz at SS with OpenROAD-flow-scripts and the
project's own Tcl.

![Routed svm_slice: two rows of four macros in facing pairs, write side west, read side east; signal wires shown, fill and supplies hidden](doc/routed.png)

Final database of run `release`: one `make signoff-record` from a clean
checkout of `5e3cac8` with an empty build folder (`runs/release.rst`).
`doc/placed.png` shows the placement of run `base` and `doc/congestion.png`
its congestion map after global routing.

## Status

The design is **not signed off**. Run `release`, one `make signoff-record`
from a clean checkout of `5e3cac8`, rebuilt everything from synthesis to
GDS (3 h 28 min for `make final` with 12 threads), ran every project check
and `signoff run` with every check in both modes, and ended `SIGNOFF FAIL`:
26 checks passed, `slack` open and `clocks` failed, and the project's
`power-report` failed (`runs/signoff.csv`). Every miss now stands in `signoff/pending` with its
figure. Layout and sign-off figures below come from run `release` unless a
row names another run (`runs/index.rst` lists them all).

RTL freeze was declared at commit `58c25bc`. The die outline is fixed from
it: 184.606 x 238.788 um (44,082 um2, now a goal of the locked limits), core 180.52 x 234.36 um (42,307 um2),
given to the floorplan as numbers (`flow/config.mk`). Later RTL changes need
a reason from a report, a review or a failing test. Three came from the
power report, against the two-user target (design review rows P1 to P9):

- `4565ae1` and `59133c1`: the write path gated per user slice and the
  exponent store per group of 16 entries. This is the RTL of run `release`.
- `075dd45`: the read rotation, the exponent store and the normaliser hold
  the selects that lanes share while no read needs them. This is the RTL of
  this commit. It passes `make function` (coverage 100 / 99.46%, mutants 30
  of 30, control 17 of 20), sign-off's `size` (56,564 cells without
  buffers and ties, of 60,947), `equiv`, `rtl`, `structure` and `crossings`
  on its clock-tree netlist, and `check-xprop`. Run `held` built it through
  global routing with no overflow and +30.1 / +10.0 ps of setup and hold in
  the repair's view, as run `power` did, and through detailed routing with
  0 violations (825,881 um); its extraction, ECO and sign-off have not run.

Closed:
- Full-size RTL of every unit (`NORM_LANES` = 16), each clock gate on the
  root clock (review row R4, run `cts-nested`).
- Testbench of twelve runs with every Murphi counterexample as a named case.
  Coverage and mutants are in CI, and the figures are in the table below.
- One `make signoff` from a clean checkout reaches a verdict with every
  check run (run `release`): synthesis, placement, scan chains stitched by
  location within each clock, clock trees with the SRAM clocks rejoined at
  their bank's gate and the `ctrl_clk` root delayed to the mean `clk`
  latency at the tree (not kept to the final layout: see Open), global routing with no overflow, detailed routing with no
  violations, the ECO stage, fill and GDS (`make final`), the hand-off views
  (`make views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and an SDC
  per mode), the project checks and sign-off. The flow repeats exactly at a
  fixed thread count: run `release` reproduced run `power` up to the routed
  database (812,107 um of wire, the same slack).
- Sign-off of run `release` passes `drc` (0 judged markers), `lvs`,
  `routing` (0 opens, shorts or violations), `ir` (VDD 2.29%, VSS 2.26%
  against 2.4%), `electrical` (no data-slew or capacitance miss), `power`,
  `gatesim` (24 of 24 runs on the synthesised and final netlists, BIST
  included), `equiv`, `rtl`, `structure`, `crossings`, `mutants`,
  `coverage`, `bench` and the rest. The project's `check-final` (SLVT share
  17.0% of 81,210 cells), `check-sources`, `check-m7`, `check-xprop` and
  `check-scan` (16 chains shifted through the final netlist) pass on it.
- The ECO stage on the routed database runs to the end in five sessions:
  extraction, clock tree edits, repair, a detailed route of every signal net
  along the kept global routes, and extraction (77 minutes of route, 0
  violations, in run `release`). Port registers over the skew limit fell
  from 535 in run `base` to 5, at SS only.
- The surviving faults of sign-off's `mutants` check that no test at the
  ports can catch are proved equivalent at the ports (`make
  prove-survivors`, `doc/proofs.rst`).
- Saved stages are judged by the content of their inputs
  (`scripts/flow_stamps.py`), so a fresh checkout with the build folder of
  an earlier run builds only what its sources change.
- The ingest gate's setup miss (-56.9 ps after global route in run `stitch`)
  had a placement cause: its enable logic sat 200 um from the ICG. The
  clock-tree stage now moves the enable path of a gate that still fails
  beside it, with the other loads behind a buffer (run `cts-gate`).
- Static drop of the placed database with the bump feed points, as a
  vectorless estimate at TT (82.1 mW): 2.54% on VDD and 2.35% on VSS
  (`make placed-drop`, run `base`). Sign-off's `ir` check judges the routed
  layout at the workload's power.
- Congestion map after global routing (`make picture-congestion`,
  `doc/congestion.png`, run `base`): no overflow on any layer, M3 43.5%,
  M5 32.8%, M7 13.0%.
- CI took 1,138 s (19 minutes) at the previous landing, against an aim of
  20. `make prove-survivors` (about 2 minutes) now runs behind the function
  checks on their three cores, within the flow's time. `.ci/run` from a
  clean clone of `8f8aa66` with no home folder passed all four steps in 40
  minutes, with a detailed route running on cores 0 to 11 beside it; no
  unloaded CI time was measured.

Open:
- Setup: -24.0 ps at SS on 57 endpoints, 56 of them from the normaliser's
  pass select `stage2_row` to its output registers, which the RTL of
  `075dd45` replaces with one select per slot of four lanes. The ECO repairs
  to 20 ps of margin, and its route of every net moves the worst paths by
  about as much.
- Hold: -2.0 / -1.5 / -7.2 ps at SS / TT / FF on 1, 3 and 9 endpoints (scan
  paths, and queue slice 6 to bank 6's write data). The route of every net
  after the repair used up the repair's 15 ps of margin; a hold repair on the
  extracted database after that route is not yet part of the ECO stage.
- Clock-pin slew: 69.8 ps at TT against 60 ps on 2 pins, the register that
  the ECO's clock edits moved onto bank 6's gate output net to bring a port
  register to the mean latency. The clock edits do not yet check the slew of
  the net they move a pin to.
- Port registers: 5 of 2,284 over 47.05 ps at SS (worst
  `u_normalizer/out_data[801]`, 65.9 ps before the mean); TT and FF within.
- `ctrl_clk` latency: on the final layout its mean latency is 57.2 ps
  before the mean `clk` latency at SS (23.4 ps at FF), against 30 ps. The
  root delay is set at the clock-tree stage with placement estimates, where
  run `release` chose four root buffers and read the `ctrl_clk` mean 2.6 /
  16.3 ps after the `clk` mean; the extracted wires of the routed layout
  lengthened the larger `clk` tree more. The ECO's clock edits do not yet
  balance the two roots again. No
  project check reads this on the final layout yet; the figure was read
  from sign-off's timing tables.
- Two-user power: 58.2% of full load on the final netlist of run `release`
  against 40% (idle 7.7% against 15%). The change of `075dd45` gives 48.2%
  on its clock-tree database (run `held`, `runs/power_rtl.rst`). Three
  changes have now missed the target; what remains is mostly the read
  pipeline's registers, the output-register clocks and the clock root.
  Queueing rows in user order (about 0.2 mW) was not built, since it would
  lengthen the worst setup path (design review P8).
- The RTL of this commit has been routed (run `held`) but not extracted,
  put through the ECO or signed off.
- In run `release` the first sign-off pass ran in a clone outside the
  project's folder, where the locked limits are not found, so its `lock`
  check was not applicable. The same checkout, moved beside them, ran
  `make signoff-record` again without rebuilding a stage; that pass gives
  the recorded verdict. CI's `make function` compares the lock on every
  landing.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Reads in every 8-cycle window at the peak row rate | at least 7 | 7 | bench `test=workload` |
| Read latency without contention | at most 6 cycles | 6 | bench `test=workload` |
| Strobe to commit at the peak row rate / in bursts | 12 / 33 cycles (stated) | within 12 / 33 at the ports | bench `test=versioning`, Murphi pipeline model |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (survivors 98 and 102); 17 of 20 with 90 surviving in the first pass and at this commit; all three proved equivalent at the ports | sign-off `mutants`, `release`; `make function` (102 drawn as 103); `make prove-survivors` |
| Coverage, lines / branches | 90% / 90% | 100% / 99.41% (`release`); 100% / 99.46% at this commit | sign-off `coverage`, `make function` |
| Synthesised cells without buffers and ties | about 50,000 | 59,769 of 64,149, 13,482 registers (`release`); 56,564 of 60,947 at this commit | sign-off `size`; run `held` |
| Placed WNS at SS, 0.941 ns | no worse than -47 ps (trial) | -8.2 ps (TNS -70.4 ps) | `base` |
| SLVT share of cells | at most 25% | 19.9% after placement, 17.0% of 81,210 in the final database | `release`, `make check-final` |
| Core utilisation of cells and macros at first synthesis | 46% | 46.1%, aspect 1.298; final cell and macro area 53.4% of the core | `base`; sign-off `placement`, `release` |
| `ctrl_clk` mean latency against `clk`, SS / FF | within 30 ps | +2.6 / +16.3 ps after the tree (flow's placement estimates); -57.2 / -23.4 ps on the final layout (means over all 131 and 13,350 clock pins) | `release`: clock-tree log, then sign-off's timing tables |
| Setup WNS at SS, global route / routed / after the ECO | 0 | +30.1 ps / -20.8 ps / -24.0 ps (57 endpoints) | `release` (flow's views, then sign-off `slack`) |
| Hold WNS after the ECO, SS / TT / FF | 0 | -2.0 / -1.5 / -7.2 ps (1, 3 and 9 endpoints) | sign-off `slack`, `release` |
| Global-route overflow | 0 | 0 (M3 46.7% used) | `power`, repeated by `release` |
| Router violations | 0 | 0 after the ECO's route of every net | sign-off `routing`, `release` |
| Idle / two-user standard-cell power of full load | at most 15% / 40% | 7.7% / 58.2% on the final netlist; 8.5% / 48.2% for this commit's RTL on its clock-tree database | `make power-report`, `release`; `make power-estimate`, `held` |
| Full-load power at TT | none stated | 21.7 mW cells, 43.7 mW with 4.4 macros on at 5 mW (estimate) | `make power-report`, `release` |
| Static drop, placed, vectorless | 3% at 1.25 times full load | VDD 2.54%, VSS 2.35% at 82.1 mW (estimate) | `make placed-drop`, run `base` |
| Static drop, routed, full load | 2.4% per rail (3% at 1.25 times full load) | VDD 2.29% (16.0 mV), VSS 2.26% | sign-off `ir`, `release` |
| Full-load power at TT (sign-off) | none stated | 86.2 mW, macros included (estimate) | sign-off `power`, `release` |
| Clock-pin slew at TT | at most 60 ps | 69.8 ps on 2 of 13,481 pins (46.8 ps in `eco`) | sign-off `clocks`, `release` |
| Port registers against the mean clock latency | 5% of the period (47.05 ps) | 65.9 ps at SS, 5 of 2,284 over; 46.4 ps at TT, 36.0 ps at FF (535 over in `base`) | sign-off `clocks`, `release` |
| Data slew | Liberty's 320 ps | 313.4 ps worst, no pin over at any corner | sign-off `electrical`, `release` |
| DRC / LVS | no class beyond a stock block's | 0 judged (58,845 markers in 14 stock rules, 92 of 456 windows) / pass | sign-off `drc`, `lvs`, `release` |
| Gate simulation, BIST included | every run on both netlists | 24 of 24 | sign-off `gatesim`, `release` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 26 passed; `slack` open; `clocks` failed | `make signoff-record`, `release` |

## Project checks

These stand beside the sign-off command, which judges everything else. Each
was seen to fail on a damaged input (a cut reset, swapped or cut scan chains,
a missing activity file, a moved feed point, a shape on a reserved track).

| Target | What it checks |
|---|---|
| `make check-xprop` | Four-state Icarus run of the RTL and of the synthesised and final netlists (`tb/xprop_tb.sv`): both resets for their minimum length from time 0, then idle cycles and AXI accesses. It fails when a ready, valid or response output is unknown once reset has acted, or an access does not return the expected data. |
| `make check-scan` | Traces the 16 chains of the placed database from `scan_in` to `scan_out`, then shifts the final netlist at 100 MHz in Icarus. `scan_out` must return each chain's pattern after exactly its length, and every flop must hold its expected bit, so a broken, shorter, longer or reordered chain fails. |
| `make power-report` | Verilator runs of `test=idle`, `test=two_user` and `test=workload` on the final netlist, cut to their steady windows and read by OpenSTA on the final database (TT Liberty, extracted parasitics). It fails when idle standard-cell power is over 15% of full load or two-user power over 40%, or when anything cannot run. Macros count 5 mW each while enabled, as the statement of work takes them, and totals with them are estimates. |
| `make check-final` | The final database against the floorplan and scan targets: SLVT share of at most 25% (taps, fill and decaps not counted), outline utilisation and aspect, macro rows and orientation, halos and taps, pin sides and order, routing layers, reserved M7 tracks against the grid, and the 16 chains by clock. |
| `make check-m7` | No shape of any net on a reserved M7 track, and no signal shape on M8 or M9, in the final DEF. |
| `make check-sources` | The feed points in `signoff/svm_slice.toml` equal those that the flow wrote for the grid it built. |
| `make prove-survivors` | SymbiYosys k-induction proofs that the surviving faults of sign-off's `mutants` check cannot be seen at the ports (`doc/proofs.rst`). Each proof has a bad task that must fail with a counterexample, and the driver fails on any other outcome, a time-out or a missing tool. |

The static drop is sign-off's own `ir` check at full-load power against
2.4% per rail, which is the statement of work's 3% at 1.25 times full load
(3% / 1.25 = 2.4%), so the project has no drop check of its own. The block is
one level, so there is no flat-timing script: there is no partition to join.
The SDC sets no clock-path slew limit, so there is no clock slew script;
sign-off's `clocks` check holds clock pins to 60 ps at typical.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`svm_slice` is the top) |
| `tb/` | Self-checking testbench, the project's macro model, and the benches of the project checks |
| `model/` | Murphi models of the versioning protocol and the Python reference model |
| `tests/cases/` | Vectors generated by `model/gen_cases.py` |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's SDC |
| `flow/` | ORFS configuration and the hook scripts of each stage |
| `scripts/` | CI and sign-off drivers and the project's own checks |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface specification, integration notes, review table, protocol models, layout pictures |
| `runs/` | Table of runs, a record of each run that decided something, and `signoff.csv` |
| `formal/` | Proofs of the surviving faults of the mutants check and their driver |

## Tools

The project needs the machine's installed tools: `signoff` (the project's
sign-off, which must be on PATH), OpenROAD-flow-scripts in `$FLOW_HOME` with
its ASAP7 platform, Yosys with `read_slang`, OpenROAD, KLayout, Verilator and
Icarus Verilog (Debian package `iverilog` if it is missing), and SymbiYosys
(`sby`, `yosys-smtbmc`) with z3 for `make prove-survivors`. `make model` also
needs rumur (Debian package `rumur`), and the picture targets ImageMagick's
`convert`.

## Use

The test command, which CI runs through `.ci/run`, is:

    make test

It runs `signoff run signoff/svm_slice.toml --only lock,design,bench,coverage,mutants`
on cores 12 to 14 while the flow runs through detailed placement on cores 0
to 11 (12 threads, as in the layout runs) with the placed-design and
floorplan checks, then `signoff run --early` on the placed database. `make prove-survivors`
follows the function checks on cores 12 to 14. It ends with a line
`ci: N passed, N failed`.

`make signoff` rebuilds the layout from a clean checkout (`make final`: clock
tree, routing, the ECO stage on the routed database, fill and GDS), then runs
`signoff run signoff/svm_slice.toml` with every check in both modes beside
the hand-off views and every project check above, and ends with
`signoff: N passed, N failed`. `make signoff-record` does the same and
renews `runs/signoff.csv`. With the build folder of an earlier run, only the
stages whose inputs differ in content are built again. The flow takes 12
threads with `FLOW_CPUS=0-11 FLOW_THREADS=12` (8 by default). Run `release`
took 3 h 28 min for `make final` that way from an empty build folder: 1 h
52 min to the routed database, 77 minutes of it in detailed routing, and
87 minutes of ECO, 77 of them in the route of every net. The checks and
sign-off took 22 minutes more with `JOBS=8`. Sign-off compares the locked
limits only where it finds them beside the checkout, and otherwise reports
its `lock` check as not applicable.

Other targets: `make function`, `make picture`, `make picture-final` and
`make picture-congestion` (which also write the pictures in `doc/`),
`make model` (Murphi models, outside CI), `make synth`, `make floorplan`,
`make place`, `make cts`, `make grt`, `make route`, `make eco` (the ECO again from the
saved routed database), `make views`, `make placed-drop`,
`make stage-report STAGE=5_1_grt` (slack of a saved stage at each corner),
`make power-estimate POWER_STAGE=4_cts` (the power report on a saved stage
with wire estimates from the placement, to judge a change before routing),
and each project check alone.
