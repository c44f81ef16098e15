====================
Propus-BME interface
====================

The fetch unit feeds Propus-BME with tiles of the search band and with initial vectors,
and the interpolator takes the refined vectors. These three streams are valid/ready
ports on ``core_clk``. A request/acknowledge register port on ``reg_clk`` sets the
weights and thresholds. The algorithm, the memory organization and the reasons behind
the rules below are in Propus-BME plan.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - 1.1 GHz (909 ps) in func, 100 MHz in shift and capture
   * - ``reg_clk``
     - in
     - 1
     -
     - 100 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``fill_valid``
     - in
     - 1
     - core
     - A tile fill is offered
   * - ``fill_ready``
     - out
     - 1
     - core
     - The engine can take a fill at this edge
   * - ``fill_frame``
     - in
     - 1
     - core
     - 0 for the previous frame, 1 for the next frame
   * - ``fill_column``
     - in
     - 4
     - core
     - Band tile column tx, 0 to 15, in natural coordinates
   * - ``fill_row``
     - in
     - 5
     - core
     - Band tile row ty, 0 to 19 (20 to 31 are taken and dropped)
   * - ``fill_data``
     - in
     - 256
     - core
     - The tile's 32 pixels (see Tile fill)
   * - ``initial_valid``
     - in
     - 1
     - core
     - An initial vector is offered
   * - ``initial_ready``
     - out
     - 1
     - core
     - The engine can take a vector at this edge
   * - ``initial_vector``
     - in
     - 40
     - core
     - Initial vector and block position (see Initial vector)
   * - ``refined_valid``
     - out
     - 1
     - core
     - A refined vector is offered
   * - ``refined_ready``
     - in
     - 1
     - core
     - The interpolator can take it at this edge
   * - ``refined_vector``
     - out
     - 64
     - core
     - Refined vector, cost and flags (see Refined vector)
   * - ``config_req``
     - in
     - 1
     - reg
     - Register access request, held until acknowledged
   * - ``config_write``
     - in
     - 1
     - reg
     - 1 for a write, 0 for a read
   * - ``config_addr``
     - in
     - 12
     - reg
     - Byte address
   * - ``config_wdata``
     - in
     - 32
     - reg
     - Write data
   * - ``config_ack``
     - out
     - 1
     - reg
     - One-cycle acknowledge
   * - ``config_rdata``
     - out
     - 32
     - reg
     - Read data while ``config_ack`` acknowledges a read, and 0 otherwise, a write's
       acknowledge included
   * - ``scan_en``
     - in
     - 1
     -
     - Scan enable, 1 to shift the chains, switched only at the tester rate
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in shift and capture, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - core, reg
     - Chain inputs, chains 0 to 6 on ``core_clk`` and chain 7 on ``reg_clk``
   * - ``scan_out``
     - out
     - 8
     - core, reg
     - Chain outputs (0 in the RTL, driven by the stitched chains in the netlist)

Every functional output is a flop. In func the ready, valid and acknowledge outputs and the read
data are their flop ANDed with the second stage of their domain's reset synchronizer, and
``initial_ready`` also with the register reset as the core side of the configuration takes it
(see Resets). In shift and capture ``test_mode`` opens these gates, so every output is its flop
alone. The outputs leave reset low.


Transfers
=========

A transfer takes place at a rising edge of ``core_clk`` at which valid and ready are both
1 at the ports. A sender holds valid and its data until the transfer. The engine's ready
outputs never depend on the valid inputs in the same cycle, and ``initial_ready`` can
fall without a transfer (see Timing). ``refined_valid`` stays high, with
``refined_vector`` unchanged, from the cycle it rises until the transfer, unless a core
reset intervenes.


Initial vector
==============

.. list-table:: ``initial_vector[39:0]``
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 10:0
     - vx, initial vector x in pixels, two's complement, positive to the right
   * - 21:11
     - vy, initial vector y in pixels, two's complement, positive downward
   * - 30:22
     - bx, block column (0 to 479). Only bx mod 8 is used, as the block's place in the
       band. Values 480 to 511 are treated alike.
   * - 39:31
     - by, block row (0 to 269). It is carried to the result and not used otherwise.

For example, the vector (+10, -6) of block (51, 20) is ``40'h0A_0CFF_D00A``. Block 51
sits at band column 16 x (51 mod 8) = 48.


Refined vector
==============

.. list-table:: ``refined_vector[63:0]``
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 10:0
     - Refined x, 2 (hx + ox), two's complement
   * - 21:11
     - Refined y, 2 (hy + oy), two's complement
   * - 30:22
     - bx as received
   * - 39:31
     - by as received
   * - 56:40
     - Cost, SBAD plus the weight of the chosen location, unsigned
   * - 58:57
     - Motion class of the block, 0 low, 1 intermediate, 2 high
   * - 61:59
     - Ring of the chosen location, max(\|ox\|, \|oy\|), 0 to 4
   * - 62
     - x clamped, set when \|hx\| before clamping exceeds 44
   * - 63
     - y clamped, set when \|hy\| before clamping exceeds 28

Here hx and hy are vx and vy halved with rounding toward zero and clamped to ±44 and
±28, (ox, oy) is the chosen spiral offset, and the class uses the thresholds against
\|vx\| + \|vy\| of the received vector. The chosen location is the first in spiral order
with the lowest cost. The computation itself is given in Propus-BME plan, Section
Function.

Continuing the example, the block is in class 1 (L1 = 16). If spiral location 9, offset
(2, -1), wins with an SBAD of 1234, the result is refined (14, -8), cost 3234, class 1,
ring 2, no clamp, which is ``64'h120C_A20A_0CFF_C00E``.


Tile fill
=========

A fill writes one tile of the band of one frame. The fill with frame f, column tx, row
ty and data D sets band position (line 4ty + i, column 8tx + j) of frame f to pixel
p = 8i + j of D, for lines i = 0 to 3 and columns j = 0 to 7.

.. list-table:: ``fill_data[255:0]``
   :header-rows: 1

   * - Tile line i
     - Bits
     - Column j within the line
   * - 0
     - 63:0
     - bits 8j + 7 to 8j
   * - 1
     - 127:64
     - bits 64 + 8j + 7 to 64 + 8j
   * - 2
     - 191:128
     - bits 128 + 8j + 7 to 128 + 8j
   * - 3
     - 255:192
     - bits 192 + 8j + 7 to 192 + 8j

Band column x holds the frame columns equal to x modulo 128, and band line 0 is the
frame line 32 above the top of the current block row (frame line 16 by - 32). Fills
always use natural coordinates for both frames. The engine mirrors next-frame tiles
internally, and nothing of that is visible at the port. What the fetch unit writes for
band positions outside the picture is its own choice, because the engine treats every
band position alike.

A fill with ``fill_row`` 20 to 31 is taken like any other and never written.


Registers
=========

The register port decodes all 12 address bits. Unmapped addresses read 0 and ignore
writes, and bits outside the listed fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 42 20

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ID
     - RO
     - [31:0] constant
     - 0x424D_4501
   * - 0x004
     - STATUS
     - RO
     - [0] update_pending, [1] core_configured
     - 0x0000_0002
   * - 0x008
     - THRESHOLD
     - RW
     - [11:0] T_low, [27:16] T_high
     - 0x0013_0003 (T_low 3, T_high 19)
   * - 0x010 + 4 (5c + r)
     - WEIGHT_c_r
     - RW
     - [15:0] weight of class c (0 to 2) at ring r (0 to 4)
     - see the table below

update_pending reads 1 from the acknowledge of a THRESHOLD or WEIGHT write up to and
including the edge at which the register side sees the core's acknowledge of the copy that
contains the value, and 0 from the next edge on. In RTL simulation that edge comes at most 4
``reg_clk`` plus 4 ``core_clk`` cycles after the write's acknowledge, and at the func clocks
the first read that returns 0 is seen 5 ``reg_clk`` edges after it (run 060). It reads
0 from the end of a register reset on, because a register reset returns the core's copy to
the defaults too (see Resets for a clock stopped during the reset). core_configured always
reads 1, because the core's copy holds a complete set of values at all times. It is kept so
that software written for release 1.0, which waits for it after a reset, runs unchanged. With
nothing being written, STATUS therefore reads 0x0000_0002 at every access, the first one
after either reset included.

.. list-table:: WEIGHT registers and their reset values
   :header-rows: 1

   * - Class
     - Ring 0
     - Ring 1
     - Ring 2
     - Ring 3
     - Ring 4
   * - 0
     - 0x010: 0
     - 0x014: 1000 (0x3E8)
     - 0x018: 2500 (0x9C4)
     - 0x01C: 4000 (0xFA0)
     - 0x020: 5500 (0x157C)
   * - 1
     - 0x024: 0
     - 0x028: 1000 (0x3E8)
     - 0x02C: 2000 (0x7D0)
     - 0x030: 3000 (0xBB8)
     - 0x034: 4000 (0xFA0)
   * - 2
     - 0x038: 0
     - 0x03C: 0
     - 0x040: 500 (0x1F4)
     - 0x044: 1000 (0x3E8)
     - 0x048: 1500 (0x5DC)

The weight defaults are Table I, and the threshold defaults come from equation (5), of
"An Adaptive Bilateral Motion Estimation Algorithm and its Hardware Architecture",
Section II. No order between T_low and T_high is enforced. The class rule is applied as
written (class 0 below T_low, else class 1 below T_high, else class 2).

Register port protocol
----------------------

The requester raises ``config_req`` with ``config_write``, ``config_addr`` and
``config_wdata`` and holds them until it samples ``config_ack`` high at a ``reg_clk``
edge. That edge completes the access, and there the requester may drop the request or
present the next one. The engine sees a new request at an edge where ``config_req`` is 1
and ``config_ack`` is 0, so back-to-back accesses take two cycles each at best.

.. list-table:: A read of any address
   :header-rows: 1
   :widths: 14 43 43

   * - Edge
     - Requester
     - Engine
   * - n
     - Request on the port since before n
     - Sees the request and raises ``config_ack`` with ``config_rdata``
   * - n + 1
     - Samples ``config_ack`` = 1, access complete, next request presented
     - Drops ``config_ack``. The request it samples here is not a new one.
   * - n + 2
     -
     - Sees the next request

A read returns the register-side value, so a weight reads back as written even before
the core has copied it. A write to ID, STATUS or an unmapped address is acknowledged in
the same way and has no effect.

A write to THRESHOLD or WEIGHT is acknowledged in the same way when no core update is
in progress. The register takes the new value at the edge that raises ``config_ack``,
and the write starts a core update. While an update is in progress, a further THRESHOLD or
WEIGHT write is not acknowledged until the update has completed. In RTL simulation, a
THRESHOLD or WEIGHT write that waits for an update is acknowledged more than 6 ``reg_clk``
plus 4 ``core_clk`` cycles and at most 8 ``reg_clk`` plus 7 ``core_clk`` cycles after the
write before it, which is 8 ``reg_clk`` cycles at the func clocks and 25 to 33 when
``core_clk`` runs at a quarter of ``reg_clk`` (run 060). An update also
completes while the core is held in reset, so only a stopped ``core_clk`` holds it up. Reads
and the other writes are never delayed, by an update or by the core.

Updates
-------

The core works from its own copy of the thresholds and weights. It takes a copy of all
of them at once, in a cycle in which it accepts no vector, whenever the register side
asks for one, which happens after every accepted THRESHOLD or WEIGHT write, and once after
a register reset. That one copies the defaults over the defaults, because a register reset
returns both the registers and the core's copy to them, and it is there only to bring the two
sides of the handshake into step. A core reset leaves both as they are. Each block takes its class and
its five ring weights from the core's copy at its acceptance, and it keeps them to the
end.


Timing
======

Latency
-------

Edges are counted from E0, the edge at which the engine takes the initial vector.
``refined_valid`` rises just after E108. With the output queue empty and
``refined_ready`` high, the transfer is at E109, so the latency is exactly 109 cycles.
Results leave in the order in which their vectors were taken. At most two results wait
at the output, and a result is never dropped except by a core reset.

Throughput
----------

The engine takes at most one vector per 96 cycles. Within a block row it takes one block
per at most 106 cycles in the steady state, provided that the fetch unit keeps the rules
under Fetch unit obligations and sends each block's fills after the previous vector with
the frames alternating, that ``refined_ready`` stays high, and that no register is
written.

initial_ready
-------------

``initial_ready`` is a flop. It is high at an edge if and only if, after the edge
before, all of the following hold:

* the last vector was taken at least 96 edges before this one, or none has been taken
  since the core reset,
* the results waiting at the output plus the blocks taken whose result has not yet
  reached the output are fewer than two,
* no fill is in the engine's fill path, counting one taken at the edge before (a fill
  with ``fill_row`` 20 to 31 need not count),
* no configuration copy is wanted,
* the core is out of reset.

The port is the flop ANDed with the core reset and with the register reset as the core side
takes it (see Resets), so it is also low while the core side of the configuration is in
reset. A vector offered then is not taken, and the flop's rules go on as if none had been
offered.

It thus falls after every vector taken, after every fill taken, when two results are
outstanding, when a copy is wanted, and at a core reset. Without configuration traffic
and while no block is between its E0 and its E98, its value is predictable cycle by cycle,
also after a core reset, because the fill path then empties at the times given under
fill_ready. While a block searches, a fill's wait depends on the block's bank reads. A
copy is wanted at a time set by the synchronizers between the clocks, so around a register
write a testbench must allow ``initial_ready`` to be low for a cycle or two more than the
other rules give.

fill_ready
----------

``fill_ready`` is a flop. A fill passes through a one-entry fill register into the
two-entry write queue of its frame, and a queue head is written when its bank is not
being read by the search.

* A fill in the register leaves for its queue at the first edge at which the queue has
  room and the fill is not held. With no block between its E0 and its E98, a queue head
  is written at the edge after it enters its queue, so a fill taken at edge T has left
  the fill path after T + 2, and ``initial_ready`` can be high at T + 3 (run 060). While a
  block searches, the wait depends on its bank reads.
* ``fill_ready`` is high at an edge if the register was empty after the edge before, or
  if its fill leaves at this edge and no vector was taken at the edge before, and low
  otherwise (run 060). With nothing held and the queues draining, the port therefore
  takes one fill per cycle except at the edge after a vector is taken.
* A fill is held when its natural tile column tx lies in the range of a taken block
  whose search has not ended. For a block with b = bx mod 8 the range is the columns
  with (tx - 2b + 6) mod 16 < 14, which is tile columns 2b - 6 to 2b + 7 modulo 16, in
  both frames and for every row. The hold lasts from the block's E0 up to and including
  its E98, its last bank read. A held fill therefore leaves at E99 at the earliest, and
  when its queue has room then, ``fill_ready`` is high again by E100.

For example, while a block with bx mod 8 = 3 is searching, fills into tile columns 0 to
13 are held and fills into columns 14 and 15 pass. With bx mod 8 = 0 the held columns are
10 to 15 and 0 to 7.

refined_valid
-------------

``refined_valid`` is high while a result waits at the output, and ``refined_vector`` is
the oldest one. After a transfer the next result, if there is one, is offered from the
same edge on.

config_ack
----------

``config_ack`` is high for exactly one ``reg_clk`` cycle per access, as given under
Register port protocol, and it is low during a register reset (see Resets). It never
waits on the core's reset.


What a block sees
=================

A block sees in the band every fill taken at an edge strictly before its E0, and no fill
taken at E0 or later. The band is correct only where the fetch unit has kept the rules
under Fetch unit obligations.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A fill and a search read on one bank in one step
     - The read wins and the fill waits in its queue. Both groups read the same banks
       in every step, so the fills of both frames into that bank wait. The wait is
       invisible at the ports except through ``fill_ready``.
   * - A fill into a tile column that a taken block can still read
     - The fill waits in the fill register with ``fill_ready`` low, by the rule under
       fill_ready, and the block does not see it.
   * - Two fills to the same tile of one frame
     - They are written in order of acceptance, and the later one wins. A block taken
       between them sees the earlier one.
   * - Fills of the two frames
     - Each frame's fills are written in order. The order between the frames is free,
       because they go to different banks.
   * - A vector while fills are still in the fill path
     - ``initial_ready`` is low until every fill taken before has been written, and the
       block then sees all of them.
   * - A fill and a vector at the same edge
     - Both are taken, and the block does not see the fill. If the fill's column is in
       the block's range it is held until the block's E98. ``initial_ready`` is low at
       the next edge, and ``fill_ready`` is low at the next edge, unless the fill has
       ``fill_row`` 20 to 31.
   * - Register writes while blocks run
     - Each block uses one consistent set of thresholds and weights, the core's copy at
       its E0. A block taken before a write is acknowledged uses an older set. A block
       taken after STATUS has read update_pending = 0 following the write uses that
       write's values or later ones. A block in between may use either, never a mix.
   * - A core copy and a vector
     - Never at the same edge. The copy takes place only in a cycle in which
       ``initial_ready`` is low.
   * - A THRESHOLD or WEIGHT write while an update is in progress
     - The acknowledge is delayed until the update has completed. The write then takes
       effect and starts another update.
   * - An access to an unmapped address
     - A read returns 0 and a write is ignored, each acknowledged at once.
   * - A fill with ``fill_row`` 20 to 31
     - Taken and never written, so the band is unchanged. Whether such a fill is held
       by the column rule, and whether it lowers ``initial_ready`` at the next edge, is
       free, so a testbench checks only the band.
   * - A vector whose half vector exceeds ±44 or ±28
     - The half vector is clamped and the flag in bit 62 or 63 is set.
   * - Two results while ``refined_ready`` is low
     - Both wait at the output, and ``initial_ready`` stays low until one has left.
   * - Any transfer while its domain is in reset
     - None takes place (see Resets).


Resets
======

There are three reset synchronizers, each with asynchronous assertion and release on the
second clock edge after its pin rises. ``core_rst_n`` has one on ``core_clk`` for the core.
``reg_rst_n`` has one on ``reg_clk`` for the register side and one on ``core_clk`` for the
core side of the configuration, which is the handshake's core half and the core's copy of
the thresholds and weights. The ports of the core and of the register side drop as soon as
their synchronizer asserts, without waiting for a clock edge, so no transfer takes place at
any edge while the logic behind them is in reset. A reset ends at the edge R at which its
synchronizer is released, which in simulation is the second rising edge of its clock after
the pin rises. We write R for the core reset and Rr for the register reset on ``reg_clk``.

The core side of the configuration takes the register reset through one more flop, so that
the vector port, the sequencer and the core's copy all see it at the same edge. It enters
reset at the first ``core_clk`` edge after ``reg_rst_n`` falls, takes its reset values at the
second, and leaves reset at Rc, the third ``core_clk`` edge after the pin rises. A vector
may still be taken at the first of these edges. From the next edge up to and including Rc,
``initial_ready`` is low.

A clock may be stopped while its reset is asserted. The logic behind it then takes its
reset at the clock's first edges after it starts again, because the synchronizer holds the
reset until two edges after the pin has risen. ``core_clk`` may also be stopped, low, while
the core is out of reset. The core then holds its state and goes on from it when the clock
returns, and the register port waits only as given below for a stopped ``core_clk``.

Core reset alone
----------------

* Blocks in flight, fills in the fill path and results at the output are dropped, and
  no refined vector is sent for them.
* The band contents are undefined afterwards. The fetch unit must reload the band before
  the next vector.
* The thresholds and weights, on the register side and in the core's copy, keep their
  values, and the configuration handshake runs on. An update that is in progress
  completes during the reset.
* ``fill_ready`` is low at R and R + 1 and rises at R + 2. ``initial_ready`` does the same
  unless a copy is wanted at that time. A fill or a vector offered in the first cycle after
  R is taken at R + 2, and a block taken then uses the core's copy as it stands.
* ``refined_valid`` is low until a new block finishes.
* The register port keeps working and never waits on the core reset. Reads, and
  THRESHOLD and WEIGHT writes, are acknowledged as without the reset.

Register reset alone
--------------------

* THRESHOLD and the WEIGHT registers return to their reset values by the second
  ``reg_clk`` edge after the pin falls, and the core's copy by the second ``core_clk``
  edge. update_pending reads 0.
* A vector offered in the first ``core_clk`` cycle after Rc is taken at Rc + 1 if the
  other rules allow, and its block runs with the defaults. A block taken at the first edge
  after the pin falls runs with the values from before the reset.
* Blocks in flight finish with the weights they carry. Fills, results and
  ``refined_valid`` run on.
* ``config_ack`` is low up to and including Rr. A read, or a write to ID, STATUS or an
  unmapped address, offered in the first cycle after Rr is seen at Rr + 1, the edge that
  raises ``config_ack``. STATUS reads 0x0000_0002 and every WEIGHT register reads its
  default in that access.
* The two sides may leave reset far apart, or with one clock stopped, so after Rr the
  register side first waits until it sees the core side's acknowledge low and then sends
  the defaults to the core once, as an update. A THRESHOLD or WEIGHT write waits until that
  update has completed. Offered in the first cycle after Rr, it is seen at Rr + 11, the
  edge that raises ``config_ack``, in simulation at the func clocks, and later when
  ``core_clk`` is slower. Reads and other writes never wait. The update changes nothing in
  the core, so update_pending reads 0 throughout, and ``initial_ready`` is low
  for a cycle or two around its copy.
* An update in progress at the reset is abandoned, and an acknowledge from before the reset
  is never taken for a new request, at any ratio of the two clocks. The core never copies
  the abandoned update, however short the pulse on ``reg_rst_n``, also when no ``reg_clk``
  edge falls inside it.

Both resets, as at power-up, leave the block with the defaults on both sides and no
update pending once the register side's update of the defaults has completed. While
``core_clk`` is stopped, reads and writes to other addresses are acknowledged as usual. A
THRESHOLD or WEIGHT write is acknowledged and starts an update if none is in progress and
no register reset has come since ``core_clk`` stopped, and otherwise waits until
``core_clk`` runs again. If ``reg_clk`` is stopped through a register reset while
``core_clk`` runs, the core side leaves reset at Rc with the defaults and keeps them, and
the register side takes its reset and makes its update of the defaults once ``reg_clk``
runs again.

In shift and capture ``test_mode`` bypasses the synchronizers and opens the port gates. Each
reset pin then acts at the clock edges as a synchronous reset, and every output follows its
flop, so ``initial_ready`` can be high while ``reg_rst_n`` holds the core side in reset.

Changes from release 1.0
------------------------

* In shift and capture the outputs no longer pass through a reset gate, so in those modes
  no path runs from a reset pin to an output port.
* The core side of the configuration is reset by the register reset, through its own
  synchronizer on ``core_clk``, and no longer by the core reset. In release 1.0 a core
  reset returned the core's copy to the defaults and the register side then sent a copy,
  so ``initial_ready`` waited for it. A register reset also sent the defaults by a copy,
  and ``config_ack`` stayed low until that copy had completed, which hung the register
  port while the core was held in reset.
* STATUS core_configured always reads 1, and update_pending is 0 after a register reset.
  In release 1.0 both changed around each reset's copy, and a core reset was followed by a
  copy too.
* ``initial_ready`` is low through a register reset until Rc, and the sequencer takes no
  vector then.
* After a register reset only THRESHOLD and WEIGHT writes wait for the update of the
  defaults. In release 1.0 every access waited for it, also while the core was held in
  reset.
* Release 1.0 needed ``core_clk`` to run at least four times as fast as ``reg_clk`` at a
  register reset. Release 1.1 has no such rule, and either clock may be stopped during a
  reset.


Changes from release 1.1
------------------------

Release 1.2 gates the clock of each SRAM with its bank's chip enable to save power. Nothing
at the ports, in the registers, in the latency or in the throughput changes, and every rule
above holds for it as for release 1.1.
Release 1.2.1 is the same design, signed off again with its power read at the block rate.
Release 1.3 gates the configuration request into the core side with the register side's
reset synchronizer, so the rules under Register reset alone hold for a pulse of any length
on ``reg_rst_n`` and with ``reg_clk`` stopped. Nothing else changes.

Fetch unit obligations
======================

The engine relies on the fetch unit for the band contents. A block at b = bx mod 8 reads
the natural tile columns 2b - 6 to 2b + 7 (modulo 16) of both frames, all 20 tile rows,
and the next block along the row needs two more, columns 2b + 8 and 2b + 9.

* **Band preload.** Before the first vector of a block row, the band of both frames must
  hold every tile that the row's first block can read. That is 14 tile columns of 20
  tiles for each frame, 560 fills. Filling the whole band, 640 fills, also serves.
* **Columns of block m.** Block m's two new tile columns (2b + 6 and 2b + 7 for its b),
  all rows of both frames, are sent after vector m - 2 has been taken and before vector
  m is offered. To keep the rate, they are sent after vector m - 1 has been taken, with
  the frames alternating tile by tile. Sent between vectors m - 2 and m - 1, they are
  taken but held in the fill register while block m - 2 searches, and ``initial_ready``
  stays low until they are written, which delays vector m - 1. Blocks then come 180
  cycles apart, 6.1 M blocks/s, whatever the vectors (bench run ``fill_hold``, run 027).
* **Row reload.** The reload for a new block row starts only after the row's last vector
  has been taken. Fills into columns that taken blocks still read are held by the
  engine.
* **After a core reset**, the band is reloaded as for a new row.

The engine does not detect a broken rule, and it computes on whatever the band holds.

* Columns of block m sent before vector m - 2 is taken overwrite columns 2b - 10 and
  2b - 9, which block m - 2 reads when its \|hx\| is 29 or more (its previous-frame
  window for positive hx, its next-frame window for negative hx). Such a block returns a
  wrong result without any flag.
* Columns of block m sent after vector m is taken are held while block m searches, so
  block m reads the old tiles of those columns, again when \|hx\| is 29 or more.
* A row reload started before the row's last vector gives every block of the row not
  yet taken a band mixed from two rows, whatever its vector.
* A missing preload leaves the block to search stale or undefined tiles.

The testbench's fetch model must keep these rules and check them with assertions.


Port timing
===========

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - Tile fill (``fill_*``)
     - ``core_clk``
     - 410 ps
     - 360 ps (``fill_ready``)
   * - Initial vectors (``initial_*``)
     - ``core_clk``
     - 450 ps
     - 360 ps (``initial_ready``)
   * - Refined vectors (``refined_*``)
     - ``core_clk``
     - 450 ps (``refined_ready``)
     - 360 ps
   * - Register port (``config_*``)
     - ``reg_clk``
     - 5 ns
     - 5 ns
   * - Scan (``scan_in``, ``scan_out``)
     - chain clock
     - 50% of the period
     - 50% of the period

A handshake signal that runs against its interface's direction takes the interface's
opposite figure. In shift and capture the functional core ports and the reset pins take 50%
of the 10 ns period, ``reg_rst_n`` against both clocks, and in capture ``scan_en`` takes 50%
against each clock. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output is loaded with 5 fF.
