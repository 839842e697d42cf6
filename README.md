# Kithairon-FME

Kithairon-FME is the field/frame adaptive sub-pel refinement block of a 1080i H.264 contribution encoder. For each macroblock pair it takes the six integer vectors of the integer search (two frame, four field), refines each to quarter-sample precision with eight SATD lanes, scores the winners' chroma, and decides frame or field coding for the pair. It is one flat level, `kfme`, on IHP SG13G2 at 135 MHz, with eight single-port SRAMs.

![placed layout](runs/kfme_layout.png)

The picture is run n6's layout after the closure ECO (the frozen block of release 1.0), coloured by unit, with the clock trunk and H-tree in black. The luma even pair and chroma even stand against the north edge with their pins down, and the luma odd pair and chroma odd against the south edge with their pins up, packed east, 5 um apart within a row. The north pins sit in the gap of the north row, and `clk` and every other south pin in the gap at the west end of the south row. The source pair is at the west edge, the interpolator in the west of the band between the rows with the lanes round it, and chroma, the decision and the east output in the east.

## Status

Release 1.0 is the frozen block of run n6, the flow of 83fef12 built from an empty build folder (`runs/n6-release.rst`). `signoff run signoff/kfme.toml --release -j 6` gives SIGNOFF PASS on `kfme`: 30 groups passed, setup +0.261 ns and hold +0.040 ns at sign-off's worst corner and mode, record within 2% of n5s's committed figures. Every own check of `make signoff` on that layout passes: clock insertion and skew, hold buffers, capture hold at both corners, utilization and floorplan, the scan shift simulation and the kit's antenna deck (0 markers). The release leaves out the kit's extra DRC rules, as sign-off does for a release of over 10,000 cells; a run of them on n6 was stopped to free memory, and they last ran clean on n5s, whose layout n6 repeats but for four capture hold buffers and useful-skew steps.

The kit-update ECO block to integrate is run k5, the kit ECO of 3f8455c on n6 (`doc/kit_update.rst`): setup +0.024 ns and hold +0.050 ns at 1.1 times wire capacitance on its own extraction, no slew or capacitance miss, 95 of 110,328 instances changed (0.09%), none removed, no unchanged cell moved, no banned cell. Its own checks pass except the clock report, which reads the skew at 0.602 ns at the slow corner, 2 ps over 0.6 ns; the frozen layout reads the same on the kit update's extraction before the ECO, which does not touch the tree (listed in `signoff/pending`). Its sign-off, `make signoff-eco-run THREADS=6 SIGNOFF_ARGS="--record -j 6"` in a checkout of 3f8455c, gives SIGNOFF PASS on `kfme_eco`: 30 groups passed, DRC with the kit's extra rules, LVS, frozen (ports, logic, pins, pin order, outline), electrical and slack among them, setup +0.024 ns, hold +0.051 ns, 155.7 mW, 112 changed cells by sign-off's count; `runs/signoff.csv` holds its figures. Its predecessor k4 (9e3dcb9, the same ECO without the locks) passed sign-off (`make signoff-eco-run SIGNOFF_ARGS="--record -j 6"`: SIGNOFF PASS `kfme_eco`, 30 groups, DRC with the extra rules among them, setup +0.024 ns, hold +0.051 ns), but moved two unchanged cells, which the requirements forbid, so k5 replaced it. `signoff run signoff/kfme_eco.toml --release` has not been run on either, since the ECO block still has an open item (the skew), so release 1.0 holds the frozen block only.

How n6 was made: a clean checkout of 88e4747 ran `make final THREADS=8` from an empty build folder; the checkout moved to 83fef12 (the same inputs up to that stage, as make's content stamps confirmed by keeping them) for `make signoff THREADS=8`, whose closure ECO, own checks and kit half ran; its sign-off arguments combined `--release` with `--record`, which sign-off refuses, so the frozen sign-off ran on its own in that checkout, and the kit half was stopped and rerun at 9e3dcb9 (k4). k5 ran in a checkout of 3f8455c on a copy of n6's final layout. The landing commit differs from 83fef12 only in the kit ECO, its own checks and documents, so its `make signoff` would rebuild the same frozen block; that whole run from one checkout has not been made.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 135 MHz (7.407 ns), slow corner, OCV 5% | setup +0.261 ns at sign-off (+0.161 ns on the closure ECO's own extraction); hold +0.040 ns, met in every mode and corner (sign-off) | n6: 83fef12 |
| kit update reserve | setup met at 1.1 times wire capacitance, 0.15 ns kept at freeze | +0.161 ns kept at the slow corner on the ECO's extraction; in the derived kit the frozen layout reads -0.228 ns (16 endpoints), so the reserve did not cover the kit update, and the kit ECO closes it (k5: +0.024 ns) | n6: 83fef12; k5: 3f8455c |
| pair latency | at most 1,080 cycles from the last input beat | 971 cycles (`bench_pair_cycles`) | sign-off of n6: 83fef12 |
| size | about 32,000 cells (estimate; corrected to 85,000, ceiling 170,000) | 85,687 cells after synthesis and scan (RTL of s4) | n6: 83fef12 |
| outline | die area of the frozen outline | 2,480.64 x 1,550.4 um (3,845,984 um2); 67.0% placed at the end (own ceiling 68%), 53.7% at the start | n6: 83fef12 |
| clock insertion | at most 2.7 ns from the corner pin (2.6 ns frozen target) | 2.494 ns slow, 1.084 ns fast (own clock report over every sink, func and shift); 2.567 ns slow, 1.115 ns fast on the ECO block | n6: 83fef12; k5: 3f8455c |
| clock skew | at most 0.6 ns over every sink | 0.577 ns slow, 0.205 ns fast; port registers within 0.5 ns of the mean and clock-pin slew within 150 ps (sign-off's clocks group); 0.602 ns slow on the ECO block, 2 ps over, as the frozen layout reads on the kit update's extraction (listed), 0.213 ns fast | n6: 83fef12; k5: 3f8455c |
| hold | met at both corners, scan capture included | met in func and shift at every corner (sign-off); capture +0.154 ns slow, +0.024 ns fast (own check) | n6: 83fef12 |
| hold buffers | under 8% of cell area | 0.15% (n6); 0.17% (k5) | n6: 83fef12; k5: 3f8455c |
| banned cells | none of the delay cells and `sg13g2_mux4_1` | 0 | n6: 83fef12; k5: 3f8455c |
| scan | eight chains, equal within 2% | 8 x 1,710 flops; the shift simulation of the final netlist passes every chain | n6: 83fef12 |
| reset | no control output unknown after reset | four-state simulation passes | v3, fababf9 |
| routing | signals on Metal1 to Metal5 | no router violation, no open net, no antenna net, LVS clean, DRC clean without the extra rules (release sign-off); antenna deck 0 markers | n6: 83fef12 |
| static IR drop | at most 2.5% per rail | 0.18% on each rail (sign-off's IR group, every TopMetal2 pin at the supply) | n6: 83fef12 |
| power | reported | 151.1 mW (n6), 155.7 mW in the derived kit (k4) | n6: 83fef12; k4: 9e3dcb9 |
| kit update | no banned cell, every target at 1.1 times capacitance, at most 10% of instances changed | k5: 95 of 110,328 instances changed (0.09%), no banned cell, setup +0.024 ns, hold +0.050 ns, no electrical miss on its extraction | k5: 3f8455c on n6 |

What is open stands in `signoff/pending`, and the run records in `runs/` give the tool's own lines.

## RTL freeze

The RTL is frozen as of commit 1029e9a, whose synthesis (run s1) gives 83,710 logic cells and 1,324,689 um2 with ABC's buffers left out. With the eight SRAMs that is 52.7% of the core, so the outline drawn from the first synthesis at 53% stands: a die of 2,480.64 by 1,550.4 um (3,845,984 um2) and a core of 2,459.64 by 1,529.4 um (3,761,773 um2). The outline is now a locked goal on the die area. After freeze an RTL change needs a reason from a report, a review or a failing test, and the plan's Die size section records it. Five such changes have been made, each for setup misses that a layout run reported: a register in the chroma sum and free-running loads of the fill's beat-buffer entries (run f3), a register for each chroma engine's selected samples ahead of the blend (run f7), control registers copied by the group of logic that they drive (run s3, from f8 and the trials on it), and the source row registered in each chroma engine with the interpolator's last stage copied for each row of lanes (run s4, from n2's global route). The synthesis of s4 gives 85,695 cells and 1,358,339 um2, 53.6% of the core with the SRAMs, so the outline stands.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `kfme` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | testbench cases, generated by `model/gen_cases.py` |
| `constraints/` | one SDC per mode (`func`, `shift`) and their shared part |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | flow checks and the layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | the plan, the interface, the integration notes and the design review |
| `runs/` | the run table, run records and the layout picture |

## Building and testing

The tools needed are Yosys (with `read_slang`), OpenROAD, Verilator, Python 3, `jq`, GNU make, the IHP SG13G2 PDK at `$PDK_ROOT` and the machine's `signoff` command, which is the project's sign-off.

The test command is

    make ci

It checks that the committed cases match the model, runs the four-state reset simulation, runs `signoff run signoff/kfme.toml --only lock,design,bench,coverage,mutants`, and runs the flow through detailed placement with the floorplan, scan and constraint checks and `signoff run --early` on the placed checkpoint, followed by the scan shift simulation of the placed netlist. It runs these in three jobs side by side (`scripts/ci.sh`) and ends with a line `N passed, N failed`. `.ci/run` installs what the checks need and calls `make ci`.

The whole sign-off is

    make signoff

which runs the flow to the closure ECO (stage 11_eco, whose database and GDS `signoff/kfme.toml` names), then `signoff run signoff/kfme.toml` (every group, both modes, every corner; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), then the own checks on the final layout: clock insertion and skew at each corner and mode, hold-buffer area, hold in scan capture, utilization and floorplan, the scan shift simulation of the final netlist, the report at 1.1 times wire capacitance, and the kit's KLayout antenna deck on the final GDS. It then derives the late kit release (`make kit`), takes it by ECO on the frozen layout (`make kit-eco`, stage 12_kit), and runs `signoff run signoff/kfme_eco.toml` and the ECO's own checks: the clock report, hold buffers, capture hold, the scan shift simulation of the ECO netlist, the changed-instance count against the 10% bar and the banned cells (`doc/kit_update.rst`). The frozen block's half (its sign-off and own checks) and the kit half (the kit ECO, its sign-off and own checks) run side by side once the closure ECO is done, each into its own file (`build/kfme/signoff_frozen.out`, `build/kfme/signoff_kit.out`) that is printed when both have ended. Each step runs even when an earlier one failed, and the target fails if any did. A release compares its figures with the committed record (`runs/signoff.csv`), and sign-off refuses `--release` together with `--record`, so the record is written first (`SIGNOFF_ARGS=--record`, or `--record --only GROUP` to renew one group's figures) and committed, and then each configuration runs with `--release`, where an open item fails (`signoff run signoff/kfme.toml --release`, `make signoff-eco-run SIGNOFF_ARGS=--release`). The own checks stand beside sign-off and cover only what it does not. `make views` then writes the hand-off views of both blocks (GDS, abstract LEF, a timing model for each corner, netlist, SPEF for each corner and the SDC of each mode) under `build/kfme/views/`, as `doc/integration.rst` describes.

Other targets: `make place` (flow through detailed placement, `THREADS=8` by default), `make cts`, `make grt`, `make drt`, `make final` and `make eco` for each later stage, `make synth`, `make flow-check`, `make early`, `make clock-report`, `make hold-buffers`, `make capture-check`, `make reset-sim`, `make scan-sim`, `make picture`, `make area-classes` (cell area by class at each stage checkpoint), `make fanout-report` (registers over 32 loads in the synthesized netlist, each fixed or with a reason), `make antenna-deck`, `make kit`, `make kit-eco`, `make kit-changes`, `make kit-checks`, `make signoff-eco`, and `make bench TEST=workload` for one testbench run outside sign-off. A stage reruns only when the content of its inputs changes, and the thread count counts as an input, so a check run at another `THREADS` reruns the flow. `build/` holds every result and is never committed.
