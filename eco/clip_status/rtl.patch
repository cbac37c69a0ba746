Release 1.1 profile clip status: RTL change on release 1.0

--- a/rtl/top/axil_regs.sv
+++ b/rtl/top/axil_regs.sv
@@ -30,6 +30,9 @@
   input  logic              mbist_done,
   input  logic              mbist_fail,
   input  logic [31:0]       profile_count,
+  input  logic              clip_flag,
+  input  logic [15:0]       clip_count,
+  output logic              clip_clear,
   output logic [3:0][15:0]  carrier_step,
 
   output logic              weight_request,
@@ -41,7 +44,7 @@
   input  logic [31:0]       weight_read_data
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h5353_5001;
+  localparam logic [31:0] IDENTIFIER = 32'h5353_5002;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -91,11 +94,15 @@
   assign carrier_write = (state == EXECUTE) & write & (address[11:4] == 8'h01);
   assign responded     = (s_axil_bvalid & s_axil_bready) | (s_axil_rvalid & s_axil_rready);
 
+  // Clear the clip flag for one reg_clk cycle
+  assign clip_clear = (state == EXECUTE) & write & (address == 10'h003) & write_strobe[0] & write_data[0];
+
   always_comb begin
     case ({address, 2'b00})
       12'h000: register_read = IDENTIFIER;
       12'h004: register_read = {29'd0, mbist_fail, mbist_done, core_ready};
       12'h008: register_read = profile_count;
+      12'h00C: register_read = {clip_count, 15'd0, clip_flag};
       12'h010: register_read = {16'd0, carrier_step[0]};
       12'h014: register_read = {16'd0, carrier_step[1]};
       12'h018: register_read = {16'd0, carrier_step[2]};
--- a/rtl/top/clip_status.sv
+++ b/rtl/top/clip_status.sv
@@ -0,0 +1,49 @@
+// Profile clip status
+
+module clip_status (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        sum_valid,
+  input  logic        sum_last,
+  input  logic        sum_clipped,
+  input  logic        clear,
+  output logic        clipped,
+  output logic [15:0] count
+);
+
+  logic profile_clipped;
+  logic profile_event;
+  logic clear_seen;
+  logic clear_edge;
+
+  // Collect the clipped beats of each profile, and flag its end
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      profile_clipped <= 1'b0;
+      profile_event   <= 1'b0;
+    end else begin
+      if (sum_valid) begin
+        profile_clipped <= ~sum_last & (profile_clipped | sum_clipped);
+      end
+      profile_event <= sum_last & (profile_clipped | sum_clipped);
+    end
+  end
+
+  // The clear comes from reg_clk flops and lasts two core cycles, so only
+  // its first core cycle acts. A profile that ends in the same cycle sets the
+  // flag again.
+  assign clear_edge = clear & ~clear_seen;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clear_seen <= 1'b0;
+      clipped    <= 1'b0;
+      count      <= 16'd0;
+    end else begin
+      clear_seen <= clear;
+      clipped    <= profile_event | (clipped & ~clear_edge);
+      count      <= count + 16'(profile_event);
+    end
+  end
+
+endmodule
--- a/rtl/top/profile_sum.sv
+++ b/rtl/top/profile_sum.sv
@@ -13,7 +13,9 @@
   input  logic              space,
   output logic              allocate,
   output logic              sum_valid,
-  output logic [63:0]       sum_data
+  output logic [63:0]       sum_data,
+  output logic              sum_last,
+  output logic              sum_clipped
 );
 
   logic [3:0]        beat_valid;
@@ -21,6 +23,7 @@
   logic [3:0]        beat_last;
   logic              first;
   logic              pop;
+  logic [3:0]        lane_clipped;
 
   for (genvar channel = 0; channel < 4; channel++) begin : g_slice
     register_slice #(
@@ -53,6 +56,9 @@
     end
   end
 
+  // Mark the summed beat that ends a profile
+  assign sum_last = sum_valid & first;
+
   for (genvar lane = 0; lane < 4; lane++) begin : g_lane
 
     logic signed [16:0] pair_low;
@@ -70,7 +76,10 @@
     assign sum_data[16 * lane +: 16] = (total > 18'sd32767)  ? 16'sh7fff
                                      : (total < -18'sd32768) ? 16'sh8000
                                      : total[15:0];
+    assign lane_clipped[lane] = (total > 18'sd32767) | (total < -18'sd32768);
 
   end
 
+  assign sum_clipped = |lane_clipped;
+
 endmodule
--- a/rtl/top/ssp_top.sv
+++ b/rtl/top/ssp_top.sv
@@ -97,6 +97,11 @@
   logic [63:0]      read_data;
   logic             read_last;
   logic [31:0]      profile_count;
+  logic             sum_last;
+  logic             sum_clipped;
+  logic             clip_flag;
+  logic [15:0]      clip_count;
+  logic             clip_clear;
 
   logic             bist_enable;
   logic             bist_read;
@@ -268,6 +273,9 @@
     .mbist_done        (mbist_done),
     .mbist_fail        (mbist_fail),
     .profile_count     (profile_count),
+    .clip_flag         (clip_flag),
+    .clip_count        (clip_count),
+    .clip_clear        (clip_clear),
     .carrier_step      (carrier_step),
     .weight_request    (weight_request),
     .weight_write      (weight_write),
@@ -355,7 +363,20 @@
     .space      (space),
     .allocate   (allocate),
     .sum_valid  (sum_valid),
-    .sum_data   (sum_data)
+    .sum_data   (sum_data),
+    .sum_last   (sum_last),
+    .sum_clipped(sum_clipped)
+  );
+
+  clip_status u_clip_status (
+    .clk        (core_clock),
+    .rst_n      (core_reset_n),
+    .sum_valid  (sum_valid),
+    .sum_last   (sum_last),
+    .sum_clipped(sum_clipped),
+    .clear      (clip_clear),
+    .clipped    (clip_flag),
+    .count      (clip_count)
   );
 
   pingpong u_pingpong (
