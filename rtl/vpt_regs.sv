// Control and status registers, slot enables, spoof flags and interrupts
module vpt_regs #(
  parameter int SAMPLES_PER_CYCLE = 2
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            reg_write,
  input  logic [10:0]                     reg_index,
  input  logic [31:0]                     reg_wdata,
  output logic [31:0]                     reg_rdata,

  output logic                            reg_run,
  output logic [80*SAMPLES_PER_CYCLE-1:0] reg_slot_enable,
  output logic                            reg_epoch_parity,
  input  logic                            seq_epoch_start,
  input  logic                            seq_overrun,
  input  logic                            seq_busy,
  input  logic                            eng_epoch_done,

  input  logic [11:0]                     ring_stream_base,
  input  logic [31:0]                     ring_stream_words,

  output logic [4:0]                      reg_kp,
  output logic [4:0]                      reg_kf,
  output logic [4:0]                      reg_kc,
  output logic [4:0]                      reg_ko,
  output logic [3:0]                      reg_amp_shift,
  output logic [16:0]                     reg_lock_threshold,
  output logic [7:0]                      reg_lock_epochs,
  output logic [23:0]                     reg_spoof_threshold,
  input  logic                            eng_spoof_set,
  input  logic [8:0]                      eng_spoof_slot,

  output logic                            irq_epoch,
  output logic                            irq_spoof
);

  localparam logic [31:0] ID_VALUE = 32'h5650_5401;
  localparam int SLOTS = 80 * SAMPLES_PER_CYCLE;
  localparam int SLOT_WORDS = (SLOTS + 31) / 32;

  // word indexes, byte offset / 4
  localparam logic [10:0] INDEX_ID = 11'h000;
  localparam logic [10:0] INDEX_CTRL = 11'h001;
  localparam logic [10:0] INDEX_STATUS = 11'h002;
  localparam logic [10:0] INDEX_EPOCH_COUNT = 11'h003;
  localparam logic [10:0] INDEX_OVERRUN_COUNT = 11'h004;
  localparam logic [10:0] INDEX_EPOCH_CYCLES = 11'h005;
  localparam logic [10:0] INDEX_STREAM_BASE = 11'h006;
  localparam logic [10:0] INDEX_STREAM_WORDS = 11'h007;
  localparam logic [10:0] INDEX_LOOP_GAINS = 11'h008;
  localparam logic [10:0] INDEX_AMP_SHIFT = 11'h009;
  localparam logic [10:0] INDEX_LOCK_THRESHOLD = 11'h00a;
  localparam logic [10:0] INDEX_LOCK_EPOCHS = 11'h00b;
  localparam logic [10:0] INDEX_SPOOF_THRESHOLD = 11'h00c;
  localparam logic [10:0] INDEX_IRQ_STATUS = 11'h010;
  localparam logic [10:0] INDEX_IRQ_ENABLE = 11'h011;
  localparam logic [6:0]  GROUP_SLOT_ENABLE = 7'h04;
  localparam logic [6:0]  GROUP_SPOOF_FLAG = 7'h08;

  logic [31:0]      epoch_count;
  logic [31:0]      overrun_count;
  logic [31:0]      epoch_cycles;
  logic [31:0]      cycle_count;
  logic             counting;
  logic [1:0]       irq_status;
  logic [1:0]       irq_enable;
  logic [SLOTS-1:0] spoof_flag;
  logic [SLOTS-1:0] spoof_set;
  logic [SLOTS-1:0] spoof_clear;
  logic             group_slot_enable;
  logic             group_spoof_flag;
  logic [3:0]       group_word;
  logic             spoof_rise;
  logic [1:0]       irq_clear;

  logic                  settings_clk;
  logic [SLOT_WORDS-1:0] enable_word_write;
  logic [SLOT_WORDS-1:0] enable_word_clk;
  logic [SLOT_WORDS-1:0] spoof_word_update;
  logic [SLOT_WORDS-1:0] spoof_word_clk;
  logic                  count_update;
  logic                  count_clk;
  logic                  cycle_update;
  logic                  cycle_clk;

  assign group_slot_enable = reg_index[10:4] == GROUP_SLOT_ENABLE && reg_index[3:0] < 4'(SLOT_WORDS);
  assign group_spoof_flag = reg_index[10:4] == GROUP_SPOOF_FLAG && reg_index[3:0] < 4'(SLOT_WORDS);
  assign group_word = reg_index[3:0];

  // control and loop settings
  vpt_clock_gate u_settings_gate (
    .clk(clk),
    .enable(reg_write),
    .test_enable(scan_en),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_run <= 1'b0;
      reg_kp <= 5'd0;
      reg_kf <= 5'd0;
      reg_kc <= 5'd0;
      reg_ko <= 5'd0;
      reg_amp_shift <= 4'd0;
      reg_lock_threshold <= 17'd0;
      reg_lock_epochs <= 8'd0;
      reg_spoof_threshold <= 24'd0;
      irq_enable <= 2'b00;
    end else if (reg_write) begin
      case (reg_index)
        INDEX_CTRL: reg_run <= reg_wdata[0];
        INDEX_LOOP_GAINS: begin
          reg_kp <= reg_wdata[4:0];
          reg_kf <= reg_wdata[12:8];
          reg_kc <= reg_wdata[20:16];
          reg_ko <= reg_wdata[28:24];
        end
        INDEX_AMP_SHIFT: reg_amp_shift <= reg_wdata[3:0];
        INDEX_LOCK_THRESHOLD: reg_lock_threshold <= reg_wdata[16:0];
        INDEX_LOCK_EPOCHS: reg_lock_epochs <= reg_wdata[7:0];
        INDEX_SPOOF_THRESHOLD: reg_spoof_threshold <= reg_wdata[23:0];
        INDEX_IRQ_ENABLE: irq_enable <= reg_wdata[1:0];
        default: begin
        end
      endcase
    end
  end

  // spoof flags, a set wins over a clear in the same cycle
  always_comb begin
    for (int bit_index = 0; bit_index < SLOTS; bit_index++) begin
      spoof_set[bit_index] = eng_spoof_set && eng_spoof_slot == 9'(bit_index);
      spoof_clear[bit_index] = reg_write && group_spoof_flag && group_word == 4'(bit_index / 32)
                            && reg_wdata[bit_index % 32];
    end
  end

  // Slot enables and spoof flags, one gate per word of each. A flag word also opens for a set
  // of one of its slots. Bits past the last slot are reserved.
  for (genvar word = 0; word < SLOT_WORDS; word++) begin : g_slot_word
    localparam int LOW = 32 * word;
    localparam int HIGH = (LOW + 32 < SLOTS) ? LOW + 32 : SLOTS;

    assign enable_word_write[word] = reg_write && group_slot_enable && group_word == 4'(word);
    assign spoof_word_update[word] = (eng_spoof_set && eng_spoof_slot[8:5] == 4'(word))
                                  || (reg_write && group_spoof_flag && group_word == 4'(word));

    vpt_clock_gate u_enable_gate (
      .clk(clk),
      .enable(enable_word_write[word]),
      .test_enable(scan_en),
      .gated_clk(enable_word_clk[word])
    );

    vpt_clock_gate u_spoof_gate (
      .clk(clk),
      .enable(spoof_word_update[word]),
      .test_enable(scan_en),
      .gated_clk(spoof_word_clk[word])
    );

    always_ff @(posedge enable_word_clk[word] or negedge rst_n) begin
      if (!rst_n) begin
        reg_slot_enable[HIGH-1:LOW] <= '0;
      end else begin
        reg_slot_enable[HIGH-1:LOW] <= reg_wdata[HIGH-LOW-1:0];
      end
    end

    always_ff @(posedge spoof_word_clk[word] or negedge rst_n) begin
      if (!rst_n) begin
        spoof_flag[HIGH-1:LOW] <= '0;
      end else begin
        spoof_flag[HIGH-1:LOW] <= (spoof_flag[HIGH-1:LOW] & ~spoof_clear[HIGH-1:LOW])
                                | spoof_set[HIGH-1:LOW];
      end
    end
  end

  assign spoof_rise = |(spoof_set & ~spoof_flag);

  // Interrupt status, a set wins over a clear in the same cycle. These flops stay on the free
  // clock, because the interrupt pins follow the status and the enable one cycle later.
  assign irq_clear = {2{reg_write && reg_index == INDEX_IRQ_STATUS}} & reg_wdata[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 2'b00;
      irq_epoch <= 1'b0;
      irq_spoof <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | {spoof_rise, eng_epoch_done};
      irq_epoch <= irq_status[0] && irq_enable[0];
      irq_spoof <= irq_status[1] && irq_enable[1];
    end
  end

  // epoch counters
  assign count_update = eng_epoch_done || seq_overrun;

  vpt_clock_gate u_count_gate (
    .clk(clk),
    .enable(count_update),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_count <= 32'd0;
      overrun_count <= 32'd0;
      epoch_cycles <= 32'd0;
    end else begin
      if (seq_overrun) begin
        overrun_count <= overrun_count + 32'd1;
      end
      if (eng_epoch_done) begin
        epoch_count <= epoch_count + 32'd1;
        epoch_cycles <= cycle_count;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 1'b0;
    end else if (seq_epoch_start) begin
      counting <= 1'b1;
    end else if (eng_epoch_done) begin
      counting <= 1'b0;
    end
  end

  // epoch work counter, clocked from the epoch start until the epoch is done
  assign cycle_update = seq_epoch_start || counting;

  vpt_clock_gate u_cycle_gate (
    .clk(clk),
    .enable(cycle_update),
    .test_enable(scan_en),
    .gated_clk(cycle_clk)
  );

  always_ff @(posedge cycle_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 32'd0;
    end else if (seq_epoch_start) begin
      cycle_count <= 32'd1;
    end else if (counting && !eng_epoch_done) begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

  assign reg_epoch_parity = epoch_count[0];

  // read data
  function automatic logic [31:0] slot_word(input logic [SLOTS-1:0] slots, input logic [3:0] word);
    logic [SLOT_WORDS*32-1:0] padded;
    padded = (SLOT_WORDS*32)'(slots);
    slot_word = 32'd0;
    for (int n = 0; n < SLOT_WORDS; n++) begin
      if (word == 4'(n)) begin
        slot_word = padded[32 * n +: 32];
      end
    end
  endfunction

  always_comb begin
    reg_rdata = 32'd0;
    if (group_slot_enable) begin
      reg_rdata = slot_word(reg_slot_enable, group_word);
    end else if (group_spoof_flag) begin
      reg_rdata = slot_word(spoof_flag, group_word);
    end else begin
      case (reg_index)
        INDEX_ID: reg_rdata = ID_VALUE;
        INDEX_CTRL: reg_rdata = {31'd0, reg_run};
        INDEX_STATUS: reg_rdata = {31'd0, seq_busy};
        INDEX_EPOCH_COUNT: reg_rdata = epoch_count;
        INDEX_OVERRUN_COUNT: reg_rdata = overrun_count;
        INDEX_EPOCH_CYCLES: reg_rdata = epoch_cycles;
        INDEX_STREAM_BASE: reg_rdata = {20'd0, ring_stream_base};
        INDEX_STREAM_WORDS: reg_rdata = ring_stream_words;
        INDEX_LOOP_GAINS: reg_rdata = {3'd0, reg_ko, 3'd0, reg_kc, 3'd0, reg_kf, 3'd0, reg_kp};
        INDEX_AMP_SHIFT: reg_rdata = {28'd0, reg_amp_shift};
        INDEX_LOCK_THRESHOLD: reg_rdata = {15'd0, reg_lock_threshold};
        INDEX_LOCK_EPOCHS: reg_rdata = {24'd0, reg_lock_epochs};
        INDEX_SPOOF_THRESHOLD: reg_rdata = {8'd0, reg_spoof_threshold};
        INDEX_IRQ_STATUS: reg_rdata = {30'd0, irq_status};
        INDEX_IRQ_ENABLE: reg_rdata = {30'd0, irq_enable};
        default: reg_rdata = 32'd0;
      endcase
    end
  end

endmodule
