# Diffa-CAE

Diffa-CAE is a recursive edge-aware stereo cost aggregation engine, hardened
as a flat ASAP7 block (`diffa_cae`) for 1.0 GHz at the slow corner (SS,
0.63 V, 100 C). It filters 16 disparity costs per pixel with three banks of
first-order recursive filters steered by the edges of a guide image, at one
pixel per cycle in each of two passes, and picks the local winner. An
AHB-Lite register block on a 400 MHz fabric clock holds the configuration.
Eight single-port SRAM macros hold the row reversal buffer, the column state
and the previous guide row.

![Routed block](doc/layout.png)

The picture shows the routed block of run 05: the macro row along the north
edge, the datapath below it, the input stream on the west edge, the output
stream on the east edge and the AHB, clock and scan pins on the south edge.

## Status

**Not signed off.** The last full sign-off run, run 05 on commit b633474,
ended in SIGNOFF FAIL with 27 checks passed and two failed, slack and
record:

- slack: hold in the `shift` mode misses by 39.7 ps at SS on five paths
  from `scan_in` ports to the first flop of their chains. The flow repaired
  hold in `func` only. The fix (hold repair of the scan ports in
  `flow/cts_repair.tcl`) is committed but has not been run. The miss stands
  in `signoff/pending` with its figures.
- record: `runs/signoff.csv` did not exist. It was then written from the
  same database with `--record`, so later runs are compared with run 05.

Closed in run 05: bench,
gatesim on both netlists from random and all-ones starts, coverage, mutants,
equiv, rtl, structure, crossings, placement, macros, grid, routing (0
violations), power, ir, drc, lvs, corners, parasitics, clocks, electrical,
sdc, constrained, exceptions and goals. See
[runs/05_second_route.rst](runs/05_second_route.rst) and the table of runs
in [runs/index.rst](runs/index.rst).

The RTL is frozen at commit 787dd04, with the outline fixed at 201.960 x
151.470 um (doc/plan.rst, section 9). Figures below come from run 05
(commit b633474) unless a row names another run.

## Targets and results

The targets of the specification are compared with the measured results in
the following table. SRAM figures rest on typical-only abstract models and
are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS in `func` | 1.0 GHz, slack >= 0 | +22.6 ps | 05 |
| Setup at FF in `func` | >= 0 | +187.2 ps | 05 |
| Hold at SS and FF in `func` | >= 0 | +22.8 ps, +7.4 ps | 05 |
| Hold in `shift` | >= 0 | -39.7 ps at SS (5 scan input paths) | 05 |
| Throughput | 1000 pixels per kcycle | 1000 | bench `workload` |
| Bit-exact against the model | every beat | 12 of 12 runs pass, RTL and both netlists | 05 |
| Cells | about 52,000 (at most 104,000) | 37,963 synthesized | 05 |
| SLVT share | <= 25% | 13.4% after repair | CI, `make check-floorplan` |
| Outline | 4:3, 52% at first floorplan | 201.960 x 151.470 um, 51.9% | 05 |
| Utilization after routing | | 57.2% | 05 |
| Static IR drop per rail | <= 3% | 2.58% (estimate) | 05 |
| Power, workload | | 80.2 mW, 66.7 mW of it SRAM (estimate) | 05 |
| DRC | no marker beyond a stock block's | 0 | 05 |
| LVS | clean | clean | 05 |
| Router violations | 0 | 0 | 05 |
| Clock slew at TT | <= 60 ps | 41.2 ps | 05 |
| Clock skew, insertion at SS | | 88 ps, 301 ps | 05 |
| Port register skew | <= 30 ps | 27 ps | 05 |
| Scan | 16 chains, balanced within 1 | 16 of 406 or 407 flops | CI, `make check-floorplan` |
| Every third M7 track free | no block metal | 1052 tracks, 0 shapes | CI, `make check-floorplan` |
| Coverage, lines and branches | >= 90% | passes | 05 |
| Mutants | 26 of 30, 14 of 20 | pass, 1 survivor left | CI |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/cells` and `rtl/mem` hold the clock-gate, synchronizer and SRAM wrappers |
| `tb/` | the self-checking testbench and the simulation models of the SRAMs and the clock gate |
| `model/` | the bit-exact Python reference model, its tests and the vector generator |
| `tests/cases/` | vectors written by `model/gen_vectors.py` |
| `tests/xcheck/`, `tests/scansim/` | the four-state reset check and the scan shift simulation |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow/backend.mk` |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | the table of runs and a record of each run that decided something |

## Use

    make ci          # test command: model, bench, coverage, mutants, four-state check,
                     # flow through placement and repair, floorplan check, early sign-off
    make gds         # the flow to build/final/diffa_cae.gds
    make signoff     # the flow to GDS, signoff with every check, and the project's own checks

`build/` holds every product and can be a link to a cache folder. The flow
needs OpenROAD, Yosys with `read_slang`, OpenSTA, Verilator, Icarus
Verilog, KLayout, ImageMagick (for `make picture`), Python 3 with pytest,
and the `signoff` command, the project's sign-off tool. The ASAP7 platform
files are used where they lie under `$FLOW_HOME/platforms/asap7`.
