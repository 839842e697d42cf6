p2: outline from 53% starting utilization
=========================================

The outline was set from the synthesized cells of p1 and the SRAMs at 53% starting utilization: (1,335,510 + 658,062) um2 / 0.53 gives a core of 3.76 mm2, and with the 10.5 um core margin and a 1.6:1 die that is 2,480.6 x 1,550.4 um. The SRAM block, the source pair and the pin plan stay as they were, now with more logic area to the east and south.

``make flow-check`` on the placed checkpoint::

    PASS outline: die 2480.64 x 1550.4 um, ratio 1.600
    PASS utilization: 62.1% placed (cells 1674740 um2, SRAM 658060 um2), at most 68.0%
    PASS start-utilization: 52.7% (synthesized cells 1320298 um2 and SRAM), target 53.0%
    PASS scan-chains: lengths 1639 1639 1639 1639 1639 1639 1639 1639

The early sign-off run on the same checkpoint (``signoff run --early``) passed lock, constrained, exceptions and sdc in both modes::

    figures: timed_endpoints=55618 exceptions=12 excepted_endpoints=332 max_delays_ns=27.407
    SIGNOFF PARTIAL kfme (not signed off): 4 passed

.. list-table::
   :header-rows: 1

   * - figure
     - p1
     - p2
   * - die (um)
     - 2,096 x 1,310
     - 2,480.6 x 1,550.4
   * - placed utilization
     - 87.9%
     - 62.1%
   * - setup WNS, slow corner (ns)
     - +0.006
     - +0.019
   * - worst hold before repair (ns)
     - -0.282
     - -0.232
   * - global placement (s, 8 threads)
     - 277
     - 267

The worst hold misses are the SRAM inputs, as the plan expects, and wait for hold repair after the clock tree. Not run: global route, clock tree, routing, static IR drop. This outline is not the frozen one: it is set again at RTL freeze.
