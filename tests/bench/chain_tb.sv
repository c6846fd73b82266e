// Dispatch rule with a panel tile landing while an update kernel runs.
//
// Each matrix is 3x4, with trace on or off (+trace=1 or 0). Tiles (0,0), (1,0), (0,1), (0,2),
// (0,3), (1,2) and (1,3) go back to back, and tile (1,1) is held back, so that no GEQRT(1)
// becomes ready. Once TSMQR(1,0,2) is dispatched, tile (2,0) is sent so that its last beat
// lands a given number of cycles before that kernel completes (553 cycles after its dispatch),
// and then tiles (1,1), (2,1), (2,2) and (2,3). One matrix is sent for each such offset, from
// +first= to +last= cycles.
//
// Dispatches are read from the engine's dispatch handshake and completions from the
// sequencer's done, in the engine's cycle count, so the bench runs on the RTL only. It fails
// when an update kernel is dispatched while a panel kernel is ready whose tiles' last beats were
// all accepted 7 cycles or more before, when a matrix does not end with its status packet, and
// on a time-out, and when a dispatch follows a completion by more than 4 cycles. It prints when
// each held tile landed and when its TSQRT was dispatched, and the longest wait from a completion
// to the next dispatch.
`timescale 1ns / 1ps

module tqr_chain_tb;

  localparam int GEQRT = 0;
  localparam int TSQRT = 1;
  localparam int UNMQR = 2;
  localparam int TSMQR = 3;
  localparam int ROWS = 3;
  localparam int COLS = 4;
  localparam int TSMQR_LATENCY = 553;
  localparam int TILE_BEATS = 33;
  localparam int MAX_GAP = 4;               // completion cycle to the next dispatch
  localparam int MATRIX_TIMEOUT = 40000;    // cycles from a configuration to its status packet

  localparam logic [3:0] TYPE_CONFIG = 4'd1;
  localparam logic [3:0] TYPE_TILE = 4'd2;
  localparam logic [3:0] TYPE_STATUS = 4'd12;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [23:0]  scan_out;

  always #0.5555 clk = ~clk;

  tqr_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tlast  (m_axis_tlast),
    .scan_en       (1'b0),
    .scan_in       (24'd0),
    .scan_out      (scan_out)
  );

  int errors = 0;
  int first_offset = 2;
  int last_offset = 17;
  int trace = 1;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", dut.cycle, message);
  endfunction

  function automatic string name(input int kind, input int i, input int k, input int j);
    case (kind)
      GEQRT: return $sformatf("GEQRT(%0d)", k);
      TSQRT: return $sformatf("TSQRT(%0d,%0d)", i, k);
      UNMQR: return $sformatf("UNMQR(%0d,%0d)", k, j);
      default: return $sformatf("TSMQR(%0d,%0d,%0d)", i, k, j);
    endcase
  endfunction

  // MATRIX RECORD
  // Cycles of each tile's last beat and of each kernel's dispatch and completion, -1 until seen
  int landed [ROWS][COLS];
  int dispatched [4][ROWS][ROWS][COLS];     // kind, i, k, j
  int completed [4][ROWS][ROWS][COLS];
  int running_kind;
  int running_i;
  int running_k;
  int running_j;
  int last_completion = -1;
  int longest_gap = 0;
  bit status_seen;

  task automatic clear_matrix();
    for (int i = 0; i < ROWS; i++) begin
      for (int j = 0; j < COLS; j++) begin
        landed[i][j] = -1;
        for (int kind = 0; kind < 4; kind++) begin
          for (int k = 0; k < ROWS; k++) begin
            dispatched[kind][i][k][j] = -1;
            completed[kind][i][k][j] = -1;
          end
        end
      end
    end
    status_seen = 1'b0;
    last_completion = -1;
  endtask

  // The cycle from which a panel kernel is ready with its tiles present for more than 6 cycles,
  // or -1: the cycle after its predecessors' completions and the 7th after its tiles' last beats
  function automatic int due_cycle(input int kind, input int i, input int k);
    int due;
    int prior;
    due = landed[k][k] < 0 ? -1 : landed[k][k] + 7;
    if (kind == TSQRT) begin
      if (landed[i][k] < 0) return -1;
      if (landed[i][k] + 7 > due) due = landed[i][k] + 7;
      prior = (i == k + 1) ? completed[GEQRT][k][k][k] : completed[TSQRT][i-1][k][k];
      if (prior < 0) return -1;
      if (prior + 1 > due) due = prior + 1;
    end
    if (k > 0) begin
      prior = completed[TSMQR][i][k-1][k];
      if (prior < 0) return -1;
      if (prior + 1 > due) due = prior + 1;
    end
    return due;
  endfunction

  function automatic void check_dispatch(input int kind, input int i, input int k, input int j,
                                         input int now);
    int due;
    if (dispatched[kind][i][k][j] >= 0) begin
      fail($sformatf("%s dispatched twice", name(kind, i, k, j)));
    end
    dispatched[kind][i][k][j] = now;
    if (last_completion >= 0 && now - last_completion > longest_gap) begin
      longest_gap = now - last_completion;
    end
    // Every completion here leaves a kernel ready, since all tiles have been sent by the time
    // TSMQR(1,0,2) completes and none is missing before, so each dispatch meets the interface's
    // bound after a completion.
    if (last_completion >= 0 && now - last_completion > MAX_GAP) begin
      fail($sformatf("%s dispatched at %0d, %0d cycles after the completion at %0d (at most %0d)",
                     name(kind, i, k, j), now, now - last_completion, last_completion, MAX_GAP));
    end
    if (kind == UNMQR || kind == TSMQR) begin
      for (int pk = 0; pk < ROWS; pk++) begin
        for (int pi = pk; pi < ROWS; pi++) begin
          int pkind;
          pkind = (pi == pk) ? GEQRT : TSQRT;
          if (pk >= COLS || dispatched[pkind][pi][pk][pk] >= 0) continue;
          due = due_cycle(pkind, pi, pk);
          if (due >= 0 && due <= now) begin
            fail($sformatf("%s dispatched at %0d ahead of %s, which was ready with its tiles present since cycle %0d",
                           name(kind, i, k, j), now, name(pkind, pi, pk, pk), due));
          end
        end
      end
    end
  endfunction

  // ENGINE MONITOR
  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.seq_done) begin
        completed[running_kind][running_i][running_k][running_j] = int'(dut.cycle);
        last_completion = int'(dut.cycle);
      end
      if (dut.disp_valid && dut.disp_ready) begin
        running_kind = int'(dut.disp_kind);
        running_i = int'(dut.disp_i);
        running_k = int'(dut.disp_k);
        running_j = int'(dut.disp_j);
        check_dispatch(running_kind, running_i, running_k, running_j, int'(dut.cycle));
      end
    end
  end

  // OUTPUT
  // Every packet is taken at once; a matrix ends with its status packet.
  bit out_in_packet = 1'b0;

  always @(posedge clk) begin
    if (rst_n && m_axis_tvalid) begin
      if (!out_in_packet && m_axis_tdata[3:0] == TYPE_STATUS) begin
        status_seen = 1'b1;
      end
      out_in_packet = !m_axis_tlast;
    end
  end

  // SOURCE
  task automatic send_beat(input logic [255:0] data, input bit last, output int accepted);
    @(negedge clk);
    s_axis_tdata = data;
    s_axis_tvalid = 1'b1;
    s_axis_tlast = last;
    do begin
      @(posedge clk);
    end while (!s_axis_tready);
    accepted = int'(dut.cycle);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // Beats back to back: the next beat is set up in the negedge after the previous one's edge.
  task automatic send_tile(input int i, input int j);
    int accepted;
    logic [255:0] beat;
    @(negedge clk);
    s_axis_tdata = {240'd0, 6'(j), 6'(i), TYPE_TILE};
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b1;
    for (int b = 0; b < TILE_BEATS; b++) begin
      do begin
        @(posedge clk);
      end while (!s_axis_tready);
      accepted = int'(dut.cycle);
      @(negedge clk);
      if (b == TILE_BEATS - 1) begin
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
      end else begin
        // Elements in [-2, -1) and [1, 2)
        for (int e = 0; e < 8; e++) begin
          beat[32*e +: 32] = {1'($urandom_range(1)), 8'd127, 23'($urandom)};
        end
        s_axis_tdata = beat;
        s_axis_tlast = b == TILE_BEATS - 2;
      end
    end
    landed[i][j] = accepted;
  endtask

  task automatic run_matrix(input int offset);
    int accepted;
    int start;
    int target;
    int tsmqr_dispatch;
    clear_matrix();
    start = int'(dut.cycle);
    send_beat({237'd0, trace[0], 7'(COLS), 7'(ROWS), TYPE_CONFIG}, 1'b1, accepted);
    send_tile(0, 0);
    send_tile(1, 0);
    send_tile(0, 1);
    send_tile(0, 2);
    send_tile(0, 3);
    send_tile(1, 2);
    send_tile(1, 3);
    while (dispatched[TSMQR][1][0][2] < 0) begin
      @(posedge clk);
      if (int'(dut.cycle) - start > MATRIX_TIMEOUT) begin
        fail($sformatf("offset %0d: TSMQR(1,0,2) not dispatched", offset));
        return;
      end
    end
    tsmqr_dispatch = dispatched[TSMQR][1][0][2];
    target = tsmqr_dispatch + TSMQR_LATENCY - offset;
    // The header is accepted in the cycle after the one in which this loop ends.
    while (int'(dut.cycle) < target - TILE_BEATS) @(posedge clk);
    send_tile(2, 0);
    send_tile(1, 1);
    send_tile(2, 1);
    send_tile(2, 2);
    send_tile(2, 3);
    while (!status_seen) begin
      @(posedge clk);
      if (int'(dut.cycle) - start > MATRIX_TIMEOUT) begin
        fail($sformatf("offset %0d: no status packet", offset));
        return;
      end
    end
    if (completed[TSMQR][1][0][2] != tsmqr_dispatch + TSMQR_LATENCY) begin
      fail($sformatf("offset %0d: TSMQR(1,0,2) completed at %0d, %0d cycles after its dispatch",
                     offset, completed[TSMQR][1][0][2], completed[TSMQR][1][0][2] - tsmqr_dispatch));
    end
    $display("offset %0d: tile (2,0) landed at %0d, %0d cycles before TSMQR(1,0,2) completed at %0d; TSQRT(2,0) dispatched at %0d, %0d after the completion; next: %s",
             offset, landed[2][0], completed[TSMQR][1][0][2] - landed[2][0],
             completed[TSMQR][1][0][2], dispatched[TSQRT][2][0][0],
             dispatched[TSQRT][2][0][0] - completed[TSMQR][1][0][2],
             dispatched[TSMQR][1][0][3] >= 0 && dispatched[TSMQR][1][0][3] < dispatched[TSQRT][2][0][0]
                 ? "TSMQR(1,0,3) went first" : "TSQRT(2,0) went first");
  endtask

  initial begin
    void'($value$plusargs("first=%d", first_offset));
    void'($value$plusargs("last=%d", last_offset));
    void'($value$plusargs("trace=%d", trace));
    $display("chain: offsets %0d to %0d, trace %0d", first_offset, last_offset, trace);
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    while (!s_axis_tready) @(posedge clk);
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      run_matrix(offset);
    end
    $display("FIGURE chain_longest_dispatch_gap %0d", longest_gap);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(1.111 * 45000 * 20);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
