# Propus-BME

Propus-BME is the bilateral motion-estimation refinement engine of an 8K TV processor's
frame-rate up-converter. For every 16x16 block it takes the true-motion estimator's vector,
searches a ±4-pixel spiral of 81 locations in the previous and next frames at once, and
returns the location with the lowest weighted sum of bilateral absolute differences. The
block is one flat level, `propus_bme`, on ASAP7 at 1.1 GHz, with ten 64x256 SRAMs in a
4:1 strip.

![Routed layout of propus_bme](runs/032-final-layout.png)

**Status: not signed off.** The sign-off command passes every check on the final layout
in func, shift and capture at SS, TT and FF (run 033), `make signoff` rebuilds the same
layout from a clean clone (run 034), and the command's release check passes (run 035). The project's own targets of requirement 7,
the layer RC correlation, are still missed after five attempts (the kit's table in run
018, a fitted table and a refit in run 021, the scan enable spines in run 029, and a refit
to the three-mode layout in run 030). They stand in `signoff/pending` with their figures and causes.
Requirement 8 holds. Test is launch-on-capture, so `scan_en` is a tester-rate signal
timed in capture, and the scan enable tree has no at-speed spines any more (run 030).

## Targets and results

Figures come from the runs named beside them, on the layout of run 032. Run records are
in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 106 cycles per block | 96 | 033, bench workload run |
| Latency without backpressure | at most 109 cycles | 109 | 033, bench workload run |
| core_clk setup at SS, 5% OCV, 30 ps uncertainty (func) | 909 ps, slack ≥ 0 | +24.1 ps | 033 |
| Hold at FF, 10 ps uncertainty, func, shift and capture | slack ≥ 0 | +7.3 ps | 033 |
| Shift and capture at 10 ns, SS setup | slack ≥ 0 | +4,135.8 ps shift, +3,342.9 ps capture | 033 |
| scan_en into the register side's SE pins, capture | setup and hold ≥ 0 | +3,655.8 ps at SS, +22.7 ps at FF | 033 |
| Register port | 5 ns on reg_clk | met | 033 |
| SLVT share | at most 35% of instances | 4.2% | 032 (`make measure`) |
| Starting utilization | 48% at 4:1 | 48.0%, core 437.2 x 109.4 um | 032 (`make measure`) |
| Die area | at most 50,200 um² | 50,191.9 um² | 033 |
| Static drop per rail, SRAMs at 5 mW | at most 3% | 1.76% (VDD), 2.26% (VSS) | 033 |
| Signal layers | M1 to M7, M8 and M9 power only | routing check passes | 033 |
| Estimated against extracted capacitance | 90% of nets > 20 um within 10% | 64.0% | 032 |
| 500 worst setup ends, estimated against extracted | within 20 ps | 10 ends over, worst 31.0 ps | 032 |
| Stage margins | no endpoint meeting its margin fails routed timing by over 20 ps | holds | 032 |
| DRC, LVS, router violations | clean | 0 judged markers, pass, 0 | 033 |
| Coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100%, 99.3%, 100%, 100% | 033 |
| Cells | about 50,000, at most 1.5 x 66,700 synthesized | 46,583 synthesized, 54,466 placed | 033 |
| Power, workload run | about 100 mW planned | 116.4 mW, 81.3 mW of it SRAM (estimate) | 033 |
| Hand-off views read back | pins, sides and port timing within 1 ps | pass, reset pins not compared | 032 (`make check-views`) |

The SRAM share of the power is the 5 mW that the specification gives each of the ten
SRAMs, and 31.3 mW that the SRAM's Liberty gives for its pins, almost all of it the
internal power of the clock pin, which toggles every cycle. Both parts are estimates,
because the SRAM model carries no characterized power, and so are the drop figures.

## Release 1.0

Version 1.0 is tagged `v1.0`, on the commit that first carries this section. A clean clone
of it, built and checked by `make signoff` and by `signoff run --release`, gives the
figures of the table above (run 036, recorded after the tag). The
same runs on commit 74a4373, whose flow inputs are the same, rebuilt the layout byte for
byte (run 034), and the release check passed with nothing listed as open (run 035).

- Signed off by the sign-off command: function, logic, timing in func, shift and capture
  at SS, TT and FF, layout, DRC and LVS, goals and record (runs 033 and 034), and the
  release check (runs 035 and 036).
- Project checks that pass: scan shift through every chain, four-state reset on RTL and
  netlist, utilization, threshold share, clock arrivals, stage margins, and the views'
  read-back check.
- Open: requirement 7, both parts (`signoff/pending`). Its rows carry the project's own
  keys, which the sign-off command does not judge, so `make signoff` ends with
  `4 passed, 1 failed` on the measurements, and the block is released without being
  signed off.
- Known limits, each with its reason in `doc/integration.rst`: the clock ratio that the
  register-reset case of the configuration handshake relies on, the register port stall
  while the core is held in reset, typical-only SRAM timing and estimated SRAM power, the
  reset-assertion crossing that sign-off takes on its stated reason, the reset pins that
  the views' check leaves out, and the tester rule behind the two-cycle reset-to-port
  paths of the test modes, which no proof or testbench of the project covers.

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
coverage checks, builds the flow through placement, proves the placed netlist equal to
the RTL, runs the scan shift and four-state reset simulations, the early sign-off run in
all three modes and the floorplan check, and ends with a line `N passed, N failed`. It
takes about 6 minutes on a clean clone. `.ci/run` installs what it needs and calls it.

| Command | What it does |
|---|---|
| `make` | synthesis to GDS and the hand-off views in `build/views` |
| `make signoff` | the whole sign-off run, then scan, reset, measurements and the views' check, with one verdict line |
| `make measure` | utilization, threshold mix, clock arrivals, and the correlation data of requirements 7 and 8 |
| `make correlation-commit` | copies the correlation data into `runs/correlation` |
| `make check-views`, `make check-views-faults` | reads the views back against the final layout, and damages copies to see it fail |
| `make bench`, `make bench-verilator` | the testbench's twelve runs in either simulator |

The project needs the machine's `signoff` command (the project's sign-off), the four
team tools for synthesis, layout, simulation and equivalence (versions and the step each
runs are in `tools/README.rst`), and OpenROAD, KLayout and Verilator. `build/` holds every
result and is rebuilt from committed files.

## Documents

- `doc/plan.rst`: the specification with its floorplan, clocking, test modes and the flow
  library.
- `doc/interface.rst`: ports, registers and the outcome where requests meet.
- `doc/integration.rst`: the views, pins, timing per mode, test protocol, power and known
  limits for chip integration.
- `doc/design_review.rst`: the plan reviews and what covers each finding.
- `runs/`: the run table, a record of each run that decided something, and the
  correlation data in `runs/correlation`.
