# Kithairon-FME

Kithairon-FME is the field/frame adaptive sub-pel refinement block of a 1080i H.264 contribution encoder. For each macroblock pair it takes the six integer vectors of the integer search (two frame, four field), refines each to quarter-sample precision with eight SATD lanes, scores the winners' chroma, and decides frame or field coding for the pair. It is one flat level, `kfme`, on IHP SG13G2 at 135 MHz, with eight single-port SRAMs.

![placed layout](runs/kfme_layout.png)

The picture is run f8 (4ce573b) after global route, the newest layout. The table below gives f7, whose final layout has the same floorplan: the six reference banks in the north around the spine, banks 0 and 1 against the edge with their pins down, banks 2 and 4 (3 and 5) stacked below them with pins on both outer edges, the source pair at the west edge, and the logic, which also fills the channel between the two bank rows.

## Status

The RTL is frozen, and the flow runs from synthesis to a routed, filled GDS and a closure ECO. The block is not signed off. The latest whole `make signoff` ran on run f7 (5ce4f0d); its verdict and every miss stand in `runs/f-routed-runs.rst` and `signoff/pending`. The layout passes DRC, LVS, IR drop, routing, placement, grid, power, hold and the logic and constraint checks, but misses setup by 0.92 ns at the slow corner (68 endpoints), the clock limits (insertion 3.13 ns and skew 0.98 ns at the slow corner on the routed layout, port-register skew 0.64 ns, clock-pin slew 214 ps at the typical corner), the electrical limits on 12 slew and 3 capacitance pins, and the antenna rule on 9 nets. The setup misses are the chroma blend's logic depth, the interpolator's control fan-out, nets across the SRAM bank stack and SRAM read-data registers placed away from their pins; the trials on them are in `runs/t-floorplan-trials.rst`.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 135 MHz (7.407 ns), slow corner, OCV 5% | WNS -0.917 ns, 68 endpoints, TNS -19.25 ns (sign-off of the final layout) | f7, 5ce4f0d |
| kit update reserve | setup met at 1.1 times wire capacitance, 0.15 ns kept at freeze | -1.446 ns, 344 endpoints (own report on the final extraction at 1.1 times capacitance) | f7, 5ce4f0d |
| pair latency | at most 1,080 cycles from the last input beat | 971 cycles (`bench_pair_cycles`; 970 before the chroma sample register) | bench workload, 60ec9e6 |
| size | about 32,000 cells (estimate) | 84,884 logic cells, 1.34 mm2 after synthesis (84,628 for f7) | s2, 60ec9e6 |
| outline | 1.6:1 from 53% starting utilization | 2,480.64 x 1,550.4 um, 52.7% at freeze, 53.0% now; 68.6% placed at the end (own ceiling 68%) | s1, 1029e9a; f7, 5ce4f0d |
| clock insertion | at most 2.7 ns from the corner pin (2.6 ns frozen target) | 3.134 ns slow, 1.447 ns fast on the final layout | f7, 5ce4f0d |
| clock skew | at most 0.6 ns over every sink | 0.980 ns slow (1.017 ns in shift), 0.514 ns fast on the final layout; port registers 0.642 ns from the mean (sign-off, limit 0.5) | f7, 5ce4f0d |
| hold | met at both corners | +0.0026 ns (sign-off, both modes); scan capture -0.048 ns fast (29 endpoints) | f7, 5ce4f0d |
| hold buffers | under 8% of cell area | 0.60% of cell area | f7, 5ce4f0d |
| banned cells | none of the delay cells and `sg13g2_mux4_1` | 0 | f7, 5ce4f0d |
| scan | eight chains, equal within 2% | 8 x 1,652 or 1,653 flops; shift simulation of the final netlist passes (0 of 512 bits wrong a chain) | f7, 5ce4f0d |
| reset | no control output unknown after reset | four-state simulation passes | v1, 5c7baaa |
| routing | signals on Metal1 to Metal5 | routed clean, Metal2 to Metal5; 9 antenna nets over the ratio after the ECO | f7, 5ce4f0d |
| static IR drop | at most 2.5% per rail | 0.19% (2.30 mV) on VDD, 0.11% on VSS (sign-off) | f7, 5ce4f0d |
| power | reported | 150.7 mW (sign-off) | f7, 5ce4f0d |

What is open stands in `signoff/pending`, and the run records in `runs/` give the tool's own lines.

## RTL freeze

The RTL is frozen as of commit 1029e9a, whose synthesis (run s1) gives 83,710 logic cells and 1,324,689 um2 with ABC's buffers left out. With the eight SRAMs that is 52.7% of the core, so the outline drawn from the first synthesis at 53% stands: a die of 2,480.64 by 1,550.4 um (3,845,984 um2) and a core of 2,459.64 by 1,529.4 um (3,761,773 um2). The floorplan uses this outline from now on. After freeze an RTL change needs a reason from a report, a review or a failing test, and the plan's Die size section records it. Three such changes have been made, for setup misses that the layout runs reported: a register in the chroma sum and free-running loads of the fill's beat-buffer entries, from run f3 (a8a61af, whose synthesis gives 84,628 cells and 1,330,888 um2, 52.9% of the core), and a register for each chroma engine's selected samples ahead of the blend, from run f7's global route and sign-off. The synthesis of the last gives 84,884 cells and 1,335,863 um2, 53.0% of the core, so the outline stands. Its first layout, run f8, has reached global route (-0.771 ns against -1.107 ns for f7 at that stage); the figures in the table above are of f7, which has the RTL of a8a61af.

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

It checks that the committed cases match the model, runs the four-state reset simulation, runs `signoff run signoff/kfme.toml --only lock,design,bench,mutants`, and runs the flow through detailed placement with the floorplan, scan and constraint checks and `signoff run --early` on the placed checkpoint, followed by the scan shift simulation of the placed netlist. It runs these in three jobs side by side (`scripts/ci.sh`) and ends with a line `N passed, N failed`. `.ci/run` installs what the checks need and calls `make ci`.

The whole sign-off is

    make signoff

which runs the flow to the closure ECO (stage 11_eco, whose database and GDS `signoff/kfme.toml` names), then `signoff run signoff/kfme.toml` (every group, both modes, every corner; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), then the own checks on the final layout: clock insertion and skew at each corner and mode, hold-buffer area, hold in scan capture, utilization and floorplan, the scan shift simulation of the final netlist, and the report at 1.1 times wire capacitance. Each step runs even when an earlier one failed, and the target fails if any did. The own checks stand beside sign-off and cover only what it does not. `make views` then writes the hand-off views (GDS, abstract LEF, a timing model for each corner, netlist, SPEF and SDC).

Other targets: `make place` (flow through detailed placement, `THREADS=8` by default), `make cts`, `make grt`, `make drt`, `make final` and `make eco` for each later stage, `make synth`, `make flow-check`, `make early`, `make clock-report`, `make hold-buffers`, `make capture-check`, `make reset-sim`, `make scan-sim`, `make picture`, and `make bench TEST=workload` for one testbench run outside sign-off. A stage reruns only when the content of its inputs changes, and the thread count counts as an input, so a check run at another `THREADS` reruns the flow. `build/` holds every result and is never committed.
