========================
Propus-BME design review
========================

The plan was reviewed before design work by reviewers who had no part in it and who
were given only the requirements and the plan. They worked concrete cases through it by
hand and against the kit's views, recomputed its budgets and ran no flow, and they
reported only faults they could show. The fixes of R1 to R18 are in Propus-BME plan and
Propus-BME interface.

A second reading of the plan against the requirements, again by hand, gave R16 to R18.
Each was then run as a directed bench run on the design as it stood, which already
handled all three.

The move to launch-on-capture test, with the three modes func, shift and capture,
changed the architecture and was reviewed in the same way. One reviewer who had no part
in the change read the changed plan, the specification's limits and the constraints of
the built design against the requirements, by hand and without running a flow, and found
R19 to R24. Their fixes are in Propus-BME plan (Clocks, resets and modes, and Test), in
the constraints and in the specification's limits.

Release 1.1 changes the reset gates of the ports and the reset of the configuration's
core side. The architecture's plan for it had already been broken once, which gave R25 to
R29. Before its patch was written, one reviewer who had no part in the ECO's design read the
1.1 specification (Propus-BME interface and plan) against the requirements, worked cases
through the 1.0 RTL changed as specified, and ran small directed simulations of such a
sketch. That gave R30 to R36. The fixes are in the specification, the patch and the ECO
stage (Propus-BME plan, Release 1.1 ECO). Run 037 and the bench of 1.1 then found two
faults of the fixes themselves, R37 and R38.

Release 1.2 gates the SRAM clocks. Its first plan was reviewed and broken before design
work, which gave R39 to R43, and their fixes shaped the trial, the ECO and its sign-off
configuration. Once the 1.2 specification (Propus-BME plan, Release 1.2 ECO) was
written, one reviewer who had no part in it read it against the requirements, the trial's
databases and tables and the 1.1 sign-off reports, and ran its own timing and simulation
probes, which gave R44 to R52.

Release 1.2.1 changes no design and had no review of its own. Its one finding, R53, came
from setting the 1.2 sign-off figures beside the power at the block rate that run 048
measured.

Release 1.3 mends R54, which an RTL simulation of release 1.2.1 with a register reset pulse
too short to hold a ``reg_clk`` edge showed. It had no review of its own.

The last column names the bench runs of the top-level testbench and the flow runs in
runs/ that cover each finding. The bench sees only the chosen location and its cost at
the ports, so the runs against the reference model catch a wrong pixel only where it
changes the result. Distinct band content makes that likely, not certain.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The tile layout 8(4i + j) put pixel (0, 4) and pixel (1, 0) both in bits 39:32
       and never used bits 255:160.
     - Serious
     - Pixel p = 8i + j in bits 8p + 7 to 8p. The next-frame mirror moves p to 31 - p.
     - Bench runs ``alignments`` and ``frame_order`` pass against the reference model, with
       every band pixel distinct (sign-off bench, run 019).
   * - R2
     - The reuse rule "read only on entering a new tile row or column" failed for the
       zero vector at band column 48. The U leg after L2 needs tile row 11 from banks 3
       and 4, which L2 had just loaded with rows 8 and 9, so 16 wrong pixels entered
       the array.
     - Serious
     - Each tile stack entry carries its tile coordinates, and a bank is read whenever
       the tile needed is not the one held. Tags are cleared at each block's step 0.
     - Bench run ``alignments`` passes, with vectors over every band alignment and tile
       boundary and a window that reads tile (0, 0) right after an idle step (run 019).
   * - R3
     - Below 16 columns the mirrored next window leaves the previous window's banks. At
       8 columns and band column 48 the previous frame needs bank 0 word 25 and the
       next frame bank 1 word 29 in the same step.
     - Serious
     - ``COLUMNS`` is fixed at 16. Each group keeps its own base address. A narrower
       array would be a derivative with its own next-group address path.
     - ``COLUMNS`` is 16 in every synthesis (runs 006 and 019). Bench runs ``alignments``
       and ``fill_hold`` cover bx mod 8 from 0 to 7 and so every next-group word offset.
   * - R4
     - The unit table summed to 43,000 cells, not 38,000, and about 53,000 with growth.
       Choosing the column count to land nearest 50,000 cells would have given 14
       columns, two passes and about 195 cycles per block, 5.6 M blocks/s, below 8K at
       60.
     - Serious
     - Sum corrected. ``COLUMNS`` stays 16 for the 106-cycle budget, the cell count is
       an outcome, and the outline is derived again (about 437 by 109 um).
     - First synthesis 46,702 cells (run 006), 46,546 on LVT and SLVT (run 019) and
       46,583 for the final layout (run 033), and 96 cycles per block from the bench run
       ``workload`` (run 033).
   * - R5
     - A register reset alone left the core on the old weights, because the request
       level did not change, and a stale acknowledge could be taken for the next write.
       A core reset alone had no clean copy.
     - Serious
     - Either reset ends with one copy into the core, the port behind it stays low until
       that copy is done, and the handshake restarts from the synchronized state.
     - Bench runs ``reg_reset`` and ``core_reset`` pass, with a vector, a fill and a
       register access in the first cycle after each reset (run 019).
   * - R6
     - A fill taken one cycle before its block's vector could be written after the
       block's first read of that bank, because the read wins, so the block saw the old
       tile.
     - Serious
     - ``initial_ready`` stays low while a fill is in the fill register or a write
       queue.
     - Bench run ``fill_ahead`` passes (run 019).
   * - R7
     - With ``refined_ready`` low, a fetch unit that only sent a block's columns before
       its vector could send block k + 3's columns and overwrite columns that the
       waiting block k + 1 needs, at half vectors of 29 or more.
     - Serious
     - Block m's columns are sent only after vector m - 2 is taken, and a row reload
       only after the row's last vector. The engine holds fills into columns of taken
       blocks until their search ends.
     - The fetch-model assertions hold in every run, and bench runs ``backpressure`` and
       ``fill_hold`` pass, the latter with fills sent as early as the rules allow
       (run 019).
   * - R8
     - Copying the configuration "between blocks" had no clean instant at full rate.
       Any copy point either split a block's 81 locations or gave the next block old
       thresholds with new weights.
     - Serious
     - Each block takes its class's five ring weights at acceptance and carries them,
       and the core copies in a cycle without an acceptance.
     - Bench runs ``weights`` and ``registers`` pass (run 019).
   * - R9
     - A 10 um shared channel had 485 vertical tracks on M3 and M5 (641 with M7) for
       530 read-side nets, 109%, and 1,042 nets with the write bus.
     - Serious
     - Channels of 16 um, five of them shared by facing pairs (row 412.5 um). Write
       buses run over the macros on M6. The line or column select sits beside each tile
       stack, so 64 bits per bank leave the channel.
     - Global routing with no overflow at placement (runs 006 and 010) and at routing
       (run 016), the channels at 20 to 69% of their tracks. The final layout's global
       route has no gcell over its tracks (run 032).
   * - R10
     - The first front edge (halve, clamp, add the block position, bank and word
       select, 180 um route) came to about 935 ps with OCV against 879 ps.
     - Serious
     - The window base is registered at E1 and the per-bank addresses at E2, so a = 6,
       b = 7 and the latency is exactly 109.
     - Placed SS setup +24.0 ps (run 010), routed sign-off SS setup +11.4 ps (run 019)
       and +24.1 ps on the final layout (run 033), and a latency of 109 from the bench
       run ``workload`` (run 033).
   * - R11
     - A ready flop with a synchronous reset still reads 1 on the first edge of a reset,
       so one transfer could be taken. A gated branch stalled by backpressure kept
       ``refined_valid`` through a reset.
     - Minor
     - Every ready and valid is ANDed with the synchronized reset, and every clock gate
       enable includes the reset.
     - Bench runs ``core_reset`` and ``reg_reset`` pass, and so does the four-state reset
       simulation of the RTL and the placed netlist (``make reset-sim``).
   * - R12
     - "Up to ten spare cycles" left out any gap that the tile stacks might need
       between blocks, and "about 187 cycles at 8 columns" left out the second load.
     - Minor
     - Corrected to 7 to 10 spare cycles and about 195 cycles at 8 columns with two
       loads. 8 columns is a derivative only.
     - 96 cycles per block from the bench run ``workload`` (runs 019 and 033).
   * - R13
     - The output budget against a 480 ps tree rooted at the west edge appeared to miss
       by 75 ps.
     - Minor
     - No fault as stated. Port budgets count from the mean clock arrival at the
       block's registers, so insertion cancels. The port registers must sit within the
       skew window of that mean, and the trunk runs on M6 and M7.
     - Sign-off ``clocks`` and ``sdc`` pass, with the port registers within 11 ps of the
       mean arrival at SS (runs 018 and 019), and within 8.1 ps in func on the final
       layout (run 033).
   * - R14
     - The SRAM's 218 ps read and 50 ps setup and hold are typical-only figures. Derated
       by 10% they are 240 ps and 55 ps, which needs about one hold buffer per SRAM
       input.
     - Minor
     - Figures corrected in the plan. Each write bus is hold-fixed once at its driver.
     - Routed FF hold at sign-off is +7.3 ps in all three modes on the final layout
       (run 033), which holds 3,502 hold cells (run 032). Run 019 missed it by 6.4 ps on
       two scan chain heads and one SRAM write data pin, which the port buffers and the
       ECO stage mended (runs 020 and 023).
   * - R15
     - Found after the review, by working the handshake through: a register reset
       during an update dropped the request and changed the held words at the same
       ``reg_clk`` edge, so a core copy still under way could sample a mix of old
       values and defaults.
     - Serious
     - The held words take their defaults one ``reg_clk`` edge after the request falls,
       which holds while ``core_clk`` runs at least four times faster than ``reg_clk``.
     - Not observable in simulation, which takes all old or all new values. Bench run
       ``reg_reset`` passes with a block taken between the reset and the copy (run 019).
   * - R16
     - Tile tags outlived a band reload. A row of zero vectors ends at x = 7664, whose
       last leg runs along oy = -4, and the next row starts at x = 0. Nothing in the
       plan cleared the tags, so a first read that matched a kept tile took the old
       row's pixels. The next group's word offset also moves with bx mod 8, so even
       inside a row the two groups' hits could differ.
     - Serious
     - Already in the design: both groups share one set of tags, and every block's step
       0 reads each bank it needs and clears the rest.
     - The ``tile_tags`` part of bench run ``alignments`` passes (run 027). It runs that
       row end and reload, which in the design's stored coordinates keeps no matching
       word, and then two block pairs in which four banks of the second block's step 0
       want the word kept from the block before, once across a reload and once from bx
       mod 8 = 7 to 0. With the clearing taken out it fails on both pairs, and so do the
       older runs ``fill_ahead``, ``fill_hold`` and ``random`` with seed 2, while the
       rest of ``alignments`` passes.
   * - R17
     - Block m's columns, sent as soon as vector m - 2 was accepted, land in block m -
       2's range and wait in the fill register until its E98. ``initial_ready`` stays
       low meanwhile, so vector m - 1 and every later one came about 180 cycles apart,
       6.1 M blocks/s against 7.78 M.
     - Serious
     - Already in the specification: a held fill waits in the fill register, and the
       fetch unit sends block m's columns after vector m - 1 to keep the rate. Sending
       them earlier stays legal and only costs rate.
     - The ``pan`` part of bench run ``fill_hold`` passes (run 027), at half vectors of
       -44 and +44 across, with 96 cycles between blocks and a latency of 109. The
       columns sent ahead give 180 cycles, and the rate check fails on that order
       (``+pan_order=ahead``).
   * - R18
     - One result register could not hold the result of block m and reserve room for
       block m + 1, which is due at E96 to E106, before m's result arrives at E108. With
       ``refined_ready`` low from E108 past E214, m + 1's result would overwrite m's.
       Waiting for m to leave instead would miss the 106-cycle budget.
     - Serious
     - Already in the design: a two-entry output queue, and ``initial_ready`` counts the
       results waiting plus the blocks accepted whose result has not yet arrived.
     - The ``result_room`` part of bench run ``backpressure`` passes (run 027), with
       ``refined_ready`` low from before the first result until 320 cycles after the
       first vector. Run alone, it fails on one result register and on two entries
       without the reservation, as do the longer stalls of the run's first part.

   * - R19
     - ``scan_en`` was timed in func at half the 909 ps period, 454.5 ps. The integration
       notes therefore asked the chip for an at-speed scan enable, the scan enable tree
       needed spines on M6 and M7 with a spacing rule, and nearly all of the 500 worst
       setup ends that the layer RC slack target compares were SE pins.
     - Serious
     - Launch-on-capture with three modes. func holds ``scan_en`` and ``test_mode`` at 0,
       shift holds both at 1, and capture holds ``test_mode`` at 1 and times ``scan_en``
       at the 10 ns tester period. The scan enable tree is rebuilt for that budget without
       spines or spacing rule.
     - The whole sign-off run in func, shift and capture at SS, TT and FF passes on the
       final layout (run 033). The layer RC measurement on that layout finds all 500
       worst setup ends functional, with no SE pin among them (run 032).
   * - R20
     - Had the scan port budgets been limited to shift and capture, ``scan_in`` would
       still reach the SI pins and ``scan_out`` would still toggle in func, so their
       delays there would either have no budget, which the sign-off sdc check fails, or
       be missing, which the constrained check fails.
     - Serious
     - The scan ports keep half of their chain's period in every mode. ``scan_en`` is
       constant in func and shift, so its budget binds in capture.
     - Sign-off ``sdc`` (30 of 30 items) and ``constrained`` (26 of 26) pass in func,
       shift and capture on the final layout (run 033). They passed in the same way on
       the layout of run 030, in the first sign-off run with the new constraints
       (run 031).
   * - R21
     - In capture ``test_mode`` takes ``core_rst_n`` through the bypass to every core
       flop's synchronous reset and clock gate enable. The reset crossings were listed
       for func only, and the reset pins had no hold check in any mode. At FF the reset
       reaches the flops before the clock does, so a reset change at a clock edge would
       be taken one cycle early.
     - Serious
     - In shift and capture each reset pin is a data input of its domain, timed at half
       the test period with its hold check kept. The reset crossings are listed for each
       mode, the synchronizers in func and their clears in shift and capture.
     - Sign-off hold at FF passes in shift and capture, +7.3 ps at the worst end and
       +54.9 ps (``core_rst_n``) and +51.2 ps (``reg_rst_n``) on the reset pins' own
       paths, and the crossing check passes 11 of 11 items, with the clears of both
       synchronizers listed for shift and capture (run 033). The crossing search covers
       func and capture, and it leaves shift out because that mode only shifts the
       chains. The four-state reset simulation of ``make ci`` (``tests/reset``), whose
       third round releases both resets with ``test_mode`` at 1, passes on the RTL and
       the placed netlist.
   * - R22
     - In capture ``scan_en`` was timed against ``core_clk`` only, so the SE pins of the
       register chain fell under the core-to-register crossing bound, which has no hold
       check. With ``reg_clk`` 2 ns behind ``core_clk`` and ``scan_en`` changing 1.7 ns
       after its reference edge, chain 7 would shift or capture wrongly while sign-off
       passed.
     - Serious
     - ``scan_en`` is timed in capture against both clocks, with an input delay on each.
       A capture cycle pulses one domain only, so paths between the domains stay bounded
       as crossings.
     - Sign-off slack in capture on the ``reg_clk`` SE pins: setup +3,655.8 ps at SS
       and hold +22.7 ps at FF, the latter on ``u_config.config_ack`` (run 033).
   * - R23
     - The hand-off timing model and SDC were written in func alone, where ``scan_en`` is
       held at 0, so the chip could not time its test controller against the block's
       5 ns budget for ``scan_en``.
     - Minor
     - The views add a timing model for capture at each corner and an SDC for each mode.
     - The capture Liberty at SS, TT and FF and the capture SDC are in ``build/views``,
       and the view read-back check (``make check-views``) passes on them within 1 ps.
       In each capture session 1,010 of the 1,018 port checks agree, and the other 8 are
       those of the reset pins, which the check leaves out and names (run 032).
   * - R24
     - The specification's cell setting was 100,000. Sign-off reads the setting as the
       planned size and allows 1.5 times it, so a design of 150,000 cells, three times
       the plan, would have passed.
     - Minor
     - The setting is 66,700, which puts the ceiling at about 100,000, twice the plan.
     - The sign-off size check reads the setting of 66,700 and passes, with a ceiling of
       1.5 times it, 100,050 cells. It counts 46,506 cells, buffers and ties aside, of
       the 46,583 that synthesis gave (run 033).

   * - R25
     - With the port gates on the synchronizer stage, a reset pin asserted in a capture
       cycle still reached the gated outputs through the stage's clear, which timing
       skips by default, so with the multicycle lines removed nothing would report a path
       with no time in it.
     - Serious
     - The gates take ``stage_n | test_mode``. In shift and capture every output is its
       flop, which takes the pin as a synchronous reset, so no path runs from a reset pin
       to a port in shift and capture.
     - Sign-off slack of the 1.1 configuration in shift and capture with no multicycle or
       test-mode false path on the reset pins, and its exceptions check (run 042). Bench run
       ``registers,weights,test_mode`` shows each output following its flop in test mode,
       and the reset test of 1.1 allows a port to stay high only up to the first edge of
       its clock there.
   * - R26
     - The ECO changes the register port's function in func, so a proof of the ECO
       netlist against the 1.0 netlist must fail, and one that passed would lack the
       change.
     - Serious
     - The only equivalence claim is the final ECO netlist against the patched RTL.
     - Sign-off equivalence and RTL checks of the 1.1 configuration, whose files.synth is
       the patched netlist (run 042).
   * - R27
     - Bring-up with ``reg_rst_n`` released and ``core_rst_n`` held: the first THRESHOLD
       write waited for a core copy that a core in reset never takes, and the port hung.
     - Serious
     - The core side of the configuration is reset by the register reset through its own
       synchronizer, and not by the core reset. Copies go on during a core reset.
     - Bench runs ``core_reset`` (reads and THRESHOLD and WEIGHT writes during a long core
       reset, then blocks that use the written values), ``reg_ratios`` (a register reset
       alone in mid-traffic and during an update, at 11:1, 2:1, 1:1 and 1:4, with every
       block's result matched against each complete value set) and ``core_reset`` and
       ``reg_reset`` (an access of each port in the first cycle after each reset).
   * - R28
     - With reads open, a STATUS read on the first edge after a register reset returned
       update_pending 0 while the core still held the old weights.
     - Moderate
     - Both sides reset to the defaults together, and the specification states what each
       STATUS bit reads after each reset.
     - Bench run ``reg_reset`` reads STATUS and a WEIGHT register at Rr + 1 and checks
       them against the specification.
   * - R29
     - Incremental placement spreads cells again, so new buffers in the crowded centre
       channel would move 1.0 cells.
     - Moderate
     - Every 1.0 cell is locked and don't-touch through the ECO, and only new cells are
       placed, beside their loads.
     - The frozen placement check and the goal of no cell moved or resized (run 042).
   * - R30
     - During a register reset the sequencer took a vector that the port never offered,
       because its acceptance used the ``initial_ready`` flop and not the gated port. One
       port transfer gave two blocks.
     - Serious
     - ``initial_valid`` reaches the sequencer through the same gate as ``initial_ready``.
     - Bench run ``reg_reset`` holds a vector on ``initial_valid`` through a register reset
       and counts one transfer and one refined vector.
   * - R31
     - With ``core_clk`` or ``reg_clk`` stopped across a register reset in mid-update, a
       stale acknowledge or request completed a new handshake, so the core's copy differed
       from the registers with update_pending at 0.
     - Moderate
     - The acknowledge's synchronizer leaves reset high, so the register side waits for the
       core's real acknowledge, and the register side makes one round of the handshake
       after every register reset before it takes a THRESHOLD or WEIGHT write. A stopped
       ``reg_clk`` can still leave the core with the values from before the reset until it
       runs again, which Propus-BME interface, Resets, states.
     - Bench run ``clock_stops`` stops each clock across a register reset during an
       update, then writes, and checks that once a write has been acknowledged and STATUS
       reads update_pending 0, blocks use the register values.
   * - R32
     - A block taken at the edge where the register reset asserts could start with a
       shadow copy that was partly reset, because the reset reaches the shadow flops
       through the asynchronous stage at different times.
     - Moderate
     - The core side takes the register reset from a flop after its synchronizer, which
       also drives the ``initial_ready`` gate and the sequencer's gate, so all of them see
       it at one edge.
     - The flop's paths are timed in func by sign-off (run 042). Bench run ``reg_reset``
       takes a block at the first edge after the pin falls and checks that it uses the
       values from before the reset. RTL simulation has no such race, so no bench run can
       show the fault itself.
   * - R33
     - The integration notes and the review still described release 1.0.
     - Moderate
     - Propus-BME integration notes and this review are brought to 1.1.
     - This document and the integration notes.
   * - R34
     - The update time of "about 4 to 8 ``reg_clk`` cycles" holds only near 11:1. At 1:4
       an update took about 30.
     - Minor
     - The specification gives the time in both clocks.
     - Bench run ``reg_ratios`` checks every acknowledge at 2:1, 1:1 and 1:4 against its
       own model of the handshake, and the first THRESHOLD write after a register reset
       there at Rr + 13, Rr + 15 or 16, and Rr + 34 to 38.
   * - R35
     - In func ``reg_rst_n`` into the new synchronizer was bounded only by one ``reg_clk``
       period.
     - Minor
     - It gets one ``core_clk`` period there.
     - Sign-off constrained and slack checks of the 1.1 configuration (run 042).
   * - R36
     - Wording that a testbench could not check: an exception that applied to one port only,
       the registers' return to the defaults "from the first ``core_clk`` edge", the test-mode
       exception of ``initial_ready``, and ``reg_rst_n``'s timing against both clocks.
     - Minor
     - Propus-BME interface, Resets and Port timing, state each.
     - The bench runs named under R25 to R28.
   * - R37
     - Sign-off of the first ECO layout found the removal of the synchronizer clears 26 ps
       short in shift and capture. The review had found it met with nanoseconds to spare,
       but the reset pins may rise at the mean clock arrival there.
     - Moderate
     - A stage of the ECO puts delay cells ahead of each clear that misses 10 ps of removal
       on the routed extraction, and routes them.
     - Sign-off slack in shift and capture at SS, TT and FF (runs 037, 038 and 042).
   * - R38
     - With the fixes of R31, a register reset with ``core_clk`` at a quarter of
       ``reg_clk`` let the register side leave reset before the core side had taken its
       own, see the old acknowledge low and accept a THRESHOLD write whose copy the core's
       reset then lost.
     - Serious
     - After every register reset the register side makes one round of the handshake
       before it takes a THRESHOLD or WEIGHT write (Propus-BME plan, Configuration
       handshake).
     - Bench runs ``reg_ratios`` and ``clock_stops``, which found it.
   * - R39
     - The register gates' cell, ICGx1, driving an SRAM clock pin of 25 fF gives about
       237 ps of slew at TT and 194 ps of delay at SS, against sign-off's 60 ps for a clock
       pin, and nothing before sign-off flags it, because the cell's load limit is not
       reached.
     - Serious
     - The SRAM's gate is ICGx8DC, which drives the pin about as fast as the 1.1 leaf
       buffer, and ICGx5 at the two inner SRAMs, where no gap near the pins takes the
       larger cell (Propus-BME plan, Release 1.2 ECO).
     - Trial run 046 (slew and arrival at each SRAM pin at SS, TT and FF by cell); sign-off
       clocks and electrical checks on the 1.2 database (run 047).
   * - R40
     - Tapping the gate higher in the tree to hide its delay repeats run 011, where a
       separate tap per SRAM clocked the SRAMs 100 to 175 ps late, and a stub on a trunk
       net moves every register below it.
     - Serious
     - The trial chose between the SRAM's own leaf and the leaf's parent for each SRAM and
       took the parent, in place of the leaf buffer, which moves the SRAM clocks by 2 to 15
       ps at FF. The 23 SRAM inputs left under 5 ps of FF hold take delay cells, under a
       goal. No net above the leaves' parents is touched.
     - Trial run 046 (per SRAM: arrival, slews, hold at the 264 inputs, every register's
       clock arrival); sign-off slack, clocks, frozen and goals (run 047).
   * - R41
     - A margin taken from the 1.1 slacks misses what the edit itself moves: the leaf or
       parent nets that lose or gain a pin change their sinks' arrivals, and the shared
       clock path splits at the gate, so common-path credit is lost on the split part.
     - Moderate
     - The margins are derived on the trial's routed and extracted edit, timed with
       common-path credit against a reference that went through the same steps, over
       every register and gate clock pin. In this tree the SRAMs hang alone on their
       leaves, so the effect is the parents' other leaves moving, which the trial reads as
       117 pins later by up to 6.7 ps at FF and none earlier.
     - Trial run 046 (hold at FF in func and shift on all 2,640 SRAM inputs and the clock
       pins that moved); sign-off slack (run 047).
   * - R42
     - The first estimate of the saving counted all 31.3 mW of the SRAM Liberty share,
       though 1.3 mW is leakage and 0.4 mW other pins and read-data nets, used the
       per-block maximum of reads as the duty, and misstated the logic's leakage.
     - Minor
     - The saving is each bank's clock-pin power times one minus its measured duty, from a
       breakdown of the 1.1 run by group and kind. It gives 23.1 mW and 93.3 mW in all,
       and the power goal of 95.0 mW is set from it. The logic leaks 0.08 mW, so there is
       no threshold swap.
     - Breakdown run 045; the bench's per-bank enabled cycles (751, 714, 709, 723 and 740
       in each group on the workload); sign-off power with its goal (run 047).
   * - R43
     - The ``[frozen]`` clock tree item compares cells, places and sinks, so the changed
       SRAM sinks and the leaf buffers that the gates replace fail it.
     - Minor
     - The ten removed leaf buffers, the gates and the SRAM clock sinks are excepted, with
       their reason.
     - ``signoff run --only frozen`` on the ECO layout (run 046), then the whole sign-off
       run (run 047).
   * - R44
     - The power goal and the 93.3 mW estimate are averages over the whole workload run, a
       third of which is the band's preload, the drain and idle cycles. At the block rate a
       bank is enabled in 28 to 30% of the cycles, and the block draws about 11 mW more.
     - Serious
     - The goal stays on the whole workload run, which is the specification's workload
       and the run that gave 1.1's 116.4 mW, so the two releases compare on one run. The
       block-rate figures of both releases are measured with a window over twenty blocks
       and given beside them (Propus-BME integration notes, Power).
     - Sign-off power with its goal (run 047); the windowed power of 1.1 and 1.2 (run
       048).
   * - R45
     - The leaf's parent is a last-level net of the tree, and the ECO routes it again
       whole, not only a stub to the gate. The router also moves other clock nets' wires,
       and ``[frozen]`` compares cells, places and sinks but not wires, so nothing lists
       them.
     - Moderate
     - The arrangement is the one the trial chose, and no net above the parents is
       touched. The ECO stage lists every clock net whose wires changed, and the timing of
       every register clock pin against the reference is in the trial.
     - ``reports/clock_wires.txt`` of the ECO stage (ten nets on the final layout); trial
       run 046; sign-off slack and clocks (runs 047 and 048).
   * - R46
     - The trial's 5 ps margin is on the project's extraction, which differs from
       sign-off's by up to 10 ps at a pin. Sign-off read 2.39 ps on an SRAM input that the
       trial kept at 5.6 ps, below the 1.1 block's 2.8 ps.
     - Moderate
     - The 7 SRAM inputs that sign-off read under 5 ps on the first ECO layout take a
       delay cell too, 30 in all.
     - Sign-off slack at FF in every mode on the final layout (run 048).
   * - R47
     - The wrapper's first draft named ICGx4, which gives 56 ps of slew at TT into the
       bare pin, and the layout places other cells than the RTL names.
     - Moderate
     - The wrapper names ICGx8DC in RVT like the other wrappers, and the plan states that
       the layout places the LVT flavour and ICGx5 at the two inner SRAMs.
     - Sign-off equivalence and electrical checks (run 047).
   * - R48
     - The bench left out every cycle with ``scan_en`` high and no run raised it, so a gate
       whose SE is tied low passed, and no fault covered a late enable.
     - Minor
     - The ``test_mode`` run shifts with ``scan_en`` high, where every SRAM must see an
       edge in every cycle. Faults with SE tied low and with the enable a cycle late join
       the two others.
     - Sign-off bench and faults (run 048 and the release build).
   * - R49
     - The delay cells sit on write-data nets that the five SRAMs of a group share, so
       they move the other ends of those nets, and the trial did not time them again.
     - Minor
     - The trial times every arrangement after its delay cells, and its tables give the
       worst hold of each SRAM after them. The other ends move by -15 to +29 ps and keep
       at least 11.9 ps at FF.
     - Trial run 046; sign-off slack (run 048).
   * - R50
     - The ``[frozen]`` exception for the SRAM sinks named the whole SRAM instances, so a
       moved SRAM would have passed the placement item.
     - Minor
     - The check names a changed sink by its instance, so the exception must name the
       SRAMs, and the placement item then passes a moved SRAM. The goal of no moved cell
       counts every moved cell, excepted or not, and catches it.
     - A copy of the final layout with one SRAM moved by 0.108 um passed ``frozen`` and
       failed the goal on cells moved (run 048).
   * - R51
     - The two inner SRAM clock nets run 15 and 28 um up to M7 from their gates, where the
       1.1 leaf nets were under 2 um, with no extra spacing.
     - Minor
     - They keep the leaf nets' rule. A scratch run with the trunk's double spacing moved
       13 clock nets rather than 7 and cost 1 ps of FF hold. Their slews are named in the
       run records.
     - Sign-off clocks and electrical (runs 047 and 048).
   * - R52
     - Sections of the plan outside the release's own (clock tree, test, timing risks)
       still described 1.1, and some figures named no run or the wrong one.
     - Minor
     - The sections are updated, and every figure names its run.
     - The records of runs 045 to 048.
   * - R53
     - Power and static drop of releases 1.0 to 1.2 were judged on the average of the
       whole workload run, a third of which is the band's preload, the drain and idle
       cycles. On the 1.2 layout that reads 92.9 mW and 2.20% on VSS, while the block
       draws 106.3 mW at the block rate (run 048), so the drop was judged on about 13% less
       current than the block draws in operation.
     - Major
     - Release 1.2.1 signs off power and drop over the run's steady part, 19 blocks at
       96 cycles, which the bench prints and checks, with goals that fail when the bench
       and the configured window part by more than a clock period (Propus-BME plan,
       Release 1.2.1 power at the block rate).
     - Runs 051 (window, its check failing on a held vector, a moved bound failing) and
       052 to 054 (106.3 mW, 1.87% on VDD and 2.43% on VSS).
   * - R54
     - A ``reg_rst_n`` pulse with no ``reg_clk`` edge in it, during the request of a
       THRESHOLD or WEIGHT update, released the core side of the configuration at Rc while
       the register side still requested. The core copied the abandoned words, and blocks
       used them until the register side's round of the defaults, about 60 ``core_clk``
       cycles at the func clocks and several blocks with a slow ``reg_clk``. The chip
       owes the pins only a clean edge, so such a pulse is allowed. A register reset with
       ``reg_clk`` stopped had the same cause.
     - Serious
     - Release 1.3 gates the request into the core side with the register side's reset
       synchronizer stage, which the pin clears at once (Propus-BME plan, Configuration
       handshake and Release 1.3 ECO).
     - Bench run ``reg_reset_short`` at the func clocks and at ``reg_clk`` 97 ns, with
       ``reg_clk`` running and stopped, failing on 1.2.1 and passing on 1.3 in both
       simulators (run 055), and the 1.3 sign-off (runs 056 to 059).

The review also worked the following through and found them sound: the bank map
(distinct banks for three adjacent tiles across the wrap and for five stacked tiles, 64
words each), the mirror at 16 columns (same banks, top two word bits offset), the
vectors (+10, -6) and (+7, +3) at band column 48, the element pairing under the reversed
next-frame feed, the spiral ring order and the tie rule, the clamp at ±44 and ±28, the
band reload rate (10.25 M blocks/s against 7.78 M), fill traffic within about 90 cycles
per block with the frames alternating, the array's cell estimate, IR drop at about
160 mA, the direction-select fanout with 32 copies, the tree and compare stage delays,
the room for pins on the north edge, and the scan port budgets. The review of the test
modes found these sound: the hold of the shift paths is timed in every mode, ``test_mode``
(0, 1, 1) and ``scan_en`` (0, 1, free) each change value between the modes, and the die
of 50,191.9 um2 meets the specification's goal of 50,200 um2. The review of 1.1 found these
sound: the first-access edges R + 2 for fills and vectors, Rr + 1 for reads with STATUS at
0x0000_0002 and the WEIGHT defaults, the test-mode gates, which leave no path from a reset
pin to a port, the held words staying frozen from a request until its release at 11:1 and
1:4, copies going on during a core reset, blocks in flight keeping their weights, and a 1.0
driver that polls core_configured.

Because the tile-stack tags are cleared at each block's step 0 (R16), no gap is needed
between blocks and the spare of R12 is exactly 10 cycles.
