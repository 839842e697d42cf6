w0 to w3: release 2.0, the 1.1 design implemented again with spare cells
========================================================================

Release 2.0 implements release 1.1's design again from its sources, in the derived kit from synthesis on, with 62 spare clusters (the plan's Release 2.0 section). Each run below is the 2.0 flow (``make v2-flow``, ``mk/v2.mk``) at 6 threads in ``build/kfme_v2``, or in ``build/kfme_v2_ndr`` for the non-default rule's trial, with the commit of its code. Figures are the flow's own unless sign-off is named.

.. list-table::
   :header-rows: 1

   * - run
     - code
     - what it was
     - result
   * - w0
     - before f2f34d1
     - first placement with spares and its tree
     - floorplan check: 1,736 supply pins of the spare cells unconnected (``global_connect`` leaves dont-touch cells alone, and the clusters were made dont-touch first); the tree's balance read a mean of -inf for every tap (the spare flops behind their gates have no arrival), so no tap or register tree was balanced; stopped in global route
   * - w1
     - f2f34d1
     - the same with both faults mended: supplies connected before the cells are made dont-touch, and the spare cells left out of the tree's means
     - placement and checks pass (below); after the tree setup +0.113 ns, hold +0.044 ns, 1,895,663 um2 (68.0%); the first global route ended with no overflow; every leaf of the tree builder was ``sg13g2_buf_8``; stopped in global route's repair for the leaf sizing of w3
   * - w2
     - f2f34d1 with ``flow/settings_v2_ndr.tcl``
     - w1's placement and tree with the non-default rule on the 24 trunk and H-tree nets (twice the minimum width and spacing on Metal4 and Metal5)
     - the first global route kept 2 of overflow on Metal5 after 50 extra iterations, at the mouth of the source SRAMs' channel; the router dropped the rule on ``clk_htree_3_0_0`` (GRT-0273), and the next incremental global route stopped with GRT-0183 on ``clk_trunk_1``
   * - w3
     - 6d16f78
     - w1's placement with the leaves sized after the tree builder
     - detailed route clean (0 violations, 0 antenna nets after two rounds); on its own extraction before the closure ECO setup -0.621 ns, hold -0.023 ns, ``clk`` insertion 2.748 ns (over the 2.7 ns limit) and skew 0.575 ns at the slow corner; the closure ECO stopped in its first round on a port in the electrical report (below)

w1: the first placement with spares
-----------------------------------

Synthesis of the patched sources in the derived kit: 86,096 cells and 1,367,796 um2 without ABC's buffers (the frozen synthesis of n8: 85,695 and 1,358,339 um2); after the scan swap 86,088 cells, 1,568,193 um2 and 13,802 scan flops. 2.0's stages repeat exactly at 6 threads: the synthesis, the global placement and the chain list of a second build folder were the same files, and CI's build of the placement at 19d8c59 gave the same ``6_dpl.odb`` byte for byte. In the same CI run the frozen flow's placement was ``6_dpl.odb`` of n8 byte for byte, so the 2.0 settings and the spare guards leave the 1.x stages as they were.

``spares: 62 clusters of 17 cells, 79.2 um of row each; left out 4: x00y02 x01y02 x00y03 x01y03`` (the four at the source pair). After placement, ``make v2-ci-flow``::

    PASS utilization: 63.5% placed (cells 1728744 um2, SRAM 658060 um2), at most 68.5%
    PASS start-utilization: 53.9% (synthesized cells 1368209 um2 and SRAM), target 53.0%
    PASS ports: signal pins by edge left 67 top 77 right 67 bottom 250 inside 0, expected left 67 top 77 right 67 bottom 250
    PASS supply-pins: 0 supply pins unconnected
    PASS scan-swap: 13802 scan flops, 0 plain
    PASS scan-chains: lengths 1726 1726 1725 1725 1725 1725 1725 1725
    SIGNOFF PARTIAL kfme_v2 (not signed off): 4 passed; not applicable: placement; ...
    PASS spare-count: 62 clusters of 17 cells, settings ask for 62
    PASS spare-inputs: 1984 tied inputs, 0 not on their cluster's tie
    PASS spare-outputs: 930 outputs, 0 with a load
    PASS spare-clocks: 124 spare flops, 0 faults
    PASS spare-chains: 0 spare flops on a chain
    PASS spare-fixed: 0 spare cells not fixed
    PASS spares-bad open-input: the check failed (FAIL spare-inputs: ... spare_x10y05_nand20/A open)
    PASS spares-bad output-load: the check failed (FAIL spare-inputs: ... spare_x10y05_nand20/A on spare_break_net)
    PASS spares-bad clock: the check failed (FAIL spare-clocks: ... spare_x10y05_sdfrbp0/CLK not on spare_x10y05_slgcp0/GCLK)
    PASS spares-bad chain: the check failed (FAIL spare-inputs: ... spare_x10y05_sdfrbp0/SCD on net30817)
    PASS spares-bad missing-cell: the check failed (FAIL spare-count: ... {x10y05 xor2 0})
    PASS spares-bad foreign-tie: the check failed (FAIL spare-inputs: ... spare_x10y05_buf0/A on net33581)
    SCAN SIM PASS

(The utilization item read 68.0% as its ceiling when this run was made; the line above is CI's at 19d8c59.) Setup -0.522 ns and hold -0.364 ns at placement, against -1.210 and -0.126 ns for n8.

First global route of w1 (before any repair in the stage), with the spares in place::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          549656        265187           48.25%             0 /  0 /  0
    Metal3          847989        402728           47.49%             0 /  0 /  0
    Metal4          717557         96807           13.49%             0 /  0 /  0
    Metal5          893243         75117            8.41%             0 /  0 /  0
    Total          3008445        839839           27.92%             0 /  0 /  0

n8's first global route used 46.36% of Metal2 and 44.76% of Metal3, also with no overflow. The congestion map has no overflowing gcell to draw.

w2: the non-default rule on the trunk and H-tree
------------------------------------------------

The rule (``clock_trunk``: width 0.4 um and spacing 0.42 um on Metal4 and Metal5) went on 24 nets once the taps were balanced: ``clk``, the trunk, the H-tree and the tap-balance nets. The tree stage's summary equals w1's. The first global route ran 50 extra iterations and ended::

    Metal5          893243         75513            8.45%             1 /  0 /  2
    Total          3008445        844247           28.06%             1 /  0 /  2

with the two overflowing gcells at (417.6, 748.8) to (424.8, 763.2) um, whose sources include ``clk_htree_3_0_0_net47757`` and the channel's nets (``luma_interp.window``, ``mem_test.macro_word``, ``src_store.slot[0].sram.t_en``). After the electrical repair the incremental global route printed::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_htree_3_0_0_net47757
    [ERROR GRT-0183] Net clk_trunk_1_net47765: heap underflow during 3D maze routing.

n2's rule opened nets in detailed routing without a message; this one stops in global route, at the one place where the H-tree crosses the source channel on Metal5. The trunk and H-tree keep the default rule.

w3: the first full build
------------------------

w3 starts from w1's placement (the same ``6_dpl.odb``). Its tree stage sized the leaves after the builder: ``leaf sizing: sg13g2_buf_2 402, sg13g2_buf_4 648, sg13g2_buf_8 6 (slew target 0.12 ns)``. A first try of the stage stopped with EST-0104 (inconsistent parasitics) at the first buffer that the balancing inserted after the swaps; the parasitics are now estimated again after the sizing. On placement parasitics the taps' means were 2.231 to 2.416 ns before the balancing and 2.356 to 2.416 ns after it (w1: 2.153 to 2.363 and 2.309 to 2.363 ns), and the SRAM clock pins stood 0.17 to 0.25 ns ahead of their regions. The stage ended with setup +0.136 ns, hold +0.042 ns and 1,884,655 um2 (67.7%), 11,008 um2 less than w1 after its tree.

The global-route stage stopped twice with GRT-0232 (routing congestion too high). The first time was inside the hold repair, whose new nets are routed incrementally under the congestion rule of the last ``global_route`` call, an incremental one without ``-allow_congestion``. The second time, with that flag on the stage's incremental routes, was inside ``repair_antennas``, which routes under its own flag. The overflow in both was of one track in a few gcells: at the west edge of the south gap (x 0 to 7 um and 86 to 94 um, y 22 to 65 um), where the south pins and their registers crowd, and at the mouth of the source SRAMs' channel (x 410 to 425 um, y 770 to 792 um), where the non-default rule's trial also overflowed. n8's stage, on another placement, needed neither. With the flag on the antenna repairs too (c089378) the stage completed: after the timing repair the incremental route had 16 gcells of overflow 1, and the last route of the stage none::

    Metal2          549656        265453           48.29%             0 /  0 /  0
    Metal3          847989        403096           47.54%             0 /  0 /  0
    Metal4          717557         96652           13.47%             0 /  0 /  0
    Metal5          893243         75408            8.44%             0 /  0 /  0

Setup at the end of the stage, on global-route parasitics, was -0.712 ns (TNS -24.5 ns) against n8's -0.459 ns (TNS -9.9 ns); the repair by sizing and pin swaps stopped short at lane 5's scorer (``lane[5].scorer.half_total``). Hold was +0.038 ns after 31 hold buffers, and the cell area 1,892,416 um2 (68.0%). 179 diodes went in.

1.x stages under the 2.0 scripts
--------------------------------

The 2.0 changes touch scripts that the 1.x stages run as well, with 1.x's values as defaults. Where a 1.x stage was rerun under them, it repeated its recorded result:

- CI at 19d8c59 built the frozen flow through placement from a clean clone: its ``6_dpl.odb`` and chain list equal n8's byte for byte.
- Run n8x: the frozen closure ECO (``flow/eco.tcl`` at fe097fd, which holds the bound on useful skew, the SRAM retap and the held congestion-report names, all off or unchanged in 1.x) ran at 8 threads on a copy of n8's ``10_final.odb`` and ``10_final.spef``: its ``11_eco.def``, ``11_eco.v`` and ``11_eco.txt`` equal n8's byte for byte, its incremental routes kept no overflow, so it wrote no congestion report, and no file with a garbled name appeared.
- Run k8x: the kit-update ECO (``flow/kit_eco.tcl`` at fe097fd, whose SRAM clock procedures moved to ``flow/sram_clocks.tcl``) ran by ``make kit-eco THREADS=8`` on that result in the same scratch folder: its ``12_kit.def``, ``12_kit.v``, ``12_kit.txt`` and ``12_kit_sram_clocks.txt`` equal k8's byte for byte, in 48 minutes.

Stages 7 to 10 of the frozen flow were not rerun. Their scripts changed too, but by reading the diff their 1.x paths did not: the tree's new code acts only on ``spare_*`` cells and on a non-empty leaf list or rule, the global and detailed route's only through a flag list that is empty in 1.x, and the final stage only stops earlier when the extraction rules are missing. The release run of 2.0 will show whether n8 and k8 repeat in full.

w3: detailed route and the first extraction
-------------------------------------------

Detailed routing at 6 threads ended with 0 violations, and its two antenna rounds took the antenna nets from 170 to 17 and then 0 (``9_drt.txt``: ``route_violations 0``, ``antenna_nets 0``, ``antenna_rounds 2``). The final stage filled, extracted with the derived rules and wrote the GDS. The layout picture committed with this record (``runs/kfme_layout.png`` up to 798fabc) was w3's ``10_final.odb``.

On that extraction, timed at the start of the closure ECO (both corners, func): ``before: setup WNS -0.621 ns, hold WNS -0.023 ns``, against n8's -0.076 and -0.038 ns. n8 gained 0.38 ns from global route to extraction, w3 only 0.09 ns. The clock report on the same extraction (``make clock-report`` in 2.0's settings, ``CLOCK_DB=build/kfme_v2/10_final.odb``), before any closure ECO::

    clock clk, mode func, corner slow: register 13641 sram 8
      latest   2.748 ns  luma_interp.window[0][48]$_DFFE_PP_/CLK
      earliest 2.172 ns  lane[4].scorer.stage_valid[4]$_DFF_PN0_/CLK
      register 2.172 to 2.748 ns, mean 2.423 ns
      sram     2.194 to 2.343 ns, mean 2.262 ns
      gates    1.922 to 2.471 ns at the gate clock pins, 3466 gates
    FAIL insertion-clk-func-slow: 2.748 ns, limit 2.7 ns
    PASS skew-clk-func-slow: 0.575 ns over 13649 sinks, limit 0.6 ns
    FAIL aim-insertion-clk-func-slow: 2.748 ns, aim 2.65 ns
    FAIL aim-skew-clk-func-slow: 0.575 ns over 13649 sinks, aim 0.57 ns

Shift reads the same at the slow corner; at the fast corner insertion is 1.235 ns (func) and 1.256 ns (shift) and skew 0.238 and 0.260 ns, all within the aims; ``pclk`` 1.288 ns and 0.119 ns. n8's report on its own kit read 2.494 ns and 0.577 ns, with registers at 1.966 to 2.494 ns (mean 2.157 ns), so the whole tree of w3 stands about 0.25 ns later.

The launching clock path of the worst setup path into the latest sink, stage by stage, in a session of the slow corner on the same extraction (``report_checks -format full_clock_expanded``), beside n8's path into the same register; both launch at ``luma_interp.tau[0]`` below tap (1, 2) (late arrival at each output, ns):

.. list-table::
   :header-rows: 1

   * - stage
     - n8
     - w3
   * - trunk buffers 0, 1, 2
     - 0.145, 0.364, 0.562
     - 0.148, 0.480, 0.709
   * - H-tree levels 1, 2, 3
     - 0.692, 0.870, 1.117
     - 0.843, 1.031, 1.328
   * - tap (1, 2)
     - 1.366
     - 1.610
   * - three builder levels and the leaf
     - 2.069 (leaf ``buf_8``)
     - 2.330 (leaf ``buf_2``)
   * - gate copy, register clock pin
     - 2.318
     - 2.586

Below the tap w3 takes 0.976 ns against n8's 0.952 ns, so the leaf sizing costs little there on this path. Most of the 0.25 ns is above the taps. The trunk's second buffer, 1,200 um along the path from the first, arrives 0.333 ns after it against 0.219 ns: in w3 the router took that segment east along the south edge over the south bank row and then north at about x = 900 um, where n8's went north up the west gap first (compare the two layout pictures), and its capacitance is 0.175 pF against 0.144 pF. The H-tree levels and the tap add another 0.1 ns, consistent with 1.1 times the wire capacitance of the derived kit on the long clock wires. The leaf also changes the clock-pin slew: on the capture path a ``buf_4`` leaf gave 0.150 ns of slew at its gate copy's clock pin and the gate copy 0.153 ns at the register's, where n8's ``buf_8`` leaf gave 0.042 ns at the gate copy; the leaf sizing's target of 0.12 ns on placement parasitics did not allow for the gate copies' own slew behind a slower leaf.

Timed with the slow corner alone on the same extraction, 16 endpoints miss setup. The worst, -0.621 ns, is ``mem_test.ref_test_en[5]``, reached from the input ``mt_wen`` (budgeted from the clock's mean arrival) through a hold buffer that the flow put at that input (``hold49774``, 0.364 ns), the input's port buffer and five gates in the south-west corner; the others are five ``mem_test.ref_test_en`` bits, the interpolator's ``diagonal_inner`` (4) and ``window`` (3) registers, and lane scorers (3), the kinds that 1.x's closure ECO mended by sizing and useful skew.

The closure ECO (``flow/eco.tcl`` at c089378 with fe097fd's fix) listed the SRAM clock pins (``kit-clock: latest sink luma_interp.window[0][48]$_DFFE_PP_/CLK at 2.748 ns, 2 SRAM clock pins more than 0.540 ns earlier``), split four clock buffers over the fanout limit and then stopped in its first electrical pass::

    Error: eco.tcl, 399 eco: no instance for mt_wdata[50] in the electrical report

The electrical report on that extraction names two input ports over the capacitance limit of their driving cell (``mt_wdata[50]`` 0.758 pF and ``mt_wdata[52]`` 0.691 pF against 0.600 pF), which the repair reads as instance pins; n8's reports never named a port. It also names six pins of fanout and wire buffers from the stage repairs with 2.7 to 4.0 ns of slew against 2.507 ns, and four SRAM inputs with 0.608 to 0.672 ns against 0.595 ns. w3 has no closure ECO result.

These are open for the next run of 2.0 (w4): hold the trunk on its planned path (a buffer at each corner of the path, or the first segment made straight), size only leaves whose loads are registers and keep the gate copies' leaves strong, and read setup's worst paths on this extraction before the closure ECO's rounds decide anything. The closure ECO must treat a port in the electrical report (an input port's net over its driving cell's limit needs its port buffer at the pin, not a resized driver), and the cause of the two long SRAM-test input nets is to be read from the layout.
