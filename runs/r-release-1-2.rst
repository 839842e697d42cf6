r0 to r4L: release 1.2, the fill's write queue and the test-mode drain
======================================================================

Release 1.2 mends two faults of releases 1.0 and 1.1 in the RTL (the plan's Release 1.2 section) and is implemented again from its sources by the frozen flow, then taken into the derived kit by the kit-update ECO. Each run below is the frozen flow's stages in a build folder of its own with the commit of its code; r0 and r0k ran at 4 threads as trials, r1 at 6 threads, r2 and r3 at release 1.2's own 8 threads (``make r12-flow``, ``make r12-kit``).

.. list-table::
   :header-rows: 1

   * - run
     - code
     - what it was
     - result
   * - r0
     - b3e0c45 (empty RTL patch)
     - release 1.1's design from synthesis through the frozen flow, as a first read of a new implementation, in ``build/kfme_r12_base``
     - placement and tree as n8 (after the tree +0.116 ns, hold +0.045 ns); the first global route kept 58 of overflow in 35 gcells, in the chimney above the south pins and at the source pair's channel mouth, and the first incremental route stopped the stage (GRT-0232); run again with the incremental routes allowing overflow, the stage ended with no overflow but at -1.953 ns, on SRAM test port inputs
   * - r0k
     - a56ef5c (trial, stages run by hand)
     - r0's synthesis and grid with the chimney kept at 30% density in global placement
     - no overflow on any layer in the first global route; global route ended at -0.419 ns, hold -0.026 ns, 1,873,103 um2
   * - r1
     - 6a38e47 (code of the stages as at that commit; the overlay's clock-tree and closure settings were added while global placement ran, see below)
     - release 1.2's sources, the keep-out, SRAM clocks 0.1 ns ahead of their regions, useful skew bounded at the latest register
     - after the tree +0.152 ns, hold +0.038 ns; global route no overflow, -0.474 ns, hold +0.034 ns, 1,930,712 um2 (69% with the SRAMs); detailed route 0 violations after 35 passes (3 h), then stopped in the reroute after the antenna repair by the end of the session; its keep-out had emptied the chimney in detailed placement
   * - r2
     - e2d887f (stages), 2ba1cb0 (checks and sign-off)
     - r1 with the keep-out for global placement alone, the SRAM clock list of the kit ECO judged with OCV, 8 threads
     - detailed route 0 violations after 17 passes (55 min); closure ECO +0.173 / +0.020 ns; kit ECO +0.030 / +0.041 ns; clock with OCV 2.829 ns and 0.806 ns at the slow corner (fail); sign-off fails frozen (pins) and clocks (clock-pin slew at the typical corner); kit ECO moved 21 unchanged cells
   * - r3
     - 7c89975
     - r2 with the 1.x floorplan's pin list, a tap of its own for the channel between the source SRAMs, the SRAM and clock-mux feeds beside their H-tree node, orphaned clock pins joined only to tree nets, and the kit ECO's unchanged cells locked from its first clock buffer
     - tree stage +0.134 ns; global route no overflow, -0.563 ns; detailed route 0 violations after 9 passes and two antenna rounds; clock with OCV on ``10_final`` 2.594 ns and 0.573 ns at the slow corner in func (pass), 2.659 and 0.670 ns in shift (skew fails); closure ECO stopped twice, its detailed route not converging on the test port's nets in the chimney; sign-off's frozen group passes on ``10_final``

r0: the chimney
---------------

The south gap is 95 um wide (x 10.56 to 105.6 um) and holds 250 pins beside ``clk``. Above it, up to the top of the south bank row (y 130 um), it is a chimney between the die edge and ``ref_store.bank[2]``, through which every south net leaves. r0's placement put 703 cells there (12,672 um2 below y 400 um, among them 311 ``sg13g2_buf_1`` and 127 registers). The first global route listed 35 overflowing gcells, 28 of them at x 0 to 94 um and y 21 to 72 um and the rest at the source pair's channel mouth (x 417 to 425 um, y 734 to 800 um). After the repairs the stage ended at -1.953 ns, all on the SRAM test port's inputs::

     1    0.631    3.847    2.145    8.747 ^ input27595/X (sg13g2_buf_1)
     1    0.060    0.205    2.388   11.135 ^ wire46931/X (sg13g2_buf_8)
                                    -1.953   slack (VIOLATED)

``input27595`` is the port buffer of ``mt_wdata[16]`` at (49, 11) um, and its net runs to a wire buffer at (469, 147) um: 0.63 pF, about three times the wire of its box, so the route went round the chimney. n8's placement has the same spread of ``mem_test.test_wdata`` registers (x 61 to 1,130 um) and its global route had no such net, so the chimney sits at the edge of its capacity and tips with small changes of placement.

r0k: the keep-out
-----------------

``flow/place_global.tcl`` now places keep-outs of partial density from the setting ``pin_keepouts`` (none in 1.x), and release 1.2's overlay keeps the chimney (x 10.56 to 105.6 um, y 10.5 to 130.1 um) at 30%. On r0's synthesis and grid the first global route then had no overflow on any layer, the channel mouth included, and the stage ended at -0.419 ns and hold -0.026 ns (r0: -1.953 and -0.043 ns), with no slew or capacitance miss in its report.

r1
--

Synthesis of release 1.2's sources: 87,338 cells and 1,403,672 um2 without ABC's buffers (release 1.1's sources: 86,096 and 1,367,796 um2), 14,395 scan flops after the swap.

The overlay's settings for the tree (``sram_clock_early`` 0.1) and the closure ECO (``eco_skew_bound`` 1) were written while r1's global placement ran, after the clock report judged with OCV had read n8's layouts (the plan's Clock tree section). Global placement does not read them, and the stamps of stages 1 to 5 were written again by hand for the new settings so that later makes keep those stages.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - cell area (um2)
     - seconds
   * - 6_dpl
     - -0.033
     - -0.505 (before repair)
     - 1,745,407
     - 86
   * - 7_cts
     - +0.152
     - +0.038
     - 1,924,677
     - 573
   * - 8_grt
     - -0.474
     - +0.034
     - 1,930,712
     - 673

The tree stage tapped the SRAM clock pins 0.08 to 0.19 ns ahead of their regions' means (2.117 to 2.185 ns against 2.261 to 2.333 ns on placement parasitics), where n8's were 0.2 ns ahead by setting. The gate copies number 3,699 (n8: 3,288), the queue's eight gates among their sources. With the SRAMs the placed area is 69% of the core after global route, over the floorplan check's 68% ceiling, which n8 met at 67.0%.

Detailed routing at 6 threads began with 50,681 violations after its first pass, stood at 110 (mostly Metal2 shorts, in one area whose worker took five minutes a pass) from the 13th to the 16th pass, rose to 401 when the router changed its costs at the 17th, and reached 0 after the 35th pass, 3 h 2 min into the stage (n8 at 8 threads: 0 after 66 minutes). The antenna check then found 174 nets (200 pins), the repair inserted 318 diodes, and the detailed route that follows it stood at 1 violation after its 19th pass when the session ended and stopped the stage. Run again from r1's global route at the same 6 threads, the stage repeated the pass counts (50,681, 22,447, ..., 757 after the 6th pass, 424 after the 11th) and was stopped there once r2's detailed route had ended. The closure ECO, the kit ECO, sign-off and the clock report with OCV never ran on r1.

The last DRC report of r1's first detailed route (after its 30th pass) put every violation but one at x 53 to 62 um and y 176 to 198 um, Metal2 shorts between port nets (``mt_wdata[40]``, ``mt_wdata[63]``, ``apb_psel``, ``apb_paddr[8]``) and their neighbours or the supply::

    violation type: Short
            srcs: net:mt_wdata[40] net:net28589
            bbox = (53.2750, 198.0800) - (53.3800, 198.3700) on Layer Metal2

Cell area by 20 um band over the chimney's width (x 10.5 to 106 um), centres of the cells, read from the databases:

.. list-table::
   :header-rows: 1

   * - y (um)
     - r1 5_gpl
     - r1 8_grt
     - r2 6_dpl
   * - 10 to 30
     - 14%
     - 0%
     - 83% (178 ``sg13g2_buf_1``)
   * - 50 to 130
     - 10 to 17%
     - 0%
     - 11 to 19%
   * - 130 to 150
     - 34%
     - 87%
     - 40%
   * - 150 to 210
     - 21 to 46%
     - 91 to 103% (357 ``sg13g2_buf_1``)
     - 22 to 38%
   * - 210 to 230
     - 14%
     - 32%
     - 14%

Global placement had kept the chimney at the keep-out's density, but the keep-out stays in the database as a placement blockage (``max_density`` 30, not soft), and detailed placement takes a blockage as full: from 6_dpl on the chimney held no cell, and the port buffers of ``buffer_ports`` and the repairs after it were legalized against its top edge, where the south nets leave the chimney on Metal2 and Metal4 and the buffers' pins need Metal2 too.

r2: the keep-out for global placement alone
-------------------------------------------

``flow/place_global.tcl`` removes the keep-outs once global placement is done (e2d887f), so the port buffers sit at their pins. The kit ECO's SRAM clock list judges skew with OCV in the same commit, and release 1.2 runs at 8 threads from it. r2 ran from synthesis in the build folder of a second checkout beside r1's second detailed route.

Synthesis and scan repeat r1's (``1_synth.v`` and the scan chain list are equal byte for byte), and the floorplan and grid are the same scripts on the same netlist. After detailed placement the chimney holds the port buffers at its foot (83% from y 10 to 30 um, 178 ``sg13g2_buf_1``) and 11 to 40% above, where r1 had 87 to 103%.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - cell area (um2)
     - seconds
   * - 6_dpl
     - -0.033
     - -0.505 (before repair)
     - 1,745,407
     - 115
   * - 7_cts
     - +0.138
     - +0.047
     - 1,923,696
     - 559
   * - 8_grt
     - -0.502
     - +0.005
     - 1,930,438
     - 1,128
   * - 9_drt
     - 
     - 
     - 
     - 5,128

The first global route had no overflow on any layer after its extra iterations (Metal2 48.4%, Metal3 47.9% used), nor had the incremental routes. Detailed routing began with 49,571 violations after its first pass and 21,516 after its second, and reached 0 after the 17th pass, 55 minutes into the stage (r1: 35 passes, 3 h 2 min). The antenna check found 167 nets (185 pins), the first repair inserted 296 diodes and the second 35 for the 26 nets left, and each detailed route after them ended with no violation: the stage ends with 0 violations and 0 antenna nets in 5,128 s.

The clock on r2's routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock report on r2's ``10_final`` (before the closure ECO, kit as installed, extracted, slow corner, func)::

    insertion late      2.706 ns (rise at the sink) at luma_interp.ahead[1][88]$_DFFE_PP_/CLK
    skew all pairs      0.742 ns = late 2.706 ns at luma_interp.ahead[1][88]$_DFFE_PP_/CLK
                        less early 1.888 ns at chroma.engine[0].source[31]$_DFF_P_/CLK
                        less pessimism 0.076 ns at clk_htree_1_0_046162/X (4780 branching pins)
    register midpoint 1.991 to 2.553 ns, mean 2.184 ns; early 1.870 to 2.400 ns; late 2.112 to 2.706 ns
    sram     midpoint 2.011 to 2.153 ns, mean 2.098 ns; early 1.896 to 2.031 ns; late 2.125 to 2.275 ns
    FAIL insertion-clk-func-slow: 2.706 ns late ..., limit 2.7 ns
    FAIL skew-clk-func-slow: 0.742 ns (all pairs) over 14242 sinks ..., limit 0.6 ns

n9's ``10_final`` read 2.447 and 0.566 ns in the same report (midpoint skew 0.390 ns against r2's 0.562 ns). The registers alone span 0.56 ns at the midpoint, so the SRAM taps are not the cause this time. Arrivals of every tree cell's output were read on r2's layouts at three stages (placement parasitics after the tree, global-route parasitics on ``8_grt``, extraction of ``10_final``; slow corner, late arrival):

- The five latest sinks (2.706 ns) are the registers of one clock-gate copy, ``luma_interp.gate.gate_cell_copy502`` at (229, 771) um, in the channel between the source pair, driven by ``clkbuf_leaf_46_clk_tap_0_2_net46125`` at (266, 934) um above ``src_store.slot[0]``. The leaf's output arrives at 2.106 ns on placement parasitics, 2.194 ns on global routes and 2.333 ns extracted, and the gate's output at 2.359, 2.528 and 2.704 ns: the leaf's net runs round the SRAM (the placement estimate takes 2 ps from the leaf to the gate, the extraction 64 ps), and the leaf's and its parent's delays grow from 0.18 and 0.24 ns to 0.27 and 0.28 ns with the load. The next two latest sinks (2.578 and 2.554 ns) hang on the same leaf.
- Taps west of the middle came out later than the tree stage balanced them and taps east of it earlier: on the leaves, extracted less placement estimate, +0.06 to +0.11 ns on average under the eight west taps and -0.05 to +0.01 ns under the eight east taps; the taps' own outputs +0.04 to +0.07 ns west and -0.02 to +0.00 ns east. Global-route parasitics see only part of it (extracted less global-route estimate: +0.04 to +0.08 ns west, -0.06 to +0.01 ns east), so balancing again on the global routes would not remove it. The routed lengths (``10_final.def``) point at the H-tree's last level: the two west nodes of level 3 drive 7 loads each over 2,468 and 2,255 um of Metal4 and Metal5, the two east nodes 5 and 6 loads over 1,540 and 1,821 um. How the extra delay splits between that wire, the tap-balance buffers it feeds and the subtrees below is not read yet.
- The tree builder clusters sinks across the source pair: the net of ``clkbuf_leaf_46`` is 775 um long (Metal4 175 um, Metal5 588 um) for four gate copies on both sides of ``src_store.slot[0]``, and its parent's 898 um.
- The earliest sinks are the ``lane[7].scorer`` registers under tap 3_3 (early 1.870 ns), the tap that came out earliest.

The closure ECO's bound keeps every register at or before the latest register clock at its start (2.706 ns), so insertion cannot fall below that in the ECOs, and the kit update adds to it.

The ECOs and the own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The closure ECO (2,384 s, three rounds) took setup from -0.489 to +0.173 ns and hold from -0.016 to +0.020 ns on its extraction, with 130 capture hold buffers, 4 drivers sized and 3 buffered for slew and capacitance, useful skew at 4 registers (14 buffers), 324 nets rerouted, 0 violations and 0 antenna nets. The kit ECO started at -0.141 ns in the derived kit and listed all eight SRAM clock pins by their skew with OCV to the latest sink (``kit-clock: latest sink luma_interp.ahead[3][88]$_DFFE_PP_/CLK at 2.830 ns late``; 0.614 to 0.788 ns), and tapped them later by 13 stages in all (0.098 to 0.316 ns). Its first round's extraction read -0.335 ns at ``mem_test.test_wdata[46]``, whose input ``mt_wdata[46]`` reached its register through a hold buffer of the round at the pin driving 0.406 pF (2.565 ns of slew); the second round's sizing cleared it, and the stage ended after two rounds at +0.030 ns and +0.041 ns with no pin over a limit, 533 nets rerouted, 0 violations and 0 antenna nets.

The own checks of the kit ECO's result (``make r12-final-checks`` in the checkout of 2ba1cb0), in ns::

    kit-timing func slow: setup 0.030 ns (0 endpoints below zero), hold 0.135 ns
    kit-timing func fast: setup 2.223 ns, hold 0.041 ns
    kit-timing shift and capture: setup 23.723 / 26.903 ns, hold 0.114 / 0.028 ns (slow / fast)
    FAIL insertion-clk-func-slow: 2.829 ns late at luma_interp.ahead[3][88]$_DFFE_PP_/CLK, limit 2.7 ns
    FAIL skew-clk-func-slow: 0.806 ns (all pairs) over 14242 sinks from chroma.engine[0].source[31]$_DFF_P_/CLK
         to luma_interp.ahead[3][88]$_DFFE_PP_/CLK, limit 0.6 ns
    FAIL insertion-clk-shift-slow: 2.840 ns late at apb.lambda[5]$_DFF_PN0_/CLK, limit 2.7 ns
    FAIL skew-clk-shift-slow: 0.837 ns (all pairs) over 14403 sinks from lane[7].scorer.finished[21]$_DFF_P_/CLK ...
    PASS insertion-clk-func-fast: 1.236 ns late; PASS skew-clk-func-fast: 0.331 ns (shift the same)
    FAIL kit-changes: 21 unchanged cells moved: _268733_ _268735_ _268886_ _269101_ fanout46343 ...
    PASS hold-buffers: 0.34% of cell area, limit 8.0%
    PASS capture-hold-slow: worst hold 0.114 ns; PASS capture-hold-fast: worst hold 0.028 ns
    FAIL utilization: 69.1% placed (cells 1935502 um2, SRAM 658060 um2), at most 68.0%
    PASS scan-chains: lengths 1800 1800 1800 1799 1799 1799 1799 1799; SCAN SIM PASS; RESET SIM PASS
    PASS clock-bad late-sink, early-sink, unclocked

The kit's KLayout antenna deck on r2's GDS passes (``PASS antenna-deck: 0 markers``). The target fails on kit-changes, the clock report and utilization.

The kit ECO's log shows a legalization of the whole block (``Total cells: 112919``) after the useful-skew buffers and after each SRAM clock stage of the first round, which run inside the round's incremental route with no cell locked; the unchanged cells were locked only around the hold and antenna repairs. The 21 moved cells are buffers, inverters, ties and one fill-queue register. ``flow/kit_eco.tcl`` now locks them from the first clock buffer to the end of the hold repair (not run yet).

Sign-off
~~~~~~~~

``signoff run signoff/kfme_r12.toml -j 8`` on the kit ECO's layout (checkout of 2ba1cb0):

Groups, in the order they ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock, design, size, structure, placement, antenna, crossings, grid, equiv, bench (16 of 16), coverage,
          macros, parasitics, electrical (19 of 19), slack (42 of 42), corners, power, exceptions, constrained,
          sdc, lvs (11 of 11), routing, ir, gatesim
    FAIL  frozen       2 of 4 items passed
    FAIL  clocks       11 of 13 items passed

The ``drc`` group had run for 1 h 40 min, one deck still open, when the run was stopped at landing, so the run has no verdict line and DRC on r2 is not judged; with two groups failed it could not end in SIGNOFF PASS.

``frozen`` fails on the pins: the floorplan stage placed the south pins with the pin placer, which places them by the netlist, so on release 1.2's netlist 138 south pins moved and 173 changed places in the edge's order against the 1.x floorplan (``fail pins: 138 changes: apb_paddr[0] (was Metal2 37.82 0.0 38.02 0.72, is Metal2 24.86 0.0 25.06 0.72) ...``). Neither the floorplan check (sides, gaps, counts) nor sign-off's early check judges pin positions, so the CI job through placement did not see it. The floorplan now takes every pin box from the 1.x floorplan's list (``flow/pins_1x.txt``, written by ``scripts/pin_list.tcl``, ``make pin-list``) when the setting ``pin_list`` names it (releases 1.2 and 2.0); on r2's scan netlist the floorplan stage then gives the list's 461 pin boxes exactly, and the 1.x floorplan, which names no list, gives its own pins as before (both compared with ``diff`` on the lists written from the two databases).

``clocks`` fails on the clock-pin slew at the typical corner: 177.97 ps at ``src_store.slot[1].sram.rdata[8]$_DFFE_PP_/CLK`` against 150 ps, 17 of 14,395 pins over, in func and shift.



r3: the pin list and the clock tree
-----------------------------------

r3 ran in a build folder of its own (``build/kfme_r12`` linked to a new cache folder; r2's stays as it was), from synthesis at 8 threads with ``make r12-place`` and then ``make r12-kit``. Synthesis and the scan swap equal r2's (the overlay's stamp changed with the pin list). The floorplan takes its pins from ``flow/pins_1x.txt``. After detailed placement setup stood at -0.636 ns (r2: -0.033 ns), on an interpolator path whose first register drove 0.130 pF through a placement buffer, which the tree stage's repair took up (+0.134 ns after the tree).

The tree stage at 7c89975 gave the 74 sinks in the channel between ``src_store.slot[0]`` and ``slot[1]`` (x 11 to 428 um, y 742 to 801 um) a tap at their centre, (231.3, 773.7) um, fed beside the taps of region 0 1, and moved the eight SRAM feeds and the clock-mux feed to the H-tree buffers that drive them. On r2's tree 82 segments from a tree buffer to its loads crossed a macro whichever way they bent (a scratch script's count on ``7_cts.odb``); on r3's tree, and on a trial of the same change on a copy of r2's placement (r3t, the tree stage run by hand at 4 threads: +0.132 ns, hold +0.030 ns, 1,927,385 um2), none did but the eight feeds to the SRAM clock pins on the macros' edges. The taps' means came to 2.229 to 2.287 ns after four balance rounds (r2: 2.259 to 2.301 ns). The stage's first run (1a5b910) found three clock-gate copies that the tree builder had left without a clock, as in n2 and n4, and its repair joined one of them, ``west.table_slot[1].cand[0].vector_gate.gate_cell_copy9``, to the output of ``table_slot[0]``'s copy, the net of the nearest clocked register: slot 1's registers were gated twice and were the latest sinks on placement parasitics (2.539 ns late). The stage was stopped in global route and run again with the repair taking only nets that a tree buffer drives (7c89975); the three copies then joined leaf nets 3.6 to 11.6 um away, and the stage summary was the same. n9, r1 and r2 had no orphaned pin. The clock report on the tree stage's placement parasitics (slow, func): insertion 2.391 ns late, skew with OCV 0.476 ns (r2: 2.435 and 0.447 ns).

Global route had no overflow on any layer (Metal2 49.9%, Metal3 47.7% of capacity used) and ended at -0.563 ns and hold -0.031 ns, 1,936,663 um2 (69.1% with the SRAMs), the worst path from ``mem_test.test_sel`` through a chain of placement buffers to ``src_store.slot[1]``'s ``A_MEN``. Detailed routing reached 0 violations after its 9th pass (48,036 after the first), the antenna check found 148 nets and the repair inserted 268 diodes, then 15 nets and 27 diodes, and each route after them ended with 0 violations: 0 violations and 0 antenna nets in 4,900 s.

The clock report on ``10_final`` (extracted, kit as installed, slow corner, func), against r2's::

    r3  insertion late 2.594 ns at mem_test.ref_test_en[3]$_DFF_PN0_/CLK; skew all pairs 0.573 ns
        = late 2.562 ns at luma_interp.vertical_inner[0][2]$_DFF_P_/CLK less early 1.908 ns at
          lane[6].scorer.half_total[10]$_DFF_P_/CLK less the pessimism; midpoint skew 0.392 ns
        register midpoint 2.031 to 2.416 ns; sram midpoint 2.025 to 2.172 ns
    r2  insertion late 2.706 ns; skew all pairs 0.742 ns; midpoint skew 0.562 ns
        register midpoint 1.991 to 2.553 ns; sram midpoint 2.011 to 2.153 ns

The closure ECO's first start (7c89975) read -1.138 ns and hold -0.048 ns on the extraction of ``10_final``, the hold misses at the SRAM test port's ``mem_test.test_wdata`` registers. Its first round sized 34 cells for setup, clocked 4 registers later (16 buffers, latest register clock 2.562 ns) and inserted 76 hold buffers, which ``repair_timing -hold`` placed at the drivers: at the port buffers of ``mt_wdata`` and ``mt_wen`` in the south gap (x 16 to 90 um, y 11 to 19 um), so that their outputs took the ports' wires to the registers. The incremental global route kept 422 of overflow, in gcells at x 29 to 180 um and y 0 to 72 um, the chimney and the foot of ``ref_store.bank[2]``'s Metal5 straps (``11_eco_congestion_r1.rpt``: 16 ``mt_wdata`` nets in a gcell of 6 tracks); detailed routing ended at 103 violations after 33 minutes, among them ``mt_wdata`` wires on Metal5 shorted to the SRAM straps, the round's extraction read -1.969 ns, and the second round's detailed route stood at 380 to 556 violations for some 40 passes. The stage was stopped there. r2's closure ECO had started at hold -0.016 ns and its first incremental route kept 11 of overflow.

The ECOs now move each hold buffer that a repair added to the centre of its loads, the last of a chain first, before legalization (``eco_hold_at_loads``, ``flow/eco_lib.tcl``, a setting of release 1.2's overlay, 4616fea). The new setting is read only by the ECO stages, so the stamps of stages 1 to 10 in r3's build folder were written again by hand with the new hashes of the two settings files and their dates set back before their outputs, and make then started from the closure ECO; they were written so once more at landing, for a comment in ``flow/settings.tcl``. A first attempt that left the dates as ``sed`` wrote them started synthesis again and was stopped at once; it overwrote r3's synthesis log, but not the netlist, whose hash equals the one that the scan stage's stamp holds.

The closure ECO's third start (ea2ad05, the procs in ``flow/eco_lib.tcl`` after the second start stopped on a missing procedure) moved the 76 hold buffers beside their loads, but its first round's incremental global route still kept 404 of overflow for 288 rerouted nets (Metal4 206, Metal2 103, Metal3 73, Metal5 22), and its detailed route stood at 373 to 535 violations from its 5th to its 30th pass (2,412 after the first, 128 after the 31st). So the move does not cure it: the nets whose pins the round changes are routed again through a chimney that the full detailed route had filled, and the hold buffers at the test port's registers are among them wherever they sit. On ``10_final``'s fast-corner extraction in func, 55 endpoints have under 0.02 ns of hold, 39 of them the test port's registers (``mem_test.test_wdata`` 34, ``test_addr`` 4, ``test_we``), whose inputs come from the south pins through the chimney, and 16 in the interpolator and the reference store. The stage was stopped there, and r3 ends at ``10_final``; the closure ECO and the kit ECO have not run on it, and sign-off has not run on a final layout of it.

The clock report on ``10_final`` in the other modes and corners (extracted, kit as installed)::

    shift slow  insertion 2.659 ns late at apb.apb_prdata[31]$_DFFE_PN0P_/CLK (WARN over the 2.6 ns frozen target)
                FAIL skew 0.670 ns from lane[6].scorer.half_total[10]$_DFF_P_/CLK to apb.apb_prdata[31]$_DFFE_PN0P_/CLK
    func fast   1.192 / 0.275 ns;  shift fast 1.205 / 0.304 ns

In shift the APB registers, behind the clock mux, are on ``clk``, and the builder's trees below the mux are not balanced against the taps; the mux feed now sits beside its node at (630, 398) um. r2's kit ECO layout read 2.840 / 0.837 ns in shift against 2.829 / 0.806 ns in func.

Sign-off's ``frozen`` and ``clocks`` groups were run on ``10_final`` with a copy of the configuration that names it (``build/probe_r3_10final.toml``, not committed; derived kit as in ``kfme_r12``): ``frozen`` passes every item but the pending table's, which says that nothing fails under ``kfme_r12:frozen`` any more. ``clocks`` passes every item but the pending table's too (worst clock-pin slew 149.18 ps against 150 ps, 0.8 ps to spare; its own skew figure 0.495 ns and latency 2.295 ns at the slow corner), where r2's kit ECO layout read 177.97 ps at a source-channel register. Both pending rows were taken out; the ECOs have yet to keep both on a final layout.


r4: the clock mux, the builder's over-limit buffers and the inputs' hold
------------------------------------------------------------------------

r4 continues r3's build folder from the tree stage, with three settings of release 1.2's overlay (16e2963) read from r3's layout:

- ``cts_split_fanout``: the tree stage splits every builder buffer that drives more than 8 loads, before the balancing (``flow/clock_split.tcl``, the closure ECO's procedure, now shared). On r3's tree five roots drove 16 or 32 buffers; the one below the APB clock mux, ``clkbuf_0_apb.bias_high_gate.clk_regs``, drove 0.396 pF with 0.323 ns of slew at the slow corner on ``10_final``, and its leaves took 0.339 ns.
- ``cts_mux_balance`` with ``cts_mux_early`` 0.1 ns: with ``test_mode`` and ``scan_en`` held high, the mean arrival of the registers below the clock mux is set against the latest tap mean less 0.1 ns. Where it is later by more than the tolerance the mux feed moves one H-tree level up, and it then takes a buffer ahead of it each round while it is early by more than the tolerance. On r3's extraction the APB registers were the latest sinks in shift (``10_final``: feed 0.221 ns, mux 0.330 ns, then three builder stages, 2.659 ns at ``apb.apb_prdata[31]``), and from the tree stage's placement parasitics to the extraction they gained 0.07 ns more than the latest func sink (the clock report on r3's ``7_cts``: 2.431 ns late and 0.496 ns of skew in shift, 2.391 and 0.476 ns in func; on ``10_final`` 2.659 / 0.670 and 2.594 / 0.573 ns), hence the lead.
- ``grt_port_hold_margin`` 0.12 ns: for the global route stage's hold repair the data inputs on ``clk`` take their least input delay 0.12 ns lower, and the buffers that the repair adds move beside their loads. On r3 that repair left ``mem_test.test_wdata[17]`` at +0.055 ns (global-route parasitics, fast corner), and on ``10_final`` it read -0.048 ns: its clock came 0.104 ns later (1.042 to 1.146 ns) and the inputs' reference pin 0.024 ns later (0.882 to 0.906 ns). The closure ECO's hold buffers on those nets were what it could not route again through the chimney.

A trial of the tree stage on a copy of r3's ``6_dpl.odb`` at 4 threads (r4t, by hand) split four roots (32 loads into 4, three of 16 into 2), and the mux's registers read a mean of 2.340 ns in shift against an aim of 2.224 ns; the feed moved from ``clk_htree_3_0_0`` to ``clk_htree_2_0_0`` at (1243.2, 457.4) um and then read 2.180 ns, within the tolerance, with no buffer ahead of it. The clock report on the trial's ``7_cts.odb`` (placement parasitics, slow corner): func 2.391 ns late and 0.469 ns of skew, shift the same (r3: 2.391 / 0.476 and 2.431 / 0.496 ns); ``pclk`` 1.099 ns and 0.187 ns (r3: 1.121 / 0.135 ns). A second trial with the trunk cut every 800 um instead of 1,200 um raised the latest tap mean from 2.287 to 2.352 ns and was dropped; it stopped in its repair, as its script was edited under it.

The new settings are read from the tree stage on, so the stamps of stages 1 to 6 in the build folder were written again with the new hashes of the two settings files and dated before their outputs; a check with ``scripts/stamp.sh`` then found stages 1 to 6 unchanged and the tree stage changed. The run was started with ``make signoff-r12`` at 8 threads from a work tree of 16e2963 linked to the same build folder, so that the checkout could be edited while it ran: the second trial above stopped with an error at a line that the edit had moved (\"can't read test_po\"), so OpenROAD reads a stage script as it goes.


The tree stage (417 s) repeated the trial's log line for line in its splits and the mux feed's move and gave the same summary (+0.134 ns, hold +0.040 ns, 1,931,153 um2). Global route (1,060 s) had no overflow; its hold repair found 350 endpoints under the margin with the inputs 0.12 ns earlier, ended at -0.079 ns there (``RSZ-0064``: it could not mend all, among them ``mem_test.test_wdata[40]``, which took no buffer) and 519 new hold buffers moved beside their loads. The stage ended at -0.552 ns (TNS -12.880 ns) and hold -0.028 ns, 1,940,408 um2 of cells (hold buffers 10,023 um2 against r3's 6,713 um2). On its global-route parasitics the least hold from a data input was then +0.046 ns at ``mem_test.test_wdata[40]`` and +0.07 to +0.08 ns at three ``test_addr`` registers (fast corner, func; a scratch session on a copy of ``8_grt.odb``), so the margin did not reach every such path. Detailed routing (4,746 s) went from 48,189 violations after the first pass to 1 after the 14th, a Metal2 short between ``net48766`` (a hold buffer's net in the south gap, at (60, 15) um) and VDD that the later passes kept; the two antenna rounds (171 nets and 301 diodes, then 22 nets and 40 diodes) each routed again and ended at 0 violations, and 2 antenna nets were left for the closure ECO.

On ``10_final`` (extracted, kit as installed) the clock report reads, at the slow corner, 2.584 ns late and 0.585 ns of skew with OCV in func and the same in shift (r3: 2.594 / 0.573 ns in func, 2.659 / 0.670 ns in shift), so the APB registers are no longer the latest sinks in shift; at the fast corner 1.192 / 0.278 ns (func) and 1.192 / 0.286 ns (shift); ``pclk`` 1.112 / 0.217 ns. Setup read -0.916 ns at ``ref_store.bank[4]``'s ``A_DIN[6]`` and hold -0.030 ns; on the fast extraction 13 endpoints had under 0.02 ns of hold (interpolator scan inputs and two SRAM inputs), none of them the test port's registers (r3: 55, 39 of them the test port's).


The closure ECO (16e2963, in the same session as the stages above) started at -0.916 ns and hold -0.030 ns. Its first round sized 29 cells for setup, clocked 4 registers later (12 buffers, bounded at the latest register clock, 2.556 ns), inserted 13 hold buffers and 60 capture-hold buffers, and rerouted 231 nets; its incremental global route kept 0 overflow, and detailed routing ended at 0 violations (one antenna round). After three rounds it ended at +0.139 ns and hold +0.024 ns, 0 violations and 0 antenna nets, 96 instances added, 1,943,054 um2 of cells (the floorplan check: 69.3% placed with the SRAMs). So keeping the global route's hold repair off the SRAM test port's input paths was what r3's closure ECO lacked. The clock report on ``11_eco`` (extracted, kit as installed, slow corner): 2.584 ns late and 0.582 ns of skew with OCV in func and in shift.

The kit-update ECO then ran twice on ``11_eco.odb``, each at 8 threads, side by side on separate cores. In r4's build folder (``make signoff-r12`` as started, 16e2963) it ran as in r2 and r3's settings: start -0.177 ns and hold +0.022 ns in the derived kit, 2 rounds, 208 nets rerouted, 0 violations, 0 antenna nets, +0.026 ns and hold +0.051 ns, and the clock report on its result read 2.648 ns and 0.610 ns of skew (FAIL) at the slow corner in func, the latest sink ``luma_interp.ahead[0][92]`` and the earliest ``lane[6].scorer.half_total[20]``. The full sign-off that the make target started after it was stopped, and the make with it.

r4L is the same kit ECO on a copy of r4's build folder (``build/kfme_r12`` linked to it, from a work tree of 0a4e5f1) with ``kit_lift_target`` 0.41 ns (``flow/skew.tcl``). The new setting changed the hashes of the settings files and of ``flow/skew.tcl``, so the stamps of stages 1 to 11 in the copy were written again with the current hashes and dated before their outputs, and a check with ``scripts/stamp.sh`` found them unchanged and the kit stage changed. Its first round clocked 9 registers later (27 buffers), tapped ``src_store.slot[0]``'s clock pin 0.123 ns later, lifted 174 leaves that reach a register more than 0.41 ns before the latest register clock (2.643 ns), added 25 hold buffers and 6 buffers after slow drivers on setup paths, and rerouted 443 nets; the second round rerouted 10. It ended after 2 rounds at +0.026 ns and hold +0.051 ns in the derived kit, with no pin over a slew or capacitance limit, 0 violations and 0 antenna nets after 3 antenna rounds, 453 nets rerouted in all.

Own checks on r4L's result (``make kit-checks`` with release 1.2's variables, run by hand in the copy):

    PASS kit-banned: no banned cell in build/kfme_r12/12_kit.v
    PASS kit-changes: 0.24% of instances changed, limit 10%
    kit-timing func slow: setup 0.026 ns, hold 0.069 ns; func fast: setup 2.267 ns, hold 0.049 ns
    kit-timing shift and capture: setup 23.571 ns (slow), hold 0.069 ns (slow) and 0.008 ns (fast)
    clock func and shift, slow: insertion 2.645 ns late (WARN over the 2.6 ns frozen target), PASS skew 0.579 ns
    clock func and shift, fast: 1.217 ns, PASS skew 0.276 ns; pclk 1.245 / 0.223 ns slow
    PASS hold-buffers: 0.49% of cell area, limit 8.0%
    PASS capture-hold-slow: worst hold 0.069 ns

So the lift took the skew with OCV from 0.610 to 0.579 ns on the same closure ECO result, and the kit ECO now leaves every unchanged cell in place (0.24% of instances changed, the first run of the locking that r2 lacked).


Sign-off on r4L's result (``signoff/kfme_r12.toml``, whose files name ``12_kit``), in partial runs from the work tree of 0a4e5f1 with their own output folders, since a whole run (about two hours with DRC) would not end inside the session::

    --only frozen,clocks,slack,electrical,routing,antenna,placement,macros,grid,parasitics,corners,
           structure,equiv,crossings,constrained,exceptions,sdc,size,rtl  (-j 6, 657 s)
    PASS placement 3/3, size 2/2, structure 7/7, crossings 6/6, antenna 1/1, equiv 6/6, grid 7/7,
         frozen 4/4, macros 11/11, electrical 19/19, parasitics 3/3, slack 42/42, corners 17/17,
         routing 7/7, constrained 19/19, clocks 13/13, exceptions 3/3, sdc 21/21, rtl 7/7
    SIGNOFF PARTIAL kfme_r12 (not signed off): 19 passed
    --only rebuilt,levels,goals,faults,record
    N/A rebuilt, levels, faults; ERROR goals and record: "this run measured no figure" (they read the
    figures of the other groups of the same run, so they need a whole run)

DRC (``--only drc``, -j 6) and LVS, power, IR drop and gate simulation (``--only lvs,power,ir,gatesim``, -j 4) were started beside them::

    --only lvs,power,ir,gatesim  (-j 4, 1,248 s)
    PASS power 4/4 (167.41 mW), lvs 11/11, ir 2/2, gatesim 24/24

The DRC group passed (3 of 3 items, 4,460 s). So 24 groups passed on r4L in partial runs; lock, design, bench, coverage and mutants did not run on it here, goals and record need a whole run, and rebuilt, levels and faults have nothing to judge. Of the own checks of release 1.2's final checks the floorplan check on ``12_kit`` passed every item (69.4% placed, 1,947,811 um2 of cells), the clock report's three bad inputs each failed as they should (``clock-bad``), and the kit's stricter antenna deck was not run. The landing checks (``.ci/run`` from a clean clone with an empty HOME) passed at 16e2963 (6 passed, 0 failed, 1,859 s) and at 7c66bc1 (6 passed, 0 failed, 2,083 s, run beside the sign-off groups on separate cores). The function groups (lock, design, bench, coverage, mutants) did not run on r4L's configuration here; the landing checks run them on the same configuration and patched sources.


n9, k9 and d14: the release blocks judged with OCV
--------------------------------------------------

The release blocks were rebuilt at 798fabc in a clone with an empty build folder (``make decision-eco THREADS=8``): n9 (stages 1 to 11_eco), k9 (12_kit) and d14 (13_decision, 10,736 s). ``11_eco.txt`` and ``12_kit.txt`` read as n8's and k8's line for line; d14's summary gives setup +0.021 ns and hold +0.051 ns as d13 did, but its clock midpoints (2.577 and 0.566 ns) differ from d11's recorded 2.588 and 0.569 ns, so the decision ECO did not repeat exactly at 798fabc (not read further). The clock report of release 1.2 (``scripts/clock_report.tcl`` at 203edf0), slow corner, func (shift reads the same)::

    n9   insertion late      2.648 ns (rise at the sink) at luma_interp.diagonal_inner[4][17]$_DFF_P_/CLK
         skew all pairs      0.747 ns ... less pessimism 0.095 ns at clk_htree_2_0_044667/X (4478 branching pins)
         FAIL skew-clk-func-slow: 0.747 ns (all pairs) over 13572 sinks from ref_store.bank[3].sram.macro/A_CLK ...
    k9   FAIL insertion-clk-func-slow: 2.724 ns late at luma_interp.diagonal_inner[4][17]$_DFF_P_/CLK, limit 2.7 ns
         FAIL skew-clk-func-slow: 0.729 ns (all pairs) over 13572 sinks from ref_store.bank[1].sram.macro/A_CLK ...
    d14  FAIL insertion-clk-func-slow: 2.735 ns late at luma_interp.diagonal_inner[4][17]$_DFF_P_/CLK, limit 2.7 ns
         FAIL skew-clk-func-slow: 0.745 ns (all pairs) over 13649 sinks from ref_store.bank[1].sram.macro/A_CLK ...

The midpoints of the same sessions equal the report of the release (n9 2.494 and 0.577 ns, k9 2.566 and 0.552 ns), so the misses come from the judgement, not from the layouts. The latest sink is in each case the interpolator register that the closure ECO clocks later for setup, and the earliest an SRAM clock pin tapped ahead of its region; the pessimism removed at their shared H-tree pin is 0.08 to 0.10 ns. On n9's layout before its closure ECO (``10_final``) the skew reads 0.566 ns, which is what release 1.2's bounded useful skew and later SRAM taps act on. The fast corner passes on all three (skew 0.287 to 0.297 ns).
