// Long clean run of the reference model alone, on the workload of the bench's test=long_clean
module vpt_model_clean;
  import vpt_model_pkg::*;

  localparam int OFFSETS[10] = '{0, -512, -384, -256, -128, 128, 256, 384, 512, 192};
  localparam int THRESHOLDS[7] = '{300, 350, 400, 450, 500, 600, 700};
  localparam int RUN_BINS = 32;

  vpt_stream stream;
  vpt_model model;
  vpt_signal lane_signal[LANES][GROUPS];

  // Presented sample of stream sample 0, and the stream epoch that the first run takes
  longint origin = 0;
  int first_epoch = 0;

  // Signal set
  int seed = 1;
  int prn_base = 0;
  bit amplitude_spread;
  bit coherent;

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("MODEL CLEAN CHECK FAIL %s", message);
  endfunction

  function automatic longint epoch_sample(int e);
    return origin + 64'(SAMPLES_PER_EPOCH) * e;
  endfunction

  // Signals and records, drawn and planned as the bench does

  function automatic bit [31:0] carrier_rate_of(real doppler_hz);
    return 32'($rtoi(doppler_hz / 10.23e6 * 4294967296.0));
  endfunction

  function automatic int unsigned code_rate_of(real doppler_hz);
    return int'(419430.4 * (1.0 + doppler_hz / 1575.42e6) + 0.5);
  endfunction

  function automatic vpt_signal add_signal(int prn, real amplitude, real doppler_hz);
    vpt_signal signal;
    bit [31:0] carrier_phase;
    bit [31:0] carrier_rate;
    longint code_phase;
    int unsigned code_rate;
    carrier_phase = $urandom;
    carrier_rate = carrier_rate_of(doppler_hz);
    code_phase = (longint'($urandom % 1023) << 22) | longint'($urandom % (1 << 22));
    code_rate = code_rate_of(doppler_hz);
    signal = new(prn, amplitude, carrier_phase, carrier_rate, code_phase, code_rate);
    stream.signals.push_back(signal);
    return signal;
  endfunction

  function automatic vpt_signal tracking_signal(int prn, real amplitude);
    vpt_signal signal;
    signal = add_signal(prn, amplitude, real'($urandom % 6001) - 3000.0);
    signal.data_mode = 1;
    signal.data_seed = $urandom;
    signal.data_phase = $urandom % 20;
    return signal;
  endfunction

  // Release 1.0's model has no rounded estimate, and its bench calibrated without rounding.
  function automatic bit [9:0] measured_amplitude(record_t r, int e);
    result_t result;
    model.load_epoch(stream, epoch_sample(e));
    result = model.single_pass(r, 0, r, 1, 1);
`ifdef MODEL_RELEASE_1_0
    return 10'(saturate(longint'((sat16(result[2]) * 13) >>> 9), 0, 1023));
`else
    return 10'(amplitude_estimate(sat16(result[2])));
`endif
  endfunction

  function automatic void plan_group(int lane, int g, vpt_signal signal, int e, bit invert, bit [9:0] amplitude);
    longint t;
    longint phase;
    longint secondary_phase;
    bit [9:0] g1;
    bit [9:0] g2;
    record_t r;
    t = epoch_sample(e);
    phase = signal.code_at(t);
    for (int k = 0; k < 10; k++) begin
      secondary_phase = (phase + (longint'(OFFSETS[k]) << 14) + CODE_MODULUS) % CODE_MODULUS;
      stream.generator_states(signal.prn, int'(secondary_phase >> 22), g1, g2);
      r = make_record(signal.carrier_at(t) + (invert ? 32'h8000_0000 : 32'h0), signal.carrier_rate, secondary_phase,
                      signal.code_rate, k == 0 ? amplitude : 10'd0, g1, g2, 16'(OFFSETS[k]));
      model.write_record(lane, 10 * g + k, 0, r);
      if (k == 0)
        model.write_record(lane, 10 * g, 1, r);
    end
    lane_signal[lane][g] = signal;
  endfunction

  function automatic void calibrate_primary(int lane, int g, int e);
    record_t r;
    r = model.read_record(lane, 10 * g, 0);
    r.w2[9:0] = measured_amplitude(r, e);
    model.write_record(lane, 10 * g, 0, r);
    model.write_record(lane, 10 * g, 1, r);
  endfunction

  function automatic void plan_all_groups();
    for (int lane = 0; lane < LANES; lane++)
      for (int g = 0; g < GROUPS; g++) begin
        plan_group(lane, g, lane_signal[lane][g], 0, (lane + g) % 2 == 1, 10'd0);
        calibrate_primary(lane, g, 0);
      end
  endfunction

  function automatic int prompt_magnitude(int slot);
    return magnitude(sat16(model.last_result[slot][2])) + magnitude(sat16(model.last_result[slot][3]));
  endfunction

  function automatic int rate_from_primary(int slot);
    int difference;
    difference = int'($signed(model.loop_word[slot][55:32])) - int'($signed(model.loop_word[slot - slot % 10][55:32]));
    return difference < 0 ? -difference : difference;
  endfunction

  initial begin
    bit [9:0] table_states[32];
    longint unsigned stream_seed;
    int epochs;
    int report_every;
    bit [SLOTS-1:0] flags_seen;
    bit irq_spoof_seen;
    real amplitude;
    int prompt;
    int error;
    int error_largest;
    int locked_total;
    int locks_at[10];
    int at_or_above[7];
    int prompt_largest;
    int prompt_slot;
    int prompt_epoch;
    int rate_largest;
    int rate_slot;
    int rate_epoch;
    int run_length[SLOTS];
    int runs_of[RUN_BINS + 1];
    int run_longest;

    epochs = 100;
    report_every = 1000;
    void'($value$plusargs("epochs=%d", epochs));
    void'($value$plusargs("report_every=%d", report_every));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("prn_base=%d", prn_base));
    void'($value$plusargs("origin=%d", origin));
    void'($value$plusargs("first_epoch=%d", first_epoch));
    amplitude_spread = $test$plusargs("amp_spread");
    coherent = $test$plusargs("coherent");

    // Stream and model, seeded as the bench seeds them. The seed goes through a variable, as in the bench,
    // because the simulator garbled a concatenation of function results passed to the constructor.
    void'($urandom(seed));
    $readmemh("tests/cases/ca_g2_start.hex", table_states);
    stream_seed = {$urandom, $urandom};
    stream = new(stream_seed);
    stream.load_g2_start(table_states);
    model = new();

    // One signal a group; the amplitude is drawn ahead of the signal's own draws
    for (int lane = 0; lane < LANES; lane++)
      for (int g = 0; g < GROUPS; g++) begin
        amplitude = 0.5;
        if (amplitude_spread)
          amplitude = 0.35 + 0.05 * real'($urandom % 8);
        lane_signal[lane][g] = tracking_signal((GROUPS * lane + g + prn_base) % 32 + 1, amplitude);
`ifdef MODEL_RELEASE_1_0
        if (coherent)
          fail("release 1.0's model has no coherent code rate");
`else
        if (coherent)
          lane_signal[lane][g].make_code_coherent();
`endif
      end

    // Loop settings of the bench's tracking runs, locks as specified unless overridden
    model.set_loop_gains({3'd0, 5'd14, 3'd0, 5'd17, 3'd0, 5'd10, 3'd0, 5'd2});
    model.amp_shift = 2;
    model.lock_threshold = 400;
    model.lock_epochs = 3;
    model.spoof_threshold = 40000;
    void'($value$plusargs("lock_threshold=%d", model.lock_threshold));
    void'($value$plusargs("lock_epochs=%d", model.lock_epochs));
    void'($value$plusargs("spoof_threshold=%d", model.spoof_threshold));
    $display("seed %0d, PRN base %0d, amplitudes %s, code rate %s, %0d epochs", seed, prn_base,
             amplitude_spread ? "0.35 to 0.70" : "0.5", coherent ? "carrier-coherent" : "rounded up to a whole step",
             epochs);
    $display("lock after %0d epochs over prompt magnitude %0d, spoof threshold %0d", model.lock_epochs,
             model.lock_threshold, model.spoof_threshold);

    plan_all_groups();
    model.slot_enable = '1;

    flags_seen = 0;
    irq_spoof_seen = 0;
    error_largest = 0;
    locked_total = 0;
    locks_at = '{default: 0};
    at_or_above = '{default: 0};
    prompt_largest = 0;
    prompt_slot = 0;
    prompt_epoch = 0;
    rate_largest = 0;
    rate_slot = 0;
    rate_epoch = 0;
    run_length = '{default: 0};
    runs_of = '{default: 0};
    run_longest = 0;

    for (int n = 0; n < epochs; n++) begin
      model.run_epoch(stream, epoch_sample(first_epoch + n));
      model.irq_status[0] = 0;

      // New spoof flags, with what the model held for each
      for (int s = 0; s < SLOTS; s++)
        if (model.spoof_flag[s] && !flags_seen[s])
          $display("slot %0d flagged after epoch %0d: prompt magnitude %0d, lock count %0d, rate difference %0d", s,
                   n + 1, prompt_magnitude(s), int'(model.loop_word[s][63:56]), rate_from_primary(s));
      if (model.spoof_flag != 0 && flags_seen == 0)
        fail($sformatf("spoof flag set in clean operation after epoch %0d", n + 1));
      if (model.irq_status[1] && !irq_spoof_seen)
        fail($sformatf("spoof interrupt raised in clean operation after epoch %0d", n + 1));
      flags_seen |= model.spoof_flag;
      irq_spoof_seen |= model.irq_status[1];

      // Secondary prompts, locks and runs of locked epochs
      for (int s = 0; s < SLOTS; s++) begin
        if (s % 10 == 0)
          continue;
        prompt = prompt_magnitude(s);
        for (int k = 0; k < 7; k++)
          if (prompt >= THRESHOLDS[k])
            at_or_above[k]++;
        if (prompt > prompt_largest) begin
          prompt_largest = prompt;
          prompt_slot = s;
          prompt_epoch = n + 1;
        end
        if (model.locked_last_epoch[s]) begin
          locked_total++;
          locks_at[s % 10]++;
          run_length[s]++;
          if (rate_from_primary(s) > rate_largest) begin
            rate_largest = rate_from_primary(s);
            rate_slot = s;
            rate_epoch = n + 1;
          end
        end else if (run_length[s] > 0) begin
          runs_of[run_length[s] > RUN_BINS ? RUN_BINS : run_length[s]]++;
          run_longest = run_length[s] > run_longest ? run_length[s] : run_longest;
          run_length[s] = 0;
        end
      end

      // Offset from the primary against the programmed offset, as the bench bounds it
      for (int s = 0; s < SLOTS; s++) begin
        if (s % 10 == 0)
          continue;
        error = (int'(model.last_result[s][8]) - int'(model.last_result[s][9])) >>> 10;
        error = error < 0 ? -error : error;
        if (error > 2048)
          fail($sformatf("secondary %0d is %0.3f chips off its programmed offset after epoch %0d", s,
                         real'(error) / 4096.0, n + 1));
        error_largest = error > error_largest ? error : error_largest;
      end

      if (report_every > 0 && (n + 1) % report_every == 0)
        $display("epoch %0d: %0d spoof flags, %0d locked secondary-epochs, largest secondary prompt %0d", n + 1,
                 $countones(flags_seen), locked_total, prompt_largest);
    end

    // Runs still locked at the end
    for (int s = 0; s < SLOTS; s++)
      if (run_length[s] > 0) begin
        runs_of[run_length[s] > RUN_BINS ? RUN_BINS : run_length[s]]++;
        run_longest = run_length[s] > run_longest ? run_length[s] : run_longest;
      end

    $display("FIGURE model_clean_epochs %0d", model.epoch_count);
    $display("FIGURE model_clean_spoof_flags %0d", $countones(flags_seen));
    $display("FIGURE model_clean_irq_spoof %0d", irq_spoof_seen);
    $display("FIGURE model_clean_locked_secondary_epochs %0d", locked_total);
    for (int offset = -512; offset <= 512; offset++)
      for (int k = 1; k < 10; k++)
        if (OFFSETS[k] == offset)
          $display("FIGURE model_clean_locks_by_offset %0.2f %0d", real'(offset) / 256.0, locks_at[k]);
    $display("FIGURE model_clean_secondary_prompt_largest %0d", prompt_largest);
    $display("FIGURE model_clean_secondary_prompt_largest_slot %0d", prompt_slot);
    $display("FIGURE model_clean_secondary_prompt_largest_offset_chips %0.2f", real'(OFFSETS[prompt_slot % 10]) / 256.0);
    $display("FIGURE model_clean_secondary_prompt_largest_epoch %0d", prompt_epoch);
    for (int k = 0; k < 7; k++)
      $display("FIGURE model_clean_secondary_prompts_at_or_above %0d %0d", THRESHOLDS[k], at_or_above[k]);
    for (int length = 1; length <= RUN_BINS; length++)
      if (runs_of[length] > 0)
        $display("FIGURE model_clean_locked_runs %0d%s %0d", length, length == RUN_BINS ? "+" : "", runs_of[length]);
    $display("FIGURE model_clean_locked_run_longest %0d", run_longest);
    $display("FIGURE model_clean_locked_rate_difference_largest %0d", rate_largest);
    $display("FIGURE model_clean_locked_rate_difference_largest_slot %0d", rate_slot);
    $display("FIGURE model_clean_locked_rate_difference_largest_epoch %0d", rate_epoch);
    $display("FIGURE model_clean_offset_error_chips %0.4f", real'(error_largest) / 4096.0);
    if (failures == 0)
      $display("MODEL CLEAN PASS");
    else
      $display("MODEL CLEAN FAIL");
    $finish;
  end

endmodule
