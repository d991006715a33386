// The registers as the top drives them, with the interface rules of the spoof flags
module spoof_flag_env (
  input  logic        reset_request_n,
  input  logic        write_choice,
  input  logic [10:0] index_choice,
  input  logic [31:0] wdata_choice,
  input  logic        set_choice,
  input  logic [8:0]  slot_choice,
  output logic [31:0] reg_rdata
);

  localparam int SLOTS = 160;
  localparam int FLAG_WORDS = 5;
  localparam logic [10:0] INDEX_SPOOF_FLAG = 11'h080;

  // Core clock, low in the first step and one rising edge every second step
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // The reset asserts and ends in any step. Every flop but the clock and past_valid starts
  // at any value, the spoof flags among them.
  logic rst_n;

  assign rst_n = reset_request_n;

  // Register bus and engine outputs come from core-clock flops
  logic        reg_write;
  logic [10:0] reg_index;
  logic [31:0] reg_wdata;
  logic        eng_spoof_set;
  logic [8:0]  eng_spoof_slot;

  always @(posedge clk) begin
    reg_write <= write_choice;
    reg_index <= index_choice;
    reg_wdata <= wdata_choice;
    eng_spoof_set <= set_choice;
    eng_spoof_slot <= slot_choice;
  end

  logic [SLOTS-1:0] spoof_flag;

  spoof_flag_probe u_probe (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_write      (reg_write),
    .reg_index      (reg_index),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .eng_spoof_set  (eng_spoof_set),
    .eng_spoof_slot (eng_spoof_slot),
    .spoof_flag     (spoof_flag)
  );

  // Sets and write-one-to-clear requests of each slot, as the register map defines them
  logic [SLOTS-1:0] set_request;
  logic [SLOTS-1:0] clear_request;

  always @* begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      set_request[slot] = eng_spoof_set && eng_spoof_slot == slot;
      clear_request[slot] = reg_write && reg_index == INDEX_SPOOF_FLAG + slot / 32
                            && reg_wdata[slot % 32];
    end
  end

  // Values of the previous step
  logic             past_valid = 1'b0;
  logic             past_clk;
  logic             past_rst_n;
  logic [SLOTS-1:0] past_flag;
  logic [SLOTS-1:0] past_set;
  logic [SLOTS-1:0] past_clear;

  always @($global_clock) begin
    past_valid <= 1'b1;
    past_clk <= clk;
    past_rst_n <= rst_n;
    past_flag <= spoof_flag;
    past_set <= set_request;
    past_clear <= clear_request;
  end

  logic rising;
  logic running;

  assign rising = !past_clk && clk;
  assign running = past_valid && past_rst_n && rst_n;

  // Flags at a rising edge, from the requests of the cycle before it
  always @* begin
    if (running && rising) begin
      set_loads: assert ((spoof_flag & past_set) == past_set);
      clear_only_own_write: assert ((past_flag & ~spoof_flag & ~past_clear) == '0);
      clear_takes: assert ((past_flag & past_clear & ~past_set & spoof_flag) == '0);
      rise_only_set: assert ((~past_flag & spoof_flag & ~past_set) == '0);
    end
    if (running && !rising) begin
      hold_between_edges: assert (spoof_flag == past_flag);
    end
    if (!rst_n) begin
      reset_clears: assert (spoof_flag == '0);
    end
  end

  // Reads of the flag words, and of the unused indexes of their group
  always @* begin
    for (int word = 0; word < 16; word++) begin
      if (reg_index == INDEX_SPOOF_FLAG + word) begin
        if (word < FLAG_WORDS) begin
          assert (reg_rdata == spoof_flag[32 * word +: 32]);
        end else begin
          assert (reg_rdata == 32'd0);
        end
      end
    end
  end

endmodule
