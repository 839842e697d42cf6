t1 to t3: a fence for the luma channel, the logic tap against the north tap, read-data registers at the SRAM pins
=================================================================================================================

The trials ran on scratch checkouts, t1 and t2 of d1134b9 and t3 of 5ce4f0d, with the changes below, at 8 threads, and were judged at the stage named. None was kept, and none of the changes is in the flow.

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
