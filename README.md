# Propus-BME

Propus-BME is the bilateral motion-estimation refinement engine of an 8K TV processor's
frame-rate up-converter. For every 16x16 block it takes the true-motion estimator's vector,
searches a ±4-pixel spiral of 81 locations in the previous and next frames at once, and
returns the location with the lowest weighted sum of bilateral absolute differences. The
block is one flat level, `propus_bme`, on ASAP7 at 1.1 GHz, with ten 64x256 SRAMs in a
4:1 strip.

![Routed layout of release 1.2](runs/048-power-layout.png)

**Status: release 1.2, not signed off.** Release 1.2 gates the clock of each SRAM with its
bank's chip enable, as a functional ECO on the routed database of release 1.1, which saves
23.5 mW of the 116.4 mW that 1.1 draws on the workload run. Nothing at the ports or in the
registers changes. The sign-off command passes every check of the 1.2 configuration in
func, shift and capture at SS, TT and FF on a clean build of the release (run 049), and of
the 1.0 and 1.1 configurations beside it.
The project's own targets of requirement 7, the layer RC correlation, are still missed, as
in 1.0 and 1.1, and stand in `signoff/pending` with their figures and causes. Requirement 8
holds.

## Targets and results

Figures come from the runs named beside them, on the final layout of release 1.2. Run 049
is the clean build and sign-off of the release, and run 048 measured the same final
layout. Run records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 106 cycles per block | 96 | 049, bench workload run |
| Latency without backpressure | at most 109 cycles | 109 | 049, bench workload run |
| core_clk setup at SS, 5% OCV, 30 ps uncertainty (func) | 909 ps, slack ≥ 0 | +24.3 ps | 049 |
| Hold at FF, 10 ps uncertainty, func, shift and capture | slack ≥ 0 | +2.8 ps, SRAM inputs +5.0 ps | 049, 048 |
| Shift and capture at 10 ns, SS setup | slack ≥ 0 | +3,686.7 ps shift, +3,330.4 ps capture | 049 |
| Reset pins in shift and capture, with the synchronizers' recovery and removal | slack ≥ 0, no multicycle path | met; no multicycle path | 049 |
| Register port | 5 ns on reg_clk | met | 049 |
| SLVT share | at most 35% of instances | 4.2% | 048 (`make power-measure`) |
| Starting utilization | 48% at 4:1 | 48.0%, core 437.2 x 109.4 um | 048 (`make power-measure`) |
| Die area | at most 50,200 um² | 50,191.9 um² | 049 |
| Static drop per rail, SRAMs at 5 mW | at most 3% | 1.69% (VDD), 2.20% (VSS) | 049 |
| Signal layers | M1 to M7, M8 and M9 power only | routing check passes | 049 |
| ECO change | no 1.1 cell moved; goals of the configuration | 0 moved or resized, 40 added, 10 removed, 434 nets routed again | 049 |
| Estimated against extracted capacitance | 90% of nets > 20 um within 10% | 63.8% | 048 (`make power-measure`) |
| 500 worst setup ends, estimated against extracted | within 20 ps | 11 ends over, worst 30.7 ps | 048 (`make power-measure`) |
| Stage margins | no endpoint meeting its margin fails routed timing by over 20 ps | holds | 048 (`make power-measure`) |
| DRC, LVS, router violations | clean | 0 judged markers, pass, 0 | 049 |
| Coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100%, 100%, 100%, 100% | 049 |
| Cells | about 50,000, at most 1.5 x 66,700 synthesized | 46,601 synthesized, 54,614 placed without fill and taps | 049 |
| Power, workload run | about 100 mW planned | 92.9 mW, 56.5 mW of it SRAM (estimate) | 049 |
| Power at the block rate | | 106.3 mW | 048 |
| Hand-off views read back | pins, sides and port timing within 1 ps | pass, reset pins compared in capture only | 048 (`make power-check-views`) |

The SRAM share of the power is the 5 mW that the specification gives each of the ten
SRAMs, and 6.5 mW that the SRAM's Liberty gives for its clock pins, now clocked only in the
cycles with an access, with 1.5 mW for its other pins and leakage. Both parts are
estimates, because the SRAM model carries no characterized power, and so are the drop
figures.

## Release 1.2

Release 1.2 is commit b784177. A clean clone of it, built and checked by `make signoff`,
gave SIGNOFF PASS for all three configurations with the figures above, the final DEFs of
1.0 and 1.1 byte for byte those released and that of 1.2 byte for byte run 048's (run 049),
and `signoff run signoff/propus_bme_power.toml --release` on that build passed with nothing
listed as open (run 050). Both runs are recorded after the release commit.

| Power | 1.1 | 1.2 | Runs |
|---|---|---|---|
| Workload run, as sign-off reads it | 116.4 mW | 92.9 mW | 042, 049 |
| SRAM clock pins on it | 29.6 mW | 6.5 mW | 045, 047 |
| Block rate, twenty blocks of the same run | 127.8 mW | 106.3 mW | 048 |

What changed from 1.1, and why (Propus-BME plan, Release 1.2 ECO):

- The SRAM clock pins took 29.6 mW of 1.1's workload power, because they toggled in every
  cycle while each bank is enabled in about 22% of them (28 to 30% at the block rate). Each
  SRAM clock now passes through a clock gate enabled by the bank's chip-enable register and
  opened by `scan_en`, so the SRAM sees an edge exactly in the cycles with an access, and
  every edge in shift.
- The gate (ICGx8DC, ICGx5 at the two inner SRAMs, where the channel has no room for the
  larger cell) takes the place of the SRAM's leaf buffer in the 1.1 clock tree, so the SRAM
  clocks move by 2 to 15 ps. A trial on scratch copies of the 1.1 database chose that place
  over the leaf net, which needed 238 delay cells (run 046). Thirty delay cells ahead of
  SRAM data inputs of the inner SRAMs restore their hold.

The change is the pair of patches in `eco/` that `make` applies after those of 1.1 to a
copy of its own, and the ECO stage in `flow/power`, which edits the routed 1.1 database
with every 1.1 cell held in place, routes the touched nets and puts the fill back. Its
sign-off configuration, `signoff/propus_bme_power.toml`, keeps the 1.1 layout's ports,
pins, outline, placement and clock tree frozen but for the leaf buffers, the gates and the
SRAM sinks, bounds the change and the workload power by goals, and proves the ECO netlist
equal to the patched RTL.

- Signed off by the sign-off command: function, logic, timing in func, shift and capture at
  SS, TT and FF, layout, DRC and LVS, goals, faults and record, first on the first ECO
  layout with --record (run 047) and then on the clean build of the release (run 049).
- Project checks on the final layout that pass: scan shift through every chain, four-state
  reset on the patched RTL and the netlist, utilization, threshold share, stage margins and
  the views' read-back check (runs 048 and 049).
- Open: requirement 7, both parts (`signoff/pending`), so `make signoff` ends with one
  failed check, the measurements, and the block is released without being signed off.
- Known limits, each with its reason in `doc/integration.rst`: those of 1.1, and that the
  power which sign-off judges is the average of a workload run with a third of preload and
  drain, 106.3 mW at the block rate.

## Release 1.1

Release 1.1 is commit 619215e. A clean clone of it, built and checked by `make signoff`,
gave SIGNOFF PASS for both configurations, with both final DEFs byte for byte those of run
042 (run 043), and `signoff run signoff/propus_bme_eco.toml --release` on that build passed
with nothing listed as open (run 044). Its figures are those of runs 042 to 044: setup
+24.1 ps, hold +2.8 ps, 116.4 mW on the workload run, and 350 cells added, 242 removed and
966 nets routed again by its ECO. Its configuration still passes, and `make` still rebuilds
its final DEF byte for byte as the start of release 1.2.

What changed from 1.0, and why (Propus-BME plan, Release 1.1 ECO, and Propus-BME interface,
Resets):

- In 1.0 each reset pin reached the ready, valid and acknowledge ports and the read data in
  shift and capture through the reset bypass and the port gates, and those paths were given
  two test cycles on a tester rule that no proof or testbench covered. The gates now take
  the synchronizer stage or `test_mode`, so every output is its flop in the test modes, the
  four multicycle lines and the test-mode false paths on the synchronizers are gone, and the
  synchronizers' recovery and removal are timed there. Delay cells ahead of the clears give
  removal its margin.
- In 1.0 the core reset reset the core side of the configuration, so with the core held in
  reset a register access after a register reset hung, and a register reset needed
  `core_clk` at four times `reg_clk`. The core side now takes the register reset through a
  synchronizer of its own on `core_clk` and a hold flop, which also gates `initial_ready` and
  `initial_valid` into the sequencer, and after every register reset the handshake makes one
  round before THRESHOLD and WEIGHT writes are taken. Reads never wait.
- STATUS core_configured always reads 1, and update_pending is 0 after a register reset.

The change is the patch in `eco/`, which `make` applies to a copy of the sources, and the
ECO stage in `flow/eco`, which edits the routed 1.0 database with every 1.0 cell held in
place: it copies the changed cones from the synthesized patched RTL, adds the new
synchronizer, moves the reset of the configuration's core side, sweeps the dead gates,
repairs and routes only the touched nets and puts the fill back. Its sign-off configuration,
`signoff/propus_bme_eco.toml`, keeps the 1.0 layout's ports, pins, outline, placement and
clock tree frozen, bounds the cells added and removed and the nets routed again, and proves
the ECO netlist equal to the patched RTL. No equivalence with the 1.0 netlist is claimed,
because the register port's function changes.

- Signed off by the sign-off command, for both configurations: function, logic, timing in
  func, shift and capture at SS, TT and FF, layout, DRC and LVS, goals and record (runs 041,
  042 and 043), and the release check of the ECO configuration (run 044).
- Project checks on the ECO that pass: scan shift through every chain, four-state reset on
  the patched RTL and the ECO netlist, utilization, threshold share, clock arrivals, stage
  margins, and the views' read-back check.
- Open: requirement 7, both parts (`signoff/pending`), so `make signoff` ends with one
  failed check, the measurements, and the block is released without being signed off.
- Known limits, each with its reason in `doc/integration.rst`: THRESHOLD and WEIGHT writes
  wait while `core_clk` is stopped, a register reset with `reg_clk` stopped can leave the core
  with the values from before it until `reg_clk` runs, typical-only SRAM timing and
  estimated SRAM power, the reset-assertion crossing that sign-off takes on its stated
  reason, the reset-domain crossings that rest on the plan's reasoning, and the reset pins
  that the views' check leaves out in func.

## Release 1.0

Release 1.0 is commit 0939838. The tag `v1.0` named in earlier versions of this file is not
part of the delivered repository, so the release is named by its commit. A clean clone of
it, built and checked by `make signoff` and by `signoff run --release`, gave SIGNOFF PASS
with 29 checks and nothing open (run 036). Its RTL, testbench, model, constraints and flow
scripts stay as they were, so `make` still rebuilds its database byte for byte as the
ECO's start, and its configuration `signoff/propus_bme.toml` still passes (run 041). Its
constraints keep the two-cycle reset paths of the test modes, which rest on the tester rule
that release 1.1 removes, so release 1.0 is not to be used for test programs.

## RTL freeze

The RTL is frozen at the commit that first carries this section. Synthesized at SS on LVT
and SLVT, it gave 46,546 standard cells with 7,390 um² of area, and the ten SRAMs
occupy 15,561 um² by their outline (run 019's synthesis). At 48% starting utilization and a
4:1 outline the core is 437.2 x 109.4 um (47,812 um²) and the die 441.6 x 113.7 um
(50,192 um²), which is the specification's goal on `die_area_um2`. With the func mode's
new constraints the same RTL synthesizes to 46,583 cells (run 033). From here on an RTL
change needs a reason from a report, a review or a failing test.

## Use

The test command is `make ci`. It checks that every tool is installed, holds the
technology lists to the kit, runs the sign-off command's lock, design, bench, mutant and
coverage checks on release 1.0 and, after applying the patches, the design, bench, mutant
and coverage checks on releases 1.1 and 1.2, proves the synthesized patched netlists equal
to their RTL, builds the 1.0 flow through placement, proves the placed netlist equal to the
RTL, runs the scan shift and four-state reset simulations, the early sign-off run in all
three modes and the floorplan check, and ends with a line `N passed, N failed`. It takes
about 20 minutes on a clean clone. `.ci/run` installs what it needs and calls it.

| Command | What it does |
|---|---|
| `make` | the 1.0 layout, the ECO of release 1.1 on it, the ECO of release 1.2 on that, and the hand-off views of 1.2 in `build/views` (those of 1.0 and 1.1 in `build/views-1.0` and `build/views-1.1`) |
| `make signoff` | whole sign-off runs of the three configurations, the final DEFs of 1.0 and 1.1 against those released, then scan, reset, measurements and the views' check on 1.2, with one verdict line |
| `make power-src`, `make power-synth`, `make power-equivalence` | the 1.2 sources in `build/power/src`, their synthesis, and its proof against the patched RTL |
| `make power-trial` | the trial of the SRAM clock gates on scratch copies of the 1.1 database, with its tables in `build/power/trial/trial.txt` |
| `make power-eco`, `make power-final` | the 1.2 ECO stage on the 1.1 database, and its final database and GDS in `build/power/layout` |
| `make power-breakdown` | the power of the sign-off runs of 1.1 and 1.2 by cell group and kind, with each SRAM's duty |
| `make power-measure`, `make power-check-views`, `make power-scan-sim`, `make power-reset-sim` | the project's own checks on 1.2 |
| `make power-bench`, `make power-bench-verilator` | the 1.2 testbench, each test in a run of its own, in either simulator |
| `make eco-src`, `make eco-final`, `make eco-measure` and the like | the same for release 1.1 in `build/eco` |
| `make correlation-commit` | copies the correlation data into `runs/correlation` |
| `make check-views-faults` | damages copies of the views to see their check fail |
| `make bench`, `make bench-verilator` | the 1.0 testbench's twelve runs in either simulator |

The project needs the machine's `signoff` command (the project's sign-off), the four
team tools for synthesis, layout, simulation and equivalence (versions and the step each
runs are in `tools/README.rst`), and OpenROAD, KLayout and Verilator. `build/` holds every
result and is rebuilt from committed files.

## Documents

- `doc/plan.rst`: the specification with its floorplan, clocking, test modes, the flow
  library and the ECOs of releases 1.1 and 1.2.
- `doc/interface.rst`: ports, registers and the outcome where requests meet.
- `doc/integration.rst`: the views, pins, timing per mode, test protocol, power and known
  limits for chip integration.
- `doc/design_review.rst`: the plan reviews, the reviews of releases 1.1 and 1.2, and what
  covers each finding.
- `runs/`: the run table, a record of each run that decided something, and the
  correlation data in `runs/correlation`.
