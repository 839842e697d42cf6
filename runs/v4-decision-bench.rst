v4: testbench of release 1.1 on the patched RTL
===============================================

Release 1.1 adds the ``DECISION`` register. The model and the case generator take it with its reset value as default, so every case file of release 1.0 stays as it was, and two new sets score pictures of the other sets again with ``DECISION`` set (``decision_bias`` and ``decision_force``, listed in the cases' README). The testbench change is ``eco/decision_tb.patch``, which make applies to a copy of ``tb/``. It keeps the twelve runs of release 1.0 and their names, so ``eco/decision_design.jq`` needs no change to the run list, and folds the new checks into the runs where they belong. The tests were written from the interface's text for release 1.1, without reading the RTL patch.

Where each check lives
----------------------

.. list-table::
   :header-rows: 1

   * - check
     - run
   * - the unmapped-address check moved from ``0x008`` to ``0x02C``, and every register's address with one of bits 6 to 11 set checked as unmapped too
     - ``config``
   * - ``DECISION`` in the reset-value, byte-strobe and idle-bus checks
     - ``config``
   * - adaptive with ``FIELD_BIAS`` -32768, -1, +1 and +32767, exact ties at -30, +1 and +12922 (frame) and the bias one below each (field)
     - ``config`` (set ``decision_bias``)
   * - forced frame, forced field, ``FORCE_FIELD`` alone, forced with a bias, ``LAMBDA`` and ``DECISION`` in one send
     - ``config`` (set ``decision_force``)
   * - a write in use within 40 ``pclk`` cycles, and writes 100 and 600 cycles into a pair that only the next pair uses
     - ``config``
   * - ``DECISION`` set, then ``rst_n`` alone, ``presetn`` alone and both, each followed by a pair
     - ``resets``
   * - ``rst_n`` while a result beat waits for ``e_ready`` with the next one parked
     - ``resets``
   * - ``presetn`` in each of 6 ``pclk`` cycles and ``rst_n`` in each of 12 ``clk`` cycles after a ``DECISION`` write
     - ``crossing``
   * - SRAM test mode entered with ``DECISION`` set, and a write during the test used after it
     - ``memtest``
   * - ``DECISION`` read, written and used in scan test mode, and cleared by ``presetn`` there
     - ``testmode``
   * - ``e_data`` and ``e_last`` outside beats in every cycle: 0 from ``rst_n`` until the first beat, then the last beat
     - every run
   * - ``apb_prdata`` changes only at the edge that ends a setup phase
     - every run
   * - every result of the 1.0 sets, bit 19 included
     - every run, as in release 1.0

The check of ``e_data`` and ``e_last`` asks for 0 from the same point as the port check of ``e_valid`` (two ``clk`` edges after ``rst_n`` falls, or at once in test mode), and outside a beat for the last beat that showed with ``e_valid`` high. The check of ``apb_prdata`` leaves out resets, test mode and the first nine ``pclk`` cycles after a ``presetn`` release, where an access held by the release takes its data later.

Every sum that the model computes from true SATDs is even, so a bias of +1 decides as 0 does and bias bit 0 would go unseen. Pairs ``0x0601`` and ``0x0602`` therefore raise the integer SATD of one candidate by one in the west packet, which the block takes as given, so the frame sum is odd and +1 makes an exact tie.

Results
-------

``make decision-sources``, then ``make bench-all BENCH_DESIGN=build/kfme/decision/design.json`` (bench built with ``-j 4``): all twelve runs give ``BENCH PASS``. ``signoff run signoff/kfme_decision_eco.toml --only lock,design,bench,coverage,mutants -j 4`` on the testbench of this record::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 252 s
    PASS  coverage     3 of 3 items passed, 254 s
    PASS  mutants      2 of 2 items passed, 629 s
            note: survivor 12 (all): .../kfme_cdc.sv:101: apb.config_cdc.ack is never reset
            note: survivor 110 (control): .../kfme_decision.sv:342: 'result_state == RESULT_FIELD' stuck at 1 ...

    lines     100 % (at least 90), 1467 of 1467 covered
    branches  99.492 % (at least 90), 587 of 590 covered
    all       96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent, 1 set aside)
    control   95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

The second draw (``--only mutants --seed 2``) catches 27 of 30 and 18 of 20. Among them are ``east.e_data is never reset``, the survivor that run v3 could not answer while the interface left ``e_data`` open outside beats, and ``apb.force_field inverted`` (``testmode``). A third draw (``--seed 3``) first left 6 alive. Two of them were gaps in the testbench: ``apb_paddr[8]`` stuck at 0 in the read decode of ``LAMBDA`` (``0x104`` then reads as ``LAMBDA``) and read data loaded in every cycle. The alias addresses and the check of ``apb_prdata`` now catch both (``config`` and ``extremes``), which takes the third draw from 27 to 28 of 30 and from 17 to 18 of 20.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 bench, RTL and cases
     - release 1.1 bench on the patched RTL
   * - runs
     - 12
     - 12
   * - simulated time
     - 2,199 us
     - 2,776 us
   * - wall time of ``make bench-all`` (shared machine)
     - 13.2 s
     - 25.1 s
   * - sign-off's ``rtl_simulation_s``
     -
     - 14.1 s
   * - ``bench_pair_cycles``
     - 971
     - 971
   * - line coverage
     - 1,439 of 1,439 (run v3)
     - 1,467 of 1,467
   * - branch coverage
     - 576 of 579 (run v3)
     - 587 of 590
   * - default draw
     - 29 of 30, 18 of 20 (run v3)
     - 29 of 30, 19 of 20
   * - second draw
     - 26 of 30, 18 of 20 (run v3)
     - 27 of 30, 18 of 20
   * - third draw
     -
     - 28 of 30, 18 of 20

``make ci-cases`` gives ``cases up to date``, and the release 1.0 bench (``tb/`` and ``design.json`` as locked) passes all twelve runs on the 1.0 RTL with the new model and cases.

Survivors
---------

Every survivor of the first two draws was argued in runs v1 and v3, and the change does not touch their logic. In the default draw, 12 is the configuration acknowledge without reset and 110 the field sum loaded in every cycle. In the second draw, 0 and 92 are the ``final_valid`` terms that are always set when read, 94 is ``base_x`` loaded in every cycle with the value of the handover, 4 is ``plan_next`` in cycles without a read, and 8 is ``oldest_next`` pointing at a slot that cannot be ready yet. The numbers differ by one from run v3's where the RTL patch moved lines.

Of the third draw's four survivors, 2 (the ``round_known`` arm of candidate 0 never taken) reads ``final_valid`` as 0 and 92 do, and 105 (``port_first`` inverted in the fill's push) sits on the flush term that run v1 argued for its mutant 96. Two are not argued here, since this testbench is written without reading the patched RTL: 27, the case match of the state before ``RESULT_DECIDE`` stuck at 0 in the logic of ``res_last`` in ``kfme_decision``, and 91, ``fill_valid`` without reset.

The RTL patch changed after this record's runs: the decision unit now takes its own copy of the pair's ``DECISION`` one cycle after the sequencer's, and ``RESULT_FIELD`` registers the frame sum less ``FIELD_BIAS`` for ``RESULT_DECIDE`` to compare against (``runs/d-decision-eco.rst``, d5). The testbench did not change. On that patch ``make bench-all BENCH_DESIGN=build/kfme/decision/design.json`` gave ``BENCH PASS`` in all twelve runs, and ``signoff run signoff/kfme_decision_eco.toml --only lock,design,bench,coverage,mutants -j 2`` passed every group, with 29 of 30 and 19 of 20 mutants caught. Its survivors are 12 (the configuration acknowledge, as above) and, in control logic, 96 (``~(flush & ~port_first)`` stuck at 1 in the logic of ``fill.push``), which sits on the flush term that run v1 argued for its mutant 96 of that draw. The second and third draws were not repeated on this patch.

Seen failing
------------

The patched testbench built on the release 1.0 RTL fails in six runs: ``resets``, ``crossing``, ``config``, ``memtest`` and ``review`` on ``APB read of 008: pslverr 1, expected 0``, ``testmode`` on ``DECISION in test mode: APB access to 008 gave pslverr 1``, and ``config`` with 71 failed checks in all, among them every pair of ``decision_bias`` whose decision the bias changes (``pair 24 (decision_bias case 32) beat 0: expected 000140000a010018 got 000140000a000018``). ``gen_cases.py --check`` fails on an edited line of ``decision_force/decision.hex`` (``stale`` and ``pair 0 does not score to its east lines``).

Not checked
-----------

Gate-level simulation of the patched synthesis was not run. No pair can reach a sum much above 815,000, so field sum plus bias stays below 2^20, and the upper bits of the 23-bit compare are exercised only by the negative totals that a bias of -32768 gives. The ``FIELD_BIAS`` bytes are read back after single-byte writes, but no pair is timed to start between two single-byte writes. The test plan in the plan document does not list the new checks yet.
