// Core end of the host handshake. A request seen through the synchronizer is taken with its
// address and data, sent to the register file or to one of the memory windows, and answered
// with an acknowledge that stays high until the request falls.
module vpt_host_bridge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         host_req,
  input  logic [15:2]  host_addr,
  input  logic         host_write,
  input  logic [31:0]  host_wdata,
  output logic         host_ack,
  output logic [31:0]  host_rdata,
  output logic         core_ready,

  output logic         reg_write,
  output logic [10:0]  reg_index,
  output logic [31:0]  reg_wdata,
  input  logic [31:0]  reg_rdata,

  output logic         loop_win_req,
  output logic         loop_win_write,
  output logic [10:0]  loop_win_addr,
  output logic [31:0]  loop_win_wdata,
  input  logic         loop_win_ack,
  input  logic [31:0]  loop_win_rdata,

  output logic [3:0]   ctx_win_valid,
  output logic         ctx_win_lane,
  output logic [2:0]   ctx_win_op,
  output logic [8:0]   ctx_win_addr,
  output logic [31:0]  ctx_win_wdata,
  input  logic [3:0]   ctx_win_ack,
  input  logic [127:0] ctx_win_rdata,

  output logic         ring_win_req,
  output logic [11:0]  ring_win_addr,
  input  logic         ring_win_ack,
  input  logic [31:0]  ring_win_rdata
);

  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;

  logic        request_seen;
  logic        access;
  logic        access_first;
  logic [15:2] addr;
  logic        write;
  logic [31:0] wdata;

  logic        region_registers;
  logic        region_loop;
  logic        region_context;
  logic        region_ring;
  logic        ring_in_range;
  logic [1:0]  partition;
  logic        complete;
  logic [31:0] read_value;
  logic        take;
  logic        take_clk;
  logic        done;
  logic        done_clk;

  vpt_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(host_req),
    .q(request_seen)
  );

  // The synchronized reset is the core-ready flag, so the slave sees it two core cycles after
  // core_rst_n rises rather than three.
  assign core_ready = rst_n;

  // The slave holds address and data stable while its request is high.
  assign take = request_seen && !access && !host_ack;

  vpt_clock_gate u_take_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(take_clk)
  );

  always_ff @(posedge take_clk) begin
    addr <= host_addr;
    write <= host_write;
    wdata <= host_wdata;
  end

  // address decode
  assign region_registers = addr[15:13] == 3'b000;
  assign region_loop = addr[15:13] == 3'b001;
  assign region_context = addr[15:14] == 2'b01;
  assign region_ring = addr[15:14] == 2'b10;
  assign ring_in_range = addr[13:12] != 2'b11;
  assign partition = addr[13:12];

  assign reg_index = addr[12:2];
  assign reg_wdata = wdata;
  assign reg_write = access && region_registers && write;

  assign loop_win_req = access && region_loop;
  assign loop_win_write = write;
  assign loop_win_addr = addr[12:2];
  assign loop_win_wdata = wdata;

  always_comb begin
    ctx_win_valid = 4'b0000;
    ctx_win_valid[partition] = access && region_context;
  end

  assign ctx_win_lane = addr[11];
  assign ctx_win_op = write ? OP_WRITE : OP_READ;
  assign ctx_win_addr = addr[10:2];
  assign ctx_win_wdata = wdata;

  assign ring_win_req = access_first && region_ring && ring_in_range && !write;
  assign ring_win_addr = addr[13:2];

  // completion of the access
  always_comb begin
    complete = 1'b1;
    read_value = 32'd0;
    if (region_registers) begin
      read_value = reg_rdata;
    end else if (region_loop) begin
      complete = loop_win_ack;
      read_value = loop_win_rdata;
    end else if (region_context) begin
      complete = ctx_win_ack[partition];
      read_value = ctx_win_rdata[32 * partition +: 32];
    end else if (region_ring && ring_in_range && !write) begin
      complete = ring_win_ack;
      read_value = ring_win_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
      access_first <= 1'b0;
      host_ack <= 1'b0;
    end else begin
      access_first <= take;
      if (take) begin
        access <= 1'b1;
      end else if (done) begin
        access <= 1'b0;
        host_ack <= 1'b1;
      end else if (!request_seen) begin
        host_ack <= 1'b0;
      end
    end
  end

  // read data
  assign done = access && complete;

  vpt_clock_gate u_done_gate (
    .clk(clk),
    .enable(done),
    .test_enable(scan_en),
    .gated_clk(done_clk)
  );

  always_ff @(posedge done_clk) begin
    host_rdata <= write ? 32'd0 : read_value;
  end

endmodule
