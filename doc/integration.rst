Kithairon-FME integration notes
===============================

The block is one hard macro, ``kfme``, placed once in the encoder's top level. The block to integrate is the kit-update ECO of the frozen block. The ECO keeps the frozen block's outline, pins, SRAM placement and power grid, replaces the cells that the late kit release bans, and must meet every target at the release's higher wire capacitance. Its views are made the same way as the frozen block's, with the derived kit's standard-cell Liberty. The block to integrate is run k7, the kit ECO in the release build, and the frozen block is n7, the release build itself (release 1.0, commit c9cc84f, made from an empty build folder; ``runs/n7-release-build.rst``). n7's layout is byte for byte that of the earlier build n6, and k7's that of the trial k6, so figures of n6 and k6 hold for n7 and k7. The figures below are from n7 unless another run is named, and the pins and power grid from the floorplan and power-grid stages, which n5, n5s, n6, n7 and the ECO share. No later stage moves a pin or a strap. The sign-off status of both blocks is under Open items.

Release 1.1 adds the ``DECISION`` register by a functional ECO on k7 (stage ``13_decision``, the plan's Release 1.1 section, and the decision ECO document). It keeps k7's outline, pins, SRAM placement and power grid, and its ports are the same, so it drops into the same place. Its layout is run d11 (854892b). Release 1.1's release run (commit 084accb, ``make signoff`` with the release bars from an empty build folder, ``runs/n8-release-1-1.rst``) rebuilt it exactly as d13 (the same DEF and netlist) and gave SIGNOFF PASS ``kfme_decision_eco``, beside ``kfme`` and ``kfme_eco``, so the decision ECO block is the block to integrate for release 1.1.

Release 1.2 mends the fill order and the test-entry drop count, which every delivered block carries, adds diodes at the SRAMs' edges, and is implemented again from its sources as a drop-in replacement for the decision ECO block, with the same outline, pins, pin order, SRAM places and power grid (the plan's Release 1.2 section). It becomes the block to integrate once it is signed off; it is not signed off yet (see Open items). Release 2.0 waits for it.

The delivered blocks (release 1.0's frozen block n7 and kit ECO block k7, release 1.1's decision ECO block d11) share two functional faults: a fill whose data beats follow the banks being read gives one pair every 1,143 to 1,176 cycles, over the 1,080 of the specification (bench runs on release 1.1's RTL, whose fill is release 1.0's), and a malformed west packet or fill whose last beat is taken as test mode is requested is counted in ``TEST_DROPS`` instead of ``WEST_DROPS`` or ``NORTH_DROPS``. An encoder that fills in layout order keeps one pair per 1,080 cycles with them (971 cycles a pair in the bench's layout-order control on release 1.1's RTL), and a drop counter that is one off at the entry to a memory test has no effect on the pairs.

Outline and pins
----------------

The die is 2,480.64 um wide and 1,550.4 um high, with its origin at the southwest corner. The core runs from (10.56, 11.34) to (2,470.08, 1,538.46) um, which is the 10.5 um margin rounded onto the site and row grid. Every signal pin is on the die edge. The pin placer may use Metal2 and Metal4 on the south and north edges and Metal3 on the west and east edges. A pin is 0.2 um wide and reaches 0.72 um into the block, except ``clk``, which is 0.3 by 1.0 um. The abstract covers Metal1 to TopMetal2 inside the outline, so the top routes to the pins from outside only.

The floorplan script places the pins by the rules below, at least 0.48 um apart on a layer. The west, north and east groups follow the order in the table, each bus from bit 0 upwards, west to east along the north edge and south to north along the west and east edges. The south pins have no fixed order, because they share the south gap on two layers and an ordered group keeps to one layer. The last two columns give the layers and pin centres of run n5, as the pin report reads them from its database (``ODB=file openroad -no_init -exit scripts/pin_report.tcl``, with ``LIST=1`` for the centre of every pin).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - rule
     - n5 layers
     - n5 position (um)
   * - south, alone
     - ``clk``
     - 5 um east of the core's west edge, on the Metal2 track grid, at the southwest corner beside the chip's clock generator
     - Metal2
     - x = 15.36
   * - south
     - ``pclk``, ``rst_n``, ``presetn``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``apb_*``, ``mt_*``
     - in the south gap, from 5 um east of ``clk`` to 10 um short of the first bank of the south row, in no fixed order
     - Metal2 (157 pins) and Metal4 (92)
     - x = 20.64 to 95.52 on both layers, pitch 0.48
   * - west
     - ``w_data``, ``w_last``, ``w_ready``, ``w_valid``
     - one ordered group, in a range of 0.96 um a pin that starts 10 um above the upper source SRAM
     - Metal3
     - y = 938.28 to 993.72, pitch 0.84
   * - north
     - ``n_addr``, ``n_data``, ``n_last``, ``n_ready``, ``n_valid``
     - one ordered group, in the gap of the north bank row, 10 um clear of the banks on either side
     - Metal2
     - x = 1,601.28 to 1,637.76, pitch 0.48
   * - east
     - ``e_data``, ``e_last``, ``e_ready``, ``e_valid``
     - one ordered group, between the two bank rows, 20 um clear of each
     - Metal3
     - y = 710.64 to 766.08, pitch 0.84

That is 250 pins on the south edge, 77 on the north edge and 67 each on the west and east edges. ``apb_*`` stands for ``apb_paddr``, ``apb_penable``, ``apb_prdata``, ``apb_pready``, ``apb_psel``, ``apb_pslverr``, ``apb_pstrb``, ``apb_pwdata`` and ``apb_pwrite``, and ``mt_*`` for ``mt_addr``, ``mt_en``, ``mt_rdata``, ``mt_ready``, ``mt_ren``, ``mt_sel``, ``mt_wdata`` and ``mt_wen``. On Metal2 the south pins take every place of the 0.48 um grid from x = 20.64 to 95.52 um. Metal4 uses the same places except one empty stretch of 31.68 um, so every Metal4 pin stands directly over a Metal2 pin. Since the order is free, the top takes the position of each south pin from the pin report or the abstract, not from the table. The ECO moves no pin, so the block to integrate has exactly the pins of the frozen layout it starts from.

Power
-----

``VDD`` and ``VSS`` are the only supplies, with no power switch. Their pins are the block's TopMetal2 straps, 3 um wide and running east to west from x = 10.56 to 2,470.08 um, on a 60 um pitch for each net. In n5 the 26 ``VSS`` straps start at y = 29.84 um and the 25 ``VDD`` straps at y = 59.84 um (lower edges), and they alternate 30 um apart. The top connects to every strap with its own TopMetal2 at the same pitch and offset. TopMetal2 is the kit's top metal, so there is no layer above it to drop vias from, and the abstract covers the rest of it.

Inside the block the Metal1 rails of every row connect up to TopMetal1 straps, and those connect to the TopMetal2 straps. The TopMetal1 straps are 3 um wide and run north to south on a 60 um pitch for each net, 41 of each, with the first ``VSS`` strap at x = 29.06 um and the first ``VDD`` strap at x = 59.06 um (left edges). The SRAM supply pins stand on Metal4 along each macro's pin edge, so Metal5 straps cross each SRAM, pick up its pins and climb to TopMetal1. They are 2 um wide, six of each net over every SRAM, with ``VSS`` and ``VDD`` alternating 10 um apart. The SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are all tied to the block's ``VDD`` and ``VSS``.

The specification's limit of 2.5% static IR drop per rail covers the whole path from the chip's supply to the cells, so the block and the top share it. The sign-off of n7 gives the block's own drop as 0.18% (2.18 mV on ``VDD`` and 2.14 mV on ``VSS``, as on n5s), with every TopMetal2 pin held at the supply. The top's grid must therefore drop no more than 2.32% from the supply to these pins, and must feed every strap, because the block's figure assumes all of them.

Clocks
------

``clk`` enters at its southwest pin and reaches every register through our own trunk of ``sg13g2_buf_16``, an H-tree to 16 taps and the tree builder's tree below each tap. On n7, the frozen block, the insertion from the pin is 2.494 ns at most at the slow corner and 1.084 ns at the fast corner, with skew of 0.577 ns and 0.205 ns over every sink (the project's clock report of the final layout, the same in functional and shift mode). The registers arrive at 1.966 to 2.494 ns at the slow corner, with a mean of 2.157 ns, and the SRAM clock pins at 1.917 to 2.027 ns. On k7, the ECO block, with the kit update's higher wire capacitance, the insertion is 2.566 ns slow and 1.114 ns fast, the registers arrive at 2.014 to 2.566 ns with a mean of 2.221 ns (0.910 to 1.114 ns, mean 0.989 ns, fast), the SRAM clock pins at 2.033 to 2.077 ns (0.923 to 0.952 ns fast), and the skew over every sink is 0.552 ns slow and 0.205 ns fast. The kit ECO taps ``ref_store.bank[3]``'s clock one ``sg13g2_buf_1`` later than the frozen block does, since on the new capacitance that pin alone would have taken the skew to 0.602 ns. The latest sink of both is a register of the interpolator's diagonal filter that the closure ECO clocks later on purpose (useful skew). ``pclk`` reaches the APB registers through a clock mux that selects ``clk`` when ``test_mode`` is high, and its insertion on n6 is 0.925 to 1.027 ns at the slow corner and up to 0.422 ns at the fast corner (k7: up to 1.032 and 0.423 ns). The specification limits the ``clk`` insertion to 2.7 ns and the skew to 0.6 ns at the slow corner with OCV. The figures above are the midpoints of the early and late arrival, as the project's clock report judged them before release 1.2. Judged with OCV (the latest late arrival, and the latest late less the earliest early arrival less their common path's pessimism over every pair), the rebuilt release blocks read 2.648 ns and 0.747 ns (frozen block) and 2.724 ns and 0.729 ns (ECO block) at the slow corner, so the skew of both and the ECO block's insertion are over the limits; the decision ECO block, rebuilt as d14 (whose midpoints differ slightly from d11's), reads 2.735 ns and 0.745 ns, over both limits.

Each timing model carries the insertion of both clocks as clock tree path arcs. A top timed with propagated clocks sees the block's insertion at the ``clk`` pin, and a top timed with ideal clocks sees the block as if its tree were balanced out.

Port timing
-----------

Every port budget counts from the mean clock arrival at the block's registers, not from the clock pin. The block's constraints time each port from the register whose clock pin is nearest that mean, and the written SDC names it (on n7 in functional mode, ``decision.total[1][9]`` for ``clk`` and ``apb.apb_prdata[9]`` for ``pclk``; on k7, ``chroma.engine[1].sum_last`` and ``apb.apb_prdata[8]``). The budget is the time outside the block, relative to that register's clock edge. Registers on port paths must lie within 0.5 ns of the mean at sign-off.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - time outside the block, in and out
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

For example, with n7's register mean of 2.157 ns at the slow corner (2.221 ns on k7, so about 0.07 ns later for the ECO block), a west input must reach its pin no later than about 2.157 + 2.6 = 4.76 ns after the ``clk`` edge at the block's ``clk`` pin. The top's tree should therefore deliver ``clk`` to the registers that talk to the block at about the block's mean arrival. The timing models give the exact figures at the block's pins.

Inside the block's constraints, inputs are driven by ``sg13g2_buf_2``, both clocks by ``sg13g2_buf_8``, and outputs see 20 fF. ``rst_n`` and ``presetn`` are asynchronous, and each has its own two-flop synchronizer, so only their minimum lengths in the interface document apply.

Scan test runs both clocks from ``clk`` at 25 MHz with ``test_mode`` high, and times every port at 10 ns of the 40 ns period. The eight chains run from ``scan_in[i]`` to ``scan_out[i]``, 1,710 flops each on n7, and shift on the rising edge of ``clk``.

Release 1.1
-----------

The decision ECO block differs from k7 only inside. Its ports, pins, outline and power grid are k7's, and at the reset value of ``DECISION`` every pair gives release 1.0's result. What the top sees:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 (k7)
     - release 1.1 (d11)
   * - APB address ``0x008``
     - unmapped, ``apb_pslverr`` on access
     - ``DECISION``, RW, reset 0 (``FORCE`` bit 0, ``FORCE_FIELD`` bit 1, ``FIELD_BIAS`` bits 31:16)
   * - result beat 0, bit 19
     - 0
     - ``FORCE`` of the pair
   * - configuration crossing
     - 8 bits (``LAMBDA``)
     - 26 bits (``LAMBDA`` and ``DECISION``), sampled when a pair starts
   * - ``clk`` insertion and skew over every sink, slow / fast
     - 2.566 / 1.114 ns, 0.552 / 0.205 ns
     - 2.588 / 1.124 ns, 0.569 / 0.210 ns
   * - ``clk`` register arrival at the slow corner, mean
     - 2.014 to 2.566 ns, 2.221 ns
     - 2.019 to 2.588 ns, 2.235 ns
   * - ``pclk`` insertion, slow / fast
     - 1.032 / 0.423 ns
     - 1.313 / 0.528 ns
   * - reference register of the port budgets (written functional SDC)
     - ``chroma.engine[1].sum_last``, ``apb.apb_prdata[8]``
     - ``fill.entry[1].addr[1]``, ``apb.status_cdc.dst_data[12]``
   * - ``e_valid`` from ``clk`` in the timing models, slow / fast (first table entry)
     - 2.756 / 1.219 ns
     - 2.782 / 1.230 ns
   * - scan chains
     - 8 x 1,710 flops
     - 2 x 1,726 and 6 x 1,725 flops

The interface document gives the register and the rule (sections APB registers, Decision control and Releases). The ``FIELD_BIAS`` registers are the latest ``pclk`` sinks, behind gates of their own. The views of d11 were written by ``make views-decision`` in the release build folder, where d11's results were copied: the abstract and both timing models have 463 pins each, the fast model's delays are the fast corner's, and the GDS has the one top cell ``kfme`` with the outline as its box.

Release 2.0
-----------

Release 2.0 is release 1.1's design implemented again from its sources in the updated kit, with spare cells for metal-only ECOs (the plan's Release 2.0 section). It is a drop-in replacement for the decision ECO block: the same ports, pin shapes, sides and order, outline, power grid, SRAM places and orientations, port budgets and SDC of both modes, and release 1.1's function. It becomes the block to integrate once it is released (see Open items); until then release 1.1's decision ECO block is.

Spare cells
~~~~~~~~~~~

62 clusters of 17 cells stand on an 11 by 6 grid over the band between the bank rows, fixed before placement. A cluster is one piece of row 79.2 um long: ``tiehi0``, ``sdfrbp0``, ``slgcp0``, ``sdfrbp1``, ``tielo0``, ``inv0``, ``inv1``, ``nand20``, ``nand21``, ``nor20``, ``nor21``, ``a21oi0``, ``o21ai0``, ``mux20``, ``xor20``, ``buf0`` and ``tielo1`` from west to east, each named ``spare_<cluster>_<kind><n>``, where the cluster is ``x<column>y<row>`` (columns 00 to 10 from the west, rows 00 to 05 from the south). The cells are ``sg13g2_sdfrbp_1``, ``sg13g2_slgcp_1``, ``sg13g2_inv_2``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_buf_4``, ``sg13g2_tielo`` and ``sg13g2_tiehi``. The cluster centres are 223.6 um apart across and 214.6 um apart up, the first at (122.4, 237.4) um; the four clusters of columns 00 and 01 in rows 02 and 03 are left out, since they would stand on the source pair at the west edge. ``runs/w3-spare-clusters.txt`` lists the row piece of every cluster, written by ``scripts/spare_places.tcl`` from run w3's global-route checkpoint; the clusters are fixed from placement on, so later stages keep them there, and the DEF and GDS of 2.0's views will hold them.

Every spare input is tied to its own cluster's ties (the flops' ``RESET_B`` to ``spare_<cluster>_tiehi0_net``, every other input to ``spare_<cluster>_tielo0_net`` or ``spare_<cluster>_tielo1_net``), and every output but the gate's ``GCLK`` is open. The gate's ``CLK`` is a sink of ``clk``'s tree below its tap, like every gate copy, and its ``GCLK`` (``spare_<cluster>_gclk_net``) clocks the cluster's two flops. With ``GATE`` and ``SCE`` tied low it passes no clock, so the spare flops hold still and have no clock arrival in timing. The spare flops are on no scan chain.

A metal-only ECO may use, by changing metal and vias only: any spare input, by cutting it from its tie net and joining it to a net of the change; any spare output, by joining it to its new loads; and a spare flop as a clocked register, by joining its gate's ``GATE`` to the cluster's tie-high net, which lies in the same row a few um away. Both flops of the cluster then take the clock, at the arrival of the registers of their tap, with no tree cell added. A spare flop put to use is not scanned unless the ECO also threads its ``SCD`` into a chain and moves the chain's boundary, and the shift simulation and chain lengths must then be checked again. The tie cells are not spares: each drives up to 15 pins of its own cluster. The ECO must be timed and checked like any change, with the block's own aims (+0.05 ns of setup, +0.02 ns of hold, 2.65 ns of insertion and 0.57 ns of skew) as the room it has.

Views
-----

``make views`` writes the views of the frozen block (stage ``11_eco``) into ``build/kfme/views/frozen``, those of the ECO block (stage ``12_kit``) into ``build/kfme/views/eco`` and those of the decision ECO block of release 1.1 (stage ``13_decision``) into ``build/kfme/views/decision``. ``make views-frozen``, ``make views-eco`` and ``make views-decision`` write one of them. Each target checks all its inputs first and names every missing one, and it empties its folder before it writes. The ECO's timing models read the derived kit's standard-cell Liberty from ``build/kfme/kit`` (any ``*slow*.lib`` and ``*fast*.lib`` there, or the files given as ``KIT_LIBS_slow`` and ``KIT_LIBS_fast``), and stop if one of the banned cells is still in them. The session logs are in ``build/kfme/views/logs``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``kfme.gds``
     - the routed and filled layout, top cell ``kfme``
   * - ``kfme.lef``
     - abstract: outline, signal pins, ``VDD`` and ``VSS`` straps, and an obstruction over each of Metal1 to TopMetal2
   * - ``kfme_slow.lib``, ``kfme_fast.lib``
     - timing models in functional mode, at 1.08 V and 125 C, and at 1.32 V and -40 C (SRAM -55 C)
   * - ``kfme.v``
     - netlist, without fill cells and supply ports
   * - ``kfme_slow.spef``, ``kfme_fast.spef``, ``kfme_nominal.spef``
     - extraction of the layout, with capacitance scaled by 1.12 and 0.88 for the corners
   * - ``kfme_func.sdc``, ``kfme_shift.sdc``
     - the block's constraints for each mode

Each timing model is written in a session of its own, with only its corner's libraries and SPEF loaded, because with both corners loaded the fast model would carry slow delays. The model is built without the block's input drivers, output loads and derates, so the top's own apply to it.

The SDC files are written by OpenSTA from a session with the layout and the slow-corner SPEF loaded, rather than copied from ``constraints/``. The committed files find the reference register of each port budget through the sign-off command's clock-arrival procedure, whereas the written files name it, so they stand alone with the netlist. They are meant for timing the block's netlist and SPEF, alone or flat in the top, not with the timing models.

The views of n7 and k7 were written by ``make views THREADS=8`` in release 1.0's checkout (c9cc84f) after its ``make signoff``, and those of d11 by ``make views-decision`` in the same build folder. All three sets were checked in scripted OpenROAD, OpenSTA and KLayout sessions outside the flow (they are not part of ``make``). For each block the abstract has the outline above and 463 pins, and each of the 461 signal pins lies on exactly one edge (250 south, 77 north, 67 east and 67 west). A wrapper that places the abstract 60 um inside its die, with a top-level port for each pin placed by OpenROAD's pin placer on Metal2 and Metal3, was routed by OpenROAD's global and detailed router on Metal2 to Metal5. Pin access found all 463 pins, and detailed routing ended with 0 violations and every net wired. The same session on a copy of d11's abstract with ``e_valid`` moved 20 um into the block stopped in global routing. Each timing model has 463 pins, and OpenSTA read both models back with the wrapper and timed them with propagated clocks. ``e_valid`` then arrives 2.69 ns after ``clk`` slow and 1.19 ns fast on n7, 2.76 and 1.22 ns on k7, and 2.79 and 1.23 ns on d11. On the netlist and slow SPEF the written functional SDC gives every port's setup and hold slack (922 figures) exactly as the committed constraints give them on the layout with the same SPEF. A copy of k7's SDC with one input delay raised by 0.1 ns put that port 0.1 ns apart. Each GDS has the one top cell ``kfme`` with the outline as its box. Earlier, the same kinds of check were made on f8's views, where the written SDC agreed with the committed constraints within 0.2 ps. In release 1.1's release run, ``make views-decision`` wrote d13's views, whose abstract, timing models, SDC files and netlist equal d11's byte for byte (its SPEF files differ only in their date line), so these checks hold for them.

Open items
----------

Each delivered block carries these faults (release 1.0's frozen block n7 and kit ECO block k7, release 1.1's decision ECO block d11):

- A legal order of the fill's beats slows the block below one pair per 1,080 cycles (all three: the fill has no write queue, so a word for a bank being read holds up every later word; the bench's ``stalls`` run on release 1.1's RTL gives 1,151.4 to 1,176.4 cycles a pair, and release 1.0's fill and store are the same sources).
- A malformed west packet or fill whose last beat is taken as test mode is requested is counted in ``TEST_DROPS`` instead of ``WEST_DROPS`` or ``NORTH_DROPS`` (all three).
- Nets into SRAM address pins over the technology LEF's antenna ratio limit, counted on the GDS with the SRAMs' own metal and gates (all three: none was built with diodes at the SRAMs' edges; the frozen flow's closure ECO layout built at 0de4b66 had ``ref_store.bank[1]`` ``A_ADDR[4]`` at 255 and ``A_ADDR[5]`` at 253 on Metal3 and ``ref_store.bank[4]`` ``A_ADDR[4]`` at 235 on Metal2; the delivered layouts themselves were not measured).
- The clock with OCV over the limits at the slow corner (section Clocks).

Release 1.2 mends the first three in its sources and flow and is not yet signed off, so no view of it is to be integrated, and its views have not been written. Its layout from the present sources is run r7 (b2d5276, from an empty build folder) through the kit-update ECO: in the derived kit it meets setup (+0.018 ns) and hold (+0.050 ns) in every mode and corner at sign-off, and the clock with OCV (2.530 ns of insertion and 0.567 ns of skew at the slow corner); sign-off's layout and timing groups pass on it in a partial run, and its whole sign-off, DRC and LVS among it, has not run. ``signoff/pending`` lists what the delivered blocks miss.

Release 2.0 is not yet signed off or released: its first full build (run w3) routed clean but misses the clock insertion limit and setup on its first extraction, its closure ECO stopped in the first round, and neither its sign-off nor its views have been run. Until its release run gives SIGNOFF PASS ``kfme_v2`` beside ``kfme`` and ``kfme_eco``, release 1.1's decision ECO block is the block to integrate, and the spare cells above describe what 2.0 will give. The trunk and H-tree of 2.0 keep the default rule, since the one attempt at a non-default rule failed in global route (the plan's Release 2.0 section, Trunk rule), so the item on crosstalk and electromigration below stands for 2.0 as well.

All three blocks of release 1.1 pass sign-off with the release bars in release 1.1's ``make signoff`` at 084accb (SIGNOFF PASS ``kfme``, ``kfme_eco`` and ``kfme_decision_eco``), every own check of the three passes, and ``signoff/pending`` was empty for them (it now holds release 1.2's and release 2.0's rows and the clock rows of the delivered blocks). These stand as limits of what was run:

- A release sign-off leaves out the kit's extra DRC rules (sign-off's release setting over 10,000 cells). They passed on k6, the ECO block's layout, and on d11, the decision ECO block's, in their recorded sign-offs, and on n7 in a DRC-only sign-off run beside release 1.0's build. Sign-off's DRC treats the SRAMs as black boxes (the kit's layout, not checked inside) and does not check density, which is left to the chip.
- Crosstalk on the ``clk`` trunk and H-tree and electromigration in them were not analysed, and sign-off checks neither (see Clock trunk and H-tree below).
- In release 1.1's release run the frozen block's lock group did not run, because the clone had no locked files beside it. It passed in a lock-only run at the same commit, and the two ECO blocks' sign-offs compared the lock in the release run itself.

The views themselves have these limits:

- The timing models list ``VDD`` and ``VSS`` as input pins without arcs, which is how OpenSTA writes supply ports. The supplies are connected from the abstract.
- The models cover functional mode only. Shift mode is timed on the netlist with ``kfme_shift.sdc``.
- Setup and hold in the models are single values for each pin and edge, with no dependence on the input slew.
- The abstract covers each of its pins with the layer obstruction. OpenROAD's router reaches them, and other routers have not been tried.

Clock trunk and H-tree
~~~~~~~~~~~~~~~~~~~~~~

The trunk and H-tree of ``clk`` are routed at the default width and spacing, with no shielding. Run n2 gave them a rule of 0.4 um width and 0.42 um spacing on Metal4 and Metal5, and the detailed router left 12 of their 21 nets open without reporting it, so the rule was dropped (the plan, Clock tree). Neither crosstalk on these nets nor electromigration in them and in their ``sg13g2_buf_16`` drivers was analysed. Sign-off has no check for either, and our own timing sessions (OpenSTA) count the extracted coupling capacitance as capacitance to ground, with no delta delay or glitch analysis. The top should check both, with the block's SPEF, which keeps the coupling capacitance, and its GDS.

The figures below are those of k7, the block to integrate (stage ``12_kit`` of the release build at c9cc84f). Layers, widths and lengths were read from the routed wires of its database with OpenROAD's wire decoder, and the capacitance from its slow-corner SPEF. The trunk is three ``sg13g2_buf_16`` from the pin, one at the pin, one at (662, 352) um and one beside the H-tree's root at (1,243, 737) um. The H-tree is seven ``sg13g2_buf_16``: the root at (1,243, 730) um, two at its second level and four at its third. Its fourth level has no buffers, so each third-level net runs to four taps. The four third-level nets carry 25 loads: five taps (``sg13g2_buf_16``) directly, the other eleven taps through one or two ``sg13g2_buf_8`` balance buffers (17 in all), the eight SRAM clock feeds (chains of ``sg13g2_buf_8``) and the feed of the ``pclk`` mux (``sg13g2_buf_16``).

Every wire of these nets is 0.2 um wide, which is the default width of Metal2 to Metal5, the database has no non-default rule, and every layer change is a single-cut via (0.19 um cut, Via1 to Via4). Other nets may run on the next track, which is 0.28 um away edge to edge on Metal4 (0.48 um pitch) and 0.22 um on Metal5 (0.42 um pitch), and the closest wires found are at exactly those gaps. The column "beside another net" gives the length along which another net's wire runs on the next track on the same layer, on at least one side. On the trunk that is mostly Metal4, where it climbs the west gap beside the nets of the south pins and where it runs north to the root.

.. list-table::
   :header-rows: 1

   * - net (driver)
     - Metal4, um
     - Metal5, um
     - Metal2 and Metal3, um
     - beside another net, um
     - capacitance, fF (of it, coupling to signal nets)
   * - ``clk`` (pin)
     - 12.6
     - 17.3
     - 5.3
     - 26.1
     - 7.8 (3.6)
   * - ``clk_trunk_1_net44664`` (trunk, first buffer)
     - 335.2
     - 649.9
     - 0.5
     - 343.1
     - 151.6 (45.7)
   * - ``clk_trunk_2_net44665`` (trunk, second buffer)
     - 384.3
     - 589.9
     - 0
     - 334.8
     - 139.1 (29.6)
   * - ``clk_trunk_0_net44663`` (trunk, third buffer, to the root)
     - 0
     - 0
     - 14.4
     - 6.6
     - 3.1 (0.8)
   * - trunk, 4 nets
     - 732.1
     - 1,257.1
     - 20.2
     - 710.6 of 2,009.4
     - 301.6 (79.7)
   * - ``clk_htree_1_0_0_net44662`` (root)
     - 686.5
     - 6.2
     - 5.8
     - 112.6
     - 100.3 (12.3)
   * - ``clk_htree_2_0_0_net44660`` (second level, south)
     - 6.7
     - 1,224.0
     - 0
     - 0
     - 143.7 (0.0)
   * - ``clk_htree_2_0_2_net44661`` (second level, north)
     - 2.5
     - 1,226.9
     - 0
     - 20.0
     - 173.5 (2.7)
   * - ``clk_htree_3_0_0_net44656`` (third level, southwest)
     - 688.8
     - 776.6
     - 0
     - 675.2
     - 274.9 (104.3)
   * - ``clk_htree_3_0_2_net44657`` (third level, northwest)
     - 1,276.1
     - 1,181.2
     - 0.9
     - 483.7
     - 372.7 (65.0)
   * - ``clk_htree_3_2_0_net44658`` (third level, southeast)
     - 823.6
     - 986.4
     - 2.7
     - 129.3
     - 222.6 (3.3)
   * - ``clk_htree_3_2_2_net44659`` (third level, northeast)
     - 813.1
     - 709.9
     - 3.8
     - 319.1
     - 233.9 (30.3)
   * - H-tree, 7 nets
     - 4,297.3
     - 6,111.2
     - 13.2
     - 1,739.9 of 10,421.7
     - 1,521.6 (217.9)

The capacitance is the net's wire capacitance in k7's slow-corner SPEF, which is the extraction in the derived kit (10% more on Metal1 to Metal5) times the slow corner's 1.12, and the coupling is the part of it to nets that are not clock nets. The largest coupling to one signal net is 28.3 fF, between the first trunk net and the repeated net to ``scan_out[2]`` (``net28037``), which runs beside it up the west gap. The nets below the taps, which the tree builder made, are not listed and were not analysed either.
