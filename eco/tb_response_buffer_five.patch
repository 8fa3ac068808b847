--- a/tb/smj_tb_pkg.sv
+++ b/tb/smj_tb_pkg.sv
@@ -33,7 +33,7 @@
     localparam int GROUP_DEPTH      = 8;
     localparam int SLOT_BYTES       = 2048;
     localparam int BEAT_BYTES       = 32;
-    localparam int RESPONSE_BUFFER  = 4;
+    localparam int RESPONSE_BUFFER  = 5;
     localparam int READ_LATENCY_MAX = 12;
     localparam int LOOP_BOUND       = 7;
     localparam int SNAPSHOT_AGE     = 16;
