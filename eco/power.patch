# ------------------------------------------------------------------
# power.patch    Release 1.2 SRAM macro clock gates
# ------------------------------------------------------------------

--- a/rtl/gather.sv
+++ b/rtl/gather.sv
@@ -211,76 +211,84 @@
     // Payload banks
     // ------------------------------------------------------------------
 
-    sram_256x64 u_bank_0 (
-        .clk        (clk),
-        .enable     (bank_enable[0]),
-        .write      (bank_write[0]),
-        .address    (bank_address[0]),
-        .write_data (bank_write_data[0]),
-        .read_data  (bank_read_data[0])
-    );
-
-    sram_256x64 u_bank_1 (
-        .clk        (clk),
-        .enable     (bank_enable[1]),
-        .write      (bank_write[1]),
-        .address    (bank_address[1]),
-        .write_data (bank_write_data[1]),
-        .read_data  (bank_read_data[1])
-    );
-
-    sram_256x64 u_bank_2 (
-        .clk        (clk),
-        .enable     (bank_enable[2]),
-        .write      (bank_write[2]),
-        .address    (bank_address[2]),
-        .write_data (bank_write_data[2]),
-        .read_data  (bank_read_data[2])
-    );
-
-    sram_256x64 u_bank_3 (
-        .clk        (clk),
-        .enable     (bank_enable[3]),
-        .write      (bank_write[3]),
-        .address    (bank_address[3]),
-        .write_data (bank_write_data[3]),
-        .read_data  (bank_read_data[3])
-    );
-
-    sram_256x64 u_bank_4 (
-        .clk        (clk),
-        .enable     (bank_enable[4]),
-        .write      (bank_write[4]),
-        .address    (bank_address[4]),
-        .write_data (bank_write_data[4]),
-        .read_data  (bank_read_data[4])
-    );
-
-    sram_256x64 u_bank_5 (
-        .clk        (clk),
-        .enable     (bank_enable[5]),
-        .write      (bank_write[5]),
-        .address    (bank_address[5]),
-        .write_data (bank_write_data[5]),
-        .read_data  (bank_read_data[5])
-    );
-
-    sram_256x64 u_bank_6 (
-        .clk        (clk),
-        .enable     (bank_enable[6]),
-        .write      (bank_write[6]),
-        .address    (bank_address[6]),
-        .write_data (bank_write_data[6]),
-        .read_data  (bank_read_data[6])
-    );
-
-    sram_256x64 u_bank_7 (
-        .clk        (clk),
-        .enable     (bank_enable[7]),
-        .write      (bank_write[7]),
-        .address    (bank_address[7]),
-        .write_data (bank_write_data[7]),
-        .read_data  (bank_read_data[7])
+    sram_256x64_gated u_bank_0 (
+        .clk         (clk),
+        .test_enable (test_enable),
+        .enable      (bank_enable[0]),
+        .write       (bank_write[0]),
+        .address     (bank_address[0]),
+        .write_data  (bank_write_data[0]),
+        .read_data   (bank_read_data[0])
+    );
+
+    sram_256x64_gated u_bank_1 (
+        .clk         (clk),
+        .test_enable (test_enable),
+        .enable      (bank_enable[1]),
+        .write       (bank_write[1]),
+        .address     (bank_address[1]),
+        .write_data  (bank_write_data[1]),
+        .read_data   (bank_read_data[1])
+    );
+
+    sram_256x64_gated u_bank_2 (
+        .clk         (clk),
+        .test_enable (test_enable),
+        .enable      (bank_enable[2]),
+        .write       (bank_write[2]),
+        .address     (bank_address[2]),
+        .write_data  (bank_write_data[2]),
+        .read_data   (bank_read_data[2])
+    );
+
+    sram_256x64_gated u_bank_3 (
+        .clk         (clk),
+        .test_enable (test_enable),
+        .enable      (bank_enable[3]),
+        .write       (bank_write[3]),
+        .address     (bank_address[3]),
+        .write_data  (bank_write_data[3]),
+        .read_data   (bank_read_data[3])
+    );
+
+    sram_256x64_gated u_bank_4 (
+        .clk         (clk),
+        .test_enable (test_enable),
+        .enable      (bank_enable[4]),
+        .write       (bank_write[4]),
+        .address     (bank_address[4]),
+        .write_data  (bank_write_data[4]),
+        .read_data   (bank_read_data[4])
+    );
+
+    sram_256x64_gated u_bank_5 (
+        .clk         (clk),
+        .test_enable (test_enable),
+        .enable      (bank_enable[5]),
+        .write       (bank_write[5]),
+        .address     (bank_address[5]),
+        .write_data  (bank_write_data[5]),
+        .read_data   (bank_read_data[5])
+    );
+
+    sram_256x64_gated u_bank_6 (
+        .clk         (clk),
+        .test_enable (test_enable),
+        .enable      (bank_enable[6]),
+        .write       (bank_write[6]),
+        .address     (bank_address[6]),
+        .write_data  (bank_write_data[6]),
+        .read_data   (bank_read_data[6])
+    );
+
+    sram_256x64_gated u_bank_7 (
+        .clk         (clk),
+        .test_enable (test_enable),
+        .enable      (bank_enable[7]),
+        .write       (bank_write[7]),
+        .address     (bank_address[7]),
+        .write_data  (bank_write_data[7]),
+        .read_data   (bank_read_data[7])
     );
 
     // ------------------------------------------------------------------
--- a/rtl/index_buffer.sv
+++ b/rtl/index_buffer.sv
@@ -7,6 +7,7 @@
 (
     input  logic              clk,
     input  logic              reset,
+    input  logic              test_enable,
 
     // Fill side
     output logic              fill_available,
@@ -94,21 +95,23 @@
     end
 
     sram_128x64 u_sram_0 (
-        .clk        (clk),
-        .enable     (sram_enable[0]),
-        .write      (sram_write[0]),
-        .address    (sram_address[0]),
-        .write_data (fill_data),
-        .read_data  (sram_read_data[0])
+        .clk         (clk),
+        .test_enable (test_enable),
+        .enable      (sram_enable[0]),
+        .write       (sram_write[0]),
+        .address     (sram_address[0]),
+        .write_data  (fill_data),
+        .read_data   (sram_read_data[0])
     );
 
     sram_128x64 u_sram_1 (
-        .clk        (clk),
-        .enable     (sram_enable[1]),
-        .write      (sram_write[1]),
-        .address    (sram_address[1]),
-        .write_data (fill_data),
-        .read_data  (sram_read_data[1])
+        .clk         (clk),
+        .test_enable (test_enable),
+        .enable      (sram_enable[1]),
+        .write       (sram_write[1]),
+        .address     (sram_address[1]),
+        .write_data  (fill_data),
+        .read_data   (sram_read_data[1])
     );
 
     // Read data follows the half that was read, which is not the drain
--- a/rtl/sort_slice.sv
+++ b/rtl/sort_slice.sv
@@ -258,6 +258,7 @@
     index_buffer u_index_buffer (
         .clk              (clk),
         .reset            (core_reset),
+        .test_enable      (scan_en),
         .fill_available   (fill_available),
         .fill_write       (fill_write),
         .fill_address     (fill_address),
--- a/rtl/sram_128x64.sv
+++ b/rtl/sram_128x64.sv
@@ -4,6 +4,7 @@
 
 module sram_128x64 (
     input  logic        clk,
+    input  logic        test_enable,
     input  logic        enable,
     input  logic        write,
     input  logic [6:0]  address,
@@ -11,8 +12,20 @@
     output logic [63:0] read_data
 );
 
+    // The macro does nothing on an edge at which its enable is low and
+    // keeps its read data, so its clock runs only in enabled cycles. In
+    // scan shift the test enable opens the gate, as it does the others.
+    logic macro_clock;
+
+    clock_gate u_clock_gate (
+        .clk         (clk),
+        .enable      (enable),
+        .test_enable (test_enable),
+        .gated_clk   (macro_clock)
+    );
+
     fakeram7_128x64 u_macro (
-        .clk     (clk),
+        .clk     (macro_clock),
         .ce_in   (enable),
         .we_in   (write),
         .addr_in (address),
--- a/rtl/sram_256x64_gated.sv
+++ b/rtl/sram_256x64_gated.sv
@@ -0,0 +1,36 @@
+// ------------------------------------------------------------------
+// sram_256x64_gated.sv    256x64 SRAM macro with a gated clock
+// ------------------------------------------------------------------
+
+module sram_256x64_gated (
+    input  logic        clk,
+    input  logic        test_enable,
+    input  logic        enable,
+    input  logic        write,
+    input  logic [7:0]  address,
+    input  logic [63:0] write_data,
+    output logic [63:0] read_data
+);
+
+    // The macro does nothing on an edge at which its enable is low and
+    // keeps its read data, so its clock runs only in enabled cycles. In
+    // scan shift the test enable opens the gate, as it does the others.
+    logic macro_clock;
+
+    clock_gate u_clock_gate (
+        .clk         (clk),
+        .enable      (enable),
+        .test_enable (test_enable),
+        .gated_clk   (macro_clock)
+    );
+
+    fakeram_256x64 u_macro (
+        .clk     (macro_clock),
+        .ce_in   (enable),
+        .we_in   (write),
+        .addr_in (address),
+        .wd_in   (write_data),
+        .rd_out  (read_data)
+    );
+
+endmodule
