--- a/rtl/are_requant.sv
+++ b/rtl/are_requant.sv
@@ -82,10 +82,17 @@
   assign extended = WIDTH'($signed(slot_acc));
   assign negative = slot_acc[31] & (rq_mult != 16'd0);
 
+  // Every result is 0 for S >= 48, since |acc x M| < 2^47. The constant of S = 48
+  // keeps the sum in [0, 2^48) for any larger S too, and the shifts then give 0,
+  // whereas 2^(S-1) itself would not fit in WIDTH bits.
+  logic [5:0]        round_shift;
+
+  assign round_shift = rq_shift > 6'd48 ? 6'd48 : rq_shift;
+
   always_comb begin
     for (int b = 0; b < WIDTH; b++) begin
-      round_half[b] = (rq_shift != 6'd0) && (b == int'(rq_shift) - 1);
-      round_below[b] = b < int'(rq_shift) - 1;
+      round_half[b] = (round_shift != 6'd0) && (b == int'(round_shift) - 1);
+      round_below[b] = b < int'(round_shift) - 1;
     end
   end
 
