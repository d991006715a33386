// Context link to one partition. It launches one context operation at a time, the loop
// engine's ahead of a waiting host operation, and holds it outstanding until the partition
// acknowledges it (for RESULT, until result word 9 arrives). The launch and capture flops
// sit at the partition's pin group with nothing between them and the pins.
module vpt_ctx_link (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        eng_valid,
  input  logic        eng_lane,
  input  logic [2:0]  eng_op,
  input  logic [8:0]  eng_addr,
  input  logic [31:0] eng_wdata,
  output logic        eng_ack,

  input  logic        host_valid,
  input  logic        host_lane,
  input  logic [2:0]  host_op,
  input  logic [8:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata,

  output logic        result_valid,
  output logic        result_lane,
  output logic [3:0]  result_index,
  output logic [31:0] result_data,

  output logic        ctx_valid,
  output logic        ctx_lane,
  output logic [2:0]  ctx_op,
  output logic [8:0]  ctx_addr,
  output logic [31:0] ctx_wdata,
  input  logic        ctx_ack,
  input  logic [31:0] ctx_rdata,
  input  logic        corr_valid,
  input  logic        corr_lane,
  input  logic [3:0]  corr_index,
  input  logic [31:0] corr_data
);

  localparam logic [2:0] OP_RESULT = 3'd4;

  logic busy;
  logic owner_engine;
  logic waiting_result;
  logic ack_q;
  logic launch_engine;
  logic launch_host;
  logic finished;

  // capture flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      ack_q <= ctx_ack;
      result_valid <= corr_valid;
    end
  end

  always_ff @(posedge clk) begin
    host_rdata <= ctx_rdata;
    result_lane <= corr_lane;
    result_index <= corr_index;
    result_data <= corr_data;
  end

  // arbitration, engine first
  assign launch_engine = !busy && eng_valid;
  assign launch_host = !busy && !eng_valid && host_valid;
  assign finished = waiting_result ? (result_valid && result_index == 4'd9) : ack_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      owner_engine <= 1'b0;
      waiting_result <= 1'b0;
      ctx_valid <= 1'b0;
    end else begin
      ctx_valid <= launch_engine || launch_host;
      if (launch_engine || launch_host) begin
        busy <= 1'b1;
        owner_engine <= launch_engine;
        waiting_result <= launch_engine && eng_op == OP_RESULT;
      end else if (finished) begin
        busy <= 1'b0;
      end
    end
  end

  // launch flops
  always_ff @(posedge clk) begin
    if (launch_engine) begin
      ctx_lane <= eng_lane;
      ctx_op <= eng_op;
      ctx_addr <= eng_addr;
      ctx_wdata <= eng_wdata;
    end else if (launch_host) begin
      ctx_lane <= host_lane;
      ctx_op <= host_op;
      ctx_addr <= host_addr;
      ctx_wdata <= host_wdata;
    end
  end

  assign eng_ack = busy && owner_engine && finished;
  assign host_ack = busy && !owner_engine && finished;

endmodule
