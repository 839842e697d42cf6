e6: closure ECO on fully annotated parasitics, on n4's routed layout
====================================================================

The closure ECO of n2 did not converge. Each round's repair reached about -0.16 ns on its own estimate, and each extraction after the reroute gave back 0.35 to 0.45 ns (-0.454 ns before, -0.498 ns after four rounds). Trial e6 looked for the cause on n4's routed layout and ran the ECO again there with the fixes.

Cause
-----

Reading n4's final SPEF printed STA-1652 over a thousand times, for example::

    [WARNING STA-1652] .../10_final_slow.spef line 1426887, pin clk_balance44635:8 not found.

92 nets had the name of an instance (``insert_buffer`` numbers buffers and nets from one counter), so the SPEF reader took the inner nodes of such a net for pins of that instance. ``report_parasitic_annotation`` gave 255 drivers without parasitics and 77 with part of them. After renaming those nets and extracting again, the 77 were fully annotated. The 255 left are unread input ports and the tree's dummy loads, which drive no wire. The worst slack on the renamed layout's extraction was -0.122 ns (TNS -0.156 ns), against -0.138 ns before.

The repair then read too well for a second reason. Starting from the renamed layout, we ran the setup repair twice::

    repair with pin swaps:    4 swaps, 2 resized, WNS -0.122 -> +0.061 ns, 8 drivers partly annotated after it
    repair without pin swaps: 3 resized,          WNS -0.122 -> -0.003 ns, every driver annotated

A pin swap moves a net to a pin that its SPEF does not name, so the net is timed without part of its wire. On n2 the repair made 78 to 80 swaps a round, which fits the loss that each extraction showed.

Fixes (1813ac5, a323d3d, c00efcd)
---------------------------------

- ``flow/names.tcl`` renames every net that shares an instance's name before each netlist and extraction: in the final stage, in each ECO round and at the end of the closure and kit ECOs.
- Both ECOs repair setup by sizing alone (``-skip_pin_swap``). The closure ECO's setup margin is now 0.15 ns, the plan's reserve for the kit update.
- Each closure ECO round's layout is written and extracted in a session of its own (``flow/extract.tcl``). The kit ECO had stopped in detailed routing after an extraction in its own session (DRT-1010, run k1). A first attempt of e6, whose start database had been written after an extraction, stopped the same way (DRT-1010 on nets in the east of the core, such as ``e_data[13]``), so we take extraction in the same session as unsafe. The rounds of e6 below still extracted in the ECO's session, and did not hit it.

Result
------

e6 ran ``flow/eco.tcl`` of bbbed04 (names and no pin swaps, round extraction still in the session) at 6 threads on n4's final layout with the nets renamed and extracted again. It took about 80 minutes.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ns)
     - hold WNS (ns)
     - work
   * - start (renamed, extracted)
     - -0.122
     - -0.048
     - 
   * - round 1, extracted
     - +0.002
     - -0.016
     - 11 resized, 31 hold buffers, 2 drive buffers, 130 nets rerouted, 2 antenna nets
   * - round 2, extracted
     - +0.043
     - -0.010
     - 2 hold buffers, 24 nets rerouted, 1 antenna net
   * - round 3, extracted
     - +0.043
     - +0.010
     - 1 resized, 33 hold buffers, 68 nets rerouted
   * - round 4, final extraction
     - +0.043
     - +0.023
     - 2 hold buffers, 4 nets rerouted

Each round's estimate now holds after extraction (round 1: -0.003 ns estimated, +0.002 ns extracted). The repair by sizing alone stops short of the 0.15 ns margin, at 4 to 10 endpoints of the interpolator's diagonal filters within it. The layout ends with no router violation and no antenna net, 107 instances added, 3,672 um2 of hold buffers, and 11 capture hold buffers. n4 keeps n2's faults (destroyed constant-output ports, an unclocked gate copy, open clock nets), so e6 was not signed off. It served only to judge the ECO.
