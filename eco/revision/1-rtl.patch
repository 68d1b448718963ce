Release 1.3: the revision field of ID (bits 7:0) from a metal-programmable revision module; the
value read is unchanged. The cell models are for the project's own simulations of the patched copy.

diff -ruN a/rtl/ssc_registers.sv b/rtl/ssc_registers.sv
--- a/rtl/ssc_registers.sv
+++ b/rtl/ssc_registers.sv
@@ -55,6 +55,7 @@
   logic [4:0]  write_gain_shift;
   logic [1:0]  write_status;
   logic [31:0] local_read_data;
+  logic [7:0]  revision;
   logic [31:0] selected_read_data;
 
   logic        restart;
@@ -129,13 +130,19 @@
     end
   end
 
+  // the revision field of ID, from its tie cells (metal-programmable)
+  ssc_revision u_revision (
+    .select (access_offset == OFFSET_ID),
+    .data   (revision)
+  );
+
   // the access lands at the edge after the decode, where the read value is taken and held
   assign local_write = access && access_write && access_local;
 
   always_ff @(posedge clk) begin
     if (access) begin
       case (access_offset)
-        OFFSET_ID: local_read_data <= ID;
+        OFFSET_ID: local_read_data <= {ID[31:8], revision};
         OFFSET_CONTROL: local_read_data <= {11'd0, gain_shift, 4'd0, scale, 7'd0, cancel};
         OFFSET_STATUS: local_read_data <= {30'd0, strobe_error, restart};
         OFFSET_SAMPLE_COUNT: local_read_data <= {16'd0, sample_count};
diff -ruN a/rtl/ssc_revision.sv b/rtl/ssc_revision.sv
--- a/rtl/ssc_revision.sv
+++ b/rtl/ssc_revision.sv
@@ -0,0 +1,29 @@
+// Revision field of ID (bits 7:0), made so that it can be changed in metal alone. Each bit has a
+// tie-high and a tie-low cell side by side; the bit's net leaves one of them, and the other's output
+// stays open. Another revision moves the net from one tie output to the other, with no cell added,
+// moved or removed. The cells are instances that synthesis keeps (dont_touch), so that the
+// constants are not folded into the read multiplexer: the bits reach it through real gates, the
+// read gates here.
+module ssc_revision (
+  input  logic       select,  // the access reads ID
+  output logic [7:0] data     // the revision while select is high, else 0
+);
+
+  localparam logic [7:0] REVISION = 8'd2;
+
+  logic [7:0] high;
+  logic [7:0] low;
+  logic [7:0] value;
+
+  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
+    (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_high (.H(high[bit_index]));
+    (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_low (.L(low[bit_index]));
+    assign value[bit_index] = REVISION[bit_index] ? high[bit_index] : low[bit_index];
+    (* dont_touch = "true" *) AND2x2_ASAP7_75t_R u_read (
+      .A (value[bit_index]),
+      .B (select),
+      .Y (data[bit_index])
+    );
+  end
+
+endmodule
diff -ruN a/tb/cells/AND2x2_ASAP7_75t_R.sv b/tb/cells/AND2x2_ASAP7_75t_R.sv
--- a/tb/cells/AND2x2_ASAP7_75t_R.sv
+++ b/tb/cells/AND2x2_ASAP7_75t_R.sv
@@ -0,0 +1,10 @@
+// simulation model of the kit's AND cell that the revision field's read gates use
+module AND2x2_ASAP7_75t_R (
+  input  logic A,
+  input  logic B,
+  output logic Y
+);
+
+  assign Y = A & B;
+
+endmodule
diff -ruN a/tb/cells/TIEHIx1_ASAP7_75t_R.sv b/tb/cells/TIEHIx1_ASAP7_75t_R.sv
--- a/tb/cells/TIEHIx1_ASAP7_75t_R.sv
+++ b/tb/cells/TIEHIx1_ASAP7_75t_R.sv
@@ -0,0 +1,8 @@
+// simulation model of the kit's tie-high cell that the revision field uses
+module TIEHIx1_ASAP7_75t_R (
+  output logic H
+);
+
+  assign H = 1'b1;
+
+endmodule
diff -ruN a/tb/cells/TIELOx1_ASAP7_75t_R.sv b/tb/cells/TIELOx1_ASAP7_75t_R.sv
--- a/tb/cells/TIELOx1_ASAP7_75t_R.sv
+++ b/tb/cells/TIELOx1_ASAP7_75t_R.sv
@@ -0,0 +1,8 @@
+// simulation model of the kit's tie-low cell that the revision field uses
+module TIELOx1_ASAP7_75t_R (
+  output logic L
+);
+
+  assign L = 1'b0;
+
+endmodule
