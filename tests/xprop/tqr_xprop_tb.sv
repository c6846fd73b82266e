// Four-state power-up of the engine: minimum reset, then a one-tile matrix.
`timescale 1ns / 1ps

module tqr_xprop_tb;

  localparam int MAX_LINES = 256;
  localparam int X_CYCLES = 8;                // before the reset starts
  localparam int TIMEOUT_CYCLES = 20000;
  localparam int TAIL_CYCLES = 64;            // after the status packet
  localparam int REPORTS = 4;                 // unknown outputs reported per signal
  localparam logic [3:0] TYPE_STATUS = 4'd12;
  localparam logic [259:0] LINE_END = '1;

  // DUT
  logic         clk = 1'b0;
  logic         rst_n = 1'bx;
  logic [255:0] s_axis_tdata = 'x;
  logic         s_axis_tvalid = 1'bx;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'bx;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'bx;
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
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .scan_en       (1'b0),
    .scan_in       (24'bx),
    .scan_out      (scan_out)
  );

  // CASE FILES
  // Each line holds tlast in bit 256 above the beat.
  logic [259:0] stim_lines [MAX_LINES];
  logic [259:0] expect_lines [MAX_LINES];
  int           stim_count = 0;
  int           expect_count = 0;
  string        case_dir;
  int           reset_cycles;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/onetile/";
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 4;
    foreach (stim_lines[n]) stim_lines[n] = LINE_END;
    foreach (expect_lines[n]) expect_lines[n] = LINE_END;
    $readmemh({case_dir, "stim.hex"}, stim_lines);
    $readmemh({case_dir, "expect.hex"}, expect_lines);
    while (stim_count < MAX_LINES && stim_lines[stim_count] !== LINE_END) stim_count++;
    while (expect_count < MAX_LINES && expect_lines[expect_count] !== LINE_END) expect_count++;
    if (stim_count == 0 || expect_count == 0)
      $fatal(1, "no beats in %sstim.hex or %sexpect.hex", case_dir, case_dir);
  end

  // CONTROL OUTPUTS
  // Checked from the first edge at which the reset sequence drives rst_n low, also when the
  // sequence is cut to zero cycles, so that a missing reset shows as unknown outputs.
  int  cycle = 0;
  int  armed_cycle = -1;
  int  errors = 0;
  int  unknown_count [3] = '{0, 0, 0};
  bit  finished = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void unknown_output(int index, string name, logic value);
    if (!$isunknown(value)) return;
    if (unknown_count[index] < REPORTS)
      $error("cycle %0d: %s is %b", cycle, name, value);
    unknown_count[index]++;
    errors++;
  endfunction

  always @(posedge clk) begin
    if (armed_cycle >= 0 && cycle > armed_cycle) begin
      unknown_output(0, "s_axis_tready", s_axis_tready);
      unknown_output(1, "m_axis_tvalid", m_axis_tvalid);
      unknown_output(2, "m_axis_tlast", m_axis_tlast);
    end
  end

  // OUTPUT BEATS
  int           out_count = 0;
  bit           status_seen = 1'b0;
  logic [255:0] mask;

  always @(posedge clk) begin
    if (armed_cycle >= 0 && cycle > armed_cycle && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if (out_count >= expect_count) begin
        $error("cycle %0d: beat %0d beyond the %0d expected: %h", cycle, out_count, expect_count, m_axis_tdata);
        errors++;
      end else begin
        mask = '1;
        if (expect_lines[out_count][3:0] == TYPE_STATUS) mask[63:32] = '0;
        if ($isunknown(m_axis_tdata)) begin
          $error("cycle %0d: beat %0d has unknown bits: %h", cycle, out_count, m_axis_tdata);
          errors++;
        end else if (((m_axis_tdata ^ expect_lines[out_count][255:0]) & mask) !== '0
                     || m_axis_tlast !== expect_lines[out_count][256]) begin
          $error("cycle %0d: beat %0d is %h last %b, expected %h last %b", cycle, out_count,
                 m_axis_tdata, m_axis_tlast, expect_lines[out_count][255:0], expect_lines[out_count][256]);
          errors++;
        end
        if (expect_lines[out_count][3:0] == TYPE_STATUS) status_seen = 1'b1;
      end
      out_count++;
    end
  end

  // STIMULUS
  // rst_n is driven just after an edge, so the next edge is the first to sample it low.
  initial begin
    repeat (X_CYCLES) @(posedge clk);
    s_axis_tvalid <= 1'b0;
    m_axis_tready <= 1'b0;
    if (reset_cycles > 0) rst_n <= 1'b0;
    else rst_n <= 1'b1;
    armed_cycle = cycle + 1;
    repeat (reset_cycles) @(posedge clk);
    rst_n <= 1'b1;
    m_axis_tready <= 1'b1;

    // A beat waits in the first cycle after the reset
    for (int n = 0; n < stim_count; n++) begin
      s_axis_tdata <= stim_lines[n][255:0];
      s_axis_tlast <= stim_lines[n][256];
      s_axis_tvalid <= 1'b1;
      @(posedge clk);
      while (s_axis_tready !== 1'b1) begin
        if (cycle > armed_cycle + TIMEOUT_CYCLES) $fatal(1, "input beat %0d never accepted", n);
        @(posedge clk);
      end
    end
    s_axis_tvalid <= 1'b0;
    s_axis_tdata <= 'x;
    s_axis_tlast <= 1'bx;

    while (!status_seen && cycle < armed_cycle + TIMEOUT_CYCLES) @(posedge clk);
    repeat (TAIL_CYCLES) @(posedge clk);

    // RESULT
    if (!status_seen) begin
      $error("no status packet within %0d cycles, %0d of %0d beats received", TIMEOUT_CYCLES,
             out_count, expect_count);
      errors++;
    end else if (out_count != expect_count) begin
      $error("%0d beats received, %0d expected", out_count, expect_count);
      errors++;
    end
    $display("unknown cycles: s_axis_tready %0d, m_axis_tvalid %0d, m_axis_tlast %0d",
             unknown_count[0], unknown_count[1], unknown_count[2]);
    if (errors > 0) $fatal(1, "FAIL %0d errors with a reset of %0d cycles", errors, reset_cycles);
    $display("PASS reset of %0d cycles, %0d output beats after %0d cycles", reset_cycles, out_count,
             cycle - armed_cycle);
    $finish;
  end

endmodule
