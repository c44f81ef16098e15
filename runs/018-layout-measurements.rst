========================
018: layout measurements
========================

Run 018 is the first ``make measure`` on a complete set of databases: the netlist that
synthesis made of the RTL of commit ea6597e, and the floorplan, placement, clock tree,
route and final databases that the make flow built from it with the scripts of the same
day. Each stage's stamp holds the hash of the database it started from, and the chain
from the netlist to ``final.odb`` was checked that way. ``route.odb`` is saved after
detailed routing and before any repair on the routed wires. The routing stage repairs on
global routes only, so the routed timing below includes that repair.

Utilization
===========

Utilization counts cells, taps and SRAMs over the core (47,812.0 um2). Fill and decap are
left out. At the floorplan no tap is counted, which gives the starting figure.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells (um2)
     - Without taps
     - With taps
   * - Floorplan
     - 7,390.1
     - 48.00% (start, target 48%)
     - 48.30%
   * - Placement
     - 8,547.7
     - 50.42%
     - 50.72%
   * - Clock tree
     - 8,830.6
     - 51.02%
     - 51.31%
   * - Route and final
     - 8,921.0
     - 51.20%
     - 51.50%

Thresholds
==========

Of the 53,218 logic instances of ``final.odb`` (taps, fill, decap and SRAMs left out),
45,030 are LVT (84.6%), 4,302 RVT (8.1%) and 3,886 SLVT (7.3%), against the
specification's limit of 35% SLVT.

Clock arrival
=============

Arrivals are those of the rising edge at each register and SRAM clock pin, with the 5%
derates, on ``cts.odb`` with placement estimates and on ``route.odb`` with extraction, one
corner a session. Skew is the spread of the late arrivals. The SRAM offset is the mean
arrival of the ten SRAMs less that of the registers, and the port registers are given
against the registers' mean, both midway between early and late (ps).

.. list-table::
   :header-rows: 1

   * - Database, corner
     - core_clk late arrival (skew)
     - SRAMs (skew, offset)
     - reg_clk late arrival (skew)
     - Port registers core_clk, reg_clk
   * - ``cts.odb``, SS
     - 323.3 to 347.0 (23.7)
     - 331.0 to 337.1 (6.0, +1.6)
     - 154.5 to 157.2 (2.6)
     - -6.6 to +5.6, -1.0 to +1.7
   * - ``cts.odb``, FF
     - 192.4 to 208.7 (16.3)
     - 197.9 to 201.4 (3.5, +0.7)
     - 89.6 to 93.3 (3.7)
     - -4.8 to +4.8, -1.5 to +2.1
   * - ``route.odb``, SS
     - 315.2 to 348.9 (33.8)
     - 324.1 to 339.8 (15.6, -1.0)
     - 144.7 to 152.8 (8.1)
     - -11.1 to +6.6, -4.8 to +1.5
   * - ``route.odb``, FF
     - 189.0 to 217.4 (28.4)
     - 197.3 to 203.8 (6.5, -0.5)
     - 84.3 to 90.2 (6.0)
     - -5.5 to +4.8, -3.8 to +1.2

Every port register stays within 30 ps of the mean. Routing widens the spread of the
core_clk late arrivals at SS from 23.7 to 33.8 ps (the tree was built with a skew bound of
30 ps).

Layer RC
========

We compared the wire capacitance of the 8,123 routed nets over 20 um, estimated from the
global routes with the platform's layer table, against extraction with the platform's
rules, and the setup slack at SS of the 500 worst ends (by extracted slack) timed both
ways. The specification asks for 90% of those nets within 10% and every one of those ends
within 20 ps. Both targets are missed (``build/measure/rc.summary.txt``)::

  estimate                     within      p10   median      p90  missing
  global routes (layer RC)      58.4%    0.888    1.017    1.258        0
  placement (wire RC)           27.1%    0.708    0.854    1.133        6

  Setup slack of the 500 worst ends at SS, estimated less extracted (ps)
  estimate                       mean   median    worst     over
  global routes (layer RC)       39.1     39.8     47.3      491
  placement (wire RC)            57.5     58.7     62.5      491

The estimate on global routes has no bias in capacitance (median 1.017), but the spread is
wide. On signal nets that run 90% on one layer, extracted capacitance per um ranges from
0.128 to 0.245 fF (p10 to p90) on M6 and from 0.096 to 0.219 fF on M4, because it
depends on the neighbours, which no per-layer value can follow. The 536 clock nets over
20 um read 17% high (median), and only 27% of them fall within 10%. The placement estimate
reads 15% low.

The slack error has one cause. 491 of the 500 worst ends are ``SE`` pins, and the estimate
puts them 40 ps too early. Their paths run through the scan enable spine, whose nets carry
the ``scan_enable_wide`` rule (64 nm on M6 and M7). Every routed shape of those nets in the
database is of the default width (32 nm on M6 and M7, 24 nm on M4 and M5), so the
extraction gives them their default resistance, while the estimate takes the rule's width
and half the resistance: estimated over extracted resistance is 0.64 (median of 11 nets
over 20 um), and capacitance 1.20. The
``clock_trunk`` nets read the same way (0.69 and 1.38, 129 nets), and their shapes are of
the default width too.

``make measure-rc-fit`` then fitted a table to the 7,587 signal nets over 20 um:
capacitance per um of each layer against its global route length, and resistance per um
against its routed length, with Tukey's weights so that a few far nets do not set the
values. Via resistance is kept, because the extraction takes it from ``set_layer_rc``, and
a fitted value would change the reference. The fitted resistance reproduces the extraction
rules on M4 to M7 and lowers M2 and M3 (29.4 and 31.0 ohm/um against 46.2 and 36.3). The
table is ``flow/tech/generated/layer_rc.tcl``.

.. list-table::
   :header-rows: 1

   * - Figure (500 worst ends in ps)
     - Platform table
     - Fitted table
   * - Nets over 20 um within 10%, global routes
     - 58.4%
     - 60.7%
   * - Nets over 20 um within 10%, placement
     - 27.1%
     - 43.3%
   * - Slack difference, global routes: mean, worst, over 20 ps
     - +39.1, 47.3, 491
     - +43.3, 50.7, 491
   * - Slack difference, placement: mean, worst, over 20 ps
     - +57.5, 62.5, 491
     - +48.4, 53.4, 492
   * - Setup WNS at SS: extracted, global routes, placement
     - 18.1, 12.8, -1.9
     - 18.1, 12.5, -21.4

The fitted table removes the placement estimate's bias and gains two points on global
routes, but it cannot reach the targets, and it leaves the slack error as it is. The flow
keeps the platform table until the routed width of the rule nets and the estimate agree.
The fitted figures are measured on the nets they were fitted to.

Stage margins
=============

Endpoint slack was taken at synthesis (the netlist without wires, ideal clocks), at
placement (estimates, ideal clocks), at the clock tree (estimates, propagated) and on
``route.odb`` (extraction), setup and hold each at the worse of SS and FF, and joined by
endpoint in ``margins.csv``.

.. list-table::
   :header-rows: 1

   * - Stage, check
     - Failing ends
     - Needed
     - Closure
     - Flow margin
     - Drop p50, p99
   * - Synthesis, setup
     - 0
     - none
     - 133.0
     - 55 (its own estimate)
     - 112.8, 437.4
   * - Synthesis, hold
     - 0
     - none
     - 5.2
     - none
     - -9.6, 16.7
   * - Placement, setup
     - 0
     - none
     - 42.1
     - 0
     - 21.1, 259.7
   * - Placement, hold
     - 0
     - none
     - 46.0
     - none
     - 11.1, 64.5
   * - Clock tree, setup
     - 0
     - none
     - 52.8
     - 0
     - 2.4, 64.6
   * - Clock tree, hold
     - 0
     - none
     - 39.0
     - 5
     - -0.8, 44.8

No endpoint fails routed timing by more than 20 ps, so on this run the rule holds with any
margin, and "needed" is none. Closure is the largest drop of the ends within 91 ps of the
stage's worst slack, less 20 ps: the margin at which the rule still holds if those ends
close exactly at it. On placement that is 42.1 ps for setup, and on the clock tree 52.8 ps
for setup and 39.0 ps for hold. The synthesis figures are those of the netlist timed
without wires, not the synthesis estimate that the 55 ps margin is taken on, so they were
not checked against it. On the route of run 015, which failed by up to 54.6 ps, and the
placement it came from, the check failed: 305 ``SE`` ends, 301 of them in ``u_config``,
met the placement margin of 0 ps with 193.0 to 265.0 ps and failed by 22.0 to 54.6 ps
after routing.

Checks seen to fail
===================

``make measure-faults`` runs each check with a limit that no design meets and passes only
when the check fails with its own message:

.. list-table::
   :header-rows: 1

   * - Check
     - Limit set
     - Result
   * - Starting utilization
     - target 40%
     - failed: 48.00% is more than 1.0 points from 40.0%
   * - SLVT share
     - 1%
     - failed: SLVT holds 7.3% of the instances
   * - Layer RC
     - 100.1% of nets, 0 ps
     - failed: capacitance within 10% on 58.4% of nets
   * - Stage margins
     - routed slack at least +1,000 ps
     - failed: 3 stage margins do not keep the rule

The layer RC check fails on this run anyway, and it passed with 50% of nets and a 60 ps
window. A missing database fails each target, as a run with an empty layout folder showed.

Not done
========

* The layer RC targets are missed before and after fitting, and the fitted table is not in
  the flow.
* Via resistance is not fitted, for the reason above.
* The scan shift mode was not measured, and the margins are those of the functional mode.
* No database of the route without its repair on global routes exists, so the margins
  count that repair as part of routing.
