======================================
016: first routed layout from the flow
======================================

Run 016 took run 013's clock tree database through routing, the final files and the
hand-off views with ``make``, and with the settings as they stand. The whole chain took
55 s with two jobs: 31 s for routing (17 s of it detailed routing on 8 threads), 4 s for
the final files, 10 s for the GDS and 15 s for each corner's views.

.. image:: 016-routed-layout.png

The picture leaves out fill and the supply mesh. The dense horizontal wiring over the SRAM
row is the two write buses on M6.

Routing
=======

The global route had no overflow. After repair two gcells at the center of the block
(x = 220.4 um, y = 40.9 to 43.6 um) were one track over the adjusted capacity of M4, with
free tracks left. The detailed router closed in six passes, with 8,464, 2,518, 1,082, 466,
250 and 0 violations after them::

  repaired: 0 gcells over their tracks, 2 over the adjusted capacity
  router check: 0 violations

Fill and decap took 109,163 cells, and the check after filling found nothing.

Timing
======

Slack is in ps. The stage's own readings load both corners in one session. The last row
comes from one session per corner with the extracted parasitics of the hand-off views,
as sign-off times it.

.. list-table::
   :header-rows: 1

   * - Reading
     - SS setup
     - SS TNS
     - SS hold
     - FF setup
     - FF hold
   * - Global route
     - 5.4
     - 0
     - 9.3
     - 182.4
     - -1.5
   * - After repair
     - 12.5
     - 0
     - 25.7
     - 184.2
     - 10.1
   * - Routed, both corners
     - 16.0
     - 0
     - 22.6
     - 151.9
     - 2.8
   * - Routed, one corner a session
     - 23.3
     - 0
     - 17.9
     - 158.1
     - -4.1

Repair on global routes added 1,384 hold cells and 180 buffers and resized 520 cells.
The FF hold miss is one port path, from ``scan_in[2]`` to the head of scan chain 2, and
run 017 looks at it.

Sign-off
========

The layout checks of sign-off (``--only routing,placement,macros,grid,antenna``) passed
every item they ran::

  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 21 s
  PASS  grid         7 of 7 items passed, 46 s
  PASS  macros       7 of 7 items passed, 57 s
  PASS  routing      6 of 6 items passed, 330 s
        note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells, less fill, decap and taps
     - 53,178
   * - Their area (um2)
     - 8,928.8
   * - Utilization
     - 51.5%
   * - Signal wire (um)
     - 592,742, of which M6 184,870
   * - Vias
     - 633,501
   * - Signal nets open
     - 0 of 59,988

Checks on bad inputs
====================

The stage's own checks were each seen to fail once:

* The global route check, on a scratch copy with signals held to M2 to M4 and congestion
  allowed, stopped the run at 4,754 gcells over their tracks. Without the allowance the
  router itself stops on such a route.
* The GDS merge, given no SLVT layouts and no cell allowed to stay empty, named 70 cells
  without layout and exited with an error.
* The timing floor stopped run 014.

The router check after filling found one violation in run 008 and passed it to the second
pass, which cleared it. Its error path, with violations left after that pass, was not
provoked, and neither was the guard against antenna rules, since the kit has none.

What was not checked
====================

* Timing, the decks (DRC and LVS) and power were not run by sign-off on this layout. The
  GDS was streamed but not checked.
* The clock trunk's non-default rule was held to the LEF's spacing only, as the note says.
* The SRAM cell is empty in the GDS, since the kit has no layout for it.
