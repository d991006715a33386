// Registers with their spoof flags brought out to a port. The counters, settings and
// interrupts have no part in the flags' rules, so their inputs are tied low.
module spoof_flag_probe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_write,
  input  logic [10:0]  reg_index,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  input  logic         eng_spoof_set,
  input  logic [8:0]   eng_spoof_slot,
  output logic [159:0] spoof_flag
);

  vpt_regs #(
    .SAMPLES_PER_CYCLE(2)
  ) u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .reg_write(reg_write),
    .reg_index(reg_index),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_run(),
    .reg_slot_enable(),
    .reg_epoch_parity(),
    .seq_epoch_start(1'b0),
    .seq_overrun(1'b0),
    .seq_busy(1'b0),
    .eng_epoch_done(1'b0),
    .ring_stream_base(12'd0),
    .ring_stream_words(32'd0),
    .reg_kp(),
    .reg_kf(),
    .reg_kc(),
    .reg_ko(),
    .reg_amp_shift(),
    .reg_lock_threshold(),
    .reg_lock_epochs(),
    .reg_spoof_threshold(),
    .eng_spoof_set(eng_spoof_set),
    .eng_spoof_slot(eng_spoof_slot),
    .irq_epoch(),
    .irq_spoof()
  );

  assign spoof_flag = u_regs.spoof_flag;

endmodule
