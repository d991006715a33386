// The partition with its inputs held to the interface rules, and a reset in the first
// cycle. SPECIFIED_RESET takes resets of at least 46 cycles in any step instead,
// THERMOMETER_MASK holds the valid mask to the interface's codes, and READ_BEFORE_START
// starts no pass before the last one's results are read.
module part_env (
  input  logic        reset_request_n,
  input  logic [1:0]  smp_valid,
  input  logic [3:0]  smp_i,
  input  logic [3:0]  smp_q,
  input  logic        pass_start_choice,
  input  logic [6:0]  pass_slot,
  input  logic [1:0]  pass_enable,
  input  logic        ctx_valid_choice,
  input  logic        ctx_lane,
  input  logic [2:0]  ctx_op,
  input  logic [8:0]  ctx_addr,
  input  logic [31:0] ctx_wdata,
  output logic        ctx_ack,
  output logic [31:0] ctx_rdata,
  output logic        corr_valid,
  output logic        corr_lane,
  output logic [3:0]  corr_index,
  output logic [31:0] corr_data,
  output logic [3:0]  scan_out
);

  localparam logic [2:0] OP_RESULT = 3'd4;

  // Core clock, one edge every second step
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // Every flop starts at any value, so rst_n is low in the first step and free after it,
  // unless the reset is the one of the lane proofs
  logic rst_n;

`ifdef SPECIFIED_RESET
  core_reset u_reset (
    .reset_request_n (reset_request_n),
    .rst_n           (rst_n)
  );
`else
  assign rst_n = reset_request_n && !$initstate;
`endif

  // Valid mask, held to a thermometer code (00, 01 or 11) under THERMOMETER_MASK
  logic [1:0] beat_valid;

`ifdef THERMOMETER_MASK
  assign beat_valid = {smp_valid[1], smp_valid[1] | smp_valid[0]};
`else
  assign beat_valid = smp_valid;
`endif

  // One context operation at a time, and no pass start while a RESULT is under way. The
  // top resets its side of the link with the partition. The control run leaves pass starts free.
  logic       operation_open;
  logic       result_open;
  logic [1:0] results_unread;
  logic       ctx_valid;
  logic       pass_start;
  logic       operation_end;
  logic       result_end;

  assign ctx_valid = ctx_valid_choice && !operation_open;
  assign result_end = corr_valid && corr_index == 4'd9;
  assign operation_end = ctx_ack || result_end;
`ifdef ANY_PASS_START
  assign pass_start = pass_start_choice;
`elsif READ_BEFORE_START
  assign pass_start = pass_start_choice && !result_open && results_unread == 2'b00;
`else
  assign pass_start = pass_start_choice && !result_open;
`endif

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operation_open <= 1'b0;
      result_open <= 1'b0;
    end else begin
      if (ctx_valid) begin
        operation_open <= 1'b1;
      end else if (operation_end) begin
        operation_open <= 1'b0;
      end
      if (ctx_valid && ctx_op == OP_RESULT) begin
        result_open <= 1'b1;
      end else if (result_end) begin
        result_open <= 1'b0;
      end
    end
  end

  // Lanes that the last pass enabled and whose results no RESULT has read since
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      results_unread <= 2'b00;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (pass_start) begin
          results_unread[l] <= pass_enable[l];
        end else if (result_end && corr_lane == 1'(l)) begin
          results_unread[l] <= 1'b0;
        end
      end
    end
  end

  vpt_part u_part (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (beat_valid),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .pass_start  (pass_start),
    .pass_slot   (pass_slot),
    .pass_enable (pass_enable),
    .ctx_valid   (ctx_valid),
    .ctx_lane    (ctx_lane),
    .ctx_op      (ctx_op),
    .ctx_addr    (ctx_addr),
    .ctx_wdata   (ctx_wdata),
    .ctx_ack     (ctx_ack),
    .ctx_rdata   (ctx_rdata),
    .corr_valid  (corr_valid),
    .corr_lane   (corr_lane),
    .corr_index  (corr_index),
    .corr_data   (corr_data),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

endmodule
