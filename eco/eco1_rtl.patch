--- a/rtl/isu_intake.sv
+++ b/rtl/isu_intake.sv
@@ -332,7 +332,7 @@
     end
   end
 
-  // Count illegal bundles once they are decoded. A clear in the same cycle leaves a count of 1.
+  // Count illegal bundles once they are decoded, holding at 0xFFFF. A clear in the same cycle leaves a count of 1.
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       for (int w = 0; w < 8; w++) begin
@@ -341,7 +341,11 @@
     end else begin
       for (int w = 0; w < 8; w++) begin
         if (phase_q == 2'd1 && stage_valid_q[0] && !stage_legal_q[0] && stage_wave_q[2:0] == 3'(w)) begin
-          illegal_count_q[w] <= illegal_clear[w] ? 16'd1 : illegal_count_q[w] + 16'd1;
+          if (illegal_clear[w]) begin
+            illegal_count_q[w] <= 16'd1;
+          end else if (illegal_count_q[w] != 16'hffff) begin
+            illegal_count_q[w] <= illegal_count_q[w] + 16'd1;
+          end
         end else if (illegal_clear[w]) begin
           illegal_count_q[w] <= '0;
         end
