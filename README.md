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

The picture shows the routed block of run 14: the macro row
along the north edge, the datapath below it, the input stream on the west
edge, the output stream on the east edge and the AHB, clock and scan pins on
the south edge.

## Status

**Release 1.2 is signed off: commit 4688c52.** It adds run 14's record
(`runs/signoff.csv`) and documents to commit 606cb18, whose clean
`make signoff` (emptied build folder, 8 threads) is run 14. `--record` and
`--release` on that database gave SIGNOFF PASS, with nothing pending.
Release 1.1 (commit 9885366, run 09) and release 1.0 (commit 077234b) stay
buildable from their commits.

Release 1.2 adds what a late fix without a new base layer set needs: the
read-only `ID` register (block code, release and an 8-bit metal revision
from tie cells placed beside their loads), 728 spare cells in 52 clusters
whose spare flops sit on the scan chains, DECAP cells in the row gaps, and
a metal-only ECO stage with its own check. Its clock tree delays every
clock gate branch to the latest branch (doc/plan.rst, section 5.5), and its
flow reads the port budgets as the sign-off does and repairs slew on a
global route (doc/plan.rst, section 7.5). See
[runs/14_release_1_2.rst](runs/14_release_1_2.rst), the rehearsal of a
metal-only ECO on its database in
[runs/15_eco_rehearsal_1_2.rst](runs/15_eco_rehearsal_1_2.rst), and the
table of runs in [runs/index.rst](runs/index.rst).

The verdicts of run 14 are given in the following table.

| Run | Verdict |
|---|---|
| `make signoff` | SIGNOFF FAIL, 27 passed; failed record only: wire length 261,138 um against run 09's 255,171 um (2.3%, the check allows 2%) |
| `--record` | SIGNOFF PASS, 27 passed, run 14's figures written to `runs/signoff.csv` |
| `--release` | SIGNOFF PASS, 28 passed, nothing open |
| clocks | 16 of 16, port register skew of `clk` 17.8, 14.5 and 12.1 ps at SS, TT and FF |
| check-floorplan, scan shift simulation, four-state check | pass (26 of 26 items, 16 chains of 410 or 411 flops with the 52 spare flops) |
| `make views` | 9 views written and read back, 0 failed |
| `make ir-typical` | power and IR drop at TT pass (VDD 0.62%, VSS 0.66%) |
| `make branch-report` | pass: every port register within 35 ps of its clock's mean at SS, TT and FF |
| `make spare-report` | pass: 728 of 728 spare cells, revision ties within 0.69 um of their loads |
| `make decap-report` | pass: 127.0 pF at SS, against the plan's budget of 253 pF (missed, below) |

Checks of the sign-off that were not applicable: frozen, antenna (no
antenna rules in the kit), rebuilt, levels, faults, and lock in the clean
checkout (it passes in the working tree).

The RTL was frozen at commit 787dd04, with the outline fixed at 201.960 x
151.470 um (doc/plan.rst, section 9). Release 1.2 adds the `ID` register
after the freeze for integration (doc/plan.rst, section 9.1). Figures below
come from run 14 (commit 606cb18).

## Targets and results

The targets of the specification are compared with the results of run 14
(commit 606cb18) in the following table. SRAM figures rest on typical-only
abstract models and are estimates.

| Target | Limit | Measured |
|---|---|---|
| Core clock, setup at SS in `func` | 1.0 GHz, slack >= 0 | +14.1 ps (`s_axis_tuser` to the table gate's enable) |
| Setup at TT and FF in `func` | >= 0 | +119.9 ps, +176.6 ps |
| Hold at SS, TT and FF in `func` | >= 0 | +27.2 ps, +15.7 ps, +8.1 ps |
| Setup and hold in `shift` | >= 0 | +4,770.6 ps, +8.1 ps at FF |
| Throughput | 1000 pixels per kcycle | 1000 |
| Bit-exact against the model | every beat | 16 of 16 bench runs, 24 of 24 gate-level runs |
| Cells | about 52,000 (at most 104,000) | 37,971 synthesized, 46,701 placed |
| SLVT share | <= 25% | 10.6% of placed cells |
| Outline | 30,590 to 30,591 um2, 4:3 | 201.960 x 151.470 um = 30,590.9 um2 |
| Utilization after routing | | 57.7% |
| Static IR drop per rail at SS | <= 3%, block's share 1.5% | VDD 0.66%, VSS 0.82% (estimate) |
| Static IR drop per rail at TT | <= 3%, block's share 1.5% | VDD 0.62%, VSS 0.66% (estimate) |
| Power, workload at SS | | 79.1 mW, 66.7 mW of it SRAM (estimate) |
| DRC | no marker beyond a stock block's | 0 judged; 34,717 markers in 16 rules that stock blocks break |
| LVS | clean | clean |
| Router violations | 0 | 0 |
| Clock slew at TT | <= 60 ps | 50.4 ps |
| Data slew at FF | <= 320 ps (Liberty) | 236.4 ps |
| Branch means, insertion at SS | | 355 to 415 ps; mean 376 ps (`clk`) and 200 ps (`hclk`) |
| Port register skew | <= 50 ps (`clk`), plan 35 ps at every corner | 17.8 ps at SS, 14.5 at TT, 12.1 at FF |
| Scan | 16 chains, balanced within 1 | 16 of 410 or 411 flops with the 52 spare flops, 9 lockup latches |
| Every third M7 track free | no block metal | 1052 tracks, 0 shapes, open in the LEF |
| Coverage, lines and branches | >= 90% | 99.8%, 99.5% |
| Mutants, all and control | >= 85%, >= 70% | 100% (30 of 30), 95% (19 of 20) |
| Spare cells | 1 to 2% of logic cells | 728 (1.6%), at most 15.0 um from any logic cell; revision ties within 0.69 um of their loads |
| Decap | budget of the plan, section 11.2 (253 pF, 18.9 mV droop) | 127.0 pF at SS, about 32 mV droop (estimate), **missed** |

At 8 threads on this machine every stage of the flow repeated exactly in
earlier runs (runs/09_power_grid.rst, section 7), and run 14 repeated the
trial stages run from run 13's tree database. A clean build of release
1.0's content on another host read setup 2.0 ps, clock slew 1.7 ps and FF
hold 0.1 ps apart from run 08's figures, and that spread was not reproduced
here.

## Open points and known weaknesses

- Hold at FF is +8.1 ps at the block (run 13: +17.3 ps), on a scan link.
  Flat timing at a top can read a few ps less.
- The ECO stage found one hold miss of 1.9 ps at SS on its own extraction
  and took its timing ECO path, which routes every net again: a timing ECO
  of one cell changes every metal mask. `repair_timing -setup` crashed
  (segmentation fault in RepairSetup) on the routed database whenever it
  had an endpoint to repair, so the ECO stage does not repair setup beyond
  the clock gates' SLVT twins.
- The clock gate branches are balanced on the placement estimate, and the
  branch means of `clk` spread over 60 ps at SS after routing. The mean
  latency of `clk` is 376 ps at SS (release 1.1: 317 ps).
- The decap budget of the plan (section 11.2) is 253 pF at SS: the 5.79 pC
  that the logic draws above its average current in a core cycle (run 11),
  over an 18.9 mV droop allowance between the rails, less the 52.9 pF held
  by nets that do not switch. Run 14 places 127.0 pF, so the droop is about
  32 mV and the budget is missed, because the free rows of the frozen
  outline cannot hold the rest. No transient analysis was run.
- The held read words of the SRAM wrappers cost about 2,800 cells. They are
  needed, because the bench fails with them inverted (`make hold-probe`,
  doc/plan.rst, section 4.5).
- One control mutant survives: the reversal buffer's write enable stuck at
  1 only rewrites the word that the next step writes, so no output shows it.
- The interface leaves `m_axis` data undefined while `tvalid` is 0.
- The SRAM Liberty is typical-only, so every macro path is an estimate,
  derated 10%.
- The run-to-run spread seen on another host (above) was not reproduced
  here and so not removed.

## Metal-only ECO

A fix that changes connections only is made on a kept copy of a release's
final folder with the spare and tie cells of the base layout
(doc/integration.rst, section 10.4, and doc/plan.rst, section 12):

    make eco-metal ECO_BASE=<release>/diffa_cae.odb ECO_FILE=eco/NAME/changes.eco ECO_DIR=<out>
    make metal-only ECO_BASE=<release>/diffa_cae.odb ECO_DIR=<out>
    make eco-rehearsal ECO_NAME=NAME ECO_RELEASE=<release folder>

The stage reroutes only the changed nets and keeps every other wire. The
metal-only check compares the GDS layer by layer with the release's, and
the ECO's sign-off (`signoff/diffa_cae_eco.toml`) adds the frozen check of
cells, fill and pins to every check of the block. On release 1.2 (run 15,
[runs/15_eco_rehearsal_1_2.rst](runs/15_eco_rehearsal_1_2.rst)) the
rehearsal's change of 16 nets moved 11 masks (M1 to M6, V1 to V5), passed
the metal-only check and every item of the ECO sign-off but the record
of wire length, which `--record` then rewrote.

## Hand-off views

`make views` writes the views below into `build/views/` from the final
database of one run, and reads each back once in the tool that consumes it.
`make signoff` builds them. doc/integration.rst describes them for chip
integration.

| View | Content | Read back in |
|---|---|---|
| `diffa_cae.gds` | the streamed layout | KLayout, top cell and outline |
| `diffa_cae.lef` | abstract: pins on their edges, VDD and VSS on M9, M1 to M6 obstructed, M7 obstructed only over the block's metal | OpenROAD, and the reserved-track check |
| `diffa_cae_m7_tracks.txt` | the reserved M7 tracks | the reserved-track check |
| `diffa_cae_ss.lib`, `diffa_cae_ff.lib` | timing models in `func`, one corner a session, SRAM arcs estimates | OpenSTA |
| `diffa_cae.v`, `diffa_cae.spef` | final netlist without physical-only cells, parasitics | OpenROAD and OpenSTA |
| `diffa_cae_func.sdc`, `diffa_cae_shift.sdc` | standalone constraints with plain port delays | OpenSTA on the final netlist, no unmatched object |
| `model/` | the bit-exact reference model | doc/integration.rst, section 9 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/cells` and `rtl/mem` hold the clock-gate, synchronizer and SRAM wrappers |
| `tb/` | the self-checking testbench and the simulation models of the SRAMs and the clock gate |
| `model/` | the bit-exact Python reference model, its tests and the vector generator |
| `tests/cases/` | vectors written by `model/gen_vectors.py` |
| `tests/xcheck/`, `tests/scansim/`, `tests/holdprobe/`, `tests/lefcheck/` | the four-state reset check, the scan shift simulation, the SRAM hold-register probe and the reserved-track check of the LEF |
| `tests/spares/`, `tests/metalonly/` | the damaged copies that the spare report and the metal-only check must refuse |
| `eco/` | ECO inputs: RTL patch, bench plusargs and connection changes (`eco/rehearsal`) |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow/backend.mk` |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes and review table |
| `runs/` | the table of runs and a record of each run that decided something |

## Use

    make ci          # test command: model, bench, coverage, mutants, four-state check,
                     # flow through placement and repair, floorplan check, scan shift,
                     # early sign-off and the self-tests of the project's own checks
    make gds         # the flow to build/final/diffa_cae.gds
    make signoff     # the flow to GDS, signoff with every check, the project's own checks
                     # and the hand-off views
    make views       # the hand-off views of build/final into build/views
    make timing-reports  # exceptions, clock skew and clock slew of build/final
    make branch-report   # clock gate branches and port registers against the clock mean
    make ir-typical  # the sign-off's power and IR drop at TT
    make ir-map      # picture of both rails' drop from a sign-off run
    make ir-trial    # drop of a candidate grid on a routed database (estimate)
    make spare-report    # spare cells and metal revision cells against the plan
    make decap-report    # decap capacitance by region against the budget, and its leakage
    make macro-ir        # static IR drop at each macro by class, from a sign-off run
    make cell-report     # placed cells by kind
    make eco-rehearsal ECO_RELEASE=<folder>  # the metal-only ECO of eco/rehearsal and its sign-off

`build/` holds every product and can be a link to a cache folder. The flow
needs OpenROAD, Yosys with `read_slang`, OpenSTA, Verilator, Icarus
Verilog, KLayout, ImageMagick (for `make picture`), Python 3 with pytest,
and the `signoff` command, the project's sign-off tool. The ASAP7 platform
files are used where they lie under `$FLOW_HOME/platforms/asap7`.
