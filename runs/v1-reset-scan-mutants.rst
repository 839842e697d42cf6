v1: reset and scan simulations, mutant survivors
================================================

These runs add the two simulations that sign-off leaves to the project, the four-state reset simulation (``make reset-sim``) and the scan shift simulation of the placed netlist (``make scan-sim``), and go through the mutants that the testbench does not catch. They were run on the RTL of commit 5c7baaa, which later commits leave as it is, and on the placed checkpoint, whose eight chains of 1,639 flops are those of run p2.

Mutant survivors
----------------

``signoff run signoff/kfme.toml --only mutants`` passes at 26 of 30 over all modules and 16 of 20 in control logic. We read every survivor against the RTL. None of them can be seen at the ports in functional use, so no test can catch them.

.. list-table::
   :header-rows: 1
   :widths: 8 35 57

   * - mutant
     - change
     - why the ports cannot show it
   * - 97
     - ``kfme_fill``, ``~(flush & ~port_first)`` stuck at 1 in ``push``
     - ``flush`` and ``n_ready`` both follow the registered ``mt_en``. The sequencer raises ``flush`` at the same edge at which ``n_ready`` falls, so no beat is accepted in a flush cycle and the term never acts.
   * - 107
     - ``kfme_decision``, ``field_sum`` loaded in every cycle
     - The totals and ``top_pick`` do not change from the field step until the next pair starts, and that is after the last result beat has left. The register therefore holds the same value whenever beat 0 is taken.
   * - 108
     - ``kfme_fill``, ``fill_valid`` without reset
     - While ``rst_n`` holds, the beat buffer is empty and no bank is read, so ``fill_valid`` loads 0 at the first clock edge of the reset. The interface requires the clock to run for at least four cycles of reset.
   * - 109
     - ``kfme_luma_interp``, lane outputs loaded while ``back_active`` is low
     - The lanes use the grid, source row and row number only in cycles marked by ``lane_valid``, and the candidate tags only change when a strip starts. A lane's partial sums restart at row 0 of every pass.
   * - 11
     - ``kfme_cdc``, configuration ``ack`` without reset
     - The request synchronizer is cleared by ``rst_n``, so ``ack`` falls one ``clk`` edge later than with its reset. The ``pclk`` side sees the fall at most one ``clk`` cycle later, well inside the 40 ``pclk`` cycles that the interface allows a crossing.
   * - 13
     - ``kfme_sram_256x64`` of bank 0, ``read_done`` stuck at 1
     - The read register then follows the macro output in every cycle. The interpolator and the test port take it only in the cycle after a read, when both give the same word.
   * - 15
     - ``kfme_reset_sync`` of ``clk``, bypass input inverted
     - Acts only with ``test_mode`` high.
   * - 18
     - ``kfme_clock_mux`` of ``pclk``, select stuck at 0
     - Acts only with ``test_mode`` high.

Mutants 15 and 18 are scan faults, and the scan shift simulation below finds both in the placed netlist. With the select of the ``pclk`` clock mux tied to 0 the ``pclk`` flops stop during shift and chain 0 fails (255 of 512 bits wrong). With the test-mode input of the ``clk`` reset mux tied to 0, as mutant 15 does while ``rst_n`` is high, every chain fails.

A second draw (``--seed 2``) gave 24 of 30 and left ``apb_psel && apb_penable`` stuck at 1 in ``lambda_write`` alive, because the testbench never left the bus idle with the address and strobes of a LAMBDA write. The ``config`` run now does that for six ``pclk`` cycles and reads LAMBDA back unchanged, which catches it (25 of 30 in that draw). The twelve runs still pass, with 5.4 s of simulation together.

Reset simulation
----------------

``tb/kfme_reset_tb.sv`` runs in Icarus with every flop and SRAM word unknown at the start. It applies both resets from power-up, then ``rst_n`` alone, ``presetn`` alone and both together, each at its minimum length of four cycles of its own clock, from a random phase and after 400 cycles of random traffic on every input. From the edge at which a reset first acts, every port output is checked at every falling edge of its clock, and after each reset the streams must open and ``ID`` and ``STATE`` must read back.

Icarus 13 cannot read two of the RTL files: the unpacked array parameters of ``kfme_lane`` and the whole-array and row copies of ``kfme_luma_interp``. We first rewrote them in the smallest way that Icarus takes (flat constant vectors, copies element by element). A Yosys equivalence check passed for the lane at all eight indices, and the twelve runs still passed, but read_slang then infers the copied arrays as memories and the synthesized netlist changes.

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - area (um2)
   * - RTL as committed
     - 176,434
     - 1,996,696
   * - arrays copied element by element
     - 177,898
     - 2,002,212

We did not keep that edit. The reset simulation instead elaborates the whole RTL with Yosys (``read_slang``, ``proc``, ``memory -nomap`` and ``opt_clean``, which only drops unused wires) and simulates that, with the kit cells and SRAMs as instances of the kit models. The synthesized netlist was not used. Its flops would take the kit's models, which are user-defined primitives, and these update in the same step as their clock, so a flop behind a clock gate can take the new value of its data unless Q is given a delay. The elaborated RTL keeps the registers and their resets as written. Where the source's ``if`` takes the else branch on an unknown condition, its multiplexers give X on every bit where the two branches differ, so an unknown is less likely to be hidden than in the source.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - RTL, seeds 1 to 3
     - ``RESET SIM PASS``, 16 us simulated in under 1 s
   * - ``kfme_east`` with the reset of ``e_valid`` removed
     - ``RESET SIM FAIL e_valid is X after power-up (at 14.8 ns)``, 11 checks failed
   * - ``kfme_apb`` with the reset of ``apb_pslverr`` removed
     - ``RESET SIM FAIL apb_pslverr is X after power-up (at 43.1 ns)``, 77 checks failed

Scan shift simulation
---------------------

``scripts/scan_netlist.tcl`` writes the netlist of ``build/kfme/6_dpl.odb`` without cells that have no logic. The cell models come from the Liberty functions through Yosys ``read_liberty``, which leaves out the clock gate, so ``tb/kfme_scan_cells.v`` models ``sg13g2_slgcp_1`` as its latch and AND. Verilator builds the 105,864 instances in about three minutes on four threads, and the shift takes 0.45 s. ``tb/kfme_scan_tb.sv`` holds ``test_mode`` and ``scan_en`` high with both resets released, shifts random bits into all eight chains at 40 ns, and checks that each ``scan_out`` gives back its ``scan_in`` exactly the chain length later (lengths from ``scan_chains.txt``), for 512 bits a chain. These inputs are set by the test rather than tied. With them tied, Verilator folded the functional logic away and the shift took 17 ms.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - placed netlist of p2, eight chains of 1,639
     - ``SCAN SIM PASS``, 0 of 512 bits wrong on every chain
   * - chain 3 expected at 1,640
     - chain 3, 263 of 512 bits wrong
   * - ``SCD`` of ``lane[7].scorer.row_coefficient[2][7]`` tied to 0 in a copy of the netlist
     - chain 6, 251 of 512 bits wrong
   * - select of ``apb_clock_mux`` tied to 0 (mutant 18)
     - chain 0, 255 of 512 bits wrong
   * - test-mode input of the ``clk`` reset mux tied to 0 (mutant 15)
     - all eight chains, 236 to 269 of 512 bits wrong

Not checked
-----------

The scan simulation does not build on the clock tree checkpoint (``7_cts.odb``) yet. The clock-gate copies there have the same names as their output nets (2,325 of them, such as ``luma_interp.gate.gate_cell_copy1``), which Verilog does not allow and Verilator rejects. Capture (``test_mode`` high, ``scan_en`` low) is not simulated. The scan simulation has no delays and runs on the checkpoint before the clock tree, so it says nothing about hold on the chains. The reset simulation only looks for unknown outputs. Whether the values after a reset are the right ones is the work of the testbench's ``resets`` and ``crossing`` runs.
