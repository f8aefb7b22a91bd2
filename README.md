# Sicamous-SVM

Sicamous-SVM is the steering-vector memory slice of a 64-antenna, 16-layer
massive-MIMO radio unit. One slice, `svm_slice`, holds the channel estimates of
16 antennas by 8 users over 32 subcarrier groups for the committed slot and the
next one, in eight 256x128 SRAM macros, and returns them to the matrix-inversion
engine as 1,024-bit row or column vectors with a fixed six-cycle latency. It is
built in ASAP7 for 1.0625 GHz at SS with OpenROAD-flow-scripts and the
project's own Tcl.

![Routed svm_slice: two rows of four macros in facing pairs, write side west, read side east; signal wires shown, fill and supplies hidden](doc/routed.png)

The picture is the final database of run `final` after one ECO round (runs, Run final). Its
global-route congestion map is in `doc/congestion.png`.

## Status

The design is **not signed off**, and release 1.0 is not cut.

The last complete sign-off on record is run `release`, one `make
signoff-record` from a clean checkout of `5e3cac8` (RTL of `59133c1`):
`SIGNOFF FAIL`. The RTL of this commit is `075dd45`.

Run `final` built this RTL from synthesis with the flow of `2816340` and the
ECO stage of `94d6c32` (runs, Run final). Its ECO's route of the changed
nets stopped after 55 minutes on a scan input pin without access
(DRT-1231), the fallback route of every net took 63 minutes, and the stage
was stopped by hand after its first round. The round-1 database was
finished by hand and read with `signoff run --out`, not recorded:
`SIGNOFF FAIL`, 24 checks passed, and what fails is timing after the route
of every net (setup -7.6 ps, hold down to -37.9 ps at SS), two late port
registers and one data pin's slew; `record` fails because the reading's
figures are not those of the recorded run. The static drop and the
clock-pin slew pass, so their pending rows are removed. Figures below
marked `final` come from that reading, in the clone at `94d6c32`. A `make final` from this commit runs the ECO
in up to four rounds and builds a different database.

Closed:
- RTL of every unit at full size, a testbench of twelve runs written from
  the specification, coverage and mutants in CI, and proofs that the three
  surviving faults cannot be seen at the ports (Proofs of the surviving faults).
- Static drop: with M9 straps of 2 um every 3.125 um and M8 straps of
  1.8 um, run `final` drops 1.48% on VDD and 1.60% on VSS at 89.0 mW of
  full load, against 2.4% (2.48% with the first grid; runs, Static drop by
  layer).
- The global route's estimate follows extraction: 4.9 ps optimistic on
  average over the 200 worst endpoints of run `final`, 155 within 10 ps
  (`flow/parasitics.tcl`); the repair margin before routing is 15 ps.
- Power on run `final`'s final netlist: idle 7.0% and two users 39.2% of
  full load (at most 15% and 40%), `make power-report`.
- `ctrl_clk` latency: -8.0 / 1.8 ps from the `clk` mean at SS / FF on run
  `final`'s final database (`make check-latency`, within 30 ps); no clock
  pin over 60 ps at TT.
- Hand-off views: `make views` builds GDS, LEF (M7 reserved tracks left
  open), Liberty at SS, TT and FF, the netlist, SPEF and an SDC for each
  mode, and checks them (built on run `final`).
- Memory BIST on run `final`'s final netlist: all eight banks pass in 2,585
  cycles with six March elements; planted faults are reported as exactly
  their banks (runs, Memory BIST on the final netlist, from `make
  bist-record`).

Open:
- The ECO's route of the changed nets. It no longer routes scan enable nets
  again, but in run `final` it stopped on `SI` of an unchanged scan flop
  once an optimisation pass had ripped up its wires; every pin that has
  stopped it is `SE` or `SI` of an `SDFHx1`. The fallback route of every net moves hold that the repair had
  met (run `final`: -37.9 ps at SS after +1.0 ps in the repair's view), and
  each route takes about an hour.
- Setup and hold (run `final` after one ECO round: -7.6 ps; -37.9 / -4.5 /
  -10.1 ps at SS / TT / FF) and one data pin at 337.6 ps against 320 ps.
- Port rule: 2 late bank write-data registers over 47.05 ps in run `final`.
- Hold buffers: 5,682 at the clock tree and 713 at global route in run
  `final`. A trial from its placement that balances the gate subtrees down
  and holds the port subtrees 34 ps early cut them to 4,346 and 362 (runs,
  Hold buffers at the clock tree); it is not yet in the flow.
- Release 1.0 needs one clean `make signoff` that passes; until then the
  integration notes and the power report quote run `final`'s reading.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Reads in every 8-cycle window at the peak row rate | at least 7 | 7 | bench `test=workload`, this commit |
| Read latency without contention | at most 6 cycles | 6 | bench `test=workload`, this commit |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 30 of 30, 17 of 20; the three survivors proved equivalent at the ports | `make function`, `make prove-survivors`, this commit |
| Coverage, lines / branches | 90% / 90% | 100% / 99.46% | `make function`, this commit |
| Synthesised cells | about 50,000 | 60,939 (sign-off `size`) | `final` |
| Core utilisation at first synthesis | 46% | 46.5%, aspect 1.298 | `final` |
| Die area | at most 44,082 um2 | 44,082 um2 (184.606 x 238.788 um) | `flow/config.mk` |
| `ctrl_clk` mean latency against `clk`, SS / FF | within 30 ps | -8.0 / 1.8 ps | `make check-latency`, `final` |
| Setup WNS at SS | 0 | -7.6 ps (6 endpoints) after one ECO round; -24.0 ps in `release` | sign-off `slack`, `final` |
| Hold WNS, SS / TT / FF | 0 | -37.9 / -4.5 / -10.1 ps after one ECO round | sign-off `slack`, `final` |
| Global-route overflow | 0 | 0 (M3 46.8%) | `final` |
| Router violations | 0 | 0 | sign-off `routing`, `final` |
| Idle / two-user standard-cell power of full load | at most 15% / 40% | 7.0% / 39.2% | `make power-report`, `final` |
| Full-load power at TT | none stated | 24.5 mW cells, 56.4 mW with 6.4 macros on (estimate) | `make power-report`, `final` |
| Static drop at full load | 2.4% per rail (3% at 1.25 times full load) | VDD 1.48%, VSS 1.60% at 89.0 mW (estimate) | sign-off `ir`, `final` |
| Clock-pin slew at TT | at most 60 ps | none over | sign-off `clocks`, `final` |
| Port registers against the mean clock latency | 47.05 ps | 2 of 2,280 over, worst 97.1 ps at SS | sign-off `clocks`, `final` |
| Data slew | Liberty's 320 ps | 337.6 ps on one pin | sign-off `electrical`, `final` |
| DRC / LVS | no class beyond a stock block's | pass / pass | sign-off `drc`, `lvs`, `final` |
| Gate simulation, BIST included | every run on both netlists | 24 of 24 | sign-off `gatesim`, `final` |
| Memory BIST on the final netlist | all eight macros, a planted fault found | 2,585 cycles, 6 March elements, all pass; planted faults reported as banks 2 and 5, and as all eight | `make bist-record`, `final` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL (24 passed) | `signoff run --out`, `final`, not recorded; `release` is the last record |

## Project checks

These stand beside the sign-off command, which judges everything else. Each
was seen to fail on a damaged input.

| Target | What it checks |
|---|---|
| `make check-xprop` | Four-state Icarus run of the RTL and of the synthesised and final netlists after both resets: no ready, valid or response output is unknown, and AXI accesses return the expected data. |
| `make check-scan` | The 16 chains of the placed database shifted through the final netlist at 100 MHz: each returns its pattern after exactly its length. |
| `make check-latency` | The mean `clk` and `ctrl_clk` latencies at the registers of the final database, at SS and FF, within 30 ps. |
| `make power-report` | Idle, two-user and full-load power of the final netlist from the testbench's activity, by unit, against 15% and 40% of full load (Power of svm_slice). |
| `make check-final` | The final database against the floorplan and scan targets: SLVT share, utilisation, macros, halos, taps, pins, layers, reserved M7 tracks and chains. |
| `make check-m7` | No shape on a reserved M7 track and no signal on M8 or M9. |
| `make check-sources` | The feed points of the sign-off configuration equal those of the built grid. |
| `make check-views` | Every hand-off view present and not empty; the LEF's pins on their edges, obstructions on M1 to M9 and the reserved M7 tracks open (run by `make views`). |
| `make bist-record` | The memory BIST record of the final netlist from sign-off's gate simulation: every bank passes without a fault, and exactly the planted banks fail with one. |
| `make prove-survivors` | Proofs that the surviving faults of sign-off's `mutants` check cannot be seen at the ports (Proofs of the surviving faults). |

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
nothing else running passed its four steps in 19 min 23 s; from a clean
clone of `5da75e8`, beside run `final`'s route, in 37 min 29 s.

`make signoff` rebuilds the layout (`make final`: synthesis to routing, the
ECO stage, fill and GDS), then runs `signoff run signoff/svm_slice.toml`
with every check in both modes beside the hand-off views (`make views`) and
the project checks and the BIST record (`make bist-record`), and ends with
`signoff: N passed, N failed`. `make signoff-record` also renews
`runs/signoff.csv`, and `make paths RUN=name` writes the worst path of each
mode, corner and check from the last sign-off as `runs/paths_name.rst`. The flow takes 12 threads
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
