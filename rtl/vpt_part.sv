// Partition of two correlator lanes, each with its own context memory. Every
// data port is registered at the pins. Both lanes take the same sample beats,
// and a lane's clock runs only from its pass start until its write-back is done.
module vpt_part #(
  parameter int SAMPLES_PER_CYCLE = 2
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [SAMPLES_PER_CYCLE-1:0]   smp_valid,
  input  logic [2*SAMPLES_PER_CYCLE-1:0] smp_i,
  input  logic [2*SAMPLES_PER_CYCLE-1:0] smp_q,
  input  logic                           pass_start,
  input  logic [6:0]                     pass_slot,
  input  logic [1:0]                     pass_enable,
  input  logic                           ctx_valid,
  input  logic                           ctx_lane,
  input  logic [2:0]                     ctx_op,
  input  logic [8:0]                     ctx_addr,
  input  logic [31:0]                    ctx_wdata,
  output logic                           ctx_ack,
  output logic [31:0]                    ctx_rdata,
  output logic                           corr_valid,
  output logic                           corr_lane,
  output logic [3:0]                     corr_index,
  output logic [31:0]                    corr_data,
  input  logic                           scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                           test_mode,
  input  logic [3:0]                     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                     scan_out
);

  localparam int S = SAMPLES_PER_CYCLE;

  // The chains are stitched in the layout flow
  assign scan_out = '0;

  // Input port registers
  logic [S-1:0]   smp_valid_q;
  logic [2*S-1:0] smp_i_q;
  logic [2*S-1:0] smp_q_q;
  logic           pass_start_q;
  logic [6:0]     pass_slot_q;
  logic [1:0]     pass_enable_q;
  logic           ctx_valid_q;
  logic           ctx_lane_q;
  logic [2:0]     ctx_op_q;
  logic [8:0]     ctx_addr_q;
  logic [31:0]    ctx_wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid_q <= '0;
      pass_start_q <= 1'b0;
      ctx_valid_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
      pass_start_q <= pass_start;
      ctx_valid_q <= ctx_valid;
    end
  end

  always_ff @(posedge clk) begin
    smp_i_q <= smp_i;
    smp_q_q <= smp_q;
    pass_slot_q <= pass_slot;
    pass_enable_q <= pass_enable;
    ctx_lane_q <= ctx_lane;
    ctx_op_q <= ctx_op;
    ctx_addr_q <= ctx_addr;
    ctx_wdata_q <= ctx_wdata;
  end

  // Pass control
  logic [6:0] slot;
  logic [1:0] lane_enabled;
  logic [1:0] lane_start;
  logic [1:0] lane_clock_on;
  logic [1:0] lane_results_ready;
  logic [1:0] lane_done;

  always_ff @(posedge clk) begin
    if (pass_start_q) begin
      slot <= pass_slot_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enabled <= '0;
      lane_start <= '0;
      lane_clock_on <= '0;
      lane_results_ready <= '1;
    end else begin
      lane_start <= pass_start_q ? pass_enable_q : 2'b00;
      if (pass_start_q) begin
        lane_enabled <= pass_enable_q;
      end
      for (int l = 0; l < 2; l++) begin
        if (pass_start_q && pass_enable_q[l]) begin
          lane_clock_on[l] <= 1'b1;
        end else if (lane_done[l]) begin
          lane_clock_on[l] <= 1'b0;
        end
        if (pass_start_q) begin
          lane_results_ready[l] <= !pass_enable_q[l];
        end else if (lane_done[l]) begin
          lane_results_ready[l] <= 1'b1;
        end
      end
    end
  end

  // Lanes and their context memories
  logic [1:0]       lane_request;
  logic [1:0]       lane_write;
  logic [1:0][7:0]  lane_address;
  logic [1:0][63:0] lane_write_data;
  logic [1:0]       lane_grant;
  logic [1:0][31:0] lane_result_word;
  logic [3:0]       result_index;
  logic [1:0]       sram_read;
  logic [1:0]       sram_write;
  logic [1:0][7:0]  sram_address;
  logic [1:0][63:0] sram_write_data;
  logic [1:0][2:0]  sram_write_mask;
  logic [1:0][63:0] sram_read_data;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic lane_clk;

    vpt_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (lane_clock_on[l]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    vpt_lane #(
      .SAMPLES_PER_CYCLE (S)
    ) u_lane (
      .clk               (lane_clk),
      .free_clk          (clk),
      .clock_on          (lane_clock_on[l]),
      .rst_n             (rst_n),
      .start             (lane_start[l]),
      .slot              (slot),
      .beat_valid        (smp_valid_q),
      .beat_i            (smp_i_q),
      .beat_q            (smp_q_q),
      .memory_request    (lane_request[l]),
      .memory_write      (lane_write[l]),
      .memory_address    (lane_address[l]),
      .memory_write_data (lane_write_data[l]),
      .memory_grant      (lane_grant[l]),
      .memory_read_data  (sram_read_data[l]),
      .done              (lane_done[l]),
      .result_index      (result_index),
      .result_word       (lane_result_word[l]),
      .scan_en           (scan_en)
    );

    vpt_sram_ctx u_sram (
      .clk        (clk),
      .rst_n      (rst_n),
      .read       (sram_read[l]),
      .write      (sram_write[l]),
      .address    (sram_address[l]),
      .write_data (sram_write_data[l]),
      .write_mask (sram_write_mask[l]),
      .read_data  (sram_read_data[l]),
      .scan_en    (scan_en)
    );
  end

  // Context operations
  logic        ack_next;
  logic [31:0] read_data_next;
  logic        corr_valid_next;
  logic        corr_lane_next;
  logic [3:0]  corr_index_next;
  logic [31:0] corr_data_next;

  vpt_ctx_unit u_ctx_unit (
    .clk                (clk),
    .rst_n              (rst_n),
    .op_valid           (ctx_valid_q),
    .op_lane            (ctx_lane_q),
    .op_code            (ctx_op_q),
    .op_address         (ctx_addr_q),
    .op_data            (ctx_wdata_q),
    .lane_results_ready (lane_results_ready),
    .lane_enabled       (lane_enabled),
    .result_index       (result_index),
    .lane_result_word   (lane_result_word),
    .lane_request       (lane_request),
    .lane_write         (lane_write),
    .lane_address       (lane_address),
    .lane_write_data    (lane_write_data),
    .lane_grant         (lane_grant),
    .sram_read          (sram_read),
    .sram_write         (sram_write),
    .sram_address       (sram_address),
    .sram_write_data    (sram_write_data),
    .sram_write_mask    (sram_write_mask),
    .sram_read_data     (sram_read_data),
    .ack_next           (ack_next),
    .read_data_next     (read_data_next),
    .corr_valid_next    (corr_valid_next),
    .corr_lane_next     (corr_lane_next),
    .corr_index_next    (corr_index_next),
    .corr_data_next     (corr_data_next),
    .scan_en            (scan_en)
  );

  // Output port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_ack <= 1'b0;
      ctx_rdata <= '0;
      corr_valid <= 1'b0;
      corr_lane <= 1'b0;
      corr_index <= '0;
      corr_data <= '0;
    end else begin
      ctx_ack <= ack_next;
      ctx_rdata <= read_data_next;
      corr_valid <= corr_valid_next;
      corr_lane <= corr_lane_next;
      corr_index <= corr_index_next;
      corr_data <= corr_data_next;
    end
  end

endmodule
