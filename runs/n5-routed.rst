n5: the flow after n2's faults, routed and taken through the closure ECO
========================================================================

Run n5 is the whole flow of 1813ac5 from synthesis to the final stage (RTL of s4, the trunk and H-tree of n3, the fixes of n2's faults: ties that drive ports keep their nets, an unclocked sink is reconnected after the tree, no non-default rule on the trunk, banks 5 um apart). Its closure ECO ran at c00efcd. Everything ran at 8 threads with ``make``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - TNS (ns)
     - hold (ns)
     - other
     - time (s)
   * - 6_dpl
     - -1.210
     - -9.65
     - -0.126
     - 1,692,436 um2, 63% utilization
     - 100
   * - 7_cts
     - +0.142
     - 0
     - +0.043
     - 1,851,904 um2, 3,288 gate copies
     - 453
   * - 8_grt
     - -0.459
     - -9.92
     - +0.027
     - no overflow; -0.726 ns (TNS -75.7 ns) at 1.1 times wire capacitance
     - 1,194
   * - 9_drt
     - 
     - 
     - 
     - no router violation, 4 antenna nets before the stage's two antenna rounds
     - 3,709
   * - 10_final, extracted
     - -0.076
     - 
     - -0.038
     - 
     - 57
   * - 11_eco, extracted
     - -0.024
     - -0.024
     - +0.024
     - 114 nets rerouted, no antenna net, 1,859,401 um2, 3,021 um2 of hold buffers
     - 2,641

Against n4 (-0.430 ns at global route, -0.138 ns on the final extraction), global route and the final stage are about 0.03 and 0.06 ns better, and the ECO now reaches what its own repair reads (run e6). The worst paths at global route are the interpolator's diagonal filters, 38 cells from ``luma_interp.h1`` to ``diagonal_inner``, launched at 2.300 ns and captured at 2.061 ns::

    luma_interp.h1[7][1]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)      2.300
    ...
    luma_interp.diagonal_inner[3][17]$_DFF_P_/D             9.495   data arrival time
                                     -0.459   slack (VIOLATED)

Sizing alone took the ECO from -0.076 to -0.018 ns in its first round and no further, at ``diagonal_outer[5][15]`` and at ``mt_wen`` to ``mem_test.ref_test_en[0]``.

Sign-off of the ECO result, in part
-----------------------------------

``signoff run --only structure,sdc,constrained,clocks,electrical,slack,routing,antenna`` on the ECO result at c00efcd:

- structure, sdc, constrained and antenna pass, and fail only on their rows in ``signoff/pending`` from n2r, which nothing fails under now: the constant-output ports are all there, no register is unclocked, and the bus ports have their drivers and loads. So the sdc group's missing drivers and loads on n2r followed from its destroyed ports.
- clocks (port registers within 0.5 ns of the mean, clock-pin slew) and electrical pass.
- slack: setup -0.009 ns at the slow corner, one endpoint (``mt_wen`` to ``mem_test.ref_test_en[0]``), and hold +0.002 ns.
- routing: 21 of 110,234 signal nets open, for example ``_134966_`` (``_210198_/A`` does not reach ``_210167_/Y``).

The 21 nets had their wires in the third round's database and none in the result. The fourth round's setup repair tried moves and took them all back (0 resized), so no net's pins changed and the round skipped its detailed route. Its incremental global route still rerouted the 66 nets that the trial moves had made dirty (``GRT-0014 Routed nets: 66``) and took their wires away. Both ECOs now route whenever a net is left without a wire and stop if one remains (``flow/wires.tcl``, 429b84a). The check finds none on n5's final stage and the 21 on its ECO result, and sign-off's routing group (``--only routing``) passes on the final stage.

n5s: the closure ECO with useful skew
-------------------------------------

Sizing cannot shorten the diagonal filters, but their capture registers are clocked early, and on e6's result they kept 4.9 ns on the paths that they launch and 0.46 ns of hold. After the sizing of each round but the last, ``flow/skew.tcl`` now clocks a register that is still within the 0.15 ns margin later by one ``sg13g2_buf_1`` at its clock pin at a time, up to two a round, as long as the paths that it launches and its hold keep 0.15 ns after a step of 0.15 ns. Each delayed flop also gets one more ``sg13g2_buf_1`` on its scan input than on its clock, since a later clock shortens the hold of the shift path by the same amount, and shift has over 20 ns of setup to spare.

A trial on e6's result at 1.1 times wire capacitance showed a trap of the incremental timer: after the clock buffers ``sta::worst_slack`` read -3.094 ns (TNS -8.846 ns), while no path below -0.2 ns could be found and a new session read -0.177 ns (TNS -2.742 ns). ``sta::arrivals_invalid`` after the buffers gives -0.177 ns in the same session. ``sta::network_changed`` instead left every slack infinite.

n5s is the ECO of 429b84a on n5's final stage, in a build folder of its own, at 8 threads. It took about 45 minutes::

    before: setup WNS -0.076 ns, hold WNS -0.038 ns
    skew: 9 register endpoints below 0.15 ns, 9 clocked later, 33 buffers
    eco r1: setup WNS 0.141 ns, hold WNS 0.024 ns
    skew: 1 register endpoints below 0.15 ns, 1 clocked later, 3 buffers
    eco r2: setup WNS 0.141 ns, hold WNS 0.024 ns
    skew: 1 register endpoints below 0.15 ns, 1 clocked later, 3 buffers
    eco r3: setup WNS 0.154 ns, hold WNS 0.024 ns

The rounds' detailed routes found 164, 26 and 45 nets without a wire where 146, 11 and 12 nets had changed pins, so the incremental global route took wires from about as many nets again as the repair touched. The result has no router violation, no antenna net and no net without a wire, 1,859,658 um2 of cells (3,000 um2 of hold buffers) and 110,325 instances without fill.

Sign-off of n5s
---------------

Every row of the frozen block was first taken out of ``signoff/pending``, since a first sign-off of n5s (started at 948a3fd and stopped before its DRC) had passed every other group with nothing failing under them. The sign-off then ran in a checkout of a7debf6 as ``make signoff-run SIGNOFF_ARGS="--record -j 7"``, in about 75 minutes beside the kit ECO and its sign-off::

    PASS  slack        42 of 42 items passed, 332 s
    PASS  clocks       13 of 13 items passed, 715 s
    PASS  lvs          11 of 11 items passed, 977 s
    PASS  drc          3 of 3 items passed, 4291 s
    figures: ... power_mw=151.1 period_ns=7.407 setup_slack_ns=0.26146 hold_slack_ns=0.003008 timed_endpoints=64794 ...
    SIGNOFF PASS kfme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off reads 0.107 ns more setup slack than the ECO's own extraction (+0.154 ns). Static IR drop is 0.18% on each rail.

The own checks on the final layout (``make -k final-checks``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock report
     - ``clk`` insertion 2.491 ns slow, 1.083 ns fast, skew 0.574 ns and 0.205 ns, func and shift; the latest sink is ``luma_interp.diagonal_inner[4][17]``, one of the registers that useful skew clocks later
   * - hold buffers
     - 0.15% of cell area
   * - capture hold
     - +0.014 ns slow; -0.051 ns fast on ``scan_in[0]`` to ``apb_reset_sync.first_stage`` (SCD), which the capture repair left alone since its functional setup is 0.957 ns, under the repair's 1.0 ns floor
   * - floorplan and utilization
     - every item passes, 67.0% placed, 53.7% at the start
   * - scan shift simulation
     - passes, 8 chains of 1,710 flops
   * - 1.1 times wire capacitance (the kit update's work list)
     - setup -0.228 ns, TNS -0.729 ns, 17 endpoints
   * - the kit's antenna deck on the final GDS
     - 0 markers

The capture hold miss is the one open item of the frozen block.
