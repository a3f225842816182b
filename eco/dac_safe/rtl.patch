diff -ruN a/rtl/top/cbc_dac_gather.sv b/rtl/top/cbc_dac_gather.sv
--- a/rtl/top/cbc_dac_gather.sv
+++ b/rtl/top/cbc_dac_gather.sv
@@ -1,9 +1,15 @@
 // DAC lanes to the notch pins, lane k delayed 5 - k cycles so that every lane shows the same channel.
+// In front of the word output registers the bus can be held at a safe word. Hold and the held word
+// change only at the edge before a frame's first word is registered, and during a compute reset only
+// once the reset's words have filled the gather, so a reset never releases a hold onto live words.
 
 module cbc_dac_gather #(
     parameter int LANES = 6
 ) (
     input  logic                     clk,
+    input  logic                     safe_rst_n,
+    input  logic                     hold_request,
+    input  logic [15:0]              safe_word,
     input  logic [LANES-1:0][15:0]   lane_word,
     input  logic [LANES-1:0][2:0]    lane_channel,
     output logic [LANES*16-1:0]      dac_word,
@@ -12,6 +18,9 @@
 );
 
     logic [LANES-1:0][18:0] aligned;
+    logic [2:0]             frame_ahead;
+    logic                   hold;
+    logic [15:0]            held_word;
 
     for (genvar k = 0; k < LANES; k++) begin : g_lane
         localparam int DELAY = LANES - 1 - k;
@@ -36,12 +45,35 @@
             end
 
             assign aligned[k] = delay[DELAY-1];
+
+            // Lane 0's channel one cycle before it reaches the output registers
+            if (k == 0) begin : g_frame_ahead
+                assign frame_ahead = DELAY > 1 ? delay[DELAY-2][18:16] : middle[18:16];
+            end
         end
 
-        always_ff @(posedge clk)
-            {dac_channel[3*k +: 3], dac_word[16*k +: 16]} <= aligned[k];
+        always_ff @(posedge clk) begin
+            dac_channel[3*k +: 3] <= aligned[k][18:16];
+            dac_word[16*k +: 16] <= hold ? held_word : aligned[k][15:0];
+        end
     end
 
+    // Loads pause during a compute reset until the reset's words have filled the gather, 9 edges
+    // after its assertion (k + 1 for tile k to enter reset, 8 - k registers here). The reset comes
+    // here through the two-stage copy that clears DAC_SAFE, so 8 cycles of that copy cover the fill.
+    logic [7:0] reset_history;
+    wire        settled = safe_rst_n || &reset_history;
+
+    always_ff @(posedge clk)
+        reset_history <= {reset_history[6:0], !safe_rst_n};
+
+    // Held state, loaded at the edge before a frame's first word
+    always_ff @(posedge clk)
+        if (settled && frame_ahead == 3'd0) begin
+            hold <= hold_request;
+            held_word <= safe_word;
+        end
+
     always_ff @(posedge clk)
         dac_frame <= aligned[0][18:16] == 3'd0;
 
diff -ruN a/rtl/top/cbc_top.sv b/rtl/top/cbc_top.sv
--- a/rtl/top/cbc_top.sv
+++ b/rtl/top/cbc_top.sv
@@ -67,6 +67,20 @@
     wire fabric_domain_rst_n = test_mode ? fabric_rst_n : fabric_reset_released;
     /* verilator lint_on SYNCASYNCNET */
 
+    // The compute reset synchronized on its assertion too, for DAC_SAFE and the held state
+    logic safe_rst_n;
+
+    cbc_sync #(
+        .STAGES      (2),
+        .WIDTH       (1),
+        .RESET_VALUE (1'b0)
+    ) u_safe_reset_sync (
+        .clk   (clk),
+        .rst_n (1'b1),
+        .d     (compute_rst_n),
+        .q     (safe_rst_n)
+    );
+
     // Chain into tile k
     logic [TILES-1:0][15:0] chain_sample;
     logic [TILES-1:0]       chain_sample_valid;
@@ -384,6 +398,8 @@
     logic        reg_present;
     logic [31:0] reg_read_data;
     logic        capture_arm;
+    logic        dac_hold;
+    logic [15:0] dac_safe_word;
     logic        capture_active;
     logic        capture_done;
     logic        readback_start;
@@ -435,6 +451,7 @@
     ) u_regs (
         .clk            (clk),
         .rst_n          (compute_rst_n),
+        .safe_rst_n     (safe_rst_n),
         .scan_en        (scan_en),
         .address        (reg_address),
         .write          (reg_write),
@@ -444,6 +461,8 @@
         .window_log2    (window_log2),
         .dc_control     (dc_control),
         .capture_arm    (capture_arm),
+        .dac_hold       (dac_hold),
+        .dac_safe_word  (dac_safe_word),
         .capture_active (capture_active),
         .capture_done   (capture_done),
         .commit_pending (commit_pending),
@@ -482,6 +501,9 @@
         .LANES (TILES)
     ) u_dac_gather (
         .clk          (clk),
+        .safe_rst_n   (safe_rst_n),
+        .hold_request (dac_hold),
+        .safe_word    (dac_safe_word),
         .lane_word    (lane_word),
         .lane_channel (lane_channel),
         .dac_word     (dac_word),
diff -ruN a/rtl/top/cbc_top_regs.sv b/rtl/top/cbc_top_regs.sv
--- a/rtl/top/cbc_top_regs.sv
+++ b/rtl/top/cbc_top_regs.sv
@@ -1,4 +1,4 @@
-// Registers of target 8: the written window length, DC control, capture arm and status.
+// Registers of target 8: the written window length, DC control, capture arm, status and the DAC safe word.
 
 module cbc_top_regs #(
     parameter int TILES    = 6,
@@ -6,6 +6,7 @@
 ) (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        safe_rst_n,
     input  logic        scan_en,
 
     input  logic [15:0] address,
@@ -17,6 +18,8 @@
     output logic [4:0]  window_log2,
     output logic [4:0]  dc_control,
     output logic        capture_arm,
+    output logic        dac_hold,
+    output logic [15:0] dac_safe_word,
 
     input  logic        capture_active,
     input  logic        capture_done,
@@ -28,12 +31,13 @@
 
     localparam logic [31:0] ID = {16'hCBC0, 8'(TILES), 8'(CHANNELS)};
 
-    assign present = address < 16'd7;
+    assign present = address < 16'd8;
 
     // Writes. The banks are clocked during reset as well, so a simulator that starts with the
     // reset already low still loads their reset values.
     logic window_clk;
     logic dc_clk;
+    logic safe_clk;
 
     cbc_clock_gate u_window_gate (
         .clk         (clk),
@@ -49,6 +53,13 @@
         .gated_clk   (dc_clk)
     );
 
+    cbc_clock_gate u_safe_gate (
+        .clk         (clk),
+        .enable      ((write && address == 16'd7) || !safe_rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (safe_clk)
+    );
+
     always_ff @(posedge window_clk or negedge rst_n)
         if (!rst_n)
             window_log2 <= 5'd10;
@@ -65,6 +76,14 @@
         else
             dc_control <= write_data[4:0];
 
+    // DAC_SAFE clears on a clock edge, from the compute reset synchronized on both edges, so that
+    // the held state in the gather never sees it change between edges.
+    always_ff @(posedge safe_clk)
+        if (!safe_rst_n)
+            {dac_hold, dac_safe_word} <= '0;
+        else
+            {dac_hold, dac_safe_word} <= write_data[16:0];
+
     assign capture_arm = write && address == 16'd3 && write_data[0];
 
     // Reads
@@ -76,7 +95,8 @@
             3'd3: read_data = {30'd0, capture_done, capture_active};
             3'd4: read_data = {30'd0, pair_lost, commit_pending};
             3'd5: read_data = window_count;
-            default: read_data = load_window;
+            3'd6: read_data = load_window;
+            default: read_data = {15'd0, dac_hold, dac_safe_word};
         endcase
 
 endmodule
