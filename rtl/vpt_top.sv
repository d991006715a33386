// Valerian-VPT top level. Samples are packed on sample_clk, cross to core_clk through the
// sample FIFO and are written into the six-SRAM ring. The pass sequencer replays each complete
// epoch to the four partitions through per-partition launch registers, and the loop engine
// collects their results and closes the loops. Software reaches the core through the AHB-Lite slave.
module vpt_top #(
  parameter int SAMPLES_PER_CYCLE = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic [1:0]  sample_i,
  input  logic [1:0]  sample_q,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        irq_epoch,
  output logic        irq_spoof,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  localparam int S = SAMPLES_PER_CYCLE;
  localparam int PARTITIONS = 4;

  logic                        core_rst_sync_n;

  logic                        front_rst_n;
  logic                        front_ready;
  logic                        packed_valid;
  logic [31:0]                 packed_data;
  logic                        stream_valid;
  logic [31:0]                 stream_data;
  logic                        stream_flush;

  logic [5:0]                  ring_write_enable;
  logic [8:0]                  ring_write_row;
  logic [31:0]                 ring_write_data;
  logic [5:0]                  ring_read_enable;
  logic [8:0]                  ring_read_row;
  logic [5:0][31:0]            ring_read_data;
  logic [11:0]                 ring_stream_base;
  logic [31:0]                 ring_stream_words;
  logic                        epoch_complete;
  logic [11:0]                 epoch_address;
  logic [2:0]                  epoch_offset;

  logic                        replay_start;
  logic [11:0]                 replay_address;
  logic [2:0]                  replay_offset;
  logic                        replay_end;
  logic [S-1:0]                beat_valid;
  logic [2*S-1:0]              beat_i;
  logic [2*S-1:0]              beat_q;
  logic                        ring_win_req;
  logic [11:0]                 ring_win_addr;
  logic                        ring_win_ack;
  logic [31:0]                 ring_win_rdata;

  logic                        pass_start;
  logic [6:0]                  pass_slot;
  logic [7:0]                  pass_enable;
  logic                        seq_epoch_start;
  logic                        seq_overrun;
  logic                        seq_busy;
  logic                        seq_pass_end;
  logic [5:0]                  seq_pass_slot;
  logic                        seq_pass_parity;
  logic [7:0]                  seq_pass_enable;
  logic                        eng_collect_done;
  logic                        eng_epoch_done;

  logic                        host_req;
  logic [15:2]                 host_addr;
  logic                        host_write;
  logic [31:0]                 host_wdata;
  logic                        host_ack;
  logic [31:0]                 host_rdata;
  logic                        core_ready;

  logic                        reg_write;
  logic [10:0]                 reg_index;
  logic [31:0]                 reg_wdata;
  logic [31:0]                 reg_rdata;
  logic                        reg_run;
  logic [80*S-1:0]             reg_slot_enable;
  logic                        reg_epoch_parity;
  logic [4:0]                  reg_kp;
  logic [4:0]                  reg_kf;
  logic [4:0]                  reg_kc;
  logic [4:0]                  reg_ko;
  logic [3:0]                  reg_amp_shift;
  logic [16:0]                 reg_lock_threshold;
  logic [7:0]                  reg_lock_epochs;
  logic [23:0]                 reg_spoof_threshold;
  logic                        eng_spoof_set;
  logic [8:0]                  eng_spoof_slot;

  logic                        loop_win_req;
  logic                        loop_win_write;
  logic [10:0]                 loop_win_addr;
  logic [31:0]                 loop_win_wdata;
  logic                        loop_win_ack;
  logic [31:0]                 loop_win_rdata;
  logic [1:0]                  bank_enable;
  logic                        bank_write;
  logic [8:0]                  bank_addr;
  logic [63:0]                 bank_wdata;
  logic [3:0]                  bank_mask;
  logic [63:0]                 bank_rdata0;
  logic [63:0]                 bank_rdata1;

  logic [3:0]                  eng_ctx_valid;
  logic                        eng_ctx_lane;
  logic [2:0]                  eng_ctx_op;
  logic [8:0]                  eng_ctx_addr;
  logic [31:0]                 eng_ctx_wdata;
  logic [3:0]                  eng_ctx_ack;
  logic [3:0]                  ctx_win_valid;
  logic                        ctx_win_lane;
  logic [2:0]                  ctx_win_op;
  logic [8:0]                  ctx_win_addr;
  logic [31:0]                 ctx_win_wdata;
  logic [3:0]                  ctx_win_ack;
  logic [127:0]                ctx_win_rdata;
  logic [3:0]                  result_valid;
  logic [3:0]                  result_lane;
  logic [15:0]                 result_index;
  logic [127:0]                result_data;

  logic [PARTITIONS-1:0][S-1:0]   part_smp_valid;
  logic [PARTITIONS-1:0][2*S-1:0] part_smp_i;
  logic [PARTITIONS-1:0][2*S-1:0] part_smp_q;
  logic [PARTITIONS-1:0]          part_pass_start;
  logic [PARTITIONS-1:0][6:0]     part_pass_slot;
  logic [PARTITIONS-1:0][1:0]     part_pass_enable;
  logic [PARTITIONS-1:0]          part_ctx_valid;
  logic [PARTITIONS-1:0]          part_ctx_lane;
  logic [PARTITIONS-1:0][2:0]     part_ctx_op;
  logic [PARTITIONS-1:0][8:0]     part_ctx_addr;
  logic [PARTITIONS-1:0][31:0]    part_ctx_wdata;
  logic [PARTITIONS-1:0]          part_ctx_ack;
  logic [PARTITIONS-1:0][31:0]    part_ctx_rdata;
  logic [PARTITIONS-1:0]          part_corr_valid;
  logic [PARTITIONS-1:0]          part_corr_lane;
  logic [PARTITIONS-1:0][3:0]     part_corr_index;
  logic [PARTITIONS-1:0][31:0]    part_corr_data;

  // core reset
  vpt_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_sync_n)
  );

  // sample front end and FIFO
  vpt_sample_front u_sample_front (
    .sample_clk(sample_clk),
    .rst_n(front_rst_n),
    .stream_ready(front_ready),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .word_valid(packed_valid),
    .word_data(packed_data)
  );

  vpt_sample_fifo u_sample_fifo (
    .sample_clk(sample_clk),
    .sample_rst_n(sample_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .front_rst_n(front_rst_n),
    .front_ready(front_ready),
    .write_valid(packed_valid),
    .write_data(packed_data),
    .read_valid(stream_valid),
    .read_data(stream_data),
    .stream_flush(stream_flush)
  );

  // sample ring
  vpt_ring_writer u_ring_writer (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .word_valid(stream_valid),
    .word_data(stream_data),
    .stream_flush(stream_flush),
    .ring_write_enable(ring_write_enable),
    .ring_write_row(ring_write_row),
    .ring_write_data(ring_write_data),
    .stream_base(ring_stream_base),
    .stream_words(ring_stream_words),
    .epoch_complete(epoch_complete),
    .epoch_address(epoch_address),
    .epoch_offset(epoch_offset)
  );

  for (genvar k = 0; k < 6; k++) begin : g_ring
    vpt_sram_ring u_ring (
      .clk(core_clk),
      .rst_n(core_rst_sync_n),
      .scan_en(scan_en),
      .write_enable(ring_write_enable[k]),
      .write_row(ring_write_row),
      .write_data(ring_write_data),
      .read_enable(ring_read_enable[k]),
      .read_row(ring_read_row),
      .read_data(ring_read_data[k])
    );
  end

  vpt_ring_reader #(
    .SAMPLES_PER_CYCLE(S)
  ) u_ring_reader (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .replay_start(replay_start),
    .replay_address(replay_address),
    .replay_offset(replay_offset),
    .replay_end(replay_end),
    .ring_read_enable(ring_read_enable),
    .ring_read_row(ring_read_row),
    .ring_read_data(ring_read_data),
    .beat_valid(beat_valid),
    .beat_i(beat_i),
    .beat_q(beat_q),
    .window_request(ring_win_req),
    .window_address(ring_win_addr),
    .window_ack(ring_win_ack),
    .window_data(ring_win_rdata)
  );

  // pass sequencer
  vpt_pass_seq #(
    .SAMPLES_PER_CYCLE(S)
  ) u_pass_seq (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .reg_run(reg_run),
    .reg_slot_enable(reg_slot_enable),
    .reg_epoch_parity(reg_epoch_parity),
    .epoch_complete(epoch_complete),
    .epoch_address(epoch_address),
    .epoch_offset(epoch_offset),
    .replay_start(replay_start),
    .replay_address(replay_address),
    .replay_offset(replay_offset),
    .replay_end(replay_end),
    .pass_start(pass_start),
    .pass_slot(pass_slot),
    .pass_enable(pass_enable),
    .seq_epoch_start(seq_epoch_start),
    .seq_overrun(seq_overrun),
    .seq_busy(seq_busy),
    .seq_pass_end(seq_pass_end),
    .seq_pass_slot(seq_pass_slot),
    .seq_pass_parity(seq_pass_parity),
    .seq_pass_enable(seq_pass_enable),
    .eng_collect_done(eng_collect_done),
    .eng_epoch_done(eng_epoch_done)
  );

  // host interface
  vpt_ahb_slave u_ahb_slave (
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .host_req(host_req),
    .host_addr(host_addr),
    .host_write(host_write),
    .host_wdata(host_wdata),
    .host_ack(host_ack),
    .host_rdata(host_rdata),
    .core_ready(core_ready)
  );

  vpt_host_bridge u_host_bridge (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .host_req(host_req),
    .host_addr(host_addr),
    .host_write(host_write),
    .host_wdata(host_wdata),
    .host_ack(host_ack),
    .host_rdata(host_rdata),
    .core_ready(core_ready),
    .reg_write(reg_write),
    .reg_index(reg_index),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .loop_win_req(loop_win_req),
    .loop_win_write(loop_win_write),
    .loop_win_addr(loop_win_addr),
    .loop_win_wdata(loop_win_wdata),
    .loop_win_ack(loop_win_ack),
    .loop_win_rdata(loop_win_rdata),
    .ctx_win_valid(ctx_win_valid),
    .ctx_win_lane(ctx_win_lane),
    .ctx_win_op(ctx_win_op),
    .ctx_win_addr(ctx_win_addr),
    .ctx_win_wdata(ctx_win_wdata),
    .ctx_win_ack(ctx_win_ack),
    .ctx_win_rdata(ctx_win_rdata),
    .ring_win_req(ring_win_req),
    .ring_win_addr(ring_win_addr),
    .ring_win_ack(ring_win_ack),
    .ring_win_rdata(ring_win_rdata)
  );

  vpt_regs #(
    .SAMPLES_PER_CYCLE(S)
  ) u_regs (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .reg_write(reg_write),
    .reg_index(reg_index),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_run(reg_run),
    .reg_slot_enable(reg_slot_enable),
    .reg_epoch_parity(reg_epoch_parity),
    .seq_epoch_start(seq_epoch_start),
    .seq_overrun(seq_overrun),
    .seq_busy(seq_busy),
    .eng_epoch_done(eng_epoch_done),
    .ring_stream_base(ring_stream_base),
    .ring_stream_words(ring_stream_words),
    .reg_kp(reg_kp),
    .reg_kf(reg_kf),
    .reg_kc(reg_kc),
    .reg_ko(reg_ko),
    .reg_amp_shift(reg_amp_shift),
    .reg_lock_threshold(reg_lock_threshold),
    .reg_lock_epochs(reg_lock_epochs),
    .reg_spoof_threshold(reg_spoof_threshold),
    .eng_spoof_set(eng_spoof_set),
    .eng_spoof_slot(eng_spoof_slot),
    .irq_epoch(irq_epoch),
    .irq_spoof(irq_spoof)
  );

  // loop engine and its two banks
  vpt_loop_engine #(
    .SAMPLES_PER_CYCLE(S)
  ) u_loop_engine (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .seq_pass_end(seq_pass_end),
    .seq_pass_slot(seq_pass_slot),
    .seq_pass_parity(seq_pass_parity),
    .seq_pass_enable(seq_pass_enable),
    .eng_collect_done(eng_collect_done),
    .eng_epoch_done(eng_epoch_done),
    .reg_kp(reg_kp),
    .reg_kf(reg_kf),
    .reg_kc(reg_kc),
    .reg_ko(reg_ko),
    .reg_amp_shift(reg_amp_shift),
    .reg_lock_threshold(reg_lock_threshold),
    .reg_lock_epochs(reg_lock_epochs),
    .reg_spoof_threshold(reg_spoof_threshold),
    .eng_spoof_set(eng_spoof_set),
    .eng_spoof_slot(eng_spoof_slot),
    .eng_ctx_valid(eng_ctx_valid),
    .eng_ctx_lane(eng_ctx_lane),
    .eng_ctx_op(eng_ctx_op),
    .eng_ctx_addr(eng_ctx_addr),
    .eng_ctx_wdata(eng_ctx_wdata),
    .eng_ctx_ack(eng_ctx_ack),
    .result_valid(result_valid),
    .result_lane(result_lane),
    .result_index(result_index),
    .result_data(result_data),
    .loop_win_req(loop_win_req),
    .loop_win_write(loop_win_write),
    .loop_win_addr(loop_win_addr),
    .loop_win_wdata(loop_win_wdata),
    .loop_win_ack(loop_win_ack),
    .loop_win_rdata(loop_win_rdata),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata),
    .bank_mask(bank_mask),
    .bank_rdata0(bank_rdata0),
    .bank_rdata1(bank_rdata1)
  );

  vpt_sram_loop u_loop_bank0 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .enable(bank_enable[0]),
    .write(bank_write),
    .address(bank_addr),
    .wdata(bank_wdata),
    .quarter_mask(bank_mask),
    .rdata(bank_rdata0)
  );

  vpt_sram_loop u_loop_bank1 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .enable(bank_enable[1]),
    .write(bank_write),
    .address(bank_addr),
    .wdata(bank_wdata),
    .quarter_mask(bank_mask),
    .rdata(bank_rdata1)
  );

  // partitions with their launch registers and context links
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    vpt_launch #(
      .SAMPLES_PER_CYCLE(S)
    ) u_launch (
      .clk(core_clk),
      .rst_n(core_rst_sync_n),
      .beat_valid(beat_valid),
      .beat_i(beat_i),
      .beat_q(beat_q),
      .start(pass_start),
      .slot(pass_slot),
      .enable(pass_enable[2*p +: 2]),
      .smp_valid(part_smp_valid[p]),
      .smp_i(part_smp_i[p]),
      .smp_q(part_smp_q[p]),
      .pass_start(part_pass_start[p]),
      .pass_slot(part_pass_slot[p]),
      .pass_enable(part_pass_enable[p])
    );

    vpt_ctx_link u_ctx_link (
      .clk(core_clk),
      .rst_n(core_rst_sync_n),
      .eng_valid(eng_ctx_valid[p]),
      .eng_lane(eng_ctx_lane),
      .eng_op(eng_ctx_op),
      .eng_addr(eng_ctx_addr),
      .eng_wdata(eng_ctx_wdata),
      .eng_ack(eng_ctx_ack[p]),
      .host_valid(ctx_win_valid[p]),
      .host_lane(ctx_win_lane),
      .host_op(ctx_win_op),
      .host_addr(ctx_win_addr),
      .host_wdata(ctx_win_wdata),
      .host_ack(ctx_win_ack[p]),
      .host_rdata(ctx_win_rdata[32*p +: 32]),
      .result_valid(result_valid[p]),
      .result_lane(result_lane[p]),
      .result_index(result_index[4*p +: 4]),
      .result_data(result_data[32*p +: 32]),
      .ctx_valid(part_ctx_valid[p]),
      .ctx_lane(part_ctx_lane[p]),
      .ctx_op(part_ctx_op[p]),
      .ctx_addr(part_ctx_addr[p]),
      .ctx_wdata(part_ctx_wdata[p]),
      .ctx_ack(part_ctx_ack[p]),
      .ctx_rdata(part_ctx_rdata[p]),
      .corr_valid(part_corr_valid[p]),
      .corr_lane(part_corr_lane[p]),
      .corr_index(part_corr_index[p]),
      .corr_data(part_corr_data[p])
    );
  end

  // Partitions
  // Each copy is the one hardened partition, built at its own default sample rate, so the copies take
  // no parameter and the top's SAMPLES_PER_CYCLE must equal the partition's.
  vpt_part u_part0 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .smp_valid(part_smp_valid[0]),
    .smp_i(part_smp_i[0]),
    .smp_q(part_smp_q[0]),
    .pass_start(part_pass_start[0]),
    .pass_slot(part_pass_slot[0]),
    .pass_enable(part_pass_enable[0]),
    .ctx_valid(part_ctx_valid[0]),
    .ctx_lane(part_ctx_lane[0]),
    .ctx_op(part_ctx_op[0]),
    .ctx_addr(part_ctx_addr[0]),
    .ctx_wdata(part_ctx_wdata[0]),
    .ctx_ack(part_ctx_ack[0]),
    .ctx_rdata(part_ctx_rdata[0]),
    .corr_valid(part_corr_valid[0]),
    .corr_lane(part_corr_lane[0]),
    .corr_index(part_corr_index[0]),
    .corr_data(part_corr_data[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  vpt_part u_part1 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .smp_valid(part_smp_valid[1]),
    .smp_i(part_smp_i[1]),
    .smp_q(part_smp_q[1]),
    .pass_start(part_pass_start[1]),
    .pass_slot(part_pass_slot[1]),
    .pass_enable(part_pass_enable[1]),
    .ctx_valid(part_ctx_valid[1]),
    .ctx_lane(part_ctx_lane[1]),
    .ctx_op(part_ctx_op[1]),
    .ctx_addr(part_ctx_addr[1]),
    .ctx_wdata(part_ctx_wdata[1]),
    .ctx_ack(part_ctx_ack[1]),
    .ctx_rdata(part_ctx_rdata[1]),
    .corr_valid(part_corr_valid[1]),
    .corr_lane(part_corr_lane[1]),
    .corr_index(part_corr_index[1]),
    .corr_data(part_corr_data[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  vpt_part u_part2 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .smp_valid(part_smp_valid[2]),
    .smp_i(part_smp_i[2]),
    .smp_q(part_smp_q[2]),
    .pass_start(part_pass_start[2]),
    .pass_slot(part_pass_slot[2]),
    .pass_enable(part_pass_enable[2]),
    .ctx_valid(part_ctx_valid[2]),
    .ctx_lane(part_ctx_lane[2]),
    .ctx_op(part_ctx_op[2]),
    .ctx_addr(part_ctx_addr[2]),
    .ctx_wdata(part_ctx_wdata[2]),
    .ctx_ack(part_ctx_ack[2]),
    .ctx_rdata(part_ctx_rdata[2]),
    .corr_valid(part_corr_valid[2]),
    .corr_lane(part_corr_lane[2]),
    .corr_index(part_corr_index[2]),
    .corr_data(part_corr_data[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  vpt_part u_part3 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .smp_valid(part_smp_valid[3]),
    .smp_i(part_smp_i[3]),
    .smp_q(part_smp_q[3]),
    .pass_start(part_pass_start[3]),
    .pass_slot(part_pass_slot[3]),
    .pass_enable(part_pass_enable[3]),
    .ctx_valid(part_ctx_valid[3]),
    .ctx_lane(part_ctx_lane[3]),
    .ctx_op(part_ctx_op[3]),
    .ctx_addr(part_ctx_addr[3]),
    .ctx_wdata(part_ctx_wdata[3]),
    .ctx_ack(part_ctx_ack[3]),
    .ctx_rdata(part_ctx_rdata[3]),
    .corr_valid(part_corr_valid[3]),
    .corr_lane(part_corr_lane[3]),
    .corr_index(part_corr_index[3]),
    .corr_data(part_corr_data[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // the top's own chains are stitched in the layout flow
  assign scan_out[19:16] = 4'b0000;

endmodule
