--- a/rtl/tqr_stream_in.sv
+++ b/rtl/tqr_stream_in.sv
@@ -46,6 +46,7 @@
   localparam logic [3:0] ERROR_DUPLICATE = 4'd5;
   localparam logic [3:0] ERROR_SHORT = 4'd6;
   localparam logic [3:0] ERROR_LONG = 4'd7;
+  localparam logic [3:0] ERROR_BUSY = 4'd8;
 
   typedef enum logic [1:0] {
     MATRIX_IDLE,
@@ -99,13 +100,10 @@
   assign header_next = accept ? s_axis_tlast : at_header;
 
   // A header is taken only when everything before it has been written and counted, so that its
-  // checks and the life cycle see the current state. While a matrix is loading, the header
-  // waiting on the port is looked at first, and a configuration is left there until the engine
-  // is idle again. The port data is stable because a waiting beat may not change.
+  // checks and the life cycle see the current state. Once every tile has arrived, the next
+  // header is left on the port until the engine is idle again.
   assign quiet = (buffer_count == 2'd0) && !accept && (wr_valid == 8'd0);
-  assign header_allowed = (matrix_state == MATRIX_IDLE)
-                       || ((matrix_state == MATRIX_LOADING) && s_axis_tvalid
-                           && (s_axis_tdata[3:0] != TYPE_CONFIG));
+  assign header_allowed = (matrix_state == MATRIX_IDLE) || (matrix_state == MATRIX_LOADING);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -157,6 +155,8 @@
         header_error = ERROR_CONFIG;
       end else if (!head_last) begin
         header_error = ERROR_LONG;
+      end else if (matrix_state == MATRIX_LOADING) begin
+        header_error = ERROR_BUSY;
       end
     end else if (head_type == TYPE_TILE) begin
       if (matrix_state != MATRIX_LOADING) begin
