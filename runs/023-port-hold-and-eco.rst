================================
023: port hold and the ECO stage
================================

Run 019 missed hold at FF in both modes on three ends::

  fail hold/func/FF: -0.006415 ns (at least 0), scan_in[1] to u_compare.cost[7]$_DFF_P_/SI; 3 of 38561 endpoints miss

Two were scan chain heads fed from ``scan_in[1]`` and ``scan_in[3]``, the third an SRAM write
data pin (``g_group[1].g_bank[4]``, ``wd_in[8]``, -2.3 ps). The routing stage had read the
same three ends at -0.09, 4.71 and -0.01 ps.

Cause
=====

The routing stage loads both corners in one session. The port delays count from one register
chosen near the mean arrival at both corners, and at FF it was clocked about 7 ps later than
the FF mean that sign-off counts from, one corner a session (run 016). Input paths therefore
read 5.4 to 6.3 ps better in the flow. The SRAM end is no port path. There sign-off's own
extraction read 2.3 ps worse than the routing stage's.

Fix
===

* Port buffers (run 020) now stand on every ``scan_in``.
* After hold repair on global routes, the routing stage holds the FF hold of paths from input
  ports to the repair margin plus 7 ps (17 ps) with BUFx2_ASAP7_75t_R delay cells at the ends.
  It took 19 ends on the final layout, mostly ``config_wdata`` into ``held_threshold_high``
  and ``initial_vector`` into ``block_vector``::

    input ports: 19 ends under 17 ps at FF

* A new ECO stage (``make eco``, ``flow/scripts/eco.tcl``, settings in
  ``flow/propus_bme/eco.tcl``) reads the routed database with FF alone and the routing
  stage's extraction. Each end under 3 ps gets a delay cell by ``insert_buffer -load_pins``,
  with every other cell locked. The nets that lost a pin are routed anew by an incremental
  global route and ``detailed_route``, and fill and supplies are put back. It saves
  ``eco.odb``, which the final database, the GDS and the views now come from. With no end
  under the margin it saves the route unchanged.
* ``make route-report`` and ``make eco-report`` read the routed and ECO databases one corner a
  session, extracted as sign-off extracts them.

On the layout with the platform's layer table the ECO took one end in 7.5 s::

  route ff: hold 2.8 ps (total 0.0), setup 159.1 ps
  1 ends under 3.0 ps
    g_group[1].g_bank[4].u_bank.u_sram.u_macro/wd_in[69]            2.8 ps, 1 cells
  router check: 0 violations
  eco ff: hold 8.1 ps (total 0.0), setup 159.1 ps

On the final layout, with the fitted table, no end was under 3 ps (worst 3.1 ps at
``u_sequencer.block_vector[12]``), so ``eco.odb`` equals the route.

Results
=======

Slack in ps. Sign-off figures of the final layout come from run 024.

.. list-table::
   :header-rows: 1

   * - Reading
     - Run 019 layout
     - Platform table layout
     - Final layout
   * - Routing stage, both corners: SS setup, FF hold
     - 15.7, -0.1
     - 32.9, 2.8
     - 17.8, 7.4
   * - One corner a session after routing: SS setup, FF hold
     - not read
     - 31.3, 2.8
     - 16.3, 3.1
   * - One corner a session after the ECO: SS setup, FF hold
     - no ECO
     - 31.3, 8.1
     - 16.3, 3.1
   * - Sign-off: func SS setup, func FF hold, shift FF hold
     - 11.4, -6.4, -6.4
     - not run
     - 14.5, 6.2, 6.2

Sign-off's worst FF hold end on the final layout is an SRAM write data pin (``wd_in[54]`` of
``g_group[1].g_bank[3]``), where it read 6.2 ps. Hold at SS and TT is 21.0 and 12.7 ps.

Checks seen to fail
===================

* ``ECO_HOLD_FLOOR=100 make eco`` on the platform table layout stopped as it should and left no
  ``eco.odb``: ``hold at FF is 8.1 ps after the ECO, under the floor of 100.0 ps``.
* A scratch copy of the settings with ``eco_end_limit 0`` stopped on the same layout:
  ``1 hold ends under 3.0 ps, more than the 0 that an ECO takes on``.

The ECO's router check after rerouting was not provoked. The ECO has not yet had to chain
several cells on one end, nor to take on a port path, on a real layout.
