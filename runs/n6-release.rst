n6: the release build from an empty build folder
=================================================

Run n6 is the release build. It started in a clean checkout of 88e4747 with an empty build folder and ``make final THREADS=8`` (synthesis to the final stage). The checkout then moved to 83fef12, which differs from 88e4747 only in the closure ECO (``flow/eco.tcl``: the capture hold reserve below), the kit ECO and make's sign-off targets, so make kept every stage up to ``10_final`` by its content stamps and ran ``make signoff THREADS=8``: the closure ECO, the frozen block's own checks, and the kit half. Two things in that invocation did not run as meant:

- Its sign-off arguments were ``--release --record``, which sign-off refuses (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), so neither configuration's sign-off ran in it. The frozen block's sign-off was then run on its own in the same checkout as ``signoff run signoff/kfme.toml --release -j 6``, against the committed record of n5s.
- A sign-off of the kit trial k3 (below) showed one capacitance miss that the kit ECO's own extraction did not, so the kit half was stopped during its ECO, the ECO was given a capacitance margin (9e3dcb9), and the checkout moved to 9e3dcb9 for ``make signoff-eco THREADS=8 SIGNOFF_ARGS="--record -j 6"``, which reran only the kit stages. The frozen block's stages and checks have the same inputs at 83fef12 and 9e3dcb9.

The stages are the same as n5's up to the final stage: 6_dpl, 7_cts and 8_grt gave the same summaries line for line (for example 8_grt: -0.459 ns, TNS -9.915 ns, hold +0.027 ns, no overflow), and detailed routing again ended with no violation and 4 antenna nets before its antenna rounds. So the flow repeats exactly at 8 threads from an empty folder.

Closure ECO
-----------

The closure ECO now pads scan capture hold wherever the endpoint's functional setup keeps 0.5 ns, in place of 1.0 ns (55ff02f). On n5s the one capture miss, ``scan_in[0]`` into ``apb_reset_sync.first_stage`` at its scan input (-0.051 ns at the fast corner), had 0.957 ns of functional setup and was left alone. A session on n5s's result with the new reserve added two ``sg13g2_buf_1`` and read +0.021 ns there, with functional WNS, TNS and hold unchanged and 0.784 ns of setup left at the pin.

``11_eco.log`` of n6, in ns on the ECO's own extraction:

.. list-table::
   :header-rows: 1

   * - round
     - setup WNS after the round
     - hold WNS
     - what the round did
   * - start (10_final)
     - -0.076
     - -0.038
     - 
   * - r1
     - +0.141
     - +0.024
     - useful skew at 9 registers (33 buffers), capture hold 4 buffers at 2 endpoints (worst -0.083 to +0.022), 150 nets rerouted
   * - r2
     - +0.139
     - +0.024
     - useful skew at 1 register, 11 nets rerouted
   * - r3
     - +0.161
     - +0.024
     - useful skew at 1 register, 14 nets rerouted
   * - r4 (last)
     - +0.161
     - +0.024
     - nothing to repair, 0 nets rerouted

The stage ended with 74 instances added, no router violation, no antenna net and no net without a wire, 1,859,682 um2 of cells and 3,021 um2 of hold buffers. n5s's ECO (429b84a) had ended at +0.154 ns with one capture buffer.

Frozen block: sign-off and own checks
-------------------------------------

``signoff run signoff/kfme.toml --release -j 6`` at 83fef12 (26 minutes; the release leaves out the kit's extra DRC rules, as sign-off does for a release of over 10,000 cells)::

    PASS  electrical   19 of 19 items passed, 355 s
    PASS  slack        42 of 42 items passed, 362 s
    PASS  clocks       13 of 13 items passed, 605 s
    PASS  drc          3 of 3 items passed, 1120 s
    PASS  lvs          11 of 11 items passed, 1122 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_pair_cycles=971 synth_cells=1.8109e+05 die_area_um2=3.846e+06 core_area_um2=3.756e+06 cell_area_um2=1.8597e+06 wire_length_um=6.0795e+06 power_mw=151.1 period_ns=7.407 setup_slack_ns=0.26134 hold_slack_ns=0.039873 timed_endpoints=64794 exceptions=12 excepted_endpoints=360 max_delays_ns=27.407
    SIGNOFF PASS kfme: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every group of n5s's sign-off passed again, and record passed against n5s's figures. Hold at sign-off rose from +0.003 ns (n5s) to +0.040 ns.

The own checks of ``make signoff`` (``build/kfme/signoff_frozen.out``):

.. list-table::
   :header-rows: 1

   * - check
     - n6
     - n5s
   * - ``clk`` insertion, slow / fast (func and shift)
     - 2.494 / 1.084 ns
     - 2.491 / 1.083 ns
   * - ``clk`` skew over every sink, slow / fast
     - 0.577 / 0.205 ns (13,572 sinks in func, 13,688 in shift)
     - 0.574 / 0.205 ns
   * - ``pclk`` insertion and skew, slow
     - 1.027 ns, 0.102 ns (116 sinks)
     - 
   * - hold buffers
     - 388 cells, 2,832 um2, 0.15% of cell area
     - 0.15%
   * - capture hold, slow / fast
     - +0.154 / +0.024 ns, pass
     - +0.014 / -0.051 ns, fail
   * - utilization and floorplan
     - 67.0% placed (limit 68%), every floorplan item passes
     - 67.0%
   * - scan shift simulation of the final netlist
     - SCAN SIM PASS, 8 chains of 1,710 flops
     - pass
   * - derived corner (1.1 times wire capacitance)
     - -0.228 ns, TNS -0.660 ns, 16 endpoints (a report, the kit ECO's work list)
     - -0.228 ns, 17 endpoints

The kit's antenna deck on n6's final GDS (``make antenna-deck``, part of the own checks) gave ``PASS antenna-deck: 0 markers``. A sign-off run of DRC alone with the kit's extra rules on n6 (``signoff run signoff/kfme.toml --only drc -j 4``) was stopped after about 20 minutes, before it ended, to free memory for the kit ECO and its sign-off; the extra rules last ran clean on n5s.

Kit update: k3, k4 and k5
-------------------------

``doc/kit_update.rst`` gives the method and the results; these are the runs' own lines.

k3 is a trial of the kit ECO with rounds and buffers at weak drivers (7e11710) on n5s. ``12_kit.log``::

    kit-eco start: setup -0.228 ns, hold 0.025 ns
    kit-eco: 14 slow drivers on setup paths below 0.02 ns, 14 buffered
    kit-eco r1: 173 nets rerouted
    kit-eco r1 extracted: setup 0.015 ns, hold 0.044 ns, 0 slew or capacitance misses
    kit-eco: 1 rounds

Its sign-off (``make signoff-eco-run THREADS=5`` in a checkout of 7e11710, which still listed k2's pending rows)::

    OPEN  electrical   17 of 19 items passed, 490 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst input27674/X 300.8 fF (at most 300)
    FAIL  slack        42 of 43 items passed, 499 s
            fail pending/*: nothing fails under the pending row kfme_eco:slack: remove the row
    figures: ... setup_slack_ns=0.009674 hold_slack_ns=0.044223 ... eco_changed_cells=100

So slack was met and one capacitance miss of 0.8 fF was left that the ECO's own extraction did not show. Its own checks all passed (``make kit-checks``): 83 instances changed (0.08%), none moved, ``clk`` insertion 2.564 ns and skew 0.599 ns at the slow corner, capture hold +0.199 and +0.032 ns, scan shift simulation passed.

An earlier attempt at the same change put the buffers at weak drivers before the round's other repairs. The session keeps a net's parasitics on its driver pin, so after one buffer the weak driver still read the whole wire and the endpoint read -0.211 ns instead of -0.035 ns; that attempt's round read -0.939 ns and clocked 21 registers later on those figures. It was stopped before its detailed route, and the buffers moved to the end of the round.

k4 is the kit half of n6 at 9e3dcb9 (capacitance held to 97% of each limit). ``12_kit.log``::

    kit-eco start: setup -0.228 ns, hold 0.025 ns
    kit-eco: 103731 output pins held to 97% of their capacitance limit
    kit-eco r1 extracted: setup -0.009 ns, hold 0.046 ns, 2 slew or capacitance misses
    kit-eco r2 extracted: setup 0.024 ns, hold 0.050 ns, 2 slew or capacitance misses

The third round sized the last driver, and its final extraction read +0.024 ns and +0.050 ns with no pin over 97% of a limit (41 minutes for the stage). ``make signoff-eco THREADS=8 SIGNOFF_ARGS="--record -j 6"``::

    PASS  electrical   19 of 19 items passed, 309 s
    PASS  slack        42 of 42 items passed, 318 s
    PASS  frozen       5 of 5 items passed, 478 s
    PASS  drc          3 of 3 items passed, 3874 s
    figures: ... power_mw=155.72 period_ns=7.407 setup_slack_ns=0.02401 hold_slack_ns=0.050869 ... eco_changed_cells=108
    SIGNOFF PASS kfme_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The changed-instance count of that checkout passed (89 instances, 0.08%), but it listed two cells that kept their master and moved (``_266225_`` by 1.92 um, ``_266228_`` a row up and flipped), which the requirements forbid. Both moved in the second round, whose hold repair legalizes the whole block around its two buffers. ``scripts/kit_changes.py`` now fails on such a move (``FAIL kit-changes: 2 unchanged cells moved: _266225_ _266228_`` on k4, a pass on k3), and the ECO locks the unchanged cells during the hold and antenna repairs (3f8455c).

k5 is that ECO on a copy of n6's final layout, in a checkout of 3f8455c::

    kit-eco r1 extracted: setup 0.002 ns, hold 0.050 ns, 2 slew or capacitance misses
    kit-eco r2 extracted: setup 0.024 ns, hold 0.050 ns, 0 slew or capacitance misses
    kit-changes: 95 of 110328 instances changed (0.09%): 66 added, 0 removed, 29 resized, 0 moved
    PASS kit-changes: 0.09% of instances changed, limit 10%

Its own checks (``make kit-checks``): no banned cell, timing as in ``doc/kit_update.rst``, hold buffers 0.17%, capture hold +0.199 and +0.032 ns, scan shift simulation passed, and the clock report failed on the skew, 0.602 ns at the slow corner (``FAIL skew-clk-func-slow: 0.602 ns over 13572 sinks, limit 0.6 ns``, the same in shift). ``make clock-report`` on n6's final layout with the kit update's start extraction gives the same 0.602 ns, so the kit update, not the ECO, takes the skew over. ``make signoff-eco-run THREADS=6 SIGNOFF_ARGS="--record -j 6"`` in a checkout of 3f8455c::

    PASS  drc          3 of 3 items passed, 4068 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... cell_area_um2=1.8604e+06 wire_length_um=6.0809e+06 power_mw=155.73 period_ns=7.407 setup_slack_ns=0.023997 hold_slack_ns=0.050729 ... eco_changed_cells=112
    SIGNOFF PASS kfme_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every other group passed too (electrical, slack, frozen, clocks, LVS, IR, power, gate simulation, mutants among them). Sign-off counts 112 changed cells where the own count has 95; both are far under the goal of 11,032.

Views
-----

``make views THREADS=4`` in n6's checkout at 9e3dcb9 wrote the views of n6 (frozen) and of k4 (ECO). Read afterwards: each abstract has ``SIZE 2480.64 BY 1550.4`` and 463 pins (461 signal pins, ``VDD``, ``VSS``), each timing model 463 pins, the fast model's ``e_valid`` output delay starts at 1.189 ns (frozen) and 1.218 ns (ECO) against 2.689 and 2.755 ns in the slow model, so the fast models carry fast delays, and each GDS has the one top cell ``kfme`` with the outline as its box. The ECO views are of k4; those of k5 have not been written.
