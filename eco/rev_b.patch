# Revision B: the output stage rounds half to even before it saturates, and a rounding carry out of the largest value saturates
--- a/rtl/conv_output_stage.sv
+++ b/rtl/conv_output_stage.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// conv_output_stage.sv : shift, saturate and east result register
+// conv_output_stage.sv : shift, round, saturate and east result register
 // ============================================================================
 module conv_output_stage
   import conv_pkg::*;
@@ -41,12 +41,46 @@
 
   logic [SAMPLE_BITS-1:0]  saturate_value;
 
+  logic [63:0]             extended;
+  logic [15:0]             quarter;
+  logic [3:0]              nibble;
+  logic                    guard;
+  logic                    sticky;
+  logic                    shift_guard;
+  logic                    shift_sticky;
+
+  logic                    round_up;
+  logic [SAMPLE_BITS-1:0]  rounded;
+  logic                    round_carry;
+
   // Shift stage
   // Overflow is decided here from the bits above the result, so the saturate
   // stage keeps its slack for the rounding of revision B.
   assign shifted = $signed(head_sum) >>> shift;
   assign upper   = shifted[SUM_BITS-1:SAMPLE_BITS-1];
 
+  // Guard and sticky bits
+  // With a zero put below the sum, bit s is the guard and the bits under it
+  // are the sticky part, so a shift of 0 rounds nothing. The top pair of
+  // shift bits picks the quarter that holds bit s, the next pair the nibble
+  // and the last pair the bit; what each step passes over goes into sticky.
+  assign extended = {{(63-SUM_BITS){head_sum[SUM_BITS-1]}}, head_sum, 1'b0};
+  assign quarter  = extended[shift[5:4]*16 +: 16];
+  assign nibble   = quarter[shift[3:2]*4 +: 4];
+  assign guard    = nibble[shift[1:0]];
+
+  always_comb begin
+    sticky = 1'b0;
+    for (int part = 0; part < 3; part++) begin
+      if (part < shift[5:4])
+        sticky = sticky | (|extended[part*16 +: 16]);
+      if (part < shift[3:2])
+        sticky = sticky | (|quarter[part*4 +: 4]);
+      if (part < shift[1:0])
+        sticky = sticky | nibble[part];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       shift_valid    <= 1'b0;
@@ -62,9 +96,18 @@
     shift_value    <= shifted[SAMPLE_BITS-1:0];
     shift_positive <= ~upper[SUM_BITS-SAMPLE_BITS] & (|upper);
     shift_negative <= upper[SUM_BITS-SAMPLE_BITS] & ~(&upper);
+    shift_guard    <= guard;
+    shift_sticky   <= sticky;
   end
 
   // Saturate stage
+  // Half to even: up when the rest is over half, or exactly half and the
+  // value odd. A carry out of the largest value saturates, but a negative
+  // overflow also reads 0x7FFFFF in its low bits and stays at the minimum.
+  assign round_up    = shift_guard & (shift_sticky | shift_value[0]);
+  assign rounded     = shift_value + SAMPLE_BITS'(round_up);
+  assign round_carry = round_up & ~shift_negative & (shift_value == MAX_VALUE);
+
   always_ff @(posedge clk) begin
     if (!rst_n)
       saturate_valid <= 1'b0;
@@ -74,12 +117,12 @@
 
   always_ff @(posedge clk) begin
     saturate_channel <= shift_channel;
-    if (shift_positive)
+    if (shift_positive || round_carry)
       saturate_value <= MAX_VALUE;
     else if (shift_negative)
       saturate_value <= MIN_VALUE;
     else
-      saturate_value <= shift_value;
+      saturate_value <= rounded;
   end
 
   // Result register, zero between results
