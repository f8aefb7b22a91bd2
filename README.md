# Sicamous-SVM

Sicamous-SVM is the steering-vector memory slice of a 64-antenna, 16-layer
massive-MIMO radio unit. One slice, `svm_slice`, holds the channel estimates of
16 antennas by 8 users over 32 subcarrier groups for the committed slot and the
next one, in eight 256x128 SRAM macros, and returns them to the matrix-inversion
engine as 1,024-bit row or column vectors with a fixed six-cycle latency. It is
built in ASAP7 for 1.0625 GHz at SS with OpenROAD-flow-scripts and the
project's own Tcl.

![Routed svm_slice: two rows of four macros in facing pairs, write side west, read side east; signal wires shown, fill and supplies hidden](doc/routed.png)

The picture is the final database of run `balance`, routed with no ECO round
(runs, Run balance). Its global-route congestion map is in `doc/congestion.png`.

## Status

The design is **not signed off**, and release 1.0 is not cut.

The last sign-off on record is run `balance`: `ECO_ROUNDS=0 make
signoff-record` at `35d8085`, with synthesis to detailed routing built from
an empty build folder at `ddb10e9`, on the routed database with no ECO
round. Result: `SIGNOFF FAIL`, 25 checks passed; `clocks` fails (clock-pin
slew and port registers); `slack` and `electrical` are open; `make
power-report` fails on the two-user ratio (41.3%). The figures below come
from that run.

The flow has changed since (runs, Run leaves): leaf clock buffers are placed
amid their registers, port subtrees are held 20 ps early and within 32 ps of
the mean, the scan inputs carry 25 ps more hold in the flow's SDC, the
global-route repair runs in the flow's own hook with a bounded hold pass,
and the ECO's route destroys the clock wires too. Run `leaves` tried these
from an empty build folder and stopped twice in the stock global-route hold
repair, which never ended once an endpoint was left that it could not mend.
No full run of the current flow has reached sign-off.

Closed:
- RTL of every unit at full size, a testbench of twelve runs written from
  the specification, coverage and mutants in CI, and proofs that the three
  surviving faults cannot be seen at the ports (Proofs of the surviving faults).
- Static drop: run `balance` drops 1.53% on VDD and 1.77% on VSS at 89.7 mW
  of full load, against 2.4% (M9 straps of 2 um every 3.125 um, M8 of
  1.8 um; runs, Static drop by layer).
- The global route's estimate follows extraction: 4.9 ps optimistic on
  average over the 200 worst endpoints of run `final`, 155 within 10 ps
  (`flow/parasitics.tcl`); the repair margin before routing is 15 ps.
- `ctrl_clk` latency: -19.9 / -0.6 ps from the `clk` mean at SS / FF on run
  `balance`'s final database (`make check-latency`, within 30 ps).
- Hand-off views: `make views` builds GDS, LEF (M7 reserved tracks left
  open), Liberty at SS, TT and FF (one session a corner), the netlist, SPEF
  and an SDC for each mode, and checks them (built on run `balance`).
- Memory BIST on the final netlist: all eight banks pass in 2,585 cycles
  with six March elements, and planted faults are reported as exactly
  their banks (run `balance`; record of run `final` in runs, Memory BIST on
  the final netlist).

Open:
- The ECO. Its route of the changed nets stopped on DRT-1231 in every run
  that tried it, at a scan enable or scan input pin of an `SDFHx1`. Each
  round now routes every net again, which takes about as long as the first
  detailed route (not yet run with the clock wires destroyed too).
- Timing of run `balance` before the ECO: setup -3.9 ps at SS (4
  endpoints); hold -11.0 / -9.8 / -15.9 ps at SS / TT / FF, every worst path
  from a `scan_in` port into a scan input pin; 90 data pins over 320 ps at
  SS (worst 395.7 ps).
- Clocks of run `balance` before the ECO: 64 clock pins over 60 ps at TT
  (80.65 ps, leaf buffers across a macro from their registers); 16 port
  registers over 47.05 ps (arbiter request registers, 61.1 ps early).
- Two-user power: 41.3% of full load on run `balance`'s netlist, against
  40%; idle 10.3%. Of the 10.47 mW at two users, 1.12 mW is the balance
  buffers ahead of the clock gates, which toggle in every workload.
- Release 1.0 needs one clean `make signoff` that passes; the integration
  notes and the power report still quote run `final`.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Reads in every 8-cycle window at the peak row rate | at least 7 | 7 | bench `test=workload`, this commit |
| Read latency without contention | at most 6 cycles | 6 | bench `test=workload`, this commit |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 30 of 30, 17 of 20; the three survivors proved equivalent at the ports | `make function`, `make prove-survivors`, this commit |
| Coverage, lines / branches | 90% / 90% | 100% / 99.46% | `make function`, this commit |
| Synthesised cells | about 50,000 | 60,939 (sign-off `size`) | `balance` |
| Core utilisation at first synthesis | 46% | 46.5%, aspect 1.298 | `final` |
| Die area | at most 44,082 um2 | 44,082 um2 (184.606 x 238.788 um) | `flow/config.mk` |
| `ctrl_clk` mean latency against `clk`, SS / FF | within 30 ps | -19.9 / -0.6 ps | `make check-latency`, `balance` |
| Setup WNS at SS | 0 | -3.9 ps (4 endpoints), no ECO round | sign-off `slack`, `balance` |
| Hold WNS, SS / TT / FF | 0 | -11.0 / -9.8 / -15.9 ps, no ECO round | sign-off `slack`, `balance` |
| Hold buffers, tree / global route | none stated | 4,346 / 362 | `balance` |
| Global-route overflow | 0 | 0 (M3 47.8%) | `balance` |
| Router violations | 0 | 0 | sign-off `routing`, `balance` |
| Idle / two-user standard-cell power of full load | at most 15% / 40% | 10.3% / 41.3% | `make power-report`, `balance` |
| Full-load power at TT | none stated | 25.3 mW cells, 57.2 mW with 6.4 macros on (estimate) | `make power-report`, `balance` |
| Static drop at full load | 2.4% per rail (3% at 1.25 times full load) | VDD 1.53%, VSS 1.77% at 89.7 mW (estimate) | sign-off `ir`, `balance` |
| Clock-pin slew at TT | at most 60 ps | 80.65 ps, 64 pins over, no ECO round (none over after one round in `final`) | sign-off `clocks`, `balance` |
| Port registers against the mean clock latency | 47.05 ps | 16 of 2,280 over, worst 61.1 ps at SS, no ECO round | sign-off `clocks`, `balance` |
| Data slew | Liberty's 320 ps | 395.7 ps, 90 pins over at SS, no ECO round | sign-off `electrical`, `balance` |
| DRC / LVS | no class beyond a stock block's | pass / pass | sign-off `drc`, `lvs`, `balance` |
| Gate simulation, BIST included | every run on both netlists | 24 of 24 | sign-off `gatesim`, `balance` |
| Memory BIST on the final netlist | all eight macros, a planted fault found | 2,585 cycles, 6 March elements, all pass; planted faults reported as their banks | `make bist-record`, `balance` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL (25 passed) | `make signoff-record`, `balance` |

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
failed`. `.ci/run` from a clean clone of `1b07a7a` with no home folder and
nothing else running passed its four steps in 24 min 32 s (21 min 8 s at
`e7e8185`, 19 min 23 s at `0ac943d`). Beside a flow run it takes longer:
31 min 3 s at `13fefcd`, with the flow's clock tree and global route on the
same cores.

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
