diff --git a/rtl/zbsy_revision.sv b/rtl/zbsy_revision.sv
index a603275..c21bd0e 100644
--- a/rtl/zbsy_revision.sv
+++ b/rtl/zbsy_revision.sv
@@ -12,11 +12,11 @@ module zbsy_revision (
 
   wire [7:0] open_tie;
 
-  // 0x11: major 1, minor 1
-  TIEHIx1_ASAP7_75t_L bit0_hi (.H (value[0]));
-  TIELOx1_ASAP7_75t_L bit0_lo (.L (open_tie[0]));
-  TIEHIx1_ASAP7_75t_L bit1_hi (.H (open_tie[1]));
-  TIELOx1_ASAP7_75t_L bit1_lo (.L (value[1]));
+  // 0x12: major 1, minor 2
+  TIEHIx1_ASAP7_75t_L bit0_hi (.H (open_tie[0]));
+  TIELOx1_ASAP7_75t_L bit0_lo (.L (value[0]));
+  TIEHIx1_ASAP7_75t_L bit1_hi (.H (value[1]));
+  TIELOx1_ASAP7_75t_L bit1_lo (.L (open_tie[1]));
   TIEHIx1_ASAP7_75t_L bit2_hi (.H (open_tie[2]));
   TIELOx1_ASAP7_75t_L bit2_lo (.L (value[2]));
   TIEHIx1_ASAP7_75t_L bit3_hi (.H (open_tie[3]));
diff --git a/rtl/zbsy_ring.sv b/rtl/zbsy_ring.sv
index 682cfba..f81862b 100644
--- a/rtl/zbsy_ring.sv
+++ b/rtl/zbsy_ring.sv
@@ -162,8 +162,8 @@ module zbsy_ring
   always_ff @(posedge ring_clk) begin
     if (ring_rst) begin
       refused_q <= 1'b0;
-    end else if (commit_write & ~pending_q) begin
-      refused_q <= ~set_valid;
+    end else if (commit_write) begin
+      refused_q <= pending_q | ~set_valid;
     end
   end
 
