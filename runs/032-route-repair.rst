======================================================
032: design repair after hold repair, the final layout
======================================================

The routing stage of run 031 left two hold cells driving 31 and 33 fF. Run 032 adds the
design repair after the hold passes on global routes. It took 9 ps of FF hold back, and
the stage stopped at its floor::

  repaired ff: setup 211.3 ps (total 0.0), hold -9.0 ps (total -20.6)
  Error: route.tcl, 120 global route: 0 gcells over their tracks, setup 9.8 ps at SS, hold -9.0 ps at FF

A second hold pass after the design repair restored it, and the layout of this run is the
final one. The ECO stage padded one SRAM address pin that routing left at +2.0 ps.

.. image:: 032-final-layout.png

The picture (``make final-picture``) leaves out fill and the supply mesh.

.. list-table:: ps, as the stages report them
   :header-rows: 1

   * - Figure
     - Run 030
     - Run 032
   * - Repaired global route, SS setup / FF hold
     - +9.8 / +10.1
     - +9.8 / +10.1
   * - Routed, SS setup / FF hold
     - +18.5 / +6.5
     - +17.2 / +2.0
   * - After the ECO, FF hold
     - +6.5
     - +9.2
   * - Hold cells in the final database
     - 3,319
     - 3,502
   * - Design area (um2, cells, taps and SRAMs)
     - 24,661
     - 24,672

``signoff run --only electrical,crossings,slack`` then passed: 19 of 19 electrical items,
11 of 11 crossing items, 57 of 57 slack items, setup +24.1 ps and hold +7.3 ps.

The views of this layout pass their read-back check (``make check-views``), with the
reset pins left out as the check names them, and ``make check-views-faults`` fails each
of its three damaged views.

Requirements 7 and 8
====================

``make measure`` and ``make correlation CORRELATION_RUN=032`` on this layout; the data are
in ``runs/correlation``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Run 021
     - Run 032
   * - Nets over 20 um with capacitance within 10%
     - 90%
     - 63.7%
     - 64.0%
   * - 500 worst setup ends more than 20 ps from extraction
     - 0
     - 18, worst 23.1 ps
     - 10, worst 31.0 ps
   * - Mean of estimated less extracted slack, 500 worst ends
     -
     - +17.0 ps
     - -10.6 ps
   * - Endpoints meeting a stage margin that fail routed timing by over 20 ps
     - 0
     - 0
     - 0

The 500 worst ends are all functional now: 432 in the adder tree, 43 in the sequencer, the
rest in the fill unit, the array and the compare unit. The ten over 20 ps are
``u_adder_tree.sad[14]`` and ``sad[15]`` (-30.9 and -31.0), the enables of the sequencer's
vector gate and the fill unit's register gate (-29.3, -24.4), ``u_sequencer.outstanding[0]``
and ``[1]``, three pair registers of adder column 6, and ``u_sequencer.initial_ready``.
Every one reads pessimistic. Taking ``g_column[6].pair_register[16]`` apart in both
estimates (scratch session): the launch clock reads 21.1 ps late and the capture clock
13.8 ps late, so the clock costs 7.3 ps, and the data 16.7 ps more. Clock nets estimate
19.5% more capacitance than extraction finds (their resistance is within 1%), because the
table is fitted to signal nets and the tree's trunks route at double spacing. The data nets
read 3% high on average, which on the longest adder paths is 15 to 25 ps. Refitting the
signal table to this layout moves no value by more than 3% and leaves 64.7% of nets within
10% and the worst end at 27.2 ps (on run 030's route), so the capacitance part stays out of
reach of a per-layer table (run 028), and the slack part stays missed.

Utilization starts at 48.00%, and SLVT holds 4.2% of instances.
