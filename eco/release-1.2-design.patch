diff -ruN a/rtl/bme_bank.sv b/rtl/bme_bank.sv
--- a/rtl/bme_bank.sv
+++ b/rtl/bme_bank.sv
@@ -1,7 +1,8 @@
 // One SRAM bank with its input registers, tile stack and line or column select.
 // The stack keeps the last word read, and the select beside it passes on either one
 // tile line of eight pixels or the four pixels of one tile column, so only 64 bits
-// leave the bank for the aligner.
+// leave the bank for the aligner. The SRAM's clock is gated by its chip-enable register,
+// so the SRAM sees an edge only in a cycle with an access.
 module bme_bank
   import bme_pkg::*;
 (
@@ -29,6 +30,7 @@
   logic write_enable;
   logic [ADDRESS_BITS-1:0] address;
   logic [WORD_BITS-1:0] read_data;
+  logic sram_clock;
   logic read_landing;
   logic stack_clock;
   logic [TILE_HEIGHT-1:0][TILE_WIDTH-1:0][PIXEL_BITS-1:0] stack;
@@ -54,8 +56,16 @@
     end
   end
 
-  bme_sram u_sram (
+  // SRAM clock
+  bme_sram_clock_gate u_sram_gate (
     .clock(clock),
+    .enable(chip_enable),
+    .scan_enable(scan_enable),
+    .gated_clock(sram_clock)
+  );
+
+  bme_sram u_sram (
+    .clock(sram_clock),
     .chip_enable(chip_enable),
     .write_enable(write_enable),
     .address(address),
diff -ruN a/rtl/bme_sram_clock_gate.sv b/rtl/bme_sram_clock_gate.sv
--- a/rtl/bme_sram_clock_gate.sv
+++ b/rtl/bme_sram_clock_gate.sv
@@ -0,0 +1,17 @@
+// Clock gate of an SRAM clock pin. The pin's 25 fF needs a stronger cell than the smallest gate
+// that the register gates use.
+module bme_sram_clock_gate (
+  input  logic clock,
+  input  logic enable,
+  input  logic scan_enable,
+  output logic gated_clock
+);
+
+  ICGx8DC_ASAP7_75t_R u_cell (
+    .CLK(clock),
+    .ENA(enable),
+    .SE(scan_enable),
+    .GCLK(gated_clock)
+  );
+
+endmodule
