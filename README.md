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

Layout figures come from run `eco`: the ECO stage (`make eco`) on the
routed database of run `base`, then fill, the final report and the GDS.
Run `base` was `make final` from an empty build folder, synthesis to
placement with inputs that are the same from `dfa97d2` to `03921dd`, and
the clock tree to detailed routing at `03921dd`. Sign-off figures come from
one `make signoff-record` in a clean checkout of `d2c50bb`, with the
build folder of those runs, so that only the stages whose inputs had changed
in content were built again (the fill, final report and GDS). The documents,
project checks and sign-off configuration are as of the commit that carries
this README.

The design is **not signed off**. The `make signoff-record` run took 56
minutes and ended `signoff: 6 passed, 3 failed`: `signoff run` gave
`SIGNOFF FAIL` with 24 checks passed, `slack` open, and `clocks` and
`electrical` failed, and the project's `check-final` and `power-report`
failed. `electrical` failed only because its pending row for slew had
nothing left to cover, and `clocks` on that and on port-register skew.
Every miss now stands in `signoff/pending` with its figure, and a run of
`slack`, `clocks` and `electrical` with that list reads `SIGNOFF PARTIAL`
(`electrical` passes, `slack` and `clocks` open).

RTL freeze is declared at commit `58c25bc` (RTL unchanged since). Die
outline: 184.61 x 238.79 um (44,082 um2), core 180.52 x 234.36 um
(42,307 um2), from the placement of runs `stitch` and `base`, which are the
same. Later RTL changes need a reason from a report, a review or a failing
test.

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
- The ECO stage on the routed database runs to the end (`runs/eco_base.rst`).
  From the routed database and its SPEF, one session moves the clock pins
  of late output lane gates up the tree and buffers clock pins with high
  slew, a second repairs slew, setup and hold, and a third routes. Against run
  `base`, setup went from -49.1 to -22.1 ps at SS (242 to 43 endpoints),
  data slew from 152 pins over to none, clock-pin slew from 91.8 ps to
  within 60 ps, and port registers over the skew limit from 535 to 5. The
  `ctrl_clk` to `clk` hold misses now meet (by 4.7 ps at FF).
- Saved stages are judged by the content of their inputs
  (`scripts/flow_stamps.py`), so a fresh checkout with the build folder of
  an earlier run builds only what its sources change.
- The ingest gate's setup miss (-56.9 ps after global route in run `stitch`)
  had a placement cause: its enable logic sat 200 um from the ICG. The
  clock-tree stage now moves the enable path of a gate that still fails
  beside it, with the other loads behind a buffer (run `cts-gate`). No RTL
  change was needed.
- Project checks on the final database and netlist: `check-m7`,
  `check-sources`, `check-xprop` (RTL, synthesised and final netlists) and
  `check-scan` (16 chains shifted through the final netlist) pass.
  `check-final` fails, see below.
- Static drop of the placed database with the bump feed points, as a
  vectorless estimate at TT (82.1 mW): 2.54% on VDD and 2.35% on VSS
  (`make placed-drop`, run `base`). Scaled to 1.25 times that power, VDD
  reads 3.2% against the 3% limit, so the grid has little margin on this
  estimate; sign-off's `ir` check judges the routed layout at the workload's
  power.
- Congestion map after global routing (`make picture-congestion`,
  `doc/congestion.png`): no overflow on any layer, M3 43.5%, M5 32.8%,
  M7 13.0%. The macros show as full because M1 to M4 are blocked over them.

Open:
- Setup: -22.1 ps at SS on 43 of 28,260 endpoints (-0.220 ns in all),
  worst from `u_write_queue/read_pointer[1]` to
  `g_bank[0].u_bank/write_data_q[9]`. The ECO's repair met setup with 5 ps
  of margin on the old wires, and its route of every net again moved these
  paths by more.
- Hold: -24.7 ps (SS), -19.7 ps (TT) and -20.5 ps (FF) on 57, 1 and 6
  endpoints. The worst is `scan_in[9]` to the first flop of chain 9, which is
  clocked 68 ps (TT) after the mean latency that the port budget counts from,
  and the rest are macro-to-capture paths in bank 6 (up to -6.5 ps).
- Port-register skew: 5 registers of 2,274 over 47.05 ps at SS (worst
  93.1 ps), 3 at TT and 2 at FF. All are first or last flops of scan chains,
  which become port registers through `scan_in` and `scan_out`. The chain
  stitch does not yet pick them by clock latency.
- `check-final` fails: 4 of the 15 `clk` chains trace short from `scan_in`,
  because the ECO's hold repair put 28 `HB4xp67` delay cells on scan paths.
  The flow's dont-use list bars those cells, but the ECO's sessions do not
  set it. `check-scan` shifts every chain through the same netlist and
  passes. The ECO's sessions now set the list (`flow/eco_common.tcl`, after
  run `eco`), so the next `make final` runs the ECO again; that run has not
  been made, and every figure here comes from run `eco`.
- Two-user power: 64.3% of full-load standard-cell power against 40%
  (idle 10.8% against 15% passes), from `make power-report` on the final
  netlist of run `eco` with extracted parasitics, as in run `base`. A
  breakdown of run `base` by unit (`runs/power_base.rst`) shows that the lane gates of the six zero users
  stay shut, and that the write path at the peak row rate and the read
  logic that all lanes share keep two-user power up. No change to the read
  side alone reaches 40%. The changes that the breakdown points to (zeroed
  carry data ahead of the rotations, coarser exponent-store gates, write
  registers gated per user) are RTL changes after freeze, with a new run
  from synthesis, and have not been made.
- The ECO's first detailed route, which keeps the old wires, stopped twice
  with `DRT-1231` on a scan pin of a bank flop that the ECO had not touched
  (`SE`, then `SI` of another flop), so its fallback of routing every net
  again along the kept global routes made the final database. The first
  attempt costs about 50 minutes before it stops, and the cause of the
  missing access point was not found.
- Mutant survivor: an inverted bit of the MBIST element register on the
  hold arm of its multiplexer (control mutant 97) survives the sign-off run
  of `eco`. In the run of `base`, `take` stuck at 1 in the normaliser's
  marker term (90) survived as well, and the sign-off command has now proved
  it equivalent itself. A third, `|compare_pipe` stuck at 1 in a bank's BIST
  gate enable, survived an earlier draw. 97 and the third were each put in a
  scratch copy of their module by hand from `mutants.csv` and compared with
  the original in a two-copy SBY proof with free inputs, which found no
  sequence that changes an output (the BIST address only while BIST drives
  the macros). A control of each proof with a real difference failed as it
  should. The proofs are not part of the repository, and the clock gate was
  modelled as a latch there, so they stay listed without a better test.
- CI took 1,720 s (29 minutes) at the last landing, against an aim of 20.
  `make flow-ci` and `make early` from an empty build folder at `d2c50bb`
  took 1,273 s on 7 cores, beside a sign-off run, and placed the design
  exactly as run `base` did (the same database hash).
  Its function checks alone took 2,218 s on 3 cores (bench and coverage
  1,430 s, mutants 786 s more), and the flow through placement takes about
  20 minutes at 8 threads, of which `place_vt.tcl`'s power recovery is 7.
- The locked limits set `cells = 100000`, which does not state the
  specification's planned size of about 50,000 cells; this is listed in
  `signoff/pending` until the lock is corrected.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Reads in every 8-cycle window at the peak row rate | at least 7 | 7 | bench `test=workload` |
| Read latency without contention | at most 6 cycles | 6 | bench `test=workload` |
| Strobe to commit at the peak row rate / in bursts | 12 / 33 cycles (stated) | within 12 / 33 at the ports | bench `test=versioning`, Murphi pipeline model |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off `mutants`, run `eco` |
| Coverage, lines / branches | 90% / 90% | 100% / 99.35% | sign-off `coverage`, run `eco` |
| Synthesised cells without buffers and ties | about 50,000 | 56,957 of 60,869 (`NORM_LANES` 16), 13,410 registers | `signoff --only size`, run `stitch` |
| Placed WNS at SS, 0.941 ns | no worse than -47 ps (trial) | -8.2 ps (TNS -70.4 ps) | `base` |
| SLVT share of cells | at most 25% | 21.1% after placement, 18.0% of 76,255 in the final database | `base`, `eco`, `make check-final` |
| Core utilisation of cells and macros at first synthesis | 46% | 46.1%, aspect 1.298 | `base` |
| `ctrl_clk` mean latency against `clk`, SS / FF | within 30 ps | -7.6 / -14.6 ps after the tree | `base` |
| Setup WNS at SS, global route / routed / after the ECO | 0 | -6.7 ps / -49.1 ps / -22.1 ps (43 endpoints) | `base`, `eco`, sign-off `slack` |
| Hold WNS after the ECO, SS / TT / FF | 0 | -24.7 / -19.7 / -20.5 ps (`scan_in[9]` to its chain's first flop; -16.9 / -15.9 / -19.9 ps in `base`) | `eco`, sign-off `slack` |
| Global-route overflow | 0 | 0 (M3 43.5% used) | `base` |
| Router violations | 0 | 0 after 7 iterations of the ECO's route of every net | `eco`, sign-off `routing` |
| Idle / two-user standard-cell power of full load | at most 15% / 40% | 10.8% / 64.3% | `make power-report`, run `eco` |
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
on cores 8 to 14 while the flow runs through detailed placement on cores 0 to
7 with the placed-design and floorplan checks, then `signoff run --early` on
the placed database, and ends with a line `ci: N passed, N failed`.

`make signoff` rebuilds the layout from a clean checkout (`make final`: clock
tree, routing, the ECO stage on the routed database, fill and GDS), then runs
`signoff run signoff/svm_slice.toml` with every check in both modes beside
the hand-off views and every project check above, and ends with
`signoff: N passed, N failed`. `make signoff-record` does the same and
renews `runs/signoff.csv`. With the build folder of an earlier run, only the
stages whose inputs differ in content are built again. The flow takes 12
threads with `FLOW_CPUS=0-11 FLOW_THREADS=12` (8 by default). Run `base`
took about 2.5 hours to its routed database that way, most of it in detailed
routing, and the ECO of run `eco` about 2 hours: 5 minutes for extraction, clock edits
and repair, 40 minutes in the route that keeps the old wires until it
stopped, 78 minutes in the route of every net, and 2 minutes of extraction.

Other targets: `make function`, `make picture`, `make picture-final` and
`make picture-congestion` (which also write the pictures in `doc/`),
`make model` (Murphi models, outside CI), `make synth`, `make floorplan`,
`make place`, `make cts`, `make route`, `make eco` (the ECO again from the
saved routed database), `make views`, `make placed-drop`,
`make stage-report STAGE=5_1_grt` (slack of a saved stage at each corner),
and each project check alone.
