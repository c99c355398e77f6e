--- a/rtl/eq_capture.sv
+++ b/rtl/eq_capture.sv
@@ -152,6 +152,7 @@
 
     eq_sram_256x64 u_sample_mem (
       .clk        (clk),
+      .scan_en    (scan_en),
       .enable     (sample_write_bank || (read_sample && read_bank == 1'(bank))),
       .write      (sample_write_bank),
       .address    (sample_write_bank ? sample_entry_q[7:0] : read_row),
@@ -161,6 +162,7 @@
 
     eq_sram_256x64 u_soft_mem (
       .clk        (clk),
+      .scan_en    (scan_en),
       .enable     (soft_write_bank || (read_soft && read_bank == 1'(bank))),
       .write      (soft_write_bank),
       .address    (soft_write_bank ? soft_count_q[7:0] : read_row),
--- a/rtl/eq_memory_clock_gate.sv
+++ b/rtl/eq_memory_clock_gate.sv
@@ -0,0 +1,18 @@
+// Clock gate in front of one SRAM clock pin, sized for the pin's load.
+module eq_memory_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic scan_en,
+  output logic gated_clk
+);
+
+  // The ICGx1 of eq_clock_gate would give the 25 fF memory pin several
+  // times the clock slew limit, so the strongest gate of the library drives it.
+  ICGx8DC_ASAP7_75t_L u_icg (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (scan_en),
+    .GCLK (gated_clk)
+  );
+
+endmodule
--- a/rtl/eq_model_store.sv
+++ b/rtl/eq_model_store.sv
@@ -1,6 +1,7 @@
 // Model store with its configuration staging register and loader port.
 module eq_model_store (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        core_reset,
   input  logic        loader_read,
   input  logic [6:0]  loader_word,
@@ -28,6 +29,7 @@
   // the port to itself.
   eq_sram_128x64 u_store (
     .clk        (clk),
+    .scan_en    (scan_en),
     .enable     (loader_read || cfg_read || cfg_write),
     .write      (cfg_write),
     .address    (loader_read ? loader_word : cfg_word),
--- a/rtl/eq_sram_128x64.sv
+++ b/rtl/eq_sram_128x64.sv
@@ -1,6 +1,7 @@
 // Wrapper of the 128x64 single-port SRAM that holds the model sets.
 module eq_sram_128x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        enable,
   input  logic        write,
   input  logic [6:0]  address,
@@ -8,8 +9,19 @@
   output logic [63:0] read_data    // valid in the cycle after a read only
 );
 
+  // The memory is clocked only in cycles that access it, and on every
+  // cycle of shift.
+  logic gated_clk;
+
+  eq_memory_clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (enable),
+    .scan_en   (scan_en),
+    .gated_clk (gated_clk)
+  );
+
   fakeram7_128x64 u_ram (
-    .clk     (clk),
+    .clk     (gated_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
--- a/rtl/eq_sram_256x64.sv
+++ b/rtl/eq_sram_256x64.sv
@@ -1,6 +1,7 @@
 // Wrapper of one 256x64 single-port capture SRAM.
 module eq_sram_256x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  address,
@@ -8,8 +9,19 @@
   output logic [63:0] read_data    // valid in the cycle after a read only
 );
 
+  // The memory is clocked only in cycles that access it, and on every
+  // cycle of shift.
+  logic gated_clk;
+
+  eq_memory_clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (enable),
+    .scan_en   (scan_en),
+    .gated_clk (gated_clk)
+  );
+
   fakeram_256x64 u_ram (
-    .clk     (clk),
+    .clk     (gated_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
--- a/rtl/nobeoka_eq.sv
+++ b/rtl/nobeoka_eq.sv
@@ -139,6 +139,7 @@
 
   eq_model_store u_model_store (
     .clk         (clk),
+    .scan_en     (scan_en),
     .core_reset  (core_reset),
     .loader_read (loader_read),
     .loader_word (loader_word),
