// Loop engine. After each pass it reads the ten result words of every enabled lane with
// RESULT and writes them into the correlation and loop banks as they arrive. It then closes
// the carrier and code loops of the pass's slot on lanes 0 to 7 in turn: bank reads, two serial
// divisions, a short chain of registered arithmetic steps, the loop word write and the context
// updates. The code loop keeps an integral term per slot in the loop bank, after the loop words.
// The clock stops while there is neither a pass to serve nor a loop window access.
module vpt_loop_engine #(
  parameter int SAMPLES_PER_CYCLE = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         seq_pass_end,
  input  logic [5:0]   seq_pass_slot,
  input  logic         seq_pass_parity,
  input  logic [7:0]   seq_pass_enable,
  output logic         eng_collect_done,
  output logic         eng_epoch_done,

  input  logic [4:0]   reg_kp,
  input  logic [4:0]   reg_kf,
  input  logic [4:0]   reg_kc,
  input  logic [4:0]   reg_ko,
  input  logic [3:0]   reg_amp_shift,
  input  logic [16:0]  reg_lock_threshold,
  input  logic [7:0]   reg_lock_epochs,
  input  logic [23:0]  reg_spoof_threshold,
  output logic         eng_spoof_set,
  output logic [8:0]   eng_spoof_slot,

  output logic [3:0]   eng_ctx_valid,
  output logic         eng_ctx_lane,
  output logic [2:0]   eng_ctx_op,
  output logic [8:0]   eng_ctx_addr,
  output logic [31:0]  eng_ctx_wdata,
  input  logic [3:0]   eng_ctx_ack,
  input  logic [3:0]   result_valid,
  input  logic [3:0]   result_lane,
  input  logic [15:0]  result_index,
  input  logic [127:0] result_data,

  input  logic         loop_win_req,
  input  logic         loop_win_write,
  input  logic [10:0]  loop_win_addr,
  input  logic [31:0]  loop_win_wdata,
  output logic         loop_win_ack,
  output logic [31:0]  loop_win_rdata,

  output logic [1:0]   bank_enable,
  output logic         bank_write,
  output logic [8:0]   bank_addr,
  output logic [63:0]  bank_wdata,
  output logic [3:0]   bank_mask,
  input  logic [63:0]  bank_rdata0,
  input  logic [63:0]  bank_rdata1
);

  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_PHASE_ADD = 3'd2;
  localparam logic [2:0] OP_AMP_SMOOTH = 3'd3;
  localparam logic [2:0] OP_RESULT = 3'd4;
  localparam logic signed [33:0] CODE_RATE_NOMINAL = 34'sd419430;
  localparam int SIGNALS = SAMPLES_PER_CYCLE;
  localparam int SIGNAL_WIDTH = $clog2(SIGNALS);
  localparam int LANE_SLOTS = 10 * SIGNALS;
  // Scratch words after the slots, copy 1 of the primaries after the slot records
  localparam logic [8:0] SCRATCH_BASE = 9'(8 * LANE_SLOTS);
  localparam logic [7:0] COPY_ONE_BASE = 8'(4 * LANE_SLOTS);
  // Code loop integrals after the loop words, which bounds S at 3
  localparam logic [8:0] INTEGRAL_BASE = 9'(8 * LANE_SLOTS);

  if (16 * LANE_SLOTS > 512) begin : g_integral_room
    $error("the loop bank holds the loop words and code loop integrals of at most 256 slots");
  end

  typedef enum logic [3:0] {
    IDLE,
    COLLECT_WAIT,
    COLLECT_DONE,
    PROCESS_NEXT,
    READ,
    DIVIDE_CARRIER,
    DIVIDE_CODE,
    RATE_TERM,
    RATE_NEW,
    AID,
    CODE_TERM,
    CODE_NEW,
    UPDATE,
    PASS_DONE
  } state_t;

  state_t state;
  logic   engine_clk;
  logic   clock_enable;

  // pass registers
  logic       pass_pending;
  logic [5:0] pass_slot;
  logic [7:0] pass_enable;
  logic       pass_primary;
  logic [5:0] pass_signal_slot;
  logic [7:0] record_word;
  logic [3:0] lane;
  logic [8:0] lane_base;
  logic [8:0] slot;
  logic [8:0] primary_slot;
  logic [2:0] step;
  logic [1:0] update;

  // slot registers
  logic signed [15:0] prompt_i;
  logic signed [15:0] prompt_q;
  logic [16:0]        prompt_magnitude;
  logic [7:0]         lock_count;
  logic               above_threshold;
  logic signed [31:0] carrier_rate;
  logic signed [31:0] offset_error;
  logic signed [23:0] primary_rate;
  logic               locked;
  logic [16:0]        code_numerator;
  logic [17:0]        code_denominator;
  logic               code_negative;
  logic signed [13:0] carrier_error;
  logic signed [13:0] code_error;
  logic signed [31:0] term;
  logic signed [23:0] rate_new;
  logic signed [4:0]  aid;
  logic               spoofed;
  logic [19:0]        code_new;
  logic signed [30:0] code_integral;
  logic               integral_capture;
  logic signed [2:0]  integral_step;
  logic [9:0]         amplitude_q;

  // divider
  logic        divide_start;
  logic [17:0] divide_numerator;
  logic [17:0] divide_denominator;
  logic        divide_done;
  logic [12:0] quotient;

  // host access to the banks
  logic       host_grant;
  logic [2:0] host_stage;
  logic       host_busy;
  logic       engine_bank_use;

  // Clock gate
  assign host_busy = |host_stage || loop_win_ack;
  assign clock_enable = state != IDLE || pass_pending || seq_pass_end || loop_win_req || host_busy
                     || eng_collect_done || eng_epoch_done || eng_spoof_set;

  vpt_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(engine_clk)
  );

  // Pass decode
  logic [SIGNAL_WIDTH-1:0] signal_index;
  logic [3:0]              slot_offset;

  always_comb begin
    signal_index = '0;
    for (int signal = 1; signal < SIGNALS; signal++) begin
      if (seq_pass_slot >= 6'(10 * signal)) begin
        signal_index = SIGNAL_WIDTH'(signal);
      end
    end
    slot_offset = 4'(seq_pass_slot - 6'd10 * 6'(signal_index));
  end

  // Lowest enabled lane, 8 when there is none
  function automatic logic [3:0] first_lane(input logic [7:0] lanes);
    logic [3:0] found;
    found = 4'd8;
    for (int index = 7; index >= 0; index--) begin
      if (lanes[index]) begin
        found = 4'(index);
      end
    end
    return found;
  endfunction

  logic [3:0] next_lane;

  assign next_lane = first_lane(pass_enable & (8'hfe << lane[2:0]));

  // Result stream of the current partition
  logic [1:0]  partition;
  logic        word_valid;
  logic [3:0]  word_index;
  logic [31:0] word_data;
  logic [15:0] word_saturated;

  assign partition = lane[2:1];
  assign word_valid = state == COLLECT_WAIT && !lane[3] && result_valid[partition]
                   && result_lane[partition] == lane[0];
  assign word_index = result_index[4 * partition +: 4];
  assign word_data = result_data[32 * partition +: 32];

  always_comb begin
    if (word_data[31:23] == {9{word_data[31]}}) begin
      word_saturated = word_data[23:8];
    end else if (word_data[31]) begin
      word_saturated = 16'h8000;
    end else begin
      word_saturated = 16'h7fff;
    end
  end

  // Bank requests of the engine
  logic [1:0]  engine_enable;
  logic        engine_write;
  logic [8:0]  engine_addr;
  logic [63:0] engine_wdata;
  logic [3:0]  engine_mask;

  always_comb begin
    engine_enable = 2'b00;
    engine_write = 1'b0;
    engine_addr = slot;
    engine_wdata = {4{word_saturated}};
    engine_mask = 4'b0000;

    if (word_valid) begin
      engine_write = 1'b1;
      case (word_index)
        4'd0, 4'd1, 4'd2, 4'd3: begin
          engine_enable = 2'b01;
          engine_mask = 4'b0001 << word_index[1:0];
        end
        4'd4, 4'd5: begin
          engine_enable = 2'b10;
          engine_mask = 4'b0001 << word_index[0];
        end
        4'd6, 4'd7, 4'd8, 4'd9: begin
          engine_enable = 2'b01;
          engine_addr = SCRATCH_BASE + {5'd0, lane[2:0], word_index[3]};
          engine_wdata = {2{word_data}};
          engine_mask = word_index[0] ? 4'b1100 : 4'b0011;
        end
        default: begin
          engine_enable = 2'b00;
        end
      endcase
    end

    if (state == READ) begin
      case (step)
        3'd0: begin
          engine_enable = 2'b01;
        end
        3'd1: begin
          engine_enable = 2'b10;
        end
        3'd2: begin
          engine_enable = 2'b01;
          engine_addr = SCRATCH_BASE + {5'd0, lane[2:0], 1'b0};
        end
        3'd3: begin
          engine_enable = 2'b01;
          engine_addr = SCRATCH_BASE + {5'd0, lane[2:0], 1'b1};
        end
        3'd4: begin
          engine_enable = 2'b10;
          engine_addr = primary_slot;
        end
        3'd5: begin
          engine_enable = 2'b10;
          engine_addr = INTEGRAL_BASE + slot;
        end
        default: begin
          engine_enable = 2'b00;
        end
      endcase
    end

    if (state == AID) begin
      engine_enable = 2'b10;
      engine_write = 1'b1;
      engine_wdata = {lock_count, rate_new, 32'd0};
      engine_mask = 4'b1100;
    end

    if (state == CODE_NEW) begin
      engine_enable = 2'b10;
      engine_write = 1'b1;
      engine_addr = INTEGRAL_BASE + slot;
      engine_wdata = {32'd0, 32'(code_integral)};
      engine_mask = 4'b0011;
    end
  end

  assign engine_bank_use = |engine_enable;

  // Bank bus, engine first
  assign host_grant = loop_win_req && !host_busy && !engine_bank_use;

  always_comb begin
    if (host_grant) begin
      bank_enable = loop_win_addr[10] ? 2'b10 : 2'b01;
      bank_write = loop_win_write;
      bank_addr = loop_win_addr[9:1];
      bank_wdata = {2{loop_win_wdata}};
      bank_mask = loop_win_addr[0] ? 4'b1100 : 4'b0011;
    end else begin
      bank_enable = engine_enable;
      bank_write = engine_write;
      bank_addr = engine_addr;
      bank_wdata = engine_wdata;
      bank_mask = engine_mask;
    end
  end

  // Loop window. Read data leaves the wrapper three cycles after the grant.
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_stage <= 3'b000;
      loop_win_ack <= 1'b0;
    end else begin
      host_stage <= {host_stage[1:0], host_grant};
      loop_win_ack <= host_stage[2];
    end
  end

  logic        host_bank;
  logic        host_half;
  logic [63:0] host_word;

  // the window address is held until the acknowledge
  assign host_bank = loop_win_addr[10];
  assign host_half = loop_win_addr[0];
  assign host_word = host_bank ? bank_rdata1 : bank_rdata0;

  always_ff @(posedge engine_clk) begin
    if (host_stage[2]) begin
      loop_win_rdata <= host_half ? host_word[63:32] : host_word[31:0];
    end
  end

  // Carrier and code arithmetic
  logic [16:0]        early_sum;
  logic [16:0]        prompt_sum;
  logic [16:0]        late_sum;
  logic [7:0]         count_next;
  logic signed [17:0] magnitude_difference;
  logic               follows_own_loop;
  logic               quotient_negative;
  logic signed [13:0] signed_quotient;
  logic [4:0]         shift_amount;
  logic signed [31:0] shift_operand;
  logic signed [31:0] shifted;
  logic signed [32:0] rate_sum;
  logic signed [23:0] rate_saturated;
  logic signed [25:0] spoof_limit_below;
  logic signed [33:0] code_sum;
  logic [9:0]         amplitude;
  logic [15:0]        amplitude_half_step;
  logic [15:0]        amplitude_rounded;
  logic [9:0]         amplitude_operand;
  logic signed [30:0] integral_sum;
  logic signed [29:0] integral_held;
  logic signed [30:0] integral_shifted;
  logic [4:0]         integral_exponent;
  logic [30:0]        integral_high;
  logic               integral_above;
  logic               integral_below;
  logic signed [31:0] rate_times_five;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [25:0] rate_excess_up;
  logic signed [25:0] rate_excess_down;
  logic signed [31:0] aid_product;
  logic signed [19:0] amplitude_product;
  /* verilator lint_on UNUSEDSIGNAL */

  // |a| + |b| with both negations folded into one sum
  function automatic logic [16:0] magnitude_sum(input logic [15:0] a, input logic [15:0] b);
    return {1'b0, a ^ {16{a[15]}}} + {1'b0, b ^ {16{b[15]}}} + 17'(a[15]) + 17'(b[15]);
  endfunction

  assign early_sum = magnitude_sum(bank_rdata0[15:0], bank_rdata0[31:16]);
  assign prompt_sum = magnitude_sum(bank_rdata0[47:32], bank_rdata0[63:48]);
  assign late_sum = magnitude_sum(bank_rdata1[15:0], bank_rdata1[31:16]);
  assign count_next = !above_threshold ? 8'd0 : (lock_count == 8'hff ? 8'hff : lock_count + 8'd1);
  assign magnitude_difference = $signed({1'b0, code_numerator}) - $signed({1'b0, code_denominator[16:0]});
  assign follows_own_loop = pass_primary || locked;

  // one negation serves both discriminators
  assign quotient_negative = state == DIVIDE_CARRIER ? prompt_q[15] : code_negative;
  assign signed_quotient = quotient_negative ? -14'(quotient) : 14'(quotient);

  // shared shifter: rate term, code term, then the phase correction of the update
  always_comb begin
    shift_amount = reg_kp;
    shift_operand = 32'(carrier_error) <<< 18;
    if (state == RATE_TERM) begin
      shift_amount = reg_kf;
      shift_operand = 32'(carrier_error) <<< 12;
    end else if (state == CODE_TERM && follows_own_loop) begin
      shift_amount = reg_kc;
      shift_operand = 32'(code_error) <<< 8;
    end else if (state == CODE_TERM) begin
      shift_amount = reg_ko;
      shift_operand = offset_error;
    end
  end

  assign shifted = shift_operand >>> shift_amount;

  assign rate_sum = 33'(carrier_rate) + 33'(term);
  assign rate_saturated = rate_sum[32:23] == {10{rate_sum[32]}} ? rate_sum[23:0]
                        : (rate_sum[32] ? -24'sd8388608 : 24'sh7fffff);
  // rate * 85 in two steps, rate * 5 then times 17
  assign rate_times_five = (32'(rate_new) <<< 2) + 32'(rate_new);
  assign aid_product = (term <<< 4) + term;
  // |rate_new - primary_rate| > threshold as two parallel three-input sums, each
  // rate difference minus (threshold + 1) and tested by its sign
  assign spoof_limit_below = ~$signed({2'b00, reg_spoof_threshold});
  assign rate_excess_up = 26'(rate_new) - 26'(primary_rate) + spoof_limit_below;
  assign rate_excess_down = 26'(primary_rate) - 26'(rate_new) + spoof_limit_below;
  assign code_sum = CODE_RATE_NOMINAL + 34'(aid) + 34'(term) + 34'(integral_step);

  // (PI16 * 13 + 256) / 512 stays below 1024, so only the lower clamp can act.
  assign amplitude_product = (20'(prompt_i) <<< 3) + (20'(prompt_i) <<< 2) + 20'(prompt_i) + 20'sd256;
  assign amplitude = amplitude_product[19] ? 10'd0 : amplitude_product[18:9];

  // Half a smoothing step added to the operand turns the partition's shift into rounding to nearest.
  assign amplitude_half_step = reg_amp_shift == 4'd0 ? 16'd0 : 16'd1 << (reg_amp_shift - 4'd1);
  assign amplitude_rounded = 16'(amplitude_q) + amplitude_half_step;
  assign amplitude_operand = amplitude_rounded[15:10] != 6'd0 ? 10'h3ff : amplitude_rounded[9:0];

  // Code loop integral, I + 4 ek, then held within four code rate steps (2^(KC + 2)) in the next cycle,
  // so that a stale word moves a slot by at most that much
  assign integral_sum = code_integral + (31'(code_error) <<< 2);
  assign integral_exponent = reg_kc > 5'd27 ? 5'd29 : reg_kc + 5'd2;

  always_comb begin
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      integral_high[bit_index] = 5'(bit_index) >= integral_exponent;
    end
  end

  assign integral_above = !code_integral[30] && |(code_integral & integral_high);
  assign integral_below = code_integral[30] && !(&(code_integral | ~integral_high));
  assign integral_held = integral_above ? ~integral_high[29:0]
                       : (integral_below ? integral_high[29:0] : code_integral[29:0]);

  // The held integral lies within 2^(KC + 2), so its code rate steps, I >>> KC, fit in three bits.
  assign integral_shifted = code_integral >>> reg_kc;

  // Divider operands, held until the quotient is done
  logic code_division;

  assign code_division = state == DIVIDE_CODE || (state == DIVIDE_CARRIER && divide_done);
  assign divide_start = (state == READ && step == 3'd7) || (state == DIVIDE_CARRIER && divide_done);

  always_comb begin
    if (code_division) begin
      divide_numerator = 18'(code_numerator);
      divide_denominator = code_denominator;
    end else begin
      divide_numerator = {2'b00, prompt_q ^ {16{prompt_q[15]}}} + 18'(prompt_q[15]);
      divide_denominator = prompt_i > 16'sd0 ? {2'b00, prompt_i} : 18'd1;
    end
  end

  vpt_loop_divider u_divider (
    .clk(engine_clk),
    .rst_n(rst_n),
    .start(divide_start),
    .numerator(divide_numerator),
    .denominator(divide_denominator),
    .done(divide_done),
    .quotient(quotient)
  );

  // Context updates
  always_comb begin
    eng_ctx_valid = 4'b0000;
    eng_ctx_lane = lane[0];
    eng_ctx_op = OP_RESULT;
    eng_ctx_addr = {record_word, 1'b0};
    eng_ctx_wdata = follows_own_loop ? shifted : 32'sd0;

    if ((state == COLLECT_WAIT && !lane[3]) || state == UPDATE) begin
      eng_ctx_valid[partition] = 1'b1;
    end

    if (state == UPDATE) begin
      case (update)
        2'd0: begin
          eng_ctx_op = OP_PHASE_ADD;
        end
        2'd1: begin
          eng_ctx_op = OP_WRITE;
          eng_ctx_wdata = 32'(rate_new);
        end
        2'd2: begin
          eng_ctx_op = OP_WRITE;
          eng_ctx_addr = {record_word[7:2], 2'd1, 1'b0};
          eng_ctx_wdata = {12'd0, code_new};
        end
        default: begin
          eng_ctx_op = OP_AMP_SMOOTH;
          eng_ctx_addr = {record_word[7:2], 2'd2, 1'b0};
          eng_ctx_wdata = {12'd0, reg_amp_shift, 6'd0, amplitude_q};
        end
      endcase
    end
  end

  // Sequence
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pass_pending <= 1'b0;
      eng_collect_done <= 1'b0;
      eng_epoch_done <= 1'b0;
      eng_spoof_set <= 1'b0;
      lane <= 4'd0;
      step <= 3'd0;
      update <= 2'd0;
      integral_capture <= 1'b0;
    end else begin
      integral_capture <= state == READ && step == 3'd7;
      eng_collect_done <= 1'b0;
      eng_epoch_done <= 1'b0;
      eng_spoof_set <= 1'b0;
      if (seq_pass_end) begin
        pass_pending <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (pass_pending) begin
            pass_pending <= seq_pass_end;
            lane <= first_lane(seq_pass_enable);
            state <= COLLECT_WAIT;
          end
        end

        COLLECT_WAIT: begin
          if (lane[3]) begin
            eng_collect_done <= 1'b1;
            state <= COLLECT_DONE;
          end else if (eng_ctx_ack[partition]) begin
            lane <= next_lane;
          end
        end

        COLLECT_DONE: begin
          lane <= first_lane(pass_enable);
          state <= PROCESS_NEXT;
        end

        PROCESS_NEXT: begin
          step <= 3'd0;
          update <= 2'd0;
          if (lane[3]) begin
            state <= PASS_DONE;
          end else begin
            state <= READ;
          end
        end

        READ: begin
          step <= step + 3'd1;
          if (step == 3'd7) begin
            state <= DIVIDE_CARRIER;
          end
        end

        DIVIDE_CARRIER: begin
          if (divide_done) begin
            state <= DIVIDE_CODE;
          end
        end

        DIVIDE_CODE: begin
          if (divide_done) begin
            state <= RATE_TERM;
          end
        end

        RATE_TERM: state <= RATE_NEW;
        RATE_NEW: state <= AID;
        AID: state <= CODE_TERM;

        CODE_TERM: begin
          eng_spoof_set <= spoofed;
          state <= CODE_NEW;
        end

        CODE_NEW: state <= UPDATE;

        UPDATE: begin
          if (eng_ctx_ack[partition]) begin
            update <= update + 2'd1;
            if (update == 2'd3 || (update == 2'd2 && !pass_primary)) begin
              lane <= next_lane;
              state <= PROCESS_NEXT;
            end
          end
        end

        PASS_DONE: begin
          eng_epoch_done <= pass_slot == 6'(LANE_SLOTS - 1);
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Pass and slot addressing
  always_ff @(posedge engine_clk) begin
    if (state == IDLE && pass_pending) begin
      pass_slot <= seq_pass_slot;
      pass_enable <= seq_pass_enable;
      pass_primary <= slot_offset == 4'd0;
      pass_signal_slot <= seq_pass_slot - 6'(slot_offset);
      if (slot_offset == 4'd0 && !seq_pass_parity) begin
        record_word <= COPY_ONE_BASE + 8'({signal_index, 2'b00});
      end else begin
        record_word <= {seq_pass_slot, 2'b00};
      end
    end
  end

  assign lane_base = 9'(lane[2:0]) * 9'(LANE_SLOTS);
  assign slot = lane_base + 9'(pass_slot);
  assign primary_slot = lane_base + 9'(pass_signal_slot);

  // Slot datapath. The early and late magnitudes wait in the code division's operand
  // registers until the operands replace them.
  always_ff @(posedge engine_clk) begin
    if (state == READ) begin
      case (step)
        3'd3: begin
          prompt_i <= bank_rdata0[47:32];
          prompt_q <= bank_rdata0[63:48];
          prompt_magnitude <= prompt_sum;
          code_numerator <= early_sum;
        end
        3'd4: begin
          code_denominator <= 18'(late_sum);
          lock_count <= bank_rdata1[63:56];
          above_threshold <= prompt_magnitude > reg_lock_threshold;
        end
        3'd5: begin
          carrier_rate <= bank_rdata0[31:0];
          lock_count <= count_next;
          code_numerator <= magnitude_difference[17] ? 17'(-magnitude_difference) : 17'(magnitude_difference);
          code_denominator <= 18'(code_numerator) + code_denominator;
          code_negative <= magnitude_difference[17];
        end
        3'd6: begin
          offset_error <= bank_rdata0[63:32] - bank_rdata0[31:0];
          locked <= lock_count >= reg_lock_epochs;
        end
        3'd7: begin
          primary_rate <= bank_rdata1[55:32];
        end
        default: begin
        end
      endcase
    end

    // The integral word read in step 5 arrives in the first cycle of the carrier division.
    if (integral_capture) begin
      code_integral <= 31'($signed(bank_rdata1[29:0]));
    end

    if (state == DIVIDE_CARRIER && divide_done) begin
      carrier_error <= signed_quotient;
    end

    // An all-zero early and late pair gives no code error.
    if (state == DIVIDE_CODE && divide_done) begin
      code_error <= code_denominator == 18'd0 ? 14'sd0 : signed_quotient;
    end

    if (state == RATE_TERM || state == CODE_TERM) begin
      term <= shifted;
    end else if (state == AID) begin
      term <= rate_times_five;
    end

    // The amplitude estimate and then the operand of the AMP_SMOOTH update, a step a cycle
    if (state == RATE_TERM) begin
      amplitude_q <= amplitude;
      code_integral <= integral_sum;
    end

    if (state == RATE_NEW) begin
      amplitude_q <= amplitude_operand;
      rate_new <= follows_own_loop ? rate_saturated : primary_rate;
      code_integral <= follows_own_loop ? 31'(integral_held) : 31'sd0;
    end

    if (state == AID) begin
      integral_step <= integral_shifted[2:0];
    end

    if (state == CODE_TERM) begin
      aid <= aid_product[31:27];
    end

    if (state == AID) begin
      spoofed <= !pass_primary && locked && (!rate_excess_up[25] || !rate_excess_down[25]);
    end

    if (state == CODE_NEW) begin
      if (code_sum[33]) begin
        code_new <= 20'd0;
      end else if (code_sum[32:20] != 13'd0) begin
        code_new <= 20'hfffff;
      end else begin
        code_new <= code_sum[19:0];
      end
    end
  end

  assign eng_spoof_slot = slot;

endmodule
