c1 to c5: clock tree from the southwest pin
===========================================

These runs built the ``clk`` tree on the placed checkpoint of p2. c1 to c4 ran on copies in a scratch folder while ``flow/cts.tcl`` was written, and c5 is ``make cts`` at 9f6b499. Insertion and skew are from ``scripts/clock_report.tcl`` (one corner and one mode a session, every register and SRAM clock pin).

The first tree (c1) lost its taps::

    [WARNING CTS-0105] Net "clk_tap_logic35861" already has clock buffer clk_tap_logic35874. Skipping...

The tree builder skips a net whose driver is one of its own buffer masters, and our trunk used ``sg13g2_buf_16``, which was also in its list. The trunk keeps ``buf_16`` and the tree builder now gets only ``buf_4`` and ``buf_8``. With the taps built, the tree still reached 3.99 ns of insertion and 2.73 ns of skew. The cause was the clock gates: the placer spreads each gated unit over the die (the interpolator's gate has 4,031 sinks between x = 10 and 2,071 um), so a gated register sat below a die-wide tree to its gate and another one below it, and the tree builder does not balance gated branches against free ones.

From c2 on, every ``sg13g2_slgcp_1`` on ``clk`` is copied so that each copy drives at most eight sinks within 60 um, placed at their centroid (2,325 copies, 71,600 um2, 4% of the cell area). c3 added the 60 um cap on a copy's spread, 400 um trunk steps and 300 um between tree buffers. c4 balanced the ungated registers, which the tree builder hangs one buffer higher, against the gated ones, and repaired setup and hold. Its shift mode still missed::

    FAIL insertion-clk-shift-slow: 2.885 ns, limit 2.7 ns
    FAIL skew-clk-shift-slow: 0.978 ns over 13120 sinks, limit 0.6 ns
    FAIL capture-hold-slow: worst hold -0.669 ns, 146 endpoints below zero

In ``test_mode`` the ``pclk`` flops are clocked from ``clk`` through ``kfme_clock_mux``, and its input hung on a leaf of the logic tree, so the APB flops were clocked 0.7 ns after the mean. The same lateness broke hold in capture mode, where ``presetn`` reaches the removal check of ``apb.status_cdc.dst_data``. c5 feeds the mux from the end of the trunk on its own repeated wire::

    PASS insertion-clk-func-slow: 2.453 ns, target 2.6 ns
    PASS skew-clk-func-slow: 0.538 ns over 13011 sinks, limit 0.6 ns
    PASS insertion-clk-shift-slow: 2.453 ns, target 2.6 ns
    PASS skew-clk-shift-slow: 0.538 ns over 13120 sinks, limit 0.6 ns
    PASS hold-buffers: 0.46% of cell area, limit 8.0%
    PASS capture-hold-slow: worst hold 0.053 ns
    PASS capture-hold-fast: worst hold 0.006 ns

.. list-table::
   :header-rows: 1

   * - run
     - insertion, slow (ns)
     - skew, slow (ns)
     - setup WNS (ns)
     - hold (ns)
     - note
   * - c1
     - 3.992
     - 2.726
     -
     -
     - gated branches span the die
   * - c2
     - 3.385
     - 1.325
     -
     -
     - gate copies, one copy at 187 fF
   * - c3
     - 2.463
     - 0.768
     -
     -
     - spread cap, trunk steps
   * - c4
     - 2.445 func, 2.885 shift
     - 0.538 func, 0.978 shift
     - +0.032
     - +0.018
     - APB mux on a leaf
   * - c5
     - 2.453
     - 0.538
     - +0.015
     - +0.018
     - mux fed from the trunk

At the fast corner c5 gives 1.123 ns and 0.283 ns, and ``pclk`` in ``func`` 0.938 ns and 0.122 ns at the slow corner. Hold repair added 1,114 buffers (``sg13g2_buf_1``, no delay cell), and no banned cell is in the design. The setup repair stopped short of its 0.15 ns margin (``RSZ-0062``). Still open: the APB tree's root buffer drives 16 loads against the kit's fanout limit of 8, clock-pin slew at the typical corner is not measured yet, and these figures use placement parasitics.
