// Context operations of a partition. It runs one operation at a time on the
// context memory of the addressed lane, where the lane's own requests always
// win, except that a read-modify-write holds the memory from its read to its
// write. RESULT waits for the lane's write-back and then streams ten words.
module vpt_ctx_unit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             op_valid,
  input  logic             op_lane,
  input  logic [2:0]       op_code,
  input  logic [8:0]       op_address,
  input  logic [31:0]      op_data,
  input  logic [1:0]       lane_results_ready,
  input  logic [1:0]       lane_enabled,
  output logic [3:0]       result_index,
  input  logic [1:0][31:0] lane_result_word,
  input  logic [1:0]       lane_request,
  input  logic [1:0]       lane_write,
  input  logic [1:0][7:0]  lane_address,
  input  logic [1:0][63:0] lane_write_data,
  output logic [1:0]       lane_grant,
  output logic [1:0]       sram_read,
  output logic [1:0]       sram_write,
  output logic [1:0][7:0]  sram_address,
  output logic [1:0][63:0] sram_write_data,
  output logic [1:0][2:0]  sram_write_mask,
  input  logic [1:0][63:0] sram_read_data,
  output logic             ack_next,
  output logic [31:0]      read_data_next,
  output logic             corr_valid_next,
  output logic             corr_lane_next,
  output logic [3:0]       corr_index_next,
  output logic [31:0]      corr_data_next,
  input  logic             scan_en
);

  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_PHASE_ADD = 3'd2;
  localparam logic [2:0] OP_AMP_SMOOTH = 3'd3;
  localparam logic [2:0] OP_RESULT = 3'd4;

  typedef enum logic [3:0] {
    IDLE,
    DISPATCH,
    READ_WAIT_1,
    READ_WAIT_2,
    READ_DATA,
    MODIFY_WRITE,
    ACK,
    RESULT_WAIT,
    RESULT_STREAM
  } state_t;

  state_t state;

  // Operation held for its whole run
  logic        lane;
  logic [2:0]  code;
  logic [8:0]  address;
  logic [31:0] data;
  logic        operation_clk;

  vpt_clock_gate u_operation_gate (
    .clk         (clk),
    .enable      (state == IDLE && op_valid),
    .test_enable (scan_en),
    .gated_clk   (operation_clk)
  );

  always_ff @(posedge operation_clk) begin
    lane <= op_lane;
    code <= op_code;
    address <= op_address;
    data <= op_data;
  end

  logic        memory_op;
  logic        modify_op;
  logic        lane_busy;
  logic        issue_read;
  logic        issue_write;
  logic        locked;
  logic [63:0] read_word;
  logic [31:0] read_half;

  assign memory_op = (code == OP_READ) || (code == OP_WRITE) || modify_op;
  assign modify_op = (code == OP_PHASE_ADD) || (code == OP_AMP_SMOOTH);
  assign lane_busy = lane_request[lane];
  assign issue_read = (state == DISPATCH) && !lane_busy && (code != OP_WRITE) && memory_op;
  assign issue_write = ((state == DISPATCH) && !lane_busy && (code == OP_WRITE)) ||
                       (state == MODIFY_WRITE);
  assign locked = modify_op && ((state == READ_WAIT_1) || (state == READ_WAIT_2) ||
                                (state == READ_DATA) || (state == MODIFY_WRITE));
  assign read_word = sram_read_data[lane];
  assign read_half = address[0] ? read_word[63:32] : read_word[31:0];

  // Phase sum or amplitude step (x - A) >>> k
  logic        [31:0] modified;
  logic signed [10:0] amplitude_difference;
  logic signed [10:0] amplitude_step;
  logic        [9:0]  amplitude_sum;
  logic        [31:0] write_word;
  logic               modified_clk;

  assign amplitude_difference = $signed({1'b0, data[9:0]}) - $signed({1'b0, read_word[9:0]});
  assign amplitude_step = amplitude_difference >>> data[19:16];
  assign amplitude_sum = read_word[9:0] + modified[9:0];

  vpt_clock_gate u_modified_gate (
    .clk         (clk),
    .enable      (state == READ_DATA),
    .test_enable (scan_en),
    .gated_clk   (modified_clk)
  );

  always_ff @(posedge modified_clk) begin
    if (code == OP_PHASE_ADD) begin
      modified <= read_word[63:32] + data;
    end else begin
      modified <= 32'(amplitude_step);
    end
  end

  always_comb begin
    if (state == DISPATCH) begin
      write_word = data;
    end else if (code == OP_PHASE_ADD) begin
      write_word = modified;
    end else begin
      write_word = {22'd0, amplitude_sum};
    end
  end

  // Memory arbitration, lane first
  for (genvar l = 0; l < 2; l++) begin : g_arbiter
    logic own_issue;
    logic own_lock;

    assign own_issue = (lane == l) && (issue_read || issue_write);
    assign own_lock = (lane == l) && locked;
    assign lane_grant[l] = lane_request[l] && !own_lock;

    always_comb begin
      if (lane_grant[l]) begin
        sram_read[l] = !lane_write[l];
        sram_write[l] = lane_write[l];
        sram_address[l] = lane_address[l];
        sram_write_data[l] = lane_write_data[l];
        sram_write_mask[l] = 3'b111;
      end else begin
        sram_read[l] = own_issue && issue_read;
        sram_write[l] = own_issue && issue_write;
        sram_address[l] = address[8:1];
        sram_write_data[l] = {write_word, write_word};
        if (code == OP_PHASE_ADD) begin
          sram_write_mask[l] = 3'b100;
        end else if (code == OP_AMP_SMOOTH) begin
          sram_write_mask[l] = 3'b001;
        end else begin
          sram_write_mask[l] = address[0] ? 3'b100 : 3'b011;
        end
      end
    end
  end

  // Operation sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      result_index <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (op_valid) begin
            state <= DISPATCH;
          end
        end
        DISPATCH: begin
          if (code == OP_RESULT) begin
            result_index <= '0;
            state <= RESULT_WAIT;
          end else if (!memory_op) begin
            state <= ACK;
          end else if (issue_write) begin
            state <= ACK;
          end else if (issue_read) begin
            state <= READ_WAIT_1;
          end
        end
        READ_WAIT_1: begin
          state <= READ_WAIT_2;
        end
        READ_WAIT_2: begin
          state <= READ_DATA;
        end
        READ_DATA: begin
          state <= modify_op ? MODIFY_WRITE : IDLE;
        end
        MODIFY_WRITE: begin
          state <= ACK;
        end
        ACK: begin
          state <= IDLE;
        end
        RESULT_WAIT: begin
          if (lane_results_ready[lane]) begin
            state <= RESULT_STREAM;
          end
        end
        RESULT_STREAM: begin
          result_index <= result_index + 4'd1;
          if (result_index == 4'd9) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Outputs to the port registers
  assign ack_next = (state == ACK) || (state == READ_DATA && code == OP_READ);
  assign read_data_next = (state == READ_DATA && code == OP_READ) ? read_half : '0;
  assign corr_valid_next = (state == RESULT_STREAM);
  assign corr_lane_next = lane;
  assign corr_index_next = result_index;
  assign corr_data_next = (state == RESULT_STREAM && lane_enabled[lane]) ? lane_result_word[lane] : '0;

endmodule
