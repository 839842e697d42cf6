Kithairon-FME decision ECO
==========================

Release 1.1 adds one APB register, ``DECISION`` at ``0x008``, through which the encoder's rate control can steer the frame or field decision of a pair. With ``FORCE`` (bit 0) set the decision is ``FORCE_FIELD`` (bit 1). Otherwise the pair is coded as field when the field sum plus the signed ``FIELD_BIAS`` (bits 31:16) is below the frame sum, and a tie still goes to frame. At the reset value every pair gives the result of release 1.0. The interface document defines the register in its sections APB registers and Decision control and lists what changed at the ports under Releases, and the plan (Release 1.1) derives the 23-bit compare and the new registers.

Release 1.0 is handed off, so we take the change as a functional ECO on the layout that integration has, run k7 (stage 12_kit of the release build n7, commit c9cc84f), in the derived kit of the kit update document. The frozen RTL, testbench and design file stay as they are, and the result keeps k7's outline, pins, SRAM placement and power grid. The change adds 122 flops, a 23-bit subtraction and compare, three clock gates and the register's decode.

The figures below are from trial d11 (commit 854892b), release 1.1's layout, which passes sign-off (section Status). The run record of trials d1 to d12 tells how the stage got there.

Patches and synthesis
---------------------

``eco/`` holds the change as patches to copies of the frozen sources:

.. list-table::
   :header-rows: 1

   * - file
     - applies to
     - change
   * - ``decision_rtl.patch``
     - ``rtl/kfme.sv``, ``kfme_apb.sv``, ``kfme_seq.sv``, ``kfme_decision.sv``
     - the register and its gates, the 26-bit configuration word, the two pair copies, ``F - B`` registered in ``RESULT_FIELD`` and compared in ``RESULT_DECIDE``, beat 0 bit 19
   * - ``decision_tb.patch``
     - ``tb/kfme_tb.sv``
     - the unmapped-address check moved from ``0x008`` to ``0x02C``, ``DECISION`` in the reset-value and byte-strobe checks, and the runs that write it
   * - ``decision_design.jq``
     - ``design.json``
     - the file lists pointed at the copies

``make decision-sources`` copies ``rtl/`` and ``tb/`` to ``build/kfme/decision`` and applies both patches there (``patch -p1``), and ``jq`` writes the patched ``design.json``. ``make decision-synth`` synthesizes the copies with the frozen script and settings, register names kept, into ``build/kfme/decision/1_synth.v``. At 62bf39a that gave 13,802 flops, 122 more than the frozen synthesis.

The difference
--------------

``make decision-diff`` runs ``scripts/decision_diff.py`` on the frozen synthesis (``build/kfme/1_synth.v``) and the patched one and writes the patch description ``build/kfme/13_decision_patch.json``. Synthesis names every cell and net other than the registers by a counter, so ``_123456_`` is a different gate in the two netlists and in the routed database, and nothing is matched by such a name.

Registers are matched by name without the type suffix of synthesis (``$_DFFE_PP_``). The cone of every register input, input of a named instance (clock gates, SRAMs) and output port is keyed on that name, with buffers seen through. Two cones of one key are compared by structure first. Random simulation refutes most that differ, and ABC's ``cec`` decides the rest, with each counterexample confirmed by simulation. A cone that differs, and every new one, is changed. A lost register or a changed clock or reset cone stops the script.

Every inserted cell and net gets the prefix ``decision_eco``, which no name in the netlists or the database has. New logic connects to the database only at register outputs, ports, constants and nets proved equivalent. Such a net is the output of a frozen synthesis cell that the database netlist (``12_kit.v``) still holds under its name, with the same function of the same registers and ports (equal structure, or a proof by ABC). The flow only sizes, buffers, clones and swaps pins of such a cell, so its output can be taken. That reuses the pair-start condition, the read enables and the test-mode reset multiplexers. A frozen cell is removed only when its whole fan-out lies in changed cones and it feeds no reused net. Logic that an unchanged cone shares, such as the APB's upper address decode, is copied into the new cone and left in place.

The script proves its own result before the database is touched. The frozen netlist with the patch applied and swept (the swept cells must be exactly the listed removals) must equal the patched netlist on every cone, by ABC on both cut at registers and named instances. ``make decision-diff-faults`` passes only when three bad inputs each fail for their own reason: the patched netlist with ``apb.config_cdc.held[3]`` renamed, the description with the new drivers of two register pins swapped, and the description with a reused cell replaced by another of the same pin. It ran at f88afe9 on the first RTL patch and at f6fc959 on the second, and all three failed as they must each time (the renamed register as lost, the other two in the self-check at ``apb.apb_prdata[0]``).

The patch of d5 to d12 (``make decision-diff`` at 62bf39a on n7's synthesis) compared 43,347 cones. 37,222 were equal in structure, ABC proved 6,103 more, and 22 changed, 13 register inputs (among them ``decision.field_decision``, ``east.e_data[19]`` and nine ``apb.apb_prdata`` bits) and the nine read data ports that were tied. Reusing 53 frozen cells brought the new logic from 692 to 467 cells, beside the 122 registers and three clock gates, and 103 frozen cells go. The self-check proved the result on 43,722 cones.

The ECO stage
-------------

``flow/decision_eco.tcl`` is stage 13_decision (``make decision-eco``). It reads k7's layout and extraction in the derived kit and the patch as Tcl lists (``scripts/decision_patch_tcl.py``), finds every object by query, and writes ``13_decision.odb``, ``.def``, ``.v``, ``.gds`` and the SPEF of each corner. The steps are those of the stage as it stands now, which is d11's code with comments added since, and where an earlier trial differed is said.

1. The new cells, registers and gates are created and joined to the nets that the patch names, a register by its name without the type suffix, a reused cell by its name and a constant at an existing tie cell. New registers are scan flops. The changed register pins and ports move to their new drivers.
2. The ports that only the new logic uses (write data bits 16 to 31, strobes 2 and 3 and the nine tied read data bits) get an ``sg13g2_buf_1`` at their pin, as every port of the frozen block has. In trial d1 a bare port net shorted to the supply straps.
3. New registers of one name stand beside the existing register of that name nearest the centre of the others (``config_cdc.held[8]`` to ``[25]`` beside ``held[0]`` to ``[7]``), or else beside the existing cells that their outputs reach. A register that only new registers read stands at the driver of the net that every bit's input logic reads with the least slack, with its input stage beside it, or else beside the register of its unit nearest the unit's centre. The sequencer's pair copy, read only by the decision unit's copy, has no such net, since ABC builds some of its bits' load enable from the inverse, so it stands by the sequencer's centre, about 400 um west of the pair-start driver, and its output has a whole cycle to cross to the decision unit. d9 put it beside the decision unit, 800 um from that driver, and missed by 4.3 ns, and d12 put it at the driver of the net that half its bits read, which still read -0.064 ns at its third extraction, where d11 had closed. Other new cells settle at the mean place of the pins they connect to, and legalization moves only new cells.
4. New pins on a reset, scan-enable, load-enable or port net join its buffer tree in groups of at most 7 within 200 um. A group goes to a net of the tree with a load to spare under the fanout limit of 8 that had at least 0.3 ns of setup slack before the patch, the nearest for reset and scan-enable pins and, for data pins, the one where the signal arrives first, counting 0.5 ns/mm of wire. A group larger than that net's spare loads gets an ``sg13g2_buf_2`` of its own there. A tied pin joins the nearest tie cell with room. A port buffer's input stays on its port, and a new cell that drives its own input stops the stage. d6 counted no loads and moved the port buffers too. d8 and d9 took single pins, and d10 groups, to the nearest net, which put the pair copy's load enable on the pair-start tree's nets of least slack or on a leaf of it 1.4 ns later than its ``sg13g2_buf_8``.
5. A gate copy drives at most 5 registers within 40 um, so ``DECISION``'s three gates are copied as needed. The other new flops, and the gates and copies themselves, are grouped as the tree builder groups sinks (8 within 60 um), and each group gets a leaf buffer of its own, of the size of the nearest existing leaf of its clock, hung on that leaf's input node. A node keeps to the fanout limit too. Where it has no load to spare, the new leaves hang on a copy of its buffer on the same input, placed at their centre, so their insertion keeps the node's number of stages, and where that input is full as well, on the nearest node beside it with room. d6 hung every leaf on the node itself and took seven nodes to 9 to 15 loads (the ``pclk`` tree's two splits were full in k7). Nothing else in the tree changes.
6. Each new flop joins the serpentine after the nearest existing flop. The chain boundaries then move along the serpentine until the eight chains are equal within one flop, none ending on a synchronizer's first stage, and only scan inputs whose predecessor changed are joined anew. A new last flop of a chain drives the old way to ``scan_out`` through an ``sg13g2_buf_1`` of its own, so that its own loads do not carry the wire to the south pins. The chain list is written again (``13_decision_scan_chains.txt``).
7. Cells that drive nothing after the patch, and drove something before it, are removed until none is left, so a cell goes only when its whole fan-out has gone.
8. A net that a new cell touches and that still has more than 8 loads hands its new loads to ``sg13g2_buf_2`` buffers of at most 7 loads, driven from the net of the existing tree that step 4 would choose, never from another such buffer (d8 built chains of up to six). d6 had no such step. The stage counts every net over the limit at its end, tie nets left out (k7's SRAM test inputs hang 9 to 11 on one tie cell each).
9. The patch is legalized, routed incrementally with every unchanged cell locked, and extracted with the derived rules in a session of its own.
10. Up to four repair rounds follow, with the procedures of the kit-update ECO (``flow/eco_repair.tcl``, described in the kit update document, The ECO stage), in func at both corners. ``repair_timing`` sizes setup paths without buffering, since its own buffering stopped with RSZ-0074 in trial d3, and a register that still misses is clocked later by up to three ``sg13g2_buf_1``. Every driver of more than 0.3 ns of slew on a path below 0.02 ns then gets an ``sg13g2_buf_4``, and not only one that cannot grow as in the kit ECO, because the new logic has long nets. Each round but the last ends with an extraction, and the rounds stop once setup, hold, capture hold and the electrical limits are met.
11. The stage stops if a net has no wire. It places fill and writes the views, the final extraction, its summary (``13_decision.txt``) and the list of removed cells, and it fails on a banned cell.

Checks and sign-off
-------------------

``make decision-checks`` runs the own checks: banned cells, the changed instances against k7 (at most 1%, no unchanged cell moved), setup and hold in every mode and corner (``make decision-timing``), the clock report, hold buffers, capture hold, the floorplan check with its chain item, the scan shift simulation on the new chain list and the reset simulation of the patched RTL. The sign-off configuration ``kfme_decision_eco`` runs the bench, coverage and mutants on the patched sources and its layout groups on stage 13's database and GDS in the derived kit. Its frozen table keeps k7's ports, pins, pin order and outline, and its goal holds the changed cells to 1,103.

Results of d11
--------------

d11 ran the stage at 854892b in a scratch folder whose stage-12 files are the release build's, and its results were copied into the release build folder, where ``make decision-checks`` checked them. The figures of k7 are its own checks there (c9cc84f). Each run is timed on its own final extraction in the derived kit, in ns.

The patch went in with 27 port buffers, 57 fanout buffers, 40 clock leaves, 5 clock node copies and 3 gate copies. Setup read -0.843 ns at the first extraction, on the subtraction into ``decision.frame_threshold[19]``, and capture hold -0.146 ns at the fast corner into the 16 ``apb.field_bias`` registers, which read write data bits 16 to 31 from their ports. Round 1 sized the subtraction, clocked five registers later through 15 ``sg13g2_buf_1``, and put 94 buffers on the capture hold paths and 58 on func hold paths, and the next extraction read -0.249 ns. Round 2 sized 5 cells and added 8 more hold buffers, and the next extraction read +0.021 ns. The result has no router violation, antenna net, banned cell or net over the fanout limit.

d11 changed 1,070 of k7's 110,400 instances (fill left out), or 0.97%, and moved no unchanged cell. The list is ``runs/d11-decision-changes.txt``, written by ``scripts/kit_changes.py``:

.. list-table::
   :header-rows: 1

   * - kind
     - instances
     - cells
   * - added, new registers
     - 122
     - 116 ``sg13g2_sdfrbpq_1``, 6 ``sg13g2_sdfrbpq_2``
   * - added, new logic of the patch
     - 467
     - 24 masters, most ``sg13g2_inv_1`` (89), ``sg13g2_nor2_1`` (81), ``sg13g2_nand2_1`` (58), ``sg13g2_a21oi_1`` (56), ``sg13g2_o21ai_1`` (44)
   * - added, clock gates and gate copies
     - 6
     - ``sg13g2_slgcp_1``
   * - added, clock leaves and node copies
     - 45
     - ``sg13g2_buf_8``
   * - added, port buffers
     - 27
     - ``sg13g2_buf_1`` (18 inputs, 9 outputs)
   * - added, fanout buffers
     - 57
     - ``sg13g2_buf_2``
   * - added, chain-end buffers
     - 7
     - 6 ``sg13g2_buf_1``, 1 ``sg13g2_buf_2``
   * - added, hold buffers
     - 161
     - ``sg13g2_buf_1``, 96 of them for capture hold
   * - added, useful skew
     - 15
     - ``sg13g2_buf_1`` (5 at clock pins, 10 at scan inputs)
   * - added, after a driver that cannot grow
     - 1
     - ``sg13g2_buf_8``
   * - added, antenna diodes
     - 34
     - ``sg13g2_antennanp``
   * - removed, cells of the old cones
     - 103
     - the difference's list
   * - removed, tie cells
     - 9
     - ``sg13g2_tielo`` of the nine read data bits that were tied
   * - removed, other
     - 1
     - ``sg13g2_buf_1`` that fed only removed cells
   * - resized
     - 15
     - one or more strengths up
   * - moved
     - 0
     -
   * - total
     - 1,070
     - 0.97% of 110,400

The changed cells come close to the bar, mostly through the hold buffers on the new write data inputs. Sign-off counts changed cells its own way (the kit update document, Checks and sign-off, explains the difference): it leaves antenna diodes out and counts a resized cell that legalization shifted once more as moved.

Setup and hold, before (k7, ``make kit-timing``) and after (d11, ``make decision-timing``), with no endpoint below zero in either:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, k7 (c9cc84f)
     - setup, d11 (854892b)
     - hold, k7 (c9cc84f)
     - hold, d11 (854892b)
   * - func, slow
     - +0.024
     - +0.021
     - +0.199
     - +0.193
   * - func, fast
     - +2.247
     - +2.212
     - +0.050
     - +0.051
   * - shift, slow
     - +23.189
     - +21.596
     - +0.199
     - +0.156
   * - shift, fast
     - +26.731
     - +26.356
     - +0.032
     - +0.024
   * - capture, slow
     - +23.189
     - +21.596
     - +0.199
     - +0.156
   * - capture, fast
     - +26.731
     - +26.356
     - +0.032
     - +0.024

d11's worst func setup path at the slow corner is an existing one of the lanes. Its tightest figure is hold at the fast corner in shift and capture, 0.024 ns.

Clock insertion and skew over every sink (own clock report), before and after:

.. list-table::
   :header-rows: 1

   * - clock, mode, corner
     - insertion, k7 (c9cc84f)
     - insertion, d11 (854892b)
     - skew, k7 (c9cc84f)
     - skew, d11 (854892b)
     - sinks, k7 (c9cc84f)
     - sinks, d11 (854892b)
   * - clk, func, slow
     - 2.566
     - 2.588
     - 0.552
     - 0.569
     - 13,572
     - 13,649
   * - clk, func, fast
     - 1.114
     - 1.124
     - 0.205
     - 0.210
     - 13,572
     - 13,649
   * - clk, shift, slow
     - 2.566
     - 2.588
     - 0.552
     - 0.569
     - 13,688
     - 13,810
   * - clk, shift, fast
     - 1.114
     - 1.124
     - 0.205
     - 0.210
     - 13,688
     - 13,810
   * - pclk, func, slow
     - 1.032
     - 1.313
     - 0.101
     - 0.288
     - 116
     - 161
   * - pclk, func, fast
     - 0.423
     - 0.528
     - 0.045
     - 0.121
     - 116
     - 161

The limits are 2.7 ns of insertion (own target 2.6 ns) and 0.6 ns of skew. The ``FIELD_BIAS`` registers, behind their own gates, are the latest ``pclk`` sinks, about 0.28 ns after k7's latest.

Scan chains before (n7's chain list, which the kit-update ECO keeps) and after (``13_decision_scan_chains.txt``):

.. list-table::
   :header-rows: 1

   * - chain
     - flops, k7 (c9cc84f)
     - flops, d11 (854892b)
   * - 0
     - 1,710
     - 1,726
   * - 1
     - 1,710
     - 1,726
   * - 2
     - 1,710
     - 1,725
   * - 3
     - 1,710
     - 1,725
   * - 4
     - 1,710
     - 1,725
   * - 5
     - 1,710
     - 1,725
   * - 6
     - 1,710
     - 1,725
   * - 7
     - 1,710
     - 1,725
   * - total
     - 13,680
     - 13,802

The other own checks of d11 pass: hold buffers 0.19% of the cell area (k7: 0.17%), utilization 67.4%, the floorplan check with its chain item, capture hold, the scan shift simulation on the new chain list (every chain shifts 512 bits with none wrong) and the reset simulation of the patched RTL.

Status
------

d11 passes sign-off. ``signoff run signoff/kfme_decision_eco.toml --record`` on its results in the release build folder (at 06edae3, recorded at 9a45e94) gave::

    SIGNOFF PASS kfme_decision_eco: 30 passed; not applicable: rebuilt, levels, faults, record

with DRC under the kit's extra rules (3,874 s), LVS, structure, equivalence with the patched synthesis and with the patched RTL, the gate-level simulation, frozen (k7's ports, pins, pin order and outline), electrical (no pin over the fanout limit, antenna diodes left out), slack (setup +0.021 ns and hold +0.010 ns at the worst corner and mode, the hold in shift at the fast corner), clocks, power (157.0 mW), IR (0.20%) and goals (``eco_changed_cells`` 1,047 against 1,103) among them. Sign-off's 1,047 is our 1,070 less the 34 antenna diodes and plus the 11 resized cells that legalization shifted, which it counts as moved as well. ``signoff/pending`` is empty, and ``make decision-checks`` passes every own check.

The d11 sign-off above is a recorded run on results copied from a scratch folder. Release 1.1's release run then made the stage from an empty build folder: one ``make signoff THREADS=8 SIGNOFF_ARGS="--release -j 6"`` in a clean clone of 084accb, at that commit from start to end. Its decision ECO, d13, is d11 again (``13_decision.def``, ``13_decision.v`` and the stage's summary are the same files, and KLayout finds the GDS the same), and it gave SIGNOFF PASS ``kfme_decision_eco`` with ``--release`` (31 groups passed), beside SIGNOFF PASS ``kfme`` and ``kfme_eco``, with every own check of the three halves passing (the run record of n8, k8 and d13).

The earlier trials d1 to d10 are in the run record of the decision ECO. d6 was the first complete layout and met timing, but its sign-off failed on two faults of the stage, which d11 no longer has: the rehoming moved the 18 new input port buffers' inputs onto their own outputs, and new pins and leaves took 41 nets, seven clock-tree nodes among them, past the fanout limit of 8.

Two weaknesses stay. The changed instances come within 3% of the bar, mostly through 161 hold buffers, 96 of them for capture hold on the new write data inputs, so a larger change taken the same way would not fit under it. The sequencer's pair copy stands by the sequencer's centre, 400 um from the pair-start tree and about 1,300 um from the decision unit's copy, because the rule that would place it at its load enable finds no net that all its bits read.
