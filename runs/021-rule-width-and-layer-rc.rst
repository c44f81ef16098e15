======================================
021: rule width and the layer RC table
======================================

Run 018 found that the scan enable spines and roots (rule ``scan_enable_wide``) and the clock
trunk nets (rule ``clock_trunk``) were routed at the default width, although both rules asked
for double width and spacing. Estimates took the rule's width and half the resistance, so the
500 worst setup ends, nearly all ``SE`` pins, read 39 ps better estimated than extracted.

Cause
=====

The router does not keep a wide rule. Its log of that route says that wires of wide rules
on M2 to M7 keep the least width and lose the rule's spacing, and that 13,026 um of rule
wire were written as taper (the lines are in ``tools/logs/021-rule-width.txt``).

So the nets lost the extra spacing as well. The router has no setting that makes it keep the
width, so we dropped the width from both rules and kept the double spacing. The scan enable
rule is now called ``scan_enable_spaced``.

With the new rules the router keeps the spacing on nearly all of the wire. Only short pieces
near pins are tapered (195 um on the platform table's route, 127 um on the final one), and
estimates and extraction now agree on these nets:

.. list-table::
   :header-rows: 1

   * - Rule nets over 20 um, median estimate over extraction
     - Run 018
     - This run
   * - Scan enable spines and roots, resistance
     - 0.64
     - 0.99
   * - Scan enable spines and roots, capacitance
     - 1.20
     - 0.94
   * - Clock trunks, resistance
     - 0.69
     - 1.02
   * - Clock trunks, capacitance
     - 1.38
     - 1.17

Refit and table
===============

We ran ``make measure`` on the layout with all changes of runs 020 to 023 and the platform's
table, refitted with ``make measure-rc-fit`` (``flow/tech/fitted/layer_rc.tcl``, 7,646 signal
nets), adopted that table in the setup, and rebuilt. The last two columns compare both tables
on the rebuilt layout, which the fit never saw.

.. list-table::
   :header-rows: 1

   * - Figure (500 worst ends in ps)
     - Run 018, platform table
     - Fit layout, platform table
     - Fit layout, fitted table
     - Rebuilt layout, platform table
     - Rebuilt layout, fitted table
   * - Nets over 20 um within 10%, global routes
     - 58.4%
     - 61.5%
     - 63.5%
     - 60.4%
     - 63.7%
   * - Nets over 20 um within 10%, placement
     - 27.1%
     - 23.8%
     - 48.7%
     - 25.6%
     - 46.7%
   * - Slack difference, global routes: mean, worst, over 20 ps
     - +39.1, 47.3, 491
     - +24.2, 31.8, 482
     - +24.5, 31.1, 489
     - +14.5, 21.2, 6
     - +17.0, 23.1, 18
   * - Slack difference, placement: mean, worst, over 20 ps
     - +57.5, 62.5, 491
     - +14.3, 26.0, 2
     - -4.9, 47.1, 6
     - +12.5, 21.1, 4
     - -4.8, 11.7, 0
   * - Setup WNS at SS: extracted, global routes, placement
     - 18.1, 12.8, -1.9
     - 31.3, 18.4, 13.6
     - 31.3, 20.0, -11.7
     - 16.3, 9.3, 15.5
     - 16.3, 9.9, 2.8

The fitted table gains three points of capacitance on global routes and twenty on placement,
on the fit layout and on the rebuilt one alike, and it removes the placement estimate's bias
in slack. On global routes it reads the worst ends about 2.5 ps more optimistic than the
platform table. We adopted it, since capacitance is what a layer table sets, and the
specification asks for a table fitted to this block. The layout stages now name
``flow/tech/fitted/layer_rc.tcl`` and count it in their content stamps, so a new fit rebuilds
them.

What remains of the slack error is topology, not layer values. On the fit layout 493 of the
500 worst ends were ``SE`` pins. Their spine and root nets were routed 18 to 44% longer on M6
and M7 than their global routes, and some with many more M6 to M7 vias
(``scan_enable_root_4_net``: 16 on the global route and 116 routed, which add 820 ohm). The
clock latencies at both ends of those paths also moved by 18 to 21 ps between estimate and
extraction, and did not quite cancel.

Not met
=======

Both targets of the specification's layer RC requirement are still missed on the final
layout: 63.7% of nets within 10% against 90%, and 18 of the 500 worst ends more than 20 ps
apart (worst 23.1 ps) against none. The fitted figures of the fit layout are measured on the
nets they were fitted to. Via resistance is still the platform's, as in run 018.
