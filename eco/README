Release 1.1 (decision control) as patches to the frozen sources, applied by
make to copies under build/kfme/decision:

  decision_rtl.patch   RTL (patch -p1 from the copy's folder)
  decision_tb.patch    testbench
  decision_design.jq   design.json of the patched sources (jq filter)

The kit update needed no patch.
