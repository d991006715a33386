// AHB-Lite slave on hclk. It takes one transfer at a time, holds hreadyout low in the data
// phase and passes the transfer to the core clock through a four-phase request and
// acknowledge handshake. Size and alignment faults, and every transfer while the core is not
// ready, end with the two-cycle ERROR response and raise no request.
module vpt_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [15:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        host_req,
  output logic [15:2] host_addr,
  output logic        host_write,
  output logic [31:0] host_wdata,
  input  logic        host_ack,
  input  logic [31:0] host_rdata,
  input  logic        core_ready
);

  logic        ack_seen;
  logic        ready_seen;
  logic        accept;
  logic        faulty;
  logic        handshake_idle;
  logic [15:2] bus_addr;
  logic        bus_write;

  // data phase state, one flop per state
  logic data_wait;
  logic data_load;
  logic data_launch;
  logic data_ack;
  logic error_first;

  logic next_wait;
  logic next_load;
  logic next_launch;
  logic next_ack;
  logic next_error;
  logic finish;

  logic address_clk;
  logic load_clk;
  logic finish_clk;

  // The acknowledge and ready synchronizers have no reset. Their sources are core flops that
  // reset low, and clearing them on hresetn would drop a request that must outlive hresetn.
  vpt_sync #(
    .WIDTH(2),
    .RESET_VALUE(2'b00)
  ) u_core_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d({core_ready, host_ack}),
    .q({ready_seen, ack_seen})
  );

  // address phase
  assign accept = hsel && hready && htrans[1] && hreadyout;
  assign faulty = hsize != 3'b010 || haddr[1:0] != 2'b00;
  assign handshake_idle = !host_req && !ack_seen;

  // The enable comes straight from the bus inputs. Their 8.0 ns input delay leaves about half
  // of the hclk period to the gate, which is enough for one AND of four inputs.
  vpt_clock_gate u_address_gate (
    .clk(hclk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    bus_addr <= haddr[15:2];
    bus_write <= hwrite;
  end

  // data phase
  assign next_error = (accept && (faulty || !ready_seen))
                   || ((data_wait || data_load || data_launch || data_ack) && !ready_seen);
  assign next_wait = ready_seen && ((accept && !faulty) || (data_wait && !handshake_idle));
  assign next_load = ready_seen && data_wait && handshake_idle;
  assign next_launch = ready_seen && data_load;
  assign finish = ready_seen && data_ack && ack_seen;
  assign next_ack = ready_seen && (data_launch || (data_ack && !ack_seen));

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_wait <= 1'b0;
      data_load <= 1'b0;
      data_launch <= 1'b0;
      data_ack <= 1'b0;
      error_first <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      data_wait <= next_wait;
      data_load <= next_load;
      data_launch <= next_launch;
      data_ack <= next_ack;
      error_first <= next_error;
      hreadyout <= !(next_wait || next_load || next_launch || next_ack || next_error);
      hresp <= next_error || error_first;
    end
  end

  // Request registers keep their values through hresetn, so a transfer that the core has seen
  // completes with its own address and data. Each register loads one cycle before the request
  // rises, from a single state flop, so hresetn asserted at an edge cannot pair a raised
  // request with a half-loaded operand.
  vpt_clock_gate u_load_gate (
    .clk(hclk),
    .enable(data_load),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    host_addr <= bus_addr;
    host_write <= bus_write;
    host_wdata <= hwdata;
  end

  // A core that is not ready has cleared its end of the handshake, so the request drops too.
  always_ff @(posedge hclk) begin
    if (!ready_seen || ack_seen) begin
      host_req <= 1'b0;
    end else if (data_launch) begin
      host_req <= 1'b1;
    end
  end

  // read data
  vpt_clock_gate u_finish_gate (
    .clk(hclk),
    .enable(finish),
    .test_enable(scan_en),
    .gated_clk(finish_clk)
  );

  always_ff @(posedge finish_clk) begin
    hrdata <= host_rdata;
  end

endmodule
