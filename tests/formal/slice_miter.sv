// Partition against its copy under the same inputs, with the specification's reset rule.
module slice_miter (
  input  logic         clk,
  input  logic         reset_request_n,
  input  logic [2:0]   slice_id,
  input  logic         ctl_valid,
  input  logic         ctl_valid_idle,
  input  logic [3:0]   ctl_op,
  input  logic [1:0]   ctl_kind,
  input  logic [3:0]   ctl_refl,
  input  logic [3:0]   ctl_col,
  input  logic         bank_rd_valid,
  input  logic [255:0] bank_rd_data,
  input  logic [7:0]   bank_rd_tag,
  input  logic         bcast_valid,
  input  logic [31:0]  bcast_data,
  output logic         differ,
  output logic         valid
);

  // RESET RULE
  // The trace starts in a reset pulse, and every pulse of the partition's reset lasts at least the
  // specification's minimum of four cycles, because the reset tree copies the pin.
  logic       in_pulse = 1'b1;
  logic [2:0] low_count = '0;
  logic       rst_n;

  assign rst_n = !(!reset_request_n || (in_pulse && low_count != 3'd4));

  always_ff @(posedge clk) begin
    if (rst_n) begin
      in_pulse <= 1'b0;
      low_count <= '0;
    end else begin
      in_pulse <= 1'b1;
      if (low_count != 3'd4)
        low_count <= low_count + 3'd1;
    end
  end

  // CONTROL VALID OF THE COPY
  // With IDLE_VALID the copy also sees a valid flag on words whose operation code is IDLE_OP.
`ifndef IDLE_OP
`define IDLE_OP 4'd0
`endif
  logic gate_ctl_valid;

`ifdef IDLE_VALID
  assign gate_ctl_valid = ctl_valid || (ctl_op == `IDLE_OP && ctl_valid_idle);
`else
  assign gate_ctl_valid = ctl_valid;
`endif

  // COPIES
  // Scan is held off, as in functional operation.
  logic [1:0]   gold_scan_out, gate_scan_out;
  logic         gold_bank_wr_valid, gate_bank_wr_valid;
  logic [255:0] gold_bank_wr_data, gate_bank_wr_data;
  logic [2:0]   gold_bank_wr_tag, gate_bank_wr_tag;
  logic         gold_part_valid, gate_part_valid;
  logic [31:0]  gold_part_data, gate_part_data;
  logic         gold_part_flag, gate_part_flag;

  formal_gold gold (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (2'b00),
    .scan_out      (gold_scan_out),
    .slice_id      (slice_id),
    .ctl_valid     (ctl_valid),
    .ctl_op        (ctl_op),
    .ctl_kind      (ctl_kind),
    .ctl_refl      (ctl_refl),
    .ctl_col       (ctl_col),
    .bank_rd_valid (bank_rd_valid),
    .bank_rd_data  (bank_rd_data),
    .bank_rd_tag   (bank_rd_tag),
    .bank_wr_valid (gold_bank_wr_valid),
    .bank_wr_data  (gold_bank_wr_data),
    .bank_wr_tag   (gold_bank_wr_tag),
    .part_valid    (gold_part_valid),
    .part_data     (gold_part_data),
    .part_flag     (gold_part_flag),
    .bcast_valid   (bcast_valid),
    .bcast_data    (bcast_data)
  );

  formal_gate gate (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (2'b00),
    .scan_out      (gate_scan_out),
    .slice_id      (slice_id),
    .ctl_valid     (gate_ctl_valid),
    .ctl_op        (ctl_op),
    .ctl_kind      (ctl_kind),
    .ctl_refl      (ctl_refl),
    .ctl_col       (ctl_col),
    .bank_rd_valid (bank_rd_valid),
    .bank_rd_data  (bank_rd_data),
    .bank_rd_tag   (bank_rd_tag),
    .bank_wr_valid (gate_bank_wr_valid),
    .bank_wr_data  (gate_bank_wr_data),
    .bank_wr_tag   (gate_bank_wr_tag),
    .part_valid    (gate_part_valid),
    .part_data     (gate_part_data),
    .part_flag     (gate_part_flag),
    .bcast_valid   (bcast_valid),
    .bcast_data    (bcast_data)
  );

  // CYCLES SINCE RESET
  logic [3:0] since_reset = '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      since_reset <= '0;
    else if (since_reset != 4'd15)
      since_reset <= since_reset + 4'd1;
  end

  // OUTPUTS IN EVERY CYCLE
  // With PART_WINDOW the partial port is compared only where the design raises its valid, and
  // the copy may raise a valid of its own during a reset and up to PART_WINDOW cycles after it.
  logic part_differ;

`ifdef PART_WINDOW
  assign part_differ = (gold_part_valid && (!gate_part_valid || gold_part_data != gate_part_data))
                    || (gate_part_valid && !gold_part_valid && rst_n && since_reset >= `PART_WINDOW);
`else
  assign part_differ = gold_part_valid != gate_part_valid || gold_part_data != gate_part_data;
`endif

  assign differ = gold_scan_out != gate_scan_out
                || gold_bank_wr_valid != gate_bank_wr_valid
                || gold_bank_wr_data != gate_bank_wr_data
                || gold_bank_wr_tag != gate_bank_wr_tag
                || part_differ
                || gold_part_flag != gate_part_flag;
  assign valid = 1'b1;

endmodule
