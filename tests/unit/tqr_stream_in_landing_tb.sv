// Directed test of the input port's landing report.
`timescale 1ns / 1ps

module tqr_stream_in_landing_tb;

  localparam logic [3:0] TYPE_CONFIG = 4'd1;
  localparam logic [3:0] TYPE_TILE = 4'd2;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // DESIGN UNDER TEST
  logic         rst_n = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [63:0]  tile_present = '0;
  logic         cfg_valid;
  logic [6:0]   cfg_rows;
  logic [6:0]   cfg_cols;
  logic         cfg_trace;
  logic         tile_landing;
  logic         tile_valid;
  logic [5:0]   tile_index;
  logic         tile_range;
  logic [7:0]   wr_valid;
  logic [7:0]   wr_addr;
  logic [255:0] wr_data;
  logic [7:0]   wr_ready = '1;
  logic         err_valid;
  logic [255:0] err_data;

  tqr_stream_in dut (
    .clk(clk), .rst_n(rst_n), .port_open(rst_n), .cycle(32'd0),
    .s_axis_tdata(s_axis_tdata), .s_axis_tvalid(s_axis_tvalid), .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast), .engine_idle(1'b0), .tile_present(tile_present),
    .cfg_valid(cfg_valid), .cfg_rows(cfg_rows), .cfg_cols(cfg_cols), .cfg_trace(cfg_trace),
    .tile_landing(tile_landing), .tile_valid(tile_valid), .tile_index(tile_index),
    .tile_range(tile_range), .wr_valid(wr_valid), .wr_addr(wr_addr), .wr_data(wr_data),
    .wr_ready(wr_ready), .err_valid(err_valid), .err_data(err_data), .err_ready(1'b1)
  );

  int errors = 0;
  int now = 0;

  always @(posedge clk) now <= now + 1;

  // MONITOR
  // Every report must follow an accepted tlast by one cycle, name the tile of the packet, and be
  // followed by that tile's tile_valid before the next report.
  int last_accept = -10;
  int expected_index = -1;                  // index of the packet on the port, -1 for none
  int open_index = -1;                      // reported tile still to be written
  int landings = 0;
  int valids = 0;
  int reported_at = 0;
  int longest_wait = 0;                     // report to tile_valid, cycles

  always @(posedge clk) begin
    if (rst_n) begin
      if (tile_landing) begin
        landings++;
        if (last_accept != now - 1) begin
          errors++;
          $display("ERROR cycle %0d: report without a last beat in the cycle before", now);
        end
        if (int'(tile_index) != expected_index) begin
          errors++;
          $display("ERROR cycle %0d: report of tile %0d, expected %0d", now, tile_index,
                   expected_index);
        end
        if (open_index >= 0) begin
          errors++;
          $display("ERROR cycle %0d: report while tile %0d is still to be written", now,
                   open_index);
        end
        open_index = int'(tile_index);
        reported_at = now;
      end
      if (tile_valid) begin
        valids++;
        tile_present[tile_index] <= 1'b1;
        if (int'(tile_index) != open_index) begin
          errors++;
          $display("ERROR cycle %0d: tile_valid of tile %0d without its report", now, tile_index);
        end
        open_index = -1;
        if (now - reported_at > longest_wait) longest_wait = now - reported_at;
      end
      if (s_axis_tvalid && s_axis_tready && s_axis_tlast) begin
        last_accept = now;
      end
    end
  end

  // SOURCE
  task automatic send(input logic [255:0] data, input bit last);
    @(negedge clk);
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    do begin
      @(posedge clk);
    end while (!s_axis_tready);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // A tile packet with the given number of data beats and tlast on the last one
  task automatic send_tile(input int i, input int j, input int beats, input int index);
    expected_index = index;
    send({240'd0, 6'(j), 6'(i), TYPE_TILE}, 1'b0);
    for (int b = 0; b < beats; b++) begin
      send({8{32'h3f800000}}, b == beats - 1);
    end
    repeat (12) @(negedge clk);
  endtask

  // Bank 7, which takes a tile's last four words, refuses writes for a while from the cycle
  // after the last beat, so that the report comes well ahead of tile_valid
  task automatic hold_bank(input int cycles);
    @(negedge clk);
    wr_ready = 8'h7f;
    repeat (cycles) @(negedge clk);
    wr_ready = 8'hff;
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    send({239'd0, 7'd2, 7'd2, TYPE_CONFIG}, 1'b1);
    repeat (4) @(negedge clk);

    send_tile(0, 0, 32, 0);
    fork
      send_tile(0, 1, 32, 1);
      begin
        do begin
          @(posedge clk);
        end while (!(s_axis_tvalid && s_axis_tready && s_axis_tlast));
        hold_bank(10);
      end
    join
    send_tile(1, 0, 10, -1);                // short
    send_tile(1, 0, 33, -1);                // long, tlast one beat late
    send_tile(0, 0, 32, -1);                // duplicate
    send_tile(1, 1, 32, 3);
    repeat (20) @(negedge clk);

    if (landings != 3 || valids != 3) begin
      errors++;
      $display("ERROR %0d reports and %0d tile_valid, expected 3 of each", landings, valids);
    end
    if (errors == 0) begin
      $display("PASS tqr_stream_in_landing_tb: %0d reports, tile_valid up to %0d cycles after one",
               landings, longest_wait);
    end else begin
      $display("FAIL tqr_stream_in_landing_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
