# Sicamous-SVM

Sicamous-SVM is the steering-vector memory slice of a 64-antenna, 16-layer
massive-MIMO radio unit. One slice, `svm_slice`, holds the channel estimates of
16 antennas by 8 users over 32 subcarrier groups for the committed slot and the
next one, in eight 256x128 SRAM macros, and returns them to the matrix-inversion
engine as 1,024-bit row or column vectors with a fixed six-cycle latency. It is
built in ASAP7 for 1.0625 GHz at SS with OpenROAD-flow-scripts and the
project's own Tcl.

![Routed svm_slice: two rows of four macros in facing pairs, write side west, read side east; signal wires shown, fill and supplies hidden](doc/routed.png)

The picture is the final database of run `release` (`runs/release.rst`).

## Status

The design is **not signed off**. The last complete sign-off is run
`release`, one `make signoff-record` from a clean checkout of `5e3cac8`
(RTL of `59133c1`): `SIGNOFF FAIL`, 26 checks passed, `slack` open and
`clocks` failed. Its figures below are marked `release`.

The RTL of this commit is `075dd45`. Run `close` rebuilt it with the flow of
`fb9b78c` through detailed routing and the new ECO stage
(`runs/close.rst`). The ECO's clock edits and repair worked on the
extracted wires, but each of four routes of the changed nets stopped on a
pin without access (DRT-1231), so the ECO failed and run `close` ended with
the routed database before the ECO: setup -42.6 ps at SS and hold -22.6 /
-20.8 / -21.5 ps at SS / TT / FF on extracted wires. It was not signed off.

This commit's flow differs from run `close` in two ways that no run has yet
built: the parasitic estimates of every stage now follow extraction
(`flow/parasitics.tcl`), and the ECO routes every signal net when the route
of its changed nets fails. A `make final` from this
commit therefore rebuilds from synthesis. Every miss stands in
`signoff/pending` with its figure.

Closed:
- RTL of every unit at full size, a testbench of twelve runs written from
  the specification, coverage and mutants in CI, and proofs that the three
  surviving faults cannot be seen at the ports (`doc/proofs.rst`).
- A clean checkout rebuilds everything from synthesis to GDS, the hand-off
  views and every check with `make signoff` (run `release`, 3 h 28 min to
  GDS at 12 threads, and 22 minutes of checks). Stages are judged by the
  content of their inputs, so an earlier build folder is reused where it
  still holds.
- Sign-off of run `release` passes `drc`, `lvs`, `routing`, `electrical`,
  `gatesim` (BIST included), `equiv`, `rtl`, `structure`, `crossings`,
  `mutants`, `coverage`, `bench` and the rest (`antenna` not applicable),
  and the project's checks but `power-report` pass on it.
- The full-load workload reads every user on every read (design review C1),
  and the two power ratios, sign-off's `power` figure and the static drop
  have been measured against it again.
- The ECO's clock edits and repair work in rounds on extracted wires
  (design review C3 to C5 and C7, round 1 of run `close`): clock edits with
  slew guards, delay buffers for early port registers and a `ctrl_clk` root
  balanced again, then setup and hold repair at SS, TT and FF.
- The `ctrl_clk` root buffers stand at the `ctrl_clk` port, and `make
  check-latency` reads the two mean latencies on the final database at SS
  and FF: 4.5 / 7.7 ps in run `close` (it fails on run `release`, 57.2 ps).
- Two-user power of the current RTL is 39.0% of full load on the final
  netlist of run `close` (before the ECO), against 40%, and idle 6.9%
  (`doc/power.rst`).

Open:
- Setup and hold (run `release`: -24.0 ps, hold to -7.2 ps at FF). Run
  `close` read -42.6 ps of setup after detailed routing, where the global
  route's view had read +29.2 ps. The cause is the global route's parasitic
  estimate (design review C2): per-unit RC, the extractor's far-end
  capacitance and via chains on wide select nets. `flow/parasitics.tcl`
  brings the estimate to within 7 ps of extraction on the 200 worst
  endpoints of run `release` (mean). On the same placement and tree as run
  `close`, the global route now reads -41.1 ps before repair, against
  -19.3 ps with the kit's values (run `next`, stopped in its repair); the
  30 ps repair margin stays until a routed run confirms the agreement.
- The ECO's route of the changed nets stopped on scan pins of flops in all
  four attempts of run `close` (DRT-1231), in the first pass and in the
  second optimisation pass. The stage now routes every net when that
  happens, which moves the worst paths by about 20 ps (run `release`), so a
  second round repairs on the result.
- About 6,500 hold buffers at the clock tree and global route (design review
  C6). 59% pad input-port paths into the ingest registers, where the 5%
  derate on the latency has no common path; about 1,800 follow skew between
  gate subtrees (`runs/hold_buffers.rst`). The tree is not yet changed.
- Static drop: with the full-load workload, run `close`'s layout drops
  2.48% on VDD at 88.9 mW, and run `release`'s 2.44% on VDD and 2.49% on
  VSS, against 2.4%. The grid must be strengthened.
- Clock-pin slew (69.8 ps on 2 pins) and port registers (5 over at SS) in
  run `release`, addressed by the ECO's clock edits, with no routed result
  yet.
- Two-user power after the ECO, which adds buffers: 39.0% leaves 1% of
  margin.
- The hand-off views, the BIST record on a final netlist and the integration
  notes' figures come from the release run, which is still to be made.

## Targets

Figures come from run `release` unless the last column names run `close`
(the current RTL) or the bench at this commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Reads in every 8-cycle window at the peak row rate | at least 7 | 7 | bench `test=workload`, this commit |
| Read latency without contention | at most 6 cycles | 6 | bench `test=workload`, this commit |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 30 of 30, 17 of 20; the three survivors proved equivalent at the ports | `make function`, `make prove-survivors`, this commit |
| Coverage, lines / branches | 90% / 90% | 100% / 99.46% | `make function`, this commit |
| Synthesised cells without buffers and ties | about 50,000 | 56,564 of 60,947 | sign-off `size`, run `held` (RTL of this commit) |
| SLVT share of cells | at most 25% | 17.0% of 81,210 | `make check-final` |
| Core utilisation at first synthesis | 46% | 46.1%, aspect 1.298 | run `base` |
| Die area | at most 44,082 um2 | 44,082 um2 (184.606 x 238.788 um) | `flow/config.mk` |
| `ctrl_clk` mean latency against `clk`, SS / FF | within 30 ps | 4.5 / 7.7 ps (`close`); 57.2 / 23.4 ps (`release`) | `make check-latency` |
| Setup WNS at SS | 0 | -24.0 ps (57 endpoints); -42.6 ps before the ECO (`close`) | sign-off `slack`; ECO extraction of `close` |
| Hold WNS, SS / TT / FF | 0 | -2.0 / -1.5 / -7.2 ps; -22.6 / -20.8 / -21.5 ps before the ECO (`close`) | sign-off `slack`; ECO extraction of `close` |
| Global-route overflow | 0 | 0 (M3 47.2%) | `close` |
| Router violations | 0 | 0 | sign-off `routing`; route of `close` |
| Idle / two-user standard-cell power of full load | at most 15% / 40% | 6.9% / 39.0% (this RTL, final netlist of `close`, before the ECO); 6.6% / 49.8% (RTL of `release`) | `make power-report` |
| Full-load power at TT | none stated | 24.4 mW cells, 56.3 mW with 6.4 macros on (estimate) | `make power-report`, `close` |
| Static drop at full load | 2.4% per rail (3% at 1.25 times full load) | VDD 2.48% at 88.9 mW, VSS within (`close`); VDD 2.44%, VSS 2.49% at 89.7 mW (`release` layout) (estimates) | sign-off `power,ir` with the full-load workload of this commit |
| Clock-pin slew at TT | at most 60 ps | 69.8 ps on 2 of 13,481 pins | sign-off `clocks` |
| Port registers against the mean clock latency | 47.05 ps | 65.9 ps at SS, 5 of 2,284 over | sign-off `clocks` |
| Data slew | Liberty's 320 ps | 313.4 ps | sign-off `electrical` |
| DRC / LVS | no class beyond a stock block's | 0 judged / pass | sign-off `drc`, `lvs` |
| Gate simulation, BIST included | every run on both netlists | 24 of 24 | sign-off `gatesim` |
| Memory BIST (bench) | all eight macros, a planted fault found | 2,585 cycles, 6 March elements, all pass; stuck bit in bank 5 and coupling in bank 2 reported as banks 2 and 5 failed | bench `test=bist`, `test=bist_fault`, this commit (RTL) |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 26 passed; `slack` open; `clocks` failed | `make signoff-record` |

## Project checks

These stand beside the sign-off command, which judges everything else. Each
was seen to fail on a damaged input.

| Target | What it checks |
|---|---|
| `make check-xprop` | Four-state Icarus run of the RTL and of the synthesised and final netlists after both resets: no ready, valid or response output is unknown, and AXI accesses return the expected data. |
| `make check-scan` | The 16 chains of the placed database shifted through the final netlist at 100 MHz: each returns its pattern after exactly its length. |
| `make check-latency` | The mean `clk` and `ctrl_clk` latencies at the registers of the final database, at SS and FF, within 30 ps. |
| `make power-report` | Idle, two-user and full-load power of the final netlist from the testbench's activity, by unit, against 15% and 40% of full load (`doc/power.rst`). |
| `make check-final` | The final database against the floorplan and scan targets: SLVT share, utilisation, macros, halos, taps, pins, layers, reserved M7 tracks and chains. |
| `make check-m7` | No shape on a reserved M7 track and no signal on M8 or M9. |
| `make check-sources` | The feed points of the sign-off configuration equal those of the built grid. |
| `make prove-survivors` | Proofs that the surviving faults of sign-off's `mutants` check cannot be seen at the ports (`doc/proofs.rst`). |

The static drop is sign-off's own `ir` check at full-load power against
2.4% per rail. The block is one level, so there is no flat-timing script.
The SDC sets no clock-path slew limit, so sign-off's `clocks` check holds
the clock pins (60 ps at TT).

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
and then `make prove-survivors` on cores 12 to 14, while the flow runs
through detailed placement on cores 0 to 11 with the placed-design and
floorplan checks and `signoff run --early`. It ends with `ci: N passed, N
failed`. `.ci/run` from a clean clone of `0ac943d` with no home folder and
nothing else running passed its four steps in 19 min 23 s.

`make signoff` rebuilds the layout (`make final`: synthesis to routing, the
ECO stage, fill and GDS), then runs `signoff run signoff/svm_slice.toml`
with every check in both modes beside the hand-off views (`make views`) and
the project checks, and ends with `signoff: N passed, N failed`. `make
signoff-record` also renews `runs/signoff.csv`. The flow takes 12 threads
with `FLOW_CPUS=0-11 FLOW_THREADS=12`. Sign-off compares the locked limits
only where it finds them beside the checkout.

Other targets: `make function`, `make synth`, `floorplan`, `place`, `cts`,
`grt`, `route`, `eco`, `views`, `placed-drop`, `stage-report STAGE=5_1_grt`,
`power-estimate POWER_STAGE=4_cts`, `picture`, `picture-final`,
`picture-congestion`, `model` and each project check alone.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`svm_slice` is the top) |
| `tb/` | Testbench, the project's macro model and the benches of the project checks |
| `model/` | Murphi models of the versioning protocol and the Python reference model |
| `tests/cases/` | Vectors generated by `model/gen_cases.py` |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's SDC |
| `flow/` | ORFS configuration and the hook scripts of each stage |
| `scripts/` | CI and sign-off drivers and the project's own checks |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface specification, integration notes, power, review table, proofs, pictures |
| `runs/` | Table of runs, the record of each run that decided something, and `signoff.csv` |
| `formal/` | Proofs of the surviving faults and their driver |
