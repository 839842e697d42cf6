f1 to f5: first routed layout, the wire model and the clock tree
================================================================

Run f1 took the frozen RTL (synthesis of s1) through the whole flow at commit 0a75d8f, 8 threads: clock tree, global route, detailed route with two rounds of antenna repair, fill, extraction and GDS. Sign-off then ran on the result in full (probe configuration with the f1 files, everything else as ``signoff/kfme.toml``).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - 7_cts
     - 196 s
     - WNS +0.145 ns, hold +0.020 ns, 2,329 gate copies, 1,800,026 um2
   * - 8_grt
     - 1,911 s
     - zero overflow, WNS -0.062 ns (TNS -0.398 ns), hold -0.022 ns, 1.1 times capacitance -0.473 ns
   * - 9_drt
     - 3,232 s
     - 0 violations after 2 antenna rounds (89, then 12, then 2 nets), 2 antenna nets left
   * - 10_final
     - 48 s
     - 113,306 nets extracted, GDS of 258 cells with no missing view

Detailed routing converged from 48,278 violations after the first pass to none, and pin access found a point on every SRAM pin. Wire was 1.80 m on Metal2, 2.80 m on Metal3, 0.65 m on Metal4 and 0.79 m on Metal5, with 762,037 vias.

What sign-off found
-------------------

The layout itself is sound. placement, macros, grid, routing, ir (0.15%, 1.8 mV), power (140.5 mW), drc (main and extra rules, 64 minutes), lvs, equiv, rtl, structure, crossings, gatesim, parasitics and corners passed, so their pending rows were stale for this layout. antenna found the two nets that the router's last round left (ratios 238 and 218 against 200).

Timing was far off::

    setup/func/slow_1p08V_125C: -5.3203 ns, mem_test.select_pipe[2][1]$_DFF_P_/Q to mem_test.mt_rdata[39]$_DFFE_PN0P_/D; 2447 of 29280 endpoints miss
    hold/func/fast_1p32V_m40C: -0.043467 ns, 33 of 29190 endpoints miss
    slew/func/slow_1p08V_125C: 1065 pins over; worst 5.5 ns (at most 2.507)
    capacitance/func/slow_1p08V_125C: 307 pins over; worst place17650/X 646.2 fF (at most 300)
    slew/func/typ_1p20V_25C (clock pins): 196.71 ps (at most 150); 4018 of 13188 pins over
    port_skew/func/slow_1p08V_125C/clk: 0.63719 ns (at most 0.5)

The own clock report on the f1 extraction (resistance and capacitance both scaled by 1.11 for the slow corner, a first guess later replaced by sign-off's capacitance-only 1.12) gave an insertion of 3.416 ns and a skew of 1.052 ns at the slow corner, against 2.379 and 0.472 ns on the tree's estimates. The clocks of the gates themselves spread from 2.251 to 3.116 ns, so most of the skew is in the tree above them.

Cause
-----

Every estimate of the flow used the technology LEF's layer values. For the nets on the worst path the extracted wire capacitance was 2.0 to 2.2 times the global-route estimate (0.397 against 0.184 pF on the fanout-one net of ``_315008_/Y``), and the LEF's resistance is about a fifth of what the platform's correlation gives. So placement, the tree and both repairs sized for wires half as heavy as they are, and left long nets on one-x cells.

The clock-pin slews over 150 ps were behind clock-gate copies. The gate cell has one strength, and at 8 sinks within 60 um its output slew at the typical corner comes to about 200 ps.

Fix
---

Every stage now sets the platform's correlated layer, via and wire RC, with the capacitance times 1.12 at the slow and 0.88 at the fast corner as sign-off extracts them (c84dcb6 and the commit after it). A gate copy now drives at most 5 sinks within 40 um. The closure ECO reads the final SPEF scaled the same way. The fanout of 16 on the APB tree's root, which the ECO would split, was left to that stage.

f2 and f3
---------

With the correlated RC, detailed placement (f2) read -1.790 ns where it had read +0.059 ns, and the tree stage -1.541 ns. Its worst path, from ``chroma.engine[1].magnitude`` to ``chroma.hold_satd``, carried two chains of 10 and 17 one-load ``rebuffer`` cells that ``repair_timing`` had left, about 2 ns in all. On that checkpoint, taking out the 214 chained cells gave -0.92 ns and a sizing-only repair -0.88 ns (TNS -39.2 to -9.1 ns). The flow has done this after the tree's setup repair since (``flow/repair.tcl``); at global route it could not stay (see f6). f2 was stopped at global route.

.. list-table::
   :header-rows: 1

   * - run, stage
     - setup WNS (ns)
     - TNS (ns)
     - hold (ns)
     - cell area (um2)
     - gate copies
   * - f1, 7_cts (LEF RC)
     - +0.145
     - 0
     - +0.020
     - 1,800,026
     - 2,329
   * - f2, 7_cts
     - -1.541
     - -27.6
     - +0.022
     - 1,913,660
     - 3,470
   * - f3, 7_cts
     - -0.812
     - -18.9
     - +0.022
     - 1,912,497
     - 3,470

After the f3 tree, 103 endpoints miss on placement estimates: 71 in the fill unit (worst -0.583 ns, 67 of them the enables of the clock-gate copies of its slot entries, ``fill.entry[*].gate``), 27 in chroma (worst -0.812 ns), 2 in the interpolator (-0.272 ns), 2 in the memory test unit (-0.142 ns) and 1 in the west unit (-0.048 ns). The chroma path is logic, not wire. It adds the eight terms of a 4x4 block's row (``block_sum``) and the running SATD in one cycle, about 7 ns of cells at the slow corner, and it is launched 0.45 ns late by its gated clock. These misses are reasons from a report for an RTL change after freeze. a8a61af adds a register after ``block_sum`` and lets each fill entry load the port on every cycle while it is free, so that its gate enable comes from the write pointer and the buffer count. Its bench, coverage and mutants pass; no layout of it has been built yet.

f4
--

f4 is the first run of the RTL after the two post-freeze changes (a8a61af). After the tree it read -0.536 ns (TNS -5.9 ns, 68 endpoints), with 297 chained rebuffer cells taken out. The chroma sum was down to -0.362 ns, but the tree itself now dominated. The own clock report on the tree's estimates gave::

    FAIL insertion-clk-func-slow: 3.455 ns, limit 2.7 ns
    FAIL skew-clk-func-slow: 1.023 ns over 13112 sinks, limit 0.6 ns
    FAIL skew-clk-func-fast: 0.660 ns over 13112 sinks, limit 0.6 ns
      register 2.494 to 3.455 ns, mean 2.744 ns
      gates    2.303 to 3.203 ns at the gate clock pins, 3485 gates

The clock pins of the gates alone spread over 0.9 ns, so most of the skew lies in the tree above them, not in the gate copies. The registers on port paths sit up to 0.7 ns before the mean, which the port budgets pay for: on the worst east path (``e_ready`` to ``east.skid_data``, -0.161 ns) the input delay counts from 3.189 ns, the mean arrival as the constraints compute it, and the capturing register is clocked at 2.494 ns.

The tree had been laid on Metal2 to Metal5 with the correlated Metal2 and Metal3 resistance of 2.5 and 1.5 ohm/um. Metal4 and Metal5 have about 0.66 ohm/um, and their use was low in f1 (0.65 and 0.79 m of 6.0 m). So from the next run clock nets route on Metal4 and Metal5 only, and the tree is estimated with their RC. f4 was stopped at global route.

f5
--

f5 (3409512) routes clock nets on Metal4 and Metal5. After its tree, on estimates::

    WARN insertion-clk-func-slow: 2.690 ns, above the frozen target 2.6 ns
    PASS skew-clk-func-slow: 0.561 ns over 13112 sinks, limit 0.6 ns
    PASS skew-clk-func-fast: 0.283 ns over 13112 sinks, limit 0.6 ns
    PASS capture-hold-fast: worst hold 0.021 ns

.. list-table::
   :header-rows: 1

   * - run, after the tree
     - insertion slow (ns)
     - skew slow / fast (ns)
     - setup WNS (ns)
     - TNS (ns)
     - hold buffers
   * - f4, Metal2 to Metal5
     - 3.455
     - 1.023 / 0.660
     - -0.536
     - -5.9
     - 1.31%
   * - f5, Metal4 and Metal5
     - 2.690
     - 0.561 / 0.283
     - -0.272
     - -1.147
     - 0.37%

Insertion is still 0.09 ns over the frozen target of 2.6 ns, and both figures still have to hold on the routed extraction. f5 then stopped in global route: ``remove_buffers``, taking the chained rebuffer cells out after the setup repair there, crashed with a segmentation fault in ``GlobalRouter::removeNet``.

f6
--

f6 resumes f5 from its tree. A first try wrapped the global-route repair in an incremental global route, so that the router would follow the removal; ``repair_timing`` then stopped with GRT-0229 (edge usage 65535 against 2800). The stage now repairs setup there by sizing, pin swaps and cloning only (``-skip_buffering``), so no chains arise (21b11e5).

Global route (``8_grt``, 19 minutes) ended with no overflow. Its sizing-only repair reached -1.081 ns on the router's parasitics, but the stage's last report read -2.505 ns (TNS -79.9 ns) and hold -0.170 ns at the fast corner, with 52 pins over the slew limit. The worst path::

    luma_interp.window[248] (clock at 3.314 ns)
      _194743_/X  sg13g2_xor2_1  fanout 7  0.241 pF  slew 3.067 ns  2.420 ns
      _194775_/Y  sg13g2_nor2_2            0.170 pF  slew 1.174 ns  1.579 ns
      ...
    luma_interp.vertical_inner[10][10] (clock at 2.206 ns)   slack -2.505 ns

Both long nets run from the logic below SRAM banks 4 and 2 (their stack spans y = 1,054 to 1,294 um, x = 376 to 1,160 um) to the channel between bank 2 and bank 0 (y = 1,294 to 1,418 um): the placer put the interpolator's cells on both sides of the stack, and the router takes the nets round it (95 guides on a two-pin net). The repair before the antenna step saw them as shorter; the stage has no electrical repair after its last reroute.

Detailed route (``9_drt``, 58 minutes with two antenna rounds) finished with 0 violations and 0 antenna nets. On the extracted layout (``10_final``, slow corner) setup read -4.543 ns (TNS -112.2 ns, 232 endpoints) and hold -0.100 ns. The same path now carries 0.363 pF on the XOR (slew 4.64 ns). The own clock report on the routed layout::

    FAIL insertion-clk-func-slow: 3.186 ns, limit 2.7 ns
    FAIL skew-clk-func-slow: 1.024 ns over 13112 sinks, limit 0.6 ns
    PASS skew-clk-func-fast: 0.539 ns over 13112 sinks, limit 0.6 ns

against 2.690 and 0.561 ns on the tree's estimate. On the worst path's launch, ``clkbuf_5_9_0`` drives 0.407 pF to five leaf buffers, and the leaf's stage takes 0.750 ns. Of the clock nets' 384 mm of wire, 174 mm lies on Metal2 and Metal3: the tree is estimated on Metal4 and Metal5 RC, while the leaf nets behind the gate copies route low.

The closure ECO (``11_eco``, 528ae98) needed three changes before it ran through on the full design, each found on it:

- Legalization moved neighbours of every resized cell, so that 10,748 nets of the f1 layout lost their wires; unchanged cells are now locked during it (06a9036), 1,361 nets on f6.
- The incremental global route of those nets ran in maze routing for over 18 minutes without end; it is now bounded at 10 congestion iterations and allows what overflow is left (f939a29), which took about four minutes.
- ``repair_antennas`` after that route left guides that ``detailed_route`` refused (DRT-0352), so the ECO has no antenna round now (528ae98), and 5 nets stay over the ratio.

On f6 it split the APB clock root (16 loads into 2 x 8), inserted 45 buffers for 42 slew, 43 capacitance and 20 fanout misses, resized 217 cells, added 185 hold buffers, and rerouted with 0 violations. Setup at the slow corner went from -4.543 ns (TNS -112.2 ns) to -4.503 ns (TNS -367.1 ns), hold from -0.100 to -0.009 ns. The new misses are its own electrical repair: on the extraction it has no wire model for the nets it makes (EST-0027), so it sized ``sg13g2_buf_1`` cells onto nets of 0.57 to 0.65 pF that cross the SRAM stack (``wire55222``, ``fanout55234``), and the enables of the interpolator's gate copies and several SRAM data inputs now miss by up to 3.9 ns. A trial on a scratch copy that gave the repair the flow's placement estimate first read -4.591 ns (TNS -418.9 ns) with 136 slew misses against 122, so it was not kept: what the stack does to the wires is not in that estimate either.

A second trial on a scratch copy reran global route from the f6 tree with one more electrical repair after the antenna step, on the final global routes and with 20% slew and capacitance margins. It inserted 113 buffers on 116 nets, and the stage ended at -1.107 ns (TNS -66.3 ns) with 4 pins over the slew limit, against -2.505 ns (TNS -79.9 ns) and 52 pins in f6; hold stayed at -0.170 ns at the fast corner, and the derived corner read -1.336 ns. The flow keeps that repair from here on. Run f7 (a92e707) is the same flow from the f6 tree: its global route repeated the trial's figures exactly at 8 threads, and its detailed route was still running when this record was written.

Sign-off of f6
--------------

``make signoff SIGNOFF_ARGS="--record -j 14"`` at 528ae98 rebuilt nothing (every stage's inputs were unchanged), ran ``signoff run signoff/kfme.toml`` on ``11_eco`` in 76 minutes (DRC took the last 50), and wrote ``runs/signoff.csv``. Its verdict::

    PASS  lock design size bench structure crossings coverage equiv placement parasitics corners
          grid macros mutants exceptions constrained sdc gatesim power routing ir rtl lvs drc goals
    OPEN  electrical   7 of 19 items passed
    OPEN  slack        39 of 42 items passed
    OPEN  antenna      0 of 1 items passed
    OPEN  clocks       9 of 13 items passed
    SIGNOFF OPEN kfme (not signed off): 25 passed; open: antenna, slack, clocks, electrical;
          not applicable: frozen, rebuilt, levels, faults, record

Its misses, as it gives them (pending reasons left out)::

    fail setup/func/slow_1p08V_125C: -4.2542 ns (at least 0), luma_interp.window[248]$_DFFE_PP_/Q to
         luma_interp.vertical_inner[10][10]$_DFF_P_/D; 384 of 30458 endpoints miss, by 298.9 ns in all
    fail hold/func/fast_1p32V_m40C: -0.001701 ns (at least 0), n_data[15] to fill.entry[0].data[15]$_DFF_P_/D
    fail hold/shift/fast_1p32V_m40C: -0.002751 ns (at least 0), same path; 2 of 30456 endpoints miss
    fail port_skew/func/slow_1p08V_125C/clk: 0.67121 ns (at most 0.5), fill.entry[1].addr[8]$_DFF_P_/CLK
         at 3.112, mean 2.44; 4 of 603 port registers over
    fail port_skew/func/typ_1p20V_25C/clk: 0.50299 ns (at most 0.5); 1 of 603 port registers over
    fail slew/func/typ_1p20V_25C: 198.32 ps (at most 150), ref_store.bank[1].sram.rdata[49]$_DFFE_PP_/CLK;
         1 of 13220 pins over
    fail slew/func/slow_1p08V_125C: 122 pins over; worst ref_store.bank[5].sram.macro/A_DIN[1] 4.76 ns
         (at most 0.5952), luma_interp.h1[4][6]$_DFF_P_/D 6.061 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 49 pins over; worst fanout52239/X 647.5 fF (at most 300),
         hold55259/X 608.9 fF (at most 300)
    fail nets: 5 nets break an antenna rule: net32841 on Metal4 at fanout55242/A (ratio 366.22, at most 200.00),
         net33587 on Metal3 at _317316_/B1 (ratio 330.13), net30116 on Metal4 at _220731_/B (ratio 200.99) and 2 more

The shift mode repeats the electrical misses of the functional one; the typical and fast corners have fewer (43 and 18 slew pins). DRC passed with the note that density was not checked; power is 150.7 mW, IR drop 0.19% on VDD.

The own checks on the final layout that followed (``final-checks``)::

    FAIL insertion-clk-func-slow: 3.177 ns, limit 2.7 ns
    FAIL skew-clk-func-slow: 1.002 ns over 13112 sinks, limit 0.6 ns
    PASS insertion-clk-func-fast: 1.470 ns, target 2.6 ns
    PASS skew-clk-func-fast: 0.531 ns over 13112 sinks, limit 0.6 ns
    FAIL skew-clk-shift-slow: 1.066 ns over 13228 sinks, limit 0.6 ns
    PASS hold-buffers: 0.62% of cell area, limit 8.0%
    FAIL capture-hold-slow: worst hold -0.013 ns, 2 endpoints below zero
    FAIL capture-hold-fast: worst hold -0.052 ns, 32 endpoints below zero
    FAIL utilization: 68.5% placed (cells 1915645 um2, SRAM 658060 um2), at most 68.0%
    PASS scan-chains: lengths 1653 1653 1653 1653 1652 1652 1652 1652
    chain 0 length 1653: 0 of 512 bits wrong      (and so for all eight)
    SCAN SIM PASS
    update-corner: setup WNS -5.354 ns, TNS -652.047 ns, 957 failing endpoints

What the run says for the next one: the long nets come from the floorplan, not from the repair. Banks 0 and 1 face the channel above banks 2 and 3, whose pins face it too, so the placer puts their logic there, and the rest of the interpolator and fill logic sits below the stack; nets between the two cross 240 um of SRAM and are routed round it. The same geometry stretches the clock: ``clkbuf_5_9_0`` drives 0.41 pF to leaves on both sides. Either the channel's logic gets a region of its own with the registers that face the SRAMs, or the banks are arranged so that no logic lies beyond them.

f7 and the closure ECO by sizing
--------------------------------

f7 (a92e707) is the f6 flow from the same tree with the last electrical repair on the final global routes. Its detailed route (two antenna rounds) ended with 0 violations and 0 antenna nets, and the extraction read -1.144 ns of setup and -0.052 ns of hold, against -4.543 ns and -0.100 ns for f6: the nets across the SRAM stack now carry buffers. Global route had read -1.107 ns, so this time the extraction came within 0.04 ns of it.

The closure ECO then changed (5ce4f0d). On the extraction, ``repair_design`` has no wire model for the nets it makes (EST-0027), which is what took f6 from TNS -112 to -367 ns. The ECO now repairs slew and capacitance by sizing: each driver of a net over a limit is stepped up one strength a round, which keeps every net and its extracted wire. A driver with no stronger cell (``xor2_1``, ``o21ai_1``, an SRAM output) gets one ``sg13g2_buf_8`` beside it. The pass runs again after the timing repair, since on f6 an ``o21ai_1`` at 2.47 ns of slew (limit 2.51 ns) drove 4.24 ns once the setup repair had made its load a ``buf_8``. A report line that says VIOLATED but does not parse stops the stage.

.. list-table::
   :header-rows: 1

   * - closure ECO
     - setup WNS (ns)
     - TNS (ns)
     - hold (ns)
     - antenna nets
   * - f6, repair_design (528ae98)
     - -4.503
     - -367.1
     - -0.009
     - 5
   * - e1: f6, sizing (scratch copy, one electrical pass)
     - -2.197
     - -30.2
     - -0.021
     - 6
   * - f7, sizing (5ce4f0d)
     - -0.947
     - -33.3
     - +0.015
     - 9

On f7 the ECO resized 16 drivers and buffered 12, resized 234 cells for setup, added 145 hold buffers, and rerouted 1,295 nets with 0 violations. The numbers were the same in the ECO run before the commit and in the one that ``make signoff`` made after it, at 8 threads.

A trial on a scratch copy of f7's final layout (e2) gave the ECO the detailed-route stage's two antenna rounds after its detailed route. The first round's ``detailed_route`` stopped with ``[ERROR DRT-0352] Input route guides are congested``, as on f6: the bounded incremental global route leaves overflow in the guides (30 on f7 in this trial, 53 in e1 on f6), and the router refuses them once ``repair_antennas`` has touched the nets. The ECO keeps no antenna round.

Sign-off of f7
--------------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 14"`` at 5ce4f0d reran only the ECO (its script had changed since f7's own ECO) and then ``signoff run`` on it, and wrote ``runs/signoff.csv``::

    OPEN  antenna      0 of 1 items passed
    OPEN  electrical   11 of 19 items passed
    OPEN  slack        41 of 42 items passed
    OPEN  clocks       10 of 13 items passed
    SIGNOFF OPEN kfme (not signed off): 25 passed; open: antenna, slack, clocks, electrical;
          not applicable: frozen, rebuilt, levels, faults, record

Its misses::

    fail setup/func/slow_1p08V_125C: -0.9173 ns (at least 0), ref_store.bank[3].sram.macro/A_DOUT[10] to
         ref_store.bank[3].sram.rdata[10]$_DFFE_PP_/D; 68 of 30458 endpoints miss, by 19.25 ns in all
    fail port_skew/func/slow_1p08V_125C/clk: 0.64237 ns (at most 0.5), fill.entry[1].addr[8]$_DFF_P_/CLK
         at 3.067, mean 2.425; 2 of 603 port registers over
    fail slew/func/typ_1p20V_25C: 214.19 ps (at most 150), ref_store.bank[1].sram.rdata[49]$_DFFE_PP_/CLK;
         6 of 13220 pins over
    fail slew/func/slow_1p08V_125C: 12 pins over; worst _272670_/A1 3.01 ns (at most 2.507),
         hold55339/X 2.859 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst hold55339/X 452.9 fF (at most 300),
         _194775_/Y 306.1 fF (at most 300)
    fail nets: 9 nets break an antenna rule: net52696 on Metal3 at luma_interp.gate.gate_cell_copy1088/SCE
         (ratio 445.68, at most 200.00), net34240 on Metal4 at _319201_/A1 (ratio 514.78) and 7 more

Hold now passes at every corner in both modes (worst +0.0026 ns). The shift mode repeats the electrical misses, and ``hold55339/X`` is also over the capacitance limit at the typical and fast corners: it is a hold buffer that the ECO's hold repair put on a long net, which on the extraction it sees without wire. Power is 150.7 mW, IR drop 0.19% (2.30 mV) on VDD and 0.11% on VSS. DRC, LVS and the rest passed as for f6.

The own checks on the final layout::

    FAIL insertion-clk-func-slow: 3.134 ns, limit 2.7 ns
    FAIL skew-clk-func-slow: 0.980 ns over 13112 sinks, limit 0.6 ns
    PASS insertion-clk-func-fast: 1.447 ns, target 2.6 ns
    PASS skew-clk-func-fast: 0.514 ns over 13112 sinks, limit 0.6 ns
    FAIL skew-clk-shift-slow: 1.017 ns over 13228 sinks, limit 0.6 ns
    PASS hold-buffers: 0.60% of cell area, limit 8.0%
    PASS capture-hold-slow: worst hold 0.016 ns
    FAIL capture-hold-fast: worst hold -0.048 ns, 29 endpoints below zero
    FAIL utilization: 68.6% placed (cells 1917525 um2, SRAM 658060 um2), at most 68.0%
    PASS scan-chains: lengths 1653 1653 1653 1653 1652 1652 1652 1652
    SCAN SIM PASS (0 of 512 bits wrong in each chain)
    update-corner: setup WNS -1.446 ns, TNS -82.647 ns, 344 failing endpoints

Where the setup misses lie, from the flow's own timing of the ECO's extraction at the slow corner (endpoints below zero, grouped by the start register): the chroma blend (``chroma.token[17]`` and ``[18]`` to ``chroma.engine[*].blend_current``, 22 endpoints), the interpolator's control fan-out (``luma_interp.read_tag[1]``, ``[3]`` and ``[4]``, driven through chains of ``sg13g2_buf_1`` that the fan-out repair built), ``luma_interp.window`` across the SRAM stack, the SRAM read-data registers (16 endpoints in the reference store, the placer having put 287 of the 384 reference-bank read-data registers more than 100 um from their pin), and the memory-test read select (6). The floorplan and clock trials that followed are in ``t-floorplan-trials.rst``.

f8: the chroma sample register
------------------------------

f8 is the whole flow at 4ce573b, the first with the register for each chroma engine's selected samples (plan, Die size), at 8 threads. Its detailed route, final stage and ECO ran in ``make signoff`` at e5f5ea3 (the same flow) and then again at 6024b13 (a new ECO); both are below.

.. list-table::
   :header-rows: 1

   * - stage
     - f7 WNS / TNS (ns)
     - f8 WNS / TNS (ns)
     - f8 hold (ns)
   * - 6_dpl
     - -1.171 / -38.5
     - -0.906 / -40.0
     - -0.217 (before hold repair)
   * - 7_cts
     - -0.272 / -1.147
     - -0.069 / -0.228
     - +0.043
   * - 8_grt
     - -1.107 / -66.3
     - -0.771 / -45.0
     - -0.073

Global route ended with no overflow. After the tree the worst path is an input, ``n_valid`` to ``fill.oldest_slot``: its 3.7 ns input delay counts from the mean register arrival (2.484 ns), and the register is clocked at 2.211 ns. At global route the worst path is no longer the chroma blend but ``luma_interp.window[57]`` to ``luma_interp.vertical_inner[6][12]`` across the SRAM stack, and at 1.1 times wire capacitance the stage reads -1.123 ns (TNS -164.2 ns), with most failing endpoints in the interpolator (215), the lanes (208) and chroma (180).

Detailed route (85 minutes with two antenna rounds) ended with 0 violations and 3 antenna nets. On the extraction of the final stage, setup read -1.600 ns and hold -0.143 ns, against -0.771 ns and -0.073 ns at global route.

The ECO of e5f5ea3 (one round, as on f7) took setup to -2.480 ns (TNS -24.4 ns) and hold to +0.003 ns, with 10 antenna nets. Its worst path runs from ``mem_test.test_sel`` to an input of SRAM bank 0, where a ``sg13g2_mux2_1`` drives 0.465 pF and a hold buffer (``hold53100``, ``sg13g2_buf_1``) 0.557 pF: the ECO's hold repair and electrical pass time new nets without wire, and a net that gains a buffer with its whole old wire. Sign-off of that result was started and stopped after 25 minutes, in DRC, to make room for the ECO below; it has no verdict.

The ECO then changed (6024b13): it extracts its own routed result and repairs slew and capacitance, setup and hold again on that, up to three rounds or until a round changes nothing, the last by sizing only; its incremental global route runs 50 congestion iterations; and it ends with the detailed-route stage's antenna rounds. On a scratch copy of f7's final layout (trial e3, an earlier form with two rounds) one antenna round after the second round cleared all 11 nets without DRT-0352, and setup ended at -0.974 ns (TNS -21.0 ns) against -0.947 ns (TNS -33.3 ns) for the one-round ECO, with hold at -0.124 ns: a drive buffer that the second round put after an ``o21ai_1`` on the way to an SRAM data input. On f8, run by ``make signoff`` at 6024b13 (8 threads; a scratch run of the same script at 6 threads gave the same figures at every round):

.. list-table::
   :header-rows: 1

   * - f8 closure ECO
     - setup WNS (ns)
     - TNS (ns)
     - hold (ns)
     - antenna nets
   * - before (final stage's extraction)
     - -1.600
     -
     - -0.143
     - 3
   * - e5f5ea3, one round
     - -2.480
     - -24.4
     - +0.003
     - 10
   * - 6024b13, after its first round
     - -2.480
     -
     - +0.003
     -
   * - 6024b13, after its second round
     - -1.315
     -
     - +0.019
     -
   * - 6024b13, final
     - -1.317
     - -6.2
     - -0.199
     - 0

It resized 43 drivers and buffered 17 for slew and capacitance, and rerouted 1,492 nets in all with 0 violations. The final worst setup path is ``ref_store.bank[1].sram.macro/A_DOUT[58]`` to its read-data register, where a ``sg13g2_nand2_2`` drives 0.386 pF (1.33 ns); the SRAM is clocked at 2.643 ns and the register at 2.411 ns. Hold broke after the second round's extraction: ``ref_store.write_data[30]`` reaches ``ref_store.bank[2]``'s data input through a ``sg13g2_buf_8`` that the first round had put after an ``o21ai_1`` (-0.199 ns at the fast corner). The third round and the antenna rounds came after the last extraction that the ECO repaired on, so which of them took hold from +0.019 ns (worst over all endpoints) to -0.199 ns was not known from this run; trial e4 below answers it.

Sign-off of f8
--------------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 14"`` at 6024b13 reran the ECO and then ``signoff run`` on it (76 minutes, most of it the DRC decks), and wrote ``runs/signoff.csv``::

    FAIL  antenna      1 of 2 items passed
          fail pending/*: nothing fails under the pending row kfme:antenna: remove the row
    OPEN  electrical   17 of 19 items passed
    OPEN  slack        35 of 42 items passed
    OPEN  clocks       9 of 13 items passed
    SIGNOFF FAIL kfme (not signed off): 25 passed; failed: antenna; open: slack, clocks, electrical;
          not applicable: frozen, rebuilt, levels, faults, record

The antenna group failed only because its pending row had become stale: no net breaks the rule any more, and the row is gone from ``signoff/pending`` now. The misses::

    fail setup/func/slow_1p08V_125C: -1.2821 ns (at least 0), ref_store.bank[1].sram.macro/A_DOUT[58] to
         ref_store.bank[1].sram.rdata[58]$_DFFE_PP_/D; 11 of 30664 endpoints miss, by 2.814 ns in all
    fail hold/func/fast_1p32V_m40C: -0.17341 ns (at least 0), ref_store.write_data[30]$_DFF_P_/Q to
         ref_store.bank[2].sram.macro/A_DIN[30]; 1 of 30592 endpoints miss (also slow -0.0547, typical -0.1459;
         in shift 3, 2 and 6 endpoints)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _268956_/Y 307.4 fF (at most 300), and in shift
    fail port_skew/func/slow_1p08V_125C/clk: 0.84669 ns (at most 0.5), fill.entry[0].data[3]$_DFF_P_/CLK
         at 3.293, mean 2.447; 9 of 605 port registers over (typical 0.61855 ns)
    fail slew/func/typ_1p20V_25C: 566.26 ps (at most 150), ref_store.bank[4].sram.rdata[58]$_DFFE_PP_/CLK;
         1 of 13320 pins over, and in shift

Against f7, setup misses on 11 endpoints instead of 68 (2.8 ns in all against 19.3 ns) but by more at the worst, slew now passes and capacitance misses on one pin by 7.4 fF, and the antenna rule holds; hold, which passed on f7, misses on one SRAM data input. The clock-pin slew miss is a read-data register just below bank 4 (y = 1,035.7 um) that the tree hangs directly on ``clknet_3_1_0_clk_spine*``, a level-3 net of the spine tap in the luma channel, across the bank stack: the spine tap takes every load above the logic region, which is the class of net that trial t6 removes. Power is 150.6 mW; DRC, LVS, IR drop, routing, grid and the logic and constraint checks passed as for f7.

The own checks on the final layout::

    FAIL insertion-clk-func-slow: 3.293 ns, limit 2.7 ns
    FAIL skew-clk-func-slow: 1.055 ns over 13212 sinks, limit 0.6 ns
    PASS insertion-clk-func-fast: 1.531 ns, target 2.6 ns
    PASS skew-clk-func-fast: 0.577 ns over 13212 sinks, limit 0.6 ns
    FAIL insertion-clk-shift-slow: 3.293 ns, limit 2.7 ns
    FAIL skew-clk-shift-slow: 1.235 ns over 13328 sinks, limit 0.6 ns
    FAIL skew-clk-shift-fast: 0.620 ns over 13328 sinks, limit 0.6 ns
    PASS hold-buffers: 0.62% of cell area, limit 8.0%
    FAIL capture-hold-slow: worst hold -0.096 ns, 4 endpoints below zero
    FAIL capture-hold-fast: worst hold -0.199 ns, 42 endpoints below zero
    FAIL utilization: 68.5% placed (cells 1914637 um2, SRAM 658060 um2), at most 68.0%
    PASS scan-chains: lengths 1665 1665 1665 1665 1665 1665 1665 1665
    SCAN SIM PASS (0 of 512 bits wrong in each chain)
    update-corner: setup WNS -1.549 ns, TNS -32.928 ns, 196 failing endpoints

After this sign-off a changed ECO was tried on a scratch copy of the f8 final layout; it is described next.

ECO rounds with the antenna rounds between them
-----------------------------------------------

The f8 ECO's own extractions showed where its hold miss came from: on a scratch copy (trial e4) run with the antenna rounds moved into the loop, the extraction after the second round and its antenna rounds read hold -0.190 ns, where the same second round's extraction without them had read +0.019 ns. So the diodes and the reroute that the antenna rounds make change the timing enough to matter, and the last repair has to come after them. The ECO now (c3aa190) runs the antenna rounds after each round from the second on (three antenna rounds in all), and one more sizing round, four in all. On the scratch copy of f8's final layout (6 threads; the three-round ECO had given the same figures at 6 and 8 threads):

.. list-table::
   :header-rows: 1

   * - extraction after
     - setup WNS (ns)
     - hold (ns)
   * - round 1
     - -2.480
     - +0.003
   * - round 2 and its antenna rounds
     - -1.308
     - -0.190
   * - round 3 and its antenna round
     - -1.305
     - +0.021
   * - round 4, final
     - -1.304 (TNS -6.07)
     - +0.021

It ended with 0 routing violations and 1 antenna net, after its three antenna rounds, against 0 for the f8 sign-off run. It has not been signed off: the next ``make signoff`` reruns it.


Not checked
-----------

The scan shift and capture-hold checks were not run on the routed f1 layout. Sign-off's DRC of f6 and of f7 notes that density was not checked. The kit's stricter antenna deck (diodes joined only by a higher metal) was not run on the f6 or f7 GDS. The trials e1 to e4 and the global-route trial ran on scratch copies and were not signed off. The kit's stricter antenna deck was not run on the f8 GDS either.
