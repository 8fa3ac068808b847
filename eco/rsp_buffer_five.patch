--- a/rtl/top/smj_run_read_lane.v
+++ b/rtl/top/smj_run_read_lane.v
@@ -33,12 +33,12 @@
     reg  [2:0] outstanding;
     reg  [2:0] reserved;
 
-    // Beats requested and not yet unpacked never exceed the four entries of
+    // Beats requested and not yet unpacked never exceed the five entries of
     // the buffer, so a response always finds room.
-    wire [2:0] free  = 3'd4 - reserved;
+    wire [2:0] free  = 3'd5 - reserved;
     wire       fewer = (unrequested < {4'd0, free});
 
-    assign want        = active & (unrequested != 7'd0) & (reserved != 3'd4);
+    assign want        = active & (unrequested != 7'd0) & (reserved != 3'd5);
     assign want_beats  = fewer ? unrequested[2:0] : free;
     assign want_offset = {slot, next_beat};
     assign expecting   = (outstanding != 3'd0);
@@ -46,20 +46,24 @@
     // ------------------------------------------------------------------------
     // Response buffer
     // ------------------------------------------------------------------------
+    // Pointers count 0 to 4. Beats reserved and not yet arrived are the
+    // outstanding ones, so the buffer holds the difference.
     reg  [2:0]   write_ptr;
     reg  [2:0]   read_ptr;
-    wire [255:0] entry [0:3];
-    wire         stored = (write_ptr != read_ptr);
+    wire [255:0] entry [0:4];
+    wire         stored     = (reserved != outstanding);
+    wire [2:0]   write_next = (write_ptr == 3'd4) ? 3'd0 : write_ptr + 3'd1;
+    wire [2:0]   read_next  = (read_ptr == 3'd4) ? 3'd0 : read_ptr + 3'd1;
 
     genvar i;
     generate
-        for (i = 0; i < 4; i = i + 1) begin : g_entry
+        for (i = 0; i < 5; i = i + 1) begin : g_entry
             wire         gated_clk;
             reg  [255:0] data;
 
             smj_clock_gate u_gate (
                 .clk       (clk),
-                .enable    (beat_valid && (write_ptr[1:0] == i)),
+                .enable    (beat_valid && (write_ptr == i)),
                 .scan_en   (scan_en),
                 .gated_clk (gated_clk)
             );
@@ -78,7 +82,7 @@
     reg  [1:0]   word;
     reg  [7:0]   sent;
     wire         can_send;
-    wire [255:0] head      = entry[read_ptr[1:0]];
+    wire [255:0] head      = entry[read_ptr];
     wire         emit      = stored & can_send;
     wire         run_end   = (sent == last_index);
     wire         retire    = emit & ((word == 2'd3) | run_end);
@@ -101,8 +105,12 @@
         end else begin
             outstanding <= outstanding + granted - {2'd0, beat_valid};
             reserved    <= reserved + granted - {2'd0, retire};
-            write_ptr   <= write_ptr + {2'd0, beat_valid};
-            read_ptr    <= read_ptr + {2'd0, retire};
+            if (beat_valid) begin
+                write_ptr <= write_next;
+            end
+            if (retire) begin
+                read_ptr  <= read_next;
+            end
 
             if (fetch) begin
                 active      <= 1'b1;
