# Kithairon-FME

Kithairon-FME is the field/frame adaptive sub-pel refinement block of a 1080i H.264 contribution encoder. For each macroblock pair it takes the six integer vectors of the integer search (two frame, four field), refines each to quarter-sample precision with eight SATD lanes, scores the winners' chroma, and decides frame or field coding for the pair. It is one flat level, `kfme`, on IHP SG13G2 at 135 MHz, with eight single-port SRAMs.

![placed layout](runs/kfme_layout.png)

The picture is release 1.2's run r7 after its kit-update ECO (built at b2d5276; drawn by `make picture BUILD=build/kfme_r12 PICTURE_DB=build/kfme_r12/12_kit.odb`), the newest routed layout, coloured by unit, with the clock trunk, the H-tree, the source channel's tap feed and the clock mux's feed in black. The luma even pair and chroma even stand against the north edge with their pins down, and the luma odd pair and chroma odd against the south edge with their pins up, packed east, 5 um apart within a row; the north pins sit in the gap of the north row, and `clk` and every other south pin in the gap at the west end of the south row, whose chimney up to the row's top release 1.2 keeps at 30% density in global placement. The source pair is at the west edge. The interpolator fills the west and middle of the band, the lanes lie round it to the north, east and south, the west input's candidate table is in the northwest, and chroma and the east output are in the east. The fill with its write queue sits in the north middle under the north pins.

On r5's layout (built at 3ad2ae9, with release 1.2's former eight-entry queue), the decision unit still sits in three main places, each beside the logic that it talks to, from x 524 to 2,354 um, about 1.8 mm (1.x's placement: about 2.2 mm): its pass capture and vector difference in the north middle (x 1,128 to 1,334 um), the SATD queue from there towards the lanes (x 1,206 to 2,168 um), and the refined vectors, sums and decision with `frame_threshold` in the east (x 2,125 to 2,340 um). The fix that the 1.x placement suggested, the unit's own copy of the pair's candidate vectors, predictors and integer SATDs beside the east output, stays for a later RTL release.

## Status

Release 1.1's decision ECO block (d11, rebuilt exactly as d13 in its release run) stays the block to integrate: release 1.2, which mends the fill order and the test-entry drop count in its sources and carries diodes at the SRAMs' edges, has no whole sign-off run yet. Its layout from the present sources is run r7 (from an empty build folder at b2d5276, 8 threads), through the kit-update ECO: setup +0.018 ns and hold +0.050 ns at sign-off's worst corner and mode in the derived kit, clock with OCV 2.530 ns of insertion and 0.567 ns of skew at the slow corner in func and shift, 0 routing violations and 0 antenna nets, 95 of 112,679 instances changed by the kit ECO (0.08%, none moved) and no banned cell. Sign-off's groups lock, size, structure, placement, frozen, macros, grid, routing, antenna, parasitics, corners, slack, clocks, electrical, crossings and equiv ran on it (`--only`, which is no sign-off) and pass, slack in every item of timing; the groups design, bench, coverage, mutants, gatesim, rtl, power, ir, drc, lvs, sdc, constrained, exceptions, goals and record have not run on r7, so it is not signed off. r6, the same sources at e823e03 and 966aa1e, gave the same figures and was lost with its machine before its sign-off ended. `signoff/pending` lists what is open.

Faults of the delivered blocks, most serious first. Release 1.0's blocks are the frozen block n7 (= n6) and the kit ECO block k7 (= k6), release 1.1's the decision ECO block d11 (= d13); release 1.2 mends each in its sources and flow (section Release 1.2).

| fault | release 1.0 frozen block (n7) | release 1.0 kit ECO block (k7) | release 1.1 decision ECO block (d11) |
|---|---|---|---|
| a legal fill order slows the block below one pair per 1,080 cycles: without a write queue, a word for a bank being read holds up every later word (`kfme_fill`, `kfme_ref_store`) | carries it: its `kfme_fill` and `kfme_ref_store` are release 1.1's (release 1.1's patch changes only `kfme.sv`, `kfme_apb.sv`, `kfme_decision.sv` and `kfme_seq.sv`); the `stalls` run was not run on release 1.0's RTL | carries it (release 1.0's RTL) | carries it: the bench's `stalls` run gives 1,151.4 to 1,176.4 cycles a pair for the order that holds to the banks being read with the fill 0, 20 or 40 cycles in |
| a malformed west packet or fill whose last beat is taken as test mode is requested (edge k or k + 1) is counted in `TEST_DROPS` instead of `WEST_DROPS` or `NORTH_DROPS` (`kfme_seq` flushes the beat buffers before their checks) | carries it: its `kfme_seq` raises both flushes in `PAIR_IDLE` on `test_req`, as release 1.1's does (read in the RTL; `memtest` was run on release 1.1's RTL only) | carries it (release 1.0's RTL) | carries it (`memtest` fails on release 1.1's RTL) |
| antenna ratio at the SRAMs' edges over the technology LEF's limit of 200 (strict count: a diode or driver counts on a layer only where the metal up to that layer joins it; up to 220 may stand) | missed: not rebuilt with the diodes as delivered; the frozen flow's closure ECO layout built at 0de4b66 has `ref_store.bank[1]` `A_ADDR[4]` at 255 and `A_ADDR[5]` at 253 on Metal3 and `ref_store.bank[4]` `A_ADDR[4]` at 235 on Metal2. The frozen flow built again with the diodes (n10, 3ad2ae9) has no marker over 220, but n10 misses setup by 0.014 ns at sign-off and the clock with OCV (`signoff/pending`), so it is no delivered block | missed: not rebuilt with the diodes; its own layout was not measured (its files are not on this machine), and it starts from the frozen flow's closure ECO layout, whose figures are in the column before | missed: not rebuilt with the diodes; its own layout was not measured, and it starts from the kit ECO block's layout |
| clock with OCV (late arrival; latest late less earliest early arrival less the common path's pessimism), at the slow corner in func and shift | skew 0.747 ns (limit 0.6 ns), insertion 2.648 ns (limit 2.7 ns), rebuilt as n9 at 798fabc | 2.724 ns and 0.729 ns, both over, rebuilt as k9 | 2.735 ns and 0.745 ns, both over, rebuilt as d14 (whose midpoints differ slightly from d11's, so d11 itself was not measured) |

The own clock report judged the midpoint of the early and late arrival before release 1.2, which met on all three blocks; the fast corner passes on all three (n9 1.158 / 0.287 ns, k9 1.196 / 0.292 ns, d14 1.193 / 0.297 ns). `signoff/pending` lists the clock rows of the three blocks.

The release blocks were rebuilt from an empty build folder in a clone at 798fabc, the last commit before release 1.2, with `make decision-eco THREADS=8`: n9 (the frozen flow to its closure ECO), k9 (kit ECO) and d14 (decision ECO). n9's and k9's stage summaries (`11_eco.txt`, `12_kit.txt`) read as n8's and k8's line for line, and their clock reports' midpoint figures equal the released ones (2.494 / 0.577 ns and 2.566 / 0.552 ns at the slow corner). The original files are not on this machine, so the layouts were not compared byte for byte. The decision ECO scripts (`flow/decision_eco.tcl`, `mk/decision.mk`) stay in the tree for release 1.1 and run as they did at 084accb (its release run) and 798fabc; `make signoff` no longer runs them, and `make signoff-1.1` does.

Release 1.1 is commit 084accb, and its release run is n8 with the kit ECO k8 and the decision ECO d13 (`runs/n8-release-1-1.rst`). One `make signoff THREADS=8 SIGNOFF_ARGS="--release -j 6"` ran in a clean clone of 084accb with an empty build folder, at that commit from start to end (00:02 to 06:24 UTC). It gave SIGNOFF PASS with `--release` on `kfme` (29 groups passed; its lock group found no locked files from that clone and was compared in a run of its own, see the record), `kfme_eco` (31 groups) and `kfme_decision_eco` (31 groups), and every own check of the three halves passed. n8, k8 and d13 repeat n7, k7 and d11 exactly (the same DEF, netlist and stage summary files, compared with `cmp`), so the figures below, from n7 and k7, and those of d11 in section Release 1.1 hold for the release. The block to integrate is the decision ECO block.

Release 1.0 is commit c9cc84f, and its run is n7 with its kit ECO k7 (`runs/n7-release-build.rst`). One build folder was made from empty in one clean clone: `make final THREADS=8` at 8eab33d, `make eco THREADS=8` at 4dd2bc6, and `make signoff THREADS=8 SIGNOFF_ARGS="--release -j 6"` at c9cc84f. The clone moved between those commits as they landed; the inputs of each stage are the same at all three (make kept the earlier stages by their content stamps, and the stages up to the final one repeat n6 line for line), and the landing commit differs from c9cc84f in documents and in one change to the code: the clock report and the kit ECO now share their clock-sink loop (16478db), after which the kit stage, rerun on n7 (k7b), gave the same result byte for byte and the clock report the same lines. In that `make signoff`:

- The frozen block, `kfme` (stage 11_eco, byte for byte n6's layout and netlist): SIGNOFF PASS with `--release`, 30 groups passed, setup +0.261 ns and hold +0.040 ns at sign-off's worst corner and mode, 151.1 mW, record passed against the committed figures (n5s's; hold at sign-off is +0.040 ns where n5s read +0.003 ns). Every own check passes: clock insertion and skew, hold buffers, capture hold at both corners, utilization and floorplan, the scan shift simulation, the report at 1.1 times wire capacitance and the kit's antenna deck (0 markers).
- The kit-update ECO block, `kfme_eco` (stage 12_kit, k7, byte for byte k6's result): SIGNOFF PASS with `--release`, 31 groups passed (DRC, LVS, frozen, electrical, slack and record among them), setup +0.024 ns and hold +0.051 ns in the derived kit, 155.7 mW, record within 2% of k6's committed figures. Every own check passes: no banned cell, 101 of 110,328 instances changed (0.09%, none moved, against 10%), setup and hold in every mode and corner, clock insertion 2.566 ns and skew 0.552 ns at the slow corner (1.114 and 0.205 ns fast), hold buffers 0.17%, capture hold and the scan shift simulation of the ECO netlist. The kit ECO taps one SRAM clock pin later than the frozen block does (`ref_store.bank[3]`), which closed the last open item, the skew of 0.602 ns that the kit update's capacitance gave (`doc/kit_update.rst`).
- `signoff/pending` was empty for release 1.0's run.

A release leaves out the kit's extra DRC rules, as sign-off does for a release of over 10,000 cells. They ran clean on both layouts: on k6 (= k7) in its recorded sign-off at 4dd2bc6, and on n7 in `signoff run signoff/kfme.toml --only drc -j 4 --out build/signoff-drc` at c9cc84f, beside the release run (`PASS drc 3 of 3 items passed, 3883 s`). Every DRC run notes that the SRAMs are black boxes (the kit's, not checked inside) and that density was not checked; both stand as sign-off reports them.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 135 MHz (7.407 ns), slow corner, OCV 5% | setup +0.261 ns at sign-off (+0.161 ns on the closure ECO's own extraction); hold +0.040 ns, met in every mode and corner (sign-off) | n7: c9cc84f |
| kit update reserve | setup met at 1.1 times wire capacitance, 0.15 ns kept at freeze | +0.161 ns kept at the slow corner on the ECO's extraction; in the derived kit the frozen layout reads -0.228 ns (16 endpoints), so the reserve did not cover the kit update, and the kit ECO closes it (k7: +0.024 ns on its extraction, +0.024 ns at sign-off) | n7, k7: c9cc84f |
| pair latency | at most 1,080 cycles a pair | 971 cycles from the last input beat (`bench_pair_cycles`); missed for fills whose order follows the banks being read, one pair every 1,143 to 1,160 cycles | n7: c9cc84f |
| size | about 32,000 cells (estimate; corrected to 85,000, ceiling 170,000) | 85,687 cells after synthesis and scan (RTL of s4) | n7: c9cc84f |
| outline | die area of the frozen outline | 2,480.64 x 1,550.4 um (3,845,984 um2); 67.0% placed at the end (own ceiling 68%), 53.7% at the start | n7: c9cc84f |
| clock insertion | at most 2.7 ns from the corner pin, slow corner with OCV (2.6 ns frozen target) | judged with OCV (late arrival, func and shift): 2.648 ns slow, 1.158 ns fast; the ECO block missed, 2.724 ns slow, 1.196 ns fast. The release's own report read the midpoint, 2.494 and 2.566 ns slow | n9, k9 (= n7, k7): report of release 1.2; n7, k7: c9cc84f |
| clock skew | at most 0.6 ns over every sink, with OCV | missed: judged with OCV (latest late less earliest early arrival less the common path's pessimism, over every pair), 0.747 ns slow and 0.287 ns fast, 0.729 and 0.292 ns on the ECO block. The release's own report read the midpoint, 0.577 and 0.552 ns slow. Port registers within 0.5 ns of the mean and clock-pin slew within 150 ps (sign-off's clocks group, both blocks) | n9, k9 (= n7, k7): report of release 1.2; n7, k7: c9cc84f |
| hold | met at both corners, scan capture included | met in func and shift at every corner (sign-off, both blocks); capture +0.154 ns slow, +0.024 ns fast (own check), +0.199 and +0.032 ns on the ECO block | n7, k7: c9cc84f |
| hold buffers | under 8% of cell area | 0.15% (n7); 0.17% (k7) | n7, k7: c9cc84f |
| banned cells | none of the delay cells and `sg13g2_mux4_1` | 0 | n7, k7: c9cc84f |
| scan | eight chains, equal within 2% | 8 x 1,710 flops; the shift simulation of each final netlist passes every chain | n7, k7: c9cc84f |
| reset | no control output unknown after reset | four-state simulation passes | v3, fababf9 |
| routing | signals on Metal1 to Metal5 | no router violation, no open net, no antenna net, LVS clean, DRC clean (release rules on both blocks; the extra rules on n7 and k6); the kit's antenna deck 0 markers; the strict antenna count was not run on n7 or k7, and the frozen flow built at 0de4b66 had three SRAM address nets at 235 to 255 in it (section Status) | n7, k7: c9cc84f; k6: 4dd2bc6 |
| static IR drop | at most 2.5% per rail | 0.18% on each rail (sign-off's IR group, every TopMetal2 pin at the supply) | n7: c9cc84f |
| power | reported | 151.1 mW (n7), 155.7 mW in the derived kit (k7) | n7, k7: c9cc84f |
| kit update | no banned cell, every target at 1.1 times capacitance, at most 10% of instances changed | k7: 101 of 110,328 instances changed (0.09%), none moved, no banned cell, setup +0.024 ns, hold +0.050 ns, no electrical miss on its extraction | k7: c9cc84f |

The run records in `runs/` give the tool's own lines.

## Release 1.1

Release 1.1 adds the `DECISION` register (rate control can bias or force the frame or field decision of a pair, `doc/interface.rst`), taken as a functional ECO on the kit ECO's layout k7, as `doc/plan.rst` (Release 1.1) and `doc/decision_eco.rst` lay out. The frozen RTL, testbench and `design.json` stay as locked, and the change is the patches in `eco/`.

- The patched sources pass sign-off's function groups (`make ci-decision`: design, bench, coverage, 29 of 30 and 19 of 20 mutants) and the four-state reset simulation, and `make decision-diff` proves its patch against the patched synthesis (`runs/v4-decision-bench.rst`).
- The ECO stage (`make decision-eco`, stage 13_decision) was run as trials d1 to d12 (`runs/d-decision-eco.rst`). d11 (854892b) is the layout of release 1.1. Its results were copied into the release build folder, `make decision-checks` passes every own check there, and `signoff run signoff/kfme_decision_eco.toml --record` (with the kit's extra DRC rules) gives SIGNOFF PASS `kfme_decision_eco`, recorded in `runs/signoff.csv` at 9a45e94. `signoff/pending` was empty for it.
- The release run (section Status) rebuilt d11 exactly as d13 at 084accb, and `kfme_decision_eco` gives SIGNOFF PASS there with `--release`, as do `kfme` and `kfme_eco`. d11's figures below are those of its recorded run, and the release run's sign-off read the same setup, hold, power and changed cells.

| target (release 1.1) | specification | measured on d11 (= d13) | run, commit |
|---|---|---|---|
| sign-off | SIGNOFF PASS `kfme_decision_eco` | SIGNOFF PASS, 30 groups passed, DRC with the kit's extra rules and LVS among them (d11); SIGNOFF PASS with `--release`, 31 groups passed (d13) | d11: 854892b, record 9a45e94; d13: 084accb |
| setup and hold | every mode and corner, OCV | met on r7 after its kit ECO, derived kit: setup +0.018 ns (func, slow), hold +0.053 ns (func, fast), +0.050 ns (shift, fast) at sign-off and in the kit's timing sessions; capture hold +0.101 ns slow and +0.050 ns fast (own check) | r7: b2d5276 |
| clock | insertion at most 2.7 ns, skew at most 0.6 ns over every sink, with OCV | missed on the rebuild d14 at 798fabc (not byte-equal to d11): 2.735 ns and 0.745 ns slow judged with OCV; the release's report read the midpoint, `clk` 2.588 / 0.569 ns slow, 1.124 / 0.210 ns fast (func and shift), `pclk` 1.313 / 0.288 ns slow; the kit ECO block that it was built on misses both with OCV (section Status); sign-off's clocks group passes | d11: 854892b |
| hold buffers | under 8% of cell area | 0.19% | d11: 854892b |
| changed instances | at most 1% of stage 12's | 1,070 of 110,400 (0.97%), no unchanged cell moved, no banned cell (`runs/d11-decision-changes.txt`); sign-off's goal counts 1,047 against 1,103 | d11: 854892b |
| scan | eight chains within 2%, every new flop in a chain, shift simulation passes | 2 x 1,726 and 6 x 1,725 flops; the shift simulation passes every chain | d11: 854892b |
| reset | four-state simulation of the patched RTL | passes | d11: 854892b |
| static IR drop | at most 2.5% per rail | 0.20% (sign-off's IR group) | d11: 854892b |
| power | reported | 157.0 mW in the derived kit (k7: 155.7 mW) | d11: 854892b |
| pair latency | at most 1,080 cycles a pair | 971 cycles (sign-off's bench on the patched RTL); missed for fills whose order follows the banks being read, as in release 1.0 | d11: 854892b |

## Release 1.2

Release 1.2 mends two faults of release 1.1 in the RTL, as patches on its sources (`eco/r12_rtl.patch`, `eco/r12_tb.patch`, applied by `make r12-sources`): the fill now writes from a 4-entry queue, the oldest entry whose bank is not being read first, so a word for a bank being read no longer holds up later words for other banks, and it stores the luma words of field candidates' odd window lines in the other parity, so that every luma pass reads the two parities on alternate lines and no order of the beats can keep the queue full for long; and the sequencer lets both beat buffers drain through their packet and fill checks before the test-mode flush (`doc/plan.rst`, Release 1.2; `doc/interface.rst`, Releases). The own clock report now judges insertion at the late arrival and skew from the latest late to the earliest early arrival less the common path's pessimism, over every pair of sinks, at each corner and mode, and fails on three bad inputs (`make clock-report-bad`). The design is implemented again from its sources by the frozen flow in `build/kfme_r12` at 8 threads (`make r12-flow`), with the 1.x floorplan's pins from a list (`flow/pins_1x.txt`), a keep-out of partial density over the chimney above the south pins for global placement, SRAM clocks tapped 0.1 ns ahead of their regions, a clock tap of its own for the channel between the source SRAMs, the SRAM and clock-mux feeds beside their H-tree node, the builder's buffers over the fanout limit split in the tree stage, the clock mux's registers balanced against the taps in shift, 0.12 ns more hold on the data inputs in the global route's repair, diodes beside the SRAMs' inputs and the gates that they drive, the closure ECO's useful skew bounded at the latest register, the ECOs' hold buffers beside their loads and the kit ECO's early leaves lifted (`flow/settings_r12.tcl`), then taken into the derived kit by the kit-update ECO (`make r12-kit`), which also pads capture and shift hold after each round's extraction, takes out the balance buffer nearest a sink later than 2.66 ns (`KIT_TRIM_AIM`, `mk/r12.mk`) and bounds useful skew at the latest sink's late arrival. The closure and kit ECOs and the own timing sessions read the extraction before the SDC, so that the port budgets count from the extracted tree (`doc/plan.rst`, Release 1.2, Layout). It signs off as `kfme_r12` (`signoff/kfme_r12.toml`). Its runs are r0 to r4L (`runs/r-release-1-2.rst`), r5 (`runs/a2-sram-diodes.rst`), and r5k, r6 and r7 (`runs/a3-fill-order.rst`). r7 (b2d5276, from an empty build folder) is its layout from the present sources, through the kit ECO; it has not had a whole sign-off run (section Status). r6 (stages 1 to 10 at e823e03, the ECOs at 966aa1e) gave the same figures and was lost with its machine, and r5 (3ad2ae9), the last with a whole sign-off run, missed hold in shift by 0.016 ns and clock insertion with OCV (2.721 ns).

The fill of every order keeps to the requirement: the queue's cycle model, on the read enables of the RTL, bounds the last write over every order of the beats at 1,016, 1,030 and 1,043 cycles from the pair's start with the header 0, 20 and 40 cycles in (`make fill-model`), the bench's `stalls` run gives 971.0 cycles a pair for the order that holds to the banks being read at each of those starts (release 1.1: 1,151.4 to 1,176.4; release 1.2 with the eight-entry queue and the old placement: 1,076.1 to 1,121.4), and `make fill-worst` replays the model's worst order found at 996.9 cycles a pair (RTL of e823e03).

| target (release 1.2) | specification | measured | run, commit |
|---|---|---|---|
| sign-off | SIGNOFF PASS `kfme_r12` | not yet. r7: 15 groups pass in one `--only` run (lock, size, structure, placement, frozen, macros, grid, routing, antenna, parasitics, corners, clocks, electrical, crossings, equiv), and slack passes every timing item (setup +0.018209 ns, hold +0.050336 ns); its one failing item was the pending row `kfme_r12:slack`, under which nothing failed, and the row is gone. design, bench, coverage, mutants, gatesim, rtl, power, ir, drc, lvs, sdc, constrained, exceptions, goals and record have not run on r7. r5: one whole run gave SIGNOFF FAIL (slack: hold -0.016 ns in shift; record had no row), 28 groups passed, DRC 3 of 3 and LVS among them. The function groups pass on the patched sources in the landing checks (bench 16 of 16, the mutants' survivors 11 and 96 as on release 1.1) | r7: b2d5276; r5: 3ad2ae9; landing checks: 966aa1e |
| pair throughput | at most 1,080 cycles a pair, whatever the order of the fill's beats | met: last write at most 1,043 cycles from the pair's start over every order with the header up to 40 cycles in (model bound); the bench's layout, bank-following and bank-holding orders 971.0 cycles a pair, fixed 1,080-cycle slots with inputs in by cycle 725 (`stalls`); the model's worst order found 996.9 on the RTL (`make fill-worst`) | e823e03, 0a3f663 |
| pair latency | at most 1,080 cycles from the last input beat | 972 cycles (`bench_pair_cycles`) | e823e03 |
| drop counters | a malformed input counted once in `WEST_DROPS` or `NORTH_DROPS` | met for last beats at edge k - 1, k and k + 1 of a test request (`memtest`; release 1.1 counts k and k + 1 in `TEST_DROPS`) | e823e03 |
| reset | four-state simulation of the patched RTL | passes | e823e03 |
| size | ceiling 170,000 cells | 86,643 cells after synthesis (release 1.1's sources: 86,096; release 1.2 with the eight-entry queue: 87,338), 1,382,854 um2 without ABC's buffers | r7: b2d5276 |
| utilization | at most 70% placed for release 1.2 (floorplan check, raised from 1.x's 68% with its reason in `mk/r12.mk`) | r7 after its kit ECO: 1,903,427 um2 of cells, 68.2% placed with the SRAMs (floorplan check on `12_kit`, every item passes, chains of 1,757 and 1,756 flops) | r7: b2d5276 |
| antennas | the technology LEF's ratio limits on the GDS (own strict count: a diode or driver counts only from the metal that joins it; up to 220 may stand) | r7 after its kit ECO: 977 diodes at the SRAMs' edges from the global-route stage, 0 antenna nets, sign-off's antenna group passes; strict count on its GDS: 0 markers over 220, and 30 markers standing at 200.1 to 200.6 (Metal3 to TopMetal2) on the two gate fingers of three scan-flop data inputs (`ref_store.write_data[33]`, `chroma.engine[0].source[6]`, `chroma.engine[0].sum_valid`), none at an SRAM pin or a gate that an SRAM drives (`make antenna-strict`, WARN) | r7: b2d5276 |
| routing | no overflow, no violation | r7: no overflow in global route, 0 violations after detailed routing, the closure and kit ECOs 0 violations (sign-off's routing group passes, 0 router violations) | r7: b2d5276 |
| setup and hold | every mode and corner, OCV | r7 before its closure ECO: -0.024 ns setup (slow), -0.044 ns hold (fast); after its first round +0.050 / +0.029 ns. r6 after its kit ECO, derived kit: func setup -0.036 ns at one endpoint (slow, the kit's timing session; +0.018 ns in the ECO's session), hold +0.053 ns fast, shift and capture hold +0.101 ns slow and +0.053 ns fast; missed. r5: shift hold -0.016 ns at sign-off; missed | r7: b2d5276; r6: 966aa1e; r5: 3ad2ae9 |
| clock | insertion at most 2.7 ns, skew at most 0.6 ns, with OCV | met on r7 after its kit ECO: 2.530 ns and 0.567 ns at the slow corner in func and shift, 1.146 / 0.245 ns fast (own clock report); `pclk` 1.303 / 0.208 ns slow; sign-off's clocks group passes (clock-pin slew 142.4 ps at the typical corner) | r7: b2d5276 |
| hold buffers | under 8% of cell area | 0.43% (1,137 buffers, 8,266 um2) after the kit ECO | r7: b2d5276 |
| kit update | no banned cell, at most 10% of instances changed, no SRAM or pin moved | 95 of 112,679 instances changed (0.08%: 76 added, 19 resized, 0 moved), no banned cell; sign-off's frozen group passes | r7: b2d5276 |
| scan | the shift simulation of the final netlist | passes on the kit ECO's netlist | r7: b2d5276 |

## Release 2.0

Release 2.0 waits for release 1.2, whose sources it is to take. What follows describes it as it stood before release 1.2; its CI job is out of `make ci` meanwhile, and its targets still run by hand (`make v2-ci-flow`, `make signoff-v2`).

Release 2.0 implements release 1.1's design again from its sources (the frozen RTL, testbench and design file with the patches of `eco/`), in the updated kit from synthesis on, with spare cells for metal-only ECOs, as a drop-in replacement for the decision ECO block: the same outline, ports, pin shapes, sides and order, port budgets, SRAM places, power grid, clock trunk and H-tree and scan architecture (`doc/plan.rst`, Release 2.0; `doc/integration.rst`, Release 2.0). It builds in `build/kfme_v2` at 6 threads (`make v2-flow`, `make signoff-v2`) and signs off as `kfme_v2` (`signoff/kfme_v2.toml`), beside the frozen block and the kit ECO in `make signoff`. Its runs are w0 to w3 (`runs/w-release-2-0.rst`).

- 62 spare clusters of 17 cells (two scan flops on their own clock gate, two each of `inv_2`, `nand2_1` and `nor2_1`, one each of `a21oi_1`, `o21ai_1`, `mux2_1`, `xor2_1` and `buf_4`, and their ties) stand fixed on an 11 by 6 grid over the band. The count was set on w1's placement against the 68% ceiling of the floorplan check, which 2.0 raises to 68.5% by the spares' share, since they carry almost no signal wire and w1's first global route had no overflow.
- The tree builder took `sg13g2_buf_8` for every leaf even with `sg13g2_buf_2` in its list, so the tree stage sizes the leaves after it (w3: 402 `buf_2`, 648 `buf_4`, 6 `buf_8`).
- The one attempt at a non-default rule on the trunk and H-tree (w2) stopped in global route at the source SRAMs' channel (GRT-0183 after the router dropped the rule on an H-tree net); the nets keep the default rule.
- The closure ECO bounds useful skew at the latest register clock and taps later the SRAM clock pins whose skew to the latest sink, judged with OCV, is over 0.54 ns.
- The 1.x stages are unchanged by 2.0's settings: CI's frozen placement at 19d8c59 is n8's `6_dpl.odb` byte for byte, and the frozen closure ECO rerun at fe097fd on n8's final layout gave n8's `11_eco.def`, `11_eco.v` and stage summary byte for byte, and the kit ECO on that result (with the SRAM clock procedures moved to `flow/sram_clocks.tcl`) gave k8's `12_kit.def`, `12_kit.v`, stage summary and SRAM clock list byte for byte.

| target (release 2.0) | specification or aim | measured | run, commit |
|---|---|---|---|
| sign-off | SIGNOFF PASS `kfme_v2` | not yet run in full; sign-off's function groups pass on the patched sources (lock, design, bench 16 of 16, coverage, mutants), and its structure, equivalence and crossings groups pass on w3's tree stage | 6d16f78 |
| start utilization | 53% of the core plus or minus one point, outline kept | 53.9% (1,368,209 um2 of synthesized cells and the SRAMs); 86,096 cells without ABC's buffers | w1: f2f34d1 |
| utilization | at most 68.5% placed (68% plus the spares' 0.49 points) | 63.5% placed (w1); 67.7% after the tree and 68.0% after global route (w3) | w1: f2f34d1; w3: 6d16f78, c089378 |
| spare cells | clusters on a grid, inputs tied, outputs open, flops on their gate, none in a chain | 62 clusters of 17 cells; every item of the spare check passes, and it fails on seven bad inputs | w1: f2f34d1; CI: 19d8c59 and later |
| scan | eight chains within 2%, shift simulation passes | 2 x 1,726 and 6 x 1,725 flops; the shift simulation of the placed netlist passes | w1: f2f34d1 |
| routing | signals on Metal2 to Metal5, no violation | no overflow on w1's first global route (Metal2 48.3%, Metal3 47.5% used); w3 ends global route with no overflow and detailed route with 0 violations and 0 antenna nets | w1: f2f34d1; w3: c089378 |
| clock tree | insertion at most 2.65 ns, skew at most 0.57 ns over every sink (aims; limits 2.7 and 0.6 ns) | missed: 2.748 ns and 0.575 ns at the slow corner on w3's own extraction before its closure ECO (1.235 and 0.238 ns fast) | w3: c089378 |
| setup and hold | +0.05 ns and +0.02 ns at sign-off's worst corner and mode (aims) | not yet at sign-off; -0.621 ns and -0.023 ns on w3's own extraction before its closure ECO | w3: c089378 |
| power | at most 157.0 mW (the decision ECO block's) | not yet measured | - |
| reset | four-state simulation of the patched RTL | passes (the same sources as release 1.1) | CI: 19d8c59 |

## RTL freeze

The RTL is frozen as of commit 1029e9a, whose synthesis (run s1) gives 83,710 logic cells and 1,324,689 um2 with ABC's buffers left out. With the eight SRAMs that is 52.7% of the core, so the outline drawn from the first synthesis at 53% stands: a die of 2,480.64 by 1,550.4 um (3,845,984 um2) and a core of 2,459.64 by 1,529.4 um (3,761,773 um2). The outline is now a locked goal on the die area. After freeze an RTL change needs a reason from a report, a review or a failing test, and the plan's Die size section records it. Five such changes have been made, each for setup misses that a layout run reported: a register in the chroma sum and free-running loads of the fill's beat-buffer entries (run f3), a register for each chroma engine's selected samples ahead of the blend (run f7), control registers copied by the group of logic that they drive (run s3, from f8 and the trials on it), and the source row registered in each chroma engine with the interpolator's last stage copied for each row of lanes (run s4, from n2's global route). The synthesis of s4 gives 85,695 cells and 1,358,339 um2, 53.6% of the core with the SRAMs, so the outline stands.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `kfme` |
| `tb/` | the self-checking top-level testbench |
| `eco/` | the patches of releases 1.1 and 1.2 to the frozen RTL, testbench and design file |
| `model/` | the bit-exact reference model, the case generator and the fill queue's cycle model |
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

It checks that the committed cases match the model, runs the strict antenna deck on its four own cases (`make antenna-strict-cases`), runs the four-state reset simulation, runs `signoff run signoff/kfme.toml --only lock,design,bench,coverage,mutants`, and runs the frozen flow through detailed placement with the floorplan, scan and constraint checks and `signoff run --early` on the placed checkpoint, followed by the scan shift simulation of the placed netlist. It runs the same function checks and the reset simulation on the sources of release 1.1 too (`make ci-decision`: the patches of `eco/` applied to copies, checked against `signoff/kfme_decision_eco.toml`). It runs them on release 1.2's sources (`make ci-r12`, against `signoff/kfme_r12.toml`), and runs release 1.2's flow through detailed placement (`make r12-ci-flow`, at its own 8 threads in `build/kfme_r12`): the floorplan, scan and constraint checks, `signoff run signoff/kfme_r12.toml --early` and the scan shift simulation. It runs these in six jobs side by side (`scripts/ci.sh`) and ends with a line `N passed, N failed`; 1.0's flow through placement is kept, and release 2.0's (`make v2-ci-flow`) is out while 2.0 waits. `.ci/run` installs what the checks need and calls `make ci`.

The whole sign-off is

    make signoff

which runs the flow to the closure ECO (stage 11_eco, whose database and GDS `signoff/kfme.toml` names), then `signoff run signoff/kfme.toml` (every group, both modes, every corner; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), then the own checks on the final layout: clock insertion and skew at each corner and mode, hold-buffer area, hold in scan capture, utilization and floorplan, the scan shift simulation of the final netlist, the report at 1.1 times wire capacitance, the kit's KLayout antenna deck on the final GDS and its strict form (`make antenna-strict`: a diode or driver counts on a layer only where the metal up to that layer joins it; a marker at a ratio of at most 220 stands and is listed, any other fails). It then derives the late kit release (`make kit`), takes it by ECO on the frozen layout (`make kit-eco`, stage 12_kit), and runs `signoff run signoff/kfme_eco.toml` and the ECO's own checks: the clock report, hold buffers, capture hold, the scan shift simulation of the ECO netlist, the changed-instance count against the 10% bar, the banned cells (`doc/kit_update.rst`) and the strict antenna deck on the ECO's GDS. Beside the frozen flow it builds release 1.2 from its sources (the patches of `eco/` applied to copies by `make r12-sources`) in `build/kfme_r12`, at 8 threads as the frozen flow: every stage of the frozen flow with the overlay `flow/settings_r12.tcl`, then the kit-update ECO in its own derived kit, then `signoff run signoff/kfme_r12.toml` and its own checks (`make r12-final-checks`): the kit ECO's checks with the clock report, the clock report on its bad inputs, the floorplan check with its chain item, the four-state reset simulation of the patched RTL and the kit's antenna deck. The release 1.2 half (`make r12-half`) starts at once, and the frozen block's half (its sign-off and own checks) and the kit half (the kit ECO, its sign-off and own checks) run side by side once the frozen closure ECO is done, each into its own file (`build/kfme_r12/signoff_r12.out`, `build/kfme/signoff_frozen.out`, `build/kfme/signoff_kit.out`) that is printed when all have ended. Release 1.1's decision ECO and its sign-off and own checks are `make signoff-1.1`, on the kit ECO's layout: it applies the patches, synthesizes the patched RTL with the frozen script (`make decision-synth`), finds the functional difference (`make decision-diff`), takes it by ECO (`make decision-eco`, stage 13_decision), and runs `signoff run signoff/kfme_decision_eco.toml` and that ECO's own checks (`doc/plan.rst`, Release 1.1); it last ran in full in release 1.1's release run at 084accb. Each step runs even when an earlier one failed, and the target fails if any did. A release compares its figures with the committed record (`runs/signoff.csv`), and sign-off refuses `--release` together with `--record`, so the record is written first (`SIGNOFF_ARGS=--record`, or `--record --only GROUP` to renew one group's figures) and committed, and then each configuration runs with `--release`, where an open item fails (`signoff run signoff/kfme.toml --release`, `make signoff-eco-run SIGNOFF_ARGS=--release`). The own checks stand beside sign-off and cover only what it does not. `make views` then writes the hand-off views of the frozen block, the kit ECO block and release 1.2 (GDS, abstract LEF, a timing model for each corner, each in a session of its own, netlist, SPEF for each corner and the SDC of each mode) under `build/kfme/views/` and `build/kfme_r12/views/`, `make views-decision` those of release 1.1's decision ECO block and `make views-v2` those of release 2.0, as `doc/integration.rst` describes.

Other targets: `make place` (flow through detailed placement, `THREADS=8` by default), `make cts`, `make grt`, `make drt`, `make final` and `make eco` for each later stage, `make synth`, `make flow-check`, `make early`, `make clock-report`, `make hold-buffers`, `make capture-check`, `make reset-sim`, `make scan-sim`, `make picture`, `make area-classes` (cell area by class at each stage checkpoint), `make fanout-report` (registers over 32 loads in the synthesized netlist, each fixed or with a reason), `make antenna-deck`, `make antenna-strict` (the kit's antenna deck in its strict form on `ANTENNA_STRICT_GDS`), `make antenna-strict-cases` (its four own cases, one of which must fail), `make kit`, `make kit-eco`, `make kit-changes`, `make kit-checks`, `make signoff-eco`, `make decision-sources`, `make decision-synth`, `make decision-diff`, `make decision-diff-faults` (three bad inputs that the difference must reject), `make decision-eco`, `make decision-checks`, `make signoff-decision`, `make v2-place`, `make v2-flow` (release 2.0 through placement or through its closure ECO), `make v2-ci-flow`, `make signoff-v2` (2.0's half of `make signoff` alone), `make spare-check`, `make views-v2`, `make r12-sources`, `make r12-place`, `make r12-flow`, `make r12-kit`, `make signoff-r12` (release 1.2's half of `make signoff` alone), `make views-r12`, `make clock-report-bad` (the clock report on three bad inputs, each of which must fail its item), `make fill-model` (the fill queue's cycle model and the RTL replays behind the plan's figures), `make fill-worst` (the RTL replay of the worst order that the model's search finds, which fails over 1,080 cycles a pair), `make bench TEST=workload` for one testbench run outside sign-off, and `make bench-all BENCH_DESIGN=build/kfme/decision/design.json` for every run of the patched testbench. A stage reruns only when the content of its inputs changes, and the thread count counts as an input, so a check run at another `THREADS` reruns the flow. `build/` holds every result and is never committed.
