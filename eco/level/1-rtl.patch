Release 1.4: STATUS bit 2 (level_ready), set when RESIDUAL_LEVEL takes a new block's value and
cleared by writing 1 to it, and revision 3 in the revision field of ID.

diff -ruN a/rtl/mica_ssc.sv b/rtl/mica_ssc.sv
--- a/rtl/mica_ssc.sv
+++ b/rtl/mica_ssc.sv
@@ -56,6 +56,7 @@
   logic [LANES-1:0][7:0]   residual_q;
   logic                    saturation;
   logic [16:0]             residual_level;
+  logic                    level_update;
 
   // parameter staging
   logic [LANES-1:0][15:0]  activation_soon;
@@ -230,7 +231,8 @@
     .residual_i     (head_i),
     .residual_q     (head_q),
     .saturation     (saturation),
-    .residual_level (residual_level)
+    .residual_level (residual_level),
+    .level_update   (level_update)
   );
 
   // parameter stream
@@ -308,6 +310,7 @@
     .replace_event      (replace_event),
     .format_event       (format_event),
     .residual_level     (residual_level),
+    .level_update       (level_update),
     .reg_read_data      (reg_read_data)
   );
 
diff -ruN a/rtl/ssc_output.sv b/rtl/ssc_output.sv
--- a/rtl/ssc_output.sv
+++ b/rtl/ssc_output.sv
@@ -15,7 +15,8 @@
   output logic [7:0]         residual_i,
   output logic [7:0]         residual_q,
   output logic               saturation,
-  output logic [16:0]        residual_level
+  output logic [16:0]        residual_level,
+  output logic               level_update
 );
 
   localparam logic signed [18:0] RESIDUAL_MAX = 19'sd127;
@@ -143,6 +144,7 @@
   assign magnitude_i = residual_i[7] ? -residual_i : residual_i;
   assign magnitude_q = residual_q[7] ? -residual_q : residual_q;
   assign block_sum = level_sum + 17'(magnitude);
+  assign level_update = magnitude_valid && level_index == 9'd511;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -161,7 +163,7 @@
       residual_level <= 17'd0;
     end else if (magnitude_valid) begin
       level_index <= level_index + 9'd1;
-      if (level_index == 9'd511) begin
+      if (level_update) begin
         level_sum <= 17'd0;
         residual_level <= block_sum;
       end else begin
diff -ruN a/rtl/ssc_registers.sv b/rtl/ssc_registers.sv
--- a/rtl/ssc_registers.sv
+++ b/rtl/ssc_registers.sv
@@ -20,10 +20,11 @@
   input  logic                   replace_event,
   input  logic                   format_event,
   input  logic [16:0]            residual_level,
+  input  logic                   level_update,
   input  logic [LANES-1:0][31:0] reg_read_data
 );
 
-  localparam logic [31:0] ID = 32'h55C0_0002 | (32'(LANES) << 8);
+  localparam logic [31:0] ID = 32'h55C0_0003 | (32'(LANES) << 8);
 
   localparam logic [3:0] OFFSET_ID = 4'd0;
   localparam logic [3:0] OFFSET_CONTROL = 4'd1;
@@ -60,6 +61,7 @@
 
   logic        restart;
   logic        strobe_error;
+  logic        level_ready;
   logic [15:0] saturation_count;
   logic [15:0] late_count;
   logic [15:0] replace_count;
@@ -144,7 +146,7 @@
       case (access_offset)
         OFFSET_ID: local_read_data <= {ID[31:8], revision};
         OFFSET_CONTROL: local_read_data <= {11'd0, gain_shift, 4'd0, scale, 7'd0, cancel};
-        OFFSET_STATUS: local_read_data <= {30'd0, strobe_error, restart};
+        OFFSET_STATUS: local_read_data <= {29'd0, level_ready, strobe_error, restart};
         OFFSET_SAMPLE_COUNT: local_read_data <= {16'd0, sample_count};
         OFFSET_SATURATION: local_read_data <= {16'd0, saturation_count};
         OFFSET_LATE: local_read_data <= {16'd0, late_count};
@@ -202,6 +204,18 @@
     end
   end
 
+  // The clear takes bit 2 of the write data from the APB side, which holds it while the request is
+  // up, because no register of this block captures that bit.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      level_ready <= 1'b0;
+    end else if (level_update) begin
+      level_ready <= 1'b1;
+    end else if (local_write && access_offset == OFFSET_STATUS && request_write_data[2]) begin
+      level_ready <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       saturation_count <= 16'd0;
diff -ruN a/rtl/ssc_revision.sv b/rtl/ssc_revision.sv
--- a/rtl/ssc_revision.sv
+++ b/rtl/ssc_revision.sv
@@ -9,7 +9,7 @@
   output logic [7:0] data     // the revision while select is high, else 0
 );
 
-  localparam logic [7:0] REVISION = 8'd2;
+  localparam logic [7:0] REVISION = 8'd3;
 
   logic [7:0] high;
   logic [7:0] low;
