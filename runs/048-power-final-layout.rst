=====================================================
048: final layout of release 1.2 and its block rate
=====================================================

The final ECO adds a delay cell ahead of each of the seven SRAM inputs that run 047 read
under 5 ps of FF hold, 30 in all (commit 4764eb4), and the bench checks the SRAM clocks in
shift cycles too (commit 4e2abce). The ECO stage reports::

  cells added: 40 (10 gates, 30 delay cells)
  cells removed: 10 (the leaf buffers of the ten SRAM clocks)
  nets routed again: 94
  router check: 0 violations
  clock nets: 766 at the start, 10 removed, 10 added, 10 with their wires changed

The clock nets whose wires changed are the five parents of the gates and five nets that the
router moved beside them (``reports/clock_wires.txt``). ``signoff run ... --only
slack,frozen,clocks,electrical`` on the final layout passed slack, clocks and electrical.
Its frozen item failed only on the exception list of that moment, which named the SRAM
clock pins, while the check names a changed sink by its instance::

  PASS  slack        69 of 69 items passed, 334 s
  PASS  clocks       24 of 24 items passed, 1386 s
  figures: period_ns=0.909 setup_slack_ns=0.024256 hold_slack_ns=0.002806
        fail listed: 1 frozen.except names that match no change: *u_sram.u_macro/clk
  frozen figures: cells_added 40, cells_removed 10, cells_moved 0, nets_rerouted 434

The block's worst hold is again the 1.1 path at 2.81 ps, and the worst SRAM input now
keeps 4.99 ps. With the exception naming the SRAM instances, a copy of the final layout
with one SRAM moved by 0.108 um passed ``frozen`` and failed the goal on moved cells::

  PASS  frozen       7 of 7 items passed, 218 s
        note: placement: frozen.except allows 11 changes
  FAIL  goals        ... fail cells_moved: 1 (at most 0)

SRAM clock slews on the final ECO database, by ``flow/power/trial_timing.tcl``, with the
1.1 database at 18 to 19 ps at TT::

  TT  0.0 21.4  0.1 22.3  0.2 21.9  0.3 26.3  0.4 54.9  1.0 21.9  1.1 21.6  1.2 26.2  1.3 21.6  1.4 47.3
  SS  0.0 32.3  0.1 33.2  0.2 32.7  0.3 37.0  0.4 73.6  1.0 32.7  1.1 32.5  1.2 37.1  1.3 32.5  1.4 64.2

The project's checks on the final layout: the views' read-back (VIEWS PASS, 944 of 944
port checks in capture within 0.34 ps), scan shift through all eight chains (12,023
flops, no mismatch), the four-state reset test on the patched RTL and on the final netlist,
and the measurements: SLVT 4.2%, starting utilization 48.00%, every stage margin keeps the
rule, and requirement 7 missed as before::

  FAIL: capacitance within 10% on 63.8% of nets, below 90.0%, worst-end slack up to 30.7 ps from extraction, over 20.0 ps

The whole workload run is a third preload and drain. The block rate was read with copies
of the 1.1 and 1.2 configurations that add ``from_ns = 965.4`` and ``to_ns = 2623.4`` to
``[power]``, the twenty blocks from the 5th to the 24th accepted vector (1,824 cycles), and
``signoff run ... --only power`` on each database::

  1.1  figures: power_mw=127.81   (SRAM clock pins 29.593 mW)
  1.2  figures: power_mw=106.31   (SRAM clock pins 8.531 mW, each bank enabled 0.29 to 0.30)

At the block rate the gates save 21.5 mW. The window's bounds were taken from a scratch
copy of the bench that printed the time of each accepted vector, and were not derived
inside the project.

The layout picture ``runs/048-power-layout.png`` is ``build/power/layout/final.png`` as
``make power-picture`` draws it from the final DEF.
