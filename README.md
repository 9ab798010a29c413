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

The picture shows the routed block of run 04: the macro row along the north
edge, the datapath below it, the input stream on the west edge, the output
stream on the east edge and the AHB, clock and scan pins on the south edge.

## Status

**Not signed off.** The last full sign-off run (run 04) ended in SIGNOFF FAIL.
Its failures and the fixes made since are listed in
[runs/04_first_route.rst](runs/04_first_route.rst). Open items stand in
`signoff/pending` with their figures.

The RTL is frozen at commit 787dd04, with the outline fixed at 201.960 x
151.470 um (doc/plan.rst, section 9). Figures below come from run 04
(scripts of commit a1c7b91 before its fixes, RTL of commit 88e7bcd), except
where a row names another run.

## Targets and results

The targets of the specification are compared with the measured results in
the following table. SRAM figures rest on typical-only abstract models and
are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS in `func` | 1.0 GHz, slack >= 0 | +19.0 ps | 04 |
| Hold at SS and FF, `func` | >= 0 | +13.4 ps, +4.6 ps | 04 |
| Hold, `shift` | >= 0 | -58.6 ps (rst_n) | 04 |
| Throughput | 1000 pixels per kcycle | 1000 | bench `workload` |
| Bit-exact against the model | every beat | 12 of 12 runs pass | bench |
| Cells | about 52,000 (at most 104,000) | 37,855 synthesized | 01 |
| SLVT share | <= 25% | 13.4% after repair | 05 placement |
| Outline | 4:3, 52% at first floorplan | 201.960 x 151.470 um, 51.9% | 03 |
| Static IR drop per rail | <= 3% | 2.59% (estimate) | 04 |
| Power, workload | | 80.5 mW, 66.7 mW of it SRAM (estimate) | 04 |
| DRC | no marker beyond a stock block's | 0 | 04 |
| LVS | clean | clean | 04 |
| Router violations | 0 | 2 | 04 |
| Clock slew at TT | <= 60 ps | 84.5 ps | 04 |
| Slew at SS | <= 320 ps | 437 ps on 64 pins | 04 |
| Scan | 16 chains, balanced within 1 | 16 of 408 flops | 03 |
| Coverage, lines and branches | >= 90% | passes | CI |
| Mutants | 26 of 30, 14 of 20 | pass, 2 survivors | CI |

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
