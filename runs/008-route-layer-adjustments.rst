====================================
008: layer adjustments of the router
====================================

Run 008 set the share of each layer's capacity that global routing holds back for the
detailed router. Most of it was made on scratch databases before the clock tree stage had
written one, so its timing figures mean nothing and are left out. The first database was a
repeat of run 006's placement (same figures) with a plain tree built outside the flow. The
second was the clock tree stage of the day, run on a fresh placement in a scratch folder.
The third was run 012's database, the first that the clock tree stage wrote.

With the platform's 25% on every layer, the global route of the first database ended over
capacity on 39 gcells, and the route of its repaired placement on 45. Nearly all were on
M6, whose usage is highest::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M2              735405         97761           13.29%             0 /  0 /  0
  M3             1003368        154964           15.44%             0 /  1 /  3
  M4              751195        190792           25.40%             0 /  0 /  0
  M5             1025310         90646            8.84%             0 /  0 /  0
  M6              779933        269299           34.53%             1 /  0 / 36
  M7              783369         74575            9.52%             0 /  0 /  0

The M6 gcells lie on the walls of the center channel (x = 211.9 and 228.4 um, y = 67 to
93 um) and of the channel at x = 145.9 um. Over the SRAM row the SRAMs block M1 to M4, so
M6 is the only horizontal layer there, and it carries both 256-bit write buses out of the
center channel. It has no pins to reach there either, so we hold back only 10% of it.

What remained was a track here and there on the other layers: M3 and M7 in the mouth of
the center channel (y = 83 um), where the fill unit's wires turn towards the SRAM pins,
and M2 and M4 in the column of gcells at the center of the block (x = 220.4 um, y = 41 to
48 um), where the array's horizontal wires cross the middle of the block and an M5 strap of
the grid (x = 220.86 um) stands. Lowering one of M2 and M4 alone moved the excess to the
other, so every layer but M6 holds back 20%.

.. list-table::
   :header-rows: 1

   * - M2 / M3 / M4 / M5 / M6 / M7 (%)
     - First database
     - First, repaired
     - Second database
     - Run 012
   * - 25 / 25 / 25 / 25 / 25 / 25
     - 39 (M3 3, M6 36)
     - 45 (M3 6, M6 38, M7 1)
     - 29 (M6 22, others 7)
     - not run
   * - 25 / 25 / 25 / 25 / 15 / 25
     - 1 (M7)
     - 6
     - 2 (M6)
     - not run
   * - 25 / 25 / 25 / 25 / 10 / 25
     - 0
     - 2 (M3)
     - 0
     - not run
   * - 25 / 20 / 25 / 25 / 10 / 20
     - 0
     - 0
     - 1 (M4)
     - not run
   * - 25 / 20 / 20 / 25 / 10 / 20
     - 0
     - 0
     - 0
     - 1 (M4)
   * - 25 / 20 / 15 / 25 / 10 / 20
     - not run
     - not run
     - not run
     - 1 (M2)
   * - 20 / 20 / 20 / 20 / 10 / 20
     - 0
     - 0
     - 0
     - 0

Each count is of gcells over the adjusted capacity in a full global route. The last rows
differ by single gcells, which move from one database to the next. A gcell over the
adjusted capacity by a track still has free tracks, so the stage now judges overflow on the
real tracks (capacity over one less the adjustment) and only notes the rest. A full route of
the repaired design, which an earlier version of the stage made, moved wires that the hold
repair had counted on and cost 7.6 ps of FF hold on the second database, so the stage keeps
the incremental route.

The lower share on M6 packs the write buses more tightly, and the detailed router needs a
few more passes for it. On the first database it ended with no violations either way, in
about 10 s on 8 threads. Violations after each pass:

.. list-table::
   :header-rows: 1

   * - Settings
     - Violations by pass
   * - 25% on every layer
     - 7,555, 1,846, 571, 217, 98, 5, 0
   * - M6 at 10%, the rest at 25%
     - 8,384, 2,305, 895, 406, 240, 42, 1, 1, 0

With M6 at 10% and M3 and M7 at 20%, one cut spacing violation on V5 at (75.0, 85.0) um,
over previous-frame bank 1 next to the vias of the SRAM grid, outlasted the first detailed
route. A second pass of the router cleared it, and the stage now gives the router one more
pass whenever the check after filling finds a marker.

What was not checked
====================

* The router's own estimate of what detailed routing can fill rose from about 0.1% of the
  die above its limit to 7 to 9%, over the SRAM row, with M6 at 10%. The detailed route
  closed on every database all the same (runs 015 and 016).
* The settings were not tried at other seeds or on other netlists.
