===============
022: power grid
===============

Run 019 failed static drop on both rails, with the worst points under the next-frame SRAMs::

  fail drop/VDD: 4.2034 % (at most 3), 29.4 mV at g_group[1].g_bank[4].u_bank.u_sram.u_macro
  fail drop/VSS: 4.8601 % (at most 3), 34 mV at g_group[1].g_bank[2].u_bank.u_sram.u_macro
  note: static, with ideal supplies: VDD over its 10 pin shapes on M9; VSS over its 10 pin shapes on M9

Each SRAM counts 5 mW, so the row along the north edge draws 50 of the block's 116 mW. The
block is fed over its M9 straps, which ran every 43.2 um for each rail. M7 and M8 ran every
21.6 um.

Where the drop arises
=====================

We analysed run 019's database again with OpenROAD's ``analyze_power_grid``, fed with the
instance powers, sheet and via resistances and M9 sources that sign-off had used, and set one
layer's resistance close to zero at a time. The drop that then goes away is that layer's
share (VDD, worst point):

.. list-table::
   :header-rows: 1

   * - Layer made ideal
     - None
     - M4
     - M5
     - M6
     - M7
     - M8
     - M9
     - Any via layer
   * - Drop
     - 4.20%
     - 3.91%
     - 3.76%
     - 3.39%
     - 2.95%
     - 3.01%
     - 4.20%
     - 4.06 to 4.14%

M7 and M8 carry most of it. M9 adds nothing, since sign-off feeds every M9 strap along its
whole length. The vias matter little.

Grid variants
=============

Each variant was built with ``pdngen`` on a copy of run 019's database and analysed the same
way.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - Run 019: M7 and M8 every 21.6 um, M9 every 43.2 um, M5 0.12 um wide
     - 4.20%
     - 4.86%
   * - M8 every 10.8 um, M9 every 21.6 um
     - 2.96%
     - 2.99%
   * - As above, M9 every 10.8 um
     - 2.96%
     - not run
   * - M8 every 10.8 um, M9 every 21.6 um, M5 0.216 um wide
     - 2.44%
     - 2.99%
   * - M7 and M8 every 10.8 um, M9 every 21.6 um
     - 2.39%
     - 2.80%
   * - M7 and M8 every 10.8 um, M9 every 21.6 um, M5 0.216 um wide
     - 1.76%
     - 2.08%

With M7 and M8 twice as dense, the SRAMs dropped only 1.5% and the worst point moved to the
top rows of the center channel (19.6 mV of VSS at x = 214 um, y = 110 um). The channel's own M6
straps stop at the SRAMs' grids on either side, so its cells reach M7 over 10 um or more of
the 0.12 um M5 straps. Wider M5 straps cured that, and we took the last grid. Its cut pitches
stay as the kit requires (M6 to M7 at 0.078 um, M8 to M9 at 0.114 um), and M8 and M9 carry no
signals.

Results
=======

The sign-off rows come from ``signoff run --only power,ir`` on the layout of all changes of
runs 020 to 023, first with the platform's layer table and then with the fitted one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 019
     - Platform table
     - Fitted table
   * - M9 pin shapes on each rail
     - 10
     - 20
     - 20
   * - Drop, VDD
     - 4.20% (29.4 mV)
     - 1.81% (12.6 mV)
     - 1.84% (12.9 mV)
   * - Drop, VSS
     - 4.86% (34.0 mV)
     - 2.32% (16.3 mV)
     - 2.38% (16.7 mV)
   * - Power (mW)
     - 116.0
     - 116.5
     - 116.5

On the final layout both worst points lie in the top row of the center channel (x = 225 and
227 um), as in the probe.

The denser mesh takes 6.4% of the M7 routing resource, 3.5% of M3 and 2.5% of M5, which
routing absorbed: M7 is 9.2% used after global routing.

Caveats
=======

Each SRAM's 5 mW is an estimate, since the models carry no power, so these drops are
estimates too. The ``ir`` check still reads FAIL on the two pending rows for the drop, which
have nothing left to fail under. Current density was not checked.
