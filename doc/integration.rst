============================
Propus-BME integration notes
============================

Propus-BME is one flat block, ``propus_bme``, that sits as a strip between the
line-buffer fetch unit to the north and the motion-compensated interpolator to the
south. It holds ten ``fakeram7_64x256`` macros in a row along its north edge and its
logic in a band below them. The fetch unit sends search-band tiles and initial vectors
into the north edge, the refined vectors leave from the south edge, and the register
port, clocks, resets and scan sit on the west edge. What the ports do cycle by cycle is
specified in Propus-BME interface, and the reasons behind the design are in Propus-BME
plan. These notes collect what the chip needs from the block and what the block needs
from the chip.

The block has been taken through routing, the ECO stage and the hand-off views, and the
whole sign-off run passes every check on the final layout (run 026). It is not signed off
yet, because the layer RC targets of the specification are still missed (Propus-BME
plan, Layer RC). Each figure below names
the run that measured it, and every power and IR figure rests on an estimated 5 mW per
SRAM.


Outline and pins
================

The core is sized from the synthesized cell area plus the SRAM area at 48% utilization
with a 4:1 aspect ratio, and the die adds a margin of 2.16 um on every side. The RTL is
frozen, and its netlist fixes the die at 441.6 by 113.7 um and the core at 437.2 by
109.4 um (run 019).

The SRAM row spans 412.5 um, centered on the core, at the core's north edge. The logic
band under it is 61.32 um high (run 006), and the west pins are kept beside the band,
below the SRAMs' halo.

.. list-table:: Signal pins
   :header-rows: 1
   :widths: 12 30 8 12 38

   * - Edge
     - Ports
     - Pins
     - Layers
     - Position
   * - North
     - ``fill_*``, ``initial_*``
     - 310
     - M5, M7
     - Within 80 um centered on the core's center, over the center channel and the
       innermost SRAM of each group
   * - South
     - ``refined_*``
     - 66
     - M5, M7
     - Within 60 um centered on the core's center, under the middle of the logic band
   * - West
     - ``config_*``, ``core_clk``, ``reg_clk``, ``core_rst_n``, ``reg_rst_n``,
       ``scan_en``, ``test_mode``
     - 85
     - M4, M6
     - Between the core's south edge and the SRAM halo (y = 2.16 to 63.48 um in
       run 006)
   * - West
     - ``scan_in``, ``scan_out``
     - 16
     - M4
     - Same stretch as above, one pair per chain in chain order from the bottom, with
       ``scan_in[n]`` 0.96 um above ``scan_out[n]``

For example, the core's center is at x = 220.8 um, so the north pins lie between
x = 180.8 and 260.8 um and the south pins between 190.8 and 250.8 um. The
pin placer chooses the exact position and layer of each pin inside its stretch, so the
top should take positions from the LEF rather than from these notes.

Layers and supplies
-------------------

Signals stay on M1 to M7 inside the block, and the router uses M2 to M7 (M1 carries cell
pins only). M8 and M9 carry power only. The SRAMs block M1 to M4, so the block's own
routes cross them on M5 to M7. The block uses every layer up to M9 over its whole area,
so the chip should plan no routes across it.

There is one supply pair, VDD and VSS. The grid has M1 and M2 rails, M5 and M6 straps,
and a mesh of M7 and M8 straps every 10.8 um and M9 straps every 21.6 um. The supply pins
are the M9 straps, which run north to south over the full height of the core. Each strap
is 1.6 um wide, the VDD and VSS straps of a pair are 3.2 um apart center to center, and
the pairs repeat every 21.6 um, which gives 20 pins on each rail (run 022). The exact
positions are in the LEF.

The top's grid must join the block on these M9 straps. M8 and M9 inside the outline
belong to the block's mesh, so the top cannot lay its own M8 or M9 straps across the
block. It can continue its M9 straps onto the block's straps at the north and south edges,
which needs its M9 pitch and offset to line up with the block's, or it can drop onto them
from a layer above M9. Every VDD strap and every VSS strap should be joined, because the
IR figures below assume that the current enters at all of them. Note that the block's
analysis feeds each strap along its whole length (run 022), so a top that joins the straps
only at the north and south edges adds the drop along them to the block's.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 36

   * - Clock
     - Pin
     - Functional mode
     - Shift mode
     - Domain
   * - ``core_clk``
     - West
     - 909 ps (1.1 GHz)
     - 10 ns
     - Everything except the register side
   * - ``reg_clk``
     - West
     - 10 ns (100 MHz)
     - 10 ns
     - Register port, held configuration registers, request side of the handshake

The two clocks are asynchronous, and the chip needs no phase or frequency relation
between them. Inside the block only the configuration handshake crosses, through
two-flop synchronizers. The block is timed with 30 ps of setup and 10 ps of hold
uncertainty and 5% OCV, with setup and hold checked at SS (0.63 V, 100 C) and at FF.
Jitter on either clock beyond that uncertainty is not covered by the block's timing.

Port budgets
------------

The port budgets in Propus-BME interface, Port timing, count from the mean clock arrival
at the block's registers, not from the clock pin. For example, the 410 ps input delay of
the fill port means that the fetch unit's fill outputs must settle at the pins within
410 ps of the ``core_clk`` edge as the average register inside the block sees it. The
block's clock insertion delay therefore does not appear in the budget. The top's tree
must balance the block's clock pins against its own registers as if each pin were a sink
with the block's mean insertion delay behind it. The arrivals at the registers are as
follows.

.. list-table:: Clock arrival at the registers after the pin (runs 013 and 018)
   :header-rows: 1

   * - Clock
     - SS
     - FF
   * - ``core_clk``
     - 312 to 349 ps
     - 189 to 217 ps
   * - ``reg_clk``
     - 145 to 157 ps
     - 84 to 93 ps

The mean of ``core_clk`` at SS is about 330 ps, so a top that balances to the clock pin
instead will lose about 330 ps of the budget of every core port, which would leave the
fill port 80 ps of its 410 ps.

Sign-off also holds the block's port registers within 30 ps of that mean, so the mean is
a fair reference for each of them. On the final layout they sit within -8.7 to +10.1 ps
of it (run 024).

Every signal port meets a buffer (BUFx2_ASAP7_75t_L) before any logic (run 020). The
clock ports and ``test_mode`` have none, ``scan_en`` meets the two spine buffers of the
scan enable tree instead, and ``config_wdata[31:28]`` have no load. Hold repair
turned a few of the input buffers into delay cells, for example the one on
``scan_in[7]``. The paths from input ports are padded to 17 ps of hold slack at FF,
7 ps above the hold margin of the routing stage, because that stage reads both corners
in one session and sees them 5.4 to 6.3 ps better than sign-off does (run 023). At
sign-off the worst FF hold slack is no longer on a port path but at an SRAM write data
pin, with 6.2 ps (run 024).

The block's SDC places its port delays with ``at_mean_arrival``, a procedure that it
reads from the sign-off command's installation. Before the clock tree it gives a plain
``-clock``, and afterwards a ``-reference_pin`` at the register nearest the mean. A
chip-level timing run that reads the block SDC needs that procedure, or the same
reference given another way.


Resets
======

``core_rst_n`` and ``reg_rst_n`` are asynchronous, active low, one for each clock
domain. Each passes through a reset synchronizer in its own domain, so assertion takes
effect at once and release is synchronous to the domain's clock. The clock must
therefore run while a reset is released, and it need not run while the reset is
asserted. The ready, valid and acknowledge outputs of a domain are low from the moment
its reset asserts. The reset ends at the edge at which the synchronized reset is
released, the second rising edge of the domain's clock after the pin rises in
simulation.

.. list-table:: What each reset does
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Effect
     - What the chip does next
   * - Both, as at power-up
     - Every port is closed. The register side sends the default thresholds and
       weights to the core, and ``config_ack`` and ``initial_ready`` stay low until
       that copy has completed, a few ``reg_clk`` cycles after both resets end.
     - Program the registers if the defaults do not suit, preload the band, then send
       vectors (see Bring-up).
   * - Core alone
     - Blocks in flight, fills in the fill path and waiting results are dropped. The
       band contents are undefined. The registers keep their values, and
       ``initial_ready`` stays low until the core has taken a fresh copy of them.
     - Reload the band as for a new block row before the next vector. The register
       values need not be written again.
   * - Register alone
     - THRESHOLD and WEIGHT return to their reset values, and the defaults are sent to
       the core. Blocks in flight finish with the weights they carry. ``config_ack``
       stays low until the copy has completed.
     - Write the thresholds and weights again if the chip uses other values. The core
       ports run on, and the band stays valid.

At power-up both resets must be asserted while the supplies come up, and both clocks must
be running before either is released. The order of release is free, but the register
port answers nothing until the core is out of reset and has taken its first copy (see
Known limitations). Releasing ``core_rst_n`` first, or both together, keeps that stall to
the few cycles of the first copy. Once both are out, STATUS reads 0x0000_0002.

The exact cycles at which each port rises after a reset, and what happens to a transfer
offered in the first cycle after it, are given in Propus-BME interface, Resets.


Bring-up
========

Configuration
-------------

THRESHOLD and the fifteen WEIGHT registers reset to the paper's values, so an engine
with defaults can run without any register write. Every accepted THRESHOLD or WEIGHT
write starts an update into the core, and a further write to either is acknowledged
only after that update, about 4 to 8 ``reg_clk`` cycles later. Writing all sixteen
registers therefore takes up to about 130 ``reg_clk`` cycles, or 1.3 us. The core takes
a copy only in a cycle in which it accepts no vector, and each block uses one consistent
set of values.

When a block must see the new values for certain, software writes the registers, reads
STATUS until update_pending is 0, and only then lets the fetch unit send that block's
vector. Blocks taken in between use either the old or the new set, never a mix.

Band and vectors
----------------

The band of each frame must be preloaded before the first vector of each block row. The
row's first block reads 14 tile columns of 20 tiles in each frame, which is 560 fills.
Filling the whole band, 640 fills, also serves. Fills can start as soon as the core is
out of reset, while the registers are still being written. At one fill per cycle the
preload takes about 0.5 us.

Along the row, block m at b = bx mod 8 needs two new tile columns (2b + 6 and 2b + 7,
in all 20 rows of both frames, 80 fills). The fetch unit must send them after vector
m - 2 has been taken and before vector m is offered. Within that window the point at
which it sends them sets the rate:

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Block m's columns sent
     - Cycles per block
     - Why
   * - Right after vector m - 1, frames alternating tile by tile
     - 96
     - The fills are written by about E88 of block m - 1, and vector m is taken at
       E96, the engine's own limit.
   * - Right after vector m - 1, all tiles of one frame first
     - about 106
     - Only one write queue drains at a time.
   * - Right after vector m - 2
     - about 180
     - The columns lie in block m - 2's range, so the first fill is held until that
       block's last bank read (E98). A fill in the fill path keeps ``initial_ready``
       low, so vector m - 1 waits for the held fill and the 79 behind it (about E99
       plus 80 cycles of block m - 2).

The 96 cycles assume that ``refined_ready`` stays high and that no register is written.
The specification's budget is 106 cycles per block. The rate figures are derived from
the pipeline and have no run record yet.

A row reload may start only after the row's last vector has been taken, and a core reset
needs a full reload. The engine does not detect a broken order rule, and it returns a
wrong result without a flag when a block reads a tile that was overwritten too early or
not yet written. The complete rules, with the failing cases, are in Propus-BME
interface, Fetch unit obligations.


Register port
=============

The register port is a request/acknowledge port on ``reg_clk`` with a 12-bit byte
address and 32-bit data, and its map is in Propus-BME interface, Registers. The
requester raises ``config_req`` with ``config_write``, ``config_addr`` and
``config_wdata`` and holds all of them until it samples ``config_ack`` high.
``config_ack`` is high for exactly one cycle, and ``config_rdata`` carries the read data
in that cycle and 0 otherwise. A read is acknowledged in the cycle after the request is
seen. A request seen while ``config_ack`` is high is not a new one, so back-to-back
accesses take two cycles each at best. Unmapped addresses read 0 and ignore writes.

Two cases delay the acknowledge. A THRESHOLD or WEIGHT write waits while an update is in
progress, which includes the copy that follows a core reset. After a register reset,
and so at power-up, every access waits until the core has taken the copy of the
defaults, for as long as the core is held in reset. A bus bridge with a time-out must
allow for both.


Scan
====

The block has full scan with eight chains. Chains 0 to 6 run on ``core_clk`` and chain 7
on ``reg_clk``. The kit's scan flop has a QN output only, so every flop inverts, and a
chain of odd length returns its input inverted. The chains are stitched by location
after global placement and begin and end near the west edge. The reset synchronizers are
kept off the chains. The lengths and polarities are those of the final netlist. In the
placed netlist of run 006 the core chains hold 1,674 or 1,675 flops each and the
register chain 305.

.. list-table:: Test pins by mode
   :header-rows: 1
   :widths: 20 12 12 56

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Notes
   * - Functional
     - 0
     - 0
     - Normal operation.
   * - Shift
     - 1
     - 1
     - Both clocks at 10 ns. The reset synchronizers pass their reset pins straight
       through, so the resets act at once.
   * - Capture
     - 1
     - 0
     - Uses the functional paths, which the functional mode times. Both reset pins must
       stay released across an at-speed capture, because the path from a reset pin
       through the bypass is timed only at the shift period.

``scan_in`` and ``scan_out`` have input and output delays of half the period of their
chain's clock. ``scan_en`` is timed on ``core_clk`` with half the period in both modes,
which is 454.5 ps in the functional mode, so the top must deliver it as an at-speed
signal. ``test_mode`` is static in each mode and has no port budget. Every clock gate
takes ``scan_en`` on its SE pin, so all clocks reach their flops during shift.


Hand-off views
==============

The views below are what ``make`` writes (target ``views``, the default). It takes the
clock tree database through routing, the ECO stage and the finishing stage, and every
view comes from the final database. The ECO stage adds a delay cell at each end that
routing left under 3 ps of FF hold, and on the final layout it found none (run 023).
The views go to ``build/views/`` under the block's name, one session for each corner,
and the GDS and the final DEF it is streamed from go to ``build/layout/``.

.. list-table::
   :header-rows: 1
   :widths: 14 22 36 28

   * - View
     - File
     - Content
     - Use at the top
   * - GDS
     - ``final.gds``
     - The routed block merged with the standard cell layouts. The SRAM cells are
       empty, because the kit has no layout for them.
     - Chip GDS merge, DRC and LVS
   * - LEF
     - ``propus_bme.lef``
     - Outline, signal pins on M4 to M7, supply pins on M9, obstructions
     - Floorplan, power grid, routing
   * - Liberty, SS and FF
     - ``propus_bme_ss.lib``, ``propus_bme_ff.lib``
     - Timing model of the ports at each corner
     - Chip timing with the block as a macro
   * - Netlist
     - ``propus_bme.v``
     - Verilog of the routed block with stitched scan chains, without taps, fill and
       decap
     - Chip netlist, equivalence, netlist simulation, scan patterns
   * - SPEF, SS and FF
     - ``propus_bme_ss.spef``, ``propus_bme_ff.spef``
     - Extracted parasitics of the routed block
     - Flat chip timing
   * - SDC
     - ``propus_bme.sdc``
     - The functional mode as the views were timed, with propagated clocks and
       without the driving cells
     - Port budgets and exceptions for chip timing

The shift mode has no view of its own. Its constraints are the block's shift-mode file
and the file shared by both modes.

Every view that contains SRAM timing rests on the typical-only SRAM model, and every view
that contains power rests on the 5 mW estimate per SRAM.


IR drop
=======

The specification allows 3% static drop per rail. The SRAM models carry no power, so
each SRAM is taken as 5 mW, an estimate. With that, sign-off reads 116.5 mW for the
block and a static drop of 1.84% (12.9 mV) on VDD and 2.38% (16.7 mV) on VSS on the
final layout (run 024). Both worst points lie in the top row of the center channel.
Sign-off takes its percentages of 0.7 V, so its 3% is 21 mV.

The block's own analysis takes the supply as ideal along its M9 straps. In the chip the
drop of the top's grid to those straps adds to the block's, so the two levels must share
the 3%. As measured, the block leaves the top 1.16 points (about 8 mV) on VDD and
0.62 points (about 4 mV) on VSS. For example, a top grid that loses 5 mV on VSS to the
block's pins would take the total over the limit. The block's share must be agreed with
the chip, and the block's grid is then checked against that share rather than the whole
limit.


Known limitations
=================

* **Clock ratio for the register reset.** A register reset loads the defaults one
  ``reg_clk`` edge after it drops the configuration request, which keeps a copy under
  way from sampling words in the middle of a change as long as ``core_clk`` runs at
  least four times faster than ``reg_clk``. At 1.1 GHz against 100 MHz this holds with
  room to spare.
* **Register port stall while the core is held in reset.** After a register reset
  ``config_ack`` stays low, reads included, until the core has taken the copy of the
  defaults, which cannot happen while ``core_rst_n`` is low. During a core reset alone,
  reads go on but THRESHOLD and WEIGHT writes wait in the same way. Software should
  therefore not access the block while ``core_rst_n`` is held low.
* **Typical-only SRAM timing.** The SRAM model has a typical view only. It is derated by
  10% at both corners, so its 218 ps read becomes 240 ps and its 50 ps setup and hold
  become 55 ps. Every timing figure through an SRAM is an estimate.
* **SRAM power.** Each SRAM is taken as 5 mW, so power and IR results are estimates.
* **No fetch-order check.** The engine trusts the fetch unit's order and does not flag a
  band that breaks it.
