diff -ruN a/rtl/xsf_ingress.sv b/rtl/xsf_ingress.sv
--- a/rtl/xsf_ingress.sv
+++ b/rtl/xsf_ingress.sv
@@ -317,7 +317,7 @@
       fresh.fmt       = head_user[72:70];
       fresh.nullpkt   = !fmt_valid;
       fresh.key_valid = slot_valid;
-      fresh.enc_meta  = fmt_meta_code != xsf_pkg::META_8 && slot_enc_meta;
+      fresh.enc_meta  = slot_enc_meta;
       fresh.size_4k   = fmt_size_4k;
       fresh.meta_code = fmt_meta_code;
       fresh.out_sep   = fmt_out_sep;
@@ -1036,6 +1036,15 @@
         end
       end
     end
+
+    // The record keeps the slot's encrypt flag as it was at the start of
+    // the packet. With 8-byte metadata the flag is a misconfiguration: the
+    // protection information still passes in clear, and the sector is
+    // flagged.
+    build_value.enc_meta = head_record.enc_meta && head_record.meta_code != xsf_pkg::META_8;
+    if (head_record.enc_meta && head_record.meta_code == xsf_pkg::META_8) begin
+      build_value.error = 1'b1;
+    end
   end
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/xsf_tap.sv b/rtl/xsf_tap.sv
--- a/rtl/xsf_tap.sv
+++ b/rtl/xsf_tap.sv
@@ -22,7 +22,7 @@
   localparam logic [3:0]  IR_MBIST_CTRL   = 4'b0010;
   localparam logic [3:0]  IR_MBIST_STATUS = 4'b0011;
   localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
-  localparam logic [31:0] IDCODE_VALUE    = 32'h0005_F001;
+  localparam logic [31:0] IDCODE_VALUE    = 32'h1005_F001;
 
   // ==========================================================================
   // Reset
