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
2. Hold in scan capture mode is timed on that extraction at both corners, and its endpoints below zero are listed.
3. The ECO session reads the derived Liberty at both corners and drops the banned masters from the database's library, so that no repair can choose them and the layout matches the derived cell LEF.
4. In ``func``, drivers of nets over the slew or capacitance limit are sized up one strength at a time. Setup is repaired by sizing only. A register that still misses setup is then clocked later by up to three ``sg13g2_buf_1`` at its clock pin, while the paths that it launches and its hold keep 0.1 ns, and its scan input gets one buffer more than its clock for shift hold (``flow/skew.tcl``, as in the closure ECO). Hold is repaired by buffers with 0.05 ns of margin.
5. Each capture hold endpoint gets ``sg13g2_buf_1`` buffers at its pin, one for each 40 ps that it needs plus 30 ps. An output port is padded at the input of its port buffer. SRAM inputs are left to the ``func`` repair, where they miss too.
6. Only new and resized cells move in legalization, every other cell is locked, and only the nets whose pins changed or moved lose their wires. The incremental global route also takes the wires of the nets that the resizer's trial moves made dirty, so the detailed route runs whenever a net has no wire, and the stage stops if one is left. Antennas are repaired on the routed result, fill is placed again, and the views are written.

Two choices need a word. The extraction runs in its own session because it changes the wires in memory: a first attempt that extracted in the ECO session and then routed stopped in detailed routing with DRT-1010 (non-orthogonal wires) on 53 nets that it had not touched. Setup is sized rather than buffered because a new buffer's nets carry no extracted wire, and pin swaps are left out because a swapped net loses part of its extracted wire; both misled the closure ECO's repair (run e6). The antenna repair runs with ``-allow_congestion``, since its own global route otherwise marked the guides congested and the detailed route stopped with DRT-0352, leaving six nets without a wire, on a trial on run n5. With no second extraction inside the stage, the new hold and capture buffers are timed without their short wires until the final extraction.

Results
-------

The figures below come from run k2, the kit ECO of f3696ba on n5s, the frozen block (``make kit-eco KIT_DB=build/kfme/11_eco.odb THREADS=8``; the ECO took about 20 minutes). "Before" is the frozen layout timed in the derived kit on its own extraction with the derived rules (``make kit-timing KIT_TIMED=start``), and "after" is the ECO's result on its final extraction, in ns:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func, slow
     - -0.228 (17 endpoints)
     - -0.037 (5 endpoints)
     - +0.168
     - +0.206
   * - func, fast
     - +2.228
     - +2.233
     - +0.025
     - +0.047
   * - shift, slow
     - +23.184
     - +23.191
     - +0.009
     - +0.206
   * - shift, fast
     - +26.730
     - +26.732
     - -0.053 (1 endpoint)
     - +0.031
   * - capture, slow
     - +23.184
     - 
     - +0.009
     - 
   * - capture, fast
     - +26.730
     - 
     - -0.053 (1 endpoint)
     - 

The "after" figures come from ``make kit-checks`` on the ECO's final extraction, and the sign-off of the result gives the same setup figure (-0.037 ns, 5 of 31,223 endpoints, 0.119 ns in all, worst ``luma_interp.h1[6][0]`` to ``diagonal_outer[5][14]``). The capture figures after the ECO had not been written when this was. The capture endpoint below zero before the ECO is ``apb_reset_sync.first_stage`` at its scan input, which the ECO pads with three buffers.

Sizing took setup from -0.228 to -0.035 ns on the ECO's estimate. Useful skew then delayed no register. The endpoints still missing are registers that the closure ECO had already clocked later, and the latest register clock at the start is 2.721 ns on the ECO's late, derated arrival, so a further step would have made them the latest sinks. A first run of the same ECO without that bound (k2's first attempt, at 948a3fd) clocked four registers later and reached -0.006 ns, but it took the latest sink from 2.491 to 2.680 ns and the skew from 0.574 to 0.715 ns at the slow corner, over the specification's 0.6 ns. We kept the bound, so the kit update misses setup by 37 ps instead of the skew by 115 ps.

The ECO changed 49 of the frozen layout's 110,325 instances (fill left out), or 0.04% against the 10% allowed: 34 ``sg13g2_buf_1`` (hold and capture hold buffers) and one antenna diode added, and 14 cells sized up one strength. No cell was removed and no unchanged cell moved. The full list is ``runs/k2-kit-changes.txt``, written by ``scripts/kit_changes.py``. The netlist holds no banned cell. The result has no router violation, no antenna net and no net without a wire.

The own checks of ``make kit-checks`` on k2's result: the ``clk`` insertion is 2.564 ns at the slow corner and 1.113 ns at the fast corner, against 2.491 and 1.083 ns on the frozen block, and the skew 0.599 ns and 0.213 ns over every sink (limit 0.6 ns), in func and shift alike. Hold buffers take 0.16% of the cell area, capture hold is met at +0.206 ns slow and +0.031 ns fast, no banned cell is left and 0.04% of the instances changed. The skew at the slow corner keeps only 1 ps, so the bound on useful skew is what holds it.

Checks and sign-off
-------------------

``make kit-checks`` runs the ECO's own checks on its result: no banned cell in ``12_kit.v`` (``kit-banned``), the changed-instance count (``kit-changes``), setup and hold at every mode and corner in the derived kit (``kit-timing``), and the frozen block's clock report, hold buffer share, capture hold and scan shift simulation on the ECO's layout and extraction. The clock, hold-buffer, capture and scan checks read the kit's Liberty rather than the derived one. The two differ only in the banned cells, which the layout does not use, and the new capacitance comes from the extraction, so the figures are the same.

``scripts/kit_changes.py`` compares every instance but fill in the frozen and the ECO's layout (as dumped by ``scripts/kit_changes.tcl``), counts added, removed, resized (master changed) and moved cells over the frozen count, writes the full list, and fails over 10% or when a macro changed. A cell that was resized and also moved in legalization counts once, as resized.

``signoff/kfme_eco.toml`` includes the same locked limits and names the derived Liberty and rules for each corner and the derived cell LEF as the platform's. Its ``[frozen]`` table starts from the frozen layout and keeps ports, logic (sizes, buffers and swaps only), pins, pin order and outline. Its own goal holds the changed cells to 11,032, 10% of n5s's 110,325 instances without fill. ``make signoff-eco`` runs the ECO, sign-off of its result and then ``kit-checks``.

Sign-off of k2's result (``make signoff-eco KIT_DB=build/kfme/11_eco.odb THREADS=8 SIGNOFF_ARGS="--record -j 4"`` at a7debf6, with the changed-cell goal still at f8's 11,953) leaves two groups open. Slack misses setup as above. Electrical finds four SRAM data inputs over the slew limit at the slow corner in both modes (``src_store.slot[0]`` and ``slot[1]``, ``A_DIN[6]``, 0.616 ns against 0.595 ns) and one input buffer over the capacitance limit (``input27674``, 304.6 fF against 300 fF). The stage sizes drivers only, and these drivers were not among those it found. The verdict is SIGNOFF FAIL with 27 groups passed, DRC, LVS, frozen, equivalence, crossings, antenna, power and IR among them. Clocks and record failed only because ``signoff/pending`` still held k1's rows for them, under which nothing failed, and those rows are gone since.
