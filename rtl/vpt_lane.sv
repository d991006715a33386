// Correlator lane. At the start of a pass it loads the slot's record and, for a
// secondary, the epoch-start copy of its primary's record, then runs the beats
// through two carrier NCOs, two code NCOs and one sample path per sample into
// the accumulators. After the last beat it wipes the prompt sums, measures the
// code offset to the primary, writes the advanced state back and holds the
// result words until they are read. Registers that load only at a few points
// of the pass sit behind gates of their own, hung from the free clock with
// the lane's clock-on level in their enable so that no gate feeds another.
module vpt_lane #(
  parameter int SAMPLES_PER_CYCLE = 2
) (
  input  logic                              clk,
  input  logic                              free_clk,
  input  logic                              clock_on,
  input  logic                              rst_n,
  input  logic                              start,
  input  logic [6:0]                        slot,
  input  logic [SAMPLES_PER_CYCLE-1:0]      beat_valid,
  input  logic [2*SAMPLES_PER_CYCLE-1:0]    beat_i,
  input  logic [2*SAMPLES_PER_CYCLE-1:0]    beat_q,
  output logic                              memory_request,
  output logic                              memory_write,
  output logic [7:0]                        memory_address,
  output logic [63:0]                       memory_write_data,
  input  logic                              memory_grant,
  input  logic [63:0]                       memory_read_data,
  output logic                              done,
  input  logic [3:0]                        result_index,
  output logic [31:0]                       result_word,
  input  logic                              scan_en
);

  localparam int S = SAMPLES_PER_CYCLE;
  localparam int COUNT_WIDTH = $clog2(S + 1);
  localparam int LANE_SLOTS = 10 * S;
  localparam int GROUP_WIDTH = $clog2(S);
  // Cycles from the first empty beat in the input register until the last
  // products are in the accumulators, less the cycle that enters the drain.
  localparam logic [2:0] DRAIN_CYCLES = 3'd5;

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    LOAD_WAIT,
    PREPARE,
    RUN,
    DRAIN,
    FINISH,
    OFFSET,
    WRITE_BACK,
    DONE
  } state_t;

  state_t     state;
  logic       seen_beat;
  logic [2:0] drain_count;

  // Beat input register
  logic [S-1:0]   beat_valid_q;
  logic [2*S-1:0] beat_i_q;
  logic [2*S-1:0] beat_q_q;

  always_ff @(posedge clk) begin
    beat_valid_q <= beat_valid;
    beat_i_q <= beat_i;
    beat_q_q <= beat_q;
  end

  // Slot role and record addresses
  logic [5:0]             slot_index;
  logic                   parity;
  logic [GROUP_WIDTH-1:0] group;
  logic                   slot_primary;
  logic [7:0]             copy_zero_base;
  logic [7:0]             copy_one_base;
  logic [7:0]             own_base_next;
  logic [7:0]             other_base_next;
  logic                   primary;
  logic [7:0]             own_base;
  logic [7:0]             other_base;

  assign slot_index = slot[5:0];
  assign parity = slot[6];

  // Slot 10 g + k serves signal g, and k = 0 is its primary
  always_comb begin
    group = '0;
    slot_primary = 1'b0;
    for (int g = 0; g < S; g++) begin
      if (slot_index >= 6'(10 * g)) begin
        group = GROUP_WIDTH'(g);
      end
      if (slot_index == 6'(10 * g)) begin
        slot_primary = 1'b1;
      end
    end
  end

  assign copy_zero_base = 8'd40 * 8'(group);
  assign copy_one_base = 8'(4 * LANE_SLOTS) + 8'({group, 2'b00});
  assign own_base_next = (slot_primary && parity) ? copy_one_base : {slot_index, 2'd0};
  assign other_base_next = slot_primary ? (parity ? {slot_index, 2'd0} : copy_one_base)
                                        : (parity ? copy_one_base : copy_zero_base);

  logic slot_clk;

  vpt_clock_gate u_slot_gate (
    .clk         (free_clk),
    .enable      (clock_on && state == IDLE && start),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    primary <= slot_primary;
    own_base <= own_base_next;
    other_base <= other_base_next;
  end

  // Memory requests
  logic [2:0] request_index;
  logic [2:0] request_last;
  logic [2:0] tag_valid;
  logic [2:0] tag_word [3];
  logic [7:0] load_address;
  logic [7:0] write_back_address;

  assign request_last = (state == LOAD && !primary) ? 3'd5 : 3'd2;
  assign load_address = (request_index < 3'd3) ? own_base + 8'(request_index)
                                               : other_base + 8'(request_index - 3'd3);
  assign write_back_address = (primary ? other_base : own_base) + 8'(request_index);

  assign memory_request = (state == LOAD) || (state == WRITE_BACK);
  assign memory_write = (state == WRITE_BACK);
  assign memory_address = (state == WRITE_BACK) ? write_back_address : load_address;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      request_index <= '0;
    end else if (memory_request && memory_grant) begin
      request_index <= (request_index == request_last) ? 3'd0 : request_index + 3'd1;
    end
  end

  // Read data comes back three cycles after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], (state == LOAD) && memory_grant};
    end
  end

  always_ff @(posedge clk) begin
    tag_word[0] <= request_index;
    tag_word[1] <= tag_word[0];
    tag_word[2] <= tag_word[1];
  end

  logic load_own_carrier;
  logic load_own_code;
  logic load_own_slot;
  logic load_primary_carrier;
  logic load_primary_code;
  logic load_primary_slot;

  assign load_own_carrier = tag_valid[2] && (tag_word[2] == 3'd0);
  assign load_own_code = tag_valid[2] && (tag_word[2] == 3'd1);
  assign load_own_slot = tag_valid[2] && (tag_word[2] == 3'd2);
  assign load_primary_carrier = tag_valid[2] && (tag_word[2] == 3'd3);
  assign load_primary_code = tag_valid[2] && (tag_word[2] == 3'd4);
  assign load_primary_slot = tag_valid[2] && (tag_word[2] == 3'd5);

  // Slot words
  logic [9:0]  amplitude;
  logic [15:0] code_offset;
  logic [9:0]  primary_amplitude;
  logic        own_slot_clk;
  logic        primary_slot_clk;

  vpt_clock_gate u_own_slot_gate (
    .clk         (free_clk),
    .enable      (clock_on && load_own_slot),
    .test_enable (scan_en),
    .gated_clk   (own_slot_clk)
  );

  vpt_clock_gate u_primary_slot_gate (
    .clk         (free_clk),
    .enable      (clock_on && load_primary_slot),
    .test_enable (scan_en),
    .gated_clk   (primary_slot_clk)
  );

  always_ff @(posedge own_slot_clk) begin
    amplitude <= memory_read_data[9:0];
    code_offset <= memory_read_data[47:32];
  end

  always_ff @(posedge primary_slot_clk) begin
    primary_amplitude <= memory_read_data[9:0];
  end

  // NCO rate clocks, one per word that loads a rate: own carrier, primary
  // carrier, own code and primary code
  logic [3:0] rate_load;
  logic [3:0] rate_clk;

  assign rate_load = {load_primary_code, load_own_code, load_primary_carrier, load_own_carrier};

  for (genvar n = 0; n < 4; n++) begin : g_rate_gate
    vpt_clock_gate u_rate_gate (
      .clk         (free_clk),
      .enable      (clock_on && rate_load[n]),
      .test_enable (scan_en),
      .gated_clk   (rate_clk[n])
    );
  end

  // NCOs
  logic                         running;
  logic                         prepare;
  logic [COUNT_WIDTH-1:0]       advance_count;
  logic [COUNT_WIDTH-1:0]       primary_advance_count;
  logic [S-1:0]                 run_valid;
  logic [S-1:0][6:0]            own_phase;
  logic [S-1:0][6:0]            primary_phase;
  logic [31:0]                  carrier_phase;
  logic [31:0]                  carrier_rate;
  logic [S-1:0]                 chip_early;
  logic [S-1:0]                 chip_prompt;
  logic [S-1:0]                 chip_late;
  logic [S-1:0]                 part_b;
  logic [9:0]                   chip;
  logic [21:0]                  fraction;
  logic [19:0]                  code_rate;
  logic [9:0]                   g1;
  logic [9:0]                   g2;
  logic [S-1:0]                 primary_chip;
  logic [S-1:0]                 primary_part_b;
  logic [9:0]                   primary_chip_index;
  logic [21:0]                  primary_fraction;

  assign running = (state == RUN);
  assign prepare = (state == PREPARE);
  assign run_valid = running ? beat_valid_q : '0;

  always_comb begin
    advance_count = '0;
    for (int sample = 0; sample < S; sample++) begin
      advance_count = advance_count + COUNT_WIDTH'(run_valid[sample]);
    end
  end

  // A primary pass forces the replica to zero, so its primary NCOs are held
  // still to keep the replica path from switching. They are loaded again
  // before any pass that uses them.
  assign primary_advance_count = primary ? '0 : advance_count;

  vpt_carrier_nco #(
    .SAMPLES_PER_CYCLE (S)
  ) u_own_carrier (
    .clk           (clk),
    .rate_clk      (rate_clk[0]),
    .load          (load_own_carrier),
    .load_phase    (memory_read_data[63:32]),
    .load_rate     (memory_read_data[31:0]),
    .prepare       (prepare),
    .advance_count (advance_count),
    .sample_phase  (own_phase),
    .phase         (carrier_phase),
    .rate          (carrier_rate)
  );

  // Of the primary's NCOs only the sample outputs are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]  primary_carrier_phase;
  logic [31:0]  primary_carrier_rate;
  logic [S-1:0] primary_chip_early;
  logic [S-1:0] primary_chip_late;
  logic [19:0]  primary_code_rate;
  logic [9:0]   primary_g1;
  logic [9:0]   primary_g2;
  /* verilator lint_on UNUSEDSIGNAL */

  vpt_carrier_nco #(
    .SAMPLES_PER_CYCLE (S)
  ) u_primary_carrier (
    .clk           (clk),
    .rate_clk      (rate_clk[1]),
    .load          (load_primary_carrier),
    .load_phase    (memory_read_data[63:32]),
    .load_rate     (memory_read_data[31:0]),
    .prepare       (prepare),
    .advance_count (primary_advance_count),
    .sample_phase  (primary_phase),
    .phase         (primary_carrier_phase),
    .rate          (primary_carrier_rate)
  );

  vpt_code_nco #(
    .SAMPLES_PER_CYCLE (S)
  ) u_own_code (
    .clk             (clk),
    .rate_clk        (rate_clk[2]),
    .load_phase      (load_own_code),
    .load_chip       (memory_read_data[63:54]),
    .load_fraction   (memory_read_data[53:32]),
    .load_rate       (memory_read_data[19:0]),
    .load_generators (load_own_slot),
    .load_g1         (memory_read_data[19:10]),
    .load_g2         (memory_read_data[29:20]),
    .prepare         (prepare),
    .advance_count   (advance_count),
    .chip_early      (chip_early),
    .chip_prompt     (chip_prompt),
    .chip_late       (chip_late),
    .part_b          (part_b),
    .chip            (chip),
    .fraction        (fraction),
    .rate            (code_rate),
    .g1              (g1),
    .g2              (g2)
  );

  vpt_code_nco #(
    .SAMPLES_PER_CYCLE (S)
  ) u_primary_code (
    .clk             (clk),
    .rate_clk        (rate_clk[3]),
    .load_phase      (load_primary_code),
    .load_chip       (memory_read_data[63:54]),
    .load_fraction   (memory_read_data[53:32]),
    .load_rate       (memory_read_data[19:0]),
    .load_generators (load_primary_slot),
    .load_g1         (memory_read_data[19:10]),
    .load_g2         (memory_read_data[29:20]),
    .prepare         (prepare),
    .advance_count   (primary_advance_count),
    .chip_early      (primary_chip_early),
    .chip_prompt     (primary_chip),
    .chip_late       (primary_chip_late),
    .part_b          (primary_part_b),
    .chip            (primary_chip_index),
    .fraction        (primary_fraction),
    .rate            (primary_code_rate),
    .g1              (primary_g1),
    .g2              (primary_g2)
  );

  // Data signs of the last primary pass
  logic kept_sign_a_negative;
  logic kept_sign_b_negative;

  // Sample paths
  logic [S-1:0][11:0] mix_i;
  logic [S-1:0][11:0] mix_q;
  logic [S-1:0]       mix_chip_early;
  logic [S-1:0]       mix_chip_prompt;
  logic [S-1:0]       mix_chip_late;
  logic [S-1:0]       mix_part_b;

  for (genvar k = 0; k < S; k++) begin : g_sample
    vpt_sample_path u_path (
      .clk                     (clk),
      .replica_enable          (!primary),
      .replica_amplitude       (primary_amplitude),
      .primary_sign_a_negative (kept_sign_a_negative),
      .primary_sign_b_negative (kept_sign_b_negative),
      .beat_valid              (run_valid[k]),
      .beat_code_i             (beat_i_q[2*k+1:2*k]),
      .beat_code_q             (beat_q_q[2*k+1:2*k]),
      .own_phase               (own_phase[k]),
      .primary_phase           (primary_phase[k]),
      .primary_chip            (primary_chip[k]),
      .primary_part_b          (primary_part_b[k]),
      .chip_early              (chip_early[k]),
      .chip_prompt             (chip_prompt[k]),
      .chip_late               (chip_late[k]),
      .part_b                  (part_b[k]),
      .mix_i                   (mix_i[k]),
      .mix_q                   (mix_q[k]),
      .mix_chip_early          (mix_chip_early[k]),
      .mix_chip_prompt         (mix_chip_prompt[k]),
      .mix_chip_late           (mix_chip_late[k]),
      .mix_part_b              (mix_part_b[k])
    );
  end

  // Accumulators
  logic        clear;
  logic        finish;
  logic [31:0] early_i;
  logic [31:0] early_q;
  logic [31:0] prompt_i;
  logic [31:0] prompt_q;
  logic [31:0] late_i;
  logic [31:0] late_q;
  logic        sign_a_negative;
  logic        sign_b_negative;

  // The sums stay clear until the first beat, so that nothing the sample paths
  // held before the loads, unknown values in simulation included, reaches them.
  assign clear = !seen_beat && ((state == LOAD) || (state == LOAD_WAIT) ||
                                (state == PREPARE) || (state == RUN));
  assign finish = (state == FINISH);

  vpt_correlator #(
    .SAMPLES_PER_CYCLE (S)
  ) u_correlator (
    .clk             (clk),
    .clear           (clear),
    .finish          (finish),
    .mix_i           (mix_i),
    .mix_q           (mix_q),
    .chip_early      (mix_chip_early),
    .chip_prompt     (mix_chip_prompt),
    .chip_late       (mix_chip_late),
    .part_b          (mix_part_b),
    .early_i         (early_i),
    .early_q         (early_q),
    .prompt_i        (prompt_i),
    .prompt_q        (prompt_q),
    .late_i          (late_i),
    .late_q          (late_q),
    .sign_a_negative (sign_a_negative),
    .sign_b_negative (sign_b_negative)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_sign_a_negative <= 1'b0;
      kept_sign_b_negative <= 1'b0;
    end else if (finish && primary) begin
      kept_sign_a_negative <= sign_a_negative;
      kept_sign_b_negative <= sign_b_negative;
    end
  end

  // Measured code offset, first the plain difference of the code phases, then
  // its chip part brought into [-511.5, 511.5) chips
  logic [32:0] phase_difference;
  logic [21:0] offset_fraction;
  logic [10:0] offset_chip;
  logic        offset_clk;

  assign phase_difference = {1'b0, chip, fraction} - {1'b0, primary_chip_index, primary_fraction};

  vpt_clock_gate u_offset_gate (
    .clk         (free_clk),
    .enable      (clock_on && (finish || state == OFFSET)),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    if (finish) begin
      offset_fraction <= primary ? '0 : phase_difference[21:0];
      offset_chip <= primary ? '0 : phase_difference[32:22];
    end else if ($signed(offset_chip) > 11'sd511 ||
                 ($signed(offset_chip) == 11'sd511 && offset_fraction[21])) begin
      offset_chip <= offset_chip - 11'd1023;
    end else if ($signed(offset_chip) < -11'sd512 ||
                 ($signed(offset_chip) == -11'sd512 && !offset_fraction[21])) begin
      offset_chip <= offset_chip + 11'd1023;
    end
  end

  // Write-back words
  always_comb begin
    case (request_index)
      3'd0: memory_write_data = {carrier_phase, carrier_rate};
      3'd1: memory_write_data = {chip, fraction, 12'd0, code_rate};
      default: memory_write_data = {16'd0, code_offset, 2'd0, g2, g1, amplitude};
    endcase
  end

  // Pass sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      seen_beat <= 1'b0;
      drain_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            seen_beat <= 1'b0;
            state <= LOAD;
          end
        end
        LOAD: begin
          if (memory_grant && request_index == request_last) begin
            state <= LOAD_WAIT;
          end
        end
        LOAD_WAIT: begin
          if (tag_valid == '0) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          state <= RUN;
        end
        RUN: begin
          if (beat_valid_q[0]) begin
            seen_beat <= 1'b1;
          end else if (seen_beat) begin
            drain_count <= DRAIN_CYCLES - 3'd1;
            state <= DRAIN;
          end
        end
        DRAIN: begin
          drain_count <= drain_count - 3'd1;
          if (drain_count == '0) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= OFFSET;
        end
        OFFSET: begin
          state <= WRITE_BACK;
        end
        WRITE_BACK: begin
          if (memory_grant && request_index == 3'd2) begin
            state <= DONE;
          end
        end
        DONE: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign done = (state == DONE);

  // Result words
  always_comb begin
    case (result_index)
      4'd0: result_word = early_i;
      4'd1: result_word = early_q;
      4'd2: result_word = prompt_i;
      4'd3: result_word = prompt_q;
      4'd4: result_word = late_i;
      4'd5: result_word = late_q;
      4'd6: result_word = carrier_rate;
      4'd7: result_word = {12'd0, code_rate};
      4'd8: result_word = {offset_chip[9:0], offset_fraction};
      4'd9: result_word = {{2{code_offset[15]}}, code_offset, 14'd0};
      default: result_word = '0;
    endcase
  end

endmodule
