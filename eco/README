Release 1.1 (decision control) as patches to the frozen sources, applied by
make to copies under build/kfme/decision:

  decision_rtl.patch   RTL (patch -p1 from the copy's folder)
  decision_tb.patch    testbench
  decision_design.jq   design.json of the patched sources (jq filter)

The kit update needed no patch.

Release 1.2 (the fill's write queue and the test-mode drain) as patches to
release 1.1's patched copies, applied by make to copies under build/kfme/r12:

  r12_rtl.patch        RTL (patch -p1 from the copy's folder)
  r12_tb.patch         testbench
  r12_design.jq        design.json of the patched sources (jq filter on the
                       frozen design.json)
