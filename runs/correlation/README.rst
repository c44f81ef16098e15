================
Correlation data
================

These files hold the data behind the specification's layer RC and stage margin
requirements, measured on the layout that their headers name. ``make correlation``
writes them to ``build/measure/correlation`` from the routing stage's database, which is
saved after detailed routing and before any post-route repair, and ``make
correlation-commit`` copies them here. The run is named when they are made, for example
``make correlation CORRELATION_RUN=030``, and the copy is refused without one.

Every file begins with comment lines that give its generator, the run, the database and
netlist with their hashes, the constraints, the layer RC table and the flow's commit. The
files are generated and are not edited by hand.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents
   * - ``layer_rc.csv``
     - For each signal layer, cut layer and the placement wire, the resistance and
       capacitance of the layer RC table in use and of a table refitted to this layout.
       With them come the routed signal nets over 20 um behind each value: how many carry
       global route on the layer, their global route and routed length or via count, and
       the wire capacitance estimated on global routes over the extracted value for the
       nets that run mostly on that layer. Rows for all signal nets close the file, once with
       the table in use and once with the refitted table (worked out from the global route
       lengths), followed by a row for the clock nets.
   * - ``rc_summary.csv``
     - The share of routed nets over 20 um whose estimated capacitance lies within 10% of
       extraction, the spread of that ratio, and the slack difference of the 500 worst setup
       ends, each against the specification's limit where it sets one.
   * - ``worst_setup_ends.csv``
     - The 500 worst setup ends at SS by extracted slack, with their slack on global route
       and placement estimates and the differences.
   * - ``stage_margins.csv``
     - The setup and hold margins of synthesis, placement and the clock tree, with the
       number of endpoints that met each margin and the number of those that fail routed
       timing by more than 20 ps, which must be zero.
   * - ``stage_endpoints.csv``
     - For each margin, the endpoints that met it and end below 0 ps in routed timing, or
       the 25 with the lowest routed slack where fewer do. The counts of all endpoints are
       in ``stage_margins.csv``.

A ratio is the estimate over extraction, and its spread is the standard deviation. A slack
difference is the estimated slack less the extracted one, so a negative figure is a
pessimistic estimate. Via resistance is the platform's in both tables, because the
extraction takes its via resistance from the same commands. The refitted values are
fitted to the nets that they are compared with, so they show how far the table in use is
from this layout's extraction and are not a prediction.

Synthesis slack is that of the synthesized netlist with ideal clocks and no wires,
placement slack that of placement estimates with ideal clocks, clock tree slack that of
placement estimates with the tree, and routed slack that of the extracted route. Each
takes the worse of SS and FF. Synthesis and placement repair no hold, so their hold
margin is the check itself (0 ps). The routing stage repairs on global routes before
detailed routing, and that repair counts as part of routing here.
