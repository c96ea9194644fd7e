diff --git a/rtl/rfc_input.sv b/rtl/rfc_input.sv
--- a/rtl/rfc_input.sv
+++ b/rtl/rfc_input.sv
@@ -34,6 +34,8 @@
   logic [15:0] bypass_count;
   logic [15:0] overflow_count_next;
   logic [15:0] bypass_count_next;
+  logic        overflow_count_full;
+  logic        bypass_count_full;
 
   // input register
   always_ff @(posedge gclk_fft or negedge fft_rst_n) begin
@@ -80,9 +82,11 @@
 
   assign input_busy_fft = word_valid | bypass_valid;
 
-  // counters, read by the register bank through synchronizers
+  // counters, read by the register bank through synchronizers; each saturates at 0xFFFF
   assign overflow_count_next = overflow_count + 16'd1;
   assign bypass_count_next = bypass_count + 16'd1;
+  assign overflow_count_full = &overflow_count;
+  assign bypass_count_full = &bypass_count;
 
   always_ff @(posedge gclk_fft or negedge fft_por_n) begin
     if (!fft_por_n) begin
@@ -93,11 +97,13 @@
       bypass_count_gray <= '0;
     end else begin
       if (overflow) begin
+        overflow_toggle <= ~overflow_toggle;
+      end
+      if (overflow && !overflow_count_full) begin
         overflow_count <= overflow_count_next;
         overflow_count_gray <= overflow_count_next ^ (overflow_count_next >> 1);
-        overflow_toggle <= ~overflow_toggle;
       end
-      if (take_bypass) begin
+      if (take_bypass && !bypass_count_full) begin
         bypass_count <= bypass_count_next;
         bypass_count_gray <= bypass_count_next ^ (bypass_count_next >> 1);
       end
diff --git a/rtl/rfc_regs.sv b/rtl/rfc_regs.sv
--- a/rtl/rfc_regs.sv
+++ b/rtl/rfc_regs.sv
@@ -56,7 +56,7 @@
   input  logic        overflow_toggle
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5246_4301;
+  localparam logic [31:0] BLOCK_ID = 32'h5246_4302;
   localparam logic [11:0] TONES_RESET = 12'd2048;
   localparam logic [3:0]  LAMBDA_RESET = 4'd5;
   localparam logic [2:0]  SMOOTH_RESET = 3'd4;
