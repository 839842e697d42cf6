# Kithairon-FME

Kithairon-FME is the field/frame adaptive sub-pel refinement block of a 1080i H.264 contribution encoder. For each macroblock pair it takes the six integer vectors of the integer search (two frame, four field), refines each to quarter-sample precision with eight SATD lanes, scores the winners' chroma, and decides frame or field coding for the pair. It is one flat level, `kfme`, on IHP SG13G2 at 135 MHz, with eight single-port SRAMs.

![placed layout](runs/kfme_layout.png)

The picture is the final layout of run f6 after the closure ECO: the six reference banks in the north around the spine, banks 0 and 1 against the edge with their pins down, banks 2 and 4 (3 and 5) stacked below them with pins on both outer edges, the source pair at the west edge, and the logic, which also fills the channel between the two bank rows.

## Status

The RTL is frozen, and the flow runs from synthesis to a routed, filled GDS and a closure ECO. The block is not signed off. The first whole `make signoff` ran on run f6 (528ae98), and its verdict and every miss stand in `runs/f-routed-runs.rst` and `signoff/pending`. The layout passes DRC, LVS, IR drop, routing, placement, grid, power and the logic and constraint checks, but misses setup by 4.25 ns at the slow corner, the clock limits (insertion 3.19 ns and skew 1.02 ns at the slow corner on the routed layout, port-register skew 0.67 ns), the electrical limits and the antenna rule on 5 nets. The setup and electrical misses sit on nets that cross the stack of SRAM banks 4, 2 and 0: the placer puts logic both in the channel between banks 2 and 0 and below the stack, and the router takes those nets round it, up to 0.36 pF on a single gate. That is a floorplan question for the next run; the closure ECO, which repairs on the extraction, made it worse rather than better (TNS -112 to -367 ns).

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 135 MHz (7.407 ns), slow corner, OCV 5% | WNS -4.254 ns, 384 endpoints (sign-off of the final layout) | f6, 528ae98 |
| kit update reserve | setup met at 1.1 times wire capacitance, 0.15 ns kept at freeze | -5.354 ns, 957 endpoints (own report on the final extraction at 1.1 times capacitance) | f6, 528ae98 |
| pair latency | at most 1,080 cycles from the last input beat | 970 cycles (`bench_pair_cycles`) | bench workload, a8a61af |
| size | about 32,000 cells (estimate) | 84,628 logic cells, 1.33 mm2 after synthesis | synthesis of a8a61af |
| outline | 1.6:1 from 53% starting utilization | 2,480.64 x 1,550.4 um, 52.7% at freeze, 53.0% now; 68.5% placed at the end (own ceiling 68%) | s1, 1029e9a; f6, 528ae98 |
| clock insertion | at most 2.7 ns from the corner pin (2.6 ns frozen target) | 3.177 ns slow, 1.470 ns fast on the final layout | f6, 528ae98 |
| clock skew | at most 0.6 ns over every sink | 1.002 ns slow (1.066 ns in shift), 0.531 ns fast on the final layout; port registers 0.671 ns from the mean (sign-off, limit 0.5) | f6, 528ae98 |
| hold | met at both corners | -0.0028 ns fast (sign-off, 2 endpoints); scan capture -0.052 ns fast (32 endpoints) | f6, 528ae98 |
| hold buffers | under 8% of cell area | 0.62% of cell area | f6, 528ae98 |
| banned cells | none of the delay cells and `sg13g2_mux4_1` | 0 | f6, 528ae98 |
| scan | eight chains, equal within 2% | 8 x 1,652 or 1,653 flops; shift simulation of the final netlist passes (0 of 512 bits wrong a chain) | f6, 528ae98 |
| reset | no control output unknown after reset | four-state simulation passes | v1, 5c7baaa |
| routing | signals on Metal1 to Metal5 | routed clean, Metal2 to Metal5; 5 antenna nets over the ratio after the ECO | f6, 528ae98 |
| static IR drop | at most 2.5% per rail | 0.19% (2.29 mV) on VDD, 0.11% on VSS (sign-off) | f6, 528ae98 |
| power | reported | 150.7 mW (sign-off) | f6, 528ae98 |

What is open stands in `signoff/pending`, and the run records in `runs/` give the tool's own lines.

## RTL freeze

The RTL is frozen as of commit 1029e9a, whose synthesis (run s1) gives 83,710 logic cells and 1,324,689 um2 with ABC's buffers left out. With the eight SRAMs that is 52.7% of the core, so the outline drawn from the first synthesis at 53% stands: a die of 2,480.64 by 1,550.4 um (3,845,984 um2) and a core of 2,459.64 by 1,529.4 um (3,761,773 um2). The floorplan uses this outline from now on. After freeze an RTL change needs a reason from a report, a review or a failing test, and the plan's Die size section records it. Two such changes have been made, for setup misses that run f3 reported: a register in the chroma sum and free-running loads of the fill's beat-buffer entries (a8a61af). Their synthesis gives 84,628 cells and 1,330,888 um2, 52.9% of the core, so the outline stands.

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
