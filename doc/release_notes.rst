========================
Propus-BME release notes
========================

Each release of ``propus_bme`` is named by its commit and keeps its own sign-off
configuration. Releases 1.1, 1.2 and 1.3 are ECOs, each on the routed database of the
release before it, and release 1.2.1 signs off the 1.2 layout again with power and drop
judged at the block rate. ``make`` rebuilds every release's database from committed files,
and ``make signoff`` checks that the final DEFs of the releases are byte for byte
those released. Run records are in ``runs/``.

Release 1.3
===========

Release 1.3 mends the configuration handshake for a register reset that the register side
takes late. A ``reg_rst_n`` pulse with no ``reg_clk`` edge in it, during the request of a
THRESHOLD or WEIGHT update, released the core side at Rc while the register side still
requested, and the core copied the abandoned words. Blocks then used values that no
register held until the register side's round of the defaults reached the core, about 60
``core_clk`` cycles at the func clocks and several blocks with a slow ``reg_clk``. A
register reset with ``reg_clk`` stopped had the same cause and was a listed limitation.

What changed from 1.2.1, and why (Propus-BME plan, Configuration handshake and Release 1.3
ECO):

- The request into the core side's synchronizer is ANDed with the register side's port
  gate, the second stage of its reset synchronizer or ``test_mode``, which the pin clears
  at once.
- The ECO adds an inverter and an OA21 beside the request synchronizer on the final 1.2
  database and routes the five nets it touches. No 1.2 cell moves or changes, and the clock
  tree is untouched.
- The testbench's run ``reg_reset_short`` gives the pulse at the func clocks and with
  ``reg_clk`` at 97 ns, with ``reg_clk`` running and stopped, and checks that every block
  after Rc uses the defaults. It fails on 1.2.1 and passes on 1.3 in both simulators (run
  055). ``clock_stops`` now expects the defaults where it expected the frozen words.
- The limitation for a register reset with ``reg_clk`` stopped is gone. Nothing at the
  ports, in the registers, the latency or the throughput changes otherwise.

Release 1.3 passes every check of its configuration, recorded with ``--record`` (run 057).
Its first whole run failed only on a constraint that matched no path, from ``reg_rst_n``
through the reset stage's clear to the request synchronizer, which the timer does not follow
(run 056). The constraint is gone, and the plan gives the margin of that path instead.

Release 1.3 is commit b5096ec. A clean clone of it, built and checked by ``make
signoff``, gave SIGNOFF PASS for the 1.0, 1.1, 1.2.1 and 1.3 configurations, with the final
DEFs of 1.0, 1.1 and 1.2 byte for byte those released, the final 1.3 netlist equal to its
RTL and the 1.3 figures those of run 057 (run 058). ``signoff run
signoff/propus_bme_handshake.toml --release`` on that build passed with nothing listed as
open (run 059). Both runs are recorded after the release commit.

- Signed off by the sign-off command: every check of the 1.3 configuration, first with
  --record (run 057) and then on the clean build of the release (run 058).
- Open: requirement 7, both parts (``signoff/pending``), as in every release.
- Known limits, each with its reason in Propus-BME integration notes: those of 1.2.1, less
  the one for a register reset with ``reg_clk`` stopped, and that the request gate's path
  from ``reg_rst_n`` is not timed.

Release 1.2.1
=============

Release 1.2.1 keeps the layout of release 1.2 byte for byte and signs off its power and
static drop at the block rate. Releases 1.0 to 1.2 judged both on the average of the whole
workload run, a third of which is the band's preload, the drain and idle cycles, so the
drop was judged on about 13% less current than the block draws in operation.

What changed from 1.2, and why (Propus-BME plan, Release 1.2.1 power at the block rate):

- The bench patch ``eco/release-1.2.1-bench.patch`` has the workload run print the start
  and end of its steady part, the edges that take its fifth and its last vector (964.903
  and 2,622.919 ns, 19 blocks at 96 cycles), and fail if a block inside it comes other
  than 96 cycles after the one before.
- The configuration ``signoff/propus_bme_power.toml`` reads power over that window, holds
  the bench's two figures within one ``core_clk`` period of it by goals, and bounds the
  power at 108.0 mW from the block rate. The rest of it is that of release 1.2.

The 1.0 and 1.1 configurations stay as released and judge the whole run's average.

.. list-table:: Power and drop of the 1.2 layout
   :header-rows: 1

   * - Window
     - Power
     - Drop, VDD
     - Drop, VSS
     - Run
   * - Block rate (signed off from 1.2.1)
     - 106.3 mW
     - 1.87%
     - 2.43%
     - 052, 053
   * - Whole workload run (releases 1.0 to 1.2)
     - 92.9 mW
     - 1.69%
     - 2.20%
     - 049

Release 1.2.1 is commit bb24342. A clean clone of it, built and checked by ``make
signoff``, gave SIGNOFF PASS for the 1.0, 1.1 and 1.2.1 configurations, with the final DEFs
of 1.0, 1.1 and 1.2 byte for byte those released (run 053), and ``signoff run
signoff/propus_bme_power.toml --release`` on that build passed with nothing listed as open
(run 054). Both runs are recorded after the release commit.

- Signed off by the sign-off command: every check of the 1.2.1 configuration, first with
  --record (run 052) and then on the clean build of the release (run 053).
- Open: requirement 7, both parts (``signoff/pending``), as in every release.
- Known limits, each with its reason in Propus-BME integration notes: those of 1.2, and
  that the window is one block row of one workload.

Release 1.2
===========

Release 1.2 is commit b784177. A clean clone of it, built and checked by ``make signoff``,
gave SIGNOFF PASS for all three configurations (setup +24.3 ps at SS, hold +2.8 ps at FF,
92.9 mW on the workload run, 1.69% drop on VDD and 2.20% on VSS), the final DEFs of
1.0 and 1.1 byte for byte those released and that of 1.2 byte for byte run 048's (run 049),
and ``signoff run signoff/propus_bme_power.toml --release`` on that build passed with nothing
listed as open (run 050). Both runs are recorded after the release commit. Release 1.2
judges power and drop on the whole workload run's average, and release 1.2.1 signs off the
same layout at the block rate.

.. list-table:: Power of releases 1.1 and 1.2
   :header-rows: 1

   * - Power
     - 1.1
     - 1.2
     - Runs
   * - Workload run, as sign-off reads it
     - 116.4 mW
     - 92.9 mW
     - 042, 049
   * - SRAM clock pins on it
     - 29.6 mW
     - 6.5 mW
     - 045, 047
   * - Block rate, 19 blocks of the same run
     - 127.8 mW
     - 106.3 mW
     - 048


What changed from 1.1, and why (Propus-BME plan, Release 1.2 ECO):

- The SRAM clock pins took 29.6 mW of 1.1's workload power, because they toggled in every
  cycle while each bank is enabled in about 22% of them (28 to 30% at the block rate). Each
  SRAM clock now passes through a clock gate enabled by the bank's chip-enable register and
  opened by ``scan_en``, so the SRAM sees an edge exactly in the cycles with an access, and
  every edge in shift.
- The gate (ICGx8DC, ICGx5 at the two inner SRAMs, where the channel has no room for the
  larger cell) takes the place of the SRAM's leaf buffer in the 1.1 clock tree, so the SRAM
  clocks move by 2 to 15 ps. A trial on scratch copies of the 1.1 database chose that place
  over the leaf net, which needed 238 delay cells (run 046). Thirty delay cells ahead of
  SRAM data inputs of the inner SRAMs restore their hold.

The change is the pair of patches in ``eco/`` that ``make`` applies after those of 1.1 to a
copy of its own, and the ECO stage in ``flow/power``, which edits the routed 1.1 database
with every 1.1 cell held in place, routes the touched nets and puts the fill back. Its
sign-off configuration, ``signoff/propus_bme_power.toml``, keeps the 1.1 layout's ports,
pins, outline, placement and clock tree frozen but for the leaf buffers, the gates and the
SRAM sinks, bounds the change and the workload power by goals, and proves the ECO netlist
equal to the patched RTL.

- Signed off by the sign-off command: function, logic, timing in func, shift and capture at
  SS, TT and FF, layout, DRC and LVS, goals, faults and record, first on the first ECO
  layout with --record (run 047) and then on the clean build of the release (run 049).
- Project checks on the final layout that pass: scan shift through every chain, four-state
  reset on the patched RTL and the netlist, utilization, threshold share, stage margins and
  the views' read-back check (runs 048 and 049).
- Open: requirement 7, both parts (``signoff/pending``), so ``make signoff`` ends with one
  failed check, the measurements, and the block is released without being signed off.
- Known limits, each with its reason in Propus-BME integration notes: those of 1.1, and that the
  power which sign-off judges is the average of a workload run with a third of preload and
  drain, 106.3 mW at the block rate.

Release 1.1
===========

Release 1.1 is commit 619215e. A clean clone of it, built and checked by ``make signoff``,
gave SIGNOFF PASS for both configurations, with both final DEFs byte for byte those of run
042 (run 043), and ``signoff run signoff/propus_bme_eco.toml --release`` on that build passed
with nothing listed as open (run 044). Its figures are those of runs 042 to 044: setup
+24.1 ps, hold +2.8 ps, 116.4 mW on the workload run, and 350 cells added, 242 removed and
966 nets routed again by its ECO. Its configuration still passes, and ``make`` still rebuilds
its final DEF byte for byte as the start of release 1.2.

What changed from 1.0, and why (Propus-BME plan, Release 1.1 ECO, and Propus-BME interface,
Resets):

- In 1.0 each reset pin reached the ready, valid and acknowledge ports and the read data in
  shift and capture through the reset bypass and the port gates, and those paths were given
  two test cycles on a tester rule that no proof or testbench covered. The gates now take
  the synchronizer stage or ``test_mode``, so every output is its flop in the test modes, the
  four multicycle lines and the test-mode false paths on the synchronizers are gone, and the
  synchronizers' recovery and removal are timed there. Delay cells ahead of the clears give
  removal its margin.
- In 1.0 the core reset reset the core side of the configuration, so with the core held in
  reset a register access after a register reset hung, and a register reset needed
  ``core_clk`` at four times ``reg_clk``. The core side now takes the register reset through a
  synchronizer of its own on ``core_clk`` and a hold flop, which also gates ``initial_ready`` and
  ``initial_valid`` into the sequencer, and after every register reset the handshake makes one
  round before THRESHOLD and WEIGHT writes are taken. Reads never wait.
- STATUS core_configured always reads 1, and update_pending is 0 after a register reset.

The change is the patch in ``eco/``, which ``make`` applies to a copy of the sources, and the
ECO stage in ``flow/eco``, which edits the routed 1.0 database with every 1.0 cell held in
place: it copies the changed cones from the synthesized patched RTL, adds the new
synchronizer, moves the reset of the configuration's core side, sweeps the dead gates,
repairs and routes only the touched nets and puts the fill back. Its sign-off configuration,
``signoff/propus_bme_eco.toml``, keeps the 1.0 layout's ports, pins, outline, placement and
clock tree frozen, bounds the cells added and removed and the nets routed again, and proves
the ECO netlist equal to the patched RTL. No equivalence with the 1.0 netlist is claimed,
because the register port's function changes.

- Signed off by the sign-off command, for both configurations: function, logic, timing in
  func, shift and capture at SS, TT and FF, layout, DRC and LVS, goals and record (runs 041,
  042 and 043), and the release check of the ECO configuration (run 044).
- Project checks on the ECO that pass: scan shift through every chain, four-state reset on
  the patched RTL and the ECO netlist, utilization, threshold share, clock arrivals, stage
  margins, and the views' read-back check.
- Open: requirement 7, both parts (``signoff/pending``), so ``make signoff`` ends with one
  failed check, the measurements, and the block is released without being signed off.
- Known limits, each with its reason in Propus-BME integration notes: THRESHOLD and WEIGHT writes
  wait while ``core_clk`` is stopped, a register reset with ``reg_clk`` stopped can leave the core
  with the values from before it until ``reg_clk`` runs, typical-only SRAM timing and
  estimated SRAM power, the reset-assertion crossing that sign-off takes on its stated
  reason, the reset-domain crossings that rest on the plan's reasoning, and the reset pins
  that the views' check leaves out in func.

Release 1.0
===========

Release 1.0 is commit 0939838. The tag ``v1.0`` named in earlier versions of this file is not
part of the delivered repository, so the release is named by its commit. A clean clone of
it, built and checked by ``make signoff`` and by ``signoff run --release``, gave SIGNOFF PASS
with 29 checks and nothing open (run 036). Its RTL, testbench, model, constraints and flow
scripts stay as they were, so ``make`` still rebuilds its database byte for byte as the
ECO's start, and its configuration ``signoff/propus_bme.toml`` still passes (run 041). Its
constraints keep the two-cycle reset paths of the test modes, which rest on the tester rule
that release 1.1 removes, so release 1.0 is not to be used for test programs.

RTL freeze
==========

The RTL is frozen at the commit that first carries this section. Synthesized at SS on LVT
and SLVT, it gave 46,546 standard cells with 7,390 um² of area, and the ten SRAMs
occupy 15,561 um² by their outline (run 019's synthesis). At 48% starting utilization and a
4:1 outline the core is 437.2 x 109.4 um (47,812 um²) and the die 441.6 x 113.7 um
(50,192 um²), which is the specification's goal on ``die_area_um2``. With the func mode's
new constraints the same RTL synthesizes to 46,583 cells (run 033). From here on an RTL
change needs a reason from a report, a review or a failing test.
