// Self-checking top-level testbench of Valerian-VPT
`timescale 1ns / 1ps

module vpt_tb;
  import vpt_model_pkg::*;

  // Register map
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_CTRL = 16'h0004;
  localparam bit [15:0] REG_STATUS = 16'h0008;
  localparam bit [15:0] REG_EPOCH_COUNT = 16'h000C;
  localparam bit [15:0] REG_OVERRUN_COUNT = 16'h0010;
  localparam bit [15:0] REG_EPOCH_CYCLES = 16'h0014;
  localparam bit [15:0] REG_STREAM_BASE = 16'h0018;
  localparam bit [15:0] REG_STREAM_WORDS = 16'h001C;
  localparam bit [15:0] REG_LOOP_GAINS = 16'h0020;
  localparam bit [15:0] REG_AMP_SHIFT = 16'h0024;
  localparam bit [15:0] REG_LOCK_THRESHOLD = 16'h0028;
  localparam bit [15:0] REG_LOCK_EPOCHS = 16'h002C;
  localparam bit [15:0] REG_SPOOF_THRESHOLD = 16'h0030;
  localparam bit [15:0] REG_IRQ_STATUS = 16'h0040;
  localparam bit [15:0] REG_IRQ_ENABLE = 16'h0044;
  localparam bit [15:0] REG_SLOT_ENABLE = 16'h0100;
  localparam bit [15:0] REG_SPOOF_FLAG = 16'h0200;
  localparam bit [31:0] ID_VALUE = 32'h5650_5401;

  localparam real SAMPLE_PERIOD = 97.75;
  localparam real HCLK_PERIOD = 16.67;
  localparam real RESET_MINIMUM = 400.0;
  localparam int RING_WORDS = 3072;
  localparam int TRANSFER_LIMIT = 4000;
  localparam int EPOCH_CYCLE_LIMIT = 115000;
  localparam int ENABLE_WORDS = (SLOTS + 31) / 32;

  typedef enum int {RESPONSE_OKAY, RESPONSE_ERROR, RESPONSE_CUT} response_t;

  // Clocks and resets
  real core_period = 8.70;
  logic core_clk = 0;
  logic sample_clk = 0;
  logic hclk = 0;
  logic core_rst_n = 1;
  logic sample_rst_n = 0;
  logic hresetn = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #1.3;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #2.1;
    forever #(SAMPLE_PERIOD / 2.0) sample_clk = ~sample_clk;
  end

  initial begin
    #0.7;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Design under test
  logic [1:0] sample_i = 0;
  logic [1:0] sample_q = 0;
  logic hsel = 0;
  logic [15:0] haddr = 0;
  logic [1:0] htrans = 0;
  logic hwrite = 0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = 0;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic irq_epoch;
  logic irq_spoof;
  logic [19:0] scan_out;

  assign hready = hreadyout;

  vpt_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sample_clk(sample_clk),
    .sample_rst_n(sample_rst_n),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .hclk(hclk),
    .hresetn(hresetn),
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
    .irq_epoch(irq_epoch),
    .irq_spoof(irq_spoof),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // Run state
  string test_name;
  int seed = 1;
  real watchdog_ns = 12.0e6;
  vpt_stream stream;
  vpt_model model;

  // Failure report
  function automatic void fail(string message);
    vpt_checker::fail($realtime, message);
  endfunction

  function automatic void check_value(string what, bit [63:0] expected, bit [63:0] seen);
    vpt_checker::check_value($realtime, what, expected, seen);
  endfunction

  task automatic finish_bench();
    $display("checks failed: %0d", vpt_checker::failures);
    if (vpt_checker::failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #1;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running", test_name));
    finish_bench();
  end

  // Sample source: codes change on the falling edge and are captured on the rising one
  longint next_sample = 0;
  real first_capture = -1.0;

  always @(negedge sample_clk) begin
    byte unsigned codes;
    codes = stream.present(next_sample);
    sample_i <= codes[1:0];
    sample_q <= codes[3:2];
    if (next_sample == 0)
      first_capture = $realtime + SAMPLE_PERIOD / 2.0;
    next_sample <= next_sample + 1;
  end

  function automatic real capture_time(longint t);
    return first_capture + real'(t) * SAMPLE_PERIOD;
  endfunction

  // Core clock edges, for resets placed against them
  real last_core_rise = 0.0;
  always @(posedge core_clk)
    last_core_rise = $realtime;

  // Interrupt pin history since the bring-up released the core reset
  int irq_epoch_rises = 0;
  int irq_spoof_rises = 0;
  always @(posedge irq_epoch)
    irq_epoch_rises++;
  always @(posedge irq_spoof)
    irq_spoof_rises++;

  // Four-state outputs once each domain is out of reset; each pin is reported once
  bit [4:0] unknown_seen = 0;
  int core_cycles_since_reset = 0;

  function automatic void check_known(int pin, string name, logic value);
    if ($isunknown(value) && !unknown_seen[pin]) begin
      unknown_seen[pin] = 1;
      fail($sformatf("%s unknown", name));
    end
  endfunction

  always @(posedge hclk) begin
    if (hresetn === 1'b1) begin
      check_known(0, "hreadyout", hreadyout);
      check_known(1, "hresp", hresp);
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1)
      core_cycles_since_reset = 0;
    else
      core_cycles_since_reset++;
    if (core_cycles_since_reset > 3) begin
      check_known(2, "irq_epoch", irq_epoch);
      check_known(3, "irq_spoof", irq_spoof);
    end
    if (scan_out !== 20'd0)
      check_known(4, "scan_out tied low", 1'bx);
  end

  // AHB-Lite master

  real last_tick = -1.0;

  task automatic bus_tick();
    @(posedge hclk);
    #1;
    last_tick = $realtime;
  endtask

  task automatic bus_align();
    if ($realtime != last_tick)
      bus_tick();
  endtask

  task automatic bus_idle();
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    haddr = 0;
  endtask

  // One process drives every transfer, so that the tasks asking for one stay small
  bit agent_busy = 0;
  bit agent_write;
  bit [15:0] agent_address;
  bit [31:0] agent_data;
  bit [2:0] agent_size;
  bit [1:0] agent_transfer;
  bit agent_select;
  bit [31:0] agent_read_data;
  response_t agent_response;
  int agent_cycles;

  initial begin
    forever begin
      wait (agent_busy);
      drive_transfer();
      agent_busy = 0;
    end
  end

  // Address phase now, pipelined behind the previous transfer; ends in the cycle its data phase ends
  task automatic drive_transfer();
    int waited;
    bit error_first;
    bus_align();
    agent_read_data = 0;
    agent_response = RESPONSE_CUT;
    agent_cycles = 0;
    if (hresetn !== 1'b1)
      return;
    hsel = agent_select;
    htrans = agent_transfer;
    haddr = agent_address;
    hwrite = agent_write;
    hsize = agent_size;
    bus_tick();
    bus_idle();
    hwdata = agent_data;
    waited = 0;
    error_first = 0;
    forever begin
      agent_cycles = waited + 1;
      if (hresetn !== 1'b1)
        return;
      if (hreadyout === 1'b1) begin
        if (hresp === 1'b1 && !error_first)
          fail($sformatf("one-cycle ERROR at 0x%04h", agent_address));
        if (hresp !== 1'b1 && error_first)
          fail($sformatf("ERROR first cycle ended with OKAY at 0x%04h", agent_address));
        agent_response = hresp === 1'b1 ? RESPONSE_ERROR : RESPONSE_OKAY;
        agent_read_data = hrdata;
        if (agent_response == RESPONSE_OKAY && !agent_write && $isunknown(hrdata))
          fail($sformatf("read data unknown at 0x%04h", agent_address));
        return;
      end
      if (error_first)
        fail($sformatf("ERROR response longer than two cycles at 0x%04h", agent_address));
      error_first = hresp === 1'b1;
      waited++;
      if (waited > TRANSFER_LIMIT) begin
        fail($sformatf("transfer at 0x%04h still waiting after %0d hclk cycles", agent_address, waited));
        finish_bench();
      end
      bus_tick();
    end
  endtask

  task automatic ahb_transfer(input bit write, input bit [15:0] address, input bit [31:0] data,
                              output bit [31:0] read_data, output response_t response,
                              input bit [2:0] size = 3'b010, input bit [1:0] transfer = 2'b10,
                              input bit select = 1'b1);
    agent_write = write;
    agent_address = address;
    agent_data = data;
    agent_size = size;
    agent_transfer = transfer;
    agent_select = select;
    agent_busy = 1;
    wait (!agent_busy);
    read_data = agent_read_data;
    response = agent_response;
  endtask

  // Transfer that also returns its data-phase length in hclk cycles
  task automatic timed_transfer(input bit write, input bit [15:0] address, input bit [31:0] data,
                                output bit [31:0] read_data, output response_t response, output int cycles);
    ahb_transfer(write, address, data, read_data, response);
    cycles = agent_cycles;
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] data);
    bit [31:0] unused;
    response_t response;
    ahb_transfer(1, address, data, unused, response);
    if (response != RESPONSE_OKAY)
      fail($sformatf("write 0x%08h to 0x%04h answered %s", data, address, response.name()));
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] data);
    response_t response;
    ahb_transfer(0, address, 0, data, response);
    if (response != RESPONSE_OKAY)
      fail($sformatf("read of 0x%04h answered %s", address, response.name()));
  endtask

  task automatic expect_register(string name, bit [15:0] address, bit [31:0] expected);
    bit [31:0] seen;
    reg_read(address, seen);
    check_value($sformatf("%s (0x%04h)", name, address), expected, seen);
  endtask

  // Windows
  function automatic bit [15:0] context_address(int lane, int word, int half);
    return 16'h4000 | 16'(lane << 11) | 16'(word << 3) | 16'(half << 2);
  endfunction

  function automatic bit [15:0] loop_address(int bank, int word, int half);
    return 16'h2000 | 16'(bank << 12) | 16'(word << 3) | 16'(half << 2);
  endfunction

  function automatic bit [15:0] ring_address(int address);
    return 16'h8000 | 16'(address << 2);
  endfunction

  task automatic write_word(bit [15:0] address, bit [63:0] value);
    reg_write(address, value[31:0]);
    reg_write(address | 16'h4, value[63:32]);
  endtask

  task automatic read_word(bit [15:0] address, output bit [63:0] value);
    bit [31:0] low;
    bit [31:0] high;
    reg_read(address, low);
    reg_read(address | 16'h4, high);
    value = {high, low};
  endtask

  task automatic write_context(int lane, int word, bit [63:0] value);
    write_word(context_address(lane, word, 0), value);
    model.context_word[lane][word] = value;
    model.context_known[lane][word] = 1;
  endtask

  task automatic write_loop(int bank, int word, bit [63:0] value);
    write_word(loop_address(bank, word, 0), value);
    if (bank == 0) begin
      model.correlation_word[word] = value;
      model.correlation_known[word] = 1;
    end else begin
      model.loop_word[word] = value;
      model.loop_known[word] = 1;
    end
  endtask

  task automatic write_slot_enables();
    for (int n = 0; n < ENABLE_WORDS; n++)
      reg_write(REG_SLOT_ENABLE + 16'(4 * n), model.slot_enable[32 * n +: 32]);
  endtask

  task automatic write_loop_settings();
    reg_write(REG_LOOP_GAINS, {3'd0, 5'(model.gain_ko), 3'd0, 5'(model.gain_kc), 3'd0, 5'(model.gain_kf),
                               3'd0, 5'(model.gain_kp)});
    reg_write(REG_AMP_SHIFT, 32'(model.amp_shift));
    reg_write(REG_LOCK_THRESHOLD, 32'(model.lock_threshold));
    reg_write(REG_LOCK_EPOCHS, 32'(model.lock_epochs));
    reg_write(REG_SPOOF_THRESHOLD, 32'(model.spoof_threshold));
  endtask

  // Resets and bring-up

  longint release_sample = 0;

  task automatic wait_ns(real delay);
    #(delay);
  endtask

  // Sample index of the first sample captured after both FIFO sides are out of reset
  task automatic note_stream_release();
    release_sample = next_sample;
  endtask

  task automatic bring_up();
    bus_idle();
    core_rst_n = 0;
    sample_rst_n = 0;
    hresetn = 0;
    wait_ns(600.0);
    bus_tick();
    hresetn = 1;
    wait_ns(13.0);
    sample_rst_n = 1;
    wait_ns(29.0);
    core_rst_n = 1;
    irq_epoch_rises = 0;
    irq_spoof_rises = 0;
    release_edge = $realtime;
    note_stream_release();
    wait_core_ready_after(release_edge);
  endtask

  // The core reset starts released and falls once its synchronizer holds 1, so that the synchronized reset
  // falls in every start state. From a two-state start whose synchronizer output is 0, a reset that is low
  // from time zero never falls, and flops whose clock gate is off throughout reset keep their start values
  // in simulation, while the cells clear on the reset level.
  task automatic power_up();
    repeat (2) @(posedge core_clk);
    #1;
    core_rst_n = 0;
  endtask

  // Stream alignment and ring scoreboard

  task automatic bring_up_stream(output bit found);
    bring_up();
    find_stream_start(1, found);
  endtask

  longint stream_origin = -1;
  int stream_base = 0;

  // Find which presented sample became stream sample 0
  task automatic find_stream_start(input bit expect_zero_base, output bit found);
    bit [31:0] words;
    bit [31:0] base;
    bit [31:0] first;
    bit [31:0] second;
    int hits;
    real start;
    found = 0;
    start = $realtime;
    do begin
      reg_read(REG_STREAM_WORDS, words);
      if ($realtime - start > 20000.0) begin
        fail("stream did not start within 20 us");
        return;
      end
    end while (words < 2);
    reg_read(REG_STREAM_BASE, base);
    if (base > 32'(RING_WORDS - 1))
      fail($sformatf("STREAM_BASE out of range: %0d", base));
    if (expect_zero_base)
      check_value("STREAM_BASE after core reset", 0, base);
    stream_base = int'(base % RING_WORDS);
    reg_read(ring_address(stream_base), first);
    reg_read(ring_address((stream_base + 1) % RING_WORDS), second);
    hits = 0;
    for (longint t = (release_sample > 64 ? release_sample - 64 : 0); t + 16 <= next_sample; t++) begin
      if (stream.word_at(t) == first && stream.word_at(t + 8) == second) begin
        hits++;
        stream_origin = t;
      end
    end
    if (hits != 1) begin
      fail($sformatf("stream sample 0 found %0d times among presented samples (ring word 0x%08h)", hits, first));
      return;
    end
    if (stream_origin < release_sample)
      fail($sformatf("stream sample 0 is presented sample %0d, before the reset release at sample %0d",
                     stream_origin, release_sample));
    found = 1;
  endtask

  // Ring words from stream word `from` on must hold consecutive presented samples
  task automatic check_ring_words(int from, int count);
    bit [31:0] seen;
    bit [31:0] words;
    do
      reg_read(REG_STREAM_WORDS, words);
    while (words < 32'(from + count));
    for (int w = from; w < from + count; w++) begin
      reg_read(ring_address((stream_base + w) % RING_WORDS), seen);
      check_value($sformatf("ring word %0d of the stream", w), stream.word_at(stream_origin + 8 * w), seen);
    end
  endtask

  // Presented sample of stream epoch e's sample n
  function automatic longint epoch_sample(int e, int n);
    return stream_origin + 64'(SAMPLES_PER_EPOCH) * e + n;
  endfunction

  // Time at which stream epoch e's last word is captured
  function automatic real epoch_complete_time(int e);
    longint last_word;
    last_word = (64'(SAMPLES_PER_EPOCH) * e + SAMPLES_PER_EPOCH - 1) / 8;
    return capture_time(stream_origin + 8 * last_word + 7);
  endfunction

  // Slot plan: signals, records and what each slot should see

  int slot_prn[SLOTS];
  bit [SLOTS-1:0] slot_quiet;
  bit [SLOTS-1:0] slot_peak;
  bit [SLOTS-1:0] slot_spoofer;
  vpt_signal lane_signal[LANES][GROUPS];

  localparam int OFFSETS[10] = '{0, -512, -384, -256, -128, 128, 256, 384, 512, 192};

  function automatic bit [31:0] carrier_rate_of(real doppler_hz);
    return 32'($rtoi(doppler_hz / 10.23e6 * 4294967296.0));
  endfunction

  function automatic int unsigned code_rate_of(real doppler_hz);
    return int'(419430.4 * (1.0 + doppler_hz / 1575.42e6) + 0.5);
  endfunction

  // Constructor arguments are plain variables: the simulator dropped function results passed there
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

  // Primary amplitude that the lane measures for a signal over stream epoch e, in 1/64 sample units
  function automatic bit [9:0] measured_amplitude(record_t r, int e);
    result_t result;
    model.load_epoch(stream, epoch_sample(e, 0));
    result = model.single_pass(r, 0, r, 1, 1);
    return 10'(amplitude_estimate(sat16(result[2])));
  endfunction

  // Records of signal group g on a lane, aligned to the signal at stream epoch e
  function automatic void plan_group(int lane, int g, vpt_signal signal, int e, bit invert, bit [9:0] amplitude);
    longint t;
    longint phase;
    longint secondary_phase;
    bit [9:0] g1;
    bit [9:0] g2;
    record_t r;
    int slot;
    t = epoch_sample(e, 0);
    phase = signal.code_at(t);
    for (int k = 0; k < 10; k++) begin
      slot = PASSES * lane + 10 * g + k;
      secondary_phase = (phase + (longint'(OFFSETS[k]) << 14) + CODE_MODULUS) % CODE_MODULUS;
      stream.generator_states(signal.prn, int'(secondary_phase >> 22), g1, g2);
      r = make_record(signal.carrier_at(t) + (invert ? 32'h8000_0000 : 32'h0), signal.carrier_rate, secondary_phase,
                      signal.code_rate, k == 0 ? amplitude : 10'd0, g1, g2, 16'(OFFSETS[k]));
      model.write_record(lane, 10 * g + k, 0, r);
      if (k == 0)
        model.write_record(lane, 10 * g, 1, r);
      slot_prn[slot] = signal.prn;
      slot_quiet[slot] = k != 0 && signal.amplitude >= 0.5;
    end
    lane_signal[lane][g] = signal;
  endfunction

  // Copy a lane's planned records into its context SRAM
  task automatic upload_lane(int lane);
    for (int w = 0; w < 256; w++)
      if (model.context_known[lane][w])
        write_context(lane, w, model.context_word[lane][w]);
  endtask

  // A slot's loop word and code loop integral, cleared before the slot is enabled
  task automatic clear_loop_words(int slot);
    write_loop(1, slot, 0);
    write_loop(1, INTEGRAL_BASE + slot, 0);
  endtask

  task automatic upload_loop_words(int lane);
    for (int j = 0; j < PASSES; j++)
      clear_loop_words(PASSES * lane + j);
  endtask

  // Read-back against the model

  // Chip index in range and G1/G2 states that give the chip before it
  function automatic void check_code_state(int lane, int word, bit [63:0] w1, bit [63:0] w2, int prn);
    int chip;
    bit [9:0] g1;
    bit [9:0] g2;
    chip = int'(w1[63:54]);
    if (chip > 1022) begin
      fail($sformatf("lane %0d word %0d chip index %0d out of range", lane, word, chip));
      return;
    end
    if (prn == 0)
      return;
    stream.generator_states(prn, chip, g1, g2);
    if (w2[19:10] != g1 || w2[29:20] != g2)
      fail($sformatf("lane %0d word %0d G1/G2 0x%03h/0x%03h do not give chip %0d of PRN %0d (0x%03h/0x%03h)",
                     lane, word, w2[19:10], w2[29:20], chip, prn, g1, g2));
  endfunction

  task automatic compare_lane(int lane);
    bit [63:0] seen[256];
    int slot;
    for (int w = 0; w < 256; w++) begin
      if (!model.context_known[lane][w])
        continue;
      read_word(context_address(lane, w, 0), seen[w]);
      check_value($sformatf("lane %0d context word %0d", lane, w), model.context_word[lane][w], seen[w]);
    end
    for (int j = 0; j < PASSES; j++) begin
      for (int copy = 0; copy < (j % 10 == 0 ? 2 : 1); copy++) begin
        slot = PASSES * lane + j;
        if (model.context_known[lane][record_word(j, copy, 1)] && slot_prn[slot] != 0)
          check_code_state(lane, record_word(j, copy, 1), seen[record_word(j, copy, 1)],
                           seen[record_word(j, copy, 2)], slot_prn[slot]);
      end
    end
  endtask

  task automatic compare_loop_banks(int lane);
    bit [63:0] seen;
    int s;
    for (int j = 0; j < PASSES; j++) begin
      s = PASSES * lane + j;
      if (model.correlation_known[s]) begin
        read_word(loop_address(0, s, 0), seen);
        check_value($sformatf("correlation word %0d", s), model.correlation_word[s], seen);
      end
      if (model.loop_known[s]) begin
        read_word(loop_address(1, s, 0), seen);
        check_value($sformatf("loop word %0d", s), model.loop_word[s], seen);
      end
      if (model.loop_known[INTEGRAL_BASE + s]) begin
        read_word(loop_address(1, INTEGRAL_BASE + s, 0), seen);
        check_value($sformatf("loop word %0d", INTEGRAL_BASE + s), model.loop_word[INTEGRAL_BASE + s], seen);
      end
    end
    for (int w = LAST_PASS_WORDS + 2 * lane; w < LAST_PASS_WORDS + 2 * lane + 2; w++) begin
      if (model.correlation_known[w]) begin
        read_word(loop_address(0, w, 0), seen);
        check_value($sformatf("correlation word %0d", w), model.correlation_word[w], seen);
      end
    end
  endtask

  task automatic compare_flags();
    for (int n = 0; n < ENABLE_WORDS; n++)
      expect_register($sformatf("SPOOF_FLAG[%0d]", n), REG_SPOOF_FLAG + 16'(4 * n), model.spoof_flag[32 * n +: 32]);
  endtask

  task automatic compare_all();
    for (int lane = 0; lane < LANES; lane++) begin
      compare_lane(lane);
      compare_loop_banks(lane);
    end
    compare_flags();
  endtask

  // Epoch control

  int last_processed = -1;
  int expected_overruns = 0;
  int epoch_cycles = 0;
  bit [SLOTS-1:0] started_enables;

  // Next stream epoch to complete; a guard band keeps RUN writes clear of completions
  task automatic next_to_complete(output int next);
    next = 0;
    while (epoch_complete_time(next) + 1000.0 < $realtime)
      next++;
    if ($realtime > epoch_complete_time(next) - 3000.0) begin
      wait_ns(epoch_complete_time(next) + 1500.0 - $realtime);
      next++;
    end
  endtask

  // Set RUN with the sequencer idle; epochs complete before it were dropped, so it takes the next one
  task automatic start_epoch(output int stream_epoch);
    next_to_complete(stream_epoch);
    reg_write(REG_CTRL, 1);
    started_enables = model.slot_enable;
    last_processed = stream_epoch;
  endtask

  // Wait for the epoch-done interrupt, then clear it
  task automatic wait_epoch_done(int stream_epoch);
    real deadline;
    bit [31:0] value;
    deadline = epoch_complete_time(stream_epoch) > $realtime ? epoch_complete_time(stream_epoch) : $realtime;
    deadline += 1.2 * real'(EPOCH_CYCLE_LIMIT) * core_period;
    while (irq_epoch !== 1'b1) begin
      @(posedge core_clk);
      if ($realtime > deadline) begin
        fail("no epoch-done interrupt in time");
        finish_bench();
      end
    end
    reg_read(REG_IRQ_STATUS, value);
    if (value[0] !== 1'b1)
      fail("IRQ_STATUS.EPOCH_DONE clear while irq_epoch is high");
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_read(REG_EPOCH_CYCLES, value);
    epoch_cycles = int'(value);
    if (epoch_cycles > EPOCH_CYCLE_LIMIT || epoch_cycles < PASSES * BEATS)
      fail($sformatf("EPOCH_CYCLES %0d outside [%0d, %0d]", epoch_cycles, PASSES * BEATS, EPOCH_CYCLE_LIMIT));
  endtask

  // Run the model over the epoch the design just finished and check the counters
  task automatic model_epoch(int stream_epoch);
    bit [SLOTS-1:0] enables;
    enables = model.slot_enable;
    model.slot_enable = started_enables;
    model.run_epoch(stream, epoch_sample(stream_epoch, 0));
    model.slot_enable = enables;
    model.irq_status[0] = 0;
    expect_register("EPOCH_COUNT", REG_EPOCH_COUNT, 32'(model.epoch_count));
    expect_register("OVERRUN_COUNT", REG_OVERRUN_COUNT, 32'(expected_overruns));
  endtask

  // Physical expectations on the model's results

  int quiet_limit = 400;

  function automatic real real_magnitude(real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic int prompt_magnitude(int slot);
    return magnitude(sat16(model.last_result[slot][2])) + magnitude(sat16(model.last_result[slot][3]));
  endfunction

  // Secondaries with no second peak must see the primary removed
  function automatic void check_quiet_secondaries();
    for (int s = 0; s < SLOTS; s++)
      if (model.ran_last_epoch[s] && slot_quiet[s] && prompt_magnitude(s) > quiet_limit)
        fail($sformatf("secondary %0d collects prompt magnitude %0d above the noise limit %0d",
                       s, prompt_magnitude(s), quiet_limit));
  endfunction

  function automatic void check_peak_secondaries();
    for (int s = 0; s < SLOTS; s++)
      if (model.ran_last_epoch[s] && slot_peak[s] && !model.locked_last_epoch[s])
        fail($sformatf("secondary %0d on a second peak is not locked (prompt magnitude %0d)", s, prompt_magnitude(s)));
  endfunction

  // Spread of the prompt magnitude over secondaries without a second peak
  function automatic void report_quiet_secondaries();
    int count;
    int sum;
    int largest;
    int primary_smallest;
    count = 0;
    sum = 0;
    largest = 0;
    primary_smallest = 1 << 30;
    for (int s = 0; s < SLOTS; s++) begin
      if (!model.ran_last_epoch[s])
        continue;
      if (s % 10 == 0 && prompt_magnitude(s) < primary_smallest)
        primary_smallest = prompt_magnitude(s);
      if (slot_quiet[s]) begin
        count++;
        sum += prompt_magnitude(s);
        largest = prompt_magnitude(s) > largest ? prompt_magnitude(s) : largest;
      end
    end
    if (count > 0)
      $display("epoch %0d: %0d secondaries without a peak, prompt magnitude mean %0d largest %0d; smallest primary %0d",
               model.epoch_count, count, sum / count, largest, primary_smallest);
  endfunction

  // Every secondary stays within two chips of its primary
  function automatic void check_offsets();
    int offset;
    for (int s = 0; s < SLOTS; s++) begin
      if (!model.ran_last_epoch[s] || s % 10 == 0)
        continue;
      offset = int'(model.last_result[s][8]);
      if (offset > (9 << 21) || offset < -(9 << 21))
        fail($sformatf("secondary %0d measured offset %0.3f chips", s, real'(offset) / 4194304.0));
    end
  endfunction

  // Pieces shared by the tests

  real reset_edge = 1.0e30;
  real release_edge = 1.0e30;

  function automatic real core_ready_bound();
    return 2.0 * core_period + 3.0 * HCLK_PERIOD + HCLK_PERIOD;
  endfunction

  // Poll until transfers are answered; none may fail once the core-ready flag must be back
  task automatic wait_core_ready_after(real released);
    bit [31:0] value;
    response_t response;
    real start;
    forever begin
      bus_align();
      start = $realtime;
      ahb_transfer(0, REG_ID, 0, value, response);
      if (response == RESPONSE_OKAY) begin
        check_value("ID, first answered read after core reset", ID_VALUE, value);
        return;
      end
      if (start > released + core_ready_bound())
        fail($sformatf("ERROR for a transfer started %0.1f ns after core_rst_n rose", start - released));
      if ($realtime - released > 5000.0) begin
        fail("core-ready flag not back 5 us after core_rst_n rose");
        return;
      end
    end
  endtask

  int core_resets_done = 0;
  int host_resets_done = 0;

  task automatic pulse_core_reset(real length);
    core_rst_n = 0;
    reset_edge = $realtime;
    wait_ns(length);
    core_rst_n = 1;
    release_edge = $realtime;
    note_stream_release();
    core_resets_done++;
  endtask

  task automatic pulse_sample_reset(real length);
    sample_rst_n = 0;
    reset_edge = $realtime;
    wait_ns(length);
    sample_rst_n = 1;
    release_edge = $realtime;
    note_stream_release();
  endtask

  // hresetn falls at any time and rises at the first hclk edge after the minimum length
  task automatic pulse_host_reset(real length);
    hresetn = 0;
    bus_idle();
    wait_ns(length);
    bus_tick();
    hresetn = 1;
    host_resets_done++;
  endtask

  task automatic check_irq_pins();
    bit [31:0] status;
    bit [31:0] enable;
    reg_read(REG_IRQ_STATUS, status);
    reg_read(REG_IRQ_ENABLE, enable);
    wait_ns(6.0 * core_period);
    check_value("irq_epoch pin", status[0] & enable[0], irq_epoch);
    check_value("irq_spoof pin", status[1] & enable[1], irq_spoof);
  endtask

  // Loop settings of the tracking runs
  task automatic program_loops(int lock_epochs, int lock_threshold, int gain_kf, int spoof_threshold);
    model.set_loop_gains({3'd0, 5'd14, 3'd0, 5'd17, 3'd0, 5'(gain_kf), 3'd0, 5'd2});
    model.amp_shift = 2;
    model.lock_threshold = lock_threshold;
    model.lock_epochs = lock_epochs;
    model.spoof_threshold = spoof_threshold;
    write_loop_settings();
    reg_write(REG_IRQ_ENABLE, 32'h3);
  endtask

  function automatic vpt_signal tracking_signal(int prn, real amplitude);
    vpt_signal signal;
    signal = add_signal(prn, amplitude, real'($urandom % 6001) - 3000.0);
    signal.data_mode = 1;
    signal.data_seed = $urandom;
    signal.data_phase = $urandom % 20;
    return signal;
  endfunction

  // Primary amplitude as its own pass measures it, written to both copies
  function automatic void calibrate_primary(int lane, int g, int e);
    record_t r;
    r = model.read_record(lane, 10 * g, 0);
    r.w2[9:0] = measured_amplitude(r, e);
    model.write_record(lane, 10 * g, 0, r);
    model.write_record(lane, 10 * g, 1, r);
  endfunction

  // A secondary that follows a second peak with its own carrier
  function automatic void plan_peak_slot(int slot, vpt_signal signal, int e);
    longint t;
    longint phase;
    bit [9:0] g1;
    bit [9:0] g2;
    record_t r;
    t = epoch_sample(e, 0);
    phase = signal.code_at(t);
    stream.generator_states(signal.prn, int'(phase >> 22), g1, g2);
    r = make_record(signal.carrier_at(t), signal.carrier_rate, phase, signal.code_rate, 10'd0, g1, g2,
                    16'(OFFSETS[slot % 10]));
    model.write_record(slot / PASSES, slot % PASSES, 0, r);
    slot_quiet[slot] = 0;
  endfunction

  // Wait for the sequencer to start; clearing RUN then keeps it from taking a further epoch
  task automatic hold_after_start(int stream_epoch, bit clear_run = 1);
    bit [31:0] status;
    real start;
    start = $realtime;
    do begin
      reg_read(REG_STATUS, status);
      if ($realtime - start > 1.3e6) begin
        fail($sformatf("stream epoch %0d did not start", stream_epoch));
        finish_bench();
      end
    end while (status[0] !== 1'b1);
    if (clear_run)
      reg_write(REG_CTRL, 0);
  endtask

  // Secondaries within 0.75 chip of a second peak are not quiet
  function automatic void mark_near_peak(int lane, int g, int offset);
    for (int k = 1; k < 10; k++)
      if (OFFSETS[k] - offset <= 192 && offset - OFFSETS[k] <= 192)
        slot_quiet[PASSES * lane + 10 * g + k] = 0;
  endfunction

  // Every lane's signals at stream epoch 0, with the lock sign turned on alternate groups
  function automatic void plan_all_groups();
    for (int lane = 0; lane < LANES; lane++)
      for (int g = 0; g < GROUPS; g++) begin
        plan_group(lane, g, lane_signal[lane][g], 0, (lane + g) % 2 == 1, 10'd0);
        calibrate_primary(lane, g, 0);
      end
  endfunction

  // Every slot enabled, with its planned records and cleared loop words
  task automatic upload_all_slots();
    model.slot_enable = '1;
    for (int lane = 0; lane < LANES; lane++) begin
      upload_lane(lane);
      upload_loop_words(lane);
    end
    write_slot_enables();
  endtask

  // Spoofer one chip after its host, 6 dB down and 1 kHz off
  function automatic vpt_signal add_spoofer(vpt_signal host);
    vpt_signal spoofer;
    spoofer = add_signal(host.prn, 0.35, 0.0);
    spoofer.carrier_rate = host.carrier_rate + carrier_rate_of(1000.0);
    spoofer.code_rate = host.code_rate;
    spoofer.code_phase = (host.code_phase + (64'd1 << 22)) % CODE_MODULUS;
    spoofer.data_mode = 1;
    spoofer.data_seed = $urandom;
    return spoofer;
  endfunction

  // Sustained workload: every slot, one spoofer, two epochs

  task automatic test_workload();
    localparam int SPOOFED = 5 * PASSES + 16;
    vpt_signal spoofer;
    bit found;
    int first;
    int second;

    for (int lane = 0; lane < LANES; lane++)
      for (int g = 0; g < GROUPS; g++)
        lane_signal[lane][g] = tracking_signal((GROUPS * lane + g) % 32 + 1, lane == 5 && g == 1 ? 0.7 : 0.5);

    spoofer = add_spoofer(lane_signal[5][1]);

    bring_up_stream(found);
    if (!found)
      return;
    program_loops(1, 400, 10, 40000);
    plan_all_groups();
    plan_peak_slot(SPOOFED, spoofer, 0);
    mark_near_peak(5, 1, 256);
    slot_spoofer[SPOOFED] = 1;
    upload_all_slots();
    check_ring_words(0, 4);

    // Two epochs back to back; RUN is cleared once the second is under way
    start_epoch(first);
    wait_epoch_done(first);
    model_epoch(first);
    report_quiet_secondaries();
    hold_after_start(first + 1);
    second = first + 1;
    last_processed = second;
    wait_epoch_done(second);
    model_epoch(second);
    report_quiet_secondaries();
    check_offsets();
    $display("FIGURE epoch_cycles %0d", epoch_cycles);
    $display("FIGURE pass_cycles %0d", epoch_cycles / PASSES);

    // Spoof detection as the model sees it
    if (!model.spoof_flag[SPOOFED])
      fail($sformatf("spoofer's secondary %0d not flagged by the model", SPOOFED));
    for (int s = 0; s < SLOTS; s++)
      if (model.spoof_flag[s] && !slot_spoofer[s])
        fail($sformatf("slot %0d flagged as spoofed without a spoofer", s));
    if (irq_spoof_rises == 0)
      fail("irq_spoof never rose");
    if (irq_epoch_rises != 2)
      fail($sformatf("irq_epoch rose %0d times in two epochs", irq_epoch_rises));

    compare_all();
    expect_register("IRQ_STATUS", REG_IRQ_STATUS, {30'd0, model.irq_status});
    expect_register("STATUS", REG_STATUS, 0);
    check_irq_pins();

    // Write-one-to-clear of the spoof flag and interrupt
    reg_write(REG_SPOOF_FLAG + 16'(4 * (SPOOFED / 32)), ~(32'h1 << (SPOOFED % 32)) & ~model.spoof_flag[32 * (SPOOFED / 32) +: 32]);
    compare_flags();
    reg_write(REG_SPOOF_FLAG + 16'(4 * (SPOOFED / 32)), 32'h1 << (SPOOFED % 32));
    model.spoof_flag[SPOOFED] = 0;
    compare_flags();
    expect_register("IRQ_STATUS after flag clear", REG_IRQ_STATUS, 32'h2);
    reg_write(REG_IRQ_STATUS, 32'h2);
    expect_register("IRQ_STATUS after clear", REG_IRQ_STATUS, 32'h0);
    check_irq_pins();
    check_value("irq_spoof after clear", 0, irq_spoof);
  endtask

  // SPOOF_FLAG words after an epoch, each against the model
  task automatic read_spoof_flags(int epoch, output bit [SLOTS-1:0] flags);
    bit [31:0] word;
    for (int w = 0; w < ENABLE_WORDS; w++) begin
      reg_read(REG_SPOOF_FLAG + 16'(4 * w), word);
      check_value($sformatf("SPOOF_FLAG[%0d] after epoch %0d", w, epoch), model.spoof_flag[32 * w +: 32], word);
      flags[32 * w +: 32] = word;
    end
  endtask

  function automatic int rate_from_primary(int slot);
    int difference;
    difference = int'($signed(model.loop_word[slot][55:32])) - int'($signed(model.loop_word[slot - slot % 10][55:32]));
    return difference < 0 ? -difference : difference;
  endfunction

  // Long clean run: every slot tracking and no spoofer, for +epochs=N epochs back to back. No spoof flag
  // may rise and every secondary must stay near its programmed offset. The lock settings default to the
  // specified ones (three epochs over a prompt magnitude of 400) and can be set with +lock_epochs=M and
  // +lock_threshold=T. +spoofer adds the workload's spoofer, which the run must then report as a failure.

  task automatic test_long_clean();
    localparam int SPOOFED = 5 * PASSES + 16;
    int epochs = 3;
    int lock_epochs = 3;
    int lock_threshold = 400;
    vpt_signal spoofer;
    bit found;
    int first;
    int last;
    int cycles_largest;
    bit [SLOTS-1:0] flags;
    bit [SLOTS-1:0] flags_seen;
    bit [SLOTS-1:0] flags_before;
    int error;
    int error_largest;
    int locked;
    int locked_total;
    int locks_at[10];
    int prompt_largest;
    int prompt_slot;
    int prompt_epoch;
    int rate_difference;
    int rate_largest;
    int rate_slot;
    int rate_epoch;

    void'($value$plusargs("epochs=%d", epochs));
    void'($value$plusargs("lock_epochs=%d", lock_epochs));
    void'($value$plusargs("lock_threshold=%d", lock_threshold));
    for (int lane = 0; lane < LANES; lane++)
      for (int g = 0; g < GROUPS; g++)
        lane_signal[lane][g] = tracking_signal((GROUPS * lane + g) % 32 + 1, 0.5);
    if ($test$plusargs("spoofer")) begin
      spoofer = add_spoofer(lane_signal[5][1]);
      $display("spoofer added, tracked by slot %0d", SPOOFED);
    end

    bring_up_stream(found);
    if (!found)
      return;
    program_loops(lock_epochs, lock_threshold, 10, 40000);
    $display("lock after %0d epochs over prompt magnitude %0d, spoof threshold %0d", lock_epochs, lock_threshold,
             model.spoof_threshold);
    plan_all_groups();
    if (spoofer != null) begin
      plan_peak_slot(SPOOFED, spoofer, 0);
      mark_near_peak(5, 1, 256);
    end
    upload_all_slots();

    // RUN stays set, so the sequencer takes every epoch as it completes. It is cleared once the last has
    // started; after too many failures that is the next one, so that the model and the design end together.
    flags_seen = 0;
    cycles_largest = 0;
    error_largest = 0;
    locked_total = 0;
    locks_at = '{default: 0};
    prompt_largest = 0;
    prompt_slot = 0;
    prompt_epoch = 0;
    rate_largest = 0;
    rate_slot = 0;
    rate_epoch = 0;
    last = epochs - 1;
    start_epoch(first);
    $display("stream sample 0 is presented sample %0d, and the first epoch run is stream epoch %0d", stream_origin,
             first);
    for (int n = 0; n <= last; n++) begin
      if (n == last)
        hold_after_start(first + n);
      last_processed = first + n;
      wait_epoch_done(first + n);
      model_epoch(first + n);
      cycles_largest = epoch_cycles > cycles_largest ? epoch_cycles : cycles_largest;

      // Spoof flags as the design and the model see them, with what the model held for each new one
      flags_before = flags_seen;
      read_spoof_flags(n + 1, flags);
      flags_seen |= flags;
      for (int s = 0; s < SLOTS; s++) begin
        if (!flags_seen[s] || flags_before[s])
          continue;
        rate_difference = int'($signed(model.loop_word[s][55:32])) - int'($signed(model.loop_word[s - s % 10][55:32]));
        $display("slot %0d flagged after epoch %0d: prompt magnitude %0d, lock count %0d, rate difference %0d", s,
                 n + 1, prompt_magnitude(s), int'(model.loop_word[s][63:56]), rate_difference);
      end
      if (model.spoof_flag != 0 || flags_seen != 0)
        fail($sformatf("spoof flag set in clean operation after epoch %0d: %0d slots", n + 1, $countones(flags_seen)));
      if (irq_spoof_rises != 0)
        fail($sformatf("irq_spoof rose in clean operation by epoch %0d", n + 1));

      // Locked secondaries and the largest secondary prompt, which set how near the lock threshold the noise comes
      locked = 0;
      for (int s = 0; s < SLOTS; s++) begin
        if (!model.ran_last_epoch[s] || s % 10 == 0)
          continue;
        if (model.locked_last_epoch[s]) begin
          locked++;
          locks_at[s % 10]++;
          $display("slot %0d locked after epoch %0d: prompt magnitude %0d", s, n + 1, prompt_magnitude(s));
          if (rate_from_primary(s) > rate_largest) begin
            rate_largest = rate_from_primary(s);
            rate_slot = s;
            rate_epoch = n + 1;
          end
        end
        if (prompt_magnitude(s) > prompt_largest) begin
          prompt_largest = prompt_magnitude(s);
          prompt_slot = s;
          prompt_epoch = n + 1;
        end
      end
      locked_total += locked;

      // Offset of each secondary from its primary against its programmed offset, in 1/4096 chip. Half a
      // chip is the bound, since beyond it the programmed position leaves the span from early to late.
      for (int s = 0; s < SLOTS; s++) begin
        if (!model.ran_last_epoch[s] || s % 10 == 0)
          continue;
        error = (int'(model.last_result[s][8]) - int'(model.last_result[s][9])) >>> 10;
        error = error < 0 ? -error : error;
        if (error > 2048)
          fail($sformatf("secondary %0d is %0.3f chips off its programmed offset after epoch %0d", s,
                         real'(error) / 4096.0, n + 1));
        error_largest = error > error_largest ? error : error_largest;
      end
      check_offsets();
      $display("epoch %0d: %0d cycles, %0d spoof flags, %0d secondaries locked, largest offset error %0.4f chips",
               n + 1, epoch_cycles, $countones(flags_seen), locked, real'(error_largest) / 4096.0);
      if (vpt_checker::failures >= vpt_checker::limit && last > n + 1)
        last = n + 1;
    end

    compare_all();
    expect_register("STATUS", REG_STATUS, 0);
    $display("FIGURE clean_epochs %0d", model.epoch_count);
    $display("FIGURE clean_spoof_flags %0d", $countones(flags_seen));
    $display("FIGURE clean_irq_spoof_rises %0d", irq_spoof_rises);
    $display("FIGURE clean_locked_secondary_epochs %0d", locked_total);
    $display("FIGURE clean_secondary_prompt_largest %0d", prompt_largest);
    $display("FIGURE clean_secondary_prompt_largest_slot %0d", prompt_slot);
    $display("FIGURE clean_secondary_prompt_largest_offset_chips %0.2f", real'(OFFSETS[prompt_slot % 10]) / 256.0);
    $display("FIGURE clean_secondary_prompt_largest_epoch %0d", prompt_epoch);
    $display("FIGURE clean_locked_rate_difference_largest %0d", rate_largest);
    $display("FIGURE clean_locked_rate_difference_largest_slot %0d", rate_slot);
    $display("FIGURE clean_locked_rate_difference_largest_epoch %0d", rate_epoch);
    $display("FIGURE clean_epoch_cycles_largest %0d", cycles_largest);
    $display("FIGURE clean_offset_error_chips %0.4f", real'(error_largest) / 4096.0);

    // Locked secondary-epochs by programmed offset, in chips
    for (int offset = -512; offset <= 512; offset++)
      for (int k = 1; k < 10; k++)
        if (OFFSETS[k] == offset)
          $display("FIGURE clean_locks_by_offset %0.2f %0d", real'(offset) / 256.0, locks_at[k]);
  endtask

  // Spoofer beside one host: every slot tracks as in the long clean run, and after +clean_epochs=N clean
  // epochs a spoofer 3 dB below signal 1 of lane 5 appears +spoofer_chips=C from it and +spoofer_hz=F off
  // its carrier. No secondary is planned on it, so the host's secondaries stay slaved at their programmed
  // offsets. The one programmed at C must be flagged within +flag_bound=B epochs of the spoofer's
  // appearance. The host's other secondaries within 0.75 chip of the spoofer may be flagged too, and a flag
  // anywhere else fails the run.

  task automatic test_spoofer_offsets();
    localparam int HOST = 5 * PASSES + 10;
    real spoofer_chips = 0.5;
    real spoofer_hz = 150.0;
    int clean_epochs = 2;
    int lock_epochs = 3;

    // A flag needs a lock, which takes LOCK_EPOCHS epochs over the threshold, and then a rate 40,000 from the
    // primary's. A locked secondary's rate moves at most 4 x 4096 = 16,384 an epoch at KF 10, so that takes
    // three locked epochs, and at LOCK_EPOCHS 3 the earliest flag falls in the spoofer's epoch 5. The rest
    // of the bound allows for the pull-in, since the carrier loop has no frequency discriminator, and for a
    // lock lost where the prompt dips under the threshold. The slowest case at 150 Hz flags in epoch 15.
    int flag_bound = 20;
    int offset;
    int target;
    vpt_signal host;
    vpt_signal spoofer;
    bit found;
    int first;
    int last;
    int since;
    bit [SLOTS-1:0] near;
    bit [SLOTS-1:0] flags;
    bit [SLOTS-1:0] flags_seen;
    int flag_epoch;

    void'($value$plusargs("spoofer_chips=%f", spoofer_chips));
    void'($value$plusargs("spoofer_hz=%f", spoofer_hz));
    void'($value$plusargs("clean_epochs=%d", clean_epochs));
    void'($value$plusargs("lock_epochs=%d", lock_epochs));
    void'($value$plusargs("flag_bound=%d", flag_bound));

    // The secondary at the spoofer's offset and its neighbours, offsets in 1/256 chip
    offset = $rtoi(spoofer_chips * 256.0 + (spoofer_chips < 0.0 ? -0.5 : 0.5));
    target = -1;
    near = 0;
    for (int k = 1; k < 10; k++) begin
      if (OFFSETS[k] == offset)
        target = HOST + k;
      if (OFFSETS[k] - offset <= 192 && offset - OFFSETS[k] <= 192)
        near[HOST + k] = 1;
    end
    if (target < 0 || clean_epochs < 1) begin
      fail($sformatf("no secondary programmed at %0.3f chips, or no clean epoch before the spoofer", spoofer_chips));
      return;
    end

    // Host and spoofer, silent until its epoch
    for (int lane = 0; lane < LANES; lane++)
      for (int g = 0; g < GROUPS; g++)
        lane_signal[lane][g] = tracking_signal((GROUPS * lane + g) % 32 + 1, 0.5);
    host = lane_signal[HOST / PASSES][(HOST % PASSES) / 10];
    spoofer = add_signal(host.prn, 0.0, 0.0);
    spoofer.carrier_rate = host.carrier_rate + carrier_rate_of(spoofer_hz);
    spoofer.code_rate = host.code_rate;
    spoofer.code_phase = (host.code_phase + (longint'(offset) << 14) + CODE_MODULUS) % CODE_MODULUS;
    spoofer.data_mode = 1;
    spoofer.data_seed = $urandom;
    $display("spoofer at %0.2f chips and %0.0f Hz from the signal of slot %0d, secondary %0d programmed there",
             real'(offset) / 256.0, spoofer_hz, HOST, target);

    bring_up_stream(found);
    if (!found)
      return;
    program_loops(lock_epochs, 400, 10, 40000);
    plan_all_groups();
    upload_all_slots();

    // RUN stays set until the last epoch has started, as in the long clean run
    flags_seen = 0;
    flag_epoch = -1;
    last = clean_epochs + flag_bound - 1;
    start_epoch(first);
    spoofer.amplitude_after = 0.35;
    spoofer.amplitude_change = epoch_sample(first + clean_epochs, 0);
    if (stream.presented > spoofer.amplitude_change)
      fail("the spoofer's first sample was presented before it was switched on");
    for (int n = 0; n <= last; n++) begin
      if (n == last)
        hold_after_start(first + n);
      last_processed = first + n;
      wait_epoch_done(first + n);
      model_epoch(first + n);
      since = n + 1 - clean_epochs;

      // New flags, each against the spoofer's place
      read_spoof_flags(n + 1, flags);
      for (int s = 0; s < SLOTS; s++) begin
        if (!flags[s] || flags_seen[s])
          continue;
        $display("slot %0d flagged after epoch %0d, the spoofer's epoch %0d: prompt magnitude %0d, rate difference %0d",
                 s, n + 1, since, prompt_magnitude(s), rate_from_primary(s));
        if (since < 1 || !near[s])
          fail($sformatf("slot %0d flagged after epoch %0d away from the spoofer", s, n + 1));
        if (s == target)
          flag_epoch = since;
      end
      flags_seen |= flags;
      if (since >= 1)
        $display("spoofer epoch %0d: secondary %0d prompt magnitude %0d, locked %0d, rate difference %0d", since, target,
                 prompt_magnitude(target), model.locked_last_epoch[target], rate_from_primary(target));
      check_offsets();
      if ((flag_epoch > 0 || vpt_checker::failures >= vpt_checker::limit) && last > n + 1)
        last = n + 1;
    end

    if (flag_epoch < 0)
      fail($sformatf("secondary %0d not flagged within %0d epochs of the spoofer", target, flag_bound));
    if (flags_seen != 0 && irq_spoof_rises == 0)
      fail("irq_spoof never rose with a spoof flag set");
    compare_all();
    expect_register("STATUS", REG_STATUS, 0);
    $display("FIGURE spoofer_offset_chips %0.2f", real'(offset) / 256.0);
    $display("FIGURE spoofer_doppler_hz %0.0f", spoofer_hz);
    $display("FIGURE spoofer_target_slot %0d", target);
    $display("FIGURE spoofer_flag_epoch %0d", flag_epoch);
    $display("FIGURE spoofer_flagged_slots %0d", $countones(flags_seen));
  endtask

  // Registers, windows and responses

  task automatic expect_response(string what, bit write, bit [15:0] address, bit [31:0] data,
                                 bit [2:0] size, bit [1:0] transfer, bit select,
                                 response_t expected, int expected_cycles);
    bit [31:0] unused;
    response_t response;
    int cycles;
    ahb_transfer(write, address, data, unused, response, size, transfer, select);
    cycles = agent_cycles;
    if (response != expected)
      fail($sformatf("%s at 0x%04h answered %s, expected %s", what, address, response.name(), expected.name()));
    if (expected_cycles > 0 && cycles != expected_cycles)
      fail($sformatf("%s at 0x%04h took %0d data-phase cycles, expected %0d", what, address, cycles, expected_cycles));
  endtask

  task automatic test_registers();
    localparam int RW_COUNT = 7 + ENABLE_WORDS;
    bit [15:0] rw_address[RW_COUNT];
    bit [31:0] rw_mask[RW_COUNT];
    bit [15:0] unmapped[16] = '{16'h0034, 16'h0038, 16'h003C, 16'h0048, 16'h004C, 16'h0080, 16'h00FC,
                                REG_SLOT_ENABLE + 16'(4 * ENABLE_WORDS), 16'h01FC, REG_SPOOF_FLAG + 16'(4 * ENABLE_WORDS),
                                16'h0300, 16'h1000, 16'h1FFC, 16'hC000, 16'hE004, 16'hFFFC};
    bit [31:0] value;
    bit [31:0] pattern;
    bit [63:0] word;
    bit [63:0] expected_word[8][4];
    int words[4] = '{0, 1, 77, 255};
    int loop_words[4] = '{0, 1, 300, 511};
    bit [63:0] loop_expected[2][4];
    bit [31:0] words_seen;
    bit found;

    // ERROR at once while the core is held in reset
    bus_idle();
    wait_ns(600.0);
    bus_tick();
    hresetn = 1;
    wait_ns(20.0);
    sample_rst_n = 1;
    for (int k = 0; k < 3; k++)
      expect_response("read with the core in reset", 0, REG_ID, 0, 3'b010, 2'b10, 1, RESPONSE_ERROR, 2);
    expect_response("write with the core in reset", 1, REG_LOOP_GAINS, 32'h1F, 3'b010, 2'b10, 1, RESPONSE_ERROR, 2);
    wait_ns(3.3);
    core_rst_n = 1;
    release_edge = $realtime;
    note_stream_release();
    wait_core_ready_after(release_edge);

    // Reset values
    expect_register("ID", REG_ID, ID_VALUE);
    expect_register("CTRL", REG_CTRL, 0);
    expect_register("STATUS", REG_STATUS, 0);
    expect_register("EPOCH_COUNT", REG_EPOCH_COUNT, 0);
    expect_register("OVERRUN_COUNT", REG_OVERRUN_COUNT, 0);
    expect_register("EPOCH_CYCLES", REG_EPOCH_CYCLES, 0);
    expect_register("STREAM_BASE", REG_STREAM_BASE, 0);
    expect_register("LOOP_GAINS", REG_LOOP_GAINS, 0);
    expect_register("AMP_SHIFT", REG_AMP_SHIFT, 0);
    expect_register("LOCK_THRESHOLD", REG_LOCK_THRESHOLD, 0);
    expect_register("LOCK_EPOCHS", REG_LOCK_EPOCHS, 0);
    expect_register("SPOOF_THRESHOLD", REG_SPOOF_THRESHOLD, 0);
    expect_register("IRQ_STATUS", REG_IRQ_STATUS, 0);
    expect_register("IRQ_ENABLE", REG_IRQ_ENABLE, 0);
    for (int n = 0; n < ENABLE_WORDS; n++) begin
      expect_register($sformatf("SLOT_ENABLE[%0d]", n), REG_SLOT_ENABLE + 16'(4 * n), 0);
      expect_register($sformatf("SPOOF_FLAG[%0d]", n), REG_SPOOF_FLAG + 16'(4 * n), 0);
    end

    // Read/write registers keep their own bits only
    rw_address[0] = REG_CTRL;
    rw_mask[0] = 32'h1;
    rw_address[1] = REG_LOOP_GAINS;
    rw_mask[1] = 32'h1F1F_1F1F;
    rw_address[2] = REG_AMP_SHIFT;
    rw_mask[2] = 32'hF;
    rw_address[3] = REG_LOCK_THRESHOLD;
    rw_mask[3] = 32'h1_FFFF;
    rw_address[4] = REG_LOCK_EPOCHS;
    rw_mask[4] = 32'hFF;
    rw_address[5] = REG_SPOOF_THRESHOLD;
    rw_mask[5] = 32'hFF_FFFF;
    rw_address[6] = REG_IRQ_ENABLE;
    rw_mask[6] = 32'h3;
    for (int n = 0; n < ENABLE_WORDS; n++) begin
      rw_address[7 + n] = REG_SLOT_ENABLE + 16'(4 * n);
      rw_mask[7 + n] = SLOTS - 32 * n >= 32 ? 32'hFFFF_FFFF : (32'h1 << (SLOTS - 32 * n)) - 1;
    end
    for (int r = 0; r < RW_COUNT; r++) begin
      reg_write(rw_address[r], 32'hFFFF_FFFF);
      expect_register("all ones", rw_address[r], rw_mask[r]);
      pattern = $urandom;
      reg_write(rw_address[r], pattern);
      expect_register("random pattern", rw_address[r], pattern & rw_mask[r]);
      if (r == 0)
        reg_write(rw_address[r], 0);
    end
    check_irq_pins();
    for (int r = 1; r < RW_COUNT; r++) begin
      pattern = {$urandom} ^ (32'(r) * 32'h0101_0101);
      reg_write(rw_address[r], pattern);
      rw_mask[r] &= pattern;
    end
    for (int r = 1; r < RW_COUNT; r++)
      expect_register("value kept beside other registers", rw_address[r], rw_mask[r]);
    for (int r = 1; r < RW_COUNT; r++) begin
      reg_write(rw_address[r], 0);
      expect_register("zero", rw_address[r], 0);
    end

    // Read-only and write-one-to-clear registers ignore software ones
    reg_read(REG_STREAM_BASE, value);
    for (int a = 0; a < 7; a++)
      if (a != 1)
        reg_write(16'(4 * a), 32'hFFFF_FFFF);
    expect_register("ID after write", REG_ID, ID_VALUE);
    expect_register("CTRL", REG_CTRL, 0);
    expect_register("STATUS after write", REG_STATUS, 0);
    expect_register("EPOCH_COUNT after write", REG_EPOCH_COUNT, 0);
    expect_register("OVERRUN_COUNT after write", REG_OVERRUN_COUNT, 0);
    expect_register("EPOCH_CYCLES after write", REG_EPOCH_CYCLES, 0);
    expect_register("STREAM_BASE after write", REG_STREAM_BASE, value);
    reg_write(REG_STREAM_WORDS, 32'hFFFF_FFFF);
    reg_read(REG_STREAM_WORDS, words_seen);
    if (words_seen > 32'(int'(($realtime - release_edge) / (8.0 * SAMPLE_PERIOD)) + 2))
      fail($sformatf("STREAM_WORDS %0d after a write, more than the words presented", words_seen));
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    expect_register("IRQ_STATUS after write of ones", REG_IRQ_STATUS, 0);
    for (int n = 0; n < ENABLE_WORDS; n++) begin
      reg_write(REG_SPOOF_FLAG + 16'(4 * n), 32'hFFFF_FFFF);
      expect_register("SPOOF_FLAG after write of ones", REG_SPOOF_FLAG + 16'(4 * n), 0);
    end

    // Unmapped addresses read 0 with OKAY and ignore writes
    reg_write(REG_LOOP_GAINS, 32'h0102_0304);
    foreach (unmapped[k]) begin
      reg_write(unmapped[k], 32'hFFFF_FFFF);
      expect_register("unmapped", unmapped[k], 0);
    end
    expect_register("LOOP_GAINS beside unmapped writes", REG_LOOP_GAINS, 32'h0102_0304);

    // Context window: every lane, distinct values, then halves alone
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < 4; k++) begin
        expected_word[lane][k] = {$urandom, $urandom};
        write_word(context_address(lane, words[k], 0), expected_word[lane][k]);
      end
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < 4; k++) begin
        read_word(context_address(lane, words[k], 0), word);
        check_value($sformatf("context lane %0d word %0d", lane, words[k]), expected_word[lane][k], word);
      end
    reg_write(context_address(3, 77, 0), 32'hA5A5_0001);
    read_word(context_address(3, 77, 0), word);
    check_value("context low half written alone", {expected_word[3][2][63:32], 32'hA5A5_0001}, word);
    reg_write(context_address(3, 77, 1), 32'h5A5A_0002);
    read_word(context_address(3, 77, 0), word);
    check_value("context high half written alone", {32'h5A5A_0002, 32'hA5A5_0001}, word);

    // Loop window: both banks
    for (int bank = 0; bank < 2; bank++)
      for (int k = 0; k < 4; k++) begin
        loop_expected[bank][k] = {$urandom, $urandom};
        write_word(loop_address(bank, loop_words[k], 0), loop_expected[bank][k]);
      end
    for (int bank = 0; bank < 2; bank++)
      for (int k = 0; k < 4; k++) begin
        read_word(loop_address(bank, loop_words[k], 0), word);
        check_value($sformatf("loop bank %0d word %0d", bank, loop_words[k]), loop_expected[bank][k], word);
      end
    reg_write(loop_address(1, 300, 1), 32'h0BAD_CAFE);
    read_word(loop_address(1, 300, 0), word);
    check_value("loop high half written alone", {32'h0BAD_CAFE, loop_expected[1][2][31:0]}, word);

    // Ring window: the stream, zero past the ring, writes ignored
    find_stream_start(1, found);
    if (found) begin
      check_ring_words(0, 6);
      reg_write(ring_address(stream_base), 32'hFFFF_FFFF);
      check_ring_words(0, 1);
    end
    expect_register("ring window past the ring", ring_address(RING_WORDS), 0);
    expect_register("ring window top", 16'hBFFC, 0);
    reg_write(16'hB000, 32'hFFFF_FFFF);
    expect_register("ring window past the ring after write", 16'hB000, 0);

    // ERROR responses do nothing
    reg_write(REG_LOOP_GAINS, 32'h0102_0304);
    foreach (unmapped[k]) begin
      if (k >= 4)
        break;
      expect_response("write of a non-word size", 1, REG_LOOP_GAINS, 32'h1F1F_1F1F, 3'(k == 2 ? 3 : k == 3 ? 4 : k),
                      2'b10, 1, RESPONSE_ERROR, 2);
      expect_response("read of a non-word size", 0, REG_LOOP_GAINS, 0, 3'(k == 2 ? 3 : k == 3 ? 4 : k),
                      2'b10, 1, RESPONSE_ERROR, 2);
    end
    for (int low = 1; low < 4; low++) begin
      expect_response("misaligned write", 1, REG_LOOP_GAINS | 16'(low), 32'h1F1F_1F1F, 3'b010, 2'b10, 1, RESPONSE_ERROR, 2);
      expect_response("misaligned read", 0, REG_LOOP_GAINS | 16'(low), 0, 3'b010, 2'b10, 1, RESPONSE_ERROR, 2);
    end
    expect_response("misaligned window write", 1, context_address(3, 77, 0) | 16'h2, 32'hFFFF_FFFF, 3'b010, 2'b10, 1,
                    RESPONSE_ERROR, 2);
    expect_response("byte window write", 1, context_address(3, 77, 0), 32'hFFFF_FFFF, 3'b000, 2'b10, 1, RESPONSE_ERROR, 2);
    read_word(context_address(3, 77, 0), word);
    check_value("context word after ERROR writes", {32'h5A5A_0002, 32'hA5A5_0001}, word);

    // IDLE, BUSY and unselected transfers: zero-wait OKAY and no effect
    expect_response("IDLE write", 1, REG_LOOP_GAINS, 32'h1F1F_1F1F, 3'b010, 2'b00, 1, RESPONSE_OKAY, 1);
    expect_response("BUSY write", 1, REG_LOOP_GAINS, 32'h1F1F_1F1F, 3'b010, 2'b01, 1, RESPONSE_OKAY, 1);
    expect_response("unselected write", 1, REG_LOOP_GAINS, 32'h1F1F_1F1F, 3'b010, 2'b10, 0, RESPONSE_OKAY, 1);
    expect_register("LOOP_GAINS after ERROR, IDLE and BUSY", REG_LOOP_GAINS, 32'h0102_0304);
    expect_response("SEQ write", 1, REG_LOOP_GAINS, 32'h0403_0201, 3'b010, 2'b11, 1, RESPONSE_OKAY, 0);
    expect_register("LOOP_GAINS after SEQ write", REG_LOOP_GAINS, 32'h0403_0201);

    // An access in the first cycle after hresetn rises is performed
    pulse_host_reset(RESET_MINIMUM);
    last_tick = $realtime;
    reg_write(REG_LOOP_GAINS, 32'h0A0B_0C0D);
    expect_register("LOOP_GAINS written in the first cycle after hresetn", REG_LOOP_GAINS, 32'h0A0B_0C0D);
    pulse_host_reset(RESET_MINIMUM);
    last_tick = $realtime;
    expect_register("LOOP_GAINS read in the first cycle after hresetn", REG_LOOP_GAINS, 32'h0A0B_0C0D);
    check_irq_pins();
  endtask

  // Directed tracking cases over three epochs

  // Put a data bit edge on the signal's first code wrap after presented sample t
  function automatic void edge_after(vpt_signal signal, longint t);
    longint period;
    period = ((signal.code_phase + t * longint'(signal.code_rate)) >> 22) / CODE_CHIPS + 1;
    signal.data_phase = int'((20 - period % 20) % 20);
  endfunction

  function automatic vpt_signal directed_signal(int prn, real amplitude, longint t, longint code, int unsigned code_rate);
    vpt_signal signal;
    signal = add_signal(prn, amplitude, real'($urandom % 4001) - 2000.0);
    signal.code_rate = code_rate;
    signal.align(t, $urandom, code);
    return signal;
  endfunction

  task automatic upload_group(int lane, int g);
    for (int k = 0; k < 10; k++)
      for (int w = 0; w < 3; w++)
        write_context(lane, record_word(10 * g + k, 0, w), model.context_word[lane][record_word(10 * g + k, 0, w)]);
    for (int w = 0; w < 3; w++)
      write_context(lane, record_word(10 * g, 1, w), model.context_word[lane][record_word(10 * g, 1, w)]);
    for (int k = 0; k < 10; k++)
      clear_loop_words(PASSES * lane + 10 * g + k);
  endtask

  task automatic set_enable(int slot, bit value);
    model.slot_enable[slot] = value;
    reg_write(REG_SLOT_ENABLE + 16'(4 * (slot / 32)), model.slot_enable[32 * (slot / 32) +: 32]);
  endtask

  // Written copy of a primary against the model
  task automatic compare_primary_copy(int lane, int g, int copy);
    bit [63:0] seen;
    for (int w = 0; w < 3; w++) begin
      read_word(context_address(lane, record_word(10 * g, copy, w), 0), seen);
      check_value($sformatf("lane %0d primary %0d copy %0d word %0d", lane, g, copy, w),
                  model.context_word[lane][record_word(10 * g, copy, w)], seen);
    end
  endtask

  task automatic test_scenarios();
    localparam int WRAP_RATE[3] = '{419451, 419418, 419439};
    localparam int WRAP_LANE[3] = '{1, 4, 7};
    localparam int WRAP_GROUP[3] = '{1, 1, 0};
    localparam int WRAP_PRN[3] = '{4, 10, 15};
    localparam int EDGE_SLOT = PASSES + 4;
    localparam int SLAVED = 4 * PASSES;
    localparam int RESTARTED = 5 * PASSES;
    vpt_signal signal;
    vpt_signal peak;
    longint first_sample;
    longint wrap_phase[3];
    int wrap_chip_expected[3];
    record_t loaded_primary;
    record_t loaded_secondary[2];
    result_t control;
    int e;
    int parity;
    real error_first[4];
    real error_now;
    bit found;

    bring_up_stream(found);
    if (!found)
      return;
    program_loops(2, 200, 12, 100000);
    stream.noise_sigma = 1.0;
    first_sample = epoch_sample(1, 0);

    // Lane 0: data bit edges at random offsets, both lock signs, a peak 10 dB down on signal 1
    for (int g = 0; g < 2; g++) begin
      signal = directed_signal(g + 1, 0.6, first_sample, (longint'($urandom % 1023) << 22) | longint'($urandom % (1 << 22)),
                               code_rate_of(0.0));
      signal.data_mode = 2;
      edge_after(signal, epoch_sample(1 + g, 0));
      plan_group(0, g, signal, 1, g == 1, 10'd0);
    end
    peak = add_signal(2, 0.19, 0.0);
    peak.carrier_rate = lane_signal[0][1].carrier_rate;
    peak.carrier_phase = lane_signal[0][1].carrier_phase;
    peak.code_rate = lane_signal[0][1].code_rate;
    peak.code_phase = (lane_signal[0][1].code_phase + (64'd1 << 22)) % CODE_MODULUS;
    peak.data_mode = 2;
    peak.data_phase = lane_signal[0][1].data_phase;
    plan_peak_slot(16, peak, 1);
    slot_peak[16] = 1;
    mark_near_peak(0, 1, 256);

    // Lane 1: a bit edge at the wrap of a primary that starts at chip 511
    signal = directed_signal(3, 0.7, first_sample, (64'd511 << 22) | longint'($urandom % (1 << 20)), code_rate_of(0.0));
    signal.data_mode = 2;
    edge_after(signal, first_sample);
    plan_group(1, 0, signal, 1, 0, 10'd0);

    // Code wraps: chip c.98 + 0.05, chip c.01 - 0.03 and chip 1022.99 + 0.02 over the pass
    wrap_phase[0] = (longint'(300 + $urandom % 400) << 22) + 4110418;
    wrap_phase[1] = (longint'(300 + $urandom % 400) << 22) + 41943;
    wrap_phase[2] = (64'd1022 << 22) + 4152361;
    wrap_chip_expected[0] = int'(wrap_phase[0] >> 22) + 1;
    wrap_chip_expected[1] = int'(wrap_phase[1] >> 22) - 1;
    wrap_chip_expected[2] = 0;
    for (int c = 0; c < 3; c++) begin
      signal = directed_signal(WRAP_PRN[c], 0.15, first_sample, wrap_phase[c], WRAP_RATE[c]);
      plan_group(WRAP_LANE[c], WRAP_GROUP[c], signal, 1, 0, 10'd0);
    end

    // Lane 2: amplitudes start wrong, and signal 0 drops 6 dB at the second epoch
    for (int g = 0; g < 2; g++)
      plan_group(2, g, tracking_signal(5 + g, g == 0 ? 0.3 : 0.15), 1, 0, 10'd0);
    lane_signal[2][0].amplitude_after = 0.15;
    lane_signal[2][0].amplitude_change = epoch_sample(2, 0);

    // Lane 3: a disabled primary, and 3 of 9 secondaries next to a peak that a disabled one follows
    for (int g = 0; g < 2; g++)
      plan_group(3, g, tracking_signal(7 + g, 0.15), 1, 0, 10'd0);
    peak = add_signal(8, 0.25, 0.0);
    peak.carrier_rate = lane_signal[3][1].carrier_rate + carrier_rate_of(600.0);
    peak.code_rate = lane_signal[3][1].code_rate;
    peak.code_phase = (lane_signal[3][1].code_phase + (64'd1 << 22)) % CODE_MODULUS;
    plan_peak_slot(3 * PASSES + 16, peak, 1);
    mark_near_peak(3, 1, 256);

    // Lane 4: a peak 6 dB down at +1.5 chips, and secondaries 0.1 chip off their programmed offsets
    plan_group(4, 0, tracking_signal(9, 0.6), 1, 0, 10'd0);
    peak = add_signal(9, 0.3, 0.0);
    peak.carrier_rate = lane_signal[4][0].carrier_rate;
    peak.carrier_phase = lane_signal[4][0].carrier_phase;
    peak.code_rate = lane_signal[4][0].code_rate;
    peak.code_phase = (lane_signal[4][0].code_phase + (64'd3 << 21)) % CODE_MODULUS;
    peak.data_mode = lane_signal[4][0].data_mode;
    peak.data_seed = lane_signal[4][0].data_seed;
    peak.data_phase = lane_signal[4][0].data_phase;
    plan_peak_slot(SLAVED + 7, peak, 1);
    slot_peak[SLAVED + 7] = 1;
    mark_near_peak(4, 0, 384);
    for (int k = 1; k < 5; k++) begin
      record_t r;
      longint phase;
      bit [9:0] g1;
      bit [9:0] g2;
      r = model.read_record(4, k, 0);
      phase = (code_phase(r) + 419430) % CODE_MODULUS;
      stream.generator_states(9, int'(phase >> 22), g1, g2);
      r.w1[63:32] = pack_code_phase(phase);
      r.w2[19:10] = g1;
      r.w2[29:20] = g2;
      model.write_record(4, k, 0, r);
    end

    // Lanes 5 to 7: plain tracking, lane 6 strong for the restarts, lane 7 with the opposite lock sign
    for (int g = 0; g < 2; g++) begin
      plan_group(5, g, tracking_signal(11 + g, 0.15), 1, 0, 10'd0);
      plan_group(6, g, tracking_signal(13 + g, 0.5), 1, 0, 10'd0);
    end
    plan_group(7, 1, tracking_signal(16, 0.15), 1, 1, 10'd0);
    for (int lane = 0; lane < LANES; lane++)
      for (int g = 2; g < GROUPS; g++)
        plan_group(lane, g, tracking_signal((GROUPS * lane + g) % 32 + 1, 0.15), 1, 0, 10'd0);

    for (int lane = 0; lane < LANES; lane++)
      for (int g = 0; g < GROUPS; g++)
        calibrate_primary(lane, g, 1);
    for (int g = 0; g < 2; g++) begin
      record_t r;
      r = model.read_record(2, 10 * g, 0);
      r.w2[9:0] = g == 0 ? 10'd5 : 10'd0;
      model.write_record(2, 10 * g, 0, r);
      model.write_record(2, 10 * g, 1, r);
    end

    model.slot_enable = '1;
    model.slot_enable[3 * PASSES] = 0;
    for (int k = 1; k < 10; k++)
      model.slot_enable[3 * PASSES + 10 + k] = k == 2 || k == 5 || k == 8;
    for (int lane = 0; lane < LANES; lane++) begin
      upload_lane(lane);
      upload_loop_words(lane);
    end
    write_slot_enables();

    // RUN set after stream epoch 0 is complete, so that epoch is dropped
    wait_ns(epoch_complete_time(0) + 2000.0 - $realtime);
    for (int step = 0; step < 3; step++) begin
      parity = model.epoch_count & 1;
      loaded_primary = model.read_record(1, 0, parity);
      loaded_secondary[0] = model.read_record(1, 4, 0);
      loaded_secondary[1] = model.read_record(1, 5, 0);
      start_epoch(e);
      check_value("stream epoch taken", step + 1, e);
      hold_after_start(e);
      if (step < 2)
        set_enable(RESTARTED + 10 * step, 0);
      wait_epoch_done(e);
      model_epoch(e);
      report_quiet_secondaries();
      check_quiet_secondaries();
      check_offsets();
      if (step > 0)
        check_peak_secondaries();

      // Amplitude smoothing, each epoch
      for (int g = 0; g < 2; g++)
        compare_primary_copy(2, g, 1 - parity);

      if (step == 0) begin
        // Code wraps: chip index and generators stepped with the code NCO
        for (int c = 0; c < 3; c++) begin
          bit [63:0] w1;
          w1 = model.context_word[WRAP_LANE[c]][record_word(10 * WRAP_GROUP[c], 1, 1)];
          check_value($sformatf("model chip after directed wrap %0d", c), wrap_chip_expected[c], w1[63:54]);
          compare_primary_copy(WRAP_LANE[c], WRAP_GROUP[c], 1);
        end

        // The secondaries beside a primary whose bit changes at its wrap, without the sign switch
        if (model.primary_sa[1][0] == model.primary_sb[1][0])
          fail("no data sign change inside the epoch on lane 1 signal 0");
        model.load_epoch(stream, epoch_sample(e, 0));
        for (int k = 0; k < 2; k++) begin
          control = model.single_pass(loaded_secondary[k], 1, loaded_primary, model.primary_sa[1][0],
                                      model.primary_sa[1][0]);
          $display("secondary %0d beside the bit change: prompt magnitude %0d, %0d without the sign switch",
                   EDGE_SLOT + k, prompt_magnitude(EDGE_SLOT + k), magnitude(sat16(control[2])) + magnitude(sat16(control[3])));
          if (magnitude(sat16(control[2])) + magnitude(sat16(control[3])) <= quiet_limit)
            fail($sformatf("secondary %0d without the sign switch still looks quiet", EDGE_SLOT + k));
        end
        for (int k = 1; k < 5; k++)
          error_first[k - 1] = real_magnitude(real'(int'(model.last_result[SLAVED + k][9]) - int'(model.last_result[SLAVED + k][8])));
      end

      // Primary restarts on lane 5: both copies rewritten while it is disabled
      if (step < 2) begin
        plan_group(5, step, lane_signal[6][step], e + 1, 0, 10'd0);
        calibrate_primary(5, step, e + 1);
        upload_group(5, step);
        set_enable(RESTARTED + 10 * step, 1);
      end
      if (step > 0) begin
        if (prompt_magnitude(RESTARTED + 10 * (step - 1)) < 600)
          fail($sformatf("restarted primary %0d did not load its new record", RESTARTED + 10 * (step - 1)));
        compare_loop_banks(5);
      end
    end

    // Slaved secondaries close their offset error
    for (int k = 1; k < 5; k++) begin
      error_now = real_magnitude(real'(int'(model.last_result[SLAVED + k][9]) - int'(model.last_result[SLAVED + k][8])));
      if (error_now >= error_first[k - 1] / 2.0)
        fail($sformatf("secondary %0d offset error %0.0f after two more epochs, was %0.0f", SLAVED + k, error_now,
                       error_first[k - 1]));
      if (model.loop_word[SLAVED + k][55:32] != model.loop_word[SLAVED][55:32] && !model.locked_last_epoch[SLAVED + k])
        fail($sformatf("unlocked secondary %0d not slaved to its primary's rate", SLAVED + k));
    end
    if (model.spoof_flag != 0 || irq_spoof_rises != 0)
      fail("spoof flag or irq_spoof in a run without a spoofer");
    compare_all();
    expect_register("IRQ_STATUS", REG_IRQ_STATUS, {30'd0, model.irq_status});
  endtask

  // Software writes to slots at every phase of their pass

  task automatic test_slot_writes();
    localparam int TARGETS = 35;
    int target_slot[TARGETS];
    real target_offset[TARGETS];
    real target_time[TARGETS];
    real issue_offset[TARGETS];
    string outcome[TARGETS];
    bit [31:0] target_value[TARGETS];
    int rule_slot[LANES];
    real rule_time[LANES];
    int order[TARGETS];
    bit used[SLOTS];
    int secondaries[$];
    real period;
    real pass_zero;
    int e0;
    int e1;
    int e2;
    int slot;
    int lane;
    int j;
    vpt_model alternate;
    record_t original[TARGETS];
    bit [63:0] seen[6];
    bit [31:0] phase_add;
    int loaded_new;
    int overwritten;
    int phase_added;
    int kept;
    bit found;

    bring_up_stream(found);
    if (!found)
      return;
    // Every slot locks at a zero threshold, so that each update turns the carrier phase
    program_loops(1, 0, 10, 40000);
    for (int l = 0; l < LANES; l++)
      for (int g = 0; g < GROUPS; g++) begin
        plan_group(l, g, tracking_signal((GROUPS * l + g) % 32 + 1, 0.5), 0, 0, 10'd0);
        calibrate_primary(l, g, 0);
      end

    // Targets: secondaries pass by pass, lanes in turn; the first three are written two passes ahead, mid-pass
    // and at the load, the rest from just before the end of the pass to well into the next one, where the
    // engine's updates arrive
    for (int jj = 1; jj < PASSES - 1; jj++)
      if (jj % 10 != 0)
        secondaries.push_back(jj);
    for (int i = 0; i < TARGETS; i++) begin
      target_slot[i] = PASSES * (i % LANES) + secondaries[i % secondaries.size()];
      used[target_slot[i]] = 1;
      target_value[i] = $urandom;
      target_offset[i] = i == 0 ? -2.5 : i == 1 ? -0.5 : i == 2 ? -1.0 : 0.0;
    end
    for (int l = 0; l < LANES; l++) begin
      int pick;
      pick = (2 * l + 3) % secondaries.size();
      while (used[PASSES * l + secondaries[pick]])
        pick = (pick + 1) % secondaries.size();
      rule_slot[l] = PASSES * l + secondaries[pick];
      used[rule_slot[l]] = 1;
    end

    model.slot_enable = '1;
    for (int l = 0; l < LANES; l++)
      model.slot_enable[rule_slot[l]] = 0;
    for (int l = 0; l < LANES; l++) begin
      upload_lane(l);
      upload_loop_words(l);
    end
    write_slot_enables();

    // First epoch: its length gives the pass period
    start_epoch(e0);
    hold_after_start(e0);
    wait_epoch_done(e0);
    model_epoch(e0);
    period = core_period * real'(epoch_cycles) / real'(PASSES);
    $display("pass period taken as %0d core cycles", epoch_cycles / PASSES);

    // Second epoch: writes that break the rule, and rewrites of disabled slots
    pass_zero = epoch_complete_time(e0 + 1);
    for (int i = 0; i < TARGETS; i++) begin
      j = target_slot[i] % PASSES;
      if (i < 3)
        target_time[i] = pass_zero + (j + 1 + target_offset[i]) * period;
      else
        target_time[i] = pass_zero + (j + 1) * period
                       + core_period * (i < 19 ? -400.0 + 50.0 * (i - 3) : 500.0 + 470.0 * (i - 19));
      order[i] = i;
    end
    for (int a = 1; a < TARGETS; a++)
      for (int b = a; b > 0 && target_time[order[b]] < target_time[order[b - 1]]; b--) begin
        int swap;
        swap = order[b];
        order[b] = order[b - 1];
        order[b - 1] = swap;
      end
    for (int l = 0; l < LANES; l++)
      rule_time[l] = pass_zero + (rule_slot[l] % PASSES + 1) * period + core_period * (-150.0 + 50.0 * l);
    start_epoch(e1);
    check_value("stream epoch of the write pass", e0 + 1, e1);
    hold_after_start(e1);
    for (int n = 0; n < TARGETS; n++) begin
      int i;
      i = order[n];
      for (int l = 0; l < LANES; l++)
        if (rule_time[l] > 0.0 && rule_time[l] <= target_time[i]) begin
          rewrite_rule_slot(rule_slot[l]);
          rule_time[l] = -1.0;
        end
      if (target_time[i] > $realtime)
        wait_ns(target_time[i] - $realtime);
      lane = target_slot[i] / PASSES;
      original[i] = model.read_record(lane, target_slot[i] % PASSES, 0);
      issue_offset[i] = ($realtime - pass_zero) / core_period - real'((target_slot[i] % PASSES + 1) * epoch_cycles) / real'(PASSES);
      reg_write(context_address(lane, record_word(target_slot[i] % PASSES, 0, 0), 1), target_value[i]);
    end
    for (int l = 0; l < LANES; l++)
      if (rule_time[l] > 0.0)
        rewrite_rule_slot(rule_slot[l]);
    wait_epoch_done(e1);

    // Each broken-rule slot ran either record, and its carrier phase is one of the allowed values
    alternate = model.copy();
    for (int i = 0; i < TARGETS; i++) begin
      lane = target_slot[i] / PASSES;
      alternate.context_word[lane][record_word(target_slot[i] % PASSES, 0, 0)][63:32] = target_value[i];
    end
    alternate.slot_enable = started_enables;
    alternate.run_epoch(stream, epoch_sample(e1, 0));
    model_epoch(e1);
    loaded_new = 0;
    overwritten = 0;
    phase_added = 0;
    kept = 0;
    for (int i = 0; i < TARGETS; i++) begin
      slot = target_slot[i];
      lane = slot / PASSES;
      j = slot % PASSES;
      for (int w = 0; w < 3; w++)
        read_word(context_address(lane, record_word(j, 0, w), 0), seen[w]);
      read_word(loop_address(0, slot, 0), seen[3]);
      read_word(loop_address(1, slot, 0), seen[4]);
      read_word(loop_address(1, INTEGRAL_BASE + slot, 0), seen[5]);
      phase_add = model.context_word[lane][4 * j][63:32] - (original[i].w0[63:32] + 32'(SAMPLES_PER_EPOCH) * original[i].w0[31:0]);
      if (seen[3] == alternate.correlation_word[slot] && seen[4] == alternate.loop_word[slot]
          && seen[0] == alternate.context_word[lane][4 * j]) begin
        loaded_new++;
        outcome[i] = "loaded before the pass";
        if (i == 1)
          fail($sformatf("slot %0d written mid-pass ran the new record", slot));
        check_value($sformatf("slot %0d word 1 after a write before its load", slot), alternate.context_word[lane][4 * j + 1], seen[1]);
        check_value($sformatf("slot %0d word 2 after a write before its load", slot), alternate.context_word[lane][4 * j + 2], seen[2]);
        check_value($sformatf("slot %0d integral after a write before its load", slot),
                    alternate.loop_word[INTEGRAL_BASE + slot], seen[5]);
        model.spoof_flag[slot] = alternate.spoof_flag[slot];
      end else begin
        if (i == 0)
          fail($sformatf("slot %0d written two passes ahead did not run the new record", slot));
        check_value($sformatf("slot %0d correlation word", slot), model.correlation_word[slot], seen[3]);
        check_value($sformatf("slot %0d loop word", slot), model.loop_word[slot], seen[4]);
        check_value($sformatf("slot %0d integral", slot), model.loop_word[INTEGRAL_BASE + slot], seen[5]);
        check_value($sformatf("slot %0d carrier rate", slot), model.context_word[lane][4 * j][31:0], seen[0][31:0]);
        check_value($sformatf("slot %0d word 1", slot), model.context_word[lane][4 * j + 1], seen[1]);
        check_value($sformatf("slot %0d word 2", slot), model.context_word[lane][4 * j + 2], seen[2]);
        if (seen[0][63:32] == model.context_word[lane][4 * j][63:32]) begin
          overwritten++;
          outcome[i] = "overwritten by the write-back";
        end else if (seen[0][63:32] == target_value[i] + phase_add && phase_add != 0) begin
          phase_added++;
          outcome[i] = "before the phase update";
        end else if (seen[0][63:32] == target_value[i]) begin
          kept++;
          outcome[i] = "after the phase update";
        end else
          fail($sformatf("slot %0d carrier phase 0x%08h is none of the allowed values", slot, seen[0][63:32]));
        if (i == 1 && seen[0][63:32] != model.context_word[lane][4 * j][63:32])
          fail($sformatf("slot %0d written mid-pass kept its write through the write-back", slot));
      end
      model.context_word[lane][4 * j] = seen[0];
      model.context_word[lane][4 * j + 1] = seen[1];
      model.context_word[lane][4 * j + 2] = seen[2];
      model.correlation_word[slot] = seen[3];
      model.loop_word[slot] = seen[4];
      model.loop_word[INTEGRAL_BASE + slot] = seen[5];
    end
    for (int n = 0; n < TARGETS; n++)
      $display("broken-rule write to slot %0d at %0.0f cycles from its pass end: %s", target_slot[order[n]],
               issue_offset[order[n]], outcome[order[n]]);
    $display("broken-rule writes: %0d loaded before the pass, %0d overwritten by the write-back, %0d before the phase update, %0d after it",
             loaded_new, overwritten, phase_added, kept);

    // Third epoch: the rewritten slots load exactly what was written
    for (int l = 0; l < LANES; l++)
      set_enable(rule_slot[l], 1);
    start_epoch(e2);
    hold_after_start(e2);
    wait_epoch_done(e2);
    model_epoch(e2);
    compare_all();
  endtask

  // A disabled slot gets a new record: carrier phase turned half a cycle
  task automatic rewrite_rule_slot(int slot);
    record_t r;
    r = model.read_record(slot / PASSES, slot % PASSES, 0);
    r.w0[63:32] += 32'h8000_0000;
    for (int w = 0; w < 3; w++)
      write_context(slot / PASSES, record_word(slot % PASSES, 0, w), w == 0 ? r.w0 : w == 1 ? r.w1 : r.w2);
    clear_loop_words(slot);
  endtask

  // Core reset alone

  task automatic test_core_reset();
    bit [31:0] value;
    bit [63:0] word;
    bit [31:0] old_value;
    bit [31:0] new_value;
    response_t response;
    response_t outstanding;
    real start;
    int cycles;
    int length;
    int pulses;
    bit found;

    bring_up_stream(found);
    if (!found)
      return;

    // State that must survive or be cleared
    reg_write(REG_LOOP_GAINS, 32'h0A0B_0C0D);
    reg_write(REG_SLOT_ENABLE + 16'd12, 32'h1234_5678);
    reg_write(REG_IRQ_ENABLE, 32'h3);
    reg_write(REG_LOCK_EPOCHS, 32'h5);
    write_word(context_address(0, 10, 0), 64'h1111_2222_3333_4444);
    write_word(context_address(7, 200, 0), 64'h5555_6666_7777_8888);
    write_word(loop_address(1, 100, 0), 64'h9999_AAAA_BBBB_CCCC);

    // Held 10 us under traffic, with a context write outstanding when it falls
    reset_edge = 1.0e30;
    release_edge = 1.0e30;
    bus_tick();
    fork
      begin
        wait_ns(1.5 * HCLK_PERIOD);
        pulse_core_reset(10000.0);
      end
    join_none
    timed_transfer(1, context_address(0, 10, 0), 32'hDEAD_0001, value, outstanding, cycles);
    if ($realtime > reset_edge + 6.0 * HCLK_PERIOD)
      fail($sformatf("outstanding transfer ended %0.1f ns after core_rst_n fell", $realtime - reset_edge));
    while ($realtime < release_edge + core_ready_bound() + 20.0 * HCLK_PERIOD) begin
      bit [15:0] address;
      bit write;
      int pick;
      pick = core_rst_n === 1'b1 ? 0 : $urandom % 4;
      write = pick != 0;
      address = pick == 0 ? REG_ID : pick == 1 ? REG_LOOP_GAINS : pick == 2 ? context_address(7, 200, 0) : loop_address(1, 100, 0);
      bus_align();
      start = $realtime;
      ahb_transfer(write, address, 32'hFFFF_FFFF, value, response);
      cycles = agent_cycles;
      if (start > reset_edge + 4.0 * HCLK_PERIOD && start < release_edge && (response != RESPONSE_ERROR || cycles != 2))
        fail($sformatf("transfer at 0x%04h during core reset answered %s in %0d cycles", address, response.name(), cycles));
      if (start > release_edge + core_ready_bound() && response != RESPONSE_OKAY)
        fail($sformatf("transfer at 0x%04h %0.1f ns after core reset answered %s", address, start - release_edge, response.name()));
      if (start > release_edge + core_ready_bound())
        break;
    end
    wait_core_ready_after(release_edge);

    // Registers cleared, memories kept, writes refused during the reset not performed
    expect_register("LOOP_GAINS after core reset", REG_LOOP_GAINS, 0);
    expect_register("SLOT_ENABLE[3] after core reset", REG_SLOT_ENABLE + 16'd12, 0);
    expect_register("IRQ_ENABLE after core reset", REG_IRQ_ENABLE, 0);
    expect_register("LOCK_EPOCHS after core reset", REG_LOCK_EPOCHS, 0);
    expect_register("CTRL after core reset", REG_CTRL, 0);
    expect_register("EPOCH_COUNT after core reset", REG_EPOCH_COUNT, 0);
    read_word(context_address(0, 10, 0), word);
    if (outstanding == RESPONSE_OKAY)
      check_value("context word written before core reset", 64'h1111_2222_DEAD_0001, word);
    else if (word != 64'h1111_2222_3333_4444 && word != 64'h1111_2222_DEAD_0001)
      fail($sformatf("context word cut by core reset holds 0x%016h", word));
    read_word(context_address(7, 200, 0), word);
    check_value("context word after refused writes", 64'h5555_6666_7777_8888, word);
    read_word(loop_address(1, 100, 0), word);
    check_value("loop word after refused writes", 64'h9999_AAAA_BBBB_CCCC, word);
    find_stream_start(1, found);
    if (found)
      check_ring_words(0, 4);

    // Minimum length at each hclk cycle of a context write and of a context read
    timed_transfer(1, context_address(3, 50, 0), 32'h0, value, response, length);
    write_word(context_address(3, 51, 0), 64'h0123_4567_89AB_CDEF);
    for (int op = 0; op < 2; op++)
      for (int k = 0; k <= length + 1; k++) begin
        reg_read(context_address(3, 50, 0), old_value);
        new_value = 32'hC0DE_0000 | 32'(16 * op + k);
        pulses = core_resets_done;
        bus_tick();
        fork
          begin
            wait_ns((real'(k) + 0.4) * HCLK_PERIOD);
            pulse_core_reset(RESET_MINIMUM);
          end
        join_none
        if (op == 0)
          ahb_transfer(1, context_address(3, 50, 0), new_value, value, response);
        else
          ahb_transfer(0, context_address(3, 51, 0), 0, value, response);
        if (op == 1 && response == RESPONSE_OKAY)
          check_value("context read finished before core reset", 32'h89AB_CDEF, value);
        wait (core_resets_done == pulses + 1);
        wait_core_ready_after(release_edge);
        reg_read(context_address(3, 50, 0), value);
        if (op == 0 && response == RESPONSE_OKAY)
          check_value($sformatf("context write answered OKAY, reset at cycle %0d", k), new_value, value);
        else if (value != old_value && !(op == 0 && value == new_value))
          fail($sformatf("context word holds 0x%08h after core reset at cycle %0d", value, k));
        expect_register("ID after a cut transfer", REG_ID, ID_VALUE);
      end

    // Minimum length at each sample FIFO pointer value, across one sample period
    for (int v = 0; v < 8; v++) begin
      find_stream_start(1, found);
      if (!found)
        return;
      wait_ns(capture_time(stream_origin + 8 * (8 + v) + 7) + real'(v) * SAMPLE_PERIOD / 8.0 + 1.0 - $realtime);
      pulse_core_reset(RESET_MINIMUM);
      wait_core_ready_after(release_edge);
    end
    find_stream_start(1, found);
    if (found)
      check_ring_words(0, 4);
  endtask

  // Sample reset alone

  task automatic test_sample_reset();
    bit [31:0] value;
    int old_base;
    longint old_origin;
    longint first_in_reset;
    int written;
    bit found;

    bring_up_stream(found);
    if (!found)
      return;
    reg_write(REG_LOOP_GAINS, 32'h1D1C_1B1A);

    for (int v = 0; v < 8; v++) begin
      old_base = stream_base;
      old_origin = stream_origin;
      wait_ns(capture_time(old_origin + 8 * (8 + v) + 7) + real'(v) * SAMPLE_PERIOD / 8.0 + 1.0 - $realtime);

      // Traffic goes on through the reset
      sample_rst_n = 0;
      reset_edge = $realtime;
      first_in_reset = next_sample;
      while ($realtime < reset_edge + RESET_MINIMUM)
        expect_register("LOOP_GAINS during sample reset", REG_LOOP_GAINS, 32'h1D1C_1B1A);
      sample_rst_n = 1;
      note_stream_release();
      bus_tick();
      expect_register("LOOP_GAINS in the first cycle after sample reset", REG_LOOP_GAINS, 32'h1D1C_1B1A);

      // The new stream starts where the old one stopped, and the old words stay in order
      find_stream_start(0, found);
      if (!found)
        return;
      written = (stream_base - old_base + RING_WORDS) % RING_WORDS;
      if (written > (first_in_reset - old_origin) / 8 || written + 6 < (first_in_reset - old_origin) / 8)
        fail($sformatf("old stream kept %0d words, %0d were presented before the reset", written,
                       (first_in_reset - old_origin) / 8));
      for (int w = 0; w < written; w++) begin
        reg_read(ring_address((old_base + w) % RING_WORDS), value);
        check_value($sformatf("old stream word %0d after sample reset", w), stream.word_at(old_origin + 8 * w), value);
      end
      check_ring_words(0, 4);
    end
    expect_register("EPOCH_COUNT after sample resets", REG_EPOCH_COUNT, 0);
  endtask

  // hresetn alone

  task automatic test_host_reset();
    bit [31:0] value;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] other_value;
    bit [15:0] target;
    bit [15:0] other;
    response_t response;
    int length[4];
    int pulses;
    bit found;

    bring_up_stream(found);
    reg_write(context_address(2, 30, 0), 32'h3030_3030);
    reg_write(context_address(2, 31, 0), 32'h3131_3131);
    reg_write(REG_LOOP_GAINS, 32'h0101_0101);
    reg_write(REG_SPOOF_THRESHOLD, 32'h0022_2222);
    timed_transfer(1, context_address(2, 30, 0), 32'h3030_3030, value, response, length[0]);
    timed_transfer(0, context_address(2, 30, 0), 0, value, response, length[1]);
    timed_transfer(1, REG_LOOP_GAINS, 32'h0101_0101, value, response, length[2]);
    timed_transfer(0, REG_LOOP_GAINS, 0, value, response, length[3]);

    // Context write, context read, register write, register read
    for (int op = 0; op < 4; op++)
      for (int k = 0; k <= length[op] + 1; k++) begin
        target = op < 2 ? context_address(2, 30, 0) : REG_LOOP_GAINS;
        other = op < 2 ? context_address(2, 31, 0) : REG_SPOOF_THRESHOLD;
        reg_read(target, old_value);
        new_value = (op < 2 ? 32'hA000_0000 : 32'h0010_0000) | 32'(op << 8) | 32'(k);
        other_value = (op < 2 ? 32'h5000_0000 : 32'h0020_0000) | 32'(op << 8) | 32'(k);
        pulses = host_resets_done;
        bus_tick();
        fork
          begin
            wait_ns((real'(k) + 0.4) * HCLK_PERIOD);
            pulse_host_reset(RESET_MINIMUM);
          end
        join_none
        ahb_transfer(op % 2 == 0, target, new_value, value, response);
        if (op % 2 == 1 && response == RESPONSE_OKAY)
          check_value("read finished before hresetn", old_value, value);
        wait (host_resets_done == pulses + 1);

        // First cycle after the release: a write and a read of another address get their own data
        last_tick = $realtime;
        reg_write(other, other_value);
        expect_register("write in the first cycle after hresetn", other, other_value);
        reg_read(target, value);
        if (op % 2 == 0 && response == RESPONSE_OKAY)
          check_value($sformatf("write answered OKAY, hresetn at cycle %0d", k), new_value, value);
        else if (value != old_value && !(op % 2 == 0 && value == new_value))
          fail($sformatf("0x%04h holds 0x%08h after hresetn at cycle %0d", target, value, k));
        old_value = value;
        wait_ns(1000.0);
        expect_register("no late access after hresetn", target, old_value);
      end
  endtask

  // All resets together at minimum length, at each FIFO pointer value, under random traffic

  task automatic test_resets_together();
    bit [31:0] scratch[4];
    bit [31:0] pending;
    bit [31:0] value;
    int pending_word;
    bit [31:0] gains;
    real settle;
    bit found;

    bring_up_stream(found);
    for (int w = 0; w < 4; w++) begin
      scratch[w] = $urandom;
      reg_write(context_address(5, 100 + w, 0), scratch[w]);
    end

    for (int round = 0; round < 8; round++) begin
      gains = $urandom & 32'h1F1F_1F1F;
      reg_write(REG_LOOP_GAINS, gains);
      settle = capture_time(stream_origin + 8 * (8 + round) + 7) + real'($urandom % 98) - $realtime;
      pending_word = -1;
      fork
        begin
          wait_ns(settle);
          if (round % 2 == 0) begin
            core_rst_n = 0;
            sample_rst_n = 0;
            hresetn = 0;
          end else begin
            sample_rst_n = 0;
            wait_ns(real'($urandom % 50));
            core_rst_n = 0;
            wait_ns(real'($urandom % 50));
            hresetn = 0;
          end
          bus_idle();
          wait_ns(RESET_MINIMUM);
          core_rst_n = 1;
          release_edge = $realtime;
          wait_ns(real'($urandom % 100));
          sample_rst_n = 1;
          note_stream_release();
          wait_ns(real'($urandom % 100));
          bus_tick();
          hresetn = 1;
        end
      join_none

      // Random traffic until the reset cuts it
      while (hresetn === 1'b1 && core_rst_n === 1'b1) begin
        response_t response;
        int w;
        w = $urandom % 4;
        pending = $urandom;
        pending_word = w;
        ahb_transfer(1, context_address(5, 100 + w, 0), pending, value, response);
        if (response == RESPONSE_OKAY) begin
          scratch[w] = pending;
          pending_word = -1;
        end
      end
      wait (hresetn === 1'b1 && core_rst_n === 1'b1 && sample_rst_n === 1'b1);
      last_tick = $realtime;
      wait_core_ready_after(release_edge);
      expect_register("LOOP_GAINS after all resets", REG_LOOP_GAINS, 0);
      for (int w = 0; w < 4; w++) begin
        reg_read(context_address(5, 100 + w, 0), value);
        if (w == pending_word && value == pending)
          scratch[w] = pending;
        check_value($sformatf("scratch context word %0d after all resets", w), scratch[w], value);
      end
      find_stream_start(1, found);
      if (found)
        check_ring_words(0, 3);
    end
  endtask

  // Overrun and a dropped epoch, with the core clock slow enough that an epoch's work outlasts two epochs of samples

  task automatic test_overrun();
    int first;
    bit found;

    if (core_period < 24.0)
      fail($sformatf("the overrun run needs a core period of at least 24 ns, has %0.2f ns", core_period));
    lane_signal[0][0] = tracking_signal(1, 0.5);
    bring_up_stream(found);
    if (!found)
      return;
    program_loops(1, 400, 10, 40000);
    plan_group(0, 0, lane_signal[0][0], 0, 0, 10'd0);
    calibrate_primary(0, 0, 0);
    model.slot_enable[0 +: 10] = '1;
    upload_lane(0);
    upload_loop_words(0);
    write_slot_enables();

    // Epoch 0 runs with RUN left set; epoch 1 completes and waits, then epoch 2 takes its place
    start_epoch(first);
    check_value("first stream epoch", 0, first);
    wait_ns(epoch_complete_time(2) + 3000.0 - $realtime);
    expect_register("STATUS while the first epoch runs", REG_STATUS, 1);
    expect_register("OVERRUN_COUNT once epoch 2 replaced epoch 1", REG_OVERRUN_COUNT, 1);
    expected_overruns = 1;

    // Clearing RUN drops the waiting epoch
    reg_write(REG_CTRL, 0);
    wait_epoch_done(first);
    model_epoch(first);
    compare_lane(0);
    compare_loop_banks(0);
    wait_ns(20000.0);
    expect_register("STATUS after the waiting epoch was dropped", REG_STATUS, 0);
    expect_register("EPOCH_COUNT after the waiting epoch was dropped", REG_EPOCH_COUNT, 1);
  endtask

  // Sample reset while an epoch is replayed

  task automatic test_replay_reset();
    int first;
    longint old_origin;
    longint new_origin;
    bit found;

    for (int lane = 0; lane < 2; lane++)
      for (int g = 0; g < GROUPS; g++)
        lane_signal[lane][g] = tracking_signal(GROUPS * lane + g + 1, 0.5);
    bring_up_stream(found);
    if (!found)
      return;
    program_loops(1, 400, 10, 40000);
    for (int lane = 0; lane < 2; lane++)
      for (int g = 0; g < GROUPS; g++) begin
        plan_group(lane, g, lane_signal[lane][g], 0, g == 1, 10'd0);
        calibrate_primary(lane, g, 0);
        model.slot_enable[PASSES * lane + 10 * g +: 10] = '1;
      end
    for (int lane = 0; lane < 2; lane++) begin
      upload_lane(lane);
      upload_loop_words(lane);
    end
    write_slot_enables();

    // Replay of stream epoch 0, RUN left set; the sample reset lands just before a core edge
    start_epoch(first);
    check_value("first stream epoch", 0, first);
    hold_after_start(first, 0);
    wait_ns(300000.0);
    wait_ns(last_core_rise + core_period - 0.3 - $realtime);
    old_origin = stream_origin;
    pulse_sample_reset(RESET_MINIMUM);
    find_stream_start(0, found);
    if (!found)
      return;
    new_origin = stream_origin;
    wait_epoch_done(first);

    // The replayed epoch used the old stream whole
    stream_origin = old_origin;
    model_epoch(first);
    for (int lane = 0; lane < 2; lane++) begin
      compare_lane(lane);
      compare_loop_banks(lane);
    end

    // Only the partial epoch is dropped: nothing starts before the new stream's first epoch is complete
    stream_origin = new_origin;
    if (epoch_complete_time(0) - 5000.0 > $realtime)
      wait_ns(epoch_complete_time(0) - 5000.0 - $realtime);
    else
      fail("read-back ran past the new stream's first epoch");
    expect_register("STATUS before the new stream's first epoch", REG_STATUS, 0);
    expect_register("EPOCH_COUNT before the new stream's first epoch", REG_EPOCH_COUNT, 1);
    last_processed = 0;
    hold_after_start(0);
    wait_epoch_done(0);
    model_epoch(0);
    for (int lane = 0; lane < 2; lane++) begin
      compare_lane(lane);
      compare_loop_banks(lane);
    end
    compare_flags();
  endtask

  // Limits: one primary off per lane, then primaries alone, rates past sat24, large discriminator operands,
  // flags beside other writes

  // Carrier rate of every record of a signal group, both primary copies included
  function automatic void set_group_rate(int lane, int g, bit [31:0] rate);
    record_t r;
    for (int k = 0; k < 10; k++) begin
      r = model.read_record(lane, 10 * g + k, 0);
      r.w0[31:0] = rate;
      model.write_record(lane, 10 * g + k, 0, r);
      if (k == 0)
        model.write_record(lane, 10 * g, 1, r);
    end
  endfunction

  // One primary per lane disabled: signal `off_even` on even lanes, the other signal on odd ones
  function automatic void disable_one_primary(int off_even);
    model.slot_enable = '1;
    for (int lane = 0; lane < LANES; lane++)
      model.slot_enable[PASSES * lane + 10 * (lane % 2 == 0 ? off_even : 1 - off_even)] = 0;
  endfunction

  task automatic test_limits();
    localparam bit [15:0] UNMAPPED = 16'h0300;
    localparam int STRONG_REPLICA[2] = '{4, 5};
    bit [31:0] word;
    bit found;
    int epoch;

    for (int lane = 0; lane < LANES; lane++)
      for (int g = 0; g < GROUPS; g++)
        lane_signal[lane][g] = tracking_signal((GROUPS * lane + g) % 32 + 1, 0.5);
    bring_up_stream(found);
    if (!found)
      return;

    // Every secondary with any prompt power is locked, and any rate difference flags it
    program_loops(1, 0, 10, 0);
    plan_all_groups();

    // Rates beyond both ends of sat24, on signals that run in the first and in the second epoch
    set_group_rate(2, 0, 32'hFF00_0000);
    set_group_rate(3, 1, 32'h0100_0000);
    set_group_rate(6, 1, 32'(-(1 << 23) - 20000));
    set_group_rate(7, 0, 32'((1 << 23) + 20000));

    // Primary amplitudes far above their signals, so that the secondaries divide large early and late sums
    for (int k = 0; k < 2; k++) begin
      record_t r;
      r = model.read_record(STRONG_REPLICA[k], 0, 0);
      r.w2[9:0] = 10'd1023;
      model.write_record(STRONG_REPLICA[k], 0, 0, r);
      model.write_record(STRONG_REPLICA[k], 0, 1, r);
    end

    // Signal 1's primary off on even lanes and signal 0's on odd lanes, then the other way round
    disable_one_primary(1);
    for (int lane = 0; lane < LANES; lane++) begin
      upload_lane(lane);
      upload_loop_words(lane);
    end
    write_slot_enables();
    for (int step = 0; step < 2; step++) begin
      start_epoch(epoch);
      hold_after_start(epoch);
      if (step == 0) begin
        disable_one_primary(0);
        write_slot_enables();
      end
      wait_epoch_done(epoch);
      model_epoch(epoch);
      compare_all();
    end

    // Primaries alone. A primary's updates end with AMP_SMOOTH, and the passes of its disabled
    // secondaries send no context operation, so the next primary's load is the next thing that
    // reaches the partition.
    model.slot_enable = '0;
    for (int lane = 0; lane < LANES; lane++)
      for (int g = 0; g < GROUPS; g++)
        model.slot_enable[PASSES * lane + 10 * g] = 1;
    write_slot_enables();
    start_epoch(epoch);
    hold_after_start(epoch);
    wait_epoch_done(epoch);
    model_epoch(epoch);
    compare_all();

    // The flags under test are set in every word
    for (int n = 0; n < ENABLE_WORDS; n++)
      if (model.spoof_flag[32 * n +: 32] == 0)
        fail($sformatf("no spoof flag set in SPOOF_FLAG[%0d] to test against", n));
    expect_register("IRQ_STATUS with spoof flags set", REG_IRQ_STATUS, {30'd0, model.irq_status});

    // Writes of ones to read-only, reserved and unmapped bits and a rewrite of the enables keep every flag
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_EPOCH_COUNT, 32'hFFFF_FFFF);
    reg_write(REG_OVERRUN_COUNT, 32'hFFFF_FFFF);
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFC);
    for (int n = 0; n < ENABLE_WORDS; n++)
      reg_write(UNMAPPED + 16'(4 * n), 32'hFFFF_FFFF);
    write_slot_enables();
    compare_flags();
    expect_register("IRQ_STATUS after writes elsewhere", REG_IRQ_STATUS, {30'd0, model.irq_status});

    // One flag cleared in each word
    for (int n = 0; n < ENABLE_WORDS; n++) begin
      word = model.spoof_flag[32 * n +: 32];
      word &= -word;
      reg_write(REG_SPOOF_FLAG + 16'(4 * n), word);
      model.spoof_flag[32 * n +: 32] &= ~word;
    end
    compare_flags();
  endtask

  // Hardware set against a software clear of one flag bit in the same cycle

  // Interrupt pin changes, sampled on the falling core clock edge after the flops have moved
  longint core_cycle = 0;
  longint epoch_rise_cycle = -1;
  longint epoch_fall_cycle = -1;
  longint spoof_fall_cycle = -1;
  real epoch_rise_time = -1.0;
  real spoof_fall_time = -1.0;
  logic irq_epoch_before = 0;
  logic irq_spoof_before = 0;

  always @(negedge core_clk) begin
    core_cycle++;
    if (irq_epoch_before === 1'b0 && irq_epoch === 1'b1) begin
      epoch_rise_cycle = core_cycle;
      epoch_rise_time = $realtime;
    end
    if (irq_epoch_before === 1'b1 && irq_epoch === 1'b0)
      epoch_fall_cycle = core_cycle;
    if (irq_spoof_before === 1'b1 && irq_spoof === 1'b0) begin
      spoof_fall_cycle = core_cycle;
      spoof_fall_time = $realtime;
    end
    irq_epoch_before = irq_epoch;
    irq_spoof_before = irq_spoof;
  end

  // Every epoch ends with EPOCH_DONE set, and the test writes ones to both IRQ_STATUS bits so that the
  // clear lands in the cycle of that set. IRQ_STATUS.SPOOF is set earlier in the same epoch and marks
  // the cycle of the clear on irq_spoof, while irq_epoch marks the set. The clear is aimed from the
  // delay measured in the attempts before, until one lands in the set's cycle.
  task automatic test_flag_race();
    localparam int ATTEMPTS = 8;
    bit found;
    bit [31:0] value;
    int first;
    int stream_epoch;
    int same_cycle;
    longint clear_cycle;
    longint set_cycle;
    longint rise_before;
    longint spoof_before;
    real done_delay;
    real clear_latency;
    real predicted;
    real launch;
    real deadline;
    bit [31:0] unused;
    response_t response;

    lane_signal[0][0] = tracking_signal(1, 0.5);
    bring_up_stream(found);
    if (!found)
      return;

    // Signal 0 on lane 0, its secondaries locked from the first epoch and 2 kHz off the primary, so
    // that each spoof flag rises again in every epoch after it is cleared
    program_loops(1, 0, 10, 0);
    plan_group(0, 0, lane_signal[0][0], 0, 0, 10'd0);
    calibrate_primary(0, 0, 0);
    for (int k = 1; k < 10; k++) begin
      record_t r;
      r = model.read_record(0, k, 0);
      r.w0[31:0] = r.w0[31:0] + carrier_rate_of(2000.0);
      model.write_record(0, k, 0, r);
    end
    model.slot_enable[0 +: 10] = '1;
    upload_lane(0);
    upload_loop_words(0);
    write_slot_enables();

    // The first epoch gives the delay from an epoch's last sample to its EPOCH_DONE
    rise_before = epoch_rise_cycle;
    start_epoch(first);
    deadline = epoch_complete_time(first) + 1.2 * real'(EPOCH_CYCLE_LIMIT) * core_period;
    while (epoch_rise_cycle == rise_before && $realtime < deadline)
      @(posedge core_clk);
    if (epoch_rise_cycle == rise_before) begin
      fail("no epoch-done interrupt in time");
      return;
    end
    done_delay = epoch_rise_time - epoch_complete_time(first);
    clear_latency = 8.0 * core_period;
    same_cycle = 0;

    for (int attempt = 1; attempt <= ATTEMPTS && same_cycle == 0; attempt++) begin
      stream_epoch = first + attempt;
      predicted = epoch_complete_time(stream_epoch) + done_delay;

      // Flags and status cleared while the engine is idle between epochs
      for (int n = 0; n < ENABLE_WORDS; n++)
        reg_write(REG_SPOOF_FLAG + 16'(4 * n), 32'hFFFF_FFFF);
      reg_write(REG_IRQ_STATUS, 32'h3);
      reg_read(REG_EPOCH_COUNT, value);
      check_value("EPOCH_COUNT before the attempt", 32'(attempt), value);

      while (irq_spoof !== 1'b1 && $realtime < predicted - 20000.0)
        @(posedge core_clk);
      if (irq_spoof !== 1'b1 || irq_epoch !== 1'b0) begin
        fail($sformatf("attempt %0d: irq_spoof %b and irq_epoch %b before the clear, expected 1 and 0",
                       attempt, irq_spoof, irq_epoch));
        return;
      end

      // Address phase on the hclk edge nearest the aim
      if (predicted - clear_latency - 0.5 * HCLK_PERIOD > $realtime)
        wait_ns(predicted - clear_latency - 0.5 * HCLK_PERIOD - $realtime);
      bus_tick();
      launch = $realtime;
      rise_before = epoch_rise_cycle;
      spoof_before = spoof_fall_cycle;
      ahb_transfer(1, REG_IRQ_STATUS, 32'h3, unused, response);
      if (response != RESPONSE_OKAY)
        fail($sformatf("attempt %0d: clear of IRQ_STATUS answered %s", attempt, response.name()));
      deadline = predicted + 200.0 * core_period;
      while ((epoch_rise_cycle == rise_before || spoof_fall_cycle == spoof_before) && $realtime < deadline)
        @(posedge core_clk);
      repeat (4) @(posedge core_clk);

      // Outcome: a set in the clear's cycle or later leaves EPOCH_DONE set, an earlier one is cleared
      reg_read(REG_EPOCH_COUNT, value);
      check_value("EPOCH_COUNT after the attempt", 32'(attempt + 1), value);
      if (spoof_fall_cycle == spoof_before) begin
        fail($sformatf("attempt %0d: the clear never reached IRQ_STATUS.SPOOF", attempt));
        return;
      end
      if (epoch_rise_cycle == rise_before) begin
        fail($sformatf("attempt %0d: EPOCH_DONE set lost against a clear in the same epoch", attempt));
        return;
      end
      clear_cycle = spoof_fall_cycle;
      set_cycle = epoch_rise_cycle;
      reg_read(REG_IRQ_STATUS, value);
      check_value($sformatf("attempt %0d: IRQ_STATUS.EPOCH_DONE with the clear %0d cycles after the set",
                            attempt, clear_cycle - set_cycle), clear_cycle <= set_cycle, value[0]);
      if (clear_cycle > set_cycle)
        check_value($sformatf("attempt %0d: cycle of the irq_epoch fall", attempt), clear_cycle, epoch_fall_cycle);
      else
        check_value($sformatf("attempt %0d: irq_epoch after the clear", attempt), 1, irq_epoch);
      if (clear_cycle == set_cycle)
        same_cycle++;
      $display("attempt %0d: clear %0d core cycles after the set, EPOCH_DONE %0d", attempt,
               clear_cycle - set_cycle, value[0]);

      // Aim of the next attempt
      clear_latency = spoof_fall_time - launch;
      done_delay = epoch_rise_time - epoch_complete_time(stream_epoch);
    end
    if (same_cycle == 0)
      fail($sformatf("no clear met the EPOCH_DONE set in its core cycle in %0d attempts", ATTEMPTS));
  endtask

  initial begin
    bit [9:0] table_states[32];
    longint unsigned stream_seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fail_limit=%d", vpt_checker::limit));
    void'($urandom(seed));
    $readmemh("tests/cases/ca_g2_start.hex", table_states);
    stream_seed = {$urandom, $urandom};
    stream = new(stream_seed);
    stream.load_g2_start(table_states);
    model = new();
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period);
    power_up();
    case (test_name)
      "workload": test_workload();
      "long_clean": test_long_clean();
      "spoofer_offsets": test_spoofer_offsets();
      "registers": test_registers();
      "scenarios": test_scenarios();
      "slot_writes": test_slot_writes();
      "core_reset": test_core_reset();
      "sample_reset": test_sample_reset();
      "host_reset": test_host_reset();
      "replay_reset": test_replay_reset();
      "resets_together": test_resets_together();
      "overrun": test_overrun();
      "limits": test_limits();
      "flag_race": test_flag_race();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
