Kithairon-FME kit update
========================

After closure a late release of the IHP SG13G2 kit made two changes. It bans ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1`` and ``sg13g2_mux4_1``, and it raises the wire capacitance per unit length of Metal1 to Metal5 by 10% with resistance unchanged. The block takes the release by ECO on its frozen routed layout. The result must hold no banned cell, meet every target of the specification under the new capacitance, change at most 10% of the cell instances, and move no SRAM and no pin.

The frozen flow was built for this from its first run (the plan, Kit update). The four cells were never used, so the ECO has nothing to replace, and its work is the capacitance alone.

The derived kit
---------------

We do not commit the release. ``scripts/derive_kit.py`` (``make kit``) writes it from the installed kit into ``build/kfme/kit`` at build time:

.. list-table::
   :header-rows: 1

   * - file
     - derived from
     - change
   * - ``sg13g2_stdcell_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``, ``_fast_1p32V_m40C.lib``
     - the kit's cell Liberty of the three corners that the flow and sign-off use
     - the four banned cells removed
   * - ``sg13g2_stdcell.lef``
     - the kit's cell LEF
     - the four banned macros removed
   * - ``IHP_rcx_patterns.rules``
     - the OpenRCX rules that sign-off extracts with (``libs.tech/librelane/openrcx``)
     - coupling and fringe capacitance of every Metal1 to Metal5 table times 1.1 (1,001 rows in 133 tables), resistance and the TopMetal1 and TopMetal2 tables unchanged
   * - ``rc.tcl``
     - the flow's wire RC estimates (``layer_rc``, ``signal_wire_rc``, ``clock_wire_rc``)
     - capacitance times 1.1, resistance and vias unchanged

A rules row holds distance, coupling capacitance, fringe capacitance and resistance per unit length, so only the middle two columns change. The script parses every line that it might change and stops on one that it does not understand, removing whatever it had written, so a kit whose files differ from the expected ones gives no release at all. A copy of the rules with one row cut to three numbers stopped it at that line, and so did a typical Liberty with the ``sg13g2_mux4_1`` header broken.

Extracting the frozen layout with the derived rules gives exactly 1.100 times the total wire capacitance of the kit's rules (1,217.2 against 1,106.6 pF over 119,586 nets) and the same total resistance. So the derived rules agree with the scaled extraction that the flow's derived corner has reported since the first routed run, and the ECO's start reads -1.549 ns of setup slack at the slow corner, as that report did on the same layout.

The ECO stage
-------------

``flow/kit_eco.tcl`` is stage 12 (``make kit-eco``). It starts from the frozen layout, ``build/kfme/11_eco.odb``, and writes ``12_kit.odb``, ``.def``, ``.v``, ``.gds``, ``.spef``, ``_slow.spef`` and ``_fast.spef``. ``KIT_DB=file`` runs it on a checkpoint as it stands, so that make does not rebuild the flow behind it. The frozen RTL, its synthesis and the flow scripts are used as they are, and ``eco/`` would hold any patch to them (none is needed).

The stage runs these steps:

1. The frozen layout is extracted with the derived rules in a session of its own, and the extraction is scaled to each corner as sign-off does (1.12 slow, 0.88 fast).
2. Hold in scan capture mode is timed on that extraction at both corners, and its endpoints below zero are listed. The clock arrivals are taken on it at the slow corner alone, as the clock report takes them, and every SRAM clock pin whose skew to the latest register or SRAM clock pin of ``clk`` (its late arrival less the SRAM pin's early arrival, less their common path's pessimism) is over 0.57 ns is listed with the move of its latency that closes the gap (``build/kfme/12_kit_sram_clocks.txt``). The released blocks k6 to k9 were made with the list judged on the mean of each sink's early and late arrival instead.
3. The ECO session reads the derived Liberty at both corners and drops the banned masters from the database's library, so that no repair can choose them and the layout matches the derived cell LEF. Every output pin with a Liberty capacitance limit is held to 97% of it in the session (``scripts/cap_limits.py`` reads the limits from the derived slow Liberty).
4. Up to three rounds follow, each in ``func`` at both corners. Drivers of nets over the slew or capacitance limit are sized up one strength at a time. Setup is repaired by sizing only. A register that still misses setup is then clocked later by up to three ``sg13g2_buf_1`` at its clock pin, while the paths that it launches and its hold keep 0.1 ns and no register is clocked after the latest register clock at the start, and its scan input gets one buffer more than its clock for shift hold (``flow/skew.tcl``, as in the closure ECO). In the first round each listed SRAM clock pin gets ``sg13g2_buf_1`` stages at the pin, at most three, until its latency has moved by the listed amount, while the SRAM's outputs keep 0.3 ns of setup after the stage. Hold is repaired by buffers with 0.05 ns of margin. In the first round each capture hold endpoint gets ``sg13g2_buf_1`` buffers at its pin, one for each 40 ps that it needs plus 30 ps (an output port at the input of its port buffer; SRAM inputs are left to the ``func`` repair, where they miss too). The electrical sizing runs again. Last in the round, a driver that cannot grow gets one buffer at its output: ``sg13g2_buf_8`` where it is over a slew or capacitance limit, ``sg13g2_buf_4`` where it drives more than 0.3 ns of slew on a setup path below 0.02 ns.
5. Only new and resized cells move in legalization, every other cell is locked, and only the nets whose pins changed or moved lose their wires. The incremental global route also takes the wires of the nets that the resizer's trial moves made dirty, so the detailed route runs whenever a net has no wire, and the stage stops if one is left. Antennas are repaired on the routed result.
6. Each round but the last ends with an extraction in a session of its own, and the rounds stop once it shows setup and hold at or above zero and no pin over a (tightened) slew or capacitance limit. Fill is placed again, and the views are written.

Some choices need a word. The extraction runs in its own session because it changes the wires in memory: a first attempt that extracted in the ECO session and then routed stopped in detailed routing with DRT-1010 (non-orthogonal wires) on 53 nets that it had not touched. Setup is sized rather than rebuffered because a new buffer's nets carry no extracted wire, and pin swaps are left out because a swapped net loses part of its extracted wire; both misled the closure ECO's repair (run e6). The buffers at weak drivers come last in a round because the session keeps a net's parasitics on its driver pin: after such a buffer the weak driver still reads the whole wire and the buffer reads none, and a trial that placed them before the round's other repairs read one endpoint at -0.211 ns instead of -0.035 ns and clocked 21 registers later on those figures. The next round's extraction times them as routed. The capacitance margin is there because sign-off's extraction read one net 0.8 fF above the ECO's (below). The SRAM clock pins are tapped early on purpose, since the SRAM read path binds, and the tap of ``ref_store.bank[3]`` came out 50 ps earlier than any register; on the derived kit's extraction that made the skew 0.602 ns (below), and one stage at that pin is the smallest change that brings it under the limit without touching the useful skew that setup needs. The 0.57 ns target leaves 30 ps for the difference between the ECO's extraction and sign-off's. The antenna repair runs with ``-allow_congestion``, since its own global route otherwise marked the guides congested and the detailed route stopped with DRT-0352, leaving six nets without a wire, on a trial on run n5.

Results
-------

The kit ECO ran five times on the frozen layout. Each is in the run table; the figures are in ns at the slow corner on the ECO's own final extraction unless named.

.. list-table::
   :header-rows: 1

   * - run
     - commit, start
     - what changed
     - setup
     - hold
     - slew and capacitance
     - instances changed
   * - k2
     - f3696ba, n5s
     - one round on the start extraction
     - -0.037 (5 endpoints)
     - +0.047
     - 4 slew and 1 capacitance misses at sign-off
     - 49 (0.04%)
   * - k3 (trial)
     - 7e11710, n5s
     - rounds on the ECO's extraction, buffers at weak drivers
     - +0.015 (sign-off +0.010)
     - +0.044
     - input27674 at 300.8 fF against 300 fF at sign-off only
     - 83 (0.08%)
   * - k4
     - 9e3dcb9, n6
     - capacitance held to 97% of each limit in the session
     - +0.024
     - +0.050
     - none at 97% of the limits
     - 89 (0.08%), of which 2 unchanged cells moved
   * - k5
     - 3f8455c, n6
     - unchanged cells locked in the hold and antenna repairs
     - +0.024
     - +0.050
     - none at 97% of the limits
     - 95 (0.09%), none moved
   * - k6
     - 4dd2bc6, n6
     - SRAM clock pins tapped later where the skew needs it
     - +0.024
     - +0.050
     - none at 97% of the limits
     - 101 (0.09%), none moved

k3 showed the two causes of k2's misses. Its first round sized the lane and filter paths to -0.035 ns as k2 had, and then put 14 ``sg13g2_buf_4`` after ``sg13g2_xnor2_1``, ``sg13g2_xor2_1``, ``sg13g2_o21ai_1``, ``sg13g2_nand3_1`` and ``sg13g2_nand4_1`` drivers of 0.36 to 0.74 ns of slew on the paths still below the margin, and two ``sg13g2_buf_8`` after the two ``sg13g2_o21ai_1`` that drive the source store's ``A_DIN[6]`` and another net over the slew limit. Its round extraction read +0.015 ns with no electrical miss, so the stage stopped after one round. Sign-off of k3 (``make signoff-eco-run`` in a checkout of 7e11710) passed slack (+0.010 ns) and left one capacitance miss, ``input27674`` (``sg13g2_buf_1``) at 300.8 fF where the ECO's extraction had it under 300 fF. k4 therefore holds every output pin to 97% of its limit in the session: that input buffer became an ``sg13g2_buf_2`` in its second round. k4 also moved two unchanged cells by a row and by 1.92 um (``_266225_``, ``_266228_``), in the second round's hold repair, which legalizes the whole block around its buffers; k5 locks the unchanged cells there and in the antenna repair, and ``scripts/kit_changes.py`` now fails on such a move.

k5 (3f8455c) met setup, hold and every electrical limit with 95 instances changed, but its clock report failed by 2 ps at the slow corner: ``clk`` skew 0.602 ns over every sink (limit 0.6 ns), in func and shift alike, between the interpolator register ``luma_interp.diagonal_inner[4][17]`` (2.567 ns), which the closure ECO clocks later on purpose, and the SRAM clock pin ``ref_store.bank[3]`` ``A_CLK`` (1.965 ns). The frozen layout n6 reads the same 0.602 ns on the derived kit's extraction before the ECO (``make clock-report`` on ``11_eco.odb`` with ``12_kit_start``), against 0.577 ns on the kit's own: the higher wire capacitance lengthens the late branch more than the early one, and k5 did not touch the tree. A session on k5's layout listed the sinks at each end: the next register after ``bank[3]`` comes at 2.015 ns and the next sink below the latest at 2.556 ns (``diagonal_outer[5][15]``, another useful-skew register), ``bank[3]`` kept 1.271 ns of setup on its outputs and 0.099 ns of hold at its inputs at the fast corner, and ``diagonal_inner[4][17]`` 0.092 ns of setup. Taking back a useful-skew step there would have cost setup, so k6 taps ``bank[3]`` later instead (Steps 2 and 4).

k6 is the ECO block. Its start listed one SRAM clock pin (``kit-clock: latest sink luma_interp.diagonal_inner[4][17]$_DFF_P_/CLK at 2.567 ns, 1 SRAM clock pins more than 0.570 ns earlier``; ``bank[3]``, 0.032 ns asked), and its first round moved that pin by one stage (``kit-clock: ref_store.bank\[3\].sram.macro A_CLK later by 0.104 ns in 1 stages (0.032 ns asked)``; an ``sg13g2_buf_1`` driving the SRAM's clock pin takes about 0.1 ns at the slow corner). The hold repair then padded ``bank[3]``'s inputs with five more buffers than k5 had. Otherwise k6 repeats k5: two rounds, the first round's extraction at +0.001 ns and two pins over 97% of a limit, the second at +0.024 ns and none, useful skew at three registers in the first round and one in the second, all within the latest register clock at the start (2.725 ns late arrival). "Before" is the frozen layout n6 timed in the derived kit on its own extraction with the derived rules (``make kit-timing KIT_TIMED=start``), and "after" is k6 on its final extraction (``make kit-timing``), in ns:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func, slow
     - -0.228 (16 endpoints)
     - +0.024
     - +0.168
     - +0.199
   * - func, fast
     - +2.228
     - +2.247
     - +0.025
     - +0.050
   * - shift, slow
     - +23.188
     - +23.189
     - +0.168
     - +0.199
   * - shift, fast
     - +26.731
     - +26.731
     - +0.025
     - +0.032
   * - capture, slow
     - +23.188
     - +23.189
     - +0.168
     - +0.199
   * - capture, fast
     - +26.731
     - +26.731
     - +0.025
     - +0.032

Clock insertion and skew over every sink (own clock report, func and shift alike), in ns:

.. list-table::
   :header-rows: 1

   * - layout
     - insertion slow
     - skew slow
     - insertion fast
     - skew fast
   * - n6 on the kit's own extraction
     - 2.494
     - 0.577
     - 1.084
     - 0.205
   * - n6 on the derived extraction (before)
     - 2.567
     - 0.602
     - 1.114
     - 0.213
   * - k5
     - 2.567
     - 0.602
     - 1.115
     - 0.213
   * - k6 (after)
     - 2.566
     - 0.552
     - 1.114
     - 0.205

The report then took each sink's latency as the midpoint of its early and late arrival, and the figures above are those midpoints. The clock report now judges insertion at the late arrival and skew as the late arrival of the latest sink less the early arrival of the earliest, less their common path's pessimism, over every pair of sinks; on the rebuild of the ECO block at 798fabc (k9) that reads 2.724 ns of insertion and 0.729 ns of skew at the slow corner (``bank[1]`` to ``diagonal_inner[4][17]``), over both limits, which ``signoff/pending`` lists (``kit-eco-clock-ocv``). The SRAM clock list of Steps 2 and 4 now judges the SRAM clock pins the same way (``flow/sram_clocks.tcl``): on k9 it asks 0.08 to 0.17 ns of later tap at all eight pins against the 0.57 ns target.

The frozen block n6 already pads ``scan_in[0]`` for capture hold, so none of the kit ECOs on it needed capture buffers.

k6 changed 101 of n6's 110,328 instances (fill left out), or 0.09% against the 10% allowed: 51 ``sg13g2_buf_1`` (38 hold buffers, 12 useful-skew buffers at clock and scan pins and the one SRAM clock stage), 14 ``sg13g2_buf_4`` after weak drivers on setup paths, 2 ``sg13g2_buf_8`` after drivers over the slew limit and 5 antenna diodes added, and 29 cells sized up one strength, ``input27674`` among them. No cell was removed and no unchanged cell moved. The full list is ``runs/k6-kit-changes.txt``, written by ``scripts/kit_changes.py``. The netlist holds no banned cell, and the result has no router violation, no antenna net and no net without a wire.

The own checks of ``make kit-checks`` on k6 (in its checkout) all pass: no banned cell, 101 instances changed and none moved, the timing above, the clock report above on the midpoints as it then judged (insertion 2.566 ns and skew 0.552 ns at the slow corner, 1.114 and 0.205 ns at the fast), hold buffers 0.17% of the cell area, capture hold met at +0.199 ns slow and +0.032 ns fast, and the scan shift simulation of the ECO netlist.

Checks and sign-off
-------------------

``make kit-checks`` runs the ECO's own checks on its result: no banned cell in ``12_kit.v`` (``kit-banned``), the changed-instance count (``kit-changes``), setup and hold at every mode and corner in the derived kit (``kit-timing``), and the frozen block's clock report, hold buffer share, capture hold and scan shift simulation on the ECO's layout and extraction. The clock, hold-buffer, capture and scan checks read the kit's Liberty rather than the derived one. The two differ only in the banned cells, which the layout does not use, and the new capacitance comes from the extraction, so the figures are the same.

``scripts/kit_changes.py`` compares every instance but fill in the frozen and the ECO's layout (as dumped by ``scripts/kit_changes.tcl``), counts added, removed, resized (master changed) and moved cells over the frozen count, writes the full list, and fails over 10%, when a macro changed, or when a cell that kept its master moved (only new and resized cells may move). A cell that was resized and also moved in legalization counts once, as resized.

``signoff/kfme_eco.toml`` includes the same locked limits and names the derived Liberty and rules for each corner and the derived cell LEF as the platform's. Its ``[frozen]`` table starts from the frozen layout and keeps ports, logic (sizes, buffers and swaps only), pins, pin order and outline. Its own goal holds the changed cells to 11,032, 10% of n5s's 110,325 instances without fill (n6 has 110,328, so the bar is 3 cells tighter than 10% of n6). ``make signoff-eco`` runs the ECO, sign-off of its result and then ``kit-checks``.

Sign-off counts more changed cells than ``scripts/kit_changes.py`` does, 118 against 101 on k6 and 112 against 95 on k5. Both compare the start and final layouts instance by instance by name and leave fill out, but sign-off's count differs in two ways. It leaves the antenna diodes out as well, and it takes every start cell whose place or orientation changed as moved, whatever its master. A resized cell that legalization shifted therefore counts twice, as resized and as moved, where our script counts it once, as resized. On k6 the 5 ``sg13g2_antennanp`` drop out of the 72 added cells, and 22 of the 29 resized cells count again as moved, which gives sign-off's 67 added, 0 removed, 29 resized and 22 moved (101 - 5 + 22 = 118). The 22 cells were shifted by legalization after they grew one strength. Eleven slid along their row by 0.48 to 7.20 um, and eleven went to another row up to six rows (22.68 um) away (``input27659`` and ``input27672`` went furthest), five of them flipped to the new row's orientation. The other 7 resized cells kept their place. No cell that kept its master moved, and no cell was renamed. Recounting sign-off's own frozen dumps of the start and final layouts with these two rules gives its figures exactly for k7 (which is k6 byte for byte), for k5 (again 5 diodes and 22 resized cells moved) and for k4 (108 against 89, from 2 diodes, 21 resized cells moved and the two unchanged cells that k4 moved).

The requirement on changed instances is judged on our count, 101 of 110,328 instances (0.09%). The requirement limits the cell instances that change. A resized cell that also moved is one changed instance, and an antenna diode is an instance that the ECO added to the layout, so both are counted once. Sign-off's figure is the goal's sum of its four kinds of change, which counts 22 instances twice and none of the diodes. It stays as a second bar at 11,032, and neither count comes near that. Fill is left out of both. The stage places fill again after its last round, and in k7 the final fill differs from the start's in 347 instances (166 removed, 136 added and 45 of another width).

Sign-off of k6 (``make signoff-eco-run THREADS=8 SIGNOFF_ARGS="--record -j 6"`` in a checkout of 4dd2bc6 on the copy of n6): SIGNOFF PASS ``kfme_eco``, 30 groups passed, DRC with the kit's extra rules (4,439 s), LVS, frozen (ports, logic, pins, pin order, outline), electrical and slack among them, setup +0.024 ns, hold +0.051 ns, 155.7 mW, 118 changed cells by sign-off's own count against 101 by ``scripts/kit_changes.py`` (the two counts are compared above), and ``runs/signoff.csv`` holds its figures. In the release build n7 (c9cc84f), ``make signoff`` ran the same ECO on n7's final layout, which is n6's byte for byte, and its result k7 is k6's byte for byte (``12_kit.def`` and ``12_kit.v``); ``signoff run signoff/kfme_eco.toml --release`` on it gives SIGNOFF PASS ``kfme_eco`` with 31 groups, record within 2% of k6's, and every own check passes (``runs/n7-release-build.rst``). Sign-off of k4 and k5 is given in the run record of n6 (``runs/n6-release.rst``). Sign-off of k2's result (``make signoff-eco KIT_DB=build/kfme/11_eco.odb THREADS=8 SIGNOFF_ARGS="--record -j 4"`` at a7debf6, with the changed-cell goal still at f8's 11,953) leaves two groups open. Slack misses setup as above. Electrical finds four SRAM data inputs over the slew limit at the slow corner in both modes (``src_store.slot[0]`` and ``slot[1]``, ``A_DIN[6]``, 0.616 ns against 0.595 ns) and one input buffer over the capacitance limit (``input27674``, 304.6 fF against 300 fF). The stage sizes drivers only, and these drivers were not among those it found. The verdict is SIGNOFF FAIL with 27 groups passed, DRC, LVS, frozen, equivalence, crossings, antenna, power and IR among them. Clocks and record failed only because ``signoff/pending`` still held k1's rows for them, under which nothing failed, and those rows are gone since.
