// Checks that the partition drives each of its lanes within the harness of the lane
// proofs (formal/lane_part_env.sv with RESULT_GATING), on one copy of the partition
// whose lanes are black boxes
module part_lane_checks (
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
  input  logic [31:0] ctx_wdata
);

  logic             corr_valid;
  logic             corr_lane;
  logic [3:0]       corr_index;
  logic             clk;
  logic             rst_n;
  logic             pass_start_q;
  logic [1:0]       pass_enable_q;
  logic [1:0]       smp_valid_q;
  logic [1:0]       lane_start;
  logic [1:0]       lane_clock_on;
  logic [1:0]       lane_enabled;
  logic [1:0]       lane_results_ready;
  logic [1:0]       lane_done;
  logic [1:0][63:0] read_data;
  logic [1:0]       lane_clk;

  part_env u_env (
    .reset_request_n             (reset_request_n),
    .smp_valid                   (smp_valid),
    .smp_i                       (smp_i),
    .smp_q                       (smp_q),
    .pass_start_choice           (pass_start_choice),
    .pass_slot                   (pass_slot),
    .pass_enable                 (pass_enable),
    .ctx_valid_choice            (ctx_valid_choice),
    .ctx_lane                    (ctx_lane),
    .ctx_op                      (ctx_op),
    .ctx_addr                    (ctx_addr),
    .ctx_wdata                   (ctx_wdata),
    .corr_valid                  (corr_valid),
    .corr_lane                   (corr_lane),
    .corr_index                  (corr_index),
    .\clk                        (clk),
    .\rst_n                      (rst_n),
    .\u_part.pass_start_q        (pass_start_q),
    .\u_part.pass_enable_q       (pass_enable_q),
    .\u_part.smp_valid_q         (smp_valid_q),
    .\u_part.lane_start          (lane_start),
    .\u_part.lane_clock_on       (lane_clock_on),
    .\u_part.lane_enabled        (lane_enabled),
    .\u_part.lane_results_ready  (lane_results_ready),
    .\u_part.lane_done           (lane_done),
    .\u_part.sram_read_data      (read_data),
    .\u_part.g_lane[0].lane_clk  (lane_clk[0]),
    .\u_part.g_lane[1].lane_clk  (lane_clk[1])
  );

  // Lane control as the harness makes it from a pass start, its enable and the lane's done
  logic [1:0] start;
  logic [1:0] clock_on;
  logic [1:0] enabled;
  logic [1:0] results_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 2'b00;
      clock_on <= 2'b00;
      enabled <= 2'b00;
      results_ready <= 2'b11;
    end else begin
      for (int l = 0; l < 2; l++) begin
        start[l] <= pass_start_q && pass_enable_q[l];
        if (pass_start_q && pass_enable_q[l]) begin
          clock_on[l] <= 1'b1;
        end else if (lane_done[l]) begin
          clock_on[l] <= 1'b0;
        end
        if (pass_start_q) begin
          enabled[l] <= pass_enable_q[l];
          results_ready[l] <= !pass_enable_q[l];
        end else if (lane_done[l]) begin
          results_ready[l] <= 1'b1;
        end
      end
    end
  end

  // The harness's lane clock gate
  logic [1:0] clock_on_latched;

  always_latch begin
    if (!clk) begin
      clock_on_latched = lane_clock_on;
    end
  end

  // Results of an enabled lane read by a RESULT since the reset
  logic results_read;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      results_read <= 1'b0;
    end else if (corr_valid && corr_index == 4'd9 && lane_enabled[corr_lane]) begin
      results_read <= 1'b1;
    end
  end

  // Clock and read data one step back
  logic             clock_seen = 1'b0;
  logic             past_clk;
  logic [1:0][63:0] past_read_data;

  always @($global_clock) begin
    clock_seen <= 1'b1;
    past_clk <= clk;
    past_read_data <= read_data;
  end

  always @* begin
    // The harness starts a pass only once the lane's results are ready
    pass_start_when_ready: assert (!pass_start_q || lane_results_ready == 2'b11);
    lane_control_same: assert (lane_start == start && lane_clock_on == clock_on && lane_enabled == enabled
                               && lane_results_ready == results_ready);
    lane_clock_same: assert (lane_clk == ({2{clk}} & clock_on_latched));

    // Its read data changes only at a rising edge of the core clock, and its valid mask
    // is a thermometer code
    read_data_held: assert (!clock_seen || (clk && !past_clk) || read_data == past_read_data);
    valid_thermometer: assert (smp_valid_q != 2'b10);
  end

  // The rules leave a pass start after an enabled lane's results have been read
  // reachable
  always @* begin
    start_after_read: cover (pass_start_q && pass_enable_q != 2'b00 && results_read);
  end

endmodule
