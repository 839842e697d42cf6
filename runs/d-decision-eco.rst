d1 to d12: the decision ECO on the kit-update ECO's layout
===========================================================

Release 1.1 takes the ``DECISION`` register as a functional ECO on k7, the kit-update ECO's layout of release 1.0 (stage 12_kit in the release build folder, ``runs/n7-release-build.rst``). Each trial ran stage 13 (``flow/decision_eco.tcl``) at 8 threads in a scratch folder whose stage-12 files were links to the release build's, with the patch description that ``make decision-diff`` wrote from the patched synthesis. The trials show in turn what the first version of the stage got wrong.

.. list-table::
   :header-rows: 1

   * - trial
     - code
     - patch
     - result
   * - d1
     - 3fc4db6
     - 661 new cells (cones copied down to registers and ports)
     - detailed route of the patch stuck at 37 violations for 16 iterations, stopped
   * - d2
     - 4148aad
     - 433 new cells, 47 frozen cells reused
     - routed clean; first extraction setup -7.980 ns, 63 pins over a slew or capacitance limit; stopped in round 1
   * - d3
     - 92e6b15
     - as d2
     - first extraction setup -4.361 ns; round 1 stopped with RSZ-0074
   * - d4
     - fa0017b
     - as d2
     - first extraction setup -4.366 ns; stopped in round 1 in favour of d5
   * - d5
     - 62bf39a (second RTL patch)
     - 467 new cells, 53 frozen cells reused, 122 new registers
     - first extraction setup -0.690 ns, round 1 -0.318 ns; stopped in round 2 in favour of d6
   * - d6
     - ca22dd0
     - as d5
     - complete: setup +0.029 ns, hold +0.051 ns, 861 instances changed (0.78%); sign-off fails on 18 port-buffer loops and on fanout
   * - d7
     - 121c658
     - as d5
     - stopped during its first route in favour of d8
   * - d8
     - 9def7ef
     - as d5
     - first extraction setup -3.607 ns, hold -0.087 ns; ended with the session, in round 1
   * - d9
     - 7b42f86
     - as d5
     - first extraction setup -4.273 ns (pair copy beside the decision unit); stopped
   * - d10
     - 6bcb310
     - as d5
     - first extraction setup -4.828 ns (input stages anchored at every register); stopped
   * - d11
     - 854892b
     - as d5
     - complete in two rounds: setup +0.021 ns, hold +0.051 ns, 1,070 instances changed (0.97%); signed off (below)
   * - d12
     - 0ec8f0d
     - as d5
     - -0.816, -0.279 and -0.064 ns at its first three extractions; stopped in round 3

d1: a port net without its buffer
---------------------------------

The new logic reads write data bits 16 to 31 and strobes 2 and 3, which release 1.0 never read, so those ports had no buffer, and the patch hung its loads straight on the port nets. The detailed route of the patch went from 5,706 violations to 37 in five iterations and then stayed at 37 for eleven more::

    [INFO DRT-0199]   Number of violations = 37.
    Viol/Layer      Metal2 Metal4
    Metal Spacing        1      0
    Short                0     36

and its report named one net in 36 of them::

    violation type: Short
        srcs: net:VSS net:apb_pwdata[29]
        bbox = (174.6150, 84.6950) - (174.8250, 84.9850) on Layer Metal4

The net ran from its Metal4 pin on the south edge across the supply straps to loads 200 um inside. Every port that the frozen block uses has an ``sg13g2_buf_1`` at its pin, so the stage now gives one to each port that the new logic uses first (the 18 inputs and the nine read data bits that were tied). d1 was stopped.

d2: the first extraction
------------------------

With the port buffers and with the difference script taking frozen cells proved equivalent instead of copying their cones (``make decision-diff``: 433 new cells instead of 661), the patch routed clean. Its first extraction read::

    decision-eco r0 extracted: setup -7.980 ns, hold 0.037 ns, 63 pins over a slew or capacitance limit

The worst path ran from the pair copy ``seq.decision_control[3]``, placed with the sequencer's registers, to ``decision.field_decision`` through the 23-bit add and compare, 28 gates of single strength, with 0.25 pF on the copy's output and 0.12 pF on one gate of the compare. The other misses were the sequencer's copy enable, shared with ``seq.lambda``, and six chain ends: where a chain boundary had moved, the port buffer of ``scan_out`` had been joined straight to the new last flop, so that flop drove the wire to the south pins itself. d2 was stopped in its first round.

d3 and d4: placement, chain ends and repair
-------------------------------------------

d3 placed a new register that has no register of its name beside the existing cells that its output reaches (the pair copy beside the decision unit), and joined a new last flop to the first buffer on the old way to ``scan_out``. Its first extraction read setup -4.361 ns. A new last flop still drove the old path itself where that path began at the port buffer (``luma_interp.window[3][50]``, 0.48 pF on its output), and the first round's ``repair_timing``, now allowed to buffer, stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_268394_/Y' and net '_032667_' at grid (1314000, 1098000): found route to 1 pins, expected 2

The same repair outside the incremental route crashed with a segmentation fault on d3's first extraction. d4 therefore gives each new last flop a ``sg13g2_buf_1`` of its own toward ``scan_out``, keeps ``repair_timing`` to sizing, and buffers every slow driver on a path below the margin (the kit ECO's buffers at weak drivers, shared in ``flow/eco_repair.tcl``). Its first extraction read setup -4.366 ns, the worst path again the pair copy's enable from the sequencer's pair start, now taken across the block to the copy beside the decision unit, and the compare. Sizing and buffers at drivers do not bring a net across the block and a 28-gate compare into one cycle, so d4 was stopped in its first round and the RTL patch changed instead (d5).

The kit-update ECO with the shared repair procedures
----------------------------------------------------

``flow/eco_repair.tcl`` now holds the procedures that the kit-update ECO and the decision ECO both run, moved out of ``flow/kit_eco.tcl``. The kit stage's main session was run again on the release build's inputs (``11_eco.odb``, the start extraction and the two lists of k7) at 8 threads, once after the move (k7c, at 4529540) and once after the buffers at slow drivers moved too (k7d, at fa0017b). Both gave ``12_kit.def``, ``12_kit.v`` and ``12_kit.txt`` equal to k7's byte for byte (``cmp``).

d5: the second RTL patch
------------------------

In the first RTL patch the decision register took ``S + B < F`` in one cycle from the sequencer's copy of ``DECISION``, so the path crossed the block from the sequencer in the west to the decision unit in the east and then ran through the 23-bit add and compare. The second patch gives the decision unit its own copy, taken one cycle after the sequencer's (the copy is still from one pair's start to the next), and registers ``F - B`` at the end of ``RESULT_FIELD`` from the frame sum of ``RESULT_FRAME``, so that ``RESULT_DECIDE`` compares the field sum against it. ``S + B < F`` and ``S < F - B`` are the same test in 23 bits, a tie still goes to frame, no state is added and the result of every pair is unchanged: the twelve runs of the patched testbench pass, and sign-off's function groups pass with 29 of 30 and 19 of 20 mutants (``runs/v4-decision-bench.rst``). The patched synthesis has 13,802 flops, 122 more than the frozen one, and ``make decision-diff`` gives 467 new cells with 53 frozen cells taken for their output.

d5 is stage 13 on that patch, with d4's code::

    decision-eco: 592 cells created, 122 of them registers, 592 nets
    decision-eco: 27 port buffers placed at their pins, 122 new registers beside registers of their name or unit
    decision-eco: 3 gate copies, 40 clock leaves
    decision-eco: 122 flops joined the chains, 230 scan inputs and outputs joined anew
    decision-eco: 113 old cells removed, 122 nets left without pins removed
    decision-eco r0 extracted: setup -0.690 ns, hold 0.033 ns, 24 pins over a slew or capacitance limit
    decision-eco r1 extracted: setup -0.318 ns, hold 0.051 ns, 0 pins over a slew or capacitance limit

After round 1 only two endpoints missed, both ``decision.frame_threshold`` bits. The worst path ran from ``decision.frame_sum[1]`` through 30 gates of the subtraction, each 0.1 to 0.45 ns, and lost 0.316 ns to the clock: the frame sum's leaf is clocked at 2.416 ns, and the new leaf of the threshold register, hung beside its nearest neighbour, at 2.100 ns. The closure and kit ECOs clock such an endpoint later while its hold and the paths that it launches keep their guard (``delay_capture_clocks``), and the decision ECO's rounds lacked that step. d5 was stopped in its second round, and d6 adds the step.

d6: a complete layout, and its sign-off
---------------------------------------

d6 adds the useful-skew step to the rounds. Round 1 clocked four endpoints later in its own session, where after sizing ``decision.frame_threshold[19]`` read as met, so the extraction still read -0.321 ns. Round 2 took the register one ``sg13g2_buf_1`` later and closed setup; rounds 3 and 4 mended an input buffer over its capacitance limit (``input27657``, ``mt_wdata[41]``, 0.35 pF against 0.30 pF after the reroute). The stage's lines and summary (``13_decision.txt``)::

    decision-eco r0 extracted: setup -0.690 ns, hold 0.033 ns, 24 pins over a slew or capacitance limit
    decision-eco r1 extracted: setup -0.321 ns, hold 0.051 ns, 0 pins over a slew or capacitance limit
    decision-eco r2 extracted: setup 0.029 ns, hold 0.051 ns, 1 pins over a slew or capacitance limit
    decision-eco r3 extracted: setup 0.029 ns, hold 0.051 ns, 1 pins over a slew or capacitance limit
    setup_wns_ns 0.029, hold_wns_ns 0.051, rounds 4, route_violations 0, antenna_nets 0, banned_cells 0

Its results were copied into the release build folder and ``make decision-checks THREADS=4`` run on them beside ``make signoff-decision-run SIGNOFF_ARGS=--record THREADS=8``. The own checks:

.. list-table::
   :header-rows: 1

   * - check
     - d6
     - bar
   * - changed instances (``runs/d6-decision-changes.txt``, by ``scripts/kit_changes.py``)
     - 861 of 110,400 (0.78%): 733 added, 113 removed, 15 resized, 0 moved
     - 1%, none moved
   * - banned cells
     - 0
     - 0
   * - setup and hold, slow and fast, func, shift and capture
     - func +0.029 / +0.196 ns slow, +2.219 / +0.051 ns fast; shift and capture +22.655 / +0.138 ns slow, +26.612 / +0.018 ns fast
     - not negative
   * - clock insertion and skew over every sink, ``clk``, func and shift
     - 2.585 ns and 0.560 ns slow, 1.123 to 1.144 ns and 0.207 to 0.228 ns fast (k7: 2.566 and 0.552 ns)
     - 2.7 ns (own target 2.6 ns), 0.6 ns
   * - ``pclk`` insertion and skew
     - 1.332 ns and 0.282 ns slow (k7: 1.032 ns), 0.552 and 0.137 ns fast
     - 
   * - hold buffers
     - 0.17% of cell area
     - 8%
   * - floorplan check
     - every item passes, utilization 67.4% (at most 68%), 13,802 scan flops, chains 1,726 1,726 1,725 1,725 1,725 1,725 1,725 1,725
     - chains within 2%
   * - scan shift simulation of the ECO netlist
     - did not build: Verilator stopped on ``assign X = A`` circular logic
     - passes
   * - four-state reset simulation of the patched RTL
     - passes
     - passes

The scan simulation's build found the fault. In the stage, a new pin on a port net moves to the nearest net of that port's buffer tree, and the 18 port buffers that the stage had just put at the new inputs were themselves moved: each buffer's input went onto its own output net. So write data bits 16 to 31 and strobes 2 and 3 reached no logic. Sign-off found the same (``make signoff-decision-run``)::

    FAIL  structure    5 of 7 items passed, 95 s
            fail loop: 18 combinational loops not listed under [[allow]] what = "loop": (decision_eco_input_10), ...
            fail unread_input: 18 unread inputs not listed under [[allow]] what = "unread_input": apb_pstrb[2], apb_pstrb[3], apb_pwdata[16], ...
    FAIL  equiv        5 of 7 items passed, 205 s
            fail registers: 16 of 13802 registers' next states differ from the synthesised netlist: apb.field_bias[0], ...
    FAIL  electrical   13 of 19 items passed, 278 s
            fail fanout/func/slow_1p08V_125C: 41 pins over; worst place26135/X 43 (at most 8), place22629/X 25 (at most 8)
    FAIL  constrained  15 of 19 items passed, 534 s
    ERROR gatesim      12 of 13 items passed, 741 s
    FAIL  rtl          5 of 7 items passed, 823 s
    ERROR power        0 of 1 items passed, 483 s
    ERROR ir           0 of 1 items passed, 483 s

Every other group passed: lock, design, size, placement, antenna, bench, grid, crossings, parasitics, slack (42 of 42; setup +0.0015 ns and hold +0.013 ns at sign-off's worst corner, where the stage's own extraction read +0.029 and +0.018 ns), corners, frozen (4 of 4), macros, coverage, clocks (13 of 13), exceptions, sdc, routing, mutants, lvs (11 of 11), drc with the kit's extra rules (3 of 3, 4,088 s) and goals (``eco_changed_cells`` 835: 696 added, 113 removed, 15 resized, 11 moved, against 1,103). The verdict::

    SIGNOFF FAIL kfme_decision_eco (not signed off): 22 passed; failed: gatesim, equiv, rtl, structure, power, ir, electrical, constrained; not applicable: rebuilt, levels, faults, record

The power, IR and gate-level runs could not build their bench on the looped netlist. Sign-off counts 11 cells moved and 696 added where ``scripts/kit_changes.py`` counts none moved and 733 added; the difference was not looked into. The run was made with ``--record``, which wrote d6's figures to ``runs/signoff.csv``; that change was not kept, since d6 is not the layout to sign off.

The second fault is fanout. The new pins joined the nearest net of their buffer tree without counting its loads, and a new cell of the patch drives 18 flops (ABC's netlist drives them through buffers, which the difference reads as wires). A count on d6's database, antenna diodes left out, found every net over 8 loads carrying new loads (``place26135``, a scan enable buffer, 43 loads of which 35 new), apart from six tie nets beside the SRAMs that k7 already had and that sign-off passed there.

121c658 keeps a port buffer's input on its port and stops the stage if a new cell drives its own input net; with the old rehoming put back the stage stopped with ``decision_eco: decision_eco_input_9 drives its own input net decision_eco_input_9_net``. 9def7ef keeps every net that new pins join within 8 loads: a pin joins the nearest tree net with a load to spare, and the new loads that are left go to ``sg13g2_buf_2`` buffers of at most 7 loads, driven from the nearest tree net with room. On d5's patch, stopped after placement, that gave 9 nets over, 33 buffers and none left over, and the count above found no net over 8 with new loads. d7 (121c658) was stopped during its first route, and d8 (9def7ef) was started at 17:33 UTC. Its patch went in with 9 nets over the limit and 33 buffers, none left over, and routed clean, but its first extraction read::

    decision-eco r0 extracted: setup -3.607 ns, hold -0.087 ns, 43 pins over a slew or capacitance limit
    decision-timing capture slow: setup 18.908 ns (0 endpoints below zero), hold -0.266 ns (16 endpoints below zero)

against d6's -0.690 ns. The misses are the sequencer's own registers (``seq.chroma_cmd_round``, ``seq.round_index``, ``seq.pair_number``, ``seq.lambda``) and the pair copy, all behind the pair-start condition: its driver ``_268695_`` (``sg13g2_nand3_1``) now carries 0.214 pF with 2.87 ns of slew, and the placement buffers of its tree 0.29 and 0.31 pF, since the fanout buffers for the pair copy's enable hang on that tree. The fanout buffers therefore need to come from a node with slack as well as a load to spare, or the pair copy's enable needs a driver of its own. d8 had not ended when the session closed, so neither fix has a routed layout with repair, an own check or a sign-off yet.

d9 and d10: where the pair copy stands and which net loads it
-------------------------------------------------------------

A probe of d8's first extraction put the cause in placement. The pair copy ``seq.decision_control`` has no register of its name and feeds only the decision unit's copy, so the stage placed it beside the sequencer register nearest the unit's centre, at about (650 to 900, 710 to 1,080) um, 400 um west of the pair-start driver ``_268695_`` at (1,294, 1,089) um. Its load-enable pins then joined the pair-start tree pin by pin wherever a load was spare, five of them on the root net itself. In k7 that root had two loads and 0.206 ns of slack, and the tree's ``sg13g2_buf_8`` (``place21047``) 0.454 ns with two loads.

d9 (7b42f86) put the pair copy beside the sequencer register nearest the cells that the decision unit's copy reaches, at about x = 2,000 to 2,160 um, and stopped fanout buffers from hanging on each other (d8 had chains of up to six). Its first extraction read -4.273 ns into ``seq.decision_control[1]``: the enable now crossed 800 um, its input logic stood between the register and the configuration word, and one ``sg13g2_a21oi_1`` drove 0.25 pF at 3.2 ns of slew::

      7    0.139    1.876    1.599    7.980 v _268695_/Y (sg13g2_nand3_1)
      8    0.234    0.202    0.645    8.625 v place21047/X (sg13g2_buf_8)
      4    0.124    0.775    0.731    9.356 ^ _268697_/Y (sg13g2_inv_1)
      1    0.068    0.663    0.736   10.092 v decision_eco_cell_452/Y (sg13g2_nor2_1)
      1    0.250    3.172    2.726   12.818 ^ decision_eco_cell_453/Y (sg13g2_a21oi_1)

It was stopped. A cut-down run of the stage to the fanout step then showed that d6's sign-off fanout list had seven clock-tree nodes in it as well (``pclk``'s two splits at 15 and 11 loads, five ``clk`` nodes at 9 to 12), on which the new leaves hung. d10 (6bcb310) gave full nodes copies of their buffer, joined tree pins in groups of at most 7 with a fanout buffer where a group outnumbers the spare loads, kept groups off nets with less than 0.3 ns of slack at the start, stood every new register's input stage beside it, and was to place the pair copy at the root of the net that all its bits read. No net is read by all 18 bits, since ABC builds some bits' load enable from the inverse, so the copy stood where d8's did. Its cut-down run left no net over the limit but the six tie nets k7 has. Its first extraction read -4.828 ns, on the subtraction ``F - B``: the input stages now stood at each bit of ``frame_threshold`` and stretched the carry chain between them, 30 cells of 0.3 to 0.8 ns each with 20 to 60 fF. The pair copy's worst path was -0.536 ns, its enable taken from ``place21044``, a leaf of the tree 1.4 ns later than ``place21047`` and 350 um west of the copy. d10 was stopped in round 1.

d11 and d12: the load enable from where it arrives first
--------------------------------------------------------

d11 (854892b) kept d10's grouped joins, fanout buffers and clock node copies, stood input stages only beside a register placed at its input's root, and chose the tree net for a group of data pins by where the signal arrives first: the start arrival at the net's driver plus 0.5 ns/mm of wire to the group's centre, among nets with a load to spare and 0.3 ns of start slack. Reset and scan-enable pins still take the nearest such net. The pair copy's load enable then came from ``place21047``, the tree's ``sg13g2_buf_8``, through two fanout buffers of its own, and the copy stood where d6's did, since no net is read by all 18 bits. The patch went in with 27 port buffers, 211 pins moved within their trees, 34 fanout buffers for groups and 23 more for nets still over, 5 clock node copies (both ``pclk`` splits, whose 8 loads were taken in k7, and three ``clk`` nodes) and 40 leaves, and no net over the fanout limit but the six tie nets k7 has. The stage's rounds::

    decision-eco r0 extracted: setup -0.843 ns, hold -0.076 ns, 22 pins over a slew or capacitance limit
    decision-eco: 94 buffers for capture hold at 20 endpoints
    decision-eco r1 extracted: setup -0.249 ns, hold 0.047 ns, 1 pins over a slew or capacitance limit
    decision-eco r2 extracted: setup 0.021 ns, hold 0.051 ns, 0 pins over a slew or capacitance limit
    decision-eco: 2 repair rounds

The worst path at r0 was d6's, the subtraction into ``decision.frame_threshold[19]``, and round 1 sized it. Capture hold now misses at r0 by up to 0.146 ns at the fast corner into the 16 ``apb.field_bias`` registers, which read write data bits 16 to 31 from their ports. In d6 those inputs were cut off by the port-buffer loops, so they had no hold path at all; round 1 puts 94 buffers on them, and the func hold repair 64 more in both rounds. The result routed with no violation and no antenna net, and its summary counts no net over the fanout limit (``fanout_over 0``). The in-session fanout report of OpenSTA still lists nets such as ``place20369/X`` at 16, which are 6 loads and 10 antenna diodes, the same in k7; sign-off counts diodes as capacitance and not as fanout.

d12 (0ec8f0d) differed from d11 only in the pair copy's place: at the driver of a net read by at least half its bits, which put it at ``_268695_`` with its input stage beside it. It read -0.816, -0.279 and -0.064 ns at its first three extractions and was stopped in round 3 once d11 had closed. The stage keeps d11's rule, so that its result is the one committed.

d11's checks and sign-off
-------------------------

d11's results were copied into the release build folder, where ``make decision-checks THREADS=4`` ran at e6ef325 (the stage script there differs from 854892b in comments only)::

    PASS decision-changes: 0.97% of instances changed, limit 1%
    decision-timing func slow: setup 0.021 ns (0 endpoints below zero), hold 0.193 ns (0 endpoints below zero)
    decision-timing func fast: setup 2.212 ns (0 endpoints below zero), hold 0.051 ns (0 endpoints below zero)
    decision-timing shift fast: setup 26.356 ns (0 endpoints below zero), hold 0.024 ns (0 endpoints below zero)
    PASS skew-clk-func-slow: 0.569 ns over 13649 sinks, limit 0.6 ns
    PASS hold-buffers: 0.19% of cell area, limit 8.0%
    PASS scan-chains: lengths 1726 1726 1725 1725 1725 1725 1725 1725
    SCAN SIM PASS
    RESET SIM PASS

with no FAIL line. The first sign-off (``make signoff-decision-run SIGNOFF_ARGS=--record THREADS=8``) was stopped after 13 minutes, because ``signoff/pending`` still held d6's rows and five groups failed only on them ("nothing fails under the pending row ... remove the row"): structure, equivalence, electrical, constraints and power passed otherwise. With the rows gone (06edae3) the run gave::

    PASS  structure    7 of 7 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 171 s
    PASS  electrical   19 of 19 items passed, 285 s
    PASS  slack        42 of 42 items passed, 288 s
    PASS  lvs          11 of 11 items passed, 879 s
    PASS  gatesim      24 of 24 items passed, 1153 s
    PASS  rtl          7 of 7 items passed, 1360 s
    PASS  drc          3 of 3 items passed, 3874 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS kfme_decision_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures went to ``runs/signoff.csv`` (9a45e94): setup +0.021 ns, hold +0.010 ns (shift, fast corner), 156.98 mW, IR drop 0.20%, 971 cycles a pair, and ``eco_changed_cells`` 1,047 (908 added, 113 removed, 15 resized, 11 moved), which is the own count of 1,070 less 34 antenna diodes and plus the 11 resized cells that legalization shifted. ``make views-decision`` then wrote d11's views (463 pins in the abstract and in each timing model), and ``make picture`` its layout picture. A clean clone of 06edae3 passed ``.ci/run`` with an empty HOME in 16.4 minutes (4 passed, 0 failed).

The release run of release 1.1 followed at 084accb and rebuilt d11 exactly as d13, with the same DEF and netlist (``n8-release-1-1.rst``). The router and wrapper checks of d11's views are in the integration notes (section Views).
