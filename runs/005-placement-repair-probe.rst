==========================================
005: setup repair at placement, as a probe
==========================================

The placement stage runs timing-driven global placement and a repair of slew and
load, but no setup repair. Run 005 took the database of run 004, ran setup repair
once and legalized the result, to see which of run 004's failures the placement can
close and which need another fix. It saved nothing into the flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 005
   * - SS setup WNS (ps)
     - -153.3
     - -32.6
   * - SS setup TNS (ps)
     - -32,419
     - -675
   * - FF hold WNS (ps)
     - -9.0
     - -10.0
   * - Cells, taps and SRAMs (um2)
     - 24,692
     - 24,792
   * - SLVT share of standard cells
     - 7.9%
     - 11.3%

Of the 95 ends that still fail, 34 are in the adder tree, down to -32.6 ps, and 61 are
SE pins that ``scan_en`` reaches, down to -17.1 ps. Of these, 58 are in next-frame
banks 0, 1 and 3, at the east end, and 3 in the PE array::

  u_adder_tree.g_column[0].pair_register[61]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  836.35  868.92  -32.57 (VIOLATED)
  g_group[1].g_bank[1].u_bank.stack[17]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)  814.14  831.26  -17.11 (VIOLATED)

At -32.6 ps the design is within 5% of the period (45 ps) at placement. The repair
leaves the ``scan_en`` tree at 5,106 buffers and inverters in up to 17 levels, far more
than a tree for 11,800 pins needs, and it still misses at the east end. The adder tree
still lacks 33 ps. The hold figure is again the SRAM inputs under ideal clocks.
