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

The block is timed in three modes: func, and shift and capture for launch-on-capture
test (Propus-BME plan, Test). Release 1.1 changes how the ports close on reset and how
the register reset reaches the core side of the configuration. It is made as a functional
ECO on the 1.0 layout of run 032. Release 1.2 gates the clock of each SRAM with its bank's
chip enable, which saves about a fifth of the block's power, as a second ECO on the 1.1
layout. Release 1.3 closes the configuration request into the core side as soon as
``reg_rst_n`` falls, as a third ECO on the 1.2 layout, and its database is the final
layout. Each ECO adds its cells on free sites and routes again only the nets it touches, so
the outline, the pins, the supply grid and the place of every earlier cell stay as they
were. Release 1.2 replaces the ten leaf buffers of the SRAM clocks with the gates and adds
delay cells ahead of 30 SRAM data inputs, and the rest of the clock tree stays as built.
Release 1.3 adds two cells and leaves the clock tree alone. Nothing at the ports or in the
registers changes from 1.1 to 1.3, and from 1.2.1 on power and drop are read at the block
rate. The sign-off of the final layout in func, shift and capture at SS, TT and FF passes
every check (run 057).
The block is still not signed off, because both targets of the specification's layer RC
requirement are missed (see Known limitations).

Each figure below names the run that measured it. Runs 032 and 033 measured the 1.0
layout, run 042 the 1.1 layout and runs 048 and 052 the 1.2 layout, from which the 1.3
layout differs by two cells and five nets. Their figures for the outline, the pins and the supply
pins hold for the final layout as they stand, while their timing, power and drop figures
describe the release they name and are marked so. Every power and IR figure rests on an
estimate of the SRAM power.


Hand-off views
==============

``make``, whose default target builds the views, first builds the 1.0 layout in
``build/layout/``. It takes the clock tree database through routing, the flow's own ECO
stage, which adds a delay cell at each end that routing left under 3 ps of FF hold (one
SRAM address pin on run 032), and the finishing stage. The functional ECO of release 1.1
then starts from that final database in ``build/eco/layout/``. It edits the database in
place, puts delay cells ahead of the reset synchronizers' clears, repairs and routes the
touched nets and puts the fill back (Propus-BME plan, Release 1.1 ECO). The ECO of release
1.2 starts from the final 1.1 database in ``build/power/layout/``, puts the SRAM clock
gates in place of the SRAMs' leaf buffers and the delay cells ahead of the SRAM inputs
that the trial counted, routes the touched nets and puts the fill back (Propus-BME plan,
Release 1.2 ECO). The ECO of release 1.3 starts from the final 1.2 database in
``build/handshake/layout/``, adds the request gate beside the request synchronizer and routes
the five nets it touches (Propus-BME plan, Release 1.3 ECO). The finishing stage of 1.0
writes the final database of each ECO, and every view is written from the 1.3 database into
``build/views/``, in one session for each mode and corner. The GDS and the final DEF it is
streamed from also stay in ``build/handshake/layout/``. The views of 1.0, 1.1 and 1.2 go to
``build/views-1.0/``, ``build/views-1.1/`` and ``build/views-1.2/``.

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 10 40

   * - View
     - File in ``build/views/``
     - Mode
     - Corner
     - Content and use at the top
   * - GDS
     - ``propus_bme.gds``
     - any
     - any
     - The routed block merged with the standard cell layouts, for the chip's GDS merge,
       DRC and LVS. The SRAM cells are empty, because the kit has no layout for them.
   * - LEF
     - ``propus_bme.lef``
     - any
     - any
     - Outline, signal pins on M4 to M7, supply pins on M9, and obstructions on M1 to M8
       over the whole outline, for floorplan, power grid and routing
   * - Netlist
     - ``propus_bme.v``
     - any
     - any
     - Verilog of the routed block with stitched scan chains, without taps, fill and
       decap, for the chip netlist, equivalence, netlist simulation and scan patterns
   * - Liberty
     - ``propus_bme_func_ss.lib``, ``propus_bme_func_tt.lib``, ``propus_bme_func_ff.lib``
     - func
     - SS, TT, FF
     - Timing model of the ports, for chip timing with the block as a macro
   * - Liberty
     - ``propus_bme_capture_ss.lib``, ``propus_bme_capture_tt.lib``,
       ``propus_bme_capture_ff.lib``
     - capture
     - SS, TT, FF
     - Timing model with ``scan_en`` free and timed against both clocks, for timing the
       chip's test controller
   * - SPEF
     - ``propus_bme_ss.spef``, ``propus_bme_tt.spef``, ``propus_bme_ff.spef``
     - any
     - SS, TT, FF
     - Extracted parasitics of the routed block, for flat chip timing
   * - SDC
     - ``propus_bme.func.sdc``, ``propus_bme.shift.sdc``, ``propus_bme.capture.sdc``
     - one each
     - any
     - Port budgets and exceptions of the mode as the views were timed, with
       propagated clocks, the port references resolved to register clock pins and no
       driving cells

Shift has no timing model, because capture times the same ports at the same period with
``scan_en`` free, which takes in the shift paths. Every view that contains SRAM timing
rests on the typical-only SRAM model.

The timing models hold the input checks with the block's 5% OCV derate included, but
their clock-to-output arcs are written without it. They match the layout only when the
top applies the SDC view's derates of 0.95 (early) and 1.05 (late) to the macro, as the
read-back check below does. Without them every output reads optimistic at SS, in setup
and hold alike, by 11 to 31 ps and about 21 ps on average, while the inputs do not move.
These figures come from a scratch session that read run 032's func models at SS without
the derates. The SDC views also derate the SRAM library cells by 10%, which only flat
timing needs.

The read-back check (``make check-views``) reads the LEF, the timing models and the
netlist as the macro of a one-instance top, and compares its pins, sides, obstructions
and the slack through every port in func and capture at each corner with the layout timed
from the SPEF and SDC views, within 1 ps. ``make signoff`` runs it on the 1.3 database
(run 058), and it passed on the 1.2 database (run 053) and the 1.1 database (run 042). On
the 1.0 layout it passed, the largest difference being 0.57 ps
(``initial_ready``, ``core_clk`` hold, func at SS, run 032). In func the check leaves
``core_rst_n`` and ``reg_rst_n`` out and names them in its output, because the timing
models cannot carry their constraints there, and the chip must time them by the
constraints given under Timing, Reset pins. In capture release 1.1 times the reset pins as
data inputs with the synchronizers' recovery and removal, and the check compares them too.
Note that ``make check-views`` alone reads the 1.0 layout, while ``make eco-check-views``
reads the 1.1 ECO's, ``make power-check-views`` the 1.2 ECO's and ``make
handshake-check-views`` the 1.3 ECO's.

``make check-views-faults`` gives the check three damaged views (a LEF pin with the wrong
direction, an obstruction over the supply pin layer and a setup arc moved by 5 ps), and
the check failed each of them as it should on the 1.0 views (run 032).


Outline and pins
================

The die is 441.6 by 113.7 um (50,191.9 um2) and the core 437.2 by 109.4 um, with a
margin of 2.16 um on every side (run 033). The core was sized at RTL freeze from the
synthesized cell area plus the SRAM area at 48% utilization with a 4:1 aspect ratio. The
SRAM row spans 412.5 um, centered on the core, at its north edge, and the logic band
under it is 61.3 um high, up to the SRAM halo at y = 63.5 um (final layout, run 032).

The signal pins keep to three edges, each next to the logic that serves it. Tile fill and
initial vectors come in over the center of the north edge, where the fill unit and the
sequencer sit under the center channel. The refined vectors leave from the south edge
under the compare unit. The register port, clocks, resets and scan share the west edge
beside the register side of the configuration logic, below the SRAM halo. The east edge
has no pins.

.. list-table:: Signal pins on the final layout (run 032)
   :header-rows: 1
   :widths: 9 31 7 9 44

   * - Edge
     - Ports
     - Pins
     - Layers
     - Position
   * - North
     - ``fill_valid``, ``fill_ready``, ``fill_frame``, ``fill_column``, ``fill_row``,
       ``fill_data``, ``initial_valid``, ``initial_ready``, ``initial_vector``
     - 310
     - M5, M7
     - x = 180.9 to 260.8 um, within 80 um centered on the core's center at
       x = 220.8 um. The handshake, frame, column and row pins and the initial vector
       take the west end of the stretch (x = 180.9 to 184.4 um) among the first bits of
       ``fill_data``, whose other bits run east to 260.8 um.
   * - South
     - ``refined_valid``, ``refined_ready``, ``refined_vector``
     - 66
     - M5, M7
     - x = 190.9 to 194.4 um, at the west end of the 60 um stretch allowed around the
       center (x = 190.8 to 250.8 um)
   * - West
     - ``config_*`` (79 pins), ``core_clk``, ``reg_clk``, ``core_rst_n``, ``reg_rst_n``,
       ``scan_en``, ``test_mode``
     - 85
     - M4, M6
     - y = 2.2 to 63.4 um, between the core's south edge and the SRAM halo. Request,
       write, address and acknowledge at y = 45.8 to 49.1 um, read data at 36.9 to
       51.3 um, write data over the whole stretch. ``core_clk`` at y = 54.7 um,
       ``scan_en`` at 47.1, ``reg_rst_n`` at 43.8, ``reg_clk`` at 43.0, ``core_rst_n``
       at 32.4 and ``test_mode`` at 31.5 um.
   * - West
     - ``scan_in``, ``scan_out``
     - 16
     - M4
     - One pair for each chain in chain order, from y = 5.5 um (chain 0) to 60.1 um
       (chain 7), 7.66 um apart, with ``scan_in[n]`` 0.96 um above ``scan_out[n]``

The pin placer chooses the exact position and layer of each pin inside its stretch, so
the top should take positions from the LEF rather than from this table. The table was
read from the final DEF of 1.0 (run 032), every pin lies inside the stretch that the
floorplan gives its edge, and the LEF view carries the same pins, as its read-back check
shows.

Signals stay on M1 to M7 inside the block, and the router uses M2 to M7 (M1 carries cell
pins only). M8 and M9 carry power only. The SRAMs block M1 to M4, so the block's own
routes cross them on M5 to M7. The block uses every layer up to M9 over its whole area,
and the LEF obstructs M1 to M8 over the outline, so the chip should plan no routes
across it.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 20 38

   * - Clock
     - Pin
     - func
     - shift and capture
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
between them. Release 1.0 needed ``core_clk`` to run at least four times as fast as
``reg_clk`` in func, and release 1.1 has no such rule. Inside the block only the
configuration handshake crosses, its request into the core and its acknowledge out of it,
each through a two-flop synchronizer. Each crossing is bounded by one period of its
receiving clock in every mode. ``reg_rst_n`` also enters the ``core_clk`` domain, through
a reset synchronizer of its own (see Resets). In shift and capture the tester drives both
clocks at 10 ns, and a capture pulses one of them only (see Test).

The block is timed with 30 ps of setup and 10 ps of hold uncertainty and 5% OCV, with
setup and hold checked at SS (0.63 V, 100 C) and at FF. Jitter on either clock beyond
that uncertainty is not covered by the block's timing.


Resets
======

``core_rst_n`` and ``reg_rst_n`` are active low. In func each is asynchronous and passes
through reset synchronizers, so assertion takes effect at once and release is synchronous
to the clock. ``core_rst_n`` has one synchronizer on ``core_clk`` for the core.
``reg_rst_n`` has one on ``reg_clk`` for the register side and, from release 1.1, a third
on ``core_clk`` for the core side of the configuration, which is the core half of the
handshake and the core's copy of the thresholds and weights. The core side takes that
reset through one more flop, so that the vector port, the sequencer and the core's copy
all see it at the same edge.

The ready, valid and acknowledge outputs and the read data are low from the moment the
reset of the logic behind them asserts, without waiting for a clock edge. The one
exception is ``initial_ready`` under a register reset, which falls through the flop at the
first ``core_clk`` edge after ``reg_rst_n`` falls. A clock may be stopped while its reset
is asserted. Its synchronizer then holds the reset until the second edge after the pin
has risen, so the logic behind it takes its reset at the first edges once the clock runs
again. In shift and capture ``test_mode`` bypasses the synchronizers, each reset pin acts
at the clock edges as a synchronous reset, and every output follows its flop (see Test).

.. list-table:: What each reset does
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Effect
     - What the chip does next
   * - Both, as at power-up
     - Every port is closed. Both sides of the configuration take the defaults together
       and no update is pending. The register side then sends the defaults once, which
       changes nothing in the core.
     - Program the registers if the defaults do not suit, preload the band, then send
       vectors (see Bring-up).
   * - Core alone
     - Blocks in flight, fills in the fill path and waiting results are dropped. The
       band contents are undefined. The thresholds and weights keep their values on both
       sides, an update in progress completes during the reset, and the register port
       runs on.
     - Reload the band as for a new block row before the next vector. The register
       values need not be written again.
   * - Register alone
     - THRESHOLD and WEIGHT return to their reset values on the register side and in the
       core's copy together, and an update in progress is abandoned. Blocks in flight
       finish with the weights they carry, and every block taken after the reset uses
       the defaults or later values, however short the pulse and whether or not
       ``reg_clk`` runs. ``initial_ready`` is low until the core side leaves
       reset, and ``config_ack`` until the register side does. THRESHOLD and WEIGHT
       writes then wait for one update of the defaults.
     - Write the thresholds and weights again if the chip uses other values. Fills and
       results run on, and the band stays valid.

Release 1.0 reset the core's copy with the core reset and sent the defaults by a copy
after a register reset, so ``initial_ready`` or ``config_ack`` stayed low after either
reset until that copy had completed. Release 1.1 sends the defaults once after a register
reset too, but only to bring the two sides of the handshake into step, so only THRESHOLD
and WEIGHT writes wait for it.

Reset sequence
--------------

At power-up both resets must be asserted while the supplies come up, with ``test_mode``
and ``scan_en`` at 0. They can be released in either order once the clocks run, and no
port waits for the other reset. With nothing being written, STATUS reads 0x0000_0002 at
every access, the first one after either reset included.

The first access after each reset is taken at the following edges, counted in RTL
simulation at the functional periods with no update in progress. R is the end of the core
reset, the second ``core_clk`` edge after ``core_rst_n`` rises, at which its synchronizer
releases. Rr is the register side's, the second ``reg_clk`` edge after ``reg_rst_n``
rises, and Rc is the ``core_clk`` edge at which the core side of the configuration leaves
reset, the third after ``reg_rst_n`` rises. A transfer offered in the first cycle after
the edge that ends its reset is taken at the edge given. For the register port that is the
edge that raises ``config_ack``, and the requester samples it high at the next edge.

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 24 24

   * - Reset
     - ``fill_ready``
     - ``initial_ready``
     - Edge that raises ``config_ack``, read or another write
     - Edge that raises ``config_ack``, THRESHOLD or WEIGHT write
   * - Core alone
     - R + 2
     - R + 2
     - Not delayed
     - Not delayed
   * - Register alone
     - Not affected
     - Rc + 1
     - Rr + 1
     - Rr + 11
   * - Both
     - R + 2
     - R + 2 or Rc + 1, whichever is later
     - Rr + 1
     - Rr + 11

When both pins rise together, R + 2 and Rc + 1 are the same edge. The THRESHOLD or WEIGHT
write waits until the register side has made its round of the handshake with the core
side, which the table gives at the func clocks. With a slower ``core_clk`` the round takes
longer, about five ``reg_clk`` and five ``core_clk`` cycles after Rr.

In silicon each synchronizer on the way can add one cycle of its clock to these counts.
What happens to a transfer offered during a reset, and which writes wait, is given in
Propus-BME interface, Resets.


Bring-up
========

Configuration
-------------

THRESHOLD and the fifteen WEIGHT registers reset to the paper's values, so an engine
with defaults can run without any register write. Every accepted THRESHOLD or WEIGHT
write starts an update into the core, and a further write to either is acknowledged
only after that update has completed, at most 8 ``reg_clk`` cycles later at the func
clocks (the bounds at other ratios are in Propus-BME interface, Register port protocol).
Writing all sixteen registers at the func clocks therefore takes up to about 130
``reg_clk`` cycles, or 1.3 us. The core takes a copy only in a cycle in which it accepts no vector, and each block uses one
consistent set of values.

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
     - Not bounded by the engine
     - Only one write queue drains at a time, so the rate depends on how the fills meet
       the search's bank reads.
   * - Right after vector m - 2
     - about 180
     - The columns lie in block m - 2's range, so the first fill is held until that
       block's last bank read (E98). A fill in the fill path keeps ``initial_ready``
       low, so vector m - 1 waits for the held fill and the 79 behind it (about E99
       plus 80 cycles of block m - 2).

The 96 cycles assume that ``refined_ready`` stays high and that no register is written.
The specification's budget is 106 cycles per block. The bench run ``workload`` gives the
96 cycles (run 033), and ``fill_hold`` shows the 180 (run 027).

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
``config_ack`` is high for exactly one cycle, and ``config_rdata`` is as given in the port
table of Propus-BME interface. A read is acknowledged in the cycle after the request is
seen. A request seen while ``config_ack`` is high is not a new one, so back-to-back
accesses take two cycles each at best. Unmapped addresses read 0 and ignore writes.

Only a THRESHOLD or WEIGHT write can wait for its acknowledge, in two cases. It waits
while an update is in progress. After a register reset, and so at power-up, it also waits
until the register side has sent the defaults once (Rr + 11 at the func clocks, see Reset
sequence). Both end only on ``core_clk`` edges, so such a write waits
for as long as ``core_clk`` is stopped (see Known limitations). A bus bridge with a
time-out must allow for it. Reads and the other writes are never delayed, by an update or
by a core reset. In release 1.0 every access after a register reset waited until the core
had taken a copy of the defaults, which stalled the port for as long as the core was held
in reset. That stall is gone.


Timing
======

Port budgets
------------

.. list-table:: Port budgets by mode
   :header-rows: 1
   :widths: 34 20 20 26

   * - Ports
     - func
     - shift
     - capture
   * - ``fill_valid``, ``fill_frame``, ``fill_column``, ``fill_row``, ``fill_data``
     - 410 ps
     - 5 ns
     - 5 ns
   * - ``initial_valid``, ``initial_vector``, ``refined_ready``
     - 450 ps
     - 5 ns
     - 5 ns
   * - ``fill_ready``, ``initial_ready``, ``refined_valid``, ``refined_vector``
     - 360 ps
     - 5 ns
     - 5 ns
   * - ``config_*``
     - 5 ns
     - 5 ns
     - 5 ns
   * - ``scan_in``, ``scan_out`` of chains 0 to 6
     - 454.5 ps
     - 5 ns
     - 5 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - 5 ns
     - 5 ns
     - 5 ns
   * - ``scan_en``
     - held at 0
     - held at 1
     - 5 ns against ``core_clk`` and against ``reg_clk``
   * - ``test_mode``
     - held at 0
     - held at 1
     - held at 1
   * - ``core_rst_n``
     - asynchronous (see Reset pins)
     - 5 ns against ``core_clk``
     - 5 ns against ``core_clk``
   * - ``reg_rst_n``
     - asynchronous (see Reset pins)
     - 5 ns against ``reg_clk`` and against ``core_clk``
     - 5 ns against ``reg_clk`` and against ``core_clk``

A figure on an input is the input delay, the time after the clock edge by which the
outside has settled it, and a figure on an output is the output delay, the time the
outside needs before the next edge. Every minimum delay is 0, so hold is checked
against the same edge. The figures of the functional ports in func and of the register
port are the specification's, the test modes give every other port half of its clock's
period, and the scan ports keep half of their chain's period in func too. Every input is
driven by a ``BUFx4_ASAP7_75t_R`` and every output is loaded with 5 fF in every mode.

The budgets count from the mean clock arrival at the block's registers, not from the
clock pin. For example, the 410 ps input delay of the fill port means that the fetch
unit's fill outputs must settle at the pins within 410 ps of the ``core_clk`` edge as the
average register inside the block sees it. The block's clock insertion delay therefore
does not appear in the budget. The top's tree must balance the block's clock pins against
its own registers as if each pin were a sink with the block's mean insertion delay behind
it. The arrivals at the registers are as follows, with the 5% derates. The range runs
from the earliest early arrival to the latest late arrival at any register, as
``make measure`` reads them on the routed 1.0 database (run 032). The mean is the one that
sign-off takes as the reference of the budgets (run 033).

.. list-table:: Clock arrival at the registers after the pin, 1.0 layout
   :header-rows: 1

   * - Clock
     - SS, range
     - SS, mean
     - FF, range
     - FF, mean
   * - ``core_clk``
     - 258 to 327 ps
     - 296.7 ps
     - 156 to 202 ps
     - 181.1 ps
   * - ``reg_clk``
     - 120 to 144 ps
     - 131.4 ps
     - 70 to 85 ps
     - 77.9 ps

A top that balances to the clock pin instead will lose about 297 ps of the budget of every
core port at SS, which would leave the fill port 113 ps of its 410 ps.

Sign-off also holds the block's port registers within 5% of the period of that mean
(45.5 ps for ``core_clk`` in func), so the mean is a fair reference for each of them. On
the 1.0 layout the farthest port register on ``core_clk`` sits 8.1 ps from the mean in
func at SS, and the farthest on ``reg_clk`` 2.4 ps at FF (run 033). In capture, where
``scan_en`` makes every register a port register, the farthest sits 13.5 ps away.
``make measure`` puts the port registers within -6.9 to +7.3 ps (``core_clk``) and -1.6 to
+1.4 ps (``reg_clk``) of the mean at SS on the routed 1.0 database (run 032).

The block's own constraints place the port delays with ``at_mean_arrival``, a procedure
that they read from the sign-off command's installation. Before the clock tree it gives
a plain ``-clock``, and afterwards a ``-reference_pin`` at the register nearest the mean.
The SDC views carry the resulting reference pins, so flat chip timing reads them as they
are. A chip-level run that reads the block's own constraints needs that procedure, or the
same reference given another way.

Reset pins
----------

The reset pins are constrained differently in each mode. The timing models cannot carry
these constraints, and the views' read-back check leaves both pins out (see Hand-off
views). The chip must therefore time ``core_rst_n`` and ``reg_rst_n`` by the following
constraints, which the SDC views also carry, and never by the timing models.

* In func each reset pin is asynchronous. It is bounded by one period of its clock from
  the pin to every flop it reaches, ignoring clock latency, and it has no hold check.
  ``reg_rst_n`` gets one ``reg_clk`` period on the register side and one ``core_clk``
  period into its synchronizer on ``core_clk``. The chip owes the pins only a clean edge.
* In shift and capture each pin is a synchronous reset input of the flops behind it, with
  an input delay of 5 ns, half the test period, and a minimum of 0 after the mean arrival
  of its clock, so its hold check is kept. ``reg_rst_n`` is timed in this way against both
  clocks, because it also resets the core side of the configuration.

The pins also reach the clears of the synchronizer stages in every mode. In func these
paths fall under the bound from the pin. In shift and capture their recovery and removal
are timed against the test clocks, and the ECO put delay cells ahead of the clears to give
removal its margin. Release 1.0 left these checks out in the test modes, and it gave the
paths from the reset pins to the gated outputs two test cycles on a tester rule. Release
1.1 has no path from a reset pin to an output port in shift and capture (see Test).

The func models get these pins wrong. They time each reset pin as a clocked input, so
they take off the clock latency inside the block, which the bound from the pin does not.
On the 1.0 layout they read ``core_rst_n`` 193 ps and ``reg_rst_n`` 99 ps optimistic at
SS, as the slack files that run 032's read-back check writes for both sides show,
including the pins that it leaves out of the comparison. In capture the read-back check
leaves the reset pins out as well, so nothing compares the capture models' reset arcs with
the layout either.

Port buffers and hold
---------------------

Every signal port meets a buffer or a delay cell before any logic, which sign-off checks,
and which held on the 1.0 layout (run 033). Placement puts a ``BUFx2_ASAP7_75t_L`` on each
port (run 020), and later repair resizes these buffers and puts hold cells in front of
some of them. The cones that the ECO copies for the gated outputs drive the same port
buffers. On the 1.0 layout the first cell behind a port is a buffer from ``BUFx2`` to
``BUFx6f`` or one of the hold cells ``HB1xp67`` and ``HB2xp67`` (run 032). The clock ports
drive the roots of their trees, ``scan_en`` drives three buffers of its tree 79 to 86 um
east of the pin, and ``config_wdata[31:28]`` have no load.

The paths from input ports are padded to 17 ps of hold slack at FF on global routes, 7 ps
above the hold margin of the routing stage, because that stage reads both corners in one
session and sees them 5.4 to 6.3 ps better than sign-off does (run 023). In the sign-off
of the 1.0 layout (run 033) the worst hold slack from an input port is +14.6 ps at FF,
from ``initial_vector[27]``. The worst setup slack at SS is +24.1 ps, in func at
``u_adder_tree.g_column[14].pair_register[25]``, and the worst hold slack at FF is
+7.3 ps in every mode, at the SI pin of ``g_group[1].g_bank[1].u_bank.stack[65]``.


Test
====

The block has full scan with eight chains. Chains 0 to 6 run on ``core_clk`` and chain 7
on ``reg_clk``. The kit's scan flop has a QN output only, so every flop inverts, and a
chain of odd length returns its input inverted. The chains are stitched by location after
global placement, with their pins on the west edge. The reset synchronizers are kept off
the chains. In the 1.0 netlist chains 0 and 3 hold 1,675 flops, chains 1, 2, 4, 5 and 6
hold 1,674, and the register chain 306, which makes 12,026 of the 12,030 flops, the other
four being the reset synchronizers (run 032, scan chain report). The ECO of release 1.1
closes each chain over the four flops that 1.1 drops, three on the register chain and one
on a core chain. Its three new flops, the register reset's synchronizer on ``core_clk``
and the flop after it, stay off the chains. Every clock gate takes ``scan_en`` on its SE
pin, so all clocks reach their flops during shift.

.. list-table:: Test pins by mode
   :header-rows: 1
   :widths: 20 12 12 16 40

   * - Pin
     - func
     - shift
     - capture
     - Notes
   * - ``test_mode``
     - 0
     - 1
     - 1
     - Static in every mode. At 1 each reset synchronizer passes its pin straight to
       its domain, and every output is its flop alone.
   * - ``scan_en``
     - 0
     - 1
     - 0 for launch and capture, 1 to unload
     - Switches only at the tester rate and must settle within 5 ns after the mean
       arrival of each clock
   * - ``scan_in``, ``scan_out``
     - idle
     - chain data
     - chain data
     - Half of the chain's clock period in every mode
   * - ``core_rst_n``, ``reg_rst_n``
     - asynchronous resets
     - synchronous resets
     - synchronous resets, released across the at-speed pulses
     - In the test modes each pin acts on its domain at the next edge. ``reg_rst_n``
       also resets the core side of the configuration, through a flop on ``core_clk``.

Test is launch-on-capture, and the chip's test controller must keep to this protocol,
whose reasons are in Propus-BME plan, Test:

#. Change ``test_mode`` only while both resets are asserted, on entering and on leaving
   test, and release the resets after leaving test as at power-up. No mode times a change
   of ``test_mode``, and with both resets low the bypass passes 0 either way.
#. Shift with ``scan_en`` at 1 and both clocks at 10 ns.
#. Drop ``scan_en`` at the tester rate and leave at least one 10 ns cycle before the
   launch pulse.
#. Launch and capture with two pulses of one clock, on ``core_clk`` 909 ps apart, with
   ``scan_en`` at 0 and both resets released. Never pulse both clocks in one capture,
   because the paths between the domains are timed only as asynchronous crossings.
#. Raise ``scan_en`` at the tester rate and shift the result out.

In the test modes no reset pin reaches an output port. A port closes only at the first
edge of its clock after its reset pin falls, and ``initial_ready`` can be high while
``reg_rst_n`` holds the core side of the configuration in reset, so the tester's expected
values follow the flops. Release 1.0 gated the outputs with the reset pins themselves in
these modes and needed the tester to change a reset pin only in a cycle in which it
strobed none of the gated outputs. Release 1.1 has no such rule.

The capture timing models give ``scan_en`` its setup and hold arcs against both clocks,
so the chip can time its test controller against the 5 ns budget. At-speed test covers
the functional paths of the core, because the launch and capture pulses use them. The
register side runs at 10 ns in every mode.


Power and supplies
==================

Power
-----

The testbench's sustained workload gives the activity, and sign-off reads the block's
power from it at TT in func. From release 1.2.1 it reads the steady part of the workload
run, from 964.903 to 2,622.919 ns, which holds 19 blocks at 96 cycles each and no preload,
drain or idle cycle (Propus-BME plan, Release 1.2.1 power at the block rate). There the
block draws 106.3 mW on the 1.2 layout (run 052) and on the 1.3 layout (run 057), and a chip
budget should take that figure. The whole
run, 2,995 ns or 3,290 ``core_clk`` cycles, a third of which is the band's preload at the
start and the drain and idle cycles at the end, averages 92.9 mW (run 049). That average
is what releases 1.0 to 1.2 judged, and their configurations still do.

.. list-table:: Power of the workload before and after the SRAM clock gates
   :header-rows: 1

   * - Part
     - 1.1, whole run
     - 1.2, whole run
     - 1.1, block rate
     - 1.2, block rate (signed off)
   * - SRAMs, the specification's 5 mW each
     - 50.0 mW
     - 50.0 mW
     - 50.0 mW
     - 50.0 mW
   * - SRAM clock pins
     - 29.6 mW
     - 6.5 mW
     - 29.6 mW
     - 8.5 mW
   * - SRAM other pins and leakage
     - 1.7 mW
     - 1.5 mW
     - 1.8 mW
     - 1.6 mW
   * - Clock tree and clock gates
     - 5.4 mW
     - 5.3 mW
     - 6.6 mW
     - 6.5 mW
   * - Registers
     - 14.7 mW
     - 14.6 mW
     - 19.5 mW
     - 19.3 mW
   * - Combinational logic
     - 14.9 mW
     - 14.9 mW
     - 20.3 mW
     - 20.3 mW
   * - Total
     - 116.4 mW
     - 92.9 mW
     - 127.8 mW
     - 106.3 mW
   * - Run
     - 042, 045
     - 047
     - 048
     - 048, 052

The block-rate parts come from run 048, whose window started half a cycle later than the
one above, and run 052 reads the same 106.3 mW over the signed-off window.

In 1.1 every SRAM clock pin toggles on both edges of every cycle and takes 1.345 pJ an
edge, 2.96 mW for each SRAM. From 1.2 an SRAM is clocked only in the cycles in which its
chip enable is high, 21.5 to 22.8% of the whole run and 28 to 30% at the block rate, and
the gates save 23.5 mW of the run's average and 21.5 mW at the block rate. The ten gates
themselves add 0.05 mW, and the leaf buffers they replace took 0.2 mW.

The SRAM share is an estimate. The specification takes each SRAM as 5 mW, its own
estimate for a model that carries no characterized power, and sign-off adds those 5 mW
to every SRAM on top of what the SRAM Liberty gives, which is almost all the clock pin's
internal energy. The address, enable and data pins add 0.013 pJ a transition on the
enable pins only, and the leakage is 128.9 uW for each SRAM. The total power and every
drop figure below rest on this estimate. The leakage of the whole block is 1.37 mW, 1.29 mW
of it in the SRAMs.

Supply pins
-----------

There is one supply pair, VDD and VSS. The grid has M1 and M2 rails, M5 and M6 straps,
and a mesh of M7 and M8 straps every 10.8 um and M9 straps every 21.6 um. The supply pins
are the M9 straps, 20 on each rail, which run north to south over the full height of the
core (y = 2.2 to 111.5 um). Each strap is 1.6 um wide. The VDD straps are centered at
x = 16.16 + 21.6 k um and the VSS straps 3.2 um west of them, at x = 12.96 + 21.6 k um,
for k = 0 to 19 (final layout, run 032). The exact shapes are in the LEF.

The top's grid must join the block on these M9 straps. M8 and M9 inside the outline
belong to the block's mesh, so the top cannot lay its own M8 or M9 straps across the
block. It can continue its M9 straps onto the block's straps at the north and south edges,
which needs its M9 pitch and offset to line up with the block's, or it can drop onto them
from a layer above M9. Every VDD strap and every VSS strap should be joined, because the
IR figures below assume that the current enters at all of them. Note that the block's
analysis feeds each strap along its whole length as an ideal supply (run 033), so a top
that joins the straps only at the north and south edges adds the drop along them to the
block's.

IR drop
-------

The specification allows 3% static drop per rail. Sign-off computes the drop at the power
that it reads, which from release 1.2.1 is the block rate's. There the 1.2 and 1.3 layouts
drop 1.87% (13.1 mV) on VDD and 2.43% (17.0 mV) on VSS, both worst in the top row of the
center channel, at x = 224.6 and 223.6 um (runs 052 and 057). Sign-off takes its percentages of 0.7 V,
so its 3% is 21 mV.

Over the whole run's average, as releases 1.0 to 1.2 judged it, the same layout reads
1.69% (11.8 mV) on VDD and 2.20% (15.4 mV) on VSS at the same places (run 047). The 1.0
layout read 1.76% (12.3 mV) and 2.26% (15.8 mV) at x = 225.2 and 223.6 um (run 033), and
the 1.1 database the same (run 042).

The block's own analysis takes the supply as ideal along its M9 straps. In the chip the
drop of the top's grid to those straps adds to the block's, so the two levels must share
the 3%. At the block rate the block leaves the top 1.13 points (about 7.9 mV) on VDD and
0.57 points (about 4.0 mV) on VSS. For example, a top grid that loses 5 mV on VSS to the
block's pins would take the total over the limit. The block's share must be agreed with
the chip, and the block's grid is then checked against that share rather than the whole
limit.


Known limitations
=================

* **THRESHOLD and WEIGHT writes wait while core_clk is stopped.** While ``core_clk`` is
  stopped, in a reset or out of one, such a write is acknowledged only if no update is in
  progress and no register reset has come since the clock stopped, and the update it starts
  then waits for the clock. Any other THRESHOLD or WEIGHT write waits until ``core_clk`` runs again, and the
  requester holds the port until it is acknowledged. Reads and the other writes are
  acknowledged as usual. Software should not write these registers while ``core_clk`` may
  be stopped, and a bus bridge with a time-out must allow for the wait.
* **Typical-only SRAM timing.** The SRAM model has a typical view only. It is derated by
  10% at both corners, so its 218 ps read becomes 240 ps and its 50 ps setup and hold
  become 55 ps. Every timing figure through an SRAM is an estimate.
* **Estimated SRAM power.** Each SRAM counts as 5 mW from the specification plus its
  Liberty's figures, mostly the clock pin's energy in the cycles it is clocked: 1.0 mW at
  the block rate and 0.8 mW over the whole workload run of release 1.2 (3.1 mW in 1.1), so
  power and IR results are estimates (see Power).
* **Power of one workload.** Sign-off reads power and drop over 19 blocks of one block
  row of the workload run, most with vectors near the scene's motion and the rest random.
  Other picture content changes the SRAM duty and the logic's activity. The activity comes
  from a run without cell delays, so glitch power is left out.
* **Layer RC requirement open.** Both targets of the specification's layer RC
  requirement are missed on the 1.0 layout. Only 64.0% of the routed nets over 20 um
  have an estimated capacitance within 10% of extraction, against 90%, and 10 of the 500
  worst setup ends lie more than 20 ps from their extracted slack, the worst by 31.0 ps
  (run 032). Both stand as open items of sign-off with their figures and causes
  (Propus-BME plan, Layer RC), and they are why the block is not signed off. The stage
  margin requirement holds (run 032). On the 1.1 database the figures are 63.5% and 10
  ends, the worst by 31.4 ps, and on the 1.2 and 1.3 databases 63.8% and 11 ends, the
  worst by 30.7 ps, and the stage margins hold (runs 042, 048 and 057). Sign-off times the
  block on extraction, so the misses affect only how far the estimates before routing can
  be trusted.
* **Reset assertion crossing not verified.** The assertion of each reset reaches the
  synchronous resets at once through its synchronizer's clear. Sign-off's crossing check
  lists this path under the scheme "other", which it accepts on its written reason alone
  and does not verify. The reason is that a flop that samples the change may be unsettled
  for one cycle and takes its reset value at the next edge while the reset is held, and
  that every ready, valid and acknowledge port is held low by the synchronized reset
  meanwhile, while release is synchronous. Nothing else checks it. The flop after the
  register reset's synchronizer on ``core_clk`` samples the assertion too, and it alone
  closes ``initial_ready``, gates ``initial_valid`` into the sequencer and resets the
  core's copy. It has about one ``core_clk`` period, less its longest path, to settle
  before its loads take its value, and no figure for its failure rate is computed.
* **Reset-domain crossings rest on reasoning.** Sign-off's crossing checks look at clock
  domains, not at reset domains. Within ``core_clk`` the core's copy of the thresholds
  and weights is reset by the register reset and read by the compare unit, which is under
  the core reset, and the two synchronized register resets meet in the handshake. Why
  this is safe is argued in Propus-BME plan, Configuration handshake. A register reset
  changes the copy only while ``initial_ready`` is low, a block in flight holds its own
  weights, a core reset leaves the copy alone, and the handshake's release phases make
  each side wait for the other's real level. Sign-off does not judge this argument.
* **Request gate path not timed.** At a register reset the request into the core side
  closes through the clear of the register side's reset synchronizer, which the pin drives.
  The timer follows no clear arc, so neither sign-off nor the constraints time this path
  inside the block. Its margin, read in a scratch layout session, is given in Propus-BME
  plan, Configuration handshake.
* **Reset pins outside the views check in func.** The read-back check of the views
  leaves ``core_rst_n`` and ``reg_rst_n`` out of its comparison in func, where the models
  cannot carry their constraints and read them optimistic (see Reset pins). In capture
  the 1.1 models agree with the layout on every reset-pin check (run 042). The chip must
  time these pins in func by the constraints in Reset pins or the SDC views.
* **No fetch-order check.** The engine trusts the fetch unit's order and does not flag a
  band that breaks it.
