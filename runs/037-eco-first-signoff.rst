==========================================
037: first sign-off run of the 1.1 ECO
==========================================

Run 037 is the first sign-off run of the release 1.1 configuration, on the ECO's first
layout: the edit stage and the routing stage of the flow of commit 9fecf05, before the
clears stage existed. The function group was left out, because the testbench of 1.1 was
not written yet. Twenty-one checks passed, the equivalence of the ECO netlist with the
patched netlist and the crossings among them. Two failed for the design and two for the
configuration::

  FAIL  slack        63 of 69 items passed, 367 s
        fail removal/shift/SS: -0.026222 ns (at least 0), core_rst_n to u_core_reset_sync.first_stage_n$_DFF_PN0_/RESETN; 4 of 6 endpoints miss
        fail removal/capture/FF: -0.020858 ns (at least 0), core_rst_n to u_core_reset_sync.first_stage_n$_DFF_PN0_/RESETN; 4 of 6 endpoints miss
  FAIL  frozen       4 of 7 items passed, 380 s
        fail placement: 58 changes: _052545_ (removed), _052546_ (removed), ... and 53 more
        fail clock_tree: 4 changes: u_config.copy_done$_DFFE_PP_ (removed), ... (removed)
  SIGNOFF FAIL propus_bme_eco (not signed off): 21 passed; failed: frozen, slack, goals, record

Causes and fixes
================

* slack: release 1.1 times the removal of the synchronizer stages in shift and capture,
  where 1.0 had cut it. A reset pin may rise at the mean clock arrival there, and it
  reaches the core synchronizer's clears 26 ps before their clock's arrival and removal
  time allow, the register side's 7 ps. The design review had found this check met by
  nanoseconds (R37). The ECO gets a stage that puts delay cells ahead of the clears.
* frozen: the cells that the ECO removes count as placement changes, and the removed
  registers as clock tree changes. They are listed under the configuration's ``except``,
  and fill, which the check does not count, is not.
* goals and record: no goal and no recorded row yet.

Setup was +24.1 ps (func, SS), as on the 1.0 layout.
