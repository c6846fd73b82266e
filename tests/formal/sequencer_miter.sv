// Sequencer against its copy under the same inputs, with the specification's reset rule.
module sequencer_miter (
  input  logic       clk,
  input  logic       reset_request_n,
  input  logic       disp_valid,
  input  logic [1:0] disp_kind,
  input  logic [5:0] disp_tile_top,
  input  logic [5:0] disp_tile_bottom,
  input  logic [5:0] disp_tile_refl,
  input  logic       scalar_done,
  input  logic       scalar_overflow,
  input  logic       underflow,
  input  logic       bcast_product,
  output logic       differ,
  output logic       valid
);

  // RESET RULE
  // The trace starts in a reset pulse, and every pulse of the sequencer's reset lasts at least the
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

  // COPIES
  logic       gold_disp_ready, gate_disp_ready;
  logic       gold_seq_done, gate_seq_done;
  logic [7:0] gold_seq_loop, gate_seq_loop;
  logic       gold_seq_overflow, gate_seq_overflow;
  logic       gold_seq_underflow, gate_seq_underflow;
  logic       gold_ctl_west_valid, gate_ctl_west_valid;
  logic [3:0] gold_ctl_west_op, gate_ctl_west_op;
  logic [1:0] gold_ctl_west_kind, gate_ctl_west_kind;
  logic [3:0] gold_ctl_west_refl, gate_ctl_west_refl;
  logic [3:0] gold_ctl_west_col, gate_ctl_west_col;
  logic       gold_ctl_east_valid, gate_ctl_east_valid;
  logic [3:0] gold_ctl_east_op, gate_ctl_east_op;
  logic [1:0] gold_ctl_east_kind, gate_ctl_east_kind;
  logic [3:0] gold_ctl_east_refl, gate_ctl_east_refl;
  logic [3:0] gold_ctl_east_col, gate_ctl_east_col;
  logic       gold_token_valid, gate_token_valid;
  logic [1:0] gold_token_kind, gate_token_kind;
  logic [3:0] gold_token_refl, gate_token_refl;
  logic       gold_bank_rd_valid, gate_bank_rd_valid;
  logic [7:0] gold_bank_rd_addr, gate_bank_rd_addr;
  logic [7:0] gold_bank_rd_tag, gate_bank_rd_tag;
  logic [5:0] gold_tile_top, gate_tile_top;
  logic [5:0] gold_tile_bottom, gate_tile_bottom;
  logic       gold_tau_rd_valid, gate_tau_rd_valid;
  logic       gold_tau_wr_valid, gate_tau_wr_valid;
  logic [7:0] gold_tau_addr, gate_tau_addr;

  formal_gold gold (
    .clk              (clk),
    .rst_n            (rst_n),
    .disp_valid       (disp_valid),
    .disp_kind        (disp_kind),
    .disp_tile_top    (disp_tile_top),
    .disp_tile_bottom (disp_tile_bottom),
    .disp_tile_refl   (disp_tile_refl),
    .scalar_done      (scalar_done),
    .scalar_overflow  (scalar_overflow),
    .underflow        (underflow),
    .bcast_product    (bcast_product),
    .disp_ready       (gold_disp_ready),
    .seq_done         (gold_seq_done),
    .seq_loop         (gold_seq_loop),
    .seq_overflow     (gold_seq_overflow),
    .seq_underflow    (gold_seq_underflow),
    .ctl_west_valid   (gold_ctl_west_valid),
    .ctl_west_op      (gold_ctl_west_op),
    .ctl_west_kind    (gold_ctl_west_kind),
    .ctl_west_refl    (gold_ctl_west_refl),
    .ctl_west_col     (gold_ctl_west_col),
    .ctl_east_valid   (gold_ctl_east_valid),
    .ctl_east_op      (gold_ctl_east_op),
    .ctl_east_kind    (gold_ctl_east_kind),
    .ctl_east_refl    (gold_ctl_east_refl),
    .ctl_east_col     (gold_ctl_east_col),
    .token_valid      (gold_token_valid),
    .token_kind       (gold_token_kind),
    .token_refl       (gold_token_refl),
    .bank_rd_valid    (gold_bank_rd_valid),
    .bank_rd_addr     (gold_bank_rd_addr),
    .bank_rd_tag      (gold_bank_rd_tag),
    .tile_top         (gold_tile_top),
    .tile_bottom      (gold_tile_bottom),
    .tau_rd_valid     (gold_tau_rd_valid),
    .tau_wr_valid     (gold_tau_wr_valid),
    .tau_addr         (gold_tau_addr)
  );

  formal_gate gate (
    .clk              (clk),
    .rst_n            (rst_n),
    .disp_valid       (disp_valid),
    .disp_kind        (disp_kind),
    .disp_tile_top    (disp_tile_top),
    .disp_tile_bottom (disp_tile_bottom),
    .disp_tile_refl   (disp_tile_refl),
    .scalar_done      (scalar_done),
    .scalar_overflow  (scalar_overflow),
    .underflow        (underflow),
    .bcast_product    (bcast_product),
    .disp_ready       (gate_disp_ready),
    .seq_done         (gate_seq_done),
    .seq_loop         (gate_seq_loop),
    .seq_overflow     (gate_seq_overflow),
    .seq_underflow    (gate_seq_underflow),
    .ctl_west_valid   (gate_ctl_west_valid),
    .ctl_west_op      (gate_ctl_west_op),
    .ctl_west_kind    (gate_ctl_west_kind),
    .ctl_west_refl    (gate_ctl_west_refl),
    .ctl_west_col     (gate_ctl_west_col),
    .ctl_east_valid   (gate_ctl_east_valid),
    .ctl_east_op      (gate_ctl_east_op),
    .ctl_east_kind    (gate_ctl_east_kind),
    .ctl_east_refl    (gate_ctl_east_refl),
    .ctl_east_col     (gate_ctl_east_col),
    .token_valid      (gate_token_valid),
    .token_kind       (gate_token_kind),
    .token_refl       (gate_token_refl),
    .bank_rd_valid    (gate_bank_rd_valid),
    .bank_rd_addr     (gate_bank_rd_addr),
    .bank_rd_tag      (gate_bank_rd_tag),
    .tile_top         (gate_tile_top),
    .tile_bottom      (gate_tile_bottom),
    .tau_rd_valid     (gate_tau_rd_valid),
    .tau_wr_valid     (gate_tau_wr_valid),
    .tau_addr         (gate_tau_addr)
  );

  // OUTPUTS IN EVERY CYCLE
  // The copy may raise a control valid that the design does not, on a word with operation code 0.
  logic west_extra, east_extra;

  assign west_extra = !gold_ctl_west_valid && gate_ctl_west_valid && gate_ctl_west_op == 4'd0;
  assign east_extra = !gold_ctl_east_valid && gate_ctl_east_valid && gate_ctl_east_op == 4'd0;

  assign differ = gold_disp_ready != gate_disp_ready
                || gold_seq_done != gate_seq_done
                || gold_seq_loop != gate_seq_loop
                || gold_seq_overflow != gate_seq_overflow
                || gold_seq_underflow != gate_seq_underflow
                || gold_ctl_west_op != gate_ctl_west_op
                || gold_ctl_west_kind != gate_ctl_west_kind
                || gold_ctl_west_refl != gate_ctl_west_refl
                || gold_ctl_west_col != gate_ctl_west_col
                || gold_ctl_east_op != gate_ctl_east_op
                || gold_ctl_east_kind != gate_ctl_east_kind
                || gold_ctl_east_refl != gate_ctl_east_refl
                || gold_ctl_east_col != gate_ctl_east_col
                || gold_token_valid != gate_token_valid
                || gold_token_kind != gate_token_kind
                || gold_token_refl != gate_token_refl
                || gold_bank_rd_valid != gate_bank_rd_valid
                || gold_bank_rd_addr != gate_bank_rd_addr
                || gold_bank_rd_tag != gate_bank_rd_tag
                || gold_tile_top != gate_tile_top
                || gold_tile_bottom != gate_tile_bottom
                || gold_tau_rd_valid != gate_tau_rd_valid
                || gold_tau_wr_valid != gate_tau_wr_valid
                || gold_tau_addr != gate_tau_addr
                || (gold_ctl_west_valid != gate_ctl_west_valid && !west_extra)
                || (gold_ctl_east_valid != gate_ctl_east_valid && !east_extra);
  assign valid = 1'b1;

endmodule
