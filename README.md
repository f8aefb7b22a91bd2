# Sicamous-SVM

Sicamous-SVM is the steering-vector memory slice of a 64-antenna, 16-layer
massive-MIMO radio unit. One slice, `svm_slice`, holds the channel estimates of
16 antennas by 8 users over 32 subcarrier groups for the committed slot and the
next one, in eight 256x128 SRAM macros, and returns them to the matrix-inversion
engine as 1,024-bit row or column vectors with a fixed six-cycle latency. It is
built in ASAP7 for 1.0625 GHz at SS with OpenROAD-flow-scripts and the
project's own Tcl.

![Routed svm_slice: two rows of four macros in facing pairs, write side west, read side east; signal wires shown, fill and supplies hidden](doc/routed.png)

Final database of run `eco`, the ECO of run `base` on its routed database
(commit `d2c50bb`). `doc/placed.png` shows the placement and
`doc/congestion.png` the congestion map after global routing.

## Status

The RTL changed after freeze for power (`4565ae1`, `59133c1`), with the
power report as the reason (`runs/power_rtl.rst`, design review rows P1 to
P3). Layout and sign-off figures below come from run `eco` of the frozen RTL
unless a row names another run: the ECO stage on the routed database of run
`base`, signed off by one `make signoff-record` in a clean checkout of
`d2c50bb`. Run `eco2` repeated the ECO on that database with the ECO
changes described below and was judged by `signoff run --only slack,clocks`
and `make check-final` only (`runs/eco2_base.rst`). The RTL of this commit
has passed the bench, coverage and mutants (`make function`), and its layout
run `power` has reached a routed database without the ECO, fill, GDS or
sign-off, so its figures below are those of that database and of the power
estimate at the clock-tree stage.

The design is **not signed off**. The last full `make signoff-record` (run
`eco`, frozen RTL) ended `SIGNOFF FAIL`: 24 checks passed, `slack` open,
`clocks` and `electrical` failed, and the project's `check-final` and
`power-report` failed; `electrical` passes with the corrected pending list.

RTL freeze was declared at commit `58c25bc`. The die outline is fixed from
it: 184.606 x 238.788 um (44,082 um2), core 180.52 x 234.36 um (42,307 um2),
now given to the floorplan as numbers (`flow/config.mk`), since the power
change's synthesis would otherwise have grown the die. Later RTL changes need
a reason from a report, a review or a failing test.

Closed:
- Full-size RTL of every unit (`NORM_LANES` = 16), each clock gate on the
  root clock (review row R4, run `cts-nested`).
- Testbench of twelve runs with every Murphi counterexample as a named case.
  Coverage and mutants are in CI, and the figures are in the table below.
- Flow to GDS: placement, scan chains stitched by location within each
  clock, clock trees with the SRAM clocks rejoined at their bank's gate and
  the `ctrl_clk` root delayed to the mean `clk` latency, global routing with
  no overflow, detailed routing with no violations, the ECO stage, fill and
  GDS (`make final`), and the hand-off views (`make views`: GDS, LEF, Liberty
  at SS, TT and FF, netlist, SPEF and an SDC per mode).
- The ECO stage on the routed database runs to the end in five sessions:
  extraction, clock tree edits, repair, a detailed route of every signal net
  along the kept global routes, and extraction. The route that kept the old
  wires stopped on `DRT-1231` in runs `base` and `eco` and is gone; run
  `eco2` routed every net in 69 minutes with no violation.
- The ECO's sessions set the flow's dont-use list, so its hold repair no
  longer puts `HB4xp67` cells on scan paths. `check-final` passes on run
  `eco2` (all 16 chains trace whole).
- Against run `base`, the ECO took setup from -49.1 to -22.1 ps at SS
  (run `eco`, 43 endpoints) and -26.0 ps (run `eco2`, 14 endpoints), hold
  from -16.9 / -19.9 ps (SS / FF) to -5.9 / -9.6 ps (run `eco2`), data slew
  from 152 pins over to none, clock-pin slew from 91.8 ps to within 60 ps,
  and port registers over the skew limit from 535 to 5 (runs `eco`, `eco2`).
- Saved stages are judged by the content of their inputs
  (`scripts/flow_stamps.py`), so a fresh checkout with the build folder of
  an earlier run builds only what its sources change.
- The ingest gate's setup miss (-56.9 ps after global route in run `stitch`)
  had a placement cause: its enable logic sat 200 um from the ICG. The
  clock-tree stage now moves the enable path of a gate that still fails
  beside it, with the other loads behind a buffer (run `cts-gate`). No RTL
  change was needed.
- Project checks on the final database and netlist of run `eco`:
  `check-m7`, `check-sources`, `check-xprop` (RTL, synthesised and final
  netlists) and `check-scan` (16 chains shifted through the final netlist)
  pass. `check-xprop` also passes on the RTL of this commit.
- Static drop of the placed database with the bump feed points, as a
  vectorless estimate at TT (82.1 mW): 2.54% on VDD and 2.35% on VSS
  (`make placed-drop`, run `base`). Scaled to 1.25 times that power, VDD
  reads 3.2% against the 3% limit, so the grid has little margin on this
  estimate; sign-off's `ir` check judges the routed layout at the workload's
  power (2.28% and 2.26% in run `eco`).
- Congestion map after global routing (`make picture-congestion`,
  `doc/congestion.png`, run `base`): no overflow on any layer, M3 43.5%,
  M5 32.8%, M7 13.0%. The macros show as full because M1 to M4 are blocked
  over them.

- The changed RTL of this commit passes sign-off's `size` (59,769 cells
  without buffers and ties of 64,149, 13,482 registers), `equiv`, `rtl`, `structure` and
  `crossings` checks (`signoff run --only ...` on the global-route database
  of run `power`), and the project's flow-ci checks and `signoff run --early`
  on its placement, from a clean clone.

Open:
- Two-user power. The power change of this commit gates the write path per
  user slice and the exponent store per group of 16 entries. On the
  clock-tree database (`make power-estimate`, run `power`) it took two-user
  power from 64.3% to 58.4% of full load and idle from 11.0% to 7.9%,
  against 40% and 15%. `make power-report` on the routed database of run
  `power` with extracted parasitics gives 58.4% and 7.7% (21.5 mW of cells
  at full load). A third part of the change, returning bank capture and carry
  registers to zero, cost more than it saved and was taken out, because the
  rotations' power comes from their select lines. The breakdown names four
  more changes worth about 3 mW (holding the rotation selects of positions
  that reach no enabled lane, the exponent store's read select, the
  normaliser's shared operands, and the queue in user order), which would
  still leave about 43 to 44%. None is built.
- Run `power` (this commit's RTL and flow) reached a routed database with
  no router violation. Its extraction reads -20.8 ps of setup at SS (-49.1 ps
  in run `base` at the same point) and -18.4 / -18.3 ps of hold at SS / FF,
  before any ECO. The ECO, fill, GDS and sign-off of the changed RTL have
  not run.
- Setup after the ECO: -22.1 ps (run `eco`) and -26.0 ps (run `eco2`) at SS.
  The repair's own view and the routed database differ by about 48 ps,
  because the route of every net moves paths by as much as the repair gains.
  This commit's flow repairs setup to 30 ps of margin before routing (run
  `base` lost 42 ps from global to detailed route), which left run `power`
  at -20.8 ps after routing instead of -49.1 ps.
- Hold after the ECO (run `eco2`): -5.9 ps at SS on 56 macro-to-capture
  paths of bank 6, which the repair does not see because the macro's views
  are typical only, and -9.6 ps at FF on `scan_in[9]` to the first flop of
  chain 9, which is late against the port budget's mean latency.
- Port-register skew: 5 registers of 2,274 over 47.05 ps at SS (worst
  93.7 ps), 3 at TT and 2 at FF in run `eco2`, all first or last flops of scan
  chains. The ECO's clock edits now also move a late port register's clock
  pin up its branch; on the routed database of run `base` they moved the two
  registers that fail (65.2 and 78.3 ps after the mean, 4.5 and -13.4 ps
  predicted), but no run has routed and signed off that edit.
- Mutant survivors at this commit: control 98, an inverted bit of the MBIST
  element register on the hold arm of its multiplexer (97 in run `eco`, with
  the same reasoning as before), and control 102, `head_zero[3]` stuck at 0
  in bank 3's zero select. With it the bank's write-data register is clocked
  with zero data that it already holds, so no port can see it; it costs
  power only. No test was added for either.
- CI took 1,534 s (26 minutes) at the last landing, against an aim of 20.
  Most of that was the C++ compilation of the bench, coverage and mutant
  models that sign-off builds: Verilator inlined every task of the bench into
  one coroutine of 19.1 MB, which took 13 minutes to compile. The bench now
  keeps its row loops rolled and runs each test as a function of its own, so
  it compiles in about a minute with byte-identical logs and port traces, and
  `make function` took 222 s on 3 cores. The flow through placement (about
  21 minutes on 7 cores) now sets CI's length; no CI run has been timed since.
- A true rebuild from an empty build folder in one `make signoff` has not
  been run.
- The locked limits set `cells = 100000`, which does not state the
  specification's planned size of about 50,000 cells; this is listed in
  `signoff/pending` until the lock is corrected.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Reads in every 8-cycle window at the peak row rate | at least 7 | 7 | bench `test=workload` |
| Read latency without contention | at most 6 cycles | 6 | bench `test=workload` |
| Strobe to commit at the peak row rate / in bursts | 12 / 33 cycles (stated) | within 12 / 33 at the ports | bench `test=versioning`, Murphi pipeline model |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (survivors 98 and 102) | sign-off `mutants`, `make function` at this commit's bench and RTL |
| Coverage, lines / branches | 90% / 90% | 100% / 99.41% | sign-off `coverage`, `make function` at this commit's bench and RTL |
| Synthesised cells without buffers and ties | about 50,000 | 56,957 of 60,869 (`NORM_LANES` 16), 13,410 registers; 59,769 of 64,149 and 13,482 registers after the power change | `signoff --only size`, runs `stitch` and `power` |
| Placed WNS at SS, 0.941 ns | no worse than -47 ps (trial) | -8.2 ps (TNS -70.4 ps) | `base` |
| SLVT share of cells | at most 25% | 21.1% after placement, 18.0% of 76,255 in the final database | `base`, `eco`, `make check-final` |
| Core utilisation of cells and macros at first synthesis | 46% | 46.1%, aspect 1.298 | `base` |
| `ctrl_clk` mean latency against `clk`, SS / FF | within 30 ps | -7.6 / -14.6 ps after the tree | `base` |
| Setup WNS at SS, global route / routed / after the ECO | 0 | -6.7 ps / -49.1 ps / -22.1 ps (43 endpoints), -26.0 ps (14 endpoints) in `eco2`; +30.1 ps / -20.8 ps / not run in `power` | `base`, `eco`, `eco2`, sign-off `slack`; `power` (flow's extraction) |
| Hold WNS after the ECO, SS / TT / FF | 0 | -24.7 / -19.7 / -20.5 ps in `eco`, -5.9 / -5.0 / -9.6 ps in `eco2` (-16.9 / -15.9 / -19.9 ps in `base`) | `eco`, `eco2`, sign-off `slack` |
| Global-route overflow | 0 | 0 (M3 43.5% used) | `base` |
| Router violations | 0 | 0 after 7 iterations of the ECO's route of every net | `eco`, sign-off `routing` |
| Idle / two-user standard-cell power of full load | at most 15% / 40% | 10.8% / 64.3% (frozen RTL, final netlist); 7.7% / 58.4% (routed database of `power`, before the ECO) | `make power-report`, runs `eco` and `power` (`runs/power_rtl.rst`) |
| Full-load power at TT | none stated | 21.9 mW cells, 43.9 mW with 4.4 macros on at 5 mW (estimate) | `make power-report`, run `eco` |
| Static drop, placed, vectorless | 3% at 1.25 times full load | VDD 2.54%, VSS 2.35% at 82.1 mW (estimate) | `make placed-drop`, run `base` |
| Static drop, routed, full load | 2.4% per rail (3% at 1.25 times full load) | VDD 2.28% (16.0 mV), VSS 2.26% | sign-off `ir`, run `eco` |
| Full-load power at TT (sign-off) | none stated | 86.5 mW, macros included (estimate) | sign-off `power`, run `eco` |
| Clock-pin slew at TT | at most 60 ps | 46.8 ps, no pin over (91.8 ps in `base`) | sign-off `clocks`, run `eco` |
| Port registers against the mean clock latency | 5% of the period (47.05 ps) | 93.1 ps at SS, 5 of 2,274 over, all scan-chain ends (535 over in `base`) | sign-off `clocks`, run `eco` |
| Data slew | Liberty's 320 ps | no pin over at any corner (152 over in `base`) | sign-off `electrical`, run `eco` |
| DRC / LVS | no class beyond a stock block's | 0 judged (58,286 markers in 15 stock rules, 92 of 456 windows) / pass | sign-off `drc`, `lvs`, run `eco` |
| Gate simulation, BIST included | every run on both netlists | 24 of 24 | sign-off `gatesim`, run `eco` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 24 passed; `slack` open; `clocks`, `electrical` failed | `make signoff-record` at `d2c50bb`, run `eco` |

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

## Tools

The project needs the machine's installed tools: `signoff` (the project's
sign-off, which must be on PATH), OpenROAD-flow-scripts in `$FLOW_HOME` with
its ASAP7 platform, Yosys with `read_slang`, OpenROAD, KLayout, Verilator and
Icarus Verilog (Debian package `iverilog` if it is missing). `make model` also
needs rumur (Debian package `rumur`), and the picture targets ImageMagick's
`convert`.

## Use

The test command, which CI runs through `.ci/run`, is:

    make test

It runs `signoff run signoff/svm_slice.toml --only lock,design,bench,coverage,mutants`
on cores 12 to 14 while the flow runs through detailed placement on cores 0
to 11 (12 threads, as in the layout runs) with the placed-design and
floorplan checks, then `signoff run --early` on the placed database, and
ends with a line `ci: N passed, N failed`.

`make signoff` rebuilds the layout from a clean checkout (`make final`: clock
tree, routing, the ECO stage on the routed database, fill and GDS), then runs
`signoff run signoff/svm_slice.toml` with every check in both modes beside
the hand-off views and every project check above, and ends with
`signoff: N passed, N failed`. `make signoff-record` does the same and
renews `runs/signoff.csv`. With the build folder of an earlier run, only the
stages whose inputs differ in content are built again. The flow takes 12
threads with `FLOW_CPUS=0-11 FLOW_THREADS=12` (8 by default). Run `base`
took about 2.5 hours to its routed database that way, most of it in detailed
routing, and the ECO of run `eco2` about 85 minutes, 69 of them in the route
of every net.

Other targets: `make function`, `make picture`, `make picture-final` and
`make picture-congestion` (which also write the pictures in `doc/`),
`make model` (Murphi models, outside CI), `make synth`, `make floorplan`,
`make place`, `make cts`, `make route`, `make eco` (the ECO again from the
saved routed database), `make views`, `make placed-drop`,
`make stage-report STAGE=5_1_grt` (slack of a saved stage at each corner),
`make power-estimate POWER_STAGE=4_cts` (the power report on a saved stage
with wire estimates from the placement, to judge a change before routing),
and each project check alone.
