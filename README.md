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

The picture shows the routed block of run 29 (the 1.0 GHz grade of release
1.4): the macro row along the north edge, the datapath below it, the input
stream on the west edge, the output stream on the east edge and the AHB,
clock and scan pins on the south edge. The 1.1 GHz grade's routed block of
run 30 is [doc/layout_1100.png](doc/layout_1100.png), on the same
footprint.

## Status

Release 1.4 has two speed grades of the same footprint, built side by side
at 8 threads to the final databases of commit 4211473 (runs 29 and 30,
runs/29_frame_start.rst): the 1.0 GHz grade (`diffa_cae`, `make signoff`)
and the 1.1 GHz grade (`diffa_cae_1100`, `make signoff GRADE=1100`, build
folder `build/grade_1100`). The grade is chosen by a package file of each
design list (`rtl/grade/`), and only the 1.1 GHz grade has the input
register stage (doc/plan.rst, section 13). In both grades every TUSER beat
that the pins accept between frames starts its frame, also in the cycle in
which the core sees the enable request fall (interface specification,
section 6.3). Later commits add records and documents and change no input
of the build.

- **1.0 GHz grade: signed off (run 29, `--release` SIGNOFF PASS).** Setup +4.8 ps at SS, hold +5.5
  ps at FF; logic power 10.548 mW, clock power 2.288 mW. Its netlist has
  release 1.3's registers under the same names and is proved equal to
  release 1.3's in every cycle in which the synchronized enable request is
  high (`make netlist-equiv`); with the request low it differs, by the
  frame start above.
- **1.1 GHz grade: signed off (run 30, `--release` SIGNOFF PASS).** Setup +6.5 ps at SS at 909 ps,
  hold +10.9 ps at FF; logic power 11.981 mW, clock power 2.534 mW.

| Run | Verdict |
|---|---|
| 29 `make signoff` (4211473) | SIGNOFF PASS, 28 passed; check-floorplan 26/26, scan shift, four-state, views 9/9, pins equal release 1.3's, IR at TT, spares, decap, branches, power classes, DRC markers pass |
| 30 `make signoff GRADE=1100` (4211473) | SIGNOFF PASS, 28 passed; the same project checks pass |
| 29, 30 `--record` (4211473) | SIGNOFF PASS, 27 passed each; rows of `diffa_cae` and `diffa_cae_1100` written to `runs/signoff.csv` |
| 29, 30 `--release` (ae31097, in a checkout beside the lock) | **SIGNOFF PASS, 29 passed each**, lock 3 of 3, record 19 of 19, nothing pending |
| 29, 30 at ead4223 and 5cf40eb | the same builds before the last two changes of the ECO stage: run 29 passed at ead4223 with +0.02 ps of setup and failed setup at 5cf40eb (-5.0 ps); run 30 failed the slew of 14 gate clone scan enable pins at ead4223 (0.544 ns against 0.32) and passed at 5cf40eb (runs/29_frame_start.rst, sections 5 and 6) |
| `make race-sweep`, both grades | 40 of 40 seeds pass at 1.0 and 0.909 ns; on the 1.0 GHz RTL before the mend 5 of 40 failed (seeds 7, 15, 21, 26, 27) |

The README's figures come from runs 29 and 30 (commit 4211473) unless
another run is named; the table of targets below is release 1.3's (run 21,
commit 7e1ac08) for the 1.0 GHz grade, and the grade's own is after it.

Releases 1.0 (077234b), 1.1 (9885366), 1.2 (4688c52) and 1.3 (ee39322)
stay buildable from their commits. The function is release 1.2's but for
the frame start above, and the `ID` register reads release 0x12 in both
grades.

The RTL was frozen at commit 787dd04, with the outline fixed at 201.960 x
151.470 um (doc/plan.rst, section 9). Release 1.2 added the `ID` register
after the freeze for integration (doc/plan.rst, section 9.1), and release
1.4 the 1.1 GHz grade's input register stage and the frame start of both
grades (section 13.4).

### 1.1 GHz grade (run 30, commit 4211473)

| Target | Limit | Measured |
|---|---|---|
| Setup at SS, TT, FF in `func` at 909 ps | >= 0 | +6.5, +121.2, +170.2 ps |
| Hold at SS, TT, FF in `func` | >= 0 | +26.8, +20.6, +10.9 ps |
| Setup in `shift` | >= 0 | +4,735.6 ps |
| Logic power, workload at SS | <= 13.5 mW | 11.981 mW |
| Clock power, workload at SS | <= 2.95 mW | 2.534 mW |
| Power at SS | | 85.2 mW, 73.2 mW of it SRAM at 11.0, 6.6 and 3.3 mW a macro (estimate) |
| SLVT share | <= 25% | 4.1% of 47,436 cells (1,945), each class within its budget (doc/plan.rst, 13.8) |
| Static IR drop, worst rail at SS | <= 1.5% | 0.90% (estimate) |
| Branch means of `clk`, insertion, port registers | 40 ps, 300 ps, 35 ps | 28.7 ps, 253.5 ps, 11.2 ps |
| Clock slew at TT | <= 60 ps | 49.5 ps |
| Pins and outline | equal to release 1.3's | all pin rectangles equal (`make pin-compare`) |
| Scan | 16 balanced chains | 16 of 431 or 432 flops |
| Throughput, bit-exact | 1000 pixels per kcycle | 1000; bench 16 of 16, gate-level 24 of 24 |
| DRC, LVS, router | 0 judged, clean, 0 | 0, clean, 0 |

The 1.0 GHz grade's run 29: setup +4.8, +100.9, +151.5 ps and hold +23.2,
+13.2, +5.5 ps at SS, TT, FF; logic power 10.548 mW, clock power 2.288
mW; 45,880 cells, 2.2% SLVT; branch means of `clk` within 26.2 ps
(runs/29_frame_start.rst, section 8).

## Targets and results

The targets of the specification, and the power and clock targets of
release 1.3, are compared with the results of run 21 (commit 7e1ac08, the
1.0 GHz grade as released in 1.3) in the following table; run 29's
figures are in runs/29_frame_start.rst, section 8. SRAM figures rest on
typical-only abstract models and are estimates.

| Target | Limit | Measured |
|---|---|---|
| Core clock, setup at SS in `func` | 1.0 GHz, slack >= 0 | +15.6 ps |
| Setup at TT and FF in `func` | >= 0 | +125.6 ps, +185.4 ps |
| Hold at SS, TT and FF in `func` | >= 0 | +35.0 ps, +22.4 ps, +13.3 ps |
| Setup and hold in `shift` | >= 0 | +4,736.3 ps, +13.3 ps at FF |
| Throughput | 1000 pixels per kcycle | 1000 |
| Bit-exact against the model | every beat | 16 of 16 bench runs, 24 of 24 gate-level runs |
| Cells | about 52,000 (at most 104,000) | 37,971 synthesized, 45,887 placed |
| SLVT share | <= 25% | 1.8% of placed cells |
| Outline | 30,590 to 30,591 um2, 4:3 | 201.960 x 151.470 um = 30,590.9 um2 |
| Utilization after routing | | 57.1% |
| Static IR drop per rail at SS | <= 3%, block's share 1.5% | VDD 0.65%, VSS 0.82% (estimate) |
| Static IR drop per rail at TT | <= 3%, block's share 1.5% | VDD 0.63%, VSS 0.66% (estimate) |
| Power, workload at SS | | 77.3 mW, 66.7 mW of it SRAM (estimate) |
| Logic power at SS (power less macros) | <= 90% of release 1.2's 12.446 mW | 10.667 mW, 85.7% |
| Clock power at SS | <= 80% of release 1.2's 3.339 mW | 2.484 mW, 74.4% |
| Leakage of the standard cells at SS | >= 30% below release 1.2's 0.868 mW | 0.383 mW, 55.9% below |
| DRC | no marker beyond a stock block's | 0 judged; 34,510 markers in rules that stock blocks break |
| LVS | clean | clean |
| Router violations | 0 | 0 |
| Clock slew at TT | <= 60 ps | 46.5 ps |
| Data slew at FF | <= 320 ps (Liberty) | 234.0 ps |
| Mean insertion of `clk` at SS | <= 300 ps | 251.6 ps (`hclk` 205 ps) |
| Branch means of `clk` at SS | within 40 ps | 239.5 to 258.9 ps, 19.3 ps |
| Gate clock arrivals of `clk` at SS, global route | within 15 ps | 11.9 ps (17.3 ps after routing) |
| Port register skew | <= 50 ps (`clk`), plan 35 ps at every corner | 11.8 ps at SS, 8.1 at TT, 6.5 at FF |
| Scan | 16 chains, balanced within 1 | 16 of 410 or 411 flops with the 52 spare flops, 9 lockup latches |
| Every third M7 track free | no block metal | 1052 tracks, 0 shapes, open in the LEF |
| Coverage, lines and branches | >= 90% | 99.8%, 99.5% |
| Mutants, all and control | >= 85%, >= 70% | 100% (30 of 30), 95% (19 of 20) |
| Spare cells | 1 to 2% of logic cells | 728 (1.6%); revision ties within 0.69 um of their loads |
| Decap | budget of the plan, section 11.2 (253 pF, 18.9 mV droop) | 128.3 pF at SS, about 32 mV droop (estimate), **missed** |

At 8 threads on this machine every stage of the flow repeated exactly in
earlier runs (runs/09_power_grid.rst, section 7). The rebuild of release
1.2 on this machine repeated run 14's sign-off figures exactly, and run 21
repeated run 19's tree stage on the same placement. A clean build of release
1.0's content on another host read setup 2.0 ps, clock slew 1.7 ps and FF
hold 0.1 ps apart from run 08's figures, and that spread was not reproduced
here.

## Open points and known weaknesses

- The 1.0 GHz grade has the least setup margin of its releases: +4.8 ps
  at SS on the step copies, from `s_axis_tvalid` through ten SLVT cells of
  the step decision, with the copies' clock 44 ps before the input
  budget's reference (run 26: +19.2 ps on another mapping of the same
  logic). The ECO stage's SLVT twins of those copies gave 4.7 ps of it.
  Reroutes of the ECO stage moved this path by up to 8 ps in the trials
  (runs/29_frame_start.rst, sections 5 to 7). A later clock skew of the
  copies (their launch paths have over 400 ps to spare) was not tried.
- The 1.0 GHz grade's hold at FF is +5.5 ps (run 26: +9.9), and hold
  inside a top can read a few ps less than the block alone.
- In run 30 the ECO stage's path twins closed `u_winner.held_cost[0]`
  (+6.5 ps) after detailed routing left the grade 5.9 ps short.
- The scan enable net of a clock gate also serves the gate's clones, which
  the tree stage places up to 90 um away, and the repairs before routing
  judge that net on estimated wires. In run 30 it reached 0.544 ns of
  slew; the ECO stage now buffers such loads on the routed database, which
  costs a reroute of every net (flow/eco.tcl). The threshold stage reports
  the miss and does not stop on it.
- The grade's netlist differs in text from run 27's, since any change of
  an RTL file renumbers Yosys's cells, so run 30 is a new layout of logic
  proved equal to run 27's.

- The gate clock arrivals of `clk` lie within 11.9 ps on the global route
  but spread over 17.3 ps after routing. The branch trim of the threshold
  stage takes that up at the leaves, so the branch spread (19.3 ps) is
  met on the extraction rather than by the tree alone.
- The clock sizing times every candidate size with the delay calculator,
  and cts and cts_repair now take 31 minutes at 8 threads (8.5 in run 17).
- 1,175 DRC markers in rules that the sign-off does not judge lie on
  routed vias and wires: the router's VIA12 beside the V1 inside SDFHx1
  clock pins, VIA12 pads beyond small pins, and short M4 pieces. No flow
  setting removes them; the V1 case would need a V1 obstruction in a
  run-time copy of the cell LEF, which was not made
  (runs/21_release_1_3.rst, section 6).
- `repair_timing -setup` crashed (segmentation fault in RepairSetup) on the
  routed database whenever it had an endpoint to repair, so the ECO stage
  does not repair setup beyond the clock gates' SLVT twins. A timing ECO
  that adds a cell routes every net again and so changes every metal mask.
- The decap budget of the plan (section 11.2) is 253 pF at SS: the 5.79 pC
  that the logic draws above its average current in a core cycle (run 11),
  over an 18.9 mV droop allowance between the rails, less the 52.9 pF held
  by nets that do not switch. Run 21 places 128.3 pF, so the droop is about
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
of wire length, which `--record` then rewrote. On release 1.3 (run 18,
[runs/18_eco_rehearsal_1_3.rst](runs/18_eco_rehearsal_1_3.rst)) a held tie
net blocked a new net's pin access, so the stage now routes the nets named
in `free_nets` beside the change file again with the changed nets; the
change moved the same 11 masks and passed the metal-only check. On the
signed-off release 1.3 (run 22,
[runs/22_eco_rehearsal_1_3.rst](runs/22_eco_rehearsal_1_3.rst)) the change
routed with no violation, moved none of 2,477 held nets and the same 11
masks, and passed the metal-only check.

The change files `eco/rehearsal` and `eco/rehearsal_1100` name gate nets
of runs 26 and 27, whose netlists the layouts of runs 29 and 30 no longer
have. They stay in the tree, outside the build and CI, and run at commit
f31a74f on kept copies of those runs' final folders (run 28 was the last,
runs/26_release_1_4.rst, section 8). `make netlist-equiv` without its hold
of the enable request (`EQUIV_HOLD=`) held for the 1.0 GHz grade up to
the same commit.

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
    make power-classes   # the sign-off's power by cell class, unit and threshold flavour
    make drc-markers     # the sign-off's DRC markers by rule and by location (cell, macro, grid, routing)
    make cell-report     # placed cells by kind
    make eco-rehearsal ECO_RELEASE=<folder>  # the metal-only ECO of eco/rehearsal and its sign-off
    make eco-rehearsal GRADE=1100 ECO_NAME=rehearsal_1100 ECO_RELEASE=<folder>  # the same on the 1.1 GHz grade
    make signoff GRADE=1100   # any target above for the 1.1 GHz grade, in build/grade_1100
    make class-report         # failing endpoints and their cells by path class, worst 20 in detail
    make worst-paths          # worst 10 setup endpoints at SS and hold endpoints at FF
    make pin-compare          # the abstract's pins and outline against release 1.3's
    make netlist-equiv        # the 1.0 GHz netlist against release 1.3's with the enable request held high (make release-netlist first)
    make race-sweep           # the locked bench's table race over 40 seeds, each of which must pass

`make ci` runs its checks as jobs of one make (`CI_JOBS`, 8), the 1.1 GHz
grade's through its early sign-off among them: from a clean clone with an
empty HOME it took 8.2 minutes (489 s) at THREADS=4 on commit c29d759
with the machine otherwise idle (9.1 minutes at 9196873 beside two flow
runs, 10.9 minutes at ae1f44a beside three sign-off runs, and 7.6 minutes
at 7e1ac08, before the grade).
`build/` holds every product and can be a link to a cache folder. The flow
needs OpenROAD, Yosys with `read_slang`, OpenSTA, Verilator, Icarus
Verilog, KLayout, ImageMagick (for `make picture`), Python 3 with pytest,
and the `signoff` command, the project's sign-off tool. The ASAP7 platform
files are used where they lie under `$FLOW_HOME/platforms/asap7`.
