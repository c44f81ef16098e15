==============================================
057: release 1.3 configuration signed off
==============================================

With the bound from ``reg_rst_n`` dropped (run 056), ``make`` rebuilt the 1.3 sources,
synthesis and ECO on the working build of commit 6dd8e28. The synthesized netlist and the
final DEF came out byte for byte as in run 056 (final DEF md5 f8697d8d). ``signoff run
signoff/propus_bme_handshake.toml --record`` then took 31 min 15 s and 10.2 GB at most::

  PASS  bench        16 of 16 items passed
  PASS  slack        69 of 69 items passed
  PASS  crossings    11 of 11 items passed
  PASS  frozen       6 of 6 items passed
  PASS  power        4 of 4 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  goals        13 of 13 items passed
  PASS  faults       5 of 5 items passed
  N/A   record       28 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS propus_bme_handshake: 30 passed; not applicable: antenna, rebuilt, levels, record

Its goals::

  cells_moved 0 (at most 0)     cells_resized 0 (at most 0)    cells_removed 0 (at most 0)
  cells_added 2 (at most 2)     nets_rerouted 5 (at most 50)   power_mw 106.31 (at most 108)
  bench_steady_start_ns 964.9 (963.99 to 965.81)   bench_steady_end_ns 2622.9 (2622 to 2623.8)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 052, release 1.2.1
     - Run 057, release 1.3
   * - Setup at SS, hold at FF (func)
     - +24.3 ps, +2.8 ps
     - +24.3 ps, +2.8 ps
   * - Power at the block rate
     - 106.31 mW
     - 106.31 mW
   * - Drop, VDD and VSS
     - 1.87%, 2.43%
     - 1.87%, 2.43%
   * - Synthesized cells
     - 46,601
     - 46,464

The sign-off figures of the layout do not move, because the two cells sit off every
critical path. Sign-off counts the same five rerouted nets as the ECO, so the goal's
bound of 50 was not needed. The rows of ``runs/signoff.csv`` for
``propus_bme_handshake`` are this run's.

The bench ran the release list of twelve lines, with ``reg_reset_short`` after
``core_reset`` at the func clocks and after ``alignments`` at ``reg_clk`` 97 ns, and
``gatesim`` ran the same list on the synthesized and final netlists. The fault that removes
the gate failed the bench, as the four SRAM clock gate faults did.

The project's own checks on the same build:

- ``make handshake-equivalence HANDSHAKE_NETLIST=build/handshake/layout/final.v``: the final
  ECO netlist is equivalent to the 1.3 RTL (scan_en held at 0); the synthesized netlist
  before it too.
- ``make handshake-measure``: SLVT 4.2% of instances, starting utilization 48.0%, the stage
  margins hold, and requirement 7 is missed as in run 048 (63.8% of nets within 10%, 11 of
  the 500 worst setup ends over 20 ps, worst 30.7 ps).
- ``make handshake-check-views``: pass in func and capture at every corner, largest
  difference 0.44 ps (``refined_vector[45]``, ``core_clk`` setup, func at SS).
- ``make handshake-scan-sim`` and ``make handshake-reset-sim``: pass; 12,023 scan flops on
  the eight chains.
- ``make handshake-picture`` wrote ``runs/057-handshake-layout.png``.

The path that sign-off cannot time, from ``reg_rst_n`` through the register reset stage's
clear to the request synchronizer, was read in a scratch layout session on this layout with
clear arcs followed, with the ECO's own extraction at SS: 347 ps from the pin (input buffer
40 ps, slew buffer 51 ps, delay cell 41 ps, clear to QN 156 ps, inverter 28 ps, gate 31 ps).
The gate must be closed by the first ``core_clk`` edge after Rc, more than two periods
(1,818 ps) after the pin falls. With clear arcs left out, the same session finds no path.
