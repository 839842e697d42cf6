t1 to t6: a fence for the luma channel, the logic tap against the north tap, read-data registers at the SRAM pins, the placer's kept repairs, the spine tap
============================================================================================================================================================

The trials ran on scratch checkouts, t1 and t2 of d1134b9, t3 of 5ce4f0d and t4 to t6 of e5f5ea3, with the changes below, at 8 threads, and were judged at the stage named. None was kept, and none of the changes is in the flow.

t1: the luma channel as an exclusive region
-------------------------------------------

The f6 sign-off put its worst setup path (``luma_interp.window[248]`` to ``luma_interp.vertical_inner[10][10]``, -4.5 ns on the extraction) on a net from the channel between the two luma rows to the logic below the SRAM stack. On the f6 final layout the channel held 1,601 named interpolator cells besides 1,360 of the reference store, so the trial made the channel an exclusive region (``odb::dbRegion_create``, type EXCLUSIVE, x 375.4 to 2,104.8 um, y 1,304.4 to 1,407.5 um) for the 300 cells whose names start with ``ref_store.bank[0]`` to ``bank[3]``, the luma wrappers' registers. Buffers that later stages would insert in the region were to join its group before each legalization.

The placer kept every other cell out of the channel, as the layout picture of ``5_gpl`` showed, but the design got worse:

.. list-table::
   :header-rows: 1

   * - checkpoint
     - placement area after timing and routability inflation
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - cell area (um2)
   * - f7 5_gpl (no fence)
     - 1,730,801 (+6.65%)
     - -1.13
     - -31.4
     - -
     - -
   * - t1 5_gpl
     - 2,119,267 (+30.59%)
     - -3.79
     - -295.2
     - -
     - -
   * - f7 6_dpl (no fence)
     - -
     - -1.171
     - -38.5
     - -0.071
     - 1,729,564
   * - t1 6_dpl
     - -
     - -3.986
     - -290.6
     - -0.194
     - 1,817,388

The 300 wrapper registers spread thinly over the 178,000 um2 of the channel, away from the logic that reads them, and the rest of the design spread over the whole die, the columns beside the bank stack included. The luma read data must cross the stack in any arrangement with this floorplan; with the fence every such net crosses it, where without it the placer could choose which nets do. Run f7 had meanwhile shown that a last electrical repair on the final global routes buffers the crossing nets (its extraction read -1.144 ns against -4.543 ns for f6), so the trial was stopped after detailed placement.

t2: delay after the logic tap
-----------------------------

On the f7 extraction at the slow corner the sinks in the luma channel are clocked at 2.723 ns on average and those of the logic region at 2.354 ns: the north tap sits three trunk stages up the spine from the middle of the logic region. The trial added buffers after the logic tap until its mean arrival came within 0.05 ns of the north tap's. The tree stage's measure of arrival is the mean of the earliest and the latest arrival over both corners, and on that measure the two taps were only about 0.1 ns apart: one buffer was added (logic mean 1.792 ns, north mean 1.833 ns). After the tree's repair the stage read -0.271 ns (TNS -0.975 ns, hold +0.042 ns) against -0.272 ns (TNS -1.147 ns, hold +0.036 ns) for the f5 tree that f6 and f7 carry. The trial was stopped at the start of global route to free the cores for the f7 sign-off.

What it shows: the tree stage's placement estimate sees about a third of the gap that the extraction shows between the taps, so a balance step there has to measure at the slow corner alone and allow for the difference, or be done on the routed layout. Not done yet.

t3: read-data registers at the SRAM pins
----------------------------------------

The f7 sign-off's worst path runs from ``ref_store.bank[3].sram.macro/A_DOUT[10]`` to its read-data register (-0.917 ns), and 16 of the endpoints below zero in the flow's own timing of the f7 ECO's extraction lie in the reference store. The SRAM's clock-to-output takes about 5.5 ns of the 7.4 ns cycle at the slow corner, and on the f7 layout 287 of the 384 read-data registers of the reference banks lay more than 100 um from their pin, up to 1.27 mm. The plan registers the read data at the macro's pins, so the trial placed each of the 448 read-data registers (six reference banks, two source SRAMs) in one of the two rows beside the halo on the pin edge, under its pin, in the floorplan stage, held them there through global placement (FIRM), and freed them for legalization afterwards.

.. list-table::
   :header-rows: 1

   * - checkpoint
     - f7 WNS / TNS (ns)
     - t3 WNS / TNS (ns)
   * - 6_dpl
     - -1.171 / -38.5
     - -1.680 / -114.9
   * - 7_cts
     - -0.272 / -1.147
     - -0.609 / -9.195
   * - 8_grt
     - -1.107 / -66.3
     - -1.369 / -86.8
   * - 8_grt, read-data endpoints within 0.2 ns of failing, placement estimate
     - 31, worst +0.004
     - none

Hold at the end of global route was +0.005 ns against -0.170 ns for f7, with 9,507 um2 of hold buffers against 10,451. The read-data paths are out of the way in t3, but the rest of the design lost more: the worst path at each stage is the chroma blend (``chroma.token[17]`` to ``chroma.engine[0].blend_current``, about 7.3 ns from the register's output at the slow corner), which is RTL, and the interpolator's control fan-out (``luma_interp.read_tag[4]``, driven through chains of one-strength buffers from the fan-out repair). Pinning the registers is the plan's own arrangement and removes one class of misses; it should come back together with a fix for those two, not alone. t3 was stopped after global route.

t4 and t5: the f8 RTL with its read-data registers pinned, with and without the placer's kept repairs
--------------------------------------------------------------------------------------------------------

Both ran on a scratch checkout of e5f5ea3 at 8 threads, with the f8 RTL and a new tree stage (the spine tap limited to the bank stack and the two taps balanced, described under t6), and with the read-data registers of t3 pinned at their pins again: each of the 448 registers that an ``A_DOUT`` pin reaches through its hold multiplexer, in one of the two rows beside the halo, in its row's orientation (without that, the grid stage's connectivity check failed: ``PSM-0069``).

t4 also gave global placement ``-keep_resize_below_overflow 0.0``. By default the placer keeps the electrical repairs of its timing-driven iterations: f8's global placement left 8,678 buffers (``place*``), 5,711 of them inserted at overflow 0.63, and such buffers make the chains behind ``luma_interp.read_tag``. With the repairs kept virtual, the detailed placement stage's ``repair_design`` inserted 8,288 buffers in 1,239 nets on the final positions, mostly ``sg13g2_buf_1`` in chains, and the stage read -7.507 ns (TNS -7,091.6 ns) against -0.906 ns (TNS -40.0 ns) for f8: ``luma_interp.read_tag[6]`` reached ``luma_interp.window[366]`` through 13 fan-out buffers in 14.3 ns. t4 was stopped there.

t5 kept the placer's default. Detailed placement read -2.037 ns (TNS -68.4 ns) and the tree stage -1.859 ns (TNS -7.6 ns), against -0.906 and -0.069 ns for f8. The worst path after the tree runs from ``luma_interp.read_tag[4]`` to ``luma_interp.vertical_outer[11][8]`` through two ``sg13g2_o21ai_1`` cells that drive 0.12 pF each (1.44 and 1.37 ns): with the registers held at the pins, the interpolator's logic is spread further. On the tree's estimate the clock was not the cause: insertion 2.815 ns and skew 0.478 ns against 2.694 and 0.512 ns for f8. t5 was stopped at the start of global route, and pinning is left out again.

t6: the spine tap over the bank stack only, and the taps balanced
-----------------------------------------------------------------

On the f7 extraction at the slow corner, 1,622 of the 2,136 sinks under the spine tap were clocked after 2.6 ns, against 18 of the 10,935 under the logic tap. The spine tap took every load above the logic region, which included the logic west and east of the bank stack, and the tree below it hung leaves on both sides of the SRAMs: ``clkbuf_5_9_0_clk_spine`` drove 0.392 pF round the stack, with 0.311 ns of wire and 0.689 ns of slew at its loads, and the next stage took 0.374 ns. The trial gave the spine tap only the loads above the bottom of the bank stack and within its x span (582 loads: the luma channels and the spine), hung the rest on the logic tap (5,138 loads), measured arrival as the late arrival, which the slow corner sets, instead of the mean of the fast corner's early and the slow corner's late arrival, and then put buffers after the earlier tap until the two taps' mean arrivals lay within 0.05 ns.

It ran on f8's placement (a scratch build seeded with f8's checkpoints through ``6_dpl``, 8 threads). On the tree's estimate the logic tap's sinks came to a mean of 2.604 ns and the spine tap's to 2.323 ns, so three buffers went in after the spine tap (2.623 ns). The tree stage read -0.124 ns (TNS -0.511 ns, hold +0.042 ns) against -0.069 ns (TNS -0.228 ns) for f8, but global route read -1.879 ns (TNS -137.1 ns, hold +0.003 ns, no overflow) against -0.771 ns (TNS -45.0 ns). The worst path there runs from ``luma_interp.read_tag[1]``, clocked at 2.645 ns, to ``luma_interp.horizontal_inner[1][11]``, clocked at 2.321 ns, through a one-strength fan-out buffer on 0.187 pF. The larger logic tree spreads the arrivals under the logic tap, which now covers the whole width of the die up to the top edge beside the stack. The trial was stopped after global route and is not in the flow.

The clock itself did improve. A script that routed each tree stage's output again globally (the flow's layers, adjustments and 50 congestion iterations) and read the late arrival of every ``clk`` register and SRAM clock pin on global-route parasitics gave, by region of the die:

.. list-table::
   :header-rows: 1

   * - region
     - sinks
     - f8 mean / max (ns)
     - t6 mean / max (ns)
     - f8 / t6 sinks after 2.75 ns
   * - logic, below the stack
     - 11,073
     - 2.495 / 2.858
     - 2.586 / 2.814
     - 4 / 4
   * - luma channel
     - 1,094
     - 2.721 / 3.117
     - 2.652 / 2.849
     - 469 / 37
   * - spine
     - 275
     - 2.692 / 3.095
     - 2.681 / 2.859
     - 36 / 18
   * - west of the stack
     - 422
     - 2.775 / 3.067
     - 2.634 / 2.878
     - 263 / 5
   * - east of the stack
     - 418
     - 2.738 / 2.833
     - 2.629 / 2.684
     - 161 / 0

These are late arrivals with the 5% derate, both corners loaded (the slow one sets them); the logic region's earliest sinks, the ``pclk`` flops at 0.9 ns, are another clock. So t6 takes the latest ``clk`` arrival from 3.117 to 2.878 ns and the spread over the regions from about 0.64 to 0.45 ns, while the logic tap's own mean rises by 0.09 ns. Why setup still came out worse at global route was not found; its worst path there is launched 0.32 ns after its capture clock, and where its two registers lie was not looked up. The tree change is a candidate to come back once that is understood.
