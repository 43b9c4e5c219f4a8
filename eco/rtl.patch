diff --git a/rtl/antenna/smon_spectrogram.sv b/rtl/antenna/smon_spectrogram.sv
index 1ac1cf4..404767a 100644
--- a/rtl/antenna/smon_spectrogram.sv
+++ b/rtl/antenna/smon_spectrogram.sv
@@ -229,9 +229,12 @@ module smon_spectrogram (
   assign read_low      = read_en & ~read_slot[4];
   assign read_high     = read_en & read_slot[4];
 
+  // The chip enables are cleared in reset, because synthesis gates each
+  // wrapper's output register with a read flag that follows its chip enable.
+  // After a main reset of two cycles the flags would stay unknown otherwise.
   smon_ram_256x128 u_buffer_low (
     .clk   (gated_clk),
-    .en    (write_low | read_low),
+    .en    ((write_low | read_low) & rst_n),
     .we    (write_low),
     .addr  (write_low ? write_address : read_address),
     .wdata ({log_power, packed_bytes}),
@@ -240,7 +243,7 @@ module smon_spectrogram (
 
   smon_ram_256x128 u_buffer_high (
     .clk   (gated_clk),
-    .en    (write_high | read_high),
+    .en    ((write_high | read_high) & rst_n),
     .we    (write_high),
     .addr  (write_high ? write_address : read_address),
     .wdata ({log_power, packed_bytes}),
diff --git a/rtl/antenna/smon_statistics.sv b/rtl/antenna/smon_statistics.sv
index 0d61973..5a1f483 100644
--- a/rtl/antenna/smon_statistics.sv
+++ b/rtl/antenna/smon_statistics.sv
@@ -122,9 +122,12 @@ module smon_statistics (
     end
   end
 
+  // The read enables are cleared in reset, because synthesis gates each
+  // wrapper's output register with a read flag that follows its read enable.
+  // After a main reset of two cycles the flags would stay unknown otherwise.
   smon_regfile_128x64 u_trace (
     .clk     (gated_clk),
-    .rd_en   (trace_read_enable),
+    .rd_en   (trace_read_enable & rst_n),
     .rd_addr (trace_read_address),
     .rd_data (trace_word),
     .wr_en   (trace_write_enable),
@@ -136,7 +139,7 @@ module smon_statistics (
   // that no input register of the wrapper is tied to a constant.
   smon_regfile_128x64 u_mask (
     .clk     (gated_clk),
-    .rd_en   (log_valid),
+    .rd_en   (log_valid & rst_n),
     .rd_addr (log_slot[6:0]),
     .rd_data (mask_word),
     .wr_en   (mask_write_enable),
diff --git a/rtl/antenna/smon_window.sv b/rtl/antenna/smon_window.sv
index 4a0bcc9..11ade37 100644
--- a/rtl/antenna/smon_window.sv
+++ b/rtl/antenna/smon_window.sv
@@ -133,10 +133,13 @@ module smon_window (
   // The even sample of a pair is the one in the first delay stage.
   assign history_write_data = {16'd0, in_q, in_i, delay_sample[0]};
 
+  // The chip enables are cleared in reset, because synthesis gates each
+  // wrapper's output register with a read flag that follows its chip enable.
+  // After a main reset of two cycles the flags would stay unknown otherwise.
   for (genvar m = 0; m < 3; m++) begin : g_history
     smon_ram_128x64 u_history (
       .clk   (memory_clock),
-      .en    (history_read | (history_write & (write_pointer == m))),
+      .en    ((history_read | (history_write & (write_pointer == m))) & rst_n),
       .we    (history_write),
       .addr  (in_slot[7:1]),
       .wdata (history_write_data),
@@ -151,7 +154,7 @@ module smon_window (
 
   smon_ram_256x64 u_coefficients (
     .clk   (memory_clock),
-    .en    (in_valid | write_issue),
+    .en    ((in_valid | write_issue) & rst_n),
     .we    (~in_valid),
     .addr  (in_valid ? in_slot : coef_write_addr),
     .wdata (coef_write_data),
