// The loop engine as the top drives it, with a rule for KC and the bound of the code loop integral
module loop_engine_env (
  input  logic         reset_request_n,
  input  logic         pass_end_choice,
  input  logic [5:0]   pass_slot_choice,
  input  logic         pass_parity_choice,
  input  logic [7:0]   pass_enable_choice,
  input  logic [19:0]  gains_choice,
  input  logic [4:0]   kc_choice,
  input  logic [16:0]  lock_threshold_choice,
  input  logic [7:0]   lock_epochs_choice,
  input  logic [23:0]  spoof_threshold_choice,
  input  logic [3:0]   ack_choice,
  input  logic [3:0]   result_valid_choice,
  input  logic [3:0]   result_lane_choice,
  input  logic [15:0]  result_index_choice,
  input  logic [127:0] result_data_choice,
  input  logic         window_request_choice,
  input  logic         window_write_choice,
  input  logic [9:0]   window_address_choice,
  input  logic [31:0]  window_wdata_choice,
  input  logic [63:0]  bank_rdata0_choice,
  input  logic [63:0]  bank_rdata1_choice,
  output logic         eng_collect_done,
  output logic         eng_epoch_done,
  output logic         eng_spoof_set,
  output logic [8:0]   eng_spoof_slot,
  output logic [3:0]   eng_ctx_valid,
  output logic         eng_ctx_lane,
  output logic [2:0]   eng_ctx_op,
  output logic [8:0]   eng_ctx_addr,
  output logic [31:0]  eng_ctx_wdata,
  output logic         loop_win_ack,
  output logic [31:0]  loop_win_rdata,
  output logic [1:0]   bank_enable,
  output logic         bank_write,
  output logic [8:0]   bank_addr,
  output logic [63:0]  bank_wdata,
  output logic [3:0]   bank_mask
);

  // Integral words follow the 160 loop words at S = 2
  localparam logic [8:0] INTEGRAL_BASE = 9'd160;

  // Core clock, low in the first step and one rising edge every second step
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // The reset asserts and ends in any step, and the rule holds from the first reset on
  logic rst_n;
  logic reset_seen = 1'b0;

  assign rst_n = reset_request_n;

  always @($global_clock) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Sequencer, registers, partitions and SRAM wrappers drive the engine from core-clock flops
  logic         seq_pass_end;
  logic [5:0]   seq_pass_slot;
  logic         seq_pass_parity;
  logic [7:0]   seq_pass_enable;
  logic [19:0]  reg_gains;
  logic [4:0]   reg_kc;
  logic [16:0]  reg_lock_threshold;
  logic [7:0]   reg_lock_epochs;
  logic [23:0]  reg_spoof_threshold;
  logic [3:0]   eng_ctx_ack;
  logic [3:0]   result_valid;
  logic [3:0]   result_lane;
  logic [15:0]  result_index;
  logic [127:0] result_data;
  logic         loop_win_req;
  logic         loop_win_write;
  logic [10:0]  loop_win_addr;
  logic [31:0]  loop_win_wdata;
  logic [63:0]  bank_rdata0;
  logic [63:0]  bank_rdata1;

  // Software only reaches the correlation bank here, so that every write of the loop
  // bank is the engine's own. Mask 0011 marks an integral write and mask 1100 the loop
  // word write of the AID cycle.
  logic integral_read;
  logic integral_write;
  logic aid_write;
  logic slot_open;
  logic kc_held;

  assign integral_read = bank_enable == 2'b10 && !bank_write && bank_addr >= INTEGRAL_BASE;
  assign integral_write = bank_enable == 2'b10 && bank_write && bank_mask == 4'b0011;
  assign aid_write = bank_enable == 2'b10 && bank_write && bank_mask == 4'b1100;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_open <= 1'b0;
    end else if (integral_read) begin
      slot_open <= 1'b1;
    end else if (integral_write) begin
      slot_open <= 1'b0;
    end
  end

  // KC_OVER_UPDATE holds KC from a slot's integral read to its integral write, so that
  // one value applies to the whole update. KC_OVER_AID holds it only at the edge that
  // ends the AID cycle. Without either, KC may change at any edge.
`ifdef KC_OVER_UPDATE
  assign kc_held = slot_open || integral_read;
`elsif KC_OVER_AID
  assign kc_held = aid_write;
`else
  assign kc_held = 1'b0;
`endif

  always @(posedge clk) begin
    seq_pass_end <= pass_end_choice;
    seq_pass_slot <= pass_slot_choice;
    seq_pass_parity <= pass_parity_choice;
    seq_pass_enable <= pass_enable_choice;
    reg_gains <= gains_choice;
    if (!kc_held) begin
      reg_kc <= kc_choice;
    end
    reg_lock_threshold <= lock_threshold_choice;
    reg_lock_epochs <= lock_epochs_choice;
    reg_spoof_threshold <= spoof_threshold_choice;
    eng_ctx_ack <= ack_choice;
    result_valid <= result_valid_choice;
    result_lane <= result_lane_choice;
    result_index <= result_index_choice;
    result_data <= result_data_choice;
    loop_win_req <= window_request_choice;
    loop_win_write <= window_write_choice;
    loop_win_addr <= {1'b0, window_address_choice};
    loop_win_wdata <= window_wdata_choice;
    bank_rdata0 <= bank_rdata0_choice;
    bank_rdata1 <= bank_rdata1_choice;
  end

  vpt_loop_engine u_engine (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .seq_pass_end        (seq_pass_end),
    .seq_pass_slot       (seq_pass_slot),
    .seq_pass_parity     (seq_pass_parity),
    .seq_pass_enable     (seq_pass_enable),
    .eng_collect_done    (eng_collect_done),
    .eng_epoch_done      (eng_epoch_done),
    .reg_kp              (reg_gains[4:0]),
    .reg_kf              (reg_gains[9:5]),
    .reg_kc              (reg_kc),
    .reg_ko              (reg_gains[14:10]),
    .reg_amp_shift       (reg_gains[18:15]),
    .reg_lock_threshold  (reg_lock_threshold),
    .reg_lock_epochs     (reg_lock_epochs),
    .reg_spoof_threshold (reg_spoof_threshold),
    .eng_spoof_set       (eng_spoof_set),
    .eng_spoof_slot      (eng_spoof_slot),
    .eng_ctx_valid       (eng_ctx_valid),
    .eng_ctx_lane        (eng_ctx_lane),
    .eng_ctx_op          (eng_ctx_op),
    .eng_ctx_addr        (eng_ctx_addr),
    .eng_ctx_wdata       (eng_ctx_wdata),
    .eng_ctx_ack         (eng_ctx_ack),
    .result_valid        (result_valid),
    .result_lane         (result_lane),
    .result_index        (result_index),
    .result_data         (result_data),
    .loop_win_req        (loop_win_req),
    .loop_win_write      (loop_win_write),
    .loop_win_addr       (loop_win_addr),
    .loop_win_wdata      (loop_win_wdata),
    .loop_win_ack        (loop_win_ack),
    .loop_win_rdata      (loop_win_rdata),
    .bank_enable         (bank_enable),
    .bank_write          (bank_write),
    .bank_addr           (bank_addr),
    .bank_wdata          (bank_wdata),
    .bank_mask           (bank_mask),
    .bank_rdata0         (bank_rdata0),
    .bank_rdata1         (bank_rdata1)
  );

`ifdef INTEGRAL_BOUND
  // The interface's rule: I_new within -2^E to 2^E - 1 with E = min(KC + 2, 29), bits
  // 29:0 signed and bits 31:30 written with the sign
  logic        [4:0]  exponent;
  logic signed [31:0] integral_new;
  logic signed [31:0] upper_bound;
  logic signed [31:0] lower_bound;

  assign exponent = reg_kc > 5'd27 ? 5'd29 : reg_kc + 5'd2;
  assign integral_new = 32'($signed(bank_wdata[29:0]));
  assign upper_bound = (32'sd1 <<< exponent) - 32'sd1;
  assign lower_bound = -(32'sd1 <<< exponent);

  always @* begin
    if (reset_seen && rst_n && integral_write) begin
      integral_below_bound: assert (integral_new <= upper_bound);
      integral_above_bound: assert (integral_new >= lower_bound);
      integral_sign_bits: assert (bank_wdata[31:30] == {2{bank_wdata[29]}});
      integral_address: assert (bank_addr >= INTEGRAL_BASE);
    end
  end
`endif

endmodule
