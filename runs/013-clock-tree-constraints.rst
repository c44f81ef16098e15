================================================
013: clock tree with the crossing bounds revised
================================================

Run 012 ended at -70.0 ps at SS, and repair stalled on two groups of endpoints that no
tree can meet. Both came from the constraints, not from the layout.

* ``scan_en`` into the 305 scan flops of ``reg_clk`` missed by 62 to 70 ps. The port
  delay counts from the clock arrival at the reference register (about 330 ps after the
  tree), while the crossing bound of one ``core_clk`` period ends at the bare edge. That
  left about 120 ps for a net that reaches the west end of the block from every chain.
* ``core_rst_n`` into ``fill_ready`` and ``initial_ready`` missed by about 7 ps for the
  same reason: the reset's zero input delay was tied to the mean clock arrival.

We changed two lines. The resets are asynchronous, so their bounds now count from the pin
(``set_input_delay -clock``, with no reference register). Paths from ``core_clk`` into
``reg_clk`` end at synchronizers and scan enable pins that sample on ``reg_clk``, so one
``reg_clk`` period bounds them. The bound from ``reg_clk`` into ``core_clk`` stays at one
``core_clk`` period, because the held configuration words must arrive before the core
copies them two synchronizer stages after the request.

Results
=======

Slack in ps, on placement estimates with propagated clocks, from ``make synth place cts``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012
     - Run 013
   * - SS setup WNS / TNS
     - -70.0 / -16,520
     - 22.9 / 0
   * - SS hold WNS
     - 16.7
     - 20.1
   * - FF setup WNS
     - 145.7
     - 194.5
   * - FF hold WNS
     - 6.0
     - 5.4
   * - Hold cells
     - 2,032
     - 1,677
   * - Cells LVT / RVT / SLVT
     - 89.1 / 6.8 / 4.1%
     - 86.5 / 6.3 / 7.2%

``core_clk`` reaches its registers 312.2 to 331.9 ps after the pin (19.7 ps skew as built),
and ``reg_clk`` 119.8 to 121.2 ps. Placement before the tree read 29.2 ps at SS.
Nothing after the tree was run on this database in this record.
