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

The figures below come from run k1, on a copy of the frozen layout of run f8 (the closure ECO of commit 6024b13). That block is not yet signed off, so they will be made again on the signed-off layout. "Before" is the frozen layout timed in the derived kit on its own extraction with the derived rules, and "after" is the ECO's result on its final extraction. Each mode and corner is timed in a session of its own (``make kit-timing``), in ns:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func, slow
     - -1.549
     - -1.576
     - -0.092
     - +0.167
   * - func, fast
     - +2.074
     - +1.958
     - -0.210
     - +0.038
   * - shift, slow
     - +23.983
     - +23.985
     - -0.092
     - +0.078
   * - shift, fast
     - +26.930
     - +26.931
     - -0.210
     - +0.003
   * - capture, slow
     - +23.983
     - +23.985
     - -0.092
     - +0.077
   * - capture, fast
     - +26.930
     - +26.931
     - -0.210
     - +0.003

Hold is met everywhere after the ECO in our own timing. Sign-off of the same result found one miss that it does not show, on the input ``n_data[14]`` to ``fill.entry[0].data[14]`` at the fast corner (-0.008 ns in func, -0.009 ns in shift). Setup at the slow corner is not: 126 endpoints miss (196 before) and the total falls from -32.9 to -23.5 ns, but the worst path loses 27 ps. That path is the frozen layout's worst one, an SRAM read-data register far from its pin, whose wire no sizing can shorten. It is the frozen block's open item and must be closed in the frozen flow, since moving the register would break the ECO's rule of moving no unchanged cell.

The ``clk`` tree, from ``scripts/clock_report.tcl`` over every sink:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - insertion before
     - insertion after
     - skew before
     - skew after
   * - func, slow
     - 3.417
     - 3.399
     - 1.117
     - 1.101
   * - func, fast
     - 1.587
     - 1.576
     - 0.612
     - 0.602
   * - shift, slow
     - 3.417
     - 3.399
     - 1.325
     - 1.306
   * - shift, fast
     - 1.587
     - 1.576
     - 0.663
     - 0.652

The latest sink is ``fill.entry[0].data[3]`` in every case, about 0.9 ns after the register mean at the slow corner. The frozen tree was already over the limits (3.293 ns and 1.055 ns in func at the slow corner on the kit's rules), and the ECO does not rebuild it.

The ECO changed 390 of the frozen layout's 119,547 instances (fill left out), or 0.33% against the 10% allowed:

.. list-table::
   :header-rows: 1

   * - kind
     - count
     - cells
   * - added
     - 291
     - 195 hold buffers and 80 capture hold buffers (``sg13g2_buf_1``), 16 antenna diodes
   * - resized
     - 99
     - one or two strengths up, for slew, capacitance or setup (23 ``buf_1`` to ``buf_2``, 20 ``nand2_1`` to ``nand2_2``, and smaller groups)
   * - removed
     - 0
     -
   * - moved
     - 0
     -

Of the resized cells, 65 were moved by legalization, and no other cell moved. The full list is ``runs/k1-kit-changes.txt``, written by ``scripts/kit_changes.py``. The netlist holds no banned cell.

Open after the ECO, besides setup and the clock tree: one slew miss on a ``sg13g2_xnor2_1`` with no larger size, capacitance misses on one hold buffer (0.34 pF against 0.30), two other drivers and five SRAM outputs (0.07 pF against 0.06). The stage sizes drivers and never adds a drive buffer, so a driver that cannot grow stays over its limit. The capture hold padding assumes 40 ps for each buffer, and capture hold at the fast corner is met by 3 ps.

Checks and sign-off
-------------------

``make kit-checks`` runs the ECO's own checks on its result: no banned cell in ``12_kit.v`` (``kit-banned``), the changed-instance count (``kit-changes``), setup and hold at every mode and corner in the derived kit (``kit-timing``), and the frozen block's clock report, hold buffer share, capture hold and scan shift simulation on the ECO's layout and extraction. The clock, hold-buffer, capture and scan checks read the kit's Liberty rather than the derived one. The two differ only in the banned cells, which the layout does not use, and the new capacitance comes from the extraction, so the figures are the same.

``scripts/kit_changes.py`` compares every instance but fill in the frozen and the ECO's layout (as dumped by ``scripts/kit_changes.tcl``), counts added, removed, resized (master changed) and moved cells over the frozen count, writes the full list, and fails over 10% or when a macro changed. A cell that was resized and also moved in legalization counts once, as resized.

``signoff/kfme_eco.toml`` includes the same locked limits and names the derived Liberty and rules for each corner and the derived cell LEF as the platform's. Its ``[frozen]`` table starts from the frozen layout and keeps ports, logic (sizes, buffers and swaps only), pins, pin order and outline. Its own goal holds the changed cells to 11,953, 10% of the frozen layout's 119,539 placed cells. ``make signoff-eco`` runs the ECO, sign-off of its result and then ``kit-checks``.

Sign-off of run k1's result failed on slack (setup at the slow corner and the hold miss above), clocks (port-register skew 0.890 ns at the slow corner on ``fill.entry[0].data[3]``, and clock-pin slew 636.5 ps at typical on ``ref_store.bank[4].sram.rdata[58]``), electrical (the misses listed under Results) and record (no row for this configuration yet). The frozen block fails the first three in the same way. Frozen, routing, antenna, DRC, LVS, equivalence, crossings and goals passed. The details are in the run record of k1.

