# Propus-BME

Propus-BME is the bilateral motion-estimation refinement engine of an 8K TV processor's
frame-rate up-converter. For every 16x16 block it takes the true-motion estimator's vector,
searches a ±4-pixel spiral of 81 locations in the previous and next frames at once, and
returns the location with the lowest weighted sum of bilateral absolute differences. The
block is one flat level, `propus_bme`, on ASAP7 at 1.1 GHz, with ten 64x256 SRAMs in a
4:1 strip.

![Routed layout of propus_bme](runs/025-final-layout.png)

**Status: not signed off.** The sign-off command passes every check on the final layout
(runs 026 and 027), but two of the project's own targets are missed: the layer RC
correlation of requirement 7, after three attempts (runs 018 and 021) and a fourth on
its slack part (run 029). They stand in `signoff/pending` with their figures and causes.
Given the routed lengths themselves, one capacitance per layer puts only 45.6% of the
nets that run mostly on one layer within 10% of extraction, so any per-layer table would
need 98.8% of the other nets within 10% to reach the target (run 028). The figures below
come from the layout built by the flow of commit bba4e8d, which later commits leave
unchanged.

## Targets and results

Figures come from the runs named beside them; run records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 106 cycles per block | 96 | 025, bench workload run |
| Latency without backpressure | at most 109 cycles | 109 | 025, bench workload run |
| core_clk setup at SS, 5% OCV, 30 ps uncertainty | 909 ps, slack ≥ 0 | +14.5 ps | 025 |
| Hold at FF, 10 ps uncertainty, both modes | slack ≥ 0 | +6.2 ps | 025 |
| reg_clk and shift mode | 10 ns | +4,144 ps shift setup at SS | 025 |
| Register port | 5 ns on reg_clk | met | 025 |
| SLVT share | at most 35% of instances | 5.7% | 024 (`make measure`) |
| Starting utilization | 48% at 4:1 | 48.0%, core 437.2 x 109.4 um | 018 |
| Static drop per rail, SRAMs at 5 mW | at most 3% | 2.38% (VSS), 1.84% (VDD) | 025 |
| Signal layers | M1 to M7, M8 and M9 power only | routing check passes | 025 |
| Estimated against extracted capacitance | 90% of nets > 20 um within 10% | 63.7% | 021 |
| 500 worst setup ends, estimated against extracted | within 20 ps | 18 ends over, worst 23.1 ps | 021 |
| Stage margins | no endpoint meeting its margin fails routed timing by over 20 ps | holds | 024 |
| DRC, LVS, router violations | clean | 0, pass, 0 | 025 |
| Coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100%, 99.3%, 100%, 100% | 027 |
| Cells | about 50,000 | 46,546 synthesized, 53,749 placed | 025 |
| Power, workload run | about 100 mW planned | 116.5 mW, 81.3 mW of it SRAM (estimate) | 025 |

## RTL freeze

The RTL is frozen at the commit that first carries this section. Synthesized at SS on LVT
and SLVT, it gives 46,546 standard cells with 7,390 um² of area, and the ten SRAMs
occupy 15,561 um² by their outline (run 019's synthesis). At 48% starting utilization and a 4:1 outline
the core is 437.2 x 109.4 um (47,812 um²) and the die 441.6 x 113.7 um (50,192 um²).
From here on an RTL change needs a reason from a report, a review or a failing test.
The die area is the figure for the goal on `die_area_um2` that the specification's limits
take at RTL freeze.

## Use

The test command is `make ci`. It checks that every tool is installed, holds the
technology lists to the kit, runs the sign-off command's lock, design, bench, mutant and
coverage checks, builds the flow through placement, proves the placed netlist equal to
the RTL, runs the scan shift and four-state reset simulations, the early sign-off run and
the floorplan check, and ends with a line `N passed, N failed`. `.ci/run` installs what
it needs and calls it.

| Command | What it does |
|---|---|
| `make` | synthesis to GDS and the hand-off views (LEF, Liberty and SPEF per corner, netlist, SDC) |
| `make signoff` | the whole sign-off run on the built layout |
| `make measure` | utilization, threshold mix, clock arrivals, layer RC correlation and stage margins |
| `make bench`, `make bench-verilator` | the testbench's twelve runs in either simulator |

The project needs the machine's `signoff` command (the project's sign-off), the four
team tools for synthesis, layout, simulation and equivalence (versions and the step each
runs are in `tools/README.rst`), and OpenROAD, KLayout and Verilator. `build/` holds every
result and is rebuilt from committed files.

## Documents

- `doc/plan.rst`: the specification with its floorplan and clocking.
- `doc/interface.rst`: ports, registers and the outcome where requests meet.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the plan review and what covers each finding.
- `runs/`: the run table and a record of each run that decided something.
