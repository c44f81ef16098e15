# Propus-BME

Propus-BME is the bilateral motion-estimation refinement engine of an 8K TV processor's
frame-rate up-converter. For every 16x16 block it takes the true-motion estimator's vector,
searches a ±4-pixel spiral of 81 locations in the previous and next frames at once, and
returns the location with the lowest weighted sum of bilateral absolute differences. The
block is one flat level, `propus_bme`, on ASAP7 at 1.1 GHz, with ten 64x256 SRAMs in a
4:1 strip.

![Routed layout of release 1.3](runs/057-handshake-layout.png)

**Status: release 1.3, not signed off.** Release 1.3 mends the configuration handshake for a
register reset that the register side takes late, such as a `reg_rst_n` pulse with no
`reg_clk` edge in it or a reset with `reg_clk` stopped, after which the core used the
abandoned values until the register side's round of the defaults. The request into the
core side now closes as soon as `reg_rst_n` falls. The change is an ECO of two cells on the
layout of release 1.2, and power and drop are read at the block rate as in 1.2.1. The 1.3
configuration passes every check in func, shift and capture at SS, TT and FF (run 057),
and the final ECO netlist is proved equal to the 1.3 RTL. Release 1.3 is commit b5096ec.
On a clean clone of it, `make signoff` passed the 1.0, 1.1, 1.2.1 and 1.3 configurations
with the final DEFs of 1.0, 1.1 and 1.2 byte for byte those released, and failed only its
measurements, on requirement 7 (run 058). The release check of the 1.3 configuration
passed on that build (run 059). The project's own targets of requirement 7, the layer RC
correlation, are still missed, as in every release, and stand in `signoff/pending` with
their figures and causes. Requirement 8 holds. What each release
changed is in `doc/release_notes.rst`.

## Targets and results

Figures come from the runs named beside them, on the final layout of release 1.3, which is
that of release 1.2 with two cells and five nets more. Run 058 repeated every sign-off
figure of run 057 on a clean clone of the release commit. Runs 048 and 049 measured the 1.2
layout, and their figures hold for 1.3 where the table names them. Run records are in
`runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 106 cycles per block | 96 | 057, bench workload run |
| Latency without backpressure | at most 109 cycles | 109 | 057, bench workload run |
| core_clk setup at SS, 5% OCV, 30 ps uncertainty (func) | 909 ps, slack ≥ 0 | +24.3 ps | 057 |
| Hold at FF, 10 ps uncertainty, func, shift and capture | slack ≥ 0 | +2.8 ps, SRAM inputs +5.0 ps | 057, 048 |
| Shift and capture at 10 ns, SS setup | slack ≥ 0 | +3,686.8 ps shift, +3,330.5 ps capture | 057 |
| Reset pins in shift and capture, with the synchronizers' recovery and removal | slack ≥ 0, no multicycle path | met; no multicycle path | 057 |
| Register port | 5 ns on reg_clk | met | 057 |
| Blocks after a register reset of any length | the defaults or later values | bench `reg_reset_short` passes; fails on 1.2.1 | 055, 057 |
| SLVT share | at most 35% of instances | 4.2% | 057 (`make handshake-measure`) |
| Starting utilization | 48% at 4:1 | 48.0%, core 437.2 x 109.4 um | 057 (`make handshake-measure`) |
| Die area | at most 50,200 um² | 50,191.9 um² | 057 |
| Static drop per rail at the block rate, SRAMs at 5 mW | at most 3% | 1.87% (VDD), 2.43% (VSS) | 057 |
| Static drop per rail, whole workload run | | 1.69% (VDD), 2.20% (VSS) | 049 |
| Signal layers | M1 to M7, M8 and M9 power only | routing check passes | 057 |
| ECO change | no 1.2 cell moved; goals of the configuration | 0 moved, resized or removed, 2 added, 5 nets routed again | 057 |
| Estimated against extracted capacitance | 90% of nets > 20 um within 10% | 63.8% | 057 (`make handshake-measure`) |
| 500 worst setup ends, estimated against extracted | within 20 ps | 11 ends over, worst 30.7 ps | 057 (`make handshake-measure`) |
| Stage margins | no endpoint meeting its margin fails routed timing by over 20 ps | holds | 057 (`make handshake-measure`) |
| DRC, LVS, router violations | clean | 0 judged markers, pass, 0 | 057 |
| Coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100%, 100%, 100%, 100% | 057 |
| Cells | about 50,000, at most 1.5 x 66,700 synthesized | 46,464 synthesized, 54,606 placed without fill and taps | 057 |
| Power at the block rate, 19 blocks of the workload run | about 100 mW planned | 106.3 mW, 60.2 mW of it SRAM (estimate) | 057 |
| Power, whole workload run | | 92.9 mW, 58.1 mW of it SRAM (estimate) | 049 |
| Hand-off views read back | pins, sides and port timing within 1 ps | pass, largest difference 0.44 ps, reset pins compared in capture only | 057 (`make handshake-check-views`) |

At the block rate the SRAM share of the power is the 5 mW that the specification gives
each of the ten SRAMs, and 8.5 mW that the SRAM's Liberty gives for its clock pins, clocked
only in the cycles with an access, with 1.6 mW for its other pins and leakage (run 048).
Both parts are estimates, because the SRAM model carries no characterized power, and so
are the drop figures.

## Use

The test command is `make ci`. It checks that every tool is installed, holds the
technology lists to the kit, runs the sign-off command's lock, design, bench, mutant and
coverage checks on release 1.0 and, after applying the patches, the design, bench, mutant
and coverage checks on releases 1.1, 1.2.1 and 1.3, proves the synthesized patched netlists
equal to their RTL, builds the 1.0 flow through placement, proves the placed netlist equal to
the RTL, runs the scan shift and four-state reset simulations, the early sign-off run in all
three modes and the floorplan check, and ends with a line `N passed, N failed`. It takes
about 20 minutes on a clean clone. `.ci/run` installs what it needs and calls it.

| Command | What it does |
|---|---|
| `make` | the 1.0 layout, the ECOs of releases 1.1, 1.2 and 1.3, each on the one before, and the hand-off views of 1.3 in `build/views` (those of 1.0, 1.1 and 1.2 in `build/views-1.0`, `build/views-1.1` and `build/views-1.2`) |
| `make signoff` | whole sign-off runs of the 1.0, 1.1, 1.2.1 and 1.3 configurations, the final DEFs of 1.0, 1.1, 1.2 and 1.3 against those released, equivalence of the final 1.3 netlist with its RTL, then scan, reset, measurements and the views' check on the final layout, with one verdict line |
| `make handshake-src`, `make handshake-synth`, `make handshake-equivalence` | the 1.3 sources in `build/handshake/src`, their synthesis, and its proof against the patched RTL (`HANDSHAKE_NETLIST=` for another netlist) |
| `make handshake-eco`, `make handshake-final` | the 1.3 ECO stage on the 1.2 database, and its final database and GDS in `build/handshake/layout` |
| `make handshake-measure`, `make handshake-check-views`, `make handshake-scan-sim`, `make handshake-reset-sim` | the project's own checks on 1.3 |
| `make handshake-bench`, `make handshake-bench-verilator` | the 1.3 testbench, each test in a run of its own, in either simulator |
| `make power-src`, `make power-eco`, `make power-final`, `make power-trial`, `make power-breakdown` and the like | the same for release 1.2 in `build/power`, with its trial of the SRAM clock gates and its power breakdown |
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
  library, the ECOs of releases 1.1, 1.2 and 1.3 and the block-rate power of release 1.2.1.
- `doc/interface.rst`: ports, registers and the outcome where requests meet.
- `doc/integration.rst`: the views, pins, timing per mode, test protocol, power and known
  limits for chip integration.
- `doc/design_review.rst`: the plan reviews, the reviews of releases 1.1 and 1.2, the
  findings of 1.2.1 and 1.3, and what covers each finding.
- `doc/release_notes.rst`: each release's commit, what it changed and why, its runs and
  what it left open.
- `runs/`: the run table, a record of each run that decided something, and the
  correlation data in `runs/correlation`.
