===============================================
029: scan enable tree without the spacing rule
===============================================

The slack target of requirement 7 is missed by 3.1 ps on 18 ends (run 021). All but three
of the 500 worst setup ends are ``SE`` pins behind the scan enable tree, whose input budget
is half the core period in both modes. We took the worst end apart in both estimates on the
final layout (scratch timing session, not committed):

.. list-table:: ``g_group[1].g_bank[1].u_bank.stack[166]/SE``, estimate less extraction
   :header-rows: 1

   * - Part of the path
     - Effect on slack
   * - Launch reference (mean clock arrival), 352.1 against 326.2 ps
     - -25.9 ps
   * - Data from ``scan_en``, 275.8 against 303.5 ps
     - +27.7 ps
   * - Capture clock, 1194.9 against 1175.2 ps
     - +19.7 ps
   * - Setup time
     - +1.5 ps
   * - Total, 39.5 against 16.5 ps
     - +23.0 ps

Most of the data part sits on ``scan_enable_spine_1_net``. Its global route runs 129 um on
M6 and M7, but the router laid 208 um in a staircase of short M6 pieces and M7 jogs with 89
vias, since it found no clear M6 track at double spacing. Extracted resistance is 3,429 ohm
against 2,367 estimated. The clock part is the clock nets' estimate, about 7% high at both
ends, which does not quite cancel.

Change
======

We took the spacing rule off the spines and roots of the scan enable tree (they stay on M6
and M7), rebuilt from placement in a scratch copy, and measured as ``make measure-rc`` does.

Result
======

.. list-table::
   :header-rows: 1

   * - Figure
     - Final layout
     - Without the rule
   * - ``scan_enable_spine_1_net`` routed, global route
     - 208 um, 129 um
     - 161 um, 195 um
   * - Routed setup at SS (routing stage)
     - +17.8 ps
     - +17.9 ps
   * - Routed hold at FF (routing stage)
     - +7.4 ps
     - +1.5 ps
   * - Worst 500 ends, estimate less extraction: mean, worst, over 20 ps
     - +17.0, 23.1, 18
     - -24.5, 33.5, 397
   * - Nets over 20 um within 10%
     - 63.7%
     - 64.0%

The spines now follow their global routes, and the error changes sign. Without the
detours, the long M6 and M7 nets of the tree show their own low coupling: the estimate over
extraction is 1.11 to 1.36 on the three spines and 1.19 to 1.40 on the eight roots, against 1.01 for
the other signal nets. The worst end now reads 33.5 ps pessimistic, 25.2 ps of it in the
data and 6.8 ps in the clock.

Decision
========

Not adopted. The spacing rule stays, and the layout is the one signed off in run 027. A
per-layer table is fitted to the whole population of nets, and the scan enable tree's upper
nets see less coupling than that population, so its estimate is off either way. With the
rule the detours happen to offset most of it. The slack target stays in
``signoff/pending``.

Not run: sign-off and the later stages on the scratch layout.
