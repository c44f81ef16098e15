==========================================================
027: directed bench parts and sign-off on the same layout
==========================================================

Three cases from a second reading of the plan (R16 to R18 in Propus-BME design review)
were turned into directed parts of existing bench runs, because the sign-off command takes
at most twelve runs. They were run first on the design as it stood, and the design was left
alone, since all three pass.

.. list-table::
   :header-rows: 1

   * - Part
     - Run
     - Result on the design
     - Result on a broken copy
   * - ``tile_tags``
     - ``alignments``
     - passes, 24 blocks
     - tag clearing taken out: 2 wrong results, at the two constructed pairs
   * - ``pan``
     - ``fill_hold``
     - 96 cycles between blocks at -44 and +44, latency 109
     - columns sent ahead (``+pan_order=ahead``): 180 cycles, rate check fails
   * - ``result_room``
     - ``backpressure``
     - second vector 96 cycles after the first, third after the first result left
     - one result register: a result overwritten; two entries without the
       reservation: ``initial_ready`` with two results outstanding

The broken copies were made by hand in a scratch folder and are not part of the project.
With the tag clearing taken out, all twelve runs were then run. The older runs
``fill_ahead``, ``fill_hold`` and ``random`` with seed 2 fail as well, so the fault was
already caught. ``workload``, ``backpressure``, ``frame_order``, ``core_reset``,
``reg_reset``, ``weights``, ``registers``, ``random`` with seed 1 and the rest of
``alignments`` pass. The room copies also fail the first part of ``backpressure``, whose
stalls are longer.

Both simulators give the same lines, for example::

  pan of -44 across: at most 96 cycles between blocks
  pan of -44 across with columns sent ahead: at most 180 cycles between blocks
  result room: vectors in cycles 4132 and 4228, first result out in cycle 4453, third vector in cycle 4454

Sign-off
========

The whole sign-off run on run 024's layout, now with the new bench, gives the same figures
as run 026::

  PASS  bench        16 of 16 items passed, 105 s
  PASS  coverage     3 of 3 items passed, 150 s
  PASS  slack        42 of 42 items passed, 171 s
  SIGNOFF PASS propus_bme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 026
     - This run
   * - Lines and branches covered
     - 100%, 99.3%
     - 100%, 99.3%
   * - Mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Setup at SS, hold at FF
     - +14.5 ps, +6.2 ps
     - +14.5 ps, +6.2 ps
   * - Power of the workload run, static drop
     - 116.5 mW, 2.38%
     - 116.5 mW, 2.38%

The one branch not covered is the test-mode bypass of the reset synchronizer, which the
four-state reset simulation and the scan shift simulation use but the bench does not.
``make signoff`` passed its scan and reset simulations and failed only on the layer RC
measurement, which stays as in run 021.
