--- a/tb/tqr_tb.sv
+++ b/tb/tqr_tb.sv
@@ -37,6 +37,8 @@
   localparam int MAX_ERRORS = 64;
   localparam int MAX_MATRICES = 64;
   localparam int QUIET_CYCLES = 40;            // longer than a result packet
+  localparam int HEADER_WAIT = 64;             // header on the port of an idle or loading engine
+  localparam int RECORD_WAIT = 64;             // error record after its beat went in
   localparam int MAX_FAILURES = 40;
   localparam logic [259:0] BEAT_END = '1;
   localparam logic [35:0] KERNEL_END = '1;
@@ -112,6 +114,8 @@
   int matrix_kernels [MAX_MATRICES];
   logic [259:0] error_lines [MAX_ERRORS];
   int error_count = 0;
+  int stim_error [MAX_LINES];                // line of errors.hex for a beat that shows an error, else -1
+  bit stim_header [MAX_LINES];
 
   // FAILURES
   int failures = 0;
@@ -176,7 +180,7 @@
       if (data[3:0] == TYPE_CONFIG && last) begin
         rows = int'(data[10:4]);
         cols = int'(data[17:11]);
-        if (rows >= 1 && cols >= 1 && rows * cols <= 64) begin
+        if (rows >= 1 && cols >= 1 && rows * cols <= 64 && !parser.configured) begin
           parser.configured = 1'b1;
           parser.rows = rows;
           parser.cols = cols;
@@ -221,9 +225,15 @@
     int happened;
     int matrix;
     int position;
+    int shown;
     logic [259:0] line;
 
     folder = {cases, name, "/"};
+    stim_count = 0;
+    expected_count = 0;
+    kernel_count = 0;
+    error_count = 0;
+    matrix_count = 0;
     foreach (stim_lines[n]) stim_lines[n] = BEAT_END;
     foreach (expected_lines[n]) expected_lines[n] = BEAT_END;
     foreach (kernel_lines[n]) kernel_lines[n] = KERNEL_END;
@@ -239,12 +249,16 @@
     while (error_count < MAX_ERRORS && error_lines[error_count] !== BEAT_END) error_count++;
     if (stim_count == 0 || stim_count == MAX_LINES) fail({folder, "stim.hex is empty or has no end line"});
 
-    // Matrices of the stimulus
+    // Matrices of the stimulus, and the record of each beat that shows an error
     clear_parser(parser);
     matrix = -1;
+    shown = 0;
     for (int n = 0; n < stim_count; n++) begin
       line = stim_lines[n];
+      stim_header[n] = parser.beat == 0;
       happened = parse_beat(parser, line[256], line[255:0]);
+      stim_error[n] = happened == REJECTED ? shown : -1;
+      if (happened == REJECTED) shown++;
       if (happened == STARTED && matrix_count < MAX_MATRICES) begin
         matrix = matrix_count;
         matrix_first[matrix] = n;
@@ -255,6 +269,8 @@
       if (happened == LOADED && matrix >= 0) matrix_last[matrix] = n;
       stim_matrix[n] = matrix;
     end
+    if (shown != error_count)
+      fail($sformatf("%s: stim.hex shows %0d errors and errors.hex holds %0d records", name, shown, error_count));
 
     // Expected drain of each matrix, ending with its status packet
     matrix = 0;
@@ -300,6 +316,7 @@
   // INPUT DRIVER
   typedef struct packed {
     int matrix;
+    int line;
     logic last;
     logic [255:0] data;
   } beat_t;
@@ -310,11 +327,17 @@
   int offer_from = 0;                        // first cycle in which a queued beat may be offered
   int gap = 0;
   int sent_in_packet = 0;
+  bit tight = 1'b0;                          // no idle cycles between beats
+  int offered_at = 0;
+  int line_offered [MAX_LINES];              // cycle in which a line was last offered
+  int line_accepted [MAX_LINES];             // and accepted, -1 after it is queued
 
   function automatic void queue_matrix(int first, int last);
     beat_t beat;
     for (int n = first; n <= last; n++) begin
       beat.matrix = stim_matrix[n];
+      beat.line = n;
+      line_accepted[n] = -1;
       beat.last = stim_lines[n][256];
       beat.data = stim_lines[n][255:0];
       send_queue.push_back(beat);
@@ -329,6 +352,7 @@
   endfunction
 
   function automatic int input_gap(logic last, int beat);
+    if (tight) return 0;
     if (stalls) begin
       if (random_below(64) == 0) return 20 + random_below(20);
       if (random_below(4) == 0) return 1 + random_below(5);
@@ -346,7 +370,13 @@
   logic [255:0] out_header = '0;
   int drain_beats = 0;
   int error_position = 0;
+  int errors_needed = 0;
   int previous_error_cycle = 0;
+  int previous_error_taken = -1;              // acceptance of the last record since reset
+  int late_records = 0;
+  int lost_records = 0;
+  bit record_seen [MAX_ERRORS];
+  int last_status = -1;
   int statuses_seen = 0;
   int onetile_port_cycles = -1;
 
@@ -388,22 +418,30 @@
   parser_t live;
   bit busy = 1'b0;
   int accepted_beats = 0;
-  int error_beats [$];                        // acceptance cycles of beats that show an error
+  typedef struct {
+    int cycle;                                // acceptance
+    int beat;                                 // number among the accepted beats
+    int record;                               // line of errors.hex
+    bit header;
+  } shown_t;
+  shown_t error_beats [$];                    // beats that show an error, oldest first
+  localparam int ACCEPT_HISTORY = 256;
+  int accept_cycles [ACCEPT_HISTORY];         // acceptance cycles of the last beats
 
-  function automatic void accept_input(logic last, logic [255:0] data, int matrix);
+  function automatic void accept_input(logic last, logic [255:0] data, int matrix, int line);
     int happened;
     int ctx;
     int index;
+    bit header = live.beat == 0;
 
+    accept_cycles[accepted_beats % ACCEPT_HISTORY] = count;
     accepted_beats++;
-    if (busy && !live.configured) begin
+    if (line >= 0) line_accepted[line] = count;
+    if (busy && !live.configured)
       fail($sformatf("beat accepted while matrix %0d is factoring (header %h)", context_count - 1, data[15:0]));
-    end else if (busy && live.beat == 0 && data[3:0] == TYPE_CONFIG) begin
-      fail($sformatf("configuration accepted while matrix %0d is loading", context_count - 1));
-    end
 
     happened = parse_beat(live, last, data);
-    if (happened == REJECTED) error_beats.push_back(count);
+    if (happened == REJECTED) error_beats.push_back('{count, accepted_beats - 1, line >= 0 ? stim_error[line] : -1, header});
     if (happened == STARTED) begin
       if (context_count == MAX_CONTEXTS) begin
         fail("too many matrices in one run");
@@ -687,30 +725,61 @@
     return text;
   endfunction
 
+  // While a header waits for the record slot, s_axis_tready stays low, so no beat goes in between
+  // the end of its check and the cycle in which the port acts on it.
+  function automatic void check_port_closed(shown_t shown, int cycle);
+    int accepted;
+    for (int n = shown.beat + 1; n < accepted_beats && n <= shown.beat + ACCEPT_HISTORY / 2; n++) begin
+      accepted = accept_cycles[n % ACCEPT_HISTORY];
+      if (accepted >= cycle) return;
+      if (accepted > shown.cycle + INPUT_BUFFER_DEPTH) begin
+        fail($sformatf("error record %0d found at cycle %0d, %0d cycles after its header, but a beat went in at %0d",
+                       shown.record, cycle, cycle - shown.cycle, accepted));
+        return;
+      end
+    end
+  endfunction
+
   function automatic void check_error_record(logic last, logic [255:0] data);
     logic [255:0] mask = ~(256'hffff_ffff << 32);
     logic [259:0] want;
+    shown_t shown;
+    bit late;
     int cycle = int'(data[63:32]);
     if (!last) fail("error record without tlast");
-    if (error_position >= error_count) begin
+    if (error_beats.size() == 0) begin
+      fail($sformatf("error record %0d, code %0d for header %h, with no input beat that shows an error", error_position,
+                     data[7:4], data[31:16]));
+      return;
+    end
+    shown = error_beats.pop_front();
+    record_wait = 0;
+    if (shown.record < 0 || shown.record >= error_count) begin
       fail($sformatf("unexpected error record, code %0d for header %h", data[7:4], data[31:16]));
       return;
     end
-    want = error_lines[error_position];
+    want = error_lines[shown.record];
     if (((data ^ want[255:0]) & mask) !== 256'd0 || last !== want[256])
-      fail($sformatf("error record %0d differs:%s", error_position, differences({last, data}, want[256:0], mask)));
+      fail($sformatf("error record %0d differs:%s", shown.record, differences({last, data}, want[256:0], mask)));
     if (cycle > count || cycle < previous_error_cycle)
       fail($sformatf("error record %0d found at cycle %0d, accepted at %0d after one found at %0d",
-                     error_position, cycle, count, previous_error_cycle));
-    if (error_beats.size() == 0) begin
-      fail($sformatf("error record %0d with no input beat that shows an error", error_position));
-    end else begin
-      if (cycle < error_beats[0] || cycle > error_beats[0] + INPUT_BUFFER_DEPTH)
-        fail($sformatf("error record %0d found at cycle %0d, but its beat was accepted at %0d",
-                       error_position, cycle, error_beats[0]));
-      void'(error_beats.pop_front());
-    end
+                     shown.record, cycle, count, previous_error_cycle));
+
+    // A header that finds the record slot full waits in the input buffer until the record ahead
+    // of it has been taken, and carries the cycle in which the port acted on it.
+    late = cycle > shown.cycle + INPUT_BUFFER_DEPTH;
+    if (cycle < shown.cycle || (late && !shown.header))
+      fail($sformatf("error record %0d found at cycle %0d, but its beat was accepted at %0d", shown.record, cycle,
+                     shown.cycle));
+    else if (late && (previous_error_taken < cycle - 1 || cycle > previous_error_taken + INPUT_BUFFER_DEPTH))
+      fail($sformatf("error record %0d found at cycle %0d, %0d cycles after its header, with the record ahead of it taken at %0d",
+                     shown.record, cycle, cycle - shown.cycle, previous_error_taken));
+    else if (late)
+      check_port_closed(shown, cycle);
+    if (late) late_records++;
+    record_seen[shown.record] = 1'b1;
     previous_error_cycle = cycle;
+    previous_error_taken = count;
     error_position++;
   endfunction
 
@@ -762,6 +831,7 @@
     end
 
     statuses_seen++;
+    last_status = count;
     out_context++;
     out_position = -1;
     drain_beats = 0;
@@ -820,6 +890,9 @@
     previous_completion = -1;
     traced = 0;
     previous_error_cycle = 0;
+    previous_error_taken = -1;
+    lost_records += error_beats.size();
+    error_beats.delete();
     clear_dependencies();
   endfunction
 
@@ -859,6 +932,8 @@
   bit judged = 1'b0;
   bit out_stalled = 1'b0;
   logic [256:0] out_stalled_beat = '0;
+  int port_wait = 0;
+  int record_wait = 0;
 
   always @(posedge clk) begin : monitor
     bit high;
@@ -897,8 +972,37 @@
     s_fire = judged && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
     m_fire = judged && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;
     if (m_fire && !closed) accept_output(m_axis_tlast, m_axis_tdata);
-    if (s_fire && high && !closed) accept_input(s_axis_tlast, s_axis_tdata, offered.matrix);
+    if (s_fire && high && !closed) accept_input(s_axis_tlast, s_axis_tdata, offered.matrix, offered.line);
     if (first_low) engine_reset();
+
+    // Header wait
+    // While the engine is idle or loading, a header is taken within HEADER_WAIT cycles. Cycles in
+    // which m_axis_tready is low are not counted, because a full error record slot holds the port.
+    if (s_fire || closed || !high || s_axis_tvalid !== 1'b1 || live.beat != 0 || (busy && !live.configured)) port_wait = 0;
+    else if (m_axis_tready === 1'b1) port_wait++;
+    if (port_wait > HEADER_WAIT) begin
+      if (busy && s_axis_tdata[3:0] == TYPE_CONFIG)
+        fail($sformatf("configuration %h offered at cycle %0d while matrix %0d is loading: no s_axis_tready within %0d cycles",
+                       s_axis_tdata[15:0], offered_at, context_count - 1, HEADER_WAIT));
+      else if (offered_at <= last_status)
+        fail($sformatf("header %h offered at cycle %0d: no s_axis_tready within %0d cycles of the status packet at %0d",
+                       s_axis_tdata[15:0], offered_at, HEADER_WAIT, last_status));
+      else
+        fail($sformatf("header %h offered at cycle %0d: no s_axis_tready within %0d cycles", s_axis_tdata[15:0],
+                       offered_at, HEADER_WAIT));
+      summary();
+      $finish;
+    end
+
+    // Record wait, counted the same way
+    if (error_beats.size() == 0 || closed || !high) record_wait = 0;
+    else if (m_axis_tready === 1'b1) record_wait++;
+    if (record_wait > RECORD_WAIT) begin
+      fail($sformatf("no error record within %0d cycles of the beat that shows an error, accepted at cycle %0d",
+                     RECORD_WAIT, error_beats[0].cycle));
+      summary();
+      $finish;
+    end
     low_before = !high;
     judged = 1'b1;
 
@@ -913,6 +1017,8 @@
       else begin
         offered = send_queue.pop_front();
         offering = 1'b1;
+        offered_at = count + 1;
+        if (offered.line >= 0) line_offered[offered.line] = offered_at;
       end
     end
     // Idle cycles carry random data and tlast, so that a beat taken without tvalid shows up.
@@ -953,7 +1059,6 @@
   // Reset in mid-traffic. A beat offered in the first low cycle may still be taken and is dropped.
   task automatic pulse_reset(int cycles, int first, int last, int offer_delay);
     $display("reset asserted at cycle %0d for %0d cycles", count + 1, cycles);
-    error_beats.delete();
     rst_n <= 1'b0;
     tick();
     cancel_input();
@@ -965,7 +1070,8 @@
   endtask
 
   task automatic wait_drained();
-    while (statuses_seen < statuses_needed || error_position < error_count || send_queue.size() > 0 || offering) tick();
+    while (statuses_seen < statuses_needed || error_position < errors_needed || error_beats.size() > 0 ||
+           send_queue.size() > 0 || offering) tick();
     wait_cycles(QUIET_CYCLES);
   endtask
 
@@ -991,6 +1097,160 @@
     return taken;
   endfunction
 
+  // CONFIGURATIONS WHILE LOADING
+  // Case busy after the test's own checks: for each of its matrices a first round that is reset
+  // at the moment under test, then the matrix again from the first open cycle after the reset.
+  localparam int SLOT_HOLD_CYCLES = 40;
+  localparam int STATE_WAIT_CYCLES = 12;
+  bit busy_test = 1'b0;
+
+  // Line of the k-th header in matrix m's lines that shows an error, up to the next matrix
+  function automatic int bad_header(int m, int k);
+    int end_line = m + 1 < matrix_count ? matrix_first[m + 1] : stim_count;
+    for (int n = matrix_first[m]; n < end_line; n++) begin
+      if (stim_error[n] >= 0 && stim_header[n]) begin
+        if (k == 0) return n;
+        k--;
+      end
+    end
+    fail($sformatf("busy: matrix %0d has too few bad headers", m));
+    return matrix_first[m];
+  endfunction
+
+  task automatic wait_accepted(int line);
+    while (line_accepted[line] < 0) tick();
+  endtask
+
+  task automatic wait_statuses(int total);
+    while (statuses_seen < total) tick();
+  endtask
+
+  function automatic void check_adjacent(int line, int previous, string what);
+    if (line_offered[line] != line_accepted[previous] + 1)
+      fail($sformatf("busy: %s offered at cycle %0d, not in the cycle after the beat accepted at %0d", what,
+                     line_offered[line], line_accepted[previous]));
+  endfunction
+
+  // Reset, then the lines from first to last with the first one in the first open cycle
+  task automatic reset_and_replay(string moment, int first, int last);
+    $display("busy: reset %s", moment);
+    pulse_reset(MIN_RESET_CYCLES, first, last, CLOSED_CYCLES);
+    ready_hold = 1'b0;
+    wait_accepted(first);
+    if (line_accepted[first] != 0)
+      fail($sformatf("busy: first beat after the reset %s accepted at cycle %0d, not 0", moment, line_accepted[first]));
+    if (!busy || !live.configured)
+      fail($sformatf("busy: configuration after the reset %s did not start a matrix", moment));
+  endtask
+
+  // Four configurations while m_axis_tready is low: the port must stop before the last one
+  task automatic fill_record_slot(int first_config);
+    int last_config = first_config + 3;
+    ready_hold = 1'b1;
+    queue_matrix(first_config, last_config);
+    wait_accepted(first_config);
+    wait_cycles(SLOT_HOLD_CYCLES);
+    if (line_accepted[last_config] >= 0)
+      fail($sformatf("busy: every configuration went in while m_axis_tready was held low for %0d cycles", SLOT_HOLD_CYCLES));
+    $display("busy: record slot full, configurations accepted at cycles %0d %0d %0d, the last one waiting since %0d",
+             line_accepted[first_config], line_accepted[first_config + 1], line_accepted[first_config + 2],
+             line_offered[last_config]);
+  endtask
+
+  task automatic run_busy();
+    int start;
+    int loading;
+    int waiting;
+    int slot;
+    int late;
+
+    load_case("busy");
+    if (matrix_count != 5) begin
+      fail($sformatf("busy: case busy holds %0d matrices, not 5", matrix_count));
+      return;
+    end
+    stalls = 1'b0;
+    hold_errors = 1'b0;
+    ready_hold_until = 0;
+    tight = 1'b1;
+    watchdog_cycles += edge_count;
+    errors_needed = 0;
+    start = statuses_seen;
+    statuses_needed = statuses_seen + matrix_count;
+    late_records = 0;
+    lost_records = 0;
+    foreach (record_seen[n]) record_seen[n] = 1'b0;
+
+    // Matrix 0: a configuration in the cycle after the matrix's own
+    loading = bad_header(0, 0);
+    queue_matrix(matrix_first[0], loading);
+    wait_accepted(loading);
+    check_adjacent(loading, matrix_first[0], "configuration at the start of loading");
+    reset_and_replay("with the record of a configuration at the start of loading on its way", matrix_first[0],
+                     matrix_last[0]);
+    wait_accepted(loading);
+    check_adjacent(loading, matrix_first[0], "configuration at the start of loading");
+    wait_statuses(start + 1);
+
+    // Matrix 1: configurations back to back between its tiles
+    queue_matrix(matrix_first[1], matrix_last[1]);
+    wait_accepted(bad_header(1, 1));
+    while (!record_seen[stim_error[bad_header(1, 0)]]) tick();
+    reset_and_replay("between configurations sent back to back", matrix_first[1], matrix_last[1]);
+    wait_statuses(start + 2);
+
+    // Matrix 2: a configuration before its last tile, and matrix 3's in the cycle after that tile
+    waiting = matrix_first[3];
+    queue_matrix(matrix_first[2], waiting);
+    wait_accepted(matrix_last[2]);
+    wait_cycles(STATE_WAIT_CYCLES);
+    check_adjacent(waiting, matrix_last[2], "configuration after the last tile");
+    reset_and_replay("with a configuration waiting in state 3", matrix_first[2], waiting);
+    wait_accepted(matrix_last[2]);
+    check_adjacent(waiting, matrix_last[2], "configuration after the last tile");
+    queue_matrix(waiting + 1, matrix_last[3]);
+    wait_statuses(start + 3);
+    wait_accepted(waiting);
+    $display("busy: matrix 3's configuration offered at cycle %0d, waited for matrix 2's status at %0d, accepted at %0d",
+             line_offered[waiting], last_status, line_accepted[waiting]);
+
+    // Matrix 3: two bad configurations and matrix 4's offered while it drains
+    waiting = matrix_last[3] + 1;
+    while (out_context != context_count - 1 || drain_beats == 0) tick();
+    queue_matrix(waiting, matrix_first[4]);
+    wait_cycles(STATE_WAIT_CYCLES);
+    if (statuses_seen != start + 3) fail("busy: matrix 3 drained before the reset in state 4");
+    reset_and_replay("with configurations waiting in state 4", matrix_first[3], matrix_last[3]);
+    while (out_context != context_count - 1 || drain_beats == 0) tick();
+    queue_matrix(waiting, matrix_first[4]);
+    wait_statuses(start + 4);
+    wait_accepted(matrix_first[4]);
+    $display("busy: configurations offered at cycle %0d in state 4, accepted at %0d and %0d after the status at %0d",
+             line_offered[waiting], line_accepted[waiting], line_accepted[matrix_first[4]], last_status);
+
+    // Matrix 4: the error record slot fills while m_axis_tready is held low
+    slot = bad_header(4, 0);
+    queue_matrix(matrix_first[4] + 1, slot - 1);
+    wait_accepted(slot - 1);
+    fill_record_slot(slot);
+    reset_and_replay("with the error record slot full", matrix_first[4], slot - 1);
+    wait_accepted(slot - 1);
+    fill_record_slot(slot);
+    late = late_records;
+    queue_matrix(slot + 4, matrix_last[4]);
+    ready_hold = 1'b0;
+
+    wait_drained();
+    if (statuses_seen != statuses_needed)
+      fail($sformatf("busy: %0d status packets for %0d matrices", statuses_seen - start, matrix_count));
+    for (int n = 0; n < error_count; n++)
+      if (!record_seen[n]) fail($sformatf("busy: error record %0d never seen", n));
+    if (late_records == late)
+      fail("busy: no configuration found the error record slot full");
+    $display("busy: %0d error records found late behind a waiting record, %0d lost to resets", late_records,
+             lost_records);
+  endtask
+
   initial begin : run
     int seed;
     int matrix;
@@ -1002,6 +1262,7 @@
     seed = 1;
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("cases=%s", cases));
+    busy_test = $test$plusargs("busy");
     if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ (32'h9e37_79b9 * seed);
     if (random_state == 0) random_state = 1;
     foreach (kind_records[kind]) kind_records[kind] = 0;
@@ -1025,6 +1286,7 @@
     figures = test == "workload" || test == "dense";
     time_onetile = test == "onetile";
     load_case(case_name);
+    errors_needed = error_count;
     if (stalls) watchdog_cycles = 2 * watchdog_cycles;
     if (matrix_count == 0) begin
       summary();
@@ -1106,6 +1368,7 @@
       fail($sformatf("%0d of %0d error records seen", error_position, error_count));
     if (time_onetile && onetile_port_cycles < 0) fail("onetile port time not measured");
     if ((test == "tall" || test == "upper") && queue_waits == 0) fail("no dispatch waited for room in the trace queue");
+    if (busy_test) run_busy();
     summary();
     $finish;
   end
