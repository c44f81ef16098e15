=====================================================
030: three test modes and a scan enable tree at 10 ns
=====================================================

Test is launch-on-capture, so ``scan_en`` only switches between test cycles. Until run 029
the functional constraints gave it half of the 909 ps period, which called for an at-speed
scan enable from the chip, a tree of spines on M6 and M7 at double spacing, and made ``SE``
pins the worst setup ends of every run since 010. Run 030 is the first flow run with the
three modes of the plan (func, shift, capture) and with the tree rebuilt for the test
period. The synthesized netlist is the same as before the change of constraints
(46,593 cells by the synthesis log).

Constraints
===========

func now holds ``scan_en`` and ``test_mode`` at 0. capture holds ``test_mode`` at 1 and
times ``scan_en`` against both clocks with 5 ns of the 10 ns period. The flow repairs to the
implementation file, which keeps func's budgets, leaves both test pins free and bounds
``scan_en`` by one test period (10 ns less capture's 5 ns input delay leaves the same 5 ns).

Two first tries were dropped before the run. The implementation file first timed the reset
pins from the mean clock arrival, so the feed-through from ``core_rst_n`` to the readies
read -61.8 ps after the tree, with the pin's 357 ps of reference arrival added to func's
bound::

     0.00  357.38 v input external delay
    ...
   610.75   data arrival time
   909.00  909.00   max_delay
  -360.00  549.00   output external delay
   -61.75   slack (VIOLATED)

A second try set the bound from the pin and the hold check from the mean arrival as two
delays on one pin, and hold repair then put delay cells on the reset paths (-269.6 ps of
hold before repair). The implementation file now keeps func's asynchronous reset bounds.
The test modes time the reset pins from the mean arrival with their hold checks, and a
probe of capture on the clock tree database found those checks 65 ps (register side) and
76 ps (core) clear at FF, with no repair.

The same probe found the reset bypass leaves the test modes a path that the two
half-period budgets cannot hold: ``reg_rst_n`` through the reset gate of ``config_rdata``
read -620 ps, and ``core_rst_n`` to ``initial_ready`` the same way. Those pin-to-port paths
get a second test cycle in shift and capture (plan, Clocks, resets and test modes), and
the synchronizer stages, which only feed the bypass's unselected input there, lose their
recovery and removal checks (removal had read -12.8 ps at FF).

Scan enable tree
================

Removed: the two spines of ``BUFx24`` at 140 um on M6 and M7 with double spacing, the clock
gates' own leaves, roots and spine, the rebuild of the gate leaves after the clock tree,
and the don't-touch on the tree. Kept: leaves of up to 24 ``SE`` pins within 12 um,
branches of up to 12 leaves, a root for each 50 um stretch, now in ``BUFx3`` and ``BUFx4``,
on a trunk of three ``BUFx6f`` from the pin at the default layers and spacing. The clock
gates share the register leaves, and hold repair may work on the tree.

.. list-table:: Final databases (``final.odb``), counted by instance name
   :header-rows: 1

   * - Figure
     - Run 024
     - Run 030
   * - Scan enable tree cells
     - 643
     - 595
   * - Scan enable tree area (um2)
     - 128.4
     - 43.1
   * - Hold cells (``hold``, ``bus_hold``, ``port_hold``)
     - 3,307
     - 3,319
   * - Nets with a non-default rule
     - 201
     - 182
   * - Power, workload (mW, sign-off)
     - 116.5 (run 025)
     - 116.3 (run 031)
   * - Leakage (mW, sign-off)
     - 1.41 (run 025)
     - 1.37 (run 031)

The tree saves 48 cells and 85 um2 but almost no power, since ``scan_en`` holds still in the
functional workload. It adds no hold cells to speak of: in capture the worst ``SE`` pin had
22.9 ps of FF hold at the clock tree stage (probe), and the final layout of run 032 has one
hold cell on the tree.

Flow figures
============

.. list-table:: SS setup and FF hold in ps, as each stage reports them
   :header-rows: 1

   * - Stage
     - Run 024
     - Run 030
   * - Placement, SS setup
     - -32.1
     - +41.5
   * - Clock tree, SS setup / FF hold
     - +3.1 / +6.3
     - +20.1 / +6.4
   * - Hold cells of the clock tree stage
     - 1,837
     - 1,804
   * - Global route, SS setup / FF hold
     - +9.9 / -4.1
     - -2.2 / -1.8
   * - Gcells over the adjusted capacity (repaired)
     - 9
     - 4
   * - Routed, SS setup / FF hold
     - +17.8 / +7.4
     - +18.5 / +6.5
   * - Router violations
     - 0
     - 0

With the at-speed ``SE`` paths gone, placement meets setup by 41.5 ps where the old tree
left -32.1, and the global route's worst ends are functional paths again.

Layer RC
========

``make measure-rc`` on this route: capacitance within 10% on 64.6% of the 7,559 nets over
20 um (63.7% in run 021), and 12 of the 500 worst setup ends more than 20 ps from their
extracted slack, the worst by 27.4 ps. All 500 are functional ends now. Run 032 gives the
figures of the final layout.

Not run here: the sign-off command (run 031).
