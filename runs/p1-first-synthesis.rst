p1: first synthesis of the whole RTL
====================================

This was the first run of the whole RTL through detailed placement, on the working tree just before the top level was committed (a0eeaf1 differs from it in port-unit details, 1,800 cells). The outline still came from the plan's estimate, 2,096 x 1,310 um.

Synthesis gave far more logic than planned::

    85385 1.34E+06 cells            (synth_stat_nobuf.txt, ABC buffers left out)
    13112 6.42E+05   sg13g2_dfrbpq_1

That is 85,377 cells and 1.34 mm2 against the plan's 32,000 cells and 0.75 mm2. Unit synthesis runs put most of it in the luma interpolator (22,800 cells, 4,000 flops for two line-buffer contexts, the five-stage filter pipeline and the row slots) and the lanes (4,000 cells and 608 flops each, against 2,000). Chroma is 11,200 cells against 3,500 and decision 6,300 against 1,500. The kit has no full-adder cell and every flop carries a reset pin, so adders and registers cost more here than the plan assumed. The size check of sign-off allows 1.5 times the locked 64,000 cells, so 83,000 to 85,000 logic cells stay inside it.

LANES stays at 8. The schedule takes ``ceil(16 / LANES)`` cycles a strip line, so 7 lanes miss 1,080 cycles and 9 gain nothing, and the lanes are a third of the area whichever count is chosen.

Placement still met timing at the slow corner (WNS +0.006 ns, TNS 0), but at 87.9% utilization, far above what Metal2 to Metal5 can route. The outline therefore had to follow the real netlist (run p2).

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - p1
   * - logic cells after synthesis
     - 32,000
     - 85,377
   * - synthesized cell area
     - 750,000 um2
     - 1,335,510 um2
   * - flops
     - not estimated
     - 13,112
   * - placed utilization
     - 53% at the start
     - 87.9%

Not run: global route, clock tree, hold repair.
