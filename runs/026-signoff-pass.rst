==================================
026: sign-off passes on the layout
==================================

Run 026 repeats run 025 on the same layout, after the pending row of ``record`` was
removed and the recorded figures were committed. The sign-off command passes every check
in both modes at SS, TT and FF, and its figures lie within 2% of ``runs/signoff.csv``::

  PASS  slack        42 of 42 items passed, 202 s
  PASS  ir           2 of 2 items passed, 701 s
  PASS  drc          3 of 3 items passed, 966 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS propus_bme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are those of run 025 (setup +14.5 ps at SS, hold +6.2 ps at FF, drop 2.38%,
116.5 mW). The final netlist was also proved equal to the RTL by the equivalence target
of the flow (``make equivalence NETLIST=build/layout/final.v``).

The block is still not signed off, because two of the project's own targets are missed:
the layer RC correlation of requirement 7 (run 021), which three attempts (the kit's
table, a table fitted to this block, and the fit again after the rule nets were made to
route as estimated) have not met. The stage margins of requirement 8 hold (run 024).
