====================================================
060: update, update_pending and fill path timing
====================================================

The interface's figures for the length of an update, for update_pending, for the fill path
and for ``fill_ready`` were written without a run that measured them. A scratch probe
measured them in Poppy on the 1.3 RTL (commit b5096ec), which does not differ from 1.2.1 in
any of them. It used a separate scratch testbench around ``propus_bme`` and a ``fill_ready``
monitor added to a copy of the project's testbench. Neither is committed. The probe read
``u_config.dirty``, ``u_config.update_request``, ``u_config.releasing``,
``u_config_core.copy_wanted``, the ``initial_ready`` flop and the fill register's signals
inside the design. Before each sample it delayed one low phase of ``reg_clk`` by a random
amount or by a step of 1 ps that adds up, so the two clocks met at every phase.

Update length
-------------

Each line is 16,000 pairs of THRESHOLD or WEIGHT writes, the second offered at once and
waiting, with and without vectors and fills flowing. The time runs from the edge raising
the first write's ``config_ack`` to the edge raising the second's.

.. list-table::
   :header-rows: 1

   * - ``reg_clk``, ``core_clk`` (ns)
     - Measured (``reg_clk`` cycles)
     - Bound, more than 6 Tr + 4 Tc and at most 8 Tr + 7 Tc
   * - 10, 0.909 (func)
     - 8
     - 6.36 to 8.64
   * - 1.818, 0.909
     - 10 to 11
     - 8 to 11.5
   * - 0.909, 0.909
     - 12 to 15
     - 10 to 15
   * - 0.227, 0.909
     - 25 to 33
     - 22 to 36
   * - 1, 4
     - 25 to 33
     - 22 to 36

No sample fell outside the bounds, also at 0.613/0.909, 1/2, 1/10 and 3/0.909 ns. At 1:1
the upper bound is reached exactly in 9 of 8,000 samples without traffic, where edges of
the two clocks fall at the same instant. With vectors flowing a copy mostly waits one
``core_clk`` edge for the ``initial_ready`` flop, against two without, which gives the
lower minima.

update_pending
--------------

The edge at which the register side sees the core's acknowledge, the last at which a read
returns update_pending = 1, came at most 4 ``reg_clk`` plus 4 ``core_clk`` cycles after the
write's acknowledge in every sample. The first read that returns 0 comes one ``reg_clk``
edge later, 5 edges (50 ns) at the func clocks in all 32,000 samples, which is beyond 4
``reg_clk`` plus 4 ``core_clk`` (43.6 ns). The interface's sentence, written from a report
as "until the register side has seen the core's acknowledge, at most 4 ``reg_clk`` plus 4
``core_clk`` cycles later", was therefore made exact: 1 up to and including the edge that
sees the acknowledge, 0 from the next. Real STATUS reads agreed with ``u_config.dirty`` in
every run.

Fill path and fill_ready
------------------------

- With no block between its E0 and its E98, 2,000 of 2,000 single fills taken at edge T
  gave ``initial_ready`` low at T + 1 and T + 2 and high at T + 3, and 78 of 78 fills taken
  at E99 to E120 did the same. Fills with ``fill_row`` 20 to 31 gave it high at T + 1,
  which the interface allows.
- The rule "high if the register was empty after the edge before, or if its fill leaves at
  this edge and no vector was taken at the edge before, and low otherwise" held at 9.92
  million core edges with no mismatch, 51,617 of them in the project's own runs workload,
  fill_hold, backpressure, core_reset, fill_ahead and random 1 and 2. A fill and a vector at
  the same edge gave ``fill_ready`` low at the next edge in 16,997 of 16,997 cases with rows
  0 to 19, and high in 2,234 of 2,234 with rows 20 to 31. The monitor reported 34
  mismatches with the vector clause taken out.

Not covered: the edges R and R + 1 of a core reset were left out of the ``fill_ready``
check, because the Resets section gives them (low in 40 of 40); a full write queue was
reached in only 1,945 cycles; edges of the two clocks at one instant follow the
simulator's event order; no netlist was simulated.
