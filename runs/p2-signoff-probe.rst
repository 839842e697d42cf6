p2: sign-off logic checks on the placed netlist
===============================================

Before the clock tree exists, we ran the netlist checks of sign-off on the placed checkpoint of p2, with a scratch copy of ``signoff/kfme.toml`` whose ``files.odb`` names ``build/kfme/6_dpl.odb``. The routed checks were not run.

::

    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 20 s
    PASS  crossings    6 of 6 items passed, 38 s
    PASS  equiv        6 of 6 items passed, 33 s
    PASS  gatesim      24 of 24 items passed, 138 s
    FAIL  rtl          3 of 6 items passed, 330 s
            fail outputs: 6 of 167 outputs differ from the RTL: apb_prdata[17], apb_prdata[18], ...
            fail registers: 2799 of 12762 registers' next states differ from the RTL: decision.satd_queue[1][0], ...
            fail macros: 2 of 2000 macro inputs differ from the RTL: ref_store.bank[2].sram.macro/A_ADDR[7], ...

structure first failed on 11 constant outputs and 27 unread inputs. They are the read-data bits above 15 that only ``ID`` drives and that are zero in its value, result bits 63:62, and the write-data and strobe bits above ``LAMBDA``'s byte. They are now listed with their reasons in ``signoff/kfme.toml``. crossings first failed on 80 unlisted crossings, all inside the two handshakes of ``kfme_apb`` and the two reset pins, and passes since they are listed.

rtl fails because register names do not match. Sign-off reads the RTL with its unpacked arrays mapped word by word (``decision.satd_queue[1][0]``), while our synthesis names the same bits ``decision.satd_queue[0][100]``, so 2,746 registers have no partner and those that depend on them cannot be proved. Synthesis also merges the read-data registers of the bits that are 1 in ``ID``, which leaves six outputs unmatched. ``equiv`` and ``gatesim`` pass, so we take this as a naming fault of the synthesis script and not of the logic. The two ``A_ADDR[7]`` inputs are still to be explained. The fix goes into ``flow/synth.tcl``.
