n8, k8 and d13: the release run of release 1.1
===============================================

Release 1.1's release run is one ``make signoff THREADS=8 SIGNOFF_ARGS="--release -j 6"`` in a clean clone of 084accb with an empty build folder, started at 00:02 UTC and ended at 06:24 UTC. The clone stayed at 084accb from start to end. Run n8 is its flow to the closure ECO, k8 the kit-update ECO on n8 and d13 the decision ECO on k8. The three halves of ``make signoff`` wrote ``build/kfme/signoff_frozen.out``, ``build/kfme/signoff_kit.out`` and ``build/kfme/signoff_decision.out``.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result against the earlier run
   * - 1_synth to 10_final
     - 1_synth 127, 2_scan 10, 5_gpl 443, 6_dpl 98, 7_cts 531, 8_grt 1,158, 9_drt 3,981, 10_final 60
     - ``1_synth.v``, ``10_final.def`` and ``10_final.v`` equal n7's byte for byte (``cmp``), as do the summaries of 2_scan, 6_dpl, 7_cts and 8_grt and the chain list
   * - 11_eco (closure ECO)
     - 2,431
     - ``11_eco.def``, ``11_eco.v`` and ``11_eco.txt`` equal n7's
   * - 12_kit (kit ECO)
     - 44 for the start extraction, 2,439 for the stage
     - ``12_kit.def``, ``12_kit.v`` and ``12_kit.txt`` equal k7's
   * - 13_decision (decision ECO)
     - 13_decision_diff 89, 13_decision 8,252
     - ``13_decision.def``, ``13_decision.v`` and ``13_decision.txt`` equal d11's, every stage line (``decision-eco``) reads as d11's, and KLayout's layout comparison finds the GDS the same (the files differ only in their time stamps)

So the flow repeats exactly at 8 threads from an empty folder, through all three ECOs, and n8, k8 and d13 are n7, k7 and d11 again. The machine was otherwise lightly loaded: views checks on the earlier build's views and one ``.ci/run`` (17 minutes) ran beside the first hour of the flow.

Sign-off
--------

Each block's sign-off ran with ``--release``:

.. list-table::
   :header-rows: 1

   * - block
     - verdict
     - setup / hold (ns)
     - power (mW)
     - IR drop
     - changed cells (sign-off)
   * - ``kfme`` (n8, stage 11_eco)
     - SIGNOFF PASS, 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
     - +0.261 / +0.040
     - 151.1
     - 0.18%
     - -
   * - ``kfme_eco`` (k8, stage 12_kit)
     - SIGNOFF PASS, 31 passed; not applicable: rebuilt, levels, faults
     - +0.024 / +0.051
     - 155.7
     - 0.20%
     - 118
   * - ``kfme_decision_eco`` (d13, stage 13_decision)
     - SIGNOFF PASS, 31 passed; not applicable: rebuilt, levels, faults
     - +0.021 / +0.010
     - 157.0
     - 0.20%
     - 1,047 (908 added, 113 removed, 15 resized, 11 moved)

The frozen block's lock group did not run. Sign-off compares the locked files from the folder beside the checkout, and this clone sat in ``/var/cache``, where there is none, so the group reported ``there is no lock, so nothing was compared`` (N/A) and the verdict counts 29 groups where release 1.0's counted 30. The halves began at 02:30 and the frozen sign-off ended at 02:57. Once its result was read, at 03:08, the folder was made reachable from the clone's parent, so the two later sign-offs compared the lock (``PASS lock 1 of 1 items passed`` for ``kfme_eco`` and ``kfme_decision_eco``). ``signoff run signoff/kfme.toml --only lock`` in a second checkout of 084accb beside the locked files then gave ``PASS lock 2 of 2 items passed``. Every locked file (26) was also compared with ``cmp`` against the release clone, with no difference.

The release leaves out the kit's extra DRC rules, as sign-off does for a release of over 10,000 cells. They passed on each of these layouts in an earlier sign-off of the same layout: n7 (DRC-only run at c9cc84f), k6 (= k7, recorded at 4dd2bc6) and d11 (recorded at 9a45e94).

Own checks
----------

Every own check of the three halves passed:

- Frozen block: ``clk`` insertion 2.494 ns slow and 1.084 ns fast, skew 0.577 and 0.205 ns over every sink, in func and shift; ``pclk`` 1.027 and 0.422 ns; hold buffers 0.15%; capture hold +0.154 ns slow and +0.024 ns fast; utilization 67.0% and every floorplan item; the scan shift simulation of the final netlist (8 chains of 1,710 flops, 0 of 512 bits wrong in each); the report at 1.1 times wire capacitance (-0.228 ns, 16 endpoints, the kit ECO's work list); the kit's antenna deck on the final GDS (0 markers).
- Kit ECO: no banned cell; 101 of 110,328 instances changed (0.09%: 72 added, 29 resized, none moved); setup and hold in func, shift and capture at both corners (func +0.024 / +0.199 ns slow, +2.247 / +0.050 ns fast; shift and capture hold +0.032 ns fast); ``clk`` insertion 2.566 ns slow and 1.114 ns fast, skew 0.552 and 0.205 ns over every sink, in func and shift; ``pclk`` 1.032 and 0.423 ns; hold buffers 0.17%; capture hold +0.199 ns slow and +0.032 ns fast; the scan shift simulation of the ECO netlist (8 chains of 1,710 flops, 0 of 512 bits wrong in each).
- Decision ECO: the patch difference (``PASS decision-diff``: 22 changed pins, 122 new registers, 3 new clock gates, 467 new cells); no banned cell; 1,070 of 110,400 instances changed (0.97%: 942 added, 113 removed, 15 resized, none moved), the same list as d11's; setup and hold in func, shift and capture at both corners (func +0.021 / +0.193 ns slow, +2.212 / +0.051 ns fast; shift and capture hold +0.156 ns slow, +0.024 ns fast); ``clk`` insertion 2.588 ns slow and 1.124 ns fast, skew 0.569 and 0.210 ns over every sink, in func and shift; ``pclk`` 1.313 and 0.528 ns, skew 0.288 and 0.121 ns; hold buffers 0.19%; capture hold +0.156 ns slow and +0.024 ns fast; utilization 67.4% and every floorplan item, chains of 1,726 (two) and 1,725 (six) flops; the scan shift simulation of the ECO netlist (0 of 512 bits wrong in each chain); the four-state reset simulation of the patched RTL.

Views
-----

After ``make signoff`` had ended, ``make views-decision THREADS=8`` in the same clone wrote d13's views (06:24 to 06:30). The abstract, both timing models, both SDC files and the netlist equal d11's byte for byte, the three SPEF files differ only in their date line, and the GDS is the stage's GDS, which KLayout finds the same as d11's. So the checks of d11's views in the integration notes (section Views) hold for the release's. The views of n8 and k8 were not written again, since their layouts are n7's and k7's.

Noticed in the clone: the decision ECO's incremental global route wrote its congestion report twice (03:43 and 05:01, 17,576 bytes each) into the checkout's top folder under a name of unprintable bytes, since ``global_route -end_incremental`` in ``flow/eco_repair.tcl`` is given no report file. Each lists the same 77 global-route cells with an overflow of 1, all within 151 by 115 um of the southwest corner, where the APB registers and the new ``DECISION`` logic sit. Detailed routing then ended with 0 violations there. The stage script was left as it is, so that it stays the one that made d11.
