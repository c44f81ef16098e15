// Fill port and the write queues of both frame groups.
// An accepted fill waits in the fill register while a block that may read its tile column is
// still searching, then moves into the two-entry queue of its frame. Next-frame tiles are
// mirrored on that move. The sequencer grants a queue head any slot in which its bank is not
// read, and the granted word is loaded into the group's write bus register.
module bme_fill
  import bme_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic scan_enable,

  // Fill port
  input  logic fill_valid,
  output logic fill_ready,
  input  logic fill_frame,
  input  logic [3:0] fill_column,
  input  logic [4:0] fill_row,
  input  logic [WORD_BITS-1:0] fill_data,

  // Search state from the sequencer, by natural tile column
  input  logic [TILE_COLUMNS-1:0] column_hold,
  input  logic [TILE_COLUMNS-1:0] column_hold_next,
  output logic fill_pending_next,

  // Queue heads and write slots
  output logic [FRAMES-1:0] head_valid,
  output logic [FRAMES-1:0][BANKS-1:0] head_bank,
  output logic [FRAMES-1:0][ADDRESS_BITS-1:0] head_word,
  input  logic [FRAMES-1:0] write_grant,
  output logic [FRAMES-1:0][WORD_BITS-1:0] write_data
);

  localparam int PIXELS = WORD_BITS / PIXEL_BITS;

  logic accept;
  logic move;
  logic register_valid;
  logic register_valid_next;
  logic register_frame;
  logic [3:0] register_column;
  logic [4:0] register_row;
  logic [WORD_BITS-1:0] register_data;
  logic register_clock;
  logic frame_next;
  logic [3:0] column_next;
  logic [FRAMES-1:0] queue_full;
  logic [FRAMES-1:0] queue_room_next;
  logic [FRAMES-1:0] queue_busy_next;

  assign accept = fill_valid & fill_ready;

  // Fill register
  assign move = register_valid & ~column_hold[register_column] & ~queue_full[register_frame];

  always_comb begin
    if (accept) begin
      register_valid_next = fill_row < 5'(TILE_ROWS);
      frame_next = fill_frame;
      column_next = fill_column;
    end else begin
      register_valid_next = register_valid & ~move;
      frame_next = register_frame;
      column_next = register_column;
    end
  end

  bme_clock_gate u_register_gate (
    .clock(clock),
    .enable(accept | reset),
    .scan_enable(scan_enable),
    .gated_clock(register_clock)
  );

  always_ff @(posedge register_clock) begin
    register_frame <= fill_frame;
    register_column <= fill_column;
    register_row <= fill_row;
    register_data <= fill_data;
  end

  // A fill can be taken in the next cycle when the register will be empty, or when its
  // fill will surely move then. column_hold_next is all ones after a block is accepted.
  always_ff @(posedge clock) begin
    if (reset) begin
      register_valid <= 1'b0;
      fill_ready <= 1'b0;
    end else begin
      register_valid <= register_valid_next;
      fill_ready <= ~register_valid_next | (~column_hold_next[column_next] & queue_room_next[frame_next]);
    end
  end

  assign fill_pending_next = register_valid_next | (|queue_busy_next);

  // Write queues
  for (genvar frame = 0; frame < FRAMES; frame++) begin : g_queue
    logic [3:0] stored_column;
    logic [4:0] stored_row;
    logic [WORD_BITS-1:0] stored_data;
    logic [BANKS-1:0] stored_bank;
    logic push;
    logic pop;
    logic [1:0] count;
    logic [1:0] count_next;
    logic write_pointer;
    logic read_pointer;
    logic [1:0][BANKS-1:0] entry_bank;
    logic [1:0][ADDRESS_BITS-1:0] entry_word;
    logic [1:0][WORD_BITS-1:0] entry_data;
    logic bus_clock;
    logic [WORD_BITS-1:0] bus_data;

    // Stored tile, mirrored in the next frame
    if (frame == 0) begin : g_previous
      assign stored_column = register_column;
      assign stored_row = register_row;
      assign stored_data = register_data;
    end else begin : g_next
      assign stored_column = 4'd13 - register_column;
      assign stored_row = 5'd19 - register_row;
      for (genvar pixel = 0; pixel < PIXELS; pixel++) begin : g_mirror
        assign stored_data[PIXEL_BITS*pixel +: PIXEL_BITS] = register_data[PIXEL_BITS*(PIXELS-1-pixel) +: PIXEL_BITS];
      end
    end

    always_comb begin
      stored_bank = '0;
      stored_bank[tile_bank(stored_column[1:0], stored_row)] = 1'b1;
    end

    // Occupancy
    assign push = move & (register_frame == 1'(frame));
    assign pop = write_grant[frame];
    assign count_next = count + 2'(push) - 2'(pop);
    assign queue_full[frame] = count == 2'd2;
    assign queue_room_next[frame] = count_next != 2'd2;
    assign queue_busy_next[frame] = count_next != 2'd0;

    always_ff @(posedge clock) begin
      if (reset) begin
        count <= 2'd0;
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
      end else begin
        count <= count_next;
        write_pointer <= write_pointer ^ push;
        read_pointer <= read_pointer ^ pop;
      end
    end

    // Entries
    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      logic entry_clock;
      logic [BANKS-1:0] bank;
      logic [ADDRESS_BITS-1:0] word;
      logic [WORD_BITS-1:0] data;

      bme_clock_gate u_entry_gate (
        .clock(clock),
        .enable((push & (write_pointer == 1'(entry))) | reset),
        .scan_enable(scan_enable),
        .gated_clock(entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        bank <= stored_bank;
        word <= tile_word(stored_column, stored_row);
        data <= stored_data;
      end

      assign entry_bank[entry] = bank;
      assign entry_word[entry] = word;
      assign entry_data[entry] = data;
    end

    assign head_valid[frame] = count != 2'd0;
    assign head_bank[frame] = entry_bank[read_pointer];
    assign head_word[frame] = entry_word[read_pointer];

    // Write bus register
    bme_clock_gate u_bus_gate (
      .clock(clock),
      .enable(pop | reset),
      .scan_enable(scan_enable),
      .gated_clock(bus_clock)
    );

    always_ff @(posedge bus_clock) begin
      bus_data <= entry_data[read_pointer];
    end

    assign write_data[frame] = bus_data;
  end

  // A fill is taken only into an empty or leaving register
  assert property (@(posedge clock) disable iff (reset) ~accept | ~register_valid | move);

endmodule
