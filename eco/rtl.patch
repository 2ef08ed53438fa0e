--- a/rtl/dde_correlator.v
+++ b/rtl/dde_correlator.v
@@ -19,6 +19,7 @@
     output wire                     ref_read,
     output wire [7:0]               ref_address,
     input  wire [63:0]              ref_rdata,
+    output wire [11:0]              ref_pixel,
 
     output reg                      reg_valid,
     output reg  [2*GRAD_BITS+9:0]   reg_gxx,
@@ -187,6 +188,8 @@
     wire [11:0] up_near     = pick(line[16], lane);
     wire [11:0] down_near   = in_reference ? in_pixel : pick(line_head, lane);
 
+    assign ref_pixel = center;
+
     wire [4:0]  center_row  = in_reference ? in_row - 5'd1 : in_row;
     wire [11:0] left        = (in_column == 5'd0)  ? center : left_near;
     wire [11:0] right       = (in_column == 5'd31) ? center : right_near;
--- a/rtl/dde_lane.v
+++ b/rtl/dde_lane.v
@@ -242,7 +242,13 @@
     reg         write_buffer;
     reg         write_reference;
 
-    wire [15:0] corrected_entry = {3'b000, corrected_saturated, corrected_pixel};
+    // A saturated pixel of a later frame takes the co-located reference
+    // pixel from the correlator's line. In the reference frame the line lies
+    // one row above the pixel, so the frame role must gate the swap.
+    wire [11:0] reference_pixel;
+    wire        pixel_replaced  = corrected_saturated & ~corrected_reference;
+    wire [11:0] written_pixel   = pixel_replaced ? reference_pixel : corrected_pixel;
+    wire [15:0] corrected_entry = {3'b000, corrected_saturated, written_pixel};
     wire        word_done       = corrected_valid & (&corrected_column[1:0]);
     wire        raw_write       = write_pending & ~slot;
     wire        ref_write       = raw_write & write_reference;
@@ -299,6 +305,7 @@
         .ref_read     (ref_read),
         .ref_address  (ref_read_address),
         .ref_rdata    (ref_rdata),
+        .ref_pixel    (reference_pixel),
         .reg_valid    (reg_valid),
         .reg_gxx      (reg_gxx),
         .reg_gyy      (reg_gyy),
