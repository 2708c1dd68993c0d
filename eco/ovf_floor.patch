--- a/rtl/ovf_regs_core.sv
+++ b/rtl/ovf_regs_core.sv
@@ -26,6 +26,7 @@
   output logic [3:0]   cam_en,
   output logic [15:0]  prime_limit,
   output logic [15:0]  norm_s,
+  output logic [9:0]   w_floor,
   output logic [63:0]  view_x,
   output logic [63:0]  view_y,
   output logic [63:0]  view_z,
@@ -65,6 +66,7 @@
     KIND_STATUS,
     KIND_PRIME,
     KIND_NORM,
+    KIND_FLOOR,
     KIND_COMMIT,
     KIND_VIEW,
     KIND_COEF,
@@ -136,6 +138,7 @@
         6'd3: kind = KIND_PRIME;
         6'd4: kind = KIND_NORM;
         6'd5: kind = KIND_COMMIT;
+        6'd6: kind = KIND_FLOOR;
         6'd8, 6'd9, 6'd10,
         6'd12, 6'd13, 6'd14,
         6'd16, 6'd17, 6'd18,
@@ -170,6 +173,7 @@
       KIND_STATUS: read_value = {22'd0, bist_active, active, status_value};
       KIND_PRIME: read_value = {16'd0, prime_limit};
       KIND_NORM: read_value = {16'd0, norm_s};
+      KIND_FLOOR: read_value = {22'd0, w_floor};
       KIND_COMMIT: read_value = {28'd0, cfg_pending};
       KIND_VIEW: read_value = {{16{view_value[15]}}, view_value};
       default: read_value = '0;
@@ -248,6 +252,7 @@
       cam_en <= 4'hF;
       prime_limit <= 16'h0040;
       norm_s <= '0;
+      w_floor <= '0;
       view_x <= '0;
       view_y <= '0;
       view_z <= '0;
@@ -261,6 +266,9 @@
       if (kind == KIND_NORM) begin
         norm_s <= op_wdata[15:0];
       end
+      if (kind == KIND_FLOOR) begin
+        w_floor <= op_wdata[9:0];
+      end
       // a constant slice per camera: a variable slice written under an
       // asynchronous reset was built wrongly by the open synthesis front end
       for (int c = 0; c < 4; c++) begin
--- a/rtl/ovf_tap.sv
+++ b/rtl/ovf_tap.sv
@@ -19,7 +19,7 @@
   output logic        abort_toggle
 );
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h00F5_0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h10F5_0001;
 
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
--- a/rtl/ovf_top.sv
+++ b/rtl/ovf_top.sv
@@ -90,6 +90,7 @@
   logic [3:0]       cam_en;
   logic [15:0]      prime_limit;
   logic [15:0]      norm_s;
+  logic [9:0]       w_floor;
   logic [63:0]      view_x;
   logic [63:0]      view_y;
   logic [63:0]      view_z;
@@ -123,6 +124,7 @@
     .cam_en      (cam_en),
     .prime_limit (prime_limit),
     .norm_s      (norm_s),
+    .w_floor     (w_floor),
     .view_x      (view_x),
     .view_y      (view_y),
     .view_z      (view_z),
@@ -595,6 +597,7 @@
     .normal_x (normal_x),
     .normal_y (normal_y),
     .normal_z (normal_z),
+    .w_floor  (w_floor),
     .view_x   (view_x),
     .view_y   (view_y),
     .view_z   (view_z),
--- a/rtl/ovf_top_regs.sv
+++ b/rtl/ovf_top_regs.sv
@@ -25,6 +25,7 @@
   output logic [3:0]   cam_en,
   output logic [15:0]  prime_limit,
   output logic [15:0]  norm_s,
+  output logic [9:0]   w_floor,
   output logic [63:0]  view_x,
   output logic [63:0]  view_y,
   output logic [63:0]  view_z,
@@ -167,6 +168,7 @@
     .cam_en      (cam_en),
     .prime_limit (prime_limit),
     .norm_s      (norm_s),
+    .w_floor     (w_floor),
     .view_x      (view_x),
     .view_y      (view_y),
     .view_z      (view_z),
--- a/rtl/ovf_top_weight.sv
+++ b/rtl/ovf_top_weight.sv
@@ -1,6 +1,7 @@
 // Facing weights: the dot product of the normal with each camera's view direction, in Q0.10.
 // The view registers are used to their top eleven bits. Each camera's three 10x11 products are
-// summed in one tree, and the sum is shifted by 8 and clamped in the following stage.
+// summed in one tree, and the sum is shifted by 8, clamped and held to the floor W_FLOOR in the
+// following stage.
 module ovf_top_weight (
   input  logic               clk,
   input  logic               rst_n,
@@ -10,6 +11,9 @@
   input  logic signed [9:0]  normal_y,
   input  logic [8:0]         normal_z,
 
+  // smallest weight kept, Q0.10
+  input  logic [9:0]         w_floor,
+
   // camera c in bits 16c+15:16c, Q1.14
   input  logic [63:0]        view_x,
   input  logic [63:0]        view_y,
@@ -60,12 +64,25 @@
     clamp_weight = negative ? 10'd0 : (high ? 10'd1023 : value[9:0]);
   endfunction
 
+  // a weight below the floor is dropped
+  logic [3:0][9:0] clamped;
+
+  always_comb begin
+    for (int camera = 0; camera < 4; camera++) begin
+      clamped[camera] = clamp_weight(dot[camera]);
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       weight <= '0;
     end else begin
       for (int camera = 0; camera < 4; camera++) begin
-        weight[camera] <= clamp_weight(dot[camera]);
+        if (clamped[camera] < w_floor) begin
+          weight[camera] <= '0;
+        end else begin
+          weight[camera] <= clamped[camera];
+        end
       end
     end
   end
