a2: diodes at the SRAMs' edges, runs n10 and r5
================================================

The layouts built from a clean checkout at 0de4b66 passed sign-off's antenna check, and a count on their GDS with the SRAMs' own metal and gates, in which a diode or driver counts on a layer only where the metal up to that layer joins it, found nets into SRAM address pins over the technology LEF's ratio limit of 200: on the frozen flow's ``11_eco.gds`` ``ref_store.bank[1]`` ``A_ADDR[4]`` (255, Metal3), ``A_ADDR[5]`` (253, Metal3) and ``ref_store.bank[4]`` ``A_ADDR[4]`` (235, Metal2), and on release 1.2's ``12_kit.gds`` ``ref_store.bank[0]`` ``A_ADDR[6]`` (221, Metal3). Those layouts are not on this machine, so that count was not repeated on them here.

Changes
-------

- ``flow/diodes.tcl`` (c7e15b4, 409e275, 3ad2ae9): an ``sg13g2_antennanp`` beside each SRAM signal input and each gate input that an SRAM output drives, where no diode of the pin's net stands within reach (40 um of a macro pin, 20 um of a gate pin) and none was put there for the pin. A new diode goes to the nearest free site within the reach, else within twice it, else beside the pin for detailed placement to make room; each keeps the pin that it serves as a property, and one whose net has lost its macro pin is removed. The global-route stage calls it before the first route and in each incremental route, the closure and kit-update ECOs in each round ahead of legalization. Tied inputs (1,456, their tie cells shared within 20 um bins) and the eight SRAM clock pins take none (reasons in the file and in the plan, Antennas).
- ``make antenna-strict`` (``mk/antenna.mk``): the kit's antenna deck with three substitutions in a run-time copy (a diode or driver counts on a layer's check only where the metal up to that layer joins it, and the deck's separate ratio with a diode is dropped), on the final GDS. A metal marker at a ratio of at most 220 stands and is listed; any other marker fails, as does a substitution that does not take, a missing report or rule, or a ratio that cannot be read. It runs in the frozen block's final checks and in the kit ECOs' checks. ``make antenna-strict-cases`` draws four small layouts (``scripts/antenna_case.py``) and runs the target on each, in the landing checks: a gate with a Metal1 ratio of 240 fails (7 markers, Metal1 to TopMetal2), 210 warns (the markers stand), 100 passes, and 240 with a diode on the plate passes.

The first form put each diode in the nearest row at its pin and left the site to legalization. On release 1.2's global route the hold buffers that move beside the SRAM data pins filled those rows, legalization took diodes up to tens of microns away, and each later call added more: 1,583 diodes at the end of the stage where the first call had put 984, setup -0.916 ns against r4's -0.552 ns there. The second form (409e275) went straight to free sites and stopped the stage where none was free within twice the reach: 29 gate pins on r5's tree-stage placement. The first starts (n10s and r5s in the run table, c7e15b4) ended the global-route stage and were stopped in detailed routing; the second (409e275) stopped in the global-route stage with that error, on both builds. The stage then ran again at 3ad2ae9.

Runs
----

Both builds started from an empty build folder (``build`` linked to a new folder under /var/cache) in a work tree, at 8 threads each, side by side: the frozen flow (n10, ``make eco THREADS=8``) and release 1.2 (r5, its make line of ``mk/r12.mk`` with target ``kit-eco``). Stages 1 to 7 ran at 0de4b66 (no input of theirs changed since), the global route on at 3ad2ae9.

n10, the frozen flow:

- 7_cts: +0.142 ns, hold +0.043 ns, 1,851,904 um2 (450 s).
- 8_grt (555 s): 524 diodes at macro inputs and 448 at gates (5 beyond the reach, none left to legalization), then 2 and 1 more in the incremental routes; 973 in all. -0.457 ns, TNS -10.583 ns, hold +0.048 ns, no overflow, 1,862,371 um2 (n6's global route: -0.459 ns, -9.915 ns, +0.027 ns).
- 9_drt (3,900 s): 0 violations, 1 antenna net left after two antenna rounds (``mem_test.test_wdata[11]``'s D input, Metal2 ratio 279, a register of the SRAM test port, not an SRAM pin).
- 11_eco (4,890 s): four rounds, three antenna rounds, no diode added by its rounds; setup -0.285 to -0.016 ns (TNS -0.016 ns) and hold -0.017 to +0.024 ns on its own extraction, 0 violations, 0 antenna nets, 1,864,494 um2 (67.2% placed). The one endpoint under zero is ``mem_test.ref_test_en[0]`` from the input ``mt_wen``, whose last gate (``sg13g2_nor3_2``) drives 0.208 pF with 2.04 ns of slew; n7's closure ECO had ended at +0.161 ns.

r5, release 1.2:

- 7_cts: +0.134 ns, hold +0.040 ns, 1,931,153 um2, r4's summary line for line (522 s).
- 8_grt (1,247 s): 525 diodes at macro inputs and 448 at gates (151 beyond the reach, 29 left to legalization), then 3 and 2 more; 978 in all. -0.546 ns, TNS -13.196 ns, hold -0.010 ns, no overflow, 1,945,931 um2 (r4: -0.552 ns, -12.880 ns, -0.028 ns, 1,940,408 um2).
- 9_drt (4,689 s): 0 violations, 1 antenna net left after two antenna rounds.
- 11_eco (2,305 s): three rounds, one antenna round, no diode added; -0.816 to +0.039 ns, hold +0.026 ns, 0 violations, 0 antenna nets, 1,948,217 um2.
- 12_kit (2,215 s): start -0.239 ns and hold +0.021 ns in the derived kit; 40 early leaves lifted, one SRAM clock tapped later, two rounds, no diode added; +0.022 ns, hold +0.050 ns, 0 violations, 0 antenna nets. ``make kit-changes``: 161 of 114,511 instances changed (0.14%; 120 added, 41 resized, none moved).

The strict deck on the frozen flow's ``10_final.gds`` (before the closure ECO, 1,565 s) found no marker at an SRAM pin: two markers at ratio 280 (Metal2 and up) at ``mem_test.test_wdata[11]``'s D input, the antenna net that ``check_antennas`` also reported there and the closure ECO repaired, and two at ratio 201.3 (Metal3 and up) at ``_327311_`` (``sg13g2_a22oi_1``), which stand under 220.

Checks on the final layouts
---------------------------

The strict count (``make antenna-strict``, 2 threads, run by hand beside the final checks, each about 26 minutes) on the final GDS:

::

    antenna-strict: build/kfme_r12/12_kit.gds, 2 threads
    PASS antenna-strict: 0 markers over 220

    antenna-strict: build/kfme/11_eco.gds, 2 threads
    WARN antenna-strict: 0 markers over 220 (Ant.b_Metal3 2, Ant.b_Metal4 2, Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2); 10 standing at or under 220
      standing: Ant.b_Metal3 ratio 201.3   (and the same on Metal4 to TopMetal2, twice each)

The ten standing markers are the two gate fingers of ``_327311_`` (``sg13g2_a22oi_1``, at (2,168.7, 883.5) um, far from any SRAM) at a ratio of 201.3 from Metal3 up, which ``check_antennas`` does not report. No marker stands at an SRAM pin or at a gate that an SRAM drives on either layout. The kit's deck as shipped (``make antenna-deck``) gives 0 markers on n10's ``11_eco.gds``, and sign-off's antenna group passes on both.

n10's final checks (``make final-checks`` at 361c728): the clock report fails as the frozen block's clock with OCV did before (2.730 ns of insertion and 0.856 ns of skew at the slow corner in func and shift, from ``ref_store.bank[3]``'s ``A_CLK`` to ``luma_interp.diagonal_inner[4][17]``; fast 1.181 / 0.329 ns; ``signoff/pending``, frozen-clock-ocv); hold buffers 0.15%; capture hold +0.160 ns slow and +0.024 ns fast; the floorplan check passes every item (67.2% placed, 1,864,494 um2); the scan shift simulation of the final netlist passes all eight chains of 1,710 flops; the report at 1.1 times wire capacitance reads -0.219 ns (28 endpoints), the kit ECO's work list.

n10's sign-off (``make signoff-run SIGNOFF_ARGS="-j 6"``): 25 groups passed (lock, design, size, structure, bench, placement, antenna, crossings, equiv, coverage, electrical, grid, parasitics, corners, exceptions, constrained, clocks, sdc, power, macros, LVS, IR drop, routing, gate simulation) and slack failed on one endpoint::

    FAIL  slack        41 of 42 items passed, 335 s
            fail setup/func/slow_1p08V_125C: -0.01443 ns (at least 0), mt_wen to mem_test.ref_test_en[0]$_DFF_PN0_/D; 1 of 31223 endpoints miss, by 0.01443 ns in all

The run was then stopped by the machine's memory limit (the kernel ended its process at 11.5 GB while release 1.2's sign-off, two DRC decks and four antenna decks ran beside it), before its DRC, mutants, rtl, activity, goals and record groups had ended; those did not run on n10. The kit-update ECO of the frozen flow (``kfme_eco``) was not run on n10.

r5's checks (``make r12-final-checks`` with release 1.2's variables): no banned cell; 0.14% of instances changed; own timing in the derived kit: func +0.022 ns setup (slow) and +0.050 ns hold (fast), shift and capture hold -0.006 ns at the fast corner (one endpoint); the clock report fails on insertion, 2.721 ns late at ``src_store.slot[0].sram.rdata[31]`` at the slow corner in func and shift (skew 0.571 ns passes; fast 1.273 / 0.289 ns; ``pclk`` 1.245 / 0.204 ns); hold buffers 0.49%; capture hold +0.109 ns slow and -0.006 ns fast (fails).

r5's sign-off (``signoff run signoff/kfme_r12.toml -j 6``) was run from the work tree, where the lock group found no locked files to compare (N/A); slack failed on one endpoint::

    FAIL  slack        41 of 42 items passed, 787 s
            fail hold/shift/fast_1p32V_m40C: -0.016276 ns (at least 0), scan_in[0] to apb.field_bias[1]$_DFF_PN0_/SCD; 1 of 33159 endpoints miss, by 0.01628 ns in all

The whole run ended ``SIGNOFF FAIL kfme_r12 (not signed off): 28 passed; failed: slack, record; not applicable: lock, rebuilt, levels, faults``. Among the groups passed are DRC (3 of 3 items, 5,265 s), LVS, antenna, frozen, clocks, electrical, routing, power, IR drop, gate simulation, rtl, mutants and goals; record failed because ``runs/signoff.csv`` has no row for ``kfme_r12`` yet (``--record`` is to be run on a layout that passes). r5's floorplan check on ``12_kit`` passes every item (69.4% placed, 1,949,961 um2 of cells, ceiling 70%; chains of 1,799 and 1,800 flops), the four-state reset simulation of the patched RTL passes, and the kit's deck as shipped gives 0 markers.

