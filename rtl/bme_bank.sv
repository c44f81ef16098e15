// One SRAM bank with its input registers, tile stack and line or column select.
// The stack keeps the last word read, and the select beside it passes on either one
// tile line of eight pixels or the four pixels of one tile column, so only 64 bits
// leave the bank for the aligner.
module bme_bank
  import bme_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic scan_enable,

  // Slot request, registered at the SRAM pins
  input  logic read_request,
  input  logic write_request,
  input  logic [ADDRESS_BITS-1:0] address_request,
  input  logic [WORD_BITS-1:0] write_data,

  // Edge shape of the read, one cycle after the request
  input  logic edge_row,
  input  logic [2:0] edge_x_low,
  input  logic [1:0] edge_y_low,

  output logic [TILE_WIDTH-1:0][PIXEL_BITS-1:0] selected
);

  localparam int HALF = TILE_WIDTH / 2;

  logic chip_enable;
  logic write_enable;
  logic [ADDRESS_BITS-1:0] address;
  logic [WORD_BITS-1:0] read_data;
  logic read_landing;
  logic stack_clock;
  logic [TILE_HEIGHT-1:0][TILE_WIDTH-1:0][PIXEL_BITS-1:0] stack;

  // One-hot selects, the line select once per half of the output
  (* keep *) logic [1:0][TILE_HEIGHT-1:0] line_select;
  logic [TILE_WIDTH-1:0] column_select;

  // SRAM input registers
  always_ff @(posedge clock) begin
    if (reset) begin
      chip_enable <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      chip_enable <= read_request | write_request;
      write_enable <= write_request;
    end
  end

  always_ff @(posedge clock) begin
    if (read_request | write_request) begin
      address <= address_request;
    end
  end

  bme_sram u_sram (
    .clock(clock),
    .chip_enable(chip_enable),
    .write_enable(write_enable),
    .address(address),
    .write_data(write_data),
    .read_data(read_data)
  );

  // Tile stack
  always_ff @(posedge clock) begin
    if (reset) begin
      read_landing <= 1'b0;
    end else begin
      read_landing <= chip_enable & ~write_enable;
    end
  end

  bme_clock_gate u_stack_gate (
    .clock(clock),
    .enable(read_landing | reset),
    .scan_enable(scan_enable),
    .gated_clock(stack_clock)
  );

  always_ff @(posedge stack_clock) begin
    stack <= read_data;
  end

  // Line or column select
  always_ff @(posedge clock) begin
    for (int half = 0; half < 2; half++) begin
      for (int line = 0; line < TILE_HEIGHT; line++) begin
        line_select[half][line] <= edge_row && edge_y_low == 2'(line);
      end
    end
    for (int column = 0; column < TILE_WIDTH; column++) begin
      column_select[column] <= !edge_row && edge_x_low == 3'(column);
    end
  end

  // A column edge uses the lower four pixels only
  always_comb begin
    for (int pixel = 0; pixel < TILE_WIDTH; pixel++) begin
      selected[pixel] = '0;
      for (int line = 0; line < TILE_HEIGHT; line++) begin
        if (line_select[pixel / HALF][line]) begin
          selected[pixel] = selected[pixel] | stack[line][pixel];
        end
      end
      if (pixel < TILE_HEIGHT) begin
        for (int column = 0; column < TILE_WIDTH; column++) begin
          if (column_select[column]) begin
            selected[pixel] = selected[pixel] | stack[pixel][column];
          end
        end
      end
    end
  end

endmodule
