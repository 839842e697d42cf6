s1: register names that sign-off's RTL comparison can match
===========================================================

The probe of p2 (``p2-signoff-probe.rst``) failed ``rtl`` on names, not on logic. This run changed ``flow/synth.tcl`` and took the new netlist through detailed placement in a scratch folder, then ran ``rtl``, ``equiv``, ``structure``, ``crossings``, ``gatesim`` and ``size`` on it.

Three changes were needed:

- Arrays are split into words right after the RTL is read, with the same steps that sign-off uses to read it (proc, flatten, memory_collect, memory_map). Each array word is then its own register with the RTL's name (``decision.satd_queue[1][0]``), where synthesis used to pack the words into one wide register (``decision.satd_queue[0][100]``).
- Flops keep ``keep`` until just after the library map, so equal flops are not merged. Without this the six ID bits of ``apb_prdata`` shared one flop, and the ``request_addr[7]`` flops of reference banks 0 and 2 were dropped in favour of banks 1 and 3, whose read enables and half bits are always equal. That was the ``A_ADDR[7]`` mismatch, a merged register and not a difference in logic.
- Every optimisation keeps don't-cares (``-keepdc``) and the FSM pass is left out, as in sign-off's own reading. Otherwise ``chroma.hold_cand[0]``, which has no reset and only ever loads 1, became a constant.

::

    before  FAIL  rtl   3 of 6 items passed: 2799 of 12762 registers' next states differ ...
    after   PASS  rtl   7 of 7 items passed
            note: 224 of 41,740 compare points rest on random runs (mostly lane[*].scorer.half_total)

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - logic cells after synthesis (ABC buffers left out)
     - 83,583
     - 83,710
   * - synthesized cell area (um2)
     - 1,320,894
     - 1,324,689
   * - flops
     - 13,112
     - 13,188
   * - placed setup WNS / TNS (ns)
     - +0.019 / 0
     - -0.049 / -0.061
   * - rtl, equiv
     - fail, pass
     - pass, pass

``structure`` then failed on the listed constant outputs ``e_data[63:62]``: with don't-cares kept, the east skid register's top bits stay as flops, as in the RTL, so those outputs are no longer constant and their ``[[allow]]`` entry was removed. The placed setup miss is two endpoints from ``luma_interp.read_tag[4]``, which the flow does not repair until the clock tree stage; a scratch ``repair_timing`` closed both with two buffers (+0.102 ns). The clock tree, routing and the bench were not run on this netlist in this run, and the clock tree runs c1 to c5 used the earlier synthesis.
