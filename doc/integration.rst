Kithairon-FME integration notes
===============================

The block is delivered as one hard macro, ``kfme``, placed flat in the encoder's top level. This note gives what the top needs to place it, supply it, clock it and time its ports. Port behaviour is in the interface document and the floorplan in the plan.

Outline and pins
----------------

The die is 2,480.64 um wide and 1,550.4 um high, with the core 10.5 um inside it on every side. Signal pins are on Metal2 (north and south edges) and Metal3 (east and west edges), at least 1 um apart.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - south, west end
     - ``clk``, about 15 um from the southwest corner
   * - south
     - ``pclk``, resets, APB, SRAM test port, scan controls and chains
   * - west, above the source SRAMs
     - ``w_*``
   * - north, over the spine between the reference bank columns
     - ``n_*``
   * - east, below the reference block
     - ``e_*``

The top must route to the pins from outside the outline only. Metal1 to Metal5 inside the outline belong to the block.

Power
-----

``VDD`` and ``VSS`` are brought out as TopMetal2 straps, 3 um wide on a 60 um pitch, which are the block's supply pins. The top connects to them from its own TopMetal2 grid or by vias from above. TopMetal1 straps and Metal5 straps over the SRAMs sit below them inside the block. There is no second supply and no power switch.

The static IR drop inside the block, fed over all its TopMetal2 pins, is given in the README with its run. The limit of 2.5% per rail applies to the block's own drop, so the top's grid down to the block pins must be budgeted separately.

Clocks and port timing
----------------------

``clk`` enters at the southwest pin and reaches every register through a placed trunk and a balanced tree. ``pclk`` reaches the APB registers through a clock mux that selects ``clk`` in scan test. The insertion delays on the final layout are in the README and in the clock report of the run that made it (``make clock-report``).

Every port budget is counted from the mean clock arrival at the block's registers, not from the clock pin. A top-level register that drives an input of ``kfme`` must therefore have its data at the pin no later than the budget below after the mean internal arrival of ``clk``, and the top's tree should be balanced to that arrival.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output budget inside the block
   * - ``w_*``
     - ``clk``
     - 2.6 ns
   * - ``n_*``
     - ``clk``
     - 3.7 ns
   * - ``e_*``
     - ``clk``
     - 3.0 ns
   * - ``mt_*``, ``scan_in``, ``scan_out``
     - ``clk``
     - 3.7 ns
   * - ``apb_*``
     - ``pclk``
     - 8.0 ns

Inputs are driven by ``sg13g2_buf_2`` and outputs see 20 fF in the block's own constraints, and both clocks are driven by ``sg13g2_buf_8``. ``rst_n`` and ``presetn`` are asynchronous and each has its own two-flop synchronizer, so only their minimum lengths in the interface document apply.

Scan test runs both clocks from ``clk`` at 25 MHz with ``test_mode`` high. The eight chains run from ``scan_in[i]`` to ``scan_out[i]``, 1,648 or 1,649 flops each, and shift on the rising edge of ``clk``.

Views
-----

``make views`` writes the hand-off views of the signed-off layout into ``build/kfme/views``: the GDS, the abstract LEF, a timing model for the slow and the fast corner, the netlist, the extracted SPEF (nominal, and scaled to each corner) and the constraints in force. Each timing model is written in a session with only its own corner loaded, so that the fast model never carries slow clock-to-output delays. The block's constraints put driving cells on its inputs, and OpenROAD's timing models can fold such a driver into every arc, so the top should check its port arcs against the block's own reports before adding a driver of its own. The views have not yet been written from a signed-off layout.
