g1 to g6, r1 to r3: global route without overflow
=================================================

The first global route, of the c4 tree with the flow's first layer adjustments (0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5), did not converge. A trial with five extra iterations (g1) ended with::

    Metal2          273535        153910           56.27%             1 /  3 / 684
    Metal3          494665        280372           56.68%             4 /  1 / 870
    Metal4          665901        163960           24.62%             1 /  3 / 1138
    Metal5          833320        218438           26.21%             5 /  1 / 586
    Total          2267421        816680           36.02%            11 /  8 / 3278

Average use was 36%, so the overflow was local. The congestion picture showed three places. Most of it was at the two mouths of the left luma channel, where some 350 to 400 nets of banks 0 and 2 (read, fill and test) leave the 100 um channel, which held only about 321 tracks a layer at those adjustments. The 67 west pins stood beside the body of source SRAM 0, which starts 11 um from the die edge, so their nets had one narrow way out. And the adjustments themselves took two thirds of Metal2 and half of Metal3. The nets that crossed the SRAMs in the picture were the spill from these places. The Metal5 straps over the SRAMs cost nothing, because signals cannot reach Metal5 over a macro anyway.

Trials g2 to g6 on the same placement changed only the adjustments. 0.3, 0.2, 0.1 and 0.1 left 31 overflows and 0.3, 0.15, 0.1 and 0.1 left 11, all at the luma mouths and the west pins.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow M2/M3/M4/M5
     - total
   * - g1
     - 0.65/0.5/0.15/0.15
     - 684/870/1138/586
     - 3,278
   * - g2
     - 0.3/0.3/0.15/0.15
     - 34/172/19/176
     - 401
   * - g3
     - 0.2 on every layer
     - 5/62/1/52
     - 120
   * - g4
     - 0.3/0.2/0.1/0.1
     - 1/7/3/20
     - 31
   * - g6
     - 0.3/0.15/0.1/0.1
     - 1/3/2/5
     - 11
   * - r1
     - west pins in the source channel, soft blockages at the luma mouths
     - 724/754/500/249
     - 2,227
   * - r2
     - west pins above the source pair, no blockages (15-iteration trial)
     - 4/34/1/46
     - 85
   * - r3
     - as r2, luma channel 120 um
     - 0/0/0/0
     - 0

r1 went the wrong way. The west pins in the channel between the source SRAMs shared its one open end with every pin of the pair, and the soft blockages made the luma mouths worse, so both were dropped. r2 put the west pins on the west edge just above the source pair, which cleared the west side and left only the luma mouths. r3 widened the luma channel from 100 to 120 um, which gives each mouth about 500 tracks for its 400 nets. The reference block is now 476 um high and the logic region 20 um lower.

r3 was then rebuilt in the real flow (``make place cts grt`` at d446d0b), and its checkpoints 6_dpl and 7_cts are byte-identical to the scratch run. Global route needed 9 extra iterations and ended clean, also after antenna repair::

    Metal2          552928        246115           44.51%             0 /  0 /  0
    Metal3          848356        376066           44.33%             0 /  0 /  0
    Metal4          721551         71453            9.90%             0 /  0 /  0
    Metal5          893952        101530           11.36%             0 /  0 /  0

Timing on global-route parasitics first read -1.75 ns at the slow corner, on nets that placement had underestimated (``luma_interp.tau[2]`` to ``luma_interp.luma_rd_addr[19]``, X1 gates driving 0.13 to 0.18 pF into the luma channel). repair_design and repair_timing after global route brought it to -0.060 ns (TNS -0.223 ns). Hold repair added 409 buffers, and the 210 antenna diodes of four repair rounds then left -0.007 ns at the fast corner (``apb_pwdata[1]`` to ``apb.lambda[1]``).

.. list-table::
   :header-rows: 1

   * - figure
     - c5 (old floorplan)
     - r3 in ``build/kfme``
   * - setup WNS after the tree (ns)
     - +0.015
     - +0.127
   * - hold after the tree (ns)
     - +0.018
     - +0.047
   * - global-route overflow
     - 3,278 (g1 trial)
     - 0
   * - wirelength (um)
     - 7,790,284
     - 7,603,963
   * - setup WNS / TNS at global route (ns)
     - not reached
     - -0.060 / -0.223
   * - hold at global route (ns)
     - not reached
     - -0.007
   * - setup WNS / TNS at 1.1 times wire capacitance (ns)
     - not reached
     - -0.431 / -13.372
   * - antenna violations
     - not reached
     - 0 (210 diodes)

On the r3 tree ``make clock-report`` gives 2.330 ns of insertion and 0.403 ns of skew at the slow corner in both modes (1.064 ns and 0.220 ns fast), and hold buffers are 0.46% of the cell area. ``make capture-check`` fails at the fast corner by 0.016 ns on one endpoint::

    FAIL capture-hold-fast: worst hold -0.016 ns, 1 endpoints below zero

The path is ``rst_n`` into ``core_reset_sync.first_stage``, which capture mode times as a clocked input while the flow's hold repair sees only ``func`` and ``shift``.

The 1.1 times capacitance report (``8_grt_cap110.rpt``) is the ECO's first work list: its worst endpoints are the ``GATE`` pins of the fill unit's clock-gate copies (-0.43 ns), the luma read address (-0.32 ns) and ``mt_rdata`` (-0.26 ns). The frozen block must keep 0.15 ns of setup reserve, which it does not yet. Still open after this run: slew up to 0.03 ns over at SRAM inputs, one SRAM output over its capacitance limit, fanout above 8 on the APB clock root and on nets with diodes, and the detailed route, which was not started.
