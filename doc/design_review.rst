Kithairon-FME design review
===========================

The plan was checked before design work by working concrete cases through it: ordinary traffic, limits, errors and mode changes, and the area, timing and clock budgets. Each row gives a case that failed against the plan as first written, the fix now in the specification, and the test or run that covers it. Testbench runs are named by their ``+test=`` plusarg and use the case sets in ``tests/cases``. A flow run or check that does not exist yet is marked planned.

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - West packets and window fills were matched by arrival order only. A reset of the block in the middle of pair n loses its source and window, while the fetch engine goes on and completes window n after the reset, so pair n+1 is scored against window n and every later pair stays one off without any sign.
     - serious
     - Both inputs carry the pair number (west header, fill header beat with bank code 7). A pair starts only when the numbers match, and the older input is discarded and counted.
     - ``test=malformed`` (missing and extra ``last``, mismatched numbers) and ``test=resets`` (resets in mid-traffic)
   * - R2
     - After ``rst_n`` alone the ``clk`` copy of lambda went back to its reset value while ``LAMBDA`` still read 40, and nothing sent it again. ``presetn`` alone gave the mirror case for status.
     - serious
     - After either reset the whole configuration is sent to ``clk`` and the status to ``pclk`` again, and ``w_ready`` and ``n_ready`` stay low until the first configuration has landed.
     - ``test=resets`` and ``test=crossing``: each reset alone, then a ``LAMBDA`` read and pairs whose results depend on lambda
   * - R3
     - ``presetn`` asserted while the ``clk`` side was capturing a configuration word could clear the held register under it, so a mixed word was loaded and never corrected.
     - serious
     - The held data register has no reset and loads only between sends.
     - ``test=crossing``: ``presetn`` in each ``pclk`` cycle after a ``LAMBDA`` write, then the lambda in use
   * - R4
     - With asynchronous assertion, ``rst_n`` falling just before an edge dropped ``w_ready`` between edges, so the sender could count a beat as taken that the block never took, and ``e_valid`` and ``e_data`` could be seen half cleared.
     - serious
     - In ``func`` each reset is asserted and released through its own synchronizer, so ports change only at clock edges.
     - ``test=resets``: resets from a random start state and in mid-traffic on every stream, with the testbench counting accepted beats
   * - R5
     - With one predictor for the pair, uniform motion of two frame lines gives a frame difference of (0, 0) but a field difference of (0, -4), so the field sum paid 12 lambda more for the same motion.
     - serious
     - Each candidate carries its own predictor, two beats a candidate and 109 beats a packet.
     - ``test=r5``: a tie that goes to frame, and a pair that only its own predictors code as field
   * - R6
     - Delay cells and 4-input muxes in the frozen block would each cost 3 or 4 instances in the ECO, so 3% of them already spends about 12% of instances, and the SRAM input hold alone would be met with delay cells.
     - serious
     - The frozen flow keeps the three delay cells and ``sg13g2_mux4_1`` out of synthesis and every repair, and meets SRAM input hold with the early tap and buffers.
     - banned cell count in the run table (0 in every run that records it, n7 and k7 included); ``make hold-buffers`` on the final layouts: 0.15% of cell area on n7 (388 cells, 2,832 um2) and 0.17% on k7
   * - R7
     - The setup reserve was a guess. A path at 0.15 ns slack with 1 mm of repeated wire loses about 0.03 ns to the capacitance rise, and a mux4 swap 0.11 to 0.15 ns more.
     - serious
     - With R6 the swap term is gone, and every routed run also reports timing at 1.1 times the wire capacitance on Metal1 to Metal5, which gives the ECO a measured work list.
     - the report at 1.1 times wire capacitance among n7's own checks: -0.228 ns, TNS -0.660 ns, 16 endpoints, while n7 keeps +0.161 ns on the closure ECO's extraction (+0.261 ns at sign-off). So the reserve alone did not cover the rise. Those 16 endpoints were the kit ECO's work list, and k7 closes them: setup +0.024 ns at sign-off in the derived kit, 101 of 110,328 instances changed
   * - R8
     - ``LANES`` = 7 was accepted but takes 3 cycles a strip line, 96 a pass and about 1,330 a pair. Nine lanes are no faster than eight.
     - minor
     - ``kfme`` stops elaboration for any ``LANES`` other than 8, and the first synthesis corrects the planned size.
     - run p1 (first synthesis: 85,377 cells, LANES = 8 kept) and the elaboration check in ``kfme``
   * - R9
     - The first column-bank rule put words 0 and 2 of every line in the left bank, 132 words a parity against a 128-word half.
     - minor
     - Word ``w`` of bank line ``l`` goes to the left bank when ``3 l + w`` is even, 99 words a bank.
     - ``test=memtest`` with the ``r9_fullwindow`` set: fills up to the highest words of both halves, read back through the SRAM test port
   * - R10
     - A chroma engine wired to one parity bank could not score a frame candidate, whose chroma rows mix even and odd lines.
     - minor
     - Each engine has a 2:1 mux over both chroma banks, and a frame candidate is scored on one engine from alternating banks.
     - ``test=r10``: frame candidates with vertical chroma fractions 0, 4/8 and 7/8
   * - R11
     - The SRAM test port had no grant, so a fill beat arriving during a memory test could win the port or be lost.
     - minor
     - While ``mt_en`` is high no pair starts and ``w_ready`` and ``n_ready`` are low. The mux switches after the last result has left, ``mt_ready`` rises when test accesses take effect, and accesses are ignored while ``rst_n`` is asserted.
     - ``test=memtest``: ``mt_en`` raised in mid-pair, a fill offered during a test
   * - R12
     - The clock insertion limit had no reserve for the kit update. The farthest sink is about 3 mm from the southwest pin, and 10% more capacitance adds about 0.09 ns to the trunk.
     - minor
     - The frozen tree keeps insertion at 2.6 ns or less, and the ECO run measures it again.
     - ``make clock-report`` on the extracted final layouts, over every sink in func and shift: 2.494 ns at the slow corner (1.084 ns fast) on n7, within the frozen 2.6 ns, and 2.566 ns (1.114 ns fast) on k7 in the derived kit, within 2.7 ns. The derived kit and its ECO added 0.072 ns against the 0.09 ns estimate

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R13
     - After a reset in mid-packet, or after a stray ``w_last``, the next beats of the interrupted packet were taken as a new packet, so a source pixel word could be read as a pair number and match a waiting window.
     - serious
     - Beat 0 must hold the header code ``0x4B46`` and the packet must end with ``w_last`` on beat 108 exactly. Anything else is discarded whole and counted, so pixel data that happens to hold the code still fails the length check. The fill follows the same rule with its header beat and 636 data beats.
     - ``test=review``: a packet tail after ``rst_n`` that starts with the header code, a stray ``w_last`` followed by a header-like beat
   * - R14
     - Results carried no pair number. Once a packet or window was discarded, the receiver could not tell which pair a result belonged to.
     - serious
     - Result beat 0 carries the pair number, and a discarded input gives no result.
     - every run compares the pair number of each result, and ``test=malformed`` checks that discarded inputs give none
   * - R15
     - Entering SRAM test mode while a packet or window was held let test writes overwrite a buffered pair, which was then scored from corrupted SRAM after the test.
     - serious
     - When ``mt_ready`` rises, every held packet and window, complete or part-received, is invalidated and counted in ``TEST_DROPS``. The rest of a cut input is discarded up to its ``last``.
     - ``test=memtest``: test mode entered with a pair in progress, a packet held and a fill half done, then ``TEST_DROPS`` and the first pair after the test
   * - R16
     - The configuration crossing could tear a second write that changed the held word during a send, and after ``presetn`` it could resend a word loaded before the reset.
     - serious
     - The held word is loaded from the registers at the start of every send, only while request and acknowledge are both low, and sends repeat without a break.
     - ``test=crossing``: ``presetn`` and ``rst_n`` in each cycle after a ``LAMBDA`` write, and ``test=review``: two ``LAMBDA`` writes back to back, then a pair that depends on the second
   * - R17
     - In scan capture (``test_mode`` = 1, ``scan_en`` = 0) the ``pclk`` flops run on ``clk`` through the mux, but neither ``func`` nor ``shift`` times that case, so hold on the former crossing paths is never checked.
     - minor
     - ``constraints/capture.sdc`` times capture mode, and ``scripts/capture_hold.tcl`` (``make capture-check``) checks hold in it at the slow and fast corners. On the first tree it found 146 misses down to -0.669 ns, because the APB clock mux hung on a leaf of the tree; the mux is now fed from the end of the trunk.
     - ``make capture-check`` on the extracted final layouts: +0.154 ns slow and +0.024 ns fast on n7, +0.199 ns and +0.032 ns on k7 (run c5 on placement parasitics had read +0.053 and +0.006 ns)

Third reading
-------------

After the first full pass the reference banks were rearranged into two rows facing the logic, and the clock tree was given a trunk and H-tree of its own (the plan's Floorplan and Clock structure sections). These were read once more against the budgets before the next layout.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R18
     - A first draft raised the south row over a strip for the south pins. Nothing crosses a bank row north to south (Metal4 is blocked and Metal5 runs east and west), so a test-port register at x = 1,500 um in the strip would be clocked through the west gap, 3.3 mm and about 0.7 ns after its neighbours above the row. That breaks the 0.5 ns port-register bar and the 0.6 ns skew.
     - serious
     - No strip. The south row sits against the core's bottom edge, and every south pin and its register sits at the west gap, next to the ``clk`` pin.
     - sign-off's clocks group passes on n7 and k7 (13 of 13 items, port registers within 0.5 ns of the mean among them), and the floorplan check passes every item on n7, ``south-pins`` included
   * - R19
     - A 50 um west gap was too narrow for the south traffic. About 230 nets (143 SRAM test, 18 scan, the configuration and status words, handshakes and resets) and the trunk's wide rule need the gap's vertical tracks, and 50 um gives 208 on Metal2 and Metal4.
     - serious
     - The three south banks abut and are packed against the east end, so the whole 106 um is at the west end (about 440 tracks). The south pins take Metal2 and Metal4.
     - the global route of n6 ends with no overflow anywhere, the gap included (so no congestion map is drawn), and its detailed route with no violation. n7 repeats n6 byte for byte (``10_final.def``). LVS passes on n7 and k7, and sign-off's routing group on n7
   * - R20
     - The clock budget below a tap was short. ``sg13g2_slgcp_1`` drives about one buffer within the 150 ps clock-pin slew, so a gated group needs the gate and up to four buffer levels (about 0.9 to 1.0 ns at the slow corner), and the interpolator's registers span several tap regions. With 0.8 ns below a tap and the 5% late derate the estimate came to about 2.63 ns, over the frozen 2.6 ns.
     - serious
     - Gate copies placed with their few registers are the sinks of the tree below each tap, the budget below a tap is 1.0 ns, and the trunk and H-tree are held to 1.4 ns, so the estimate is 2.4 ns (2.5 ns derated).
     - ``make clock-report`` on the extracted final layouts, every sink in func and shift, on the midpoint of each sink's early and late arrival as it then judged: n7 2.494 ns insertion and 0.577 ns skew at the slow corner (1.084 and 0.205 ns fast), k7 2.566 and 0.552 ns (1.114 and 0.205 ns fast). Judged with OCV as the specification states the targets, the rebuilds at 798fabc miss: n9 2.648 ns and 0.747 ns, k9 2.724 and 0.729 ns at the slow corner (``signoff/pending``). Sign-off's clocks group passes on both, and LVS is clean on both, so no trunk or H-tree net is left open as on n2. n7's 2.494 ns is within the derated estimate of 2.5 ns. The figures of each part of the tree were read on n2 only (the plan's Clock tree section)
   * - R21
     - The cells ceiling of twice the corrected plan (170,000) would not fit the frozen outline: at 15.8 um2 a cell it is about 2.7 mm2, near 89% of the band before the flow adds anything.
     - minor
     - No change. The outline is a locked goal on the die area, and placement and routing bind long before the ceiling, which only guards against a mapping gone wrong.
     - sign-off's ``size`` group passes on n7, whose synthesis and scan give 85,687 cells, and the own utilization check reads 67.0% placed on n7 against 68%

Reading of change 1
-------------------

Release 1.1 adds the ``DECISION`` register by functional ECO on the released block (the plan's Release 1.1 section). The change was read against the block as released, its interface, RTL, testbench, scan stitching, clock structure and ECO method, and against the budgets. The decision rule and its 23-bit width, the crossing, each reset alone, SRAM test mode and the pair time held. The four faults below were found, and the plan now has their fixes. Their covers are runs of stage 13 and of the patched testbench, given below as far as they were made.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R22
     - The chains are consecutive runs of one serpentine that starts at the southwest corner, so all 116 ``pclk`` flops are on chain 0. The new register, the wider held word and the read data bits are placed by the APB, and putting each new flop in the nearest chain takes chain 0 from 1,710 to about 1,755 flops, while the 2% bar against chains of 1,710 is 1,744. The plan's first count of new flops also missed the nine read data bits that stop being constant.
     - serious
     - After the new flops are inserted, the chain boundaries move along the serpentine until the eight chains are equal within one flop (about 1,720 each). Only the scan inputs at the boundaries and the ``scan_in`` and ``scan_out`` nets are rewired, and the chain list is written again. The plan counts 81 new flops.
     - stage 13 run d11: the floorplan check's ``scan-chains`` item passes with 13,802 flops in chains of 1,725 and 1,726, and ``make scan-sim`` on d11's netlist shifts 512 bits through every chain with none wrong (on d6 it did not build, because of the port-buffer loops found there)
   * - R23
     - A leaf of the clock tree takes at most 8 sinks (the fanout limit) and a gate copy at most 5 registers within 40 um (the single-strength gate against the 150 ps clock-pin slew). The destination word or the pair copy, 18 flops each, on one existing leaf breaks both limits. ``DECISION`` cannot share ``LAMBDA``'s gate either, since that gate opens only on a ``LAMBDA`` write.
     - serious
     - Stage 13 adds leaf buffers and gate copies for each new group, hung on the node that feeds the group's neighbouring leaves and balanced to those leaves, and gives ``DECISION`` gates of its own. These cells count as changed cells.
     - stage 13 run d11: 40 leaf buffers, 5 copies of full clock nodes and 3 gate copies; the clock report passed in func and shift on the midpoints (insertion 2.588 ns, skew 0.569 ns slow, against k7's 2.566 and 0.552 ns; with OCV the rebuild d14 reads 2.735 and 0.745 ns, over both limits), and sign-off's clocks and electrical groups pass (on d6 the leaves had taken seven clock nodes past the fanout limit of 8)
   * - R24
     - Synthesis names every cell and net other than the registers by a counter, so ``_NNNNNN_`` in the patched netlist is not the gate of that name in the routed database. A new net joined by name gains a second driver, and removing every cell of a changed cone takes out the APB address decode that unchanged cones still use (``LAMBDA``'s gate enable, read data bits 2 to 15).
     - serious
     - Cones are keyed on register and port names and compared by function. Inserted cells and nets get fresh prefixes, and new logic joins the database only at register outputs, ports and nets proved equivalent (the output of a frozen synthesis cell that the database still holds, with the same function). A cell is removed only when its whole fan-out is changed, and shared logic without a proved equivalent is copied.
     - ``make decision-diff`` proves the patched frozen netlist equal to the patched synthesis and rejects three bad inputs; on stage 13 run d11, sign-off's LVS, structure, equivalence and RTL groups pass (on d6 the last three failed on 18 loops that the stage made at the new input port buffers, not from the patch)
   * - R25
     - The ``config`` run of the 1.0 testbench reads ``0x008`` expecting ``apb_pslverr`` and then writes all ones to it. In 1.1 the read gets no error, and the write forces field (with a bias of -1), so every later pair of the lambda sets mismatches the model.
     - serious
     - The testbench patch moves that check to an address that stays unmapped and adds ``DECISION`` to the reset-value and byte-strobe checks. The claim that results are unchanged covers cases with ``DECISION`` at its reset value, and the interface's Releases section gives ``0x008`` as unmapped in 1.0 and ``DECISION`` from 1.1.
     - the bench of the patched RTL and testbench: every run of release 1.0, ``config`` with the check at ``0x02C``, passes, and sign-off's function groups of ``kfme_decision_eco`` pass (run v4); the patched testbench on the 1.0 RTL fails in six runs on ``0x008``

Reading of change 2
-------------------

Release 2.0 implements release 1.1's design again from its sources, in the derived kit from the first stage, with spare cells for later metal-only ECOs (the plan's Release 2.0 section). The change was read against the released block, its flow scripts, area and clock records, scan stitching and build, and against the budgets. The cluster area (17 cells, 79.2 um of row, about 300 um2), a grid over the band, the 2.65 ns insertion aim, timing's view of a spare gate with its enables tied low (a clocked sink with no data path) and a flow of about 2.5 hours held. The six faults below were found, and the plan now has their fixes. Their covers are runs of the 2.0 flow, given below as far as they were made.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R26
     - The draft paid for the spares with tie cells to be saved by sharing (13,924 ties in run f8, about 11,000 cells and 80,000 um2). The flow has shared its ties since run n1 (20 um bins, up to 16 pins), which took 7,955 of them out, so at most about 4,000 cells and 30,000 um2 are left. 128 clusters on a 150 um grid (about 38,000 um2, one point of the core) would take the final layout to about 68.3% against the floorplan check's 68% ceiling.
     - serious
     - The tie rule stays as in 1.x, and the count is set on the first placement with spares from its utilization and congestion map: 62 clusters on an 11 by 6 grid over the band (the plan's Release 2.0 section).
     - run w1, the first placement with spares: the floorplan check reads 63.5% placed and 68.0% after the tree (the spares 0.49 points of it), and the first global route ends with no overflow on any layer (Metal2 48.3%, Metal3 47.5% used, against n8's 46.4% and 44.8%). The final layout was estimated at about 68.2%, so the 2.0 settings raise the ceiling by the spares' share to 68.5%, with that reason (the plan's Release 2.0 section, Count against the room); the final figure is in the run record
   * - R27
     - Stitching chains every ``sg13g2_sdf*`` instance, so the spare flops would join every chain, and with their gate's enables tied low they never clock in shift: the shift simulation would fail all eight chains. Left out of stitching alone, they fail the floorplan check's chain item, which counts every scan flop on no chain.
     - serious
     - Stitching, the chain item, the tie sharing and the scan netlist leave ``spare_*`` out, and the spare check alone counts the spare flops.
     - run w1 and CI at 19d8c59: the chain item passes with 13,802 flops in chains of 1,726 and 1,725, the shift simulation of the placed netlist passes every chain, and the spare check counts 124 spare flops, none on a chain; a spare flop's output put on a chain flop's scan input fails the check's chain item
   * - R28
     - The 1.x tree read 0.577 ns of skew on its own kit (n7, n8) and 0.602 ns on the derived kit's extraction (n6), which only the kit-update ECO's SRAM clock retap brought to 0.552 ns, and 2.0 runs no kit-update ECO. The closure ECO's useful skew is unbounded, and on n5s it took the latest sink from 2.491 to 2.680 ns and the skew to 0.715 ns.
     - serious
     - 2.0's closure ECO taps later every SRAM clock pin whose skew to the latest sink is over 0.54 ns (30 ps under the aim), judged with OCV as the clock report judges it, with the kit-update ECO's procedure, and clocks no register after the latest register clock (``eco_sram_clock_target`` and ``eco_skew_bound`` in the 2.0 settings). The aims of 2.65 ns and 0.57 ns are judged by the clock report on the first build's extraction.
     - open: on w3's own extraction before its closure ECO, ``clk`` insertion is 2.748 ns and skew 0.575 ns at the slow corner on the midpoints that the clock report then judged (func and shift), over the 2.7 ns limit and both aims, with the tree about 0.25 ns later than n8's, mostly above the taps (the trunk's first segment routed over the south bank row, and the derived kit's wire capacitance); the SRAM retap and the bound act only in the closure ECO and cannot mend insertion. The next run (w4) takes the insertion at its cause (``runs/w-release-2-0.rst``)
   * - R29
     - The requirements have ``make signoff`` rebuild every level to GDS, ECOs included, and the work is done when the frozen block and its ECO pass. The draft moved both to a target of their own.
     - serious
     - ``make signoff`` keeps the frozen block and the kit-update ECO and builds 2.0 beside them, the frozen flow at 8 threads and 2.0 at 6. Only release 1.1's decision ECO, which 2.0 replaces as the block to integrate, moves to a target of its own (``make signoff-1.1``). Settings that 2.0 changes are variables with the 1.x values as default.
     - planned: the release run of 2.0. So far the 1.x stages repeat under the new scripts where they were rerun: CI's frozen placement at 19d8c59 equals n8's ``6_dpl.odb`` byte for byte, and the frozen closure ECO rerun at fe097fd on n8's final layout gave n8's ``11_eco.def``, ``11_eco.v`` and stage summary byte for byte, and the kit-update ECO on that result gave k8's ``12_kit.def``, ``12_kit.v`` and stage summary byte for byte
   * - R30
     - The listed mix is 16 cells with one tie of each kind, and its 32 tied inputs need two tie-low cells at 16 pins each, so a cluster is 17 cells. The tie step of detailed placement gives every tied pin a tie of its own under the resizer's names, so spare ties would lose their ``spare_`` names.
     - minor
     - 17 cells a cluster (two tie-low with 15 pins each, one tie-high with the two flops' ``RESET_B``). The spare ties and their nets are dont-touch, which ``repair_tie_fanout`` leaves alone (a trial on n7's placement kept a dont-touch tie with its three loads), and the tie sharing skips them.
     - run w1: the spare check counts 62 clusters of 17 cells of the listed kinds and finds all 1,984 tied inputs on their own cluster's ties after the tie step; a spare input moved to a tie of the logic fails it
   * - R31
     - The router moves wires drawn before signal routing, whatever their status, so a trunk drawn by hand is not what gets routed.
     - minor
     - The one attempt uses ``create_ndr`` and ``assign_ndr`` at twice the minimum width and spacing of Metal4 and Metal5, on the trunk and H-tree nets once the taps are balanced, in a trial build of its own.
     - run w2: the trial did not reach detailed routing. Its first global route ended with 2 of overflow on Metal5 at the mouth of the source SRAMs' channel (x 418 to 425 um, y 749 to 763 um), where the wide H-tree net to the west taps crosses the channel's traffic; the router dropped the rule on that net (GRT-0273), and the next incremental global route stopped with GRT-0183 on a trunk net. The nets keep the default rule (the plan's Release 2.0 section, Trunk rule)
