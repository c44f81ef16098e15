===============
Propus-BME plan
===============

Propus-BME is the bilateral motion-estimation refinement engine of the frame-rate
up-converter. For each 16x16 block it takes the initial vector from the true-motion
estimator, searches the 81 locations of a ±4-pixel spiral around it in the previous and
the next frame at once, and returns the location with the lowest weighted sum of
bilateral absolute differences. The engine is one flat level, ``propus_bme``, on ASAP7
with ten ``fakeram7_64x256`` macros. It runs on ``core_clk`` at 1.1 GHz (909 ps), and
its register port runs on ``reg_clk`` at 100 MHz. What is seen at the ports and
registers is specified in the companion document, Propus-BME interface.

The algorithm is the one of "An Adaptive Bilateral Motion Estimation Algorithm and its
Hardware Architecture" (Section II). The array and aligners follow Section III of the
same paper, but the memory is organized afresh around single-port banks, so the
addressing below is our own.


Function
========

Bilateral search
----------------

We interpolate the frame halfway between the previous frame P and the next frame N.
The initial vector (vx, vy) is halved with rounding toward zero to (hx, hy), so that
both windows move by the same whole number of pixels. For the spiral offset (ox, oy)
the previous-frame window is taken at minus (h + o) from the block and the next-frame
window at plus (h + o), and each location costs

.. math::

   \mathrm{SBAD}(o) = \sum_{r=0}^{15}\sum_{c=0}^{15}
   \left| P(32 + r - h_y - o_y,\; X_0 + c - h_x - o_x)
        - N(32 + r + h_y + o_y,\; X_0 + c + h_x + o_x) \right|

.. math::

   \mathrm{WSBAD}(o) = \mathrm{SBAD}(o) + W(\mathit{class}, \mathit{ring}(o))

P(y, x) and N(y, x) are band positions (line y, column x modulo 128), and
X0 = 16 (bx mod 8) is the block's column in the band. This is the WSBAD criterion of
Section II, equations (1) to (4), of that paper.

Spiral and rings
----------------

The search starts at offset (0, 0) and makes 80 unit moves in legs of growing length,
R1 D1 L2 U2 R3 D3 L4 U4 R5 D5 L6 U6 R7 D7 L8 U8 R8. A move R raises ox by one and D
raises oy by one, while L and U lower them. Ring n holds the locations with
max(\|ox\|, \|oy\|) = n, and the spiral finishes each ring before it enters the next.

.. list-table::
   :header-rows: 1

   * - Ring
     - Locations
     - Spiral indices
     - Name in the paper
   * - 0
     - 1
     - 0
     - Center
   * - 1
     - 8
     - 1 to 8
     - SD1
   * - 2
     - 16
     - 9 to 24
     - SD2
   * - 3
     - 24
     - 25 to 48
     - SD3
   * - 4
     - 32
     - 49 to 80
     - SD4

The first locations are (0, 0), (1, 0), (1, 1), (0, 1), (-1, 1), (-1, 0), (-1, -1),
(0, -1), (1, -1) and (2, -1), and the last one is (4, -4).

Motion classes and weights
--------------------------

The motion class comes from the L1 norm of the received vector, L1 = \|vx\| + \|vy\|.
A block is in class 0 (low motion) when L1 < T_low, in class 1 (intermediate) when
T_low <= L1 < T_high, and in class 2 (high motion) otherwise. The thresholds reset to
T_low = 3 and T_high = 19, from equation (5), and the weights reset to Table I of
Section II of the paper:

.. list-table::
   :header-rows: 1

   * - Class
     - Ring 0
     - Ring 1
     - Ring 2
     - Ring 3
     - Ring 4
   * - 0, low
     - 0
     - 1000
     - 2500
     - 4000
     - 5500
   * - 1, intermediate
     - 0
     - 1000
     - 2000
     - 3000
     - 4000
   * - 2, high
     - 0
     - 0
     - 500
     - 1000
     - 1500

The weights grow toward the outer rings to keep the result near the true-motion vector,
and a fast block gets smaller weights because its initial vector is less certain. All
seventeen values are registers on the register port.

Result
------

The compare unit keeps the first location in spiral order that has the lowest WSBAD.
It replaces the running minimum only on a strictly lower cost, so a tie goes to the
earlier, inner location. The refined vector is 2(h + o) in each component. An odd
initial component therefore loses one pixel toward zero.

For example, an initial vector (+7, +3) gives h = (3, 1) and L1 = 10, so the block is in
class 1. If location 2 at offset (1, 1) wins, the refined vector is (8, 4) and its cost
is the SBAD of that location plus 1000. With the same block, an initial vector (-7, +3)
gives h = (-3, 1), and a win at the center returns (-6, 2).

Clamping
--------

The half vector is clamped to ±44 across and ±28 down, and the result carries a flag for
each clamped component. These limits come from the band. Across, a window then spans
band columns X0 - 48 to X0 + 63, which is 112 columns or 14 tile columns, and the other
two tile columns of the 128-column band are free to take the next block's fill. Down, it
spans lines 32 - 28 - 4 = 0 to 32 + 15 + 28 + 4 = 79, exactly the 80 lines of the band.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 62 10 10

   * - Unit
     - Job
     - Cells each
     - Cells in all
   * - ``bme_fill``
     - Fill port register, next-frame mirroring, one two-entry write queue per frame
     - 1,500
     - 1,500
   * - ``bme_bank`` (x10)
     - SRAM wrapper with its address, enable and write registers
     - 300
     - 3,000
   * - ``bme_aligner`` (x2)
     - Per-bank tile stacks with tags, line or column select, vertical rotate,
       horizontal shift, output register (one per frame)
     - 3,500
     - 7,000
   * - ``bme_pe_array``
     - 16 rows by 16 columns of elements, each with one pixel of each window, and the
       replicated direction selects
     - 22,000
     - 22,000
   * - ``bme_adder_tree``
     - Sum of the 256 absolute differences in four register stages, each column first
     - 7,000
     - 7,000
   * - ``bme_compare``
     - Motion class, ring weight, running minimum, result register
     - 600
     - 600
   * - ``bme_sequencer``
     - Input register, window base, spiral steps, per-bank addresses and tags, read and
       write slots, fill hold, ``initial_ready``, output queue
     - 900
     - 900
   * - ``bme_config``
     - Register port on ``reg_clk``, held threshold and weight registers, request side
       of the configuration handshake, and on ``core_clk`` the core's shadow copy
       (``bme_config_core``)
     - 1,000
     - 1,000
   * - Wrappers
     - Clock gate, two-flop synchronizer, reset synchronizer, SRAM
     - small
     - small

The table sums to about 43,000 cells. Hold buffers on the SRAM inputs, timing repair and
the buffering of the adder tree bring the planned size to about 53,000 cells, of which
about 11,000 are flops (4,096 pixel registers in the array and 2,560 bits of tile stack
among them). The count is an outcome of the design and is corrected at the first
synthesis. The design is neither padded nor cut to meet a figure.

The first synthesis of the full RTL gave 46,702 cells, 12,029 of them registers, and
7,392 um2 of standard cells at the SS corner (run 006). Mapped on LVT and SLVT with the
synthesis margin, the frozen RTL gives 46,546 cells and 7,390 um2 (run 019). Placement,
the clock tree, hold repair and the port buffers bring the final layout to 53,749 cells
and 8,999 um2, not counting taps, fill and decap (run 024), close to the planned 53,000.
The specification's cell setting is 66,700. Sign-off allows 1.5 times the setting, which
puts the ceiling at about 100,000 cells, twice the plan.

The array width is fixed at 16 columns (``COLUMNS`` in the package). A narrower array
would need two passes of the spiral per block and its own address path for the
next-frame group, as explained under Throughput.


Pipeline and latency
====================

A block holds the array for 96 steps, 16 load steps (one edge row per step) and 80
spiral moves. Latency counts clock edges from the edge that accepts the initial vector
(E0) to the edge that transfers the refined vector. It is a + 95 + b + 1, where a counts
the edges up to the first row written into the array and b the edges from the one that
forms the 81st location to the one that raises ``refined_valid``. The requirement of 109
therefore leaves a + b = 13.

.. list-table:: Front of the pipeline (step t adds t to every edge from E2 on)
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - What is registered
   * - E0
     - Initial vector in the input register
   * - E1
     - Window base: hx, hy, clamp flags, class, the class's five ring weights, X0 and
       the stored base (sx0, sy0) = ((X0 - hx) mod 128, 32 - hy). The compare unit
       takes the block's fields into its front register.
   * - E2
     - Per-bank address registers for step 0, with the tag compare and the choice
       between a read and a queued fill
   * - E3
     - SRAM samples the address (a read only if the tile is not held)
   * - E4
     - Tile-stack registers capture the read data
   * - E5
     - Aligner output registers (16 previous and 16 next pixels) and the array's
       direction copies
   * - E6
     - Array captures step 0, so a = 6

The array holds location k after E21 + k, so the 81st location (k = 80) is formed at
E101, which is E6 plus 95 steps.

.. list-table:: Back of the pipeline for location k
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - What is registered
   * - E22 + k
     - Absolute differences and the first tree register
   * - E23 + k to E25 + k
     - Three more tree registers, so the SAD of location k is ready after E25 + k
   * - E26 + k
     - Cost, the SAD plus the ring weight
   * - E27 + k
     - Running minimum
   * - E108
     - Result into the output queue and ``refined_valid`` raised, so b = 7
   * - E109
     - Transfer when ``refined_ready`` is high

With a = 6 and b = 7 the latency is exactly 109, and no stage can be added without
taking another away. The front needs six edges because the window base, the bank
addresses, the SRAM, the tile stack and the 200 um route to the array each take one
(see Timing risks). ``initial_ready`` is high only when a vector can enter the front at
once and its result will find room in the two-entry output queue, so waiting never
counts into the latency. One result register would not do. The next vector is due at
E96, before this block's result reaches the output at E108, so the room for both results
is reserved when each vector is accepted.


Throughput
==========

A block uses the step slots E2 to E97. The next vector can be accepted at E96, so its
step 0 falls at E98 right behind the last step of the block before. The tile-stack tags
are cleared at each block's step 0, so no gap is needed between blocks. The engine can
thus take one block per 96 cycles, and the budget of 106 cycles leaves 10 spare.

The spare covers the rest of the work that competes for the vector port:

* The 80 fills of the next block must be written before its vector is accepted. Sent
  right after the current vector with the frames alternating, they are all written by
  about E88, because the search reads a bank in fewer than a quarter of the slots.
  Sending all tiles of one frame first is slower, because then only one write queue
  drains (see Propus-BME integration notes, Band and vectors). Sent one vector earlier,
  they fall in the range of the block still searching, wait in the fill register until its
  E98 and hold back the vector between, which costs most of the rate (Propus-BME interface, Fetch unit obligations).
* A configuration copy holds ``initial_ready`` low for a cycle or two.
* At the start of a block row the band is reloaded. The first block reads 14 tile
  columns, which is 560 fills at one per cycle. A row of 480 blocks then takes about
  480 x 106 + 560 = 51,440 cycles, or 10.26 M blocks/s at 1.1 GHz.

8K at 60 interpolated frames per second needs 480 x 270 x 60 = 7.78 M blocks/s, and one
block per 106 cycles gives 10.38 M blocks/s.

Why 16 columns
--------------

Only a full-width array meets 106 cycles. With fewer columns a block needs two passes of
the spiral, each with its own 16 load steps, which is about 195 cycles or 5.6 M blocks/s,
below 8K at 60 (it would still carry 4K at 120, which needs 3.9 M blocks/s). The memory
also depends on the width. The mirrored next-frame window falls on the same banks as the
previous-frame window only because the two windows are 16 columns wide on a 16-pixel
block grid, which puts them a multiple of 32 pixels (four tile columns) apart. At 8
columns and band column 48, the previous frame needs bank 0 word 25 while the next
frame needs bank 1 word 29 in the same step.


Memory organization
===================

Band and tiles
--------------

For each frame the engine keeps a band 128 columns wide and 80 lines high. Band column
x holds the frame columns equal to x modulo 128, and band line 0 is 32 lines above the
top of the current block row, so the block itself sits on band lines 32 to 47. The band
is circular in x, and it is moved along a block row by overwriting the two tile columns
that the blocks ahead need.

The band is cut into 16 x 20 tiles of 8 pixels by 4 lines. Tile (tx, ty) holds band
columns 8tx to 8tx + 7 and lines 4ty to 4ty + 3. One tile is one 256-bit word, with
pixel p = 8i + j (line i from 0 to 3, column j from 0 to 7) in bits 8p + 7 to 8p. For
example the pixel on line 2, column 5 of a tile is p = 21 in bits 175 to 168.

Banks and words
---------------

Each frame has its own group of five single-port banks of 64 words. Tile (tx, ty) is
stored in

* bank (tx mod 4 + ty) mod 5,
* word 4tx + ty div 5.

The five tiles of one tile column with the same ty div 5 get five different banks, so
the map fills the 320 words exactly. Any three horizontally adjacent tiles, also across
the wrap from column 15 to column 0, have distinct values of tx mod 4 and so lie in
distinct banks. Any five vertically adjacent tiles lie in distinct banks as well. A
16-pixel edge row touches at most three tiles and a 16-pixel edge column at most five,
so every edge is read in one cycle.

Next-frame mirror
-----------------

The previous frame is stored as it is. The next frame is stored point-mirrored, with
band position (x, y) at ((111 - x) mod 128, 79 - y). Tile (tx, ty) then goes to tile
((13 - tx) mod 16, 19 - ty), with pixel p moved to 31 - p, which is a byte reversal of
the word. The fill unit does this on entry, so the fill port uses natural coordinates.

The mirror is what lets one address sequence serve both frames. The two windows sit
point-symmetrically about the block, and in stored coordinates the next-frame window
lands on the same lines as the previous-frame window, (96 - 2X0) mod 128 columns to its
right in the circular band.
That distance is a multiple of 32 pixels, so the next-frame tiles lie a whole number of
4-tile steps away, which keeps tx mod 4 and with it the bank. Both groups read the same
banks in every step. The next group's tile column is offset by (12 - 4b) mod 16 and its
word by 16 ((3 - b) mod 4), where b = bx mod 8. The offset only changes the top two bits
of the word and stays fixed for the whole block. Each group keeps its own base address
and the step sequence is shared.

In the array, element (r, c) pairs the previous-frame pixel at stored (sy + r, sx + c)
with the next-frame pixel at stored (sy + 15 - r, sx_next + 15 - c). Both planes are held
in stored order and take the same shift, and the pairing is done in the wiring of the
absolute differences. Seen in natural coordinates this is the paper's scheme of one
direction select moving the two windows opposite ways (Section III.A), with the next
aligner feeding the opposite edge in reverse order.

Tile stacks and reuse
---------------------

Each aligner keeps, for each of its five banks, the last word read and the tile it came
from (stored tx and ty). A step reads a bank only when the tile it needs is not the one
held. This happens on the first move of a spiral leg and when the window crosses a tile
boundary. The tags are cleared at every block's step 0, because fills may have changed
tiles between blocks and a band reload changes all of them. Both groups share one set of
tags, kept as previous-frame words. The next group's word offset moves with bx mod 8, so
a tag is good only within its own block, and clearing at step 0 also keeps the two
groups' reads identical.

The tag matters. A rule of the form "read only on entering a new tile row or column"
fails on the zero vector at band column 48. The L2 leg replaces banks 3 and 4 with
tile rows 8 and 9 of tile column 8, and the U2 leg that follows needs tile row 11 of
columns 6 and 7 from those same banks.

Counting every band alignment and every vector within the clamp, a block reads at most
118 of the 530 bank cycles of a group (five banks for 106 cycles), against up to 366 if
every step read every tile it touches. The free bank cycles take the fills, and the
fill port sustains 80 tiles per block only because of this reuse. Without the stacks the
fills for the next block would not all be written until about E163.

Fills
-----

A fill passes through a one-entry fill register and then into the two-entry write queue
of its frame. A queue head is written in a step slot where its bank is not read, so a
read always wins. Three rules keep the search and the fills apart, and the testbench's
fetch model must keep them and check them with assertions:

* A fill accepted before an initial vector is seen by that block.
  ``initial_ready`` stays low while a fill is in the fill register or a write queue.
* A fill into a tile column that an accepted block can still read waits in the fill
  register, with ``fill_ready`` low, until that block's last bank read at E98. A block at
  b = bx mod 8 can read the natural tile columns 2b - 6 to 2b + 7 (modulo 16) of both
  frames.
* The fetch unit sends block m's two new tile columns (2b + 6 and 2b + 7) after vector
  m - 2 has been accepted and before vector m, with the frames alternating, and it
  reloads the band for a new block row only after the row's last vector has been
  accepted.

The second rule is the engine's own protection. The third one is the fetch unit's,
because a column sent too early would land before the engine knows which block still
needs it. The exact rules and what happens when they are broken are in Propus-BME
interface.

Worked example
--------------

Take an initial vector (+10, -6) at band column 48, so b = 3, X0 = 48 and h = (5, -3).
The stored base is sx0 = 43 and sy0 = 35.

At location 0 the previous-frame window covers natural columns 43 to 58 and lines 35 to
50, which is tile columns 5 to 7 and tile rows 8 to 12. The next-frame window covers
natural columns 53 to 68 and lines 29 to 44, which is tiles 6 to 8 by 7 to 11. Mirrored,
these become stored columns 43 to 58 and lines 35 to 50, the same stored tiles as the
previous frame. At b = 3 the next group's offset is zero.

.. list-table:: Step 0 loads stored row 35 (line 3 of tile row 8)
   :header-rows: 1

   * - Columns
     - Stored tile
     - Bank
     - Previous word
     - Next word
     - Next-frame tile it holds
   * - 43 to 47
     - (5, 8)
     - 4
     - 21
     - 21
     - (8, 11)
   * - 48 to 55
     - (6, 8)
     - 0
     - 25
     - 25
     - (7, 11)
   * - 56 to 58
     - (7, 8)
     - 1
     - 29
     - 29
     - (6, 11)

Step 1 loads row 36 from tile row 9 (banks 0, 1 and 2), and steps 2 to 4 read nothing
because the same tiles are held. After the 16 loads the stacks hold tile row 12 in banks
3, 4 and 0 and tile rows 10 and 11 in the others. The first move, R, brings in stored
column 42 from tiles (5, 8) to (5, 12) in banks 4, 0, 1, 2 and 3, and only banks 4 and 0
are read, at word 21, because banks 1, 2 and 3 still hold (5, 10), (5, 11) and (5, 12).
For the whole spiral this block reads 94 bank cycles per group.

Element (0, 0) pairs previous P(35, 43) with next N(29, 53), as the SBAD formula gives
for r = c = 0.

The same vector at band column 16 (b = 1) shows the offset. The previous frame reads
tiles 1 to 3 of tile row 8 at step 0, in banks 4, 0 and 1 at words 5, 9 and 13. The next
group reads stored tiles 9 to 11 in the same banks at words 37, 41 and 45, which is 32
higher (top two bits 10).


Clocks, resets and modes
========================

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period in func
     - Period in shift and capture
     - Domain
   * - ``core_clk``
     - West edge
     - 909 ps
     - 10 ns
     - Everything except the register port side
   * - ``reg_clk``
     - West edge
     - 10 ns
     - 10 ns
     - Register port, held registers, request side of the handshake

The two clocks are asynchronous. The block is signed off in three modes, func, shift and
capture. In func both clocks run at speed, and in the two test modes both run at the
tester's 100 MHz. What each mode times is given under Test.

Three things cross between the domains: the request R into the core and the
acknowledge A out of it, each through a two-flop synchronizer, and the held registers
(264 bits), which the handshake keeps stable while the core may copy them. Release 1.0
also sent a ``core_configured`` flag back, which release 1.1 has dropped. ``reg_rst_n``
enters the core domain through a reset synchronizer of its own.
Each crossing gets a datapath-only maximum delay of one period of the receiving clock and
no hold check, in every mode, instead of a blanket clock-group exception. Paths into
``core_clk`` get one ``core_clk`` period, which keeps the first synchronizer flop's input
clean and makes sure the held registers settle before R has passed its two synchronizer
flops. Paths into ``reg_clk`` (A) end at flops that sample on
``reg_clk``, so they get one ``reg_clk`` period (run 013). In capture the same bound also
takes the paths of ``scan_en`` that are timed against ``core_clk`` and end at the register
side's SE pins, and those pins get a ``reg_clk`` check of their own as well. The test
modes keep these bounds because a capture cycle pulses one domain only, so no path
between the domains is ever captured as a synchronous one.

Clock tree
----------

Both trees start at their pins on the west edge and are built to a skew bound of 30 ps,
the window in which sign-off holds the port registers around the mean arrival. The SRAM
clock pins are sinks of the register tree, and each SRAM is clocked within 13 ps of the
register that drives its enable (run 012). A separate tap for each SRAM clocked them
about 100 ps after the latest register (run 011). In release 1.2 each SRAM's gate takes
the place of its leaf buffer (see Release 1.2 ECO). The trunk runs on M6 and M7 with
double spacing. It was meant to have double width as well, but the router tapers a wide
rule to the least width, so the rule now asks for the spacing alone (run 021).

Routing widens the spread of the ``core_clk`` arrivals at SS from 23.7 ps on estimates to
33.8 ps (run 018), and sign-off reads 35.1 ps of skew on the final layout, where its clock
checks pass (run 024). The bound thus holds for the tree as built but not after routing.
The port registers, which the window is for, stay within -8.7 to +10.1 ps of the mean
(run 024). The insertion delays are given in Propus-BME integration notes, Port budgets.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asynchronous inputs. Each reset synchronizer asserts
asynchronously and releases on the second clock edge, and every other flop resets
synchronously from a synchronizer's output, because the kit's scan flops have no
asynchronous reset. ``core_rst_n`` has one synchronizer on ``core_clk``. ``reg_rst_n`` has
one on ``reg_clk`` for the register side and, from release 1.1, a second one on
``core_clk`` for the core side of the configuration (the request synchronizer, the
acknowledge and the shadow copy). In func every ready, valid and acknowledge output and
the read data are their flop ANDed with the second stage of the synchronizer behind them,
so no transfer is taken at an edge while the logic behind the port is in reset, the first
edge included. Every clock gate enable includes the reset, so a gated branch, for example
the output queue under backpressure, sees its reset.

The core side of the configuration takes its reset through a flop after the synchronizer,
one ``core_clk`` edge later. The core reset's assertion reaches the core's flops at
whichever edge each of them sees it first, which is harmless because everything there is
emptied. The register reset instead meets a core that runs on, so its assertion must reach
the shadow copy, the sequencer's acceptance and the ``initial_ready`` gate at one edge, or
a block taken at that edge could start with a copy that is partly reset. The flop gives
all of them one clean edge, and ``initial_valid`` is gated with the same signal on its way
into the sequencer, so the sequencer never takes a vector that the port did not offer.

A core reset alone empties the pipeline, the fill register, the write queues and the
output queue, and it drops ``fill_ready``, ``initial_ready`` and ``refined_valid``.
Blocks in flight are lost. The band contents are undefined afterwards and the fetch unit
reloads them. The configuration, on both sides of the handshake, is left alone, so the
register port never waits on a core reset while ``core_clk`` runs.

A register reset alone restores the defaults on the register side and in the shadow
copy together. Blocks in flight finish with the weights they
carry, and ``initial_ready`` is low from the first ``core_clk`` edge after the pin's fall
until the core side leaves reset, so every block taken after the reset uses the defaults
or later values.

In shift and capture ``test_mode`` is 1 and each synchronizer passes its pin straight
through, so each reset pin becomes a synchronous reset input of the flops behind it,
timed against their test clock at half the period with its hold check kept. At FF the
reset reaches the flops before the clock does, so without the hold check a reset change
at a clock edge could be taken one cycle early. ``reg_rst_n`` is timed against both
clocks, since it also resets the core side of the configuration through the flop after
its bypass. ``test_mode`` also
opens the output gates (each is ``stage_n | test_mode``), so in these modes every output
is its flop alone and no path runs from a reset pin to an output port, through logic or
through a clear. The synchronizer stages still see their pins on their clears. Their
recovery and removal are timed in shift and capture, where release 1.0 left them out, and
delay cells ahead of the clears give removal its margin there. In func the pins are
asynchronous, so a maximum delay bounds them and the synchronizers take the release's
metastability. In the test modes a port closes at the
first clock edge after its reset pin falls, which does no harm because no transfer takes
place at the tester.

Release 1.0 gated the outputs with the bypass's output instead, which in the test modes
is the pin itself. The paths from the reset pins to the ports then had no time within
the two half-period budgets, and were given two test cycles on a tester rule that no
proof or testbench covered. Release 1.1 removes them, and with them the last multicycle
path of the block.

Configuration handshake
-----------------------

Configuration reaches the core by a four-phase handshake. The register side keeps the
held registers (THRESHOLD and the 15 WEIGHT registers), a dirty bit and the request R.
The core side keeps the acknowledge A and its own shadow copy, which is what the blocks
use.

.. list-table:: Register side
   :header-rows: 1
   :widths: 15 85

   * - State
     - Behaviour
   * - RELEASE
     - R = 0. Waits until the synchronized acknowledge is 0, then goes to IDLE.
   * - IDLE
     - R = 0. Accepts writes to THRESHOLD and WEIGHT, each of which sets dirty. Goes to
       REQUEST when dirty is set.
   * - REQUEST
     - R = 1 and the held registers are frozen. Waits until the synchronized
       acknowledge is 1, then clears dirty and goes to RELEASE.

Reads, and writes to other addresses, are accepted in every state. THRESHOLD and WEIGHT
writes wait in REQUEST and RELEASE, and after a register reset until the first update has
completed, which a copy-done flag marks. STATUS returns dirty as update_pending, and
core_configured as a constant 1.

On the core side, R arrives through a two-flop synchronizer, ANDed ahead of it with the
register side's port gate (the second stage of the register side's reset synchronizer, or
``test_mode``). When the synchronized R is 1 and A is 0 the core wants a copy, so it drops
``initial_ready``. At the next edge where the ``initial_ready`` flop is 0 it copies all held
registers into its shadow registers and sets A. A returns to 0 when the synchronized R is 0. A copy thus never falls on an edge
that accepts a vector, and each block takes its class's five ring weights into the
compare unit at E1, so a block never sees two configurations. The core reset holds the
``initial_ready`` flop at 0, so copies go on while the core is in reset.

Both sides are reset by the register reset, each through its own synchronizer, and
neither by the core reset. The two synchronizers run on different clocks, so the sides can
leave reset far apart, and one of them may even take its reset while the other is already
running again, when its clock was slow or stopped. The handshake therefore makes one round
after every register reset.

* The register side loads the defaults into the held registers one edge after it drops R,
  clears dirty and copy-done, enters RELEASE and resets its acknowledge synchronizer to 1.
  It leaves RELEASE only when it has seen the core's real acknowledge low, and as copy-done
  is 0 it then raises R once, for the defaults. THRESHOLD and WEIGHT writes wait until that
  round is over.
* The core side loads the defaults into the shadow copy and clears A and the request
  synchronizer. It copies when it next sees R, which is always the defaults' round. The
  register side drops R only at its first ``reg_clk`` edge in reset, but the gate ahead of
  the synchronizer closes when ``reg_rst_n`` falls, since the stage is cleared by the pin,
  and it opens again only at Rr, when R is already 0. A pulse that holds no ``reg_clk``
  edge, or a register reset with ``reg_clk`` stopped, therefore shows the core side no
  request from before the reset, though it leaves reset at Rc while the register side
  still holds the abandoned update. The gate must be closed by the first edge after Rc,
  more than two ``core_clk`` periods after the pin falls. The timer follows no clear arc,
  so the pin's path through the stage's clear to the synchronizer is not timed, and a
  constraint on it matches no path (run 056). A scratch session that follows clear arcs
  read 347 ps from the pin to the synchronizer at SS on the 1.3 layout (run 057).
* The gate's output changes with one input at a time, so the synchronizer sees a clean
  level. It falls only with R or with the stage, and it rises only with R, because the
  stage rises at Rr while R is 0 and R rises only after RELEASE.
* The last copy before a THRESHOLD or WEIGHT write is accepted is the defaults'
  round, after both sides have been reset, so the shadow and the registers agree whenever
  update_pending reads 0 once a write has been acknowledged. A core side that takes its
  reset late, after the register side has raised R for the defaults, still copies them
  after its reset, because its request synchronizer then sees R high.
* The core side stops copying one ``core_clk`` edge after the pin falls and takes the
  defaults at the next edge, while the register side changes its words one ``reg_clk``
  edge after dropping R. When ``reg_clk`` is the faster clock, the last copy before the
  reset can therefore take words in the middle of a change. The shadow's own reset
  replaces them at the next ``core_clk`` edge, and no block can take them in between,
  because a copy falls only on an edge at which the ``initial_ready`` flop is 0, and the
  port is closed from that next edge on. This holds at any ratio of the two clocks.

A design without the round, in which both sides simply reset to the defaults, was tried
first in release 1.1's bench. With ``core_clk`` at a quarter of ``reg_clk`` and a short
register reset, the register side left reset before the core side had taken its own, saw
the old acknowledge low, and accepted a THRESHOLD write whose copy the core's reset then
lost. Resetting the acknowledge to 1 instead only moves the fault, since a core side that
resets after a new request then acknowledges it without a copy.

The crossing checks of sign-off do not look at reset domains, so the reasoning stands
here. The shadow copy is written in the register-reset domain of the core and read by the
compare unit, which is in the core-reset domain. A register reset changes the copy only
while ``initial_ready`` is low, so no block takes it then, and a block in flight holds its
own weights. A core reset leaves the copy alone. ``reg_rst_n`` is synchronized into both
clocks, and the two synchronized resets meet only in the handshake, whose release phases
make each side wait for the other, as above.

In release 1.0 the core side was reset by the core reset. A core reset then cleared the
shadow copy and a ``core_configured`` flag, and the register side sent a copy to
configure it again, while a register reset sent the defaults by a copy. After a register
reset ``config_ack`` waited for that copy, so with the core held in reset the register
port hung, and the register side's one-edge delay of the held words was safe only while
``core_clk`` ran at least four times as fast as ``reg_clk``. The ``core_configured`` flag
and its synchronizer are gone in release 1.1, and the register side's copy-done flag now
holds back THRESHOLD and WEIGHT writes alone.

After a register reset, THRESHOLD and WEIGHT writes wait for the defaults' round, so they
wait while ``core_clk`` is stopped. Reads never wait.

Test
====

Scan chains and clock gating
----------------------------

The design has full scan with SDFH flops, which have a QN output only, so the chains
invert. There are eight chains, seven on ``core_clk`` with 1,674 or 1,675 flops each
and one on ``reg_clk`` with 306, as the scan shift simulation of the placed netlist
finds them. They are stitched by location after the first global placement and run
from their pins on the west edge, and on run 024's layout their first and last flops lie
within 152 um of that edge. In ``test_mode`` each reset synchronizer passes its reset
input straight through, and the reset synchronizers are kept off the chains.

Clock gates are ICG cells whose SE pin takes ``scan_en``. The array's rows are gated
when no step is valid, and the tile stacks, the write-data registers and the output
queue are gated by their load enables. Every enable includes the reset, as noted above.
From release 1.2 each SRAM clock has a gate too, enabled by the bank's chip-enable
register. That enable takes the reset one edge later than the others, which does no harm,
because the SRAM has no reset and its access at that edge is the one release 1.1 made.

Modes
-----

Test is launch-on-capture. ``scan_en`` changes only at the tester rate, and the at-speed
launch and capture pulses use the functional paths, which func times at 909 ps. No path
needs ``scan_en`` at speed, so the chip's test controller can deliver it as an ordinary
slow net. The three sign-off modes share the work as follows.

.. list-table::
   :header-rows: 1
   :widths: 9 14 13 34 30

   * - Mode
     - Case analysis
     - Clocks
     - What it times
     - What it leaves out, and why
   * - func
     - ``scan_en`` 0, ``test_mode`` 0
     - ``core_clk`` 909 ps, ``reg_clk`` 10 ns
     - Every functional path at speed and the interface budgets. The scan ports at half
       their chain's period. The reset pins as asynchronous inputs, bounded by one
       period from the pin with no hold check. The crossings as bounds.
     - The shift paths, which SE deselects, and ``scan_en`` itself, which is constant.
       The reset bypass, since ``test_mode`` is 0.
   * - shift
     - ``scan_en`` 1, ``test_mode`` 1
     - Both 10 ns
     - Every chain from ``scan_in`` through the SI pins to ``scan_out``, with the clock
       gates held open by their SE pins. The functional ports and the reset pins at
       half the period, the reset pins with their hold check, and the recovery and
       removal of the synchronizer stages.
     - The functional D paths, which SE deselects. Changes of ``scan_en``, which is
       constant.
   * - capture
     - ``test_mode`` 1, ``scan_en`` free
     - Both 10 ns
     - The fall of ``scan_en`` before a capture and its rise after it, against both
       clocks at half the period and with hold. Every path of a capture at the tester
       rate. The reset pins as in shift, and the recovery and removal of the
       synchronizer stages from them.
     - The at-speed pulses, whose paths func times.

``test_mode`` is 0, 1 and 1 and ``scan_en`` is 0, 1 and free in the three modes, so
neither pin keeps one value in every mode. The scan ports keep a budget of half their
chain's period in every mode, func included, because ``scan_in`` still reaches the SI
pins there and ``scan_out`` still toggles. In func that is 454.5 ps for chains 0 to 6.
Without it the sign-off constraint checks would find either a port delay with no budget
or a port with no delay.

Launch-on-capture
-----------------

A pattern runs in four steps.

#. Shift with ``test_mode`` and ``scan_en`` at 1 and both clocks at 10 ns.
#. Drop ``scan_en`` and leave at least one slow cycle of 10 ns before the launch pulse.
   Capture gives ``scan_en`` half the test period after its reference edge, and the
   slow cycle is what lets it settle at every SE pin before the launch.
#. Pulse the clock of the domain under test twice, for launch and capture, with
   ``test_mode`` at 1 and ``scan_en`` at 0. On ``core_clk`` the two pulses are 909 ps
   apart. Both resets stay released across the two pulses, because the paths from the
   reset pins through the bypass are timed only at the tester rate. A capture on
   ``reg_clk`` runs at its functional 10 ns, which capture times directly.
#. Raise ``scan_en`` at the tester rate and shift the result out.

One rule holds for the whole pattern. A capture pulses one domain only, since the paths
between the domains are bounded as crossings with no hold check in every mode, which
says nothing about two clocks pulsed together. Release 1.0 also needed a reset pin to
change only in a test cycle in which the tester strobes no functional output. Release
1.1 has no path from a reset pin to an output port, so that rule is gone.

No mode times ``scan_en`` at speed, the reset bypass at speed, a capture that pulses
both clocks, or a change of ``test_mode``. The protocol keeps the first three out of
use, and every mode holds ``test_mode`` by case analysis, which the chip matches by
changing it only while both resets are asserted (Propus-BME integration notes, Test).

Constraints for the layout flow
-------------------------------

The layout flow repairs to one constraint set, and no sign-off mode serves alone. func
holds ``scan_en`` at 0, which would leave the scan enable tree untimed and its hold
unrepaired, and capture times the functional paths at 10 ns. The flow therefore repairs
to an implementation set, which is func with both test pins free:

* The functional ports keep func's budgets at 909 ps.
* ``scan_en`` takes capture's input delays, 5 ns after the mean arrival of each clock
  with a minimum of 0, and a maximum delay of one test period (10 ns) from the pin in
  place of the 909 ps period.
* ``test_mode`` has a false path from the pin.
* The reset pins keep func's bound of one period from the pin, which ignores clock
  latency, and have no hold check, as in func.

The ``scan_en`` bound is capture's budget. In capture a ``scan_en`` path to a flop on the
same clock starts at the mean clock arrival plus the 5 ns input delay. It must reach the
flop before the next edge, at 10 ns plus that flop's clock arrival, less 30 ps of
uncertainty and the setup time. A maximum delay that does not ignore clock latency keeps
both clock arrivals, the input delay, the uncertainty and the derates, and replaces only
the period. At 10 ns it gives the same arrival and the same required time, so the path
has 5 ns less uncertainty and setup inside the block in both sets. A scratch timing
session on run 024's layout read the same setup and hold slack for the worst ``scan_en``
ends on each clock with both sets.

The cross pairs are the one difference. In capture the arrival referenced to
``core_clk`` at the register side's SE pins, and the one referenced to ``reg_clk`` at
the core's SE pins, fall under the crossing bounds, which ignore clock latency and
uncertainty. In the implementation set the maximum delay from the pin takes precedence
over a bound between clocks, so those pairs get the same-clock form, which is looser by
the end's clock arrival less the uncertainty. Sign-off times them in capture.

Hold is checked against the launching edge whatever the period, and the implementation
set has capture's minimum input delays for ``scan_en``, 0 after the mean arrival of each
clock. A maximum delay does not touch hold, and the hold false paths between the clocks
are the same in both sets. Every ``scan_en`` hold check is therefore identical in the two
sets, and the flow repairs the tree's hold exactly as capture signs it off.

In the implementation set ``test_mode`` is free, so timing would treat it as an input at
909 ps into the select of each reset bypass and on through every synchronous reset and
clock gate enable. Each sign-off mode holds it by case analysis, at 0 in func and 1 in
shift and capture, so none of these paths exists in a signed-off mode, and in the chip
the pin changes only on entering or leaving test, with both resets asserted. The false
path is therefore true. It removes only paths that no mode has, which the flow would
otherwise repair to 909 ps from a pin that never switches in operation.

The reset bound covers more than func needs. With ``test_mode`` free it also times the
bypass paths from each pin to every synchronous reset, at 909 ps from the pin, where
capture gives them 5 ns after a 5 ns input delay, so their setup in shift and capture
follows. Their hold checks in the test modes, with a minimum input delay of 0 after the
mean arrival, are not in the implementation set. The flow does not repair them, and
sign-off reads them at FF in shift and capture, where they pass (run 033). At the clock
tree stage they had 65 ps (register side) and 76 ps (core) to spare (run 030).

Apart from these cases every check of shift and capture is at least as tight in the
implementation set, because the test modes time the same paths at ten times the period
with the same minimum delays.

Scan enable tree
----------------

While ``scan_en`` had half of the 909 ps period in func, its tree had two BUFx24 spines
from the pin on M6 and M7 at double spacing, one for the registers and one for the clock
gates, which had leaves and roots of their own. Every net and buffer of the tree was
marked don't-touch, so that repair would leave it as built. The SE pins were the worst
setup ends of the block and most of the 500 worst ends that the layer RC slack target
compares (run 021).

With launch-on-capture ``scan_en`` has 5 ns inside the block, so the tree is sized for
slew and fanout only. Leaves drive groups of at most 24 SE pins within 12 um, branches
drive groups of leaves, and each 50 um stretch of the band has one root. The roots hang
on a plain trunk that runs east from the pin with a buffer every 140 um, and the first
trunk buffer sits at the pin in place of a port buffer. The clock gates share the
register leaves. Nothing in the tree is don't-touch, so the flow's hold repair works on
it like on any other net. The tree has 595 cells and 43.1 um2, against 643 cells and
128.4 um2 with the spines (run 030). It saved no hold cells. The final layout has 3,502,
against 3,307 on run 024's, most of the difference from the routing stage's second hold
pass (run 032), and one of them sits on the tree.


Floorplan
=========

Outline
-------

The block is a strip between the line-buffer fetch unit to the north and the
motion-compensated interpolator to the south, with a 4:1 outline at 48% starting
utilization. We count the utilization as cell area plus macro area over core area.

* Cells: about 11,000 scan flops at 0.36 um2 (SDFHx1) make about 4,000 um2, and about
  42,000 other cells at about 0.08 um2 on average make about 3,400 um2, so about
  7,400 um2 in all (an estimate until the first synthesis).
* Macros: 10 x 33.25 x 46.8 um = 15,560 um2.
* Core: (7,400 + 15,560) / 0.48 = 47,800 um2, so about 437 by 109 um at 4:1.

Counting the cells alone over the free area would give a core of about 352 by 88 um,
narrower than the macro row, which is why the macros are counted. The outline is
derived again from the first synthesis. The frozen RTL fixes the core at 437.2 by
109.4 um and the die at 441.6 by 113.7 um (run 019). The die's 50,192 um2 is within the
specification's goal of at most 50,200 um2.

Macro row
---------

The ten SRAMs (33.25 by 46.8 um, all pins on one side edge on M4, read data in the
lowest 12.3 um) form one row along the north edge. The previous-frame group is in the
west half and the next-frame group in the east half. The SRAMs face each other in pairs
across five shared pin channels of 16 um, with the read-data end down and the pins
facing the channel. The west SRAM of each pair is mirrored about its vertical axis (MY)
and the east one is unrotated (R0). Previous-frame banks 0 to 4 run from the west edge
inward and next-frame banks 4 to 0 from the center outward, so the innermost SRAM of
each group faces its counterpart across the center channel.

.. code-block:: text

   north edge: fill and initial-vector pins over the center
   +-------------------------------------------------------------------------+
   | P0 |ch| P1   P2 |ch| P3   P4 |ch| N4   N3 |ch| N2   N1 |ch| N0 |        |
   |    macro row, 46.8 um, five 16 um channels, 412.5 um long                |
   +-------------------------------------------------------------------------+
   | config | previous aligner | fill, sequencer |  next aligner  |           |
   |        |                  | PE array, tree  |                |           |
   |        |                  | compare         |                |           |
   +-------------------------------------------------------------------------+
   south edge: refined-vector pins under the compare unit

The row is 10 x 33.25 + 5 x 16 = 412.5 um long. The channel width comes from what sits in
it and what passes through it. Each channel holds the registers and tile stacks of its
two banks, about 300 um2 of cells in 750 um2 of channel, with the line or column select
beside each stack so that only 64 bits per bank leave the channel. Across 16 um there are
444 vertical tracks on M3 and 333 on M5 for about 200 nets. A 10 um channel would have
had 485 tracks on M3 and M5 for 530 nets if the full 256-bit read data left it. Each
group's 256-bit write bus runs over its macros on M6 and drops through M5 to the M4
pins in each channel.

Logic band
----------

Below the macros, 61.3 um of logic band remain after the halos (run 006). The previous
aligner sits under its group, the next aligner under its group, and the PE array in the
middle between them, so each aligner's output registers sit next to the array. The
array takes
about 90 um of the band's width. The adder tree sums each array column inside the array
and the 16 column sums just south of it, and the compare unit and the output queue sit
above the refined-vector pins. The fill unit and the sequencer sit at the top of the
band under the center channel, close to the fill pins and within reach of every
channel. ``bme_config`` sits at the west edge beside the register port.

The cell density in the band is only about a quarter, which leaves room for the array's
neighbor links, the 256-input tree and the buffering of the direction selects.

Pins and layers
---------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
   * - North, over the center
     - Tile fill and initial vectors
     - 310
     - M5 and M7
   * - South, under the compare unit
     - Refined vectors
     - 66
     - M5 and M7
   * - West, beside the logic band
     - Register port, clocks, resets, scan and test
     - 101
     - M4 and M6

Signals use M1 to M7, and M8 and M9 carry power only. The SRAMs block M1 to M4, so M5 to
M7 cross them. The north pins sit over the center macros and run down over them on M5
and M7.


Power grid
==========

There is one supply pair, VDD and VSS. The grid has M1 and M2 rails along the rows,
straps on M5 and M6 in the logic band, M5 straps over the macros that join the SRAMs' M4
rails, and a mesh on M7, M8 and M9 above, with the block's supply pins on M9. In the
logic the M5 straps are 0.216 um wide every 5.4 um and the M6 straps 0.288 um every
10.8 um, while the M5 straps over the SRAMs stay 0.12 um wide. Each rail has an M7 and an
M8 strap every 10.8 um and a 1.6 um M9 strap every 21.6 um, which gives 20 supply pins on
each rail.

The expected power was about 100 mW, of which 50 mW is SRAM, with each SRAM taken as
5 mW (an estimate). Sign-off reads 116.5 mW on the final layout (run 024). The limit is
3% static drop per rail. We planned 19 mV, 3% of 0.63 V, as about 6 mV for the M7 to M9
mesh, 7 mV for the straps and vias down to M2 and 6 mV for the rails, with the array,
which draws the most current per area, under the densest straps.

The first grid had M7 and M8 straps every 21.6 um, M9 straps every 43.2 um and 0.12 um M5
straps in the logic. It dropped 4.20% on VDD and 4.86% on VSS, worst under the next-frame
SRAMs (run 019), and the mesh took far more than its share. With one layer at a time made
ideal, the VDD drop fell by 1.25 points for M7, 1.19 for M8, 0.81 for M6, 0.44 for M5, at
most 0.14 for any via layer and not at all for M9, which sign-off feeds along its whole
length (run 022). Twice as many M7 and M8 straps moved the worst point into the center
channel, whose M6 straps stop at the SRAM grids on either side, and the wider M5 straps
cured that. The final layout drops 1.84% on VDD and 2.38% on VSS, both worst in the top
row of the center channel (run 024). Sign-off takes these shares of 0.7 V, so they are
12.9 and 16.7 mV. The final grid's drop was not split by layer, so how it divides against
the three planned shares is not known. Every IR result rests on the 5 mW SRAM estimate,
and in the chip the top's drop adds to the block's (Propus-BME integration notes, IR
drop).


Timing risks and margins
========================

Derived margins
---------------

The SRAM model is typical-only, so we derate it by 10% for the slow corner. The read of
218 ps becomes 240 ps, and the setup and hold of 50 ps become 55 ps. The tile-stack
registers sit at the bank for this reason, and the 200 um route to the array gets its
own cycle. Every SRAM input needs 55 ps of hold at every corner, which is about one hold
buffer per pin. Each group's write bus is hold-fixed once at its driver rather than at
its five loads. Release 1.2 adds delay cells at the loads of the two inner SRAMs, whose
gated clocks come later (see Release 1.2 ECO).

The front of the pipeline was first planned with the halve, clamp, block position, bank
and word decode and the route to the channels in one edge, which came to about 935 ps
with OCV against 879 ps (909 ps less 30 ps of uncertainty). Split over E1 and E2 it fits
as follows. These are estimates from the kit's SS tables for LVT cells, with no run
behind them.

.. list-table:: Front edges at SS, estimates
   :header-rows: 1
   :widths: 16 60 12 12

   * - Edge
     - Longest path
     - Delay
     - Slack
   * - E0 to E1
     - Input register, absolute values and 12-bit L1 sum, two threshold compares,
       weight select into the window base register
     - 430 ps
     - 400 ps
   * - E1 to E2
     - Window base, step add, tile, bank and word decode, tag compare and read or
       write choice, about 180 um to the farthest channel, address register
     - 500 ps
     - 330 ps
   * - E3 to E4
     - SRAM read (240 ps derated), channel wire, tile-stack setup
     - 280 ps
     - 550 ps
   * - E4 to E5
     - Tile stack, line or column select, about 200 um to the aligner, rotate and
       shift, aligner output register
     - 450 ps
     - 380 ps

Slack is taken against 834 ps, which is 879 ps less 5% of the period for OCV.

Stage margins
-------------

Each stage repairs to a setup and a hold margin, which come from this block's own runs.
The specification's rule is that no endpoint that meets its stage margin fails routed,
extracted timing by more than 20 ps before any post-route repair. ``make correlation``
checks it on the routing stage's database, which is saved after detailed routing and
before the ECO. The routing stage repairs on global routes before detailed routing, so
that repair counts as part of routing.

.. list-table::
   :header-rows: 1
   :widths: 16 10 18 56

   * - Stage
     - Setup
     - Hold
     - Reason
   * - Synthesis
     - 55 ps
     - 0
     - Placement took 55 ps from the synthesis estimate of the worst adder tree path
       before any repair, about 35 ps of it in wires and placement and 12 ps in the scan
       flop's setup (run 009). Hold is not repaired under ideal clocks.
   * - Placement
     - 0
     - 0
     - The tree costs register paths near the critical slack 33 ps (median) and 43 ps
       (nine in ten), and the clock tree stage's repair wins that back (run 012). A
       margin of 35 ps stalled repair on the at-speed scan enable paths (run 010). Hold
       waits for the tree.
   * - Clock tree
     - 0
     - 5 ps
     - Clock nets are estimated on M5 here and routed on M4 to M7 later (run 012).
   * - Routing
     - 0
     - 10 ps, 17 ps from input ports
     - A margin of 20 ps cost 7,982 more hold cells (run 017). Input paths get 7 ps
       more, because they read 5.4 to 6.3 ps better with both corners in one session
       than sign-off reads them (run 023).
   * - ECO
     - none
     - 3 ps at FF
     - Sign-off read an SRAM write data end 2.3 ps worse than the routing stage's
       extraction (runs 019 and 023).

We also measure how close each margin comes to breaking the rule. For each stage and
check we take the endpoints within 91 ps (a tenth of the period) of the stage's worst
slack, since repair brings those to the margin, and find the most that routing takes from
any of them. Less the 20 ps that the rule allows, this is the closure margin, the
smallest margin that keeps the rule if those endpoints close exactly at it. Synthesis is
timed without wires and with ideal clocks, placement and the clock tree on placement
estimates, and routing on the extraction, each at the worse of SS and FF.

.. list-table:: Stage margins against routed timing, final layout (run 032)
   :header-rows: 1

   * - Stage, check
     - Margin (ps)
     - Endpoints that met it
     - Of those, failing by over 20 ps
     - Lowest routed slack of those (ps)
     - Closure margin (ps)
   * - Synthesis, setup
     - 55
     - 14,927
     - 0
     - +17.2
     - 104.2
   * - Synthesis, hold
     - 0
     - 14,534
     - 0
     - +12.3
     - 13.5
   * - Placement, setup
     - 0
     - 38,993
     - 0
     - +17.2
     - 71.7
   * - Placement, hold
     - 0
     - 38,928
     - 0
     - +2.0
     - 47.1
   * - Clock tree, setup
     - 0
     - 38,993
     - 0
     - +17.2
     - 28.7
   * - Clock tree, hold
     - 5
     - 38,989
     - 0
     - +2.0
     - 40.1

No endpoint that met a margin fails routed timing by more than 20 ps, and none fails it at
all, so the rule holds at every stage. The closure margins say how much of that is owed
to the margins themselves. At synthesis the figure of 104 ps belongs to timing without
wires, which reads about 100 ps (median) above routed timing. The 55 ps margin applies to
the synthesis estimate, which includes wires, so the check covers it. After placement and
the clock tree, routing took up to 92 and 49 ps of setup from ends near the stage's worst
slack, and up to 67 and 60 ps of hold, which puts every closure margin above its margin.
The rule holds all the same, because the routing stage repairs setup and hold on global
routes before detailed routing and the ends that lose the most keep the slack to absorb
it. A placement setup margin of 72 ps would keep the rule without that repair, but 35 ps
already stalled repair on this block (run 010), so we keep the margins and check the rule
on every routed layout. The data behind the table are in ``runs/correlation``.


Layer RC
--------

The estimates before routing use a layer RC table fitted to this block's own extraction
(run 021). Capacitance per um of each layer is fitted against global route length and
resistance per um against routed length. Via resistance stays at the platform's values,
because the extraction takes it from the same table.

The specification asks that estimated capacitance falls within 10% of extraction on 90%
of the routed nets over 20 um, and that the 500 worst setup ends lie within 20 ps of
their extracted slack. Both targets were missed on the layout of run 021, and the
two targets are still missed on the final layout (run 032).

.. list-table:: Estimates on global routes against extraction, layout of run 021
   :header-rows: 1

   * - Figure
     - Target
     - Platform table
     - Fitted table
   * - Nets over 20 um within 10%
     - 90%
     - 60.4%
     - 63.7%
   * - Worst 500 ends more than 20 ps apart
     - 0
     - 6
     - 18
   * - Largest difference of those ends
     - 20 ps
     - 21.2 ps
     - 23.1 ps

We kept the fitted table for its capacitance, although it reads the worst ends about
2.5 ps more optimistic. No per-layer value can follow the coupling to the neighbors, and
extracted capacitance on M6 spans 0.128 to 0.245 fF/um (run 018). Even given the routed
lengths themselves, one value per layer puts only 45.6% of the nets that run mostly on one
layer within 10% of extraction, so a table of this form would need 98.8% of the other nets
within 10% to reach 90% (run 028). What remains of the
slack error was topology. The worst ends were mostly ``SE`` pins, whose scan enable spines
were routed 18 to 44% longer than their global routes (run 021). Without their spacing rule
the spines followed their global routes, but the tree's upper nets saw less coupling than
the table assumes, and the worst ends then read 24.5 ps pessimistic on average (run 029).
The spines are gone with the move to launch-on-capture (see Test, Scan enable tree), and
``scan_en`` now has 5 ns inside the block, so its ends leave the 500 worst.

On the final layout 64.0% of the nets over 20 um are within 10%, and 10 of the 500 worst
ends lie more than 20 ps from their extracted slack, the worst by 31.0 ps (run 032). All
500 are functional ends now, most of them in the adder tree, and the error has turned
pessimistic, by 10.6 ps on average. Two parts add up. Clock nets are estimated with 19.5%
more capacitance than extraction finds, because the table is fitted to signal nets and
the tree's trunks route at double spacing, so a launch clock deep in a gated branch reads
later than the capture clock by a few ps more than it is. Data nets read 3% high on
average, which is 15 to 25 ps on the longest adder paths. A refit to the final layout
moves no value by more than 3% (run 030). The capacitance target needs a form of estimate
other than a per-layer table, and both targets stay open.

Flow library
------------

The flow library holds what the layout of this block takes from the kit and from its own
runs. make finds every part in committed files. The generated parts are never edited by
hand, and the margins are set from the runs above.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Part
     - Files
     - Made and checked by
   * - Layers and tracks
     - ``flow/tech/generated/layers.tcl`` and ``tracks.tcl``
     - ``make tech`` runs ``flow/tech/make_layers.tcl`` on the kit's technology LEF, the
       platform's settings and the specification's layer limits, which it can only
       tighten. ``make tech-check`` makes every set-up file again and compares.
   * - Libraries
     - ``flow/tech/generated/libraries.tcl`` and ``libraries.mk``
     - ``make tech`` (``make_libraries.tcl``) and ``make tech-check``
   * - Cell lists
     - ``flow/tech/generated/cells.tcl``: don't-use (183 cells) and synthesis don't-use
       (54), scan twins and the lockup latch, clock-tree buffers (10), inverters (10) and
       root buffer, hold-fix cells (5, RVT), tie cells, tap and end cap, filler (6) and
       decap (15)
     - ``make tech`` (``make_cells.tcl``) and ``make tech-check``
   * - Layer RC table
     - ``flow/tech/fitted/layer_rc.tcl``
     - ``make measure-rc-fit`` on a routed layout. ``make correlation`` refits it to
       each routed layout in the build folder and lists both tables in
       ``runs/correlation/layer_rc.csv``.
   * - Margins
     - Synthesis setup in the synthesis script under ``tools/``, placement and clock
       tree in ``flow/propus_bme/setup.tcl``, routing in ``flow/propus_bme/route.tcl``,
       ECO in ``flow/propus_bme/eco.tcl``
     - Checked against the rule by ``make correlation``
       (``runs/correlation/stage_margins.csv``)
   * - Correlation data
     - ``runs/correlation/*.csv``
     - ``make correlation CORRELATION_RUN=NNN``, then ``make correlation-commit``

The layout stages count the set-up files and the layer RC table in their content stamps,
so a change to any of them rebuilds every stage that reads it.

Other risks
-----------

* All 512 pixel registers share one direction select every cycle, which is 4,096 mux
  selects. The sequencer decides each move one cycle early, and the array registers it
  into 32 copies, one per row and plane, kept apart in synthesis.
* The 256-input adder tree must fold into the strip, which is why its column sums are
  formed inside the array (see Logic band).
* Port budgets count from the mean clock arrival at the block's registers, so the tree's
  insertion delay cancels. The port registers must sit within the sign-off skew window
  of that mean, and the clock trunk runs on M6 and M7 to keep insertion, and its share of
  OCV, low. The SRAM clock pins hang on the register tree (see Clock tree).
* Placed timing at SS, with scan flops, clock gates, 5% OCV and 30 ps uncertainty, must
  come within 5% of the period before RTL freeze.
* LVT is the main threshold, RVT is used for hold and leakage recovery, and SLVT is held
  to at most 35% of instances.


Release 1.1 ECO
===============

Release 1.1 changes the reset gates of the ports and the reset of the configuration's
core side (see Resets and Configuration handshake) as a functional ECO on the routed
database of release 1.0. The 1.0 RTL, testbench, model, constraints and flow scripts stay
as they are, so ``make`` still rebuilds the 1.0 database byte for byte, and its sign-off
configuration still applies to it.

Patches
-------

The changes are patches in ``eco/``, which ``make eco-src`` applies to a fresh copy of the
sources under ``build/eco/src``. The ECO's own sign-off configuration describes the patched
design through ``eco/design.json``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - ``bme_reset_sync.sv``
     - The second stage is an output of its own, for the port gates.
   * - ``bme_sync.sv``
     - A reset value parameter, 1 for the acknowledge's synchronizer.
   * - ``propus_bme.sv``
     - Port gates on ``stage_n | test_mode``. A third synchronizer on ``core_clk`` from
       ``reg_rst_n`` and a hold flop after it reset the request synchronizer and the core
       side of the configuration, gate ``initial_ready`` and gate ``initial_valid`` into
       the sequencer. The ``core_configured`` synchronizer is gone.
   * - ``bme_config.sv``
     - Reset to dirty 0, a request when dirty or before the first round after a reset,
       copy-done gates THRESHOLD and WEIGHT writes alone, STATUS bit 1 constant.
   * - ``bme_config_core.sv``
     - No ``core_configured`` flag.
   * - ``bme_sequencer.sv``
     - ``initial_ready`` no longer waits for ``core_configured``.
   * - constraints
     - No multicycle path and no test-mode false path on the synchronizers. ``reg_rst_n``
       is timed against both clocks in the test modes, and against one ``core_clk`` period
       into its new synchronizer in func.
   * - testbench, model
     - The 1.1 behaviour of Propus-BME interface, every 1.0 test, and the runs that the
       design review names for R25 to R32.
   * - reset test
     - In the test modes a port may stay high until the first edge of its clock after its
       reset pin falls, and ``initial_ready`` must be low while the register reset holds
       the core side in func.

The patched RTL is synthesized with the 1.0 script as the reference of the ECO, and its
netlist is proven equal to the patched RTL.

ECO stage
---------

No tool computes a functional patch, so a script edits the database. It starts from the
final 1.0 database with the fill taken out, and holds every 1.0 cell in place.

#. The registers of the patched netlist are compared with the database by name. The three
   new ones (the synchronizer's two stages and the hold flop) are added on the clock leaf
   of the core reset's synchronizer. The three that 1.1 drops are taken out. Each of them
   holds 1 from reset on in the 1.1 logic, so the 1.0 logic that reads one takes the
   constant, a gate that becomes constant goes too, and a scan chain closes over the
   register, past any hold buffers on its link.
#. The fan-in cones of the gated ports and of the registers whose own next state changed
   (the register side's request, dirty bit, acknowledge and read data, and the
   acknowledge's synchronizer) are copied from the patched netlist, down to register outputs
   and input ports. A copied port cone drives the port's buffer, and the old cone loses its
   load. The read data's cone holds the read multiplexer, which is copied whole, because
   the read data no longer waits for copy-done and no net inside the 1.0 cone can be
   matched to the patched one.
#. ``initial_valid`` reaches the sequencer through one new gate.
#. The core reset's logic is followed from its sources, the pin and the synchronizer's
   stage, through every gate fed only by them and ``test_mode``. The old reset is ``test_mode
   ? pin : stage``, and the core side's new one is the hold flop's value in every mode, so
   the pin maps to that value and the stage's QN to the flop's QN. Where a reset net serves
   only the configuration's core side, its cells stay and are fed from the new side.
   Elsewhere the cell is copied with the new inputs, and the configuration's pins move to
   the copy. A pin whose gate also fed other registers would stop the script.
#. Gates left without a load are swept, and the new cells are placed beside the cells they
   drive, with every 1.0 cell locked.

The next stage times the capture constraints at SS and FF and puts delay cells ahead of
the synchronizer clears until their removal has 25 ps of margin (see Test and Timing risks
below). The last stage repairs slew, capacitance, setup and hold on the ECO's own nets and
cells, with every other net and cell held don't-touch, routes the touched nets again, puts
the fill back, checks the router's rules and traces the scan chains for the scan
simulation. The 1.0 rules then write the final database, GDS and views from the ECO's
folder, and the measurements compare its routed database with the 1.0 stages before
routing.

The sign-off configuration of the ECO includes the same locked limits and times the
three modes with the patched constraints. Its ``[frozen]`` table starts from the final 1.0
layout and keeps ports, pins, pin order, outline, placement and clock tree, with the
removed cells and the three new flops listed. Its final netlist is proven equal to the
patched netlist, and its RTL check runs against the patched RTL. No equivalence with the
1.0 netlist is claimed, because the register port's function changes in func.

Exceptions and their grounds
----------------------------

Release 1.1 has no multicycle path and no false path between two points of one clock. The
exceptions left in its sign-off modes are these, and each rests on the ground given.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Exception
     - Modes
     - Ground
   * - Case analysis on ``scan_en`` and ``test_mode``
     - each mode
     - Each mode is defined by these pins (see Test). ``test_mode`` changes only while both
       resets are asserted (Propus-BME integration notes, Test).
   * - Maximum delay of one period from ``core_rst_n``, and from ``reg_rst_n`` into its
       ``core_clk`` synchronizer, one ``reg_clk`` period from ``reg_rst_n`` elsewhere, with
       no hold check
     - func
     - The pins are asynchronous and reach only the synchronizers' clears in func, where the
       bypass selects the stages. The sign-off crossing check finds the reset structure on
       each pin, and the release is synchronous.
   * - Maximum delay of one receiving period between ``core_clk`` and ``reg_clk``, with no
       hold check
     - every mode
     - The clocks are asynchronous. Only the two synchronizers and the held words cross,
       which the sign-off crossing check finds as synchronizers and qualified data.

Release 1.0 keeps its own constraints, so that its database can be rebuilt as the start of
the ECO. They hold two more exceptions, the false paths from the reset pins to the
synchronizer stages in shift and capture and the two-cycle paths from the reset pins to the
gated ports there, which rest on a tester rule that no proof or testbench of the project
covers. That is the fault release 1.1 removes, and release 1.0 is not to be used for test
programs.

Release 1.2 ECO
===============

Release 1.2 gates the clock of each SRAM with its bank's chip enable, as a functional ECO
on the routed database of release 1.1. Nothing changes at the ports or in the registers.

Why the SRAM clocks
-------------------

The workload draws 116.4 mW on the 1.1 database (run 042), and the breakdown of run 045
shows where it goes. The specification's 5 mW for each SRAM give 50.0 mW, and the SRAM
clock pins another 29.6 mW, because each takes 1.345 pJ on both edges of every cycle
while a bank is enabled in only 21.5 to 22.8% of the workload's 3,295 cycles. The clock
tree and the register gates take 5.4 mW, the registers 14.7 mW and the logic 14.9 mW.
Leakage is 1.37 mW, of which 1.29 mW is the SRAMs', so a threshold swap would gain
nothing.

.. list-table:: Power of the workload on the 1.1 database by group (run 045)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group
     - Internal
     - Switching
     - Leakage
     - Total
   * - SRAMs, the specification's share
     -
     -
     -
     - 50.00 mW
   * - SRAM clock pins
     - 29.59 mW
     -
     -
     - 29.59 mW
   * - SRAM other pins and leakage
     - 0.07 mW
     - 0.34 mW
     - 1.29 mW
     - 1.70 mW
   * - Clock tree
     - 1.70 mW
     - 3.05 mW
     - 0.00 mW
     - 4.75 mW
   * - Clock gates
     - 0.28 mW
     - 0.37 mW
     - 0.01 mW
     - 0.66 mW
   * - Registers
     - 12.42 mW
     - 2.29 mW
     - 0.04 mW
     - 14.75 mW
   * - Combinational logic
     - 4.50 mW
     - 10.39 mW
     - 0.04 mW
     - 14.92 mW
   * - Total
     - 48.55 mW
     - 16.45 mW
     - 1.37 mW
     - 116.37 mW

Gating each SRAM clock pin with the bank's chip enable saves each bank's clock-pin power
times one minus its duty, 23.1 mW for the ten, and the block should then draw about
93.3 mW. The SRAM's Liberty carries no characterized power, so this is an estimate of the
same kind as the total. A third of the workload run is the band's preload and the final
drain, so its duty is lower than at the block rate. Over the twenty blocks of its steady
part a bank is enabled in 28 to 30% of the cycles, and there 1.1 draws 127.8 mW (run 048).
The goal of the release is set on the whole run, which is the run that gave 1.1's figure.

Change
------

Each ``bme_bank`` gets a clock gate between its clock and the SRAM's ``clk``, through the
wrapper ``bme_sram_clock_gate``. Its enable is the chip-enable register, the flop that
drives ``ce_in``, and its ``SE`` takes ``scan_en`` like every other gate. The SRAM then
sees a rising edge in exactly the cycles in which ``ce_in`` is high. In func nothing else
changes, except that ``rd_out`` keeps its last word through a cycle without an access, and
the tile stack loads only on ``read_landing``, so nothing reads it then. In shift every
gate is open and the SRAMs take each shift edge as in 1.1. In capture each SRAM clock
follows its chip-enable flop, which the chains load.

The SRAM clock pin is 25 fF. The wrapper's cell is ICGx8DC, which drives it about as fast
as the BUFx12 leaf buffers of 1.1 did. The RTL names its RVT flavour, like the other
wrappers, and the ECO places the LVT one that the trial timed, with an ICGx5 at the two
inner SRAMs (see Place in the tree). Equivalence proves a gate as an enable, whatever its
size. The kit's smallest gate, ICGx1, which the register
gates use, would give 209 ps of slew at TT against sign-off's 60 ps for a clock pin.

.. list-table:: Cells driving 28 fF, from the kit's Liberty (delay and slew in ps)
   :header-rows: 1

   * - Cell
     - Width
     - Delay SS / TT / FF
     - Slew SS / TT / FF
   * - BUFx12 (1.1 leaf buffer)
     - 0.86 um
     - 38.1 / 27.1 / 20.9
     - 37.4 / 25.7 / 19.8
   * - ICGx8DC
     - 2.59 um
     - 34.0 / 23.2 / 17.1
     - 44.5 / 28.9 / 20.8
   * - ICGx5
     - 1.19 um
     - 52.6 / 35.9 / 26.7
     - 71.8 / 47.1 / 34.3
   * - ICGx1
     - 0.97 um
     - 155.6 / 101.4 / 71.3
     - 325.1 / 209.3 / 148.7

Place in the tree
-----------------

In 1.1 every SRAM clock pin hangs alone on a leaf buffer that the tree builder placed at
the pin, and the leaf's parent is a net of the tree's last level that also feeds two to
seven other leaf buffers. The trial of run 046 tried the gate on the leaf, after the
leaf buffer, and on the parent, in place of the leaf buffer. On the leaf the gate adds its
whole delay, 12 to 16 ps at FF, to a path whose worst SRAM input keeps 10.8 ps of hold at
FF in 1.1 (run 044), and 238 delay cells were needed. In place of the leaf buffer the
gate's delay replaces the buffer's, and the arrival at the SRAM moves by 2 to 6 ps at FF,
so the eight outer SRAMs need no delay cell.

The centre channel between the groups is full from the SRAM pins down for 13 um, with the
port buffers of the fill pins and the hold cells of the write buses. The nearest gap that
takes an ICGx8DC lies 37 um from the pins of the two inner SRAMs, where the stub gives 61
and 76 ps of slew at TT. These two SRAMs therefore get an ICGx5 in the gaps 13 and 24 um
away, which gives them 47 and 57 ps at TT and clocks them 13 and 15 ps later at FF. Their
write-data pins then lose up to 15 ps of hold. The 23 of them that the trial leaves under
5 ps at FF get one HB1xp67 delay cell each ahead of the pin, and so do 7 more that
sign-off's extraction read under 5 ps on the first ECO layout (run 047), because the
project's extraction and sign-off's differ by up to 10 ps at a pin. Setup at the SRAM
inputs keeps 154 ps at SS and the read into the tile stack 550 ps, so the delay cells cost
nothing that matters. The write-data nets are shared by the five SRAMs of a group, so a
delay cell moves the other four ends of its net too, by -15 to +29 ps of hold at FF on the
trial, and the worst of them keeps 11.9 ps.

The gate takes the leaf buffer's pin on the parent net, so the ECO routes each of the five
parent nets again whole, and the router moves the wires of a few other clock nets beside
them. The ECO stage lists every clock net whose wires changed (``reports/clock_wires.txt``),
ten on the final layout, and no tree cell or sink other than the leaf buffers and the SRAM
pins changes. The parents' other leaves move with their nets. On the trial, 117 register
clock pins move by more than 0.3 ps at FF, all later, by at most 6.7 ps at FF and 13.1 ps
at SS. That adds hold margin to what they launch and takes as much from what they capture,
where the worst of them keeps about 9.6 ps at FF, and the block's worst setup stays where
it was. The gate's output net takes the 1.1 leaf nets' rule, which has no extra spacing.
A scratch run with the trunk's double spacing on it moved 13 clock nets rather than 7 and
cost 1 ps of hold at FF.

Margins
-------

The gate's enable comes from the chip-enable flop, whose leaf the trial clocks 25 to 39 ps
after the gate at SS and 13 to 25 ps after it at FF, so the enable has most of a cycle for
setup and more than 100 ps for hold at the gate. The figures below are the trial's, on the
project's extraction and before the 7 delay cells that sign-off's reading added. Sign-off
reads the worst SRAM input's hold at FF 10.8 ps on 1.1 (run 044) and 2.4 ps on the first
ECO layout (run 047).

.. list-table:: Margins of the SRAM paths on the trial (run 046)
   :header-rows: 1
   :widths: 50 25 25

   * - Check
     - 1.1
     - 1.2
   * - SRAM clock slew at TT, worst
     - 19.2 ps
     - 56.6 ps
   * - SRAM input setup at SS, worst
     - 175.9 ps
     - 154.3 ps
   * - SRAM input hold at FF, func and shift, worst
     - 13.2 ps
     - 5.5 ps
   * - Read into the tile stack at SS, worst setup
     - 577.9 ps
     - 550.1 ps
   * - Gate enable setup at SS, worst
     -
     - 365.4 ps
   * - Gate enable hold at FF, worst
     -
     - 120.3 ps

ECO stage
---------

The patches ``eco/release-1.2-design.patch`` (the wrapper and the gate in ``bme_bank``) and
``eco/release-1.2-bench.patch`` apply after those of 1.1 to a copy of their own
under ``build/power/src``, described by ``eco/design-1.2.json``. The patched RTL is
synthesized as the reference of the ECO.

The bench patch checks every SRAM in every run, cycle by cycle: an SRAM must see exactly one
clock edge in a cycle in which its chip enable is high and none in any other, and in a
shift cycle one edge whatever its chip enable. The ``test_mode`` run shifts for 16 cycles
inside a core reset for this. The check starts at the fourth cycle, while the core reset
from time zero holds the chip-enable registers low, so that a netlist run from a random
state is judged only once they are known. Each run prints the enabled cycles of each bank.
Four faults of the configuration break the gate (enable tied high, taken a cycle early,
taken a cycle late, SE tied low), and the check catches each of them.

The script ``flow/power/eco.tcl`` starts from the final 1.1 database with the fill taken
out. For each SRAM it finds the leaf buffer that drives the clock pin and the parent net
that feeds it, puts the gate on the parent, moves the SRAM's clock pin to the gate's new
net, and removes the leaf buffer and its net. The gate's enable joins the SRAM's
``ce_in`` net and its test enable the net of the bank's other gate. The delay cells go
ahead of the SRAM pins that the trial counted and those that sign-off's reading added.
Every 1.1 cell is locked and don't-touch while the new cells are placed on free sites
beside their pins, and the touched nets are routed again, the gates' nets on the clock
layers with the rule of the tree's leaf nets. The fill then goes back, the router's rules are checked, and the 1.0 rules
write the final database, GDS and views from ``build/power/layout``.

The release's sign-off configuration includes the same locked limits. Its ``[frozen]``
table starts from the final 1.1 layout and keeps ports, pins, pin order, outline,
placement and clock tree, with the ten removed leaf buffers, the gates and the SRAMs,
whose clock sinks change driver, excepted. Its goals hold cells moved and resized at none, cells added at 40 (33 on
the trial, 40 with the seven delay cells that sign-off's reading added), cells removed at
10, nets routed again at 500 (402 as sign-off counts them on the first ECO layout) and the
workload's power at 95.0 mW. The final netlist is proven equal to the patched netlist.


Release 1.2.1 power at the block rate
=====================================

Release 1.2.1 keeps the 1.2 layout exactly as released and signs off its power and its
static drop at the block rate, over the steady part of the workload run. Releases 1.0 to
1.2 judged both on the whole run's average. The design, the ECO stage and the layout do
not change.

Steady part of the workload run
-------------------------------

The workload run lasts 3,290 ``core_clk`` cycles (2,995 ns). It first loads the band, then
sends 24 blocks of one row with each vector followed by its fills and ``refined_ready``
held high, then drains the two blocks still in flight and idles for 300 cycles. Only the
middle part runs at the rate the block is built for, and a third of the run lies outside
it, so the whole run's average draws about 13% less current than the block does in
operation.

We take the steady part from the edge that takes the fifth vector to the edge that takes
the last one, which is 964.903 to 2,622.919 ns, or 1,824 cycles and 19 blocks at 96 cycles
each. The port takes a vector every 96 cycles from the first one on, but the latency of
109 cycles spans two block periods, so the first block runs with the later stages empty.
The bench's own throughput figure counts from the fifth block, which keeps well clear of
that start, and we start the window there too.
Ending at the last acceptance leaves out the drain and the idle cycles. Every period
inside the window then holds one block entering the array and the tail of the block
before it.

The bench patch of the release (``eco/release-1.2.1-bench.patch``, applied after those of
1.1 and 1.2) prints the two times as ``FIGURE steady_start_ns`` and ``FIGURE
steady_end_ns`` in the workload run, and fails that run if any block inside the window is
taken other than 96 cycles after the one before. The older rule of the run allows up to
106 cycles, which would let idle cycles into the window. Both simulators print the same
times, because the block rate does not depend on the vectors.

The window is long enough for a stable figure. Read alone, its first nine blocks give
106.1 mW and its last ten 106.5 mW, against 106.3 mW over the whole window (run 051), so
the workload is not lengthened.

Configuration
-------------

``signoff/propus_bme_power.toml`` takes the window as ``[power] from_ns`` and ``to_ns``.
Two goals hold the bench's figures within one ``core_clk`` period (0.909 ns) of those
bounds, so a bench change that moves its steady part fails the configuration rather than
shifting the power onto other cycles. The power goal is set again from the block rate:
run 048 read 106.3 mW over nearly the same window, and the bound of 108.0 mW leaves
1.7 mW, as release 1.2 left above its estimate. The rest of the configuration is that of
release 1.2. The configurations of releases 1.0 and 1.1 stay as released and judge the
whole run's average.

.. list-table:: Power and static drop of the 1.2 layout
   :header-rows: 1
   :widths: 40 20 20 20

   * - Window
     - Power
     - Drop, VDD
     - Drop, VSS
   * - Block rate, 964.903 to 2,622.919 ns (signed off)
     - 106.3 mW
     - 1.87%
     - 2.43%
   * - Whole workload run, 0 to 2,995 ns
     - 92.9 mW
     - 1.69%
     - 2.20%

The block-rate row is run 052's and the whole-run row run 049's. The drop stays below
the specification's 3% on both rails at the block rate. Like every power figure of the
block, both rows rest on the specification's 5 mW for each SRAM.


Release 1.3 ECO
===============

Release 1.3 closes the configuration request into the core side while the register side's
reset synchronizer is asserted (see Configuration handshake), as a functional ECO on the
routed database of release 1.2. A ``reg_rst_n`` pulse with no ``reg_clk`` edge in it, or a
register reset with ``reg_clk`` stopped, then leaves the core with the defaults, as the
interface requires. The sources, configurations and databases of the earlier releases stay
as they are.

Patches
-------

``eco/release-1.3-design.patch`` and ``eco/release-1.3-bench.patch`` apply after the patches
of 1.1, 1.2 and 1.2.1 to a fresh copy under ``build/handshake/src`` (``make
handshake-src``), which ``eco/design-1.3.json`` describes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - ``propus_bme.sv``
     - The request synchronizer takes ``update_request & reg_open``, where ``reg_open`` is
       ``reg_stage_n | test_mode``, the register side's port gate.
   * - ``bme_config.sv``
     - A comment on the held registers.
   * - Testbench
     - The handshake reference passes the request through the same gate, and the
       bookkeeping of a copy from before a register reset, which it can no longer reach,
       is gone. The run ``reg_reset_short`` is new, and ``clock_stops`` now expects the
       defaults where it expected the frozen words.

Directed test
-------------

The run ``reg_reset_short`` programs THRESHOLD and every WEIGHT register away from the
defaults, starts a WEIGHT write, and pulses ``reg_rst_n`` low for 1 ns just after the edge
at which the register side raises its request, so that no ``reg_clk`` edge falls inside the
pulse. It fails if one does, or if the reference shows no request at the fall. Vectors follow
from Rc + 16 on, every 96 cycles, until two blocks have been taken after the register side's
round of the defaults has reached the core. Each vector is chosen so that the defaults and
the abandoned set put it in different classes, and each block's result must be that of the
defaults. The run repeats the case with ``reg_clk`` held low from the request to 450 cycles
after Rc. The release runs it at the func clocks and with ``reg_clk`` at 97 ns.

.. list-table:: reg_reset_short on release 1.2.1 and on release 1.3 (run 055)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Case
     - Round of the defaults
     - Blocks before the round
     - 1.2.1
     - 1.3
   * - ``reg_clk`` 10 ns
     - Rc + 65
     - 1
     - 1 block fails
     - pass
   * - ``reg_clk`` 10 ns, stopped
     - Rc + 508
     - 6
     - 6 blocks fail
     - pass
   * - ``reg_clk`` 97 ns
     - Rc + 638
     - 7
     - 7 blocks fail
     - pass
   * - ``reg_clk`` 97 ns, stopped
     - Rc + 987
     - 11
     - 11 blocks fail
     - pass

On release 1.2.1 every block between Rc and the round gives the abandoned set's result, in
both simulators, and every block after it the defaults'.

ECO stage
---------

``flow/handshake/eco.tcl`` reads the final 1.2 database, marks every cell don't-touch and
adds two cells beside the request synchronizer's first stage. The reset synchronizer's flop
has only QN, so an inverter gives ``reg_stage_n``, and an OA21 takes it, ``test_mode`` and
the old next-state net of the first stage. The two cells are legalized with every other cell
locked, the five nets whose pins changed lose their wires and are routed again, and the fill
comes back. The router check then reads no violation. In the ECO's own extraction the new
path from the stage has 683 ps of setup slack at SS, the core's path through the gate
301 ps, and the block's worst setup and hold stay as in release 1.2.

Configuration
-------------

``signoff/propus_bme_handshake.toml`` takes the limits, the block-rate window and the power
goal of release 1.2.1. Its ``[frozen]`` table holds ports, pin shapes and order, outline,
the place of every 1.2 cell and the clock tree against the final 1.2 DEF. Goals hold the
cells moved, resized and removed at 0, the cells added at 2 and the nets routed again at
50, ten times the ECO's own count, because the router also moves neighbouring wires. The
stage into the request synchronizer is a reset crossing of its own, and the held words keep
their qualified crossing, whose reason now names the gate. A fault that removes the gate
must fail the bench. The constraints are those of release 1.2.
