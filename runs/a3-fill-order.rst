a3: every fill order within a pair, run r6
==========================================

Release 1.2's eight-entry write queue kept the fill orders of the plan within a pair, but not every order: an order that holds to the banks being read for whole passes keeps the queue full of words for those banks, and the port then takes beats only in their free cycles. This record covers the RTL change that mends it (the plan's Release 1.2 section, Write queue and stored placement), its checks, and run r6, release 1.2 implemented again from the changed sources with the diodes at the SRAMs' edges.

Change
------

- eaf5c70 stored every candidate's window line ``L`` in parity ``L & 1`` at bank line ``11 c + (L >> 1)``. Its fill found the place through a division by three, and the first placement of r6 on it (stopped in the tree stage) read -1.383 ns on the path from the beat buffer's read pointer to a queue entry's word (8.2 ns of logic, 50 gates).
- e823e03 keeps each word at its bank line and word and moves the luma words of a field candidate's odd window lines to the other parity's bank of the same column. The fill finds such a word from its address (word ``a`` of luma bank ``b``: field line for ``a`` from 33 to 98, odd line when ``2 (a mod 3) + b[0]`` is 3 or more), and the interpolator reads a field candidate's line from its reference parity xor ``L[0]``. The queue has four entries.

The fill queue's cycle model on the read enables of this RTL (``make fill-model``, 52 s at 2 jobs) bounds the last write over every order, with no limit on the words of a bank:

::

    bound on the last write, cycles from the start of pair 0100, over every order, no limit on words by bank
      entries   header at 0  header at 20  header at 40  seconds
            3          1059          1071          1083        2
            4          1016          1030          1043        2
            8          1016          1030          1043        3

With the former placement the same bound read 1,145 / 1,160 / 1,172 cycles for eight entries (1,156 / 1,171 / 1,183 for four), by the model run by hand on the read enables of release 1.2's former RTL. The model's fixed orders take at most 892 cycles from header to last beat, its order that offers the banks read in each cycle 639 cycles, and its local search (60,000 fills) at most 976 cycles; ``make fill-worst`` replays the search's worst order on the RTL::

    FIGURE fill_order_period 996.9
    PASS build/fill_model/worst.args: one pair every 996.9 cycles

Bench
-----

The ``stalls`` run's fill order part now also streams ten pairs at each of 0, 20 and 40 cycles after the pair before with the order that holds to the banks being read for whole passes, and four fixed slots in that order (the plan's Release 1.2 section, Tests). The same testbench on three RTLs (``make bench TEST=fill_order``):

.. list-table::
   :header-rows: 1

   * - RTL
     - hold order at 0 / 20 / 40, cycles a pair
     - bank-following order
     - slot inputs, cycles (limit 1,060)
     - result
   * - release 1.1
     - 1,151.4 / 1,163.4 / 1,176.4
     - 1,150.0
     - 1,256 (following), 1,279 (holding)
     - fails 16 checks
   * - release 1.2, eight entries, former placement
     - 1,076.1 / 1,102.0 / 1,121.4
     - 984.6
     - 946 (following), 1,074 (holding)
     - fails 8 checks
   * - release 1.2 (e823e03)
     - 971.0 / 971.0 / 971.0
     - 971.0
     - 691 (following), 725 (holding)
     - passes

``memtest`` reads a filled window back through the SRAM test port; it now expects the words where release 1.2 stores them, and fails on release 1.1's RTL there as well as at the drop counters. ``make bench-all`` on e823e03: all 12 runs pass (workload 972 cycles a pair). The four-state reset simulation of the patched RTL passes. ``make ci-r12`` (sign-off's lock, design, bench, coverage and mutants groups on the patched sources) passes every group, bench 16 of 16; the mutants' survivors are 11 (the configuration acknowledge is never reset) and 96 (``~(flush & ~port_first)`` stuck at 1 in ``fill.push``), the same as on release 1.1 and on r5's sources.

Kit-update ECO: capture hold after each round, late taps, the useful-skew bound
------------------------------------------------------------------------------

r5's kit ECO missed two targets by a few picoseconds (``runs/a2-sram-diodes.rst``): shift and capture hold at ``scan_in[0]`` to ``apb.field_bias[1]`` (-0.006 ns own, -0.016 ns at sign-off) and clock insertion with OCV (2.721 ns at the slow corner, limit 2.7 ns). Three changes to the kit ECO (452efe7, a65ca9c, a093400, 966aa1e; the plan's Release 1.2 section, Layout) were tried as run r5k: r5's build folder copied to ``build/kfme_r12_r5k`` and the kit ECO alone rerun on r5's closure ECO (``KIT_DB``), at 6 threads as a trial, with release 1.2's make variables.

- The first try (452efe7) listed the start's endpoints below 30 ps (23, among them the endpoint above at +0.017 ns), padded them in round 1, and after round 1's extraction listed that endpoint again at -0.0071 ns, below the lifted leaves; round 2 padded it and its extraction listed none: setup +0.022 ns, hold +0.050 ns, two rounds.
- With the late taps trimmed and the bound on useful skew at the late arrival, rise or fall (966aa1e), from the same start:

::

    skew: clk_balance45757 ahead of 28 sinks, 0.101 ns; sinks 1.077 to 2.705 ns, capture setup 1.044 ns, earliest sink 0.808 ns: taken out
    skew: clk_balance45760 ahead of 120 sinks, 0.101 ns; sinks 1.034 to 2.675 ns, capture setup 0.041 ns, earliest sink 0.808 ns: kept
    skew: clk_tap_balance45812 ahead of 92 sinks, 0.107 ns; sinks 0.986 to 2.722 ns, capture setup 0.327 ns, earliest sink 0.808 ns: taken out
    skew: latest clock sink 2.722 ns (rise or fall, late), 225 sinks over 2.660 ns, 2 balance buffers taken out or resized, latest now 2.679 ns
    kit-eco r1 extracted: setup 0.002 ns, hold 0.050 ns, 1 pins over a slew or capacitance limit, 1 capture endpoints below 0.030 ns
    kit-eco r2 extracted: setup 0.022 ns, hold 0.050 ns, 0 pins over a slew or capacitance limit, 0 capture endpoints below 0.030 ns

  Stage summary: setup +0.022 ns, hold +0.050 ns, 40 leaves lifted, 2 balance buffers taken out, 23 capture hold buffers, 0 violations, 0 antenna nets. The clock report on its result (func and shift, slow corner): 2.677 ns of insertion (WARN over the 2.6 ns aim, under the 2.7 ns limit) and 0.567 ns of skew; the kit's timing sessions read shift and capture hold +0.039 ns fast and +0.111 ns slow. The early arrivals of the trim's test are the earliest over both corners loaded (0.808 ns is a fast-corner figure), which makes its test stricter than one corner's.

r5k carries r5's RTL (the eight-entry queue with the old placement), so it is a trial of the kit ECO and not a block to sign off. Its own checks and sign-off were not run.

Run r6: release 1.2 from an empty build folder
----------------------------------------------

Release 1.2's present sources (the RTL patch of e823e03) through the frozen flow's stages with release 1.2's overlay, at 8 threads (``make r12-flow``): stages 1 to 10 at e823e03, the closure ECO and kit ECO at 966aa1e, one build folder. Its databases were lost with the machine before its sign-off ended, so every figure below is from the session's reading of its logs and reports at the time.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS, ns (slow)
     - hold, ns (fast)
     - notes
   * - synthesis
     -
     -
     - 86,643 cells, 1,382,854 um2 without ABC's buffers (r5: 87,338, 1,403,672 um2)
   * - 6_dpl
     - -0.889 / -6.851
     -
     -
   * - 7_cts
     - +0.144
     - +0.031
     - 1,887,332 um2
   * - 8_grt
     - -0.533 / -12.307
     - -0.056
     - no overflow, 977 diodes, 1,900,339 um2, 1,949 s
   * - 9_drt
     -
     -
     - 0 violations, 1 antenna net after 2 rounds, 4,718 s
   * - 10_final
     -
     -
     - clock with OCV (func, slow): 2.441 ns insertion, 0.572 ns skew
   * - 11_eco
     - +0.112
     - +0.029
     - 4 rounds, 0 violations, 0 antenna nets, 1,902,012 um2
   * - 12_kit
     - +0.018 (start -0.151)
     - +0.053 (start +0.026)
     - latest sink 2.526 ns on the start extraction (no trim), bank[3] and bank[5] clocks tapped 0.110 and 0.139 ns later, 42 leaves lifted, 1 round, 1 capture hold buffer, 13 setup buffers, 0 violations, 0 antenna nets

Own checks on 12_kit: no banned cell; 95 of 112,679 instances changed (0.08%); clock with OCV 2.530 ns insertion and 0.567 ns skew at the slow corner, 1.146 / 0.245 ns fast (func and shift), ``pclk`` 1.303 / 0.208 ns; shift and capture hold +0.101 ns slow and +0.053 ns fast; func hold +0.053 ns fast; **func setup at the slow corner -0.036 ns, one endpoint**, in the kit's timing session of that corner alone, where the ECO's own session of both corners had read +0.018 ns on the same extraction. The ECO's loop stops on its own session's figure, so it stopped after round 1.

Sign-off (``make r12-signoff-run`` with ``--record -j 6``) had passed lock, design, size, structure, crossings, equiv, grid, antenna, placement, bench (16 of 16), parasitics, electrical, corners and frozen, and failed slack (42 of 43 items), when the session ended; the failing item's report was not read, and drc, lvs and the later groups had not finished.

The two sessions differ in when they read the SDC: both read it before any parasitics, so its port budgets took their reference registers (the register nearest the mean clock arrival, ``at_mean_arrival``) on arrivals without wire delay, one over both corners and one at the slow corner alone. The hand-off views read the extraction first for that reason (f8 once chose a register about 0.2 ns late). r5's shift hold miss at sign-off (``scan_in[0]``, -0.016 ns against the ECO's -0.006 ns) was a port path too. From b2d5276 the closure ECO, the kit ECO, the kit's timing sessions, the capture listing on an extraction, the capture hold check, the SRAM clock list and the update-corner check read the extraction, then the SDC, then the extraction again. Whether that was r6's miss could not be read on r6, whose databases were lost.

The effect of the order was measured on r7's ``10_final`` (the stage before the closure ECO, extraction scaled to each corner) with ``scripts/port_reference.tcl``, which reads the layout in one or both corners with the SDC before or after the extraction and prints the chosen reference registers and the worst slack over all paths, from the data inputs and to the outputs. Func, slow corner, setup:

.. list-table::
   :header-rows: 1

   * - session
     - SDC first
     - extraction first
   * - slow corner alone: reference register of ``clk``
     - ``mem_test.byte_select[0][0]``
     - ``decision.field_sum[20]``
   * - slow corner alone: worst setup from inputs
     - +0.0040 ns
     - +0.0610 ns
   * - both corners: reference register of ``clk``
     - ``lane[6].scorer.current[69]``
     - ``lane[2].scorer.source[14]``
   * - both corners: worst setup from inputs (slow)
     - +0.1019 ns
     - +0.0575 ns

The worst setup over all paths (-0.0237 ns at ``luma_interp.diagonal_inner[3][17]``) and to the outputs do not follow the port inputs' reference and are the same in each session but for the outputs (+1.314 to +1.412 ns). The worst input path (``mt_wen`` to ``mem_test.ref_test_en[1]``) spans 98 ps over the four sessions: the former ECO session (both corners, SDC first) read it 41 ps better than the slow corner's session with the extraction first, and the former timing session of the kit (slow alone, SDC first) 57 ps worse. With the extraction first, both-corner and one-corner sessions agree within 3.5 ps. Hold from inputs at the fast corner: +0.0556 (both, SDC first), +0.0761 (both, extraction first); in shift at the fast corner alone +0.0595 and +0.0525 ns.


Run r7: release 1.2 from an empty build folder on a new machine
---------------------------------------------------------------

The machine that held r6 was replaced, and its build folder with it. r7 is release 1.2 from an empty build folder (``build`` linked to a new folder under /var/cache) in a work tree at 8 threads: the frozen synthesis and floorplan (``make floorplan``) and ``make r12-flow``, started at 966aa1e; the work tree moved to b2d5276 during global placement. b2d5276 changes no input of the stages before the tree stage, and of the tree stage only the capture listing's branch on an extraction, which that stage does not take, so its changes act from the closure ECO on (the SDC read after the extraction). The landing checks ran beside it in a clean clone of 966aa1e with an empty HOME (``.ci/run``: 6 passed, 0 failed, 2,304 s, at a lower priority than the flow).

Stages 1 to 10 repeat r6's figures: synthesis 86,643 cells and 1,382,854 um2; ``6_dpl`` -0.889 / -6.851 ns, hold -0.264 ns, 1,719,739 um2; ``7_cts`` +0.144 ns, hold +0.031 ns, 1,887,332 um2 (608 s); ``8_grt`` -0.533 / -12.307 ns, hold -0.056 ns, no overflow, 977 diodes at the SRAMs' edges, 1,900,339 um2 (1,789 s); ``9_drt`` 0 violations and 1 antenna net after 2 antenna rounds (8,090 s); the clock report on ``10_final`` (func and shift, slow corner) 2.441 ns of insertion and 0.572 ns of skew with OCV, fast 1.118 / 0.252 ns, ``pclk`` 1.169 / 0.194 ns slow.

The closure ECO's first round (on ``10_final``'s extraction, setup -0.024 ns and hold -0.044 ns in its session of both corners) ended at +0.050 ns of setup and +0.029 ns of hold on its extraction. The slow and fast corners each in a session of its own with the extraction first (``scripts/port_reference.tcl`` on ``11_eco_r1``) read +0.0497 ns of setup (func, slow; +0.2098 ns from the inputs) and +0.0292 ns of hold (func, shift and capture, fast), so the ECO's session and one-corner sessions now agree.

The closure ECO ended after four rounds (+0.116 and +0.112 ns of setup after rounds 2 and 3, round 4 rerouting no net): +0.112 ns of setup, +0.029 ns of hold, 1 capture hold buffer, 127 nets rerouted, 1 antenna round, 0 violations, 0 antenna nets, 1,902,012 um2 of cells, the same summary figures as r6's closure ECO. The kit ECO's start sessions (the slow and fast corners each alone, the extraction first) listed 2 SRAM clock pins to tap later (latest sink ``luma_interp.ahead[0][51]`` at 2.526 ns late, as on r6) and read capture hold +0.068 ns slow and +0.026 ns fast.

The kit ECO's first round (no tap trimmed, the latest sink at 2.526 ns being under the 2.66 ns aim; 2 SRAM clocks tapped later; 42 leaves lifted; 13 setup buffers on slow drivers; 163 nets rerouted, as on r6) read on its extraction, in its session of both corners with the extraction first: setup +0.018 ns, hold +0.053 ns, no pin over a slew or capacitance limit, no capture endpoint below 0.030 ns, so the loop ended after one round. Stage summary (``12_kit.txt``): setup +0.018 ns (start -0.151 ns), hold +0.053 ns (start +0.026 ns), 1 capture hold buffer, 1 antenna round, 0 violations, 0 antenna nets, no banned cell; the same figures as r6's kit ECO, and ``make picture`` on its database draws a PNG equal byte for byte to r6's.

Own checks on ``12_kit`` (the targets of ``make r12-final-checks``, run as separate make calls side by side at b2d5276)::

    PASS kit-banned: no banned cell in build/kfme_r12/12_kit.v
    kit-changes: 95 of 112679 instances changed (0.08%): 76 added, 0 removed, 19 resized, 0 moved; list in build/kfme_r12/12_kit_changes.txt
    PASS kit-changes: 0.08% of instances changed, limit 10%
    kit-timing func slow: setup 0.018 ns (0 endpoints below zero), hold 0.101 ns (0 endpoints below zero)
    kit-timing func fast: setup 2.210 ns (0 endpoints below zero), hold 0.053 ns (0 endpoints below zero)
    kit-timing shift slow: setup 22.875 ns (0 endpoints below zero), hold 0.101 ns (0 endpoints below zero)
    kit-timing shift fast: setup 26.668 ns (0 endpoints below zero), hold 0.050 ns (0 endpoints below zero)
    kit-timing capture slow: setup 22.875 ns (0 endpoints below zero), hold 0.101 ns (0 endpoints below zero)
    kit-timing capture fast: setup 26.668 ns (0 endpoints below zero), hold 0.050 ns (0 endpoints below zero)
    PASS insertion-clk-func-slow: 2.530 ns late, target 2.6 ns
    PASS skew-clk-func-slow: 0.567 ns (all pairs) over 13900 sinks, limit 0.6 ns
    PASS insertion-clk-func-fast: 1.146 ns late, target 2.6 ns
    PASS skew-clk-func-fast: 0.245 ns (all pairs) over 13900 sinks, limit 0.6 ns
    PASS insertion-clk-shift-slow: 2.530 ns late, target 2.6 ns
    PASS skew-clk-shift-slow: 0.567 ns (all pairs) over 14061 sinks, limit 0.6 ns
    PASS insertion-pclk-func-slow: 1.303 ns late, target 2.6 ns
    PASS skew-pclk-func-slow: 0.208 ns (all pairs) over 161 sinks, limit 0.6 ns
    PASS hold-buffers: 0.43% of cell area, limit 8.0%
    PASS capture-hold-slow: worst hold 0.101 ns
    PASS capture-hold-fast: worst hold 0.050 ns
    SCAN SIM PASS

The kit's slow-corner timing session, which read -0.036 ns on r6 with the SDC read first, now reads +0.018 ns, the ECO's own figure. The strict antenna count (``make antenna-strict``, 4 threads, 49 minutes beside the other checks)::

    WARN antenna-strict: 0 markers over 220 (Ant.b_Metal3 6, Ant.b_Metal4 6, Ant.b_Metal5 6, Ant.b_TopMetal1 6, Ant.b_TopMetal2 6); 30 standing at or under 220

The standing markers are the two gate fingers of three scan flops' data inputs, at ratios 200.1 to 200.6 from Metal3 up: ``ref_store.write_data[33]`` at (957.1, 177.7) um, above ``ref_store.bank[3]``, ``chroma.engine[0].source[6]`` at (1,568.2, 396.9) um and ``chroma.engine[0].sum_valid`` at (2,234.9, 616.1) um (located from the report's polygons and the DEF). None is an SRAM pin or a gate that an SRAM drives. The kit's antenna deck as shipped (``make antenna-deck``) and the four-state reset simulation of ``make r12-final-checks`` were not run to their end on r7 (the deck was still running when the session stopped; the reset simulation of the patched RTL passes in the landing checks).

Sign-off groups (``signoff run signoff/kfme_r12.toml -j 6 --out build/signoff-r12-part --only lock,size,structure,placement,frozen,macros,grid,routing,antenna,parasitics,corners,slack,clocks,electrical,crossings,equiv`` from the main checkout, which holds the lock)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  placement    3 of 3 items passed, 78 s
    PASS  size         2 of 2 items passed, 102 s
    PASS  structure    7 of 7 items passed, 102 s
    PASS  crossings    6 of 6 items passed, 186 s
    PASS  antenna      1 of 1 items passed, 195 s
    PASS  frozen       4 of 4 items passed, 280 s
    PASS  equiv        6 of 6 items passed, 321 s
    PASS  grid         7 of 7 items passed, 386 s
    PASS  parasitics   3 of 3 items passed, 391 s
    PASS  electrical   19 of 19 items passed, 392 s
    FAIL  slack        42 of 43 items passed, 396 s
            fail pending/*: nothing fails under the pending row kfme_r12:slack: remove the row
    PASS  corners      17 of 17 items passed, 398 s
    PASS  macros       11 of 11 items passed, 972 s
    PASS  clocks       13 of 13 items passed, 1037 s
    PASS  routing      7 of 7 items passed, 1116 s
    SIGNOFF FAIL kfme_r12 (not signed off): 15 passed; failed: slack; not run: design, bench, coverage, mutants, gatesim, rtl, power, ir, drc, lvs, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Its figures: setup +0.018209 ns (func, slow), hold +0.050336 ns (shift, fast; func fast +0.053423 ns), clock-pin slew 142.4 ps, utilization 68.2%, 1,903,427 um2 of cells, 0 router violations. Every timing item passes; the pending row is gone. r6's sign-off had written record rows with the same setup and hold (+0.018209 and +0.050336 ns) before it ended (those rows were not kept), so r6's failing slack item was not a timing miss either, most likely the same pending row. The remaining groups (design, bench, coverage, mutants, gatesim, rtl, power, ir, drc, lvs, sdc, constrained, exceptions, goals, record) have not run on r7.
