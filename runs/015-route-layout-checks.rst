==========================================
015: a routed layout for the layout checks
==========================================

Run 015 routed run 014's database with ``make ROUTE_SETUP_FLOOR=-100``, which lets the
stage past its timing floor, to see whether the layout itself passes the sign-off checks
while timing was still being closed. The timing figures are those of run 014's
constraints and say nothing about the design.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Global route, gcells over their tracks
     - 0
   * - Detailed route, violations by pass
     - 8,544, 2,222, 768, 330, 177, 0
   * - Router check after fill
     - 0 violations
   * - SS setup, extracted (ps)
     - -54.6 (total -13,323.5)
   * - FF hold, extracted (ps)
     - 3.8
   * - Cells, taps and SRAMs (um2)
     - 24,674

The sign-off run on the layout checks alone (``--only routing,placement,macros,grid,antenna``)
passed every item it ran::

  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 23 s
  PASS  grid         7 of 7 items passed, 59 s
  PASS  macros       7 of 7 items passed, 72 s
  PASS  routing      6 of 6 items passed, 357 s
        note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Note that the router ran this database from a copy of the settings with the floor lowered,
before the make variable existed. A later run of ``make route finish`` with the variable on
the same database wrote the same final DEF and netlist, byte for byte.
