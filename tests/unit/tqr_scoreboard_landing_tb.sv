// Directed test of the scoreboard with the input port's landing report.
`timescale 1ns / 1ps

module tqr_scoreboard_landing_tb;

  localparam int GEQRT = 0;
  localparam int TSQRT = 1;
  localparam int UNMQR = 2;
  localparam int LATENCY = 40;               // dispatch to completion of the stand-in sequencer
  localparam int TIMEOUT = 2000;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // DESIGN UNDER TEST
  logic         rst_n = 1'b0;
  logic [31:0]  cycle;
  logic         cfg_valid = 1'b0;
  logic [6:0]   cfg_rows = '0;
  logic [6:0]   cfg_cols = '0;
  logic         tile_landing = 1'b0;
  logic         tile_valid = 1'b0;
  logic [5:0]   tile_index = '0;
  logic         engine_idle;
  logic [63:0]  tile_present;
  logic         disp_valid;
  logic         disp_ready;
  logic [1:0]   disp_kind;
  logic [5:0]   disp_i;
  logic [5:0]   disp_k;
  logic [5:0]   disp_j;
  logic [5:0]   disp_tile_top;
  logic [5:0]   disp_tile_bottom;
  logic [5:0]   disp_tile_refl;
  logic         seq_done = 1'b0;
  logic         trace_valid;
  logic [255:0] trace_data;
  logic         drain_start;
  logic [6:0]   drain_rows;
  logic [6:0]   drain_cols;
  logic [2:0]   drain_flags;
  logic [15:0]  drain_kernels;

  tqr_scoreboard #(
    .LANDING (1'b1)
  ) dut (
    .clk(clk), .rst_n(rst_n), .cycle(cycle),
    .cfg_valid(cfg_valid), .cfg_rows(cfg_rows), .cfg_cols(cfg_cols), .cfg_trace(1'b0),
    .tile_landing(tile_landing), .tile_valid(tile_valid), .tile_index(tile_index),
    .tile_range(1'b0), .engine_idle(engine_idle), .tile_present(tile_present),
    .disp_valid(disp_valid), .disp_ready(disp_ready), .disp_kind(disp_kind), .disp_i(disp_i),
    .disp_k(disp_k), .disp_j(disp_j), .disp_tile_top(disp_tile_top),
    .disp_tile_bottom(disp_tile_bottom), .disp_tile_refl(disp_tile_refl),
    .seq_done(seq_done), .seq_loop(8'd0), .seq_overflow(1'b0), .seq_underflow(1'b0),
    .trace_valid(trace_valid), .trace_data(trace_data), .trace_ready(1'b1),
    .drain_start(drain_start), .drain_rows(drain_rows), .drain_cols(drain_cols),
    .drain_flags(drain_flags), .drain_kernels(drain_kernels), .drain_done(drain_start)
  );

  int errors = 0;
  int now = 0;

  always @(posedge clk) now <= now + 1;

  function automatic string name(input int kind, input int i, input int k, input int j);
    case (kind)
      GEQRT: return $sformatf("GEQRT(%0d)", k);
      TSQRT: return $sformatf("TSQRT(%0d,%0d)", i, k);
      UNMQR: return $sformatf("UNMQR(%0d,%0d)", k, j);
      default: return $sformatf("TSMQR(%0d,%0d,%0d)", i, k, j);
    endcase
  endfunction

  // SEQUENCER STAND-IN
  bit    busy = 1'b0;
  int    remaining = 0;
  int    dispatches = 0;
  int    dispatch_cycle [8];
  string dispatch_name [8];
  int    done_cycle = -1;

  assign disp_ready = !busy;

  always @(posedge clk) begin
    seq_done <= 1'b0;
    if (rst_n) begin
      if (busy) begin
        remaining--;
        if (remaining == 0) begin
          seq_done <= 1'b1;
          busy = 1'b0;
          done_cycle = now;
        end
      end
      if (disp_valid && disp_ready) begin
        if (dispatches < 8) begin
          dispatch_cycle[dispatches] = now;
          dispatch_name[dispatches] = name(int'(disp_kind), int'(disp_i), int'(disp_k), int'(disp_j));
        end
        $display("cycle %0d: %s dispatched", now, name(int'(disp_kind), int'(disp_i), int'(disp_k),
                                                       int'(disp_j)));
        dispatches++;
        busy = 1'b1;
        remaining = LATENCY;
      end
    end
  end

  // STIMULUS
  // The report comes in the cycle after a tile's last beat, tile_valid once its last word is
  // written, with the index held in between, as the input port drives them.
  task automatic land(input int index, output int report);
    @(negedge clk);
    report = now;
    tile_index = 6'(index);
    tile_landing = 1'b1;
    @(negedge clk);
    tile_landing = 1'b0;
  endtask

  task automatic write(input int index, output int valid);
    @(negedge clk);
    valid = now;
    tile_index = 6'(index);
    tile_valid = 1'b1;
    @(negedge clk);
    tile_valid = 1'b0;
  endtask

  task automatic wait_cycle(input int target);
    while (now < target) @(negedge clk);
  endtask

  int landed;                               // cycle of a report
  int written;                              // cycle of a tile_valid

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    cfg_rows = 7'd2;
    cfg_cols = 7'd2;
    cfg_valid = 1'b1;
    @(negedge clk);
    cfg_valid = 1'b0;
    repeat (3) @(negedge clk);

    // Tile (0,0) from an idle engine: GEQRT(0) follows the report by 5 cycles, the last beat by 6.
    land(0, landed);
    write(0, written);
    while (dispatches < 1 && now < TIMEOUT) @(negedge clk);
    if (dispatch_cycle[0] != landed + 5) begin
      errors++;
      $display("ERROR %s dispatched at %0d, %0d cycles after the report at %0d, expected 5",
               dispatch_name[0], dispatch_cycle[0], dispatch_cycle[0] - landed, landed);
    end

    // Tile (0,1) while GEQRT(0) runs: UNMQR(0,1) waits in the choice for the completion.
    land(1, landed);
    write(1, written);

    // Tile (1,0) lands 8 cycles before the completion, but its last word is written only 3
    // cycles after it. TSQRT(1,0) is then ready with its tile present for more than 6 cycles
    // when the sequencer frees, so it must go first, and not before its tile is written.
    wait_cycle(dispatch_cycle[0] + LATENCY - 8);
    land(2, landed);
    while (done_cycle < 0) @(negedge clk);
    wait_cycle(done_cycle + 2);
    write(2, written);
    $display("cycle %0d: tile 2 reported, cycle %0d: written, GEQRT(0) completed at %0d", landed,
             written, done_cycle);
    while (dispatches < 3 && now < TIMEOUT) @(negedge clk);
    if (dispatches < 3) begin
      errors++;
      $display("ERROR only %0d dispatches by cycle %0d", dispatches, now);
    end else begin
      if (dispatch_name[1] != "TSQRT(1,0)") begin
        errors++;
        $display("ERROR %s dispatched at %0d ahead of TSQRT(1,0), whose tile landed at %0d",
                 dispatch_name[1], dispatch_cycle[1], landed);
      end
      for (int n = 1; n < 3; n++) begin
        if (dispatch_name[n] == "TSQRT(1,0)" && dispatch_cycle[n] <= written) begin
          errors++;
          $display("ERROR TSQRT(1,0) dispatched at %0d, before its tile was written at %0d",
                   dispatch_cycle[n], written);
        end
      end
    end

    if (errors == 0) begin
      $display("PASS tqr_scoreboard_landing_tb");
    end else begin
      $display("FAIL tqr_scoreboard_landing_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
