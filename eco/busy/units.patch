--- a/tb/unit/tqr_stream_in_tb.sv
+++ b/tb/unit/tqr_stream_in_tb.sv
@@ -218,7 +218,7 @@
   logic [14:0]   expected_configs [$];
   int            configs_seen = 0;
   int            tiles_seen = 0;
-  int            errors_seen [8];
+  int            errors_seen [9];
 
   function automatic logic [31:0] flush(input logic [31:0] x);
     return (x[30:23] == 8'd0) ? {x[31], 31'd0} : x;
@@ -260,8 +260,8 @@
       MODEL_HEADER: begin
         model_header = data[15:0];
         if (data[3:0] == 4'd1) begin
-          if (model_matrix != MODEL_IDLE) begin
-            fail("configuration accepted while a matrix is active");
+          if (model_matrix == MODEL_FULL) begin
+            fail("configuration accepted while the matrix is full");
           end
           rows = int'(data[10:4]);
           cols = int'(data[17:11]);
@@ -269,6 +269,8 @@
             expect_error(2, data[15:0]);
           end else if (!last) begin
             expect_error(7, data[15:0]);
+          end else if (model_matrix == MODEL_LOADING) begin
+            expect_error(8, data[15:0]);
           end else begin
             model_rows = rows;
             model_cols = cols;
@@ -580,20 +582,14 @@
     wait_sent();
     err_ready_percent = 50;
 
-    // A configuration while tiles are outstanding waits on the port with tready low. Nothing
-    // can pass it, so only a reset frees the port.
+    // A configuration while tiles are outstanding is dropped with code 8, and the matrix goes
+    // on loading, so the missing tile still completes it. The next configuration then waits
+    // for the engine to become idle.
     send_config(1, 2, 1'b0);
     send_tile(0, 0, 32);
     send_config(1, 1, 1'b0);
-    for (int n = 0; n < 400 && beats.size() != 0; n++) begin
-      @(posedge clk);
-    end
-    repeat (50) @(posedge clk);
-    #1;
-    if (!offered || s_axis_tready || s_axis_tdata[3:0] != 4'd1) begin
-      fail("configuration not held on the port with tready low");
-    end
-    pulse_reset(4);
+    send_config(0, 1, 1'b0);
+    send_tile(0, 1, 32);
     send_config(1, 2, 1'b0);
     send_tile(0, 0, 32);
     wait_sent();
@@ -654,7 +650,7 @@
     // SUMMARY
     $display("accepted %0d beats, %0d configurations, %0d tiles", accepted_beats, configs_seen,
              tiles_seen);
-    for (int code = 1; code < 8; code++) begin
+    for (int code = 1; code < 9; code++) begin
       $display("error code %0d seen %0d times", code, errors_seen[code]);
       if (errors_seen[code] == 0) begin
         fail($sformatf("error code %0d never exercised", code));
