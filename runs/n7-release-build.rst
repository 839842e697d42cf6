n7 and k7: the release build, and the kit ECO k6 before it
==========================================================

Run n7 is the release build of release 1.0, and k7 is its kit-update ECO. They were made in one clean clone with one build folder, empty at the start, at three commits whose stage inputs are the same:

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - stages run
     - time
   * - ``make final THREADS=8``
     - 8eab33d
     - 1_synth to 10_final
     - 1_synth 117 s, 5_gpl 374 s, 6_dpl 84 s, 7_cts 357 s, 8_grt 1,013 s, 9_drt 3,329 s, 10_final 52 s
   * - ``make eco THREADS=8``
     - 4dd2bc6
     - 11_eco (the closure ECO)
     - 2,467 s
   * - ``make signoff THREADS=8 SIGNOFF_ARGS="--release -j 6"``
     - c9cc84f
     - the frozen block's sign-off and own checks, beside the derived kit, 12_kit (the kit ECO, 2,253 s), its sign-off and own checks
     - 79 minutes (04:00 to 05:19 UTC), the two halves side by side

The clone moved from commit to commit as each landed: 4dd2bc6 changed the kit ECO and moved the procedures that the two ECOs shared into ``flow/eco_lib.tcl`` (an input of 11_eco, whose result had to be the same), and c9cc84f added the kit ECO's record and emptied ``signoff/pending``. make kept every earlier stage by its content stamps at each move. The first six stages gave the same summaries as n6 line for line, and the results are the same files byte for byte: ``10_final.def`` and ``11_eco.def`` and ``11_eco.v`` equal n6's (``cmp``), and the closure ECO's summary (``11_eco.txt``) reads as n6's: setup -0.076 to +0.161 ns, hold -0.038 to +0.024 ns, 4 capture hold buffers, 3,021 um2 of hold buffers. So the procedures moved into ``flow/eco_lib.tcl`` left the closure ECO's result unchanged, and the flow repeats exactly at 8 threads from an empty folder.

Kit update: k6 on a copy of n6
------------------------------

k5's only miss was the clock skew, 0.602 ns at the slow corner against 0.6 ns, which n6 already reads on the derived kit's extraction before the ECO. A session on k5's layout and extraction (slow corner alone, latencies as the clock report takes them) listed the two ends of the spread:

.. list-table::
   :header-rows: 1

   * - sink
     - latency (ns)
     - what it has
   * - ``ref_store.bank[3]`` ``A_CLK`` (earliest)
     - 1.964
     - outputs 1.271 ns of setup (slow); inputs 0.480 ns of hold slow, 0.099 ns fast
   * - ``decision.satd_queue[7][13]`` (earliest register)
     - 2.015
     - 
   * - ``luma_interp.diagonal_outer[5][15]`` (second latest)
     - 2.556
     - 0.359 ns of setup at D
   * - ``luma_interp.diagonal_inner[4][17]`` (latest)
     - 2.567
     - 0.092 ns of setup at D (useful skew by the closure ECO)

So one SRAM clock pin sat alone 50 ps below every other sink, with setup to spare on its outputs, while the latest registers need their useful skew for setup. 4dd2bc6 lists the SRAM clock pins more than 0.57 ns below the latest sink on the start extraction (slow corner alone) and taps each later by ``sg13g2_buf_1`` stages at the pin in the first round, while its outputs keep 0.3 ns of setup; the hold repair that follows pads its inputs. The same commit moves the procedures that the closure and kit ECOs held as near copies into ``flow/eco_lib.tcl``.

k6 is that ECO on a copy of n6's final layout (``make kit-eco KIT_DB=build/kfme/n6_11_eco.odb THREADS=8``, in a worktree with the content of 4dd2bc6). ``12_kit.log`` and the stage's lines::

    kit-clock: latest sink luma_interp.diagonal_inner[4][17]$_DFF_P_/CLK at 2.567 ns, 1 SRAM clock pins more than 0.570 ns earlier
    kit-eco start: setup -0.228 ns, hold 0.025 ns
    kit-clock: ref_store.bank\[3\].sram.macro A_CLK later by 0.104 ns in 1 stages (0.032 ns asked)
    kit-eco r1 extracted: setup 0.001 ns, hold 0.047 ns, 2 pins over a slew or capacitance limit
    kit-eco r2 extracted: setup 0.024 ns, hold 0.050 ns, 0 pins over a slew or capacitance limit
    kit-changes: 101 of 110328 instances changed (0.09%): 72 added, 0 removed, 29 resized, 0 moved

The one stage moved ``bank[3]`` by about three times what was asked, since an ``sg13g2_buf_1`` driving the SRAM clock pin takes about 0.1 ns at the slow corner; that is within the 0.3 ns guard on its outputs. Its own checks (``make kit-checks KIT_DB=build/kfme/n6_11_eco.odb THREADS=8``) all pass::

    PASS kit-banned: no banned cell in build/kfme/12_kit.v
    PASS kit-changes: 0.09% of instances changed, limit 10%
    PASS insertion-clk-func-slow: 2.566 ns, target 2.6 ns
    PASS skew-clk-func-slow: 0.552 ns over 13572 sinks, limit 0.6 ns
    PASS skew-clk-func-fast: 0.205 ns over 13572 sinks, limit 0.6 ns
    PASS skew-clk-shift-slow: 0.552 ns over 13688 sinks, limit 0.6 ns
    PASS hold-buffers: 0.17% of cell area, limit 8.0%
    PASS capture-hold-slow: worst hold 0.199 ns
    PASS capture-hold-fast: worst hold 0.032 ns
    SCAN SIM PASS

(The first scan simulation in that folder stopped with ``SCAN SIM FAIL no chain list build/kfme/scan_chains.txt``, since the copy held only n6's final layout; with n6's chain list copied in, ``make scan-sim`` on the ECO netlist passed.) The clock report now reads the earliest sink at 2.014 ns (``decision.satd_queue[7][13]``), the SRAM pins at 2.033 to 2.077 ns and the latest at 2.566 ns. ``make signoff-eco-run THREADS=8 SIGNOFF_ARGS="--record -j 6"`` in a checkout of 4dd2bc6::

    PASS  electrical   19 of 19 items passed, 306 s
    PASS  slack        42 of 42 items passed, 311 s
    PASS  frozen       5 of 5 items passed, 526 s
    PASS  clocks       13 of 13 items passed, 531 s
    PASS  lvs          11 of 11 items passed, 918 s
    PASS  drc          3 of 3 items passed, 4439 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... cell_area_um2=1.8604e+06 wire_length_um=6.0811e+06 power_mw=155.73 period_ns=7.407 setup_slack_ns=0.023802 hold_slack_ns=0.05073 ... eco_changed_cells=118
    SIGNOFF PASS kfme_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures are the record in ``runs/signoff.csv`` (c9cc84f), against which the release run below compares the ECO block.

Frozen block n7: sign-off and own checks
----------------------------------------

``signoff run signoff/kfme.toml --release -j 6`` (in ``make signoff``; ``build/kfme/signoff.log``)::

    PASS  electrical   19 of 19 items passed, 257 s
    PASS  slack        42 of 42 items passed, 258 s
    PASS  clocks       13 of 13 items passed, 527 s
    PASS  power        4 of 4 items passed, 1030 s
    PASS  lvs          11 of 11 items passed, 1209 s
    PASS  drc          3 of 3 items passed, 1236 s
    PASS  ir           2 of 2 items passed, 1325 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_pair_cycles=971 synth_cells=1.8109e+05 die_area_um2=3.846e+06 core_area_um2=3.756e+06 cell_area_um2=1.8597e+06 wire_length_um=6.0795e+06 power_mw=151.1 period_ns=7.407 setup_slack_ns=0.26134 hold_slack_ns=0.039873 timed_endpoints=64794 exceptions=12 excepted_endpoints=360 max_delays_ns=27.407
    SIGNOFF PASS kfme: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other groups passed too (lock, design, size, structure, crossings, parasitics, corners, placement, antenna, bench, equivalence, grid, constrained, exceptions, sdc, routing, coverage, macros, gate simulation, mutants, rtl, goals). The figures are n6's, as the layout is.

The own checks (``build/kfme/signoff_frozen.out``) all pass: ``clk`` insertion 2.494 ns slow and 1.084 ns fast, skew 0.577 and 0.205 ns over every sink, in func and shift; ``pclk`` 1.027 and 0.422 ns; hold buffers 388 cells, 2,832 um2, 0.15% of the cell area; capture hold +0.154 ns slow and +0.024 ns fast; utilization 67.0% placed (at most 68%) and every floorplan item; the scan shift simulation of the final netlist (8 chains of 1,710 flops, 0 of 512 bits wrong in each); the report at 1.1 times wire capacitance (-0.228 ns, TNS -0.660 ns, 16 endpoints, the kit ECO's work list); and the kit's antenna deck on the final GDS (``PASS antenna-deck: 0 markers``).

The release leaves out the kit's extra DRC rules. They ran on n7 in a sign-off run of DRC alone, started beside the release run once the frozen half's sign-off had ended (``signoff run signoff/kfme.toml --only drc -j 4 --out build/signoff-drc``; its processes were given the highest OOM score, so that the release run would keep its memory if the machine ran short; it did not)::

    PASS  drc          3 of 3 items passed, 3883 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL kfme (not signed off): 1 passed; not run: ...

So n6's layout, which the release sign-off of the session before left without the extra rules, is now clean under them too.

ECO block k7: sign-off and own checks
-------------------------------------

The kit ECO in ``make signoff`` (``build/kfme/12_kit.log``) repeated k6 line for line (``kit-clock: ref_store.bank\[3\].sram.macro A_CLK later by 0.104 ns in 1 stages (0.032 ns asked)``, then the same two rounds), and its result is k6's: ``12_kit.txt`` reads the same, and ``12_kit.def`` and ``12_kit.v`` equal k6's (``cmp``). ``signoff run signoff/kfme_eco.toml -j 8 --out build/signoff-eco --release -j 6`` (``build/kfme/signoff_eco.log``)::

    PASS  electrical   19 of 19 items passed, 339 s
    PASS  slack        42 of 42 items passed, 346 s
    PASS  frozen       5 of 5 items passed, 532 s
    PASS  clocks       13 of 13 items passed, 598 s
    PASS  power        4 of 4 items passed, 1006 s
    PASS  lvs          11 of 11 items passed, 1339 s
    PASS  ir           2 of 2 items passed, 1425 s
    PASS  drc          3 of 3 items passed, 1621 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_pair_cycles=971 synth_cells=1.8109e+05 die_area_um2=3.846e+06 core_area_um2=3.756e+06 cell_area_um2=1.8604e+06 wire_length_um=6.0811e+06 power_mw=155.73 period_ns=7.407 setup_slack_ns=0.023802 hold_slack_ns=0.05073 timed_endpoints=64794 exceptions=12 excepted_endpoints=360 max_delays_ns=27.407 eco_changed_cells=118
    SIGNOFF PASS kfme_eco: 31 passed; not applicable: rebuilt, levels, faults

The own checks (``build/kfme/signoff_kit.out``) all pass::

    PASS kit-banned: no banned cell in build/kfme/12_kit.v
    kit-changes: 101 of 110328 instances changed (0.09%): 72 added, 0 removed, 29 resized, 0 moved; list in build/kfme/12_kit_changes.txt
    PASS kit-changes: 0.09% of instances changed, limit 10%
    kit-timing func slow: setup 0.024 ns (0 endpoints below zero), hold 0.199 ns (0 endpoints below zero)
    kit-timing func fast: setup 2.247 ns (0 endpoints below zero), hold 0.050 ns (0 endpoints below zero)
    kit-timing shift slow: setup 23.189 ns (0 endpoints below zero), hold 0.199 ns (0 endpoints below zero)
    kit-timing shift fast: setup 26.731 ns (0 endpoints below zero), hold 0.032 ns (0 endpoints below zero)
    kit-timing capture slow: setup 23.189 ns (0 endpoints below zero), hold 0.199 ns (0 endpoints below zero)
    kit-timing capture fast: setup 26.731 ns (0 endpoints below zero), hold 0.032 ns (0 endpoints below zero)
    PASS insertion-clk-func-slow: 2.566 ns, target 2.6 ns
    PASS skew-clk-func-slow: 0.552 ns over 13572 sinks, limit 0.6 ns
    PASS insertion-clk-func-fast: 1.114 ns, target 2.6 ns
    PASS skew-clk-func-fast: 0.205 ns over 13572 sinks, limit 0.6 ns
    PASS skew-clk-shift-slow: 0.552 ns over 13688 sinks, limit 0.6 ns
    PASS skew-clk-shift-fast: 0.205 ns over 13688 sinks, limit 0.6 ns
    PASS hold-buffers: 0.17% of cell area, limit 8.0%
    PASS capture-hold-slow: worst hold 0.199 ns
    PASS capture-hold-fast: worst hold 0.032 ns
    SCAN SIM PASS

(``pclk``: 1.032 ns and 0.101 ns slow, 0.423 and 0.045 ns fast; hold buffers 426 cells, 3,108 um2.) ``make signoff`` ended with status 0.

Views
-----

``make views THREADS=8`` in the same checkout after ``make signoff`` (7 minutes) wrote the views of n7 (``build/kfme/views/frozen``) and k7 (``build/kfme/views/eco``). Read afterwards: each abstract has ``SIZE 2480.64 BY 1550.4`` and 463 pins, each timing model 463 pins, the fast model's ``e_valid`` output delay starts at 1.189 ns (n7) and 1.219 ns (k7) against 2.689 and 2.756 ns in the slow model, each GDS has the one top cell ``kfme`` with the box (0,0; 2480.64,1550.4), and the functional SDC takes the ``clk`` ports from ``decision.total[1][9]`` (n7) and ``chroma.engine[1].sum_last`` (k7).

k7b: the shared clock sinks
---------------------------

After the release run, a reading of the change found the kit ECO's SRAM clock list walking the clock sinks and computing their latency with a copy of the own clock report's loop. Both now call ``clock_sinks`` in ``flow/clock_sinks.tcl`` (16478db), which is an input of the kit stage. With it, ``make clock-report`` on n7's final layout gave its four logs (func and shift, slow and fast) line for line as before, and on k5's layout it still fails as before (``FAIL skew-clk-func-slow: 0.602 ns over 13572 sinks, limit 0.6 ns``). ``make kit-eco THREADS=8`` then reran the kit stage on n7 in the release build folder (k7b, 2,370 s): its SRAM clock list, ``12_kit.txt``, ``12_kit.def`` and ``12_kit.v`` equal k7's byte for byte, and ``make clock-report`` on it gives k7's logs line for line. Its sign-off was not run again, since it reads the same files. The layout picture in the README is drawn from k6's database (``make picture PICTURE_DB=.../12_kit.odb``), which is the same layout.

