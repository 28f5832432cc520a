--- a/tb/unit/balclutha_npu_smoke_tb.sv	2026-12-28 16:21:02.039845200 +0000
+++ b/tb/unit/balclutha_npu_smoke_tb.sv	2026-12-28 16:21:02.042439183 +0000
@@ -221,7 +221,7 @@
     read_check(16'h0018, 32'd0, 1'b0);
     read_check(16'h001C, 32'd0, 1'b0);
     write_check(16'h0014, 32'hFFFF_FFFF, 1'b0);
-    read_check(16'h0014, 32'h0000_0007, 1'b0);
+    read_check(16'h0014, 32'h0000_000F, 1'b0);
     write_check(16'h0010, 32'hFFFF_FFFF, 1'b0);
     read_check(16'h0010, 32'd0, 1'b0);
     write_check(16'h0008, 32'h0000_0001, 1'b0);
