// Reference model of Valerian-VPT: sample stream, lane pass and loop engine
package vpt_model_pkg;

  // The design's sizing parameter, at its default
  localparam int SAMPLES_PER_CYCLE = 2;

  localparam int SAMPLES_PER_EPOCH = 10230;
  localparam int CODE_CHIPS = 1023;
  localparam longint CODE_MODULUS = 64'd1023 << 22;
  localparam longint HALF_CHIP = 64'd1 << 21;
  localparam int LANES = 8;
  localparam int GROUPS = SAMPLES_PER_CYCLE;
  localparam int PASSES = 10 * SAMPLES_PER_CYCLE;
  localparam int SLOTS = LANES * PASSES;
  localparam int BEATS = (SAMPLES_PER_EPOCH + SAMPLES_PER_CYCLE - 1) / SAMPLES_PER_CYCLE;
  localparam int NOMINAL_CODE_RATE = 419430;
  localparam int PRIMARY_COPY_BASE = 4 * PASSES;
  localparam int LAST_PASS_WORDS = 8 * PASSES;
  localparam int INTEGRAL_BASE = 8 * PASSES;

  typedef struct packed {
    bit [63:0] w2;
    bit [63:0] w1;
    bit [63:0] w0;
  } record_t;

  typedef bit [9:0][31:0] result_t;

  // Generators and chips

  function automatic bit [9:0] g1_step(bit [9:0] g);
    return {g[8:0], g[2] ^ g[9]};
  endfunction

  function automatic bit [9:0] g2_step(bit [9:0] g);
    return {g[8:0], g[1] ^ g[2] ^ g[5] ^ g[7] ^ g[8] ^ g[9]};
  endfunction

  function automatic bit [9:0] g1_advance(bit [9:0] g, int steps);
    for (int k = 0; k < steps; k++)
      g = g1_step(g);
    return g;
  endfunction

  function automatic bit [9:0] g2_advance(bit [9:0] g, int steps);
    for (int k = 0; k < steps; k++)
      g = g2_step(g);
    return g;
  endfunction

  function automatic int chip_value(bit chip);
    return chip ? -1 : 1;
  endfunction

  function automatic int wrap_chip(int chip);
    return ((chip % CODE_CHIPS) + CODE_CHIPS) % CODE_CHIPS;
  endfunction

  // Carrier table

  function automatic int sine_table(int i);
    int table_values[32] = '{2, 5, 8, 11, 14, 17, 20, 23, 26, 28, 31, 34, 36, 39, 41, 43,
                             46, 48, 50, 52, 53, 55, 56, 58, 59, 60, 61, 61, 62, 63, 63, 63};
    return table_values[i];
  endfunction

  function automatic void sine_cosine(input bit [31:0] theta, output int sine, output int cosine);
    int i;
    i = int'(theta[29:25]);
    case (theta[31:30])
      2'd0: begin sine = sine_table(i); cosine = sine_table(31 - i); end
      2'd1: begin sine = sine_table(31 - i); cosine = -sine_table(i); end
      2'd2: begin sine = -sine_table(i); cosine = -sine_table(31 - i); end
      default: begin sine = -sine_table(31 - i); cosine = sine_table(i); end
    endcase
  endfunction

  // Record fields

  function automatic longint code_phase(record_t r);
    return (longint'(r.w1[63:54]) << 22) + longint'(r.w1[53:32]);
  endfunction

  function automatic bit [31:0] pack_code_phase(longint phase);
    bit [31:0] packed_phase;
    packed_phase[31:22] = 10'(phase >> 22);
    packed_phase[21:0] = 22'(phase);
    return packed_phase;
  endfunction

  function automatic record_t make_record(bit [31:0] carrier_phase, bit [31:0] carrier_rate, longint phase,
                                         bit [31:0] code_rate, bit [9:0] amplitude, bit [9:0] g1, bit [9:0] g2,
                                         bit [15:0] offset);
    record_t r;
    r.w0 = {carrier_phase, carrier_rate};
    r.w1 = {pack_code_phase(phase), code_rate};
    r.w2 = {16'd0, offset, 2'd0, g2, g1, amplitude};
    return r;
  endfunction

  function automatic int saturate(longint value, longint low, longint high);
    longint limited;
    limited = value < low ? low : value > high ? high : value;
    return int'(limited);
  endfunction

  function automatic int sat16(int value);
    return saturate(longint'(value >>> 8), -32768, 32767);
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  // Noise and data bits

  function automatic longint unsigned mix64(longint unsigned z);
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic real gaussian(longint unsigned key);
    longint unsigned h;
    real sum;
    h = mix64(key);
    sum = 0.0;
    for (int k = 0; k < 4; k++)
      sum += real'((h >> (16 * k)) & 64'hFFFF) / 65536.0;
    return (sum - 2.0) * 1.7320508075688772;
  endfunction

  // One transmitted signal, as integer NCOs over the presented sample index
  class vpt_signal;
    int prn;
    real amplitude;
    bit [31:0] carrier_phase;
    bit [31:0] carrier_rate;
    longint code_phase;
    int unsigned code_rate;
    real exact_code_rate;
    int data_mode;
    int data_phase;
    int unsigned data_seed;
    real amplitude_after;
    longint amplitude_change;

    function new(int prn, real amplitude, bit [31:0] carrier_phase, bit [31:0] carrier_rate,
                 longint code_phase, int unsigned code_rate);
      this.prn = prn;
      this.amplitude = amplitude;
      this.carrier_phase = carrier_phase;
      this.carrier_rate = carrier_rate;
      this.code_phase = code_phase;
      this.code_rate = code_rate;
      exact_code_rate = 0.0;
      data_mode = 0;
      data_phase = 0;
      data_seed = 0;
      amplitude_after = amplitude;
      amplitude_change = -1;
    endfunction

    function real amplitude_at(longint t);
      return (amplitude_change >= 0 && t >= amplitude_change) ? amplitude_after : amplitude;
    endfunction

    function bit [31:0] carrier_at(longint t);
      return carrier_phase + 32'(t * longint'(carrier_rate));
    endfunction

    // Code advance over t samples. A set exact_code_rate replaces the whole step of code_rate and is
    // truncated only here, so that the code keeps its real rate over any length of run.
    function longint code_advance(longint t);
      if (exact_code_rate > 0.0)
        return longint'($floor(real'(t) * exact_code_rate));
      return t * longint'(code_rate);
    endfunction

    // Code Doppler equal to the carrier's over 1540, as a real front end presents it
    function void make_code_coherent();
      real doppler_hz;
      doppler_hz = real'($signed(carrier_rate)) / 4294967296.0 * 10.23e6;
      exact_code_rate = 419430.4 * (1.0 + doppler_hz / 1575.42e6);
    endfunction

    function longint code_at(longint t);
      return (code_phase + code_advance(t)) % CODE_MODULUS;
    endfunction

    // Data bit sign: bit edges fall on code wraps, every 20 code periods
    function int data_sign(longint t);
      longint period;
      longint bit_index;
      longint unsigned h;
      if (data_mode == 0)
        return 1;
      period = ((code_phase + code_advance(t)) >> 22) / CODE_CHIPS;
      bit_index = (period + data_phase) / 20;
      if (data_mode == 2)
        return bit_index[0] ? -1 : 1;
      h = mix64({32'(data_seed), 32'(bit_index)});
      return h[40] ? -1 : 1;
    endfunction

    // Shift the NCOs so that presented sample t shows the given carrier and code phase
    function void align(longint t, bit [31:0] carrier, longint code);
      carrier_phase = carrier - 32'(t * longint'(carrier_rate));
      code_phase = code - code_advance(t) % CODE_MODULUS;
      if (code_phase < 0)
        code_phase += CODE_MODULUS;
    endfunction
  endclass

  // Presented sample stream: signals plus noise, quantized to 2-bit codes
  class vpt_stream;
    bit chips[33][CODE_CHIPS];
    bit [9:0] g2_start[33];
    vpt_signal signals[$];
    real noise_sigma;
    longint unsigned seed;
    byte unsigned history[];
    longint presented;

    function new(longint unsigned seed);
      this.seed = seed;
      noise_sigma = 2.0;
      presented = 0;
      history = new[65536];
    endfunction

    function void load_g2_start(bit [9:0] table_states[32]);
      bit [9:0] g1;
      bit [9:0] g2;
      for (int prn = 1; prn <= 32; prn++) begin
        g2_start[prn] = table_states[prn - 1];
        g1 = 10'h3FF;
        g2 = table_states[prn - 1];
        for (int c = 0; c < CODE_CHIPS; c++) begin
          chips[prn][c] = g1[9] ^ g2[9];
          g1 = g1_step(g1);
          g2 = g2_step(g2);
        end
      end
    endfunction

    // Generator states of PRN prn for prompt chip `chip`, that is those whose outputs give chip - 1
    function void generator_states(int prn, int chip, output bit [9:0] g1, output bit [9:0] g2);
      int steps;
      steps = wrap_chip(chip - 1);
      g1 = g1_advance(10'h3FF, steps);
      g2 = g2_advance(g2_start[prn], steps);
    endfunction

    function bit [1:0] quantize(real value);
      if (value < -2.0)
        return 0;
      if (value < 0.0)
        return 1;
      if (value < 2.0)
        return 2;
      return 3;
    endfunction

    // Codes of presented sample t: [1:0] I, [3:2] Q
    function byte unsigned compute(longint t);
      real in_phase;
      real quadrature;
      real angle;
      real level;
      in_phase = noise_sigma * gaussian(seed ^ (longint'(t) << 1));
      quadrature = noise_sigma * gaussian(seed ^ ((longint'(t) << 1) | 1));
      foreach (signals[k]) begin
        angle = 6.283185307179586 * real'(signals[k].carrier_at(t)) / 4294967296.0;
        level = signals[k].amplitude_at(t) * signals[k].data_sign(t)
              * chip_value(chips[signals[k].prn][signals[k].code_at(t) >> 22]);
        in_phase += level * $cos(angle);
        quadrature += level * $sin(angle);
      end
      return {4'd0, 2'(quantize(quadrature)), 2'(quantize(in_phase))};
    endfunction

    function byte unsigned present(longint t);
      byte unsigned codes;
      codes = compute(t);
      if (t >= history.size())
        history = new[2 * history.size()](history);
      history[t] = codes;
      if (t >= presented)
        presented = t + 1;
      return codes;
    endfunction

    function byte unsigned sample(longint t);
      if (t < presented)
        return history[t];
      return compute(t);
    endfunction

    // Ring word of presented samples t to t + 7, oldest in the low bits
    function bit [31:0] word_at(longint t);
      bit [31:0] w;
      for (int k = 0; k < 8; k++)
        w[4*k +: 4] = 4'(sample(t + k));
      return w;
    endfunction
  endclass

  // Epoch samples and carrier lookup shared by every lane pass
  int epoch_i[SAMPLES_PER_EPOCH];
  int epoch_q[SAMPLES_PER_EPOCH];
  int sine_lookup[128];
  int cosine_lookup[128];

  function automatic void fill_lookup();
    int s;
    int c;
    for (int k = 0; k < 128; k++) begin
      sine_cosine(32'(k) << 25, s, c);
      sine_lookup[k] = s;
      cosine_lookup[k] = c;
    end
  endfunction

  function automatic int record_word(int j, int copy, int word);
    if (j % 10 == 0 && copy == 1)
      return PRIMARY_COPY_BASE + 4 * (j / 10) + word;
    return 4 * j + word;
  endfunction

  function automatic int aid(int rate);
    return (rate * 85) >>> 27;
  endfunction

  // Amplitude estimate of a primary's prompt, rounded to nearest
  function automatic int amplitude_estimate(int prompt_i);
    return saturate(longint'((prompt_i * 13 + 256) >>> 9), 0, 1023);
  endfunction

  // Chip sequence of a record: entry c is the chip at index c
  function automatic void code_sequence(input record_t r, output bit chips[CODE_CHIPS]);
    bit [9:0] g1;
    bit [9:0] g2;
    int index;
    g1 = r.w2[19:10];
    g2 = r.w2[29:20];
    index = wrap_chip(int'(r.w1[63:54]) - 1);
    for (int k = 0; k < CODE_CHIPS; k++) begin
      chips[index] = g1[9] ^ g2[9];
      g1 = g1_step(g1);
      g2 = g2_step(g2);
      index = index == CODE_CHIPS - 1 ? 0 : index + 1;
    end
  endfunction

  function automatic void lane_pass(input record_t own, input bit secondary, input record_t primary,
                          input int primary_sign_a, input int primary_sign_b,
                          output result_t result, output record_t next,
                          output int sign_a, output int sign_b);
    bit own_chips[CODE_CHIPS];
    bit primary_chips[CODE_CHIPS];
    bit [31:0] theta;
    bit [31:0] primary_theta;
    longint phase;
    longint primary_phase;
    longint code_rate;
    longint primary_code_rate;
    longint shifted;
    int amplitude;
    int prompt;
    int previous_prompt;
    int primary_prompt;
    int primary_previous;
    bit wrapped;
    bit primary_wrapped;
    int early_chip;
    int late_chip;
    int prompt_chip;
    int cosine;
    int sine;
    int replica_i;
    int replica_q;
    int replica_sign;
    int residual_i;
    int residual_q;
    int mixed_i;
    int mixed_q;
    int early_i;
    int early_q;
    int late_i;
    int late_q;
    int prompt_ia;
    int prompt_qa;
    int prompt_ib;
    int prompt_qb;
    int new_chip;
    int steps;
    longint offset;

    code_sequence(own, own_chips);
    theta = own.w0[63:32];
    phase = code_phase(own);
    code_rate = longint'(own.w1[31:0]);
    if (secondary) begin
      code_sequence(primary, primary_chips);
      primary_theta = primary.w0[63:32];
      primary_phase = code_phase(primary);
      primary_code_rate = longint'(primary.w1[31:0]);
      amplitude = int'(primary.w2[9:0]);
    end
    early_i = 0;
    early_q = 0;
    late_i = 0;
    late_q = 0;
    prompt_ia = 0;
    prompt_qa = 0;
    prompt_ib = 0;
    prompt_qb = 0;
    wrapped = 0;
    primary_wrapped = 0;
    previous_prompt = 0;
    primary_previous = 0;

    for (int n = 0; n < SAMPLES_PER_EPOCH; n++) begin
      prompt = int'(phase >> 22);
      if (n > 0 && prompt < previous_prompt)
        wrapped = 1;
      previous_prompt = prompt;
      shifted = phase + HALF_CHIP;
      if (shifted >= CODE_MODULUS)
        shifted -= CODE_MODULUS;
      early_chip = chip_value(own_chips[shifted >> 22]);
      shifted = phase - HALF_CHIP;
      if (shifted < 0)
        shifted += CODE_MODULUS;
      late_chip = chip_value(own_chips[shifted >> 22]);
      prompt_chip = chip_value(own_chips[prompt]);

      residual_i = 64 * epoch_i[n];
      residual_q = 64 * epoch_q[n];
      if (secondary) begin
        primary_prompt = int'(primary_phase >> 22);
        if (n > 0 && primary_prompt < primary_previous)
          primary_wrapped = 1;
        primary_previous = primary_prompt;
        replica_sign = (primary_wrapped ? primary_sign_b : primary_sign_a)
                     * chip_value(primary_chips[primary_prompt]);
        replica_i = (amplitude * cosine_lookup[primary_theta[31:25]]) >>> 6;
        replica_q = (amplitude * sine_lookup[primary_theta[31:25]]) >>> 6;
        residual_i -= replica_sign * replica_i;
        residual_q -= replica_sign * replica_q;
        primary_theta += primary.w0[31:0];
        primary_phase += primary_code_rate;
        if (primary_phase >= CODE_MODULUS)
          primary_phase -= CODE_MODULUS;
      end

      cosine = cosine_lookup[theta[31:25]];
      sine = sine_lookup[theta[31:25]];
      mixed_i = (residual_i * cosine + residual_q * sine) >>> 6;
      mixed_q = (residual_q * cosine - residual_i * sine) >>> 6;

      early_i += early_chip * mixed_i;
      early_q += early_chip * mixed_q;
      late_i += late_chip * mixed_i;
      late_q += late_chip * mixed_q;
      if (wrapped) begin
        prompt_ib += prompt_chip * mixed_i;
        prompt_qb += prompt_chip * mixed_q;
      end else begin
        prompt_ia += prompt_chip * mixed_i;
        prompt_qa += prompt_chip * mixed_q;
      end

      theta += own.w0[31:0];
      phase += code_rate;
      if (phase >= CODE_MODULUS)
        phase -= CODE_MODULUS;
    end

    // End of pass
    sign_a = prompt_ia >= 0 ? 1 : -1;
    sign_b = prompt_ib >= 0 ? 1 : -1;
    result[0] = early_i;
    result[1] = early_q;
    result[2] = sign_a * prompt_ia + sign_b * prompt_ib;
    result[3] = sign_a * prompt_qa + sign_b * prompt_qb;
    result[4] = late_i;
    result[5] = late_q;
    result[6] = own.w0[31:0];
    result[7] = own.w1[31:0];
    result[8] = 0;
    if (secondary) begin
      offset = phase - primary_phase;
      if (offset < -(CODE_MODULUS / 2))
        offset += CODE_MODULUS;
      if (offset >= CODE_MODULUS / 2)
        offset -= CODE_MODULUS;
      result[8] = 32'(offset);
    end
    result[9] = {{2{own.w2[47]}}, own.w2[47:32], 14'd0};

    // Write-back
    new_chip = int'(phase >> 22);
    steps = wrap_chip(new_chip - int'(own.w1[63:54]));
    next = own;
    next.w0[63:32] = theta;
    next.w1[63:32] = pack_code_phase(phase);
    next.w2[19:10] = g1_advance(own.w2[19:10], steps);
    next.w2[29:20] = g2_advance(own.w2[29:20], steps);
  endfunction

  // Failure count and report shared by the bench
  class vpt_checker;
    static int failures = 0;
    static int limit = 60;

    static function void fail(realtime now, string message);
      failures++;
      if (failures <= limit)
        $display("CHECK FAIL t=%0.1f ns %s", now, message);
      if (failures == limit)
        $display("further failures are counted only");
    endfunction

    static function void check_value(realtime now, string what, bit [63:0] expected, bit [63:0] seen);
      if (expected !== seen)
        fail(now, $sformatf("%s expected 0x%0h seen 0x%0h", what, expected, seen));
    endfunction
  endclass

  // Lane pass and loop engine
  class vpt_model;
    bit [63:0] context_word[LANES][256];
    bit context_known[LANES][256];
    bit [63:0] correlation_word[512];
    bit correlation_known[512];
    bit [63:0] loop_word[512];
    bit loop_known[512];

    bit [SLOTS-1:0] slot_enable;
    bit [SLOTS-1:0] spoof_flag;
    bit [1:0] irq_status;
    int gain_kp;
    int gain_kf;
    int gain_kc;
    int gain_ko;
    int amp_shift;
    int lock_threshold;
    int lock_epochs;
    int spoof_threshold;
    int epoch_count;

    int primary_sa[LANES][GROUPS];
    int primary_sb[LANES][GROUPS];
    result_t last_result[SLOTS];
    bit [SLOTS-1:0] ran_last_epoch;
    bit [SLOTS-1:0] locked_last_epoch;

    function new();
      fill_lookup();
      reset_registers();
    endfunction

    function vpt_model copy();
      vpt_model twin;
      twin = new();
      twin.context_word = context_word;
      twin.context_known = context_known;
      twin.correlation_word = correlation_word;
      twin.correlation_known = correlation_known;
      twin.loop_word = loop_word;
      twin.loop_known = loop_known;
      twin.slot_enable = slot_enable;
      twin.spoof_flag = spoof_flag;
      twin.irq_status = irq_status;
      twin.gain_kp = gain_kp;
      twin.gain_kf = gain_kf;
      twin.gain_kc = gain_kc;
      twin.gain_ko = gain_ko;
      twin.amp_shift = amp_shift;
      twin.lock_threshold = lock_threshold;
      twin.lock_epochs = lock_epochs;
      twin.spoof_threshold = spoof_threshold;
      twin.epoch_count = epoch_count;
      twin.primary_sa = primary_sa;
      twin.primary_sb = primary_sb;
      return twin;
    endfunction

    // Core reset clears registers and counters and keeps SRAM contents
    function void reset_registers();
      slot_enable = '0;
      spoof_flag = '0;
      irq_status = '0;
      gain_kp = 0;
      gain_kf = 0;
      gain_kc = 0;
      gain_ko = 0;
      amp_shift = 0;
      lock_threshold = 0;
      lock_epochs = 0;
      spoof_threshold = 0;
      epoch_count = 0;
    endfunction

    function void set_loop_gains(bit [31:0] value);
      gain_kp = int'(value[4:0]);
      gain_kf = int'(value[12:8]);
      gain_kc = int'(value[20:16]);
      gain_ko = int'(value[28:24]);
    endfunction

    function record_t read_record(int lane, int j, int copy);
      record_t r;
      r.w0 = context_word[lane][record_word(j, copy, 0)];
      r.w1 = context_word[lane][record_word(j, copy, 1)];
      r.w2 = context_word[lane][record_word(j, copy, 2)];
      return r;
    endfunction

    function void write_record(int lane, int j, int copy, record_t r);
      context_word[lane][record_word(j, copy, 0)] = r.w0;
      context_word[lane][record_word(j, copy, 1)] = r.w1;
      context_word[lane][record_word(j, copy, 2)] = r.w2;
      for (int w = 0; w < 3; w++)
        context_known[lane][record_word(j, copy, w)] = 1;
    endfunction

    function bit effective_enable(int slot);
      int primary;
      primary = slot - (slot % PASSES) % 10;
      return slot_enable[slot] && slot_enable[primary];
    endfunction

    function void load_epoch(vpt_stream stream, longint first);
      byte unsigned codes;
      for (int n = 0; n < SAMPLES_PER_EPOCH; n++) begin
        codes = stream.sample(first + n);
        epoch_i[n] = 2 * int'(codes[1:0]) - 3;
        epoch_q[n] = 2 * int'(codes[3:2]) - 3;
      end
    endfunction

    // Pass of a record over the loaded epoch outside the engine, for calibration and controls
    function result_t single_pass(record_t own, bit secondary, record_t primary, int primary_sign_a, int primary_sign_b);
      result_t result;
      record_t next;
      int sign_a;
      int sign_b;
      lane_pass(own, secondary, primary, primary_sign_a, primary_sign_b, result, next, sign_a, sign_b);
      return result;
    endfunction

    // One epoch: a pass of every lane-local slot on eight lanes, each followed by collection and processing
    function void run_epoch(vpt_stream stream, longint first);
      int parity;
      int slot;

      load_epoch(stream, first);
      parity = epoch_count & 1;
      for (int s = 0; s < SLOTS; s++)
        ran_last_epoch[s] = effective_enable(s);
      locked_last_epoch = '0;

      for (int j = 0; j < PASSES; j++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          slot = PASSES * lane + j;
          if (ran_last_epoch[slot])
            pass_slot(lane, j, parity);
        end
        for (int lane = 0; lane < LANES; lane++) begin
          slot = PASSES * lane + j;
          if (ran_last_epoch[slot])
            process(lane, j, parity);
        end
      end
      epoch_count++;
      irq_status[0] = 1;
    endfunction

    // A primary loads copy p and writes copy 1 - p, a secondary its own record
    function void pass_slot(int lane, int j, int parity);
      int g;
      bit secondary;
      record_t own;
      record_t primary;
      record_t next;
      result_t result;
      int sign_a;
      int sign_b;

      g = j / 10;
      secondary = (j % 10) != 0;
      own = read_record(lane, j, secondary ? 0 : parity);
      primary = read_record(lane, 10 * g, parity);
      lane_pass(own, secondary, primary, primary_sa[lane][g], primary_sb[lane][g], result, next, sign_a, sign_b);
      write_record(lane, j, secondary ? 0 : 1 - parity, next);
      primary_sa[lane][g] = secondary ? primary_sa[lane][g] : sign_a;
      primary_sb[lane][g] = secondary ? primary_sb[lane][g] : sign_b;
      last_result[PASSES * lane + j] = result;
      collect(lane, PASSES * lane + j, result);
    endfunction

    function void collect(int lane, int slot, result_t result);
      int late_i;
      int late_q;
      correlation_word[slot] = {16'(sat16(result[3])), 16'(sat16(result[2])),
                                16'(sat16(result[1])), 16'(sat16(result[0]))};
      correlation_known[slot] = 1;
      late_i = sat16(result[4]);
      late_q = sat16(result[5]);
      loop_word[slot] = {loop_word[slot][63:32], late_q[15:0], late_i[15:0]};
      correlation_word[LAST_PASS_WORDS + 2 * lane] = {result[7], result[6]};
      correlation_word[LAST_PASS_WORDS + 2 * lane + 1] = {result[9], result[8]};
      correlation_known[LAST_PASS_WORDS + 2 * lane] = 1;
      correlation_known[LAST_PASS_WORDS + 2 * lane + 1] = 1;
    endfunction

    function void process(int lane, int j, int parity);
      int slot;
      int primary_slot;
      bit primary;
      int early_i;
      int early_q;
      int prompt_i;
      int prompt_q;
      int late_i;
      int late_q;
      int mag;
      int count;
      bit locked;
      int carrier_error;
      int code_error;
      int early_mag;
      int late_mag;
      int phase_add;
      int rate;
      int rate_new;
      int code_new;
      int primary_rate;
      int programmed;
      int measured;
      int difference;
      int integral;
      longint integral_limit;
      int estimate;
      int target;
      bit [10:0] amplitude;
      bit [10:0] step;

      slot = PASSES * lane + j;
      primary_slot = PASSES * lane + 10 * (j / 10);
      primary = (j % 10) == 0;
      early_i = int'($signed(correlation_word[slot][15:0]));
      early_q = int'($signed(correlation_word[slot][31:16]));
      prompt_i = int'($signed(correlation_word[slot][47:32]));
      prompt_q = int'($signed(correlation_word[slot][63:48]));
      late_i = int'($signed(loop_word[slot][15:0]));
      late_q = int'($signed(loop_word[slot][31:16]));

      // Lock detector
      mag = magnitude(prompt_i) + magnitude(prompt_q);
      count = int'(loop_word[slot][63:56]);
      if (mag > lock_threshold)
        count = count < 255 ? count + 1 : 255;
      else
        count = 0;
      locked = count >= lock_epochs;
      locked_last_epoch[slot] = locked;

      // Discriminators
      carrier_error = saturate(longint'(prompt_q * 4096 / (prompt_i > 1 ? prompt_i : 1)), -4096, 4096);
      early_mag = magnitude(early_i) + magnitude(early_q);
      late_mag = magnitude(late_i) + magnitude(late_q);
      code_error = (early_mag + late_mag) == 0 ? 0 : (early_mag - late_mag) * 4096 / (early_mag + late_mag);

      rate = int'(last_result[slot][6]);
      if (primary || locked) begin
        phase_add = (carrier_error <<< 18) >>> gain_kp;
        rate_new = saturate(longint'(rate) + longint'((carrier_error <<< 12) >>> gain_kf), -(1 << 23), (1 << 23) - 1);
        integral_limit = 64'sd1 <<< (gain_kc > 27 ? 29 : gain_kc + 2);
        integral = saturate(longint'($signed(loop_word[INTEGRAL_BASE + slot][29:0])) + 4 * longint'(code_error),
                            -integral_limit, integral_limit - 1);
        code_new = saturate(longint'(NOMINAL_CODE_RATE) + longint'(aid(rate_new))
                            + longint'((code_error <<< 8) >>> gain_kc) + longint'(integral >>> gain_kc), 0, (1 << 20) - 1);
      end else begin
        phase_add = 0;
        integral = 0;
        rate_new = int'($signed(loop_word[primary_slot][55:32]));
        programmed = int'(last_result[slot][9]);
        measured = int'(last_result[slot][8]);
        difference = programmed - measured;
        code_new = saturate(longint'(NOMINAL_CODE_RATE) + longint'(aid(rate_new))
                            + longint'(difference >>> gain_ko), 0, (1 << 20) - 1);
      end
      loop_word[slot][63:56] = 8'(count);
      loop_word[slot][55:32] = 24'(rate_new);
      loop_known[slot] = 1;
      loop_word[INTEGRAL_BASE + slot][31:0] = 32'(integral);
      loop_known[INTEGRAL_BASE + slot] = 1;

      // Spoof comparison against the primary's new rate
      if (!primary && locked) begin
        primary_rate = int'($signed(loop_word[primary_slot][55:32]));
        if (longint'(magnitude(rate_new - primary_rate)) > longint'(spoof_threshold)) begin
          if (!spoof_flag[slot])
            irq_status[1] = 1;
          spoof_flag[slot] = 1;
        end
      end

      // Updates on the record that the next pass loads
      target = primary ? record_word(j, 1 - parity, 0) : record_word(j, 0, 0);
      context_word[lane][target][63:32] += 32'(phase_add);
      context_word[lane][target][31:0] = 32'(rate_new);
      context_word[lane][target + 1][31:0] = 32'(code_new);

      // Half a smoothing step on the operand makes the partition's shift round to nearest
      if (primary) begin
        estimate = amplitude_estimate(prompt_i) + (amp_shift > 0 ? 1 << (amp_shift - 1) : 0);
        estimate = estimate > 1023 ? 1023 : estimate;
        amplitude = {1'b0, context_word[lane][target + 2][9:0]};
        step = 11'(estimate) - amplitude;
        amplitude = amplitude + 11'($signed(step) >>> amp_shift);
        context_word[lane][target + 2][9:0] = amplitude[9:0];
      end
    endfunction
  endclass

endpackage
