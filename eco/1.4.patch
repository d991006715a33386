diff -ruN a/rtl/vpt_top.sv b/rtl/vpt_top.sv
--- a/rtl/vpt_top.sv
+++ b/rtl/vpt_top.sv
@@ -110,6 +110,11 @@
   logic [16:0]                 reg_lock_threshold;
   logic [7:0]                  reg_lock_epochs;
   logic [23:0]                 reg_spoof_threshold;
+  logic [4:0]                  epoch_kp;
+  logic [4:0]                  epoch_kf;
+  logic [4:0]                  epoch_kc;
+  logic [4:0]                  epoch_ko;
+  logic [3:0]                  epoch_amp_shift;
   logic                        eng_spoof_set;
   logic [8:0]                  eng_spoof_slot;
 
@@ -373,6 +378,26 @@
     .irq_spoof(irq_spoof)
   );
 
+  // Gains of the running epoch
+  // One slot update reads KC in three cycles and AMP_SHIFT in two, so the engine takes them from copies that
+  // load in the cycle after an epoch starts, when it has no update in hand. The copies stay on the free core
+  // clock, because the engine's own clock is stopped in that cycle.
+  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
+    if (!core_rst_sync_n) begin
+      epoch_kp <= 5'd0;
+      epoch_kf <= 5'd0;
+      epoch_kc <= 5'd0;
+      epoch_ko <= 5'd0;
+      epoch_amp_shift <= 4'd0;
+    end else if (seq_epoch_start) begin
+      epoch_kp <= reg_kp;
+      epoch_kf <= reg_kf;
+      epoch_kc <= reg_kc;
+      epoch_ko <= reg_ko;
+      epoch_amp_shift <= reg_amp_shift;
+    end
+  end
+
   // loop engine and its two banks
   vpt_loop_engine #(
     .SAMPLES_PER_CYCLE(S)
@@ -386,11 +411,11 @@
     .seq_pass_enable(seq_pass_enable),
     .eng_collect_done(eng_collect_done),
     .eng_epoch_done(eng_epoch_done),
-    .reg_kp(reg_kp),
-    .reg_kf(reg_kf),
-    .reg_kc(reg_kc),
-    .reg_ko(reg_ko),
-    .reg_amp_shift(reg_amp_shift),
+    .reg_kp(epoch_kp),
+    .reg_kf(epoch_kf),
+    .reg_kc(epoch_kc),
+    .reg_ko(epoch_ko),
+    .reg_amp_shift(epoch_amp_shift),
     .reg_lock_threshold(reg_lock_threshold),
     .reg_lock_epochs(reg_lock_epochs),
     .reg_spoof_threshold(reg_spoof_threshold),
diff -ruN a/tb/vpt_model_pkg.sv b/tb/vpt_model_pkg.sv
--- a/tb/vpt_model_pkg.sv
+++ b/tb/vpt_model_pkg.sv
@@ -546,6 +546,11 @@
     int gain_kc;
     int gain_ko;
     int amp_shift;
+    int epoch_kp;
+    int epoch_kf;
+    int epoch_kc;
+    int epoch_ko;
+    int epoch_amp_shift;
     int lock_threshold;
     int lock_epochs;
     int spoof_threshold;
@@ -579,6 +584,11 @@
       twin.gain_kc = gain_kc;
       twin.gain_ko = gain_ko;
       twin.amp_shift = amp_shift;
+      twin.epoch_kp = epoch_kp;
+      twin.epoch_kf = epoch_kf;
+      twin.epoch_kc = epoch_kc;
+      twin.epoch_ko = epoch_ko;
+      twin.epoch_amp_shift = epoch_amp_shift;
       twin.lock_threshold = lock_threshold;
       twin.lock_epochs = lock_epochs;
       twin.spoof_threshold = spoof_threshold;
@@ -598,6 +608,7 @@
       gain_kc = 0;
       gain_ko = 0;
       amp_shift = 0;
+      capture_settings();
       lock_threshold = 0;
       lock_epochs = 0;
       spoof_threshold = 0;
@@ -611,6 +622,15 @@
       gain_ko = int'(value[28:24]);
     endfunction
 
+    // Gains and smoothing shift as the engine takes them at an epoch's start
+    function void capture_settings();
+      epoch_kp = gain_kp;
+      epoch_kf = gain_kf;
+      epoch_kc = gain_kc;
+      epoch_ko = gain_ko;
+      epoch_amp_shift = amp_shift;
+    endfunction
+
     function record_t read_record(int lane, int j, int copy);
       record_t r;
       r.w0 = context_word[lane][record_word(j, copy, 0)];
@@ -652,11 +672,14 @@
       return result;
     endfunction
 
-    // One epoch: a pass of every lane-local slot on eight lanes, each followed by collection and processing
-    function void run_epoch(vpt_stream stream, longint first);
+    // One epoch: a pass of every lane-local slot on eight lanes, each followed by collection and processing.
+    // Without capture the epoch runs on settings that the caller has put into the epoch copies.
+    function void run_epoch(vpt_stream stream, longint first, bit capture = 1);
       int parity;
       int slot;
 
+      if (capture)
+        capture_settings();
       load_epoch(stream, first);
       parity = epoch_count & 1;
       for (int s = 0; s < SLOTS; s++)
@@ -777,13 +800,13 @@
 
       rate = int'(last_result[slot][6]);
       if (primary || locked) begin
-        phase_add = (carrier_error <<< 18) >>> gain_kp;
-        rate_new = saturate(longint'(rate) + longint'((carrier_error <<< 12) >>> gain_kf), -(1 << 23), (1 << 23) - 1);
-        integral_limit = 64'sd1 <<< (gain_kc > 27 ? 29 : gain_kc + 2);
+        phase_add = (carrier_error <<< 18) >>> epoch_kp;
+        rate_new = saturate(longint'(rate) + longint'((carrier_error <<< 12) >>> epoch_kf), -(1 << 23), (1 << 23) - 1);
+        integral_limit = 64'sd1 <<< (epoch_kc > 27 ? 29 : epoch_kc + 2);
         integral = saturate(longint'($signed(loop_word[INTEGRAL_BASE + slot][29:0])) + 4 * longint'(code_error),
                             -integral_limit, integral_limit - 1);
         code_new = saturate(longint'(NOMINAL_CODE_RATE) + longint'(aid(rate_new))
-                            + longint'((code_error <<< 8) >>> gain_kc) + longint'(integral >>> gain_kc), 0, (1 << 20) - 1);
+                            + longint'((code_error <<< 8) >>> epoch_kc) + longint'(integral >>> epoch_kc), 0, (1 << 20) - 1);
       end else begin
         phase_add = 0;
         integral = 0;
@@ -792,7 +815,7 @@
         measured = int'(last_result[slot][8]);
         difference = programmed - measured;
         code_new = saturate(longint'(NOMINAL_CODE_RATE) + longint'(aid(rate_new))
-                            + longint'(difference >>> gain_ko), 0, (1 << 20) - 1);
+                            + longint'(difference >>> epoch_ko), 0, (1 << 20) - 1);
       end
       loop_word[slot][63:56] = 8'(count);
       loop_word[slot][55:32] = 24'(rate_new);
@@ -818,11 +841,11 @@
 
       // Half a smoothing step on the operand makes the partition's shift round to nearest
       if (primary) begin
-        estimate = amplitude_estimate(prompt_i) + (amp_shift > 0 ? 1 << (amp_shift - 1) : 0);
+        estimate = amplitude_estimate(prompt_i) + (epoch_amp_shift > 0 ? 1 << (epoch_amp_shift - 1) : 0);
         estimate = estimate > 1023 ? 1023 : estimate;
         amplitude = {1'b0, context_word[lane][target + 2][9:0]};
         step = 11'(estimate) - amplitude;
-        amplitude = amplitude + 11'($signed(step) >>> amp_shift);
+        amplitude = amplitude + 11'($signed(step) >>> epoch_amp_shift);
         context_word[lane][target + 2][9:0] = amplitude[9:0];
       end
     endfunction
diff -ruN a/tb/vpt_tb.sv b/tb/vpt_tb.sv
--- a/tb/vpt_tb.sv
+++ b/tb/vpt_tb.sv
@@ -54,11 +54,6 @@
     forever #(SAMPLE_PERIOD / 2.0) sample_clk = ~sample_clk;
   end
 
-  initial begin
-    #0.7;
-    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
-  end
-
   // Design under test
   logic [1:0] sample_i = 0;
   logic [1:0] sample_q = 0;
@@ -205,7 +200,9 @@
   real last_tick = -1.0;
 
   task automatic bus_tick();
+    hclk_users++;
     @(posedge hclk);
+    hclk_users--;
     #1;
     last_tick = $realtime;
   endtask
@@ -233,6 +230,8 @@
   bit [31:0] agent_read_data;
   response_t agent_response;
   int agent_cycles;
+  real agent_accept;
+  real agent_done;
 
   initial begin
     forever begin
@@ -242,6 +241,27 @@
     end
   end
 
+  // Bus clock. It stops low while the bench waits on the core with no transfer in hand, which spares the
+  // simulator most of its bus clock edges, and a transfer or a bus tick starts it again half a period later.
+  bit hclk_pause = 0;
+  int hclk_users = 0;
+
+  initial begin
+    #0.7;
+    forever begin
+      #(HCLK_PERIOD / 2.0) hclk = ~hclk;
+      if (!hclk && hclk_pause && hclk_users == 0 && !agent_busy)
+        wait (!hclk_pause || hclk_users != 0 || agent_busy);
+    end
+  end
+
+  // Wait with the bus clock stopped
+  task automatic quiet_wait(real delay);
+    hclk_pause = 1;
+    #(delay);
+    hclk_pause = 0;
+  endtask
+
   // Address phase now, pipelined behind the previous transfer; ends in the cycle its data phase ends
   task automatic drive_transfer();
     int waited;
@@ -258,6 +278,7 @@
     hwrite = agent_write;
     hsize = agent_size;
     bus_tick();
+    agent_accept = last_tick - 1.0;
     bus_idle();
     hwdata = agent_data;
     waited = 0;
@@ -267,6 +288,7 @@
       if (hresetn !== 1'b1)
         return;
       if (hreadyout === 1'b1) begin
+        agent_done = last_tick - 1.0;
         if (hresp === 1'b1 && !error_first)
           fail($sformatf("one-cycle ERROR at 0x%04h", agent_address));
         if (hresp !== 1'b1 && error_first)
@@ -686,7 +708,7 @@
     while (epoch_complete_time(next) + 1000.0 < $realtime)
       next++;
     if ($realtime > epoch_complete_time(next) - 3000.0) begin
-      wait_ns(epoch_complete_time(next) + 1500.0 - $realtime);
+      quiet_wait(epoch_complete_time(next) + 1500.0 - $realtime);
       next++;
     end
   endtask
@@ -705,12 +727,16 @@
     bit [31:0] value;
     deadline = epoch_complete_time(stream_epoch) > $realtime ? epoch_complete_time(stream_epoch) : $realtime;
     deadline += 1.2 * real'(EPOCH_CYCLE_LIMIT) * core_period;
-    while (irq_epoch !== 1'b1) begin
-      @(posedge core_clk);
-      if ($realtime > deadline) begin
-        fail("no epoch-done interrupt in time");
-        finish_bench();
-      end
+    hclk_pause = 1;
+    fork
+      wait (irq_epoch === 1'b1);
+      #(deadline - $realtime);
+    join_any
+    disable fork;
+    hclk_pause = 0;
+    if (irq_epoch !== 1'b1) begin
+      fail("no epoch-done interrupt in time");
+      finish_bench();
     end
     reg_read(REG_IRQ_STATUS, value);
     if (value[0] !== 1'b1)
@@ -727,7 +753,12 @@
     bit [SLOTS-1:0] enables;
     enables = model.slot_enable;
     model.slot_enable = started_enables;
-    model.run_epoch(stream, epoch_sample(stream_epoch, 0));
+    if (setting_writes.size() > 0) begin
+      logged_settings(stream_epoch, epoch_cycles);
+      model.run_epoch(stream, epoch_sample(stream_epoch, 0), 0);
+    end else begin
+      model.run_epoch(stream, epoch_sample(stream_epoch, 0));
+    end
     model.slot_enable = enables;
     model.irq_status[0] = 0;
     expect_register("EPOCH_COUNT", REG_EPOCH_COUNT, 32'(model.epoch_count));
@@ -920,6 +951,8 @@
   task automatic hold_after_start(int stream_epoch, bit clear_run = 1);
     bit [31:0] status;
     real start;
+    if (epoch_complete_time(stream_epoch) - 2000.0 > $realtime)
+      quiet_wait(epoch_complete_time(stream_epoch) - 2000.0 - $realtime);
     start = $realtime;
     do begin
       reg_read(REG_STATUS, status);
@@ -1751,7 +1784,7 @@
     write_slot_enables();
 
     // RUN set after stream epoch 0 is complete, so that epoch is dropped
-    wait_ns(epoch_complete_time(0) + 2000.0 - $realtime);
+    quiet_wait(epoch_complete_time(0) + 2000.0 - $realtime);
     for (int step = 0; step < 3; step++) begin
       parity = model.epoch_count & 1;
       loaded_primary = model.read_record(1, 0, parity);
@@ -2378,7 +2411,7 @@
     // Epoch 0 runs with RUN left set; epoch 1 completes and waits, then epoch 2 takes its place
     start_epoch(first);
     check_value("first stream epoch", 0, first);
-    wait_ns(epoch_complete_time(2) + 3000.0 - $realtime);
+    quiet_wait(epoch_complete_time(2) + 3000.0 - $realtime);
     expect_register("STATUS while the first epoch runs", REG_STATUS, 1);
     expect_register("OVERRUN_COUNT once epoch 2 replaced epoch 1", REG_OVERRUN_COUNT, 1);
     expected_overruns = 1;
@@ -2389,7 +2422,7 @@
     model_epoch(first);
     compare_lane(0);
     compare_loop_banks(0);
-    wait_ns(20000.0);
+    quiet_wait(20000.0);
     expect_register("STATUS after the waiting epoch was dropped", REG_STATUS, 0);
     expect_register("EPOCH_COUNT after the waiting epoch was dropped", REG_EPOCH_COUNT, 1);
   endtask
@@ -2425,7 +2458,7 @@
     start_epoch(first);
     check_value("first stream epoch", 0, first);
     hold_after_start(first, 0);
-    wait_ns(300000.0);
+    quiet_wait(300000.0);
     wait_ns(last_core_rise + core_period - 0.3 - $realtime);
     old_origin = stream_origin;
     pulse_sample_reset(RESET_MINIMUM);
@@ -2446,7 +2479,7 @@
     // Only the partial epoch is dropped: nothing starts before the new stream's first epoch is complete
     stream_origin = new_origin;
     if (epoch_complete_time(0) - 5000.0 > $realtime)
-      wait_ns(epoch_complete_time(0) - 5000.0 - $realtime);
+      quiet_wait(epoch_complete_time(0) - 5000.0 - $realtime);
     else
       fail("read-back ran past the new stream's first epoch");
     expect_register("STATUS before the new stream's first epoch", REG_STATUS, 0);
@@ -2524,8 +2557,13 @@
       upload_loop_words(lane);
     end
     write_slot_enables();
+
+    // Each epoch also takes a LOOP_GAINS or AMP_SHIFT write at its capture and the other register in its work
+    start_settings_writes();
+    case_wanted = 6'b111000;
     for (int step = 0; step < 2; step++) begin
       start_epoch(epoch);
+      settings_writes_into(epoch, 0);
       hold_after_start(epoch);
       if (step == 0) begin
         disable_one_primary(0);
@@ -2534,6 +2572,7 @@
       wait_epoch_done(epoch);
       model_epoch(epoch);
       compare_all();
+      check_settings_read_back();
     end
 
     // Primaries alone. A primary's updates end with AMP_SMOOTH, and the passes of its disabled
@@ -2545,10 +2584,13 @@
         model.slot_enable[PASSES * lane + 10 * g] = 1;
     write_slot_enables();
     start_epoch(epoch);
+    settings_writes_into(epoch, 0);
     hold_after_start(epoch);
     wait_epoch_done(epoch);
     model_epoch(epoch);
     compare_all();
+    check_settings_read_back();
+    check_capture_cases();
 
     // The flags under test are set in every word
     for (int n = 0; n < ENABLE_WORDS; n++)
@@ -2606,6 +2648,233 @@
     irq_spoof_before = irq_spoof;
   end
 
+  // Loop gains and smoothing shift written around an epoch's capture and in the middle of slot updates
+
+  // Each capture case writes one register so that it lands a number of core edges from the capture edge:
+  // the edge that ends the cycle two before BUSY rises, the edge that ends the cycle before, the capture
+  // edge itself, and the edge after it. The first two are used by the epoch and the others from the next.
+  localparam int CAPTURE_CASES = 6;
+  localparam int CASE_OFFSET[CAPTURE_CASES] = '{-1, 0, -1, 0, -2, 1};
+  localparam bit CASE_SHIFT[CAPTURE_CASES] = '{0, 0, 1, 1, 0, 0};
+
+  // Core edges from the capture edge to the edge that ends AID of lane 0's slot 0, and to one between the
+  // end of its RATE_NEW and its AMP_SMOOTH launch, with lane 0's group 0 alone enabled (later slots move by
+  // 12 cycles from epoch to epoch). A write on the first splits KC within the update, since RATE_NEW and AID
+  // have read it and CODE_TERM has not, and one on the second splits AMP_SHIFT between the amplitude's
+  // rounding and the launch. The other register is written in mid-epoch.
+  localparam int SLOT_0_AID_END = 5214;
+  localparam int SLOT_0_AMP_WINDOW = 5228;
+  localparam int MID_EPOCH = 30000;
+
+  // Core edges from the first core edge after the FIFO takes an epoch's last word to its capture edge,
+  // the aim of the first epoch; later epochs take it from the one before
+  localparam int CAPTURE_DELAY_FIRST = 6;
+
+  localparam bit [31:0] GAIN_WORDS[5] = '{32'h0D10_0B03, 32'h0F12_0902, 32'h0C11_0A01, 32'h0E0F_0B02,
+                                          32'h0E11_0A02};
+  localparam int SHIFT_VALUES[4] = '{3, 1, 4, 2};
+
+  typedef struct {
+    real landed;
+    bit shift;
+    bit [31:0] value;
+  } setting_write_t;
+
+  setting_write_t setting_writes[$];
+  bit [31:0] gains_start;
+  int shift_start;
+  int next_gains = 0;
+  int next_shift = 0;
+  int capture_delay = CAPTURE_DELAY_FIRST;
+  bit [CAPTURE_CASES-1:0] case_met = '0;
+  bit [CAPTURE_CASES-1:0] case_wanted = '0;
+  bit [1:0] update_split_met = '0;
+
+  function automatic string setting_name(bit shift);
+    if (shift)
+      return "AMP_SHIFT";
+    return "LOOP_GAINS";
+  endfunction
+
+  // First core rising edge after time t
+  function automatic real core_edge_after(real t);
+    return last_core_rise + core_period * $floor((t - last_core_rise) / core_period + 1.0);
+  endfunction
+
+  // Landing edge of the register write whose address phase the hclk edge `accept` took: the request rises
+  // three hclk edges later, the core's synchronizer takes it at the next core edge, and the register file
+  // writes three core edges after that
+  function automatic real landing_edge(real accept);
+    return core_edge_after(accept + 3.0 * HCLK_PERIOD) + 3.0 * core_period;
+  endfunction
+
+  function automatic real predicted_capture(int stream_epoch);
+    return core_edge_after(epoch_complete_time(stream_epoch) + SAMPLE_PERIOD) + real'(capture_delay) * core_period;
+  endfunction
+
+  // Register values after the logged writes that landed before time t
+  function automatic void settings_before(real t, output bit [31:0] gains, output int shift);
+    gains = gains_start;
+    shift = shift_start;
+    foreach (setting_writes[n])
+      if (setting_writes[n].landed < t) begin
+        if (setting_writes[n].shift)
+          shift = int'(setting_writes[n].value);
+        else
+          gains = setting_writes[n].value;
+      end
+  endfunction
+
+  // Write of LOOP_GAINS or AMP_SHIFT with a value that differs from the register's, logged with its landing edge,
+  // which the acknowledge must follow by three hclk edges
+  task automatic setting_write(bit shift);
+    bit [31:0] unused;
+    bit [31:0] gains;
+    bit [31:0] value;
+    int current;
+    real landed;
+    response_t response;
+    settings_before($realtime + 1.0e6, gains, current);
+    if (shift) begin
+      value = 32'(SHIFT_VALUES[next_shift % 4]);
+      next_shift++;
+      if (int'(value) == current) begin
+        value = 32'(SHIFT_VALUES[next_shift % 4]);
+        next_shift++;
+      end
+    end else begin
+      value = GAIN_WORDS[next_gains % 5];
+      next_gains++;
+      if (value == gains) begin
+        value = GAIN_WORDS[next_gains % 5];
+        next_gains++;
+      end
+    end
+    ahb_transfer(1, shift ? REG_AMP_SHIFT : REG_LOOP_GAINS, value, unused, response);
+    if (response != RESPONSE_OKAY)
+      fail($sformatf("write of 0x%08h to %s answered %s", value, setting_name(shift), response.name()));
+    landed = landing_edge(agent_accept);
+    if (!(landed > agent_done - 3.0 * HCLK_PERIOD && landed <= agent_done - 2.0 * HCLK_PERIOD))
+      fail($sformatf("%s write taken at %0.3f ns and acknowledged at %0.3f ns cannot land at %0.3f ns",
+                     setting_name(shift), agent_accept, agent_done, landed));
+    setting_writes.push_back('{landed, shift, value});
+  endtask
+
+  // The same write aimed at core edge `target`. The bus clock stops and restarts so that the request rises
+  // half a core cycle into the cycle that its synchronizer needs.
+  task automatic aimed_setting_write(bit shift, real target);
+    real restart;
+    repeat (8)
+      bus_tick();
+    restart = target - 3.5 * core_period - 4.5 * HCLK_PERIOD;
+    if (restart - $realtime < 2.0 * HCLK_PERIOD) begin
+      fail($sformatf("%s write aimed at %0.3f ns comes too late", setting_name(shift), target));
+      return;
+    end
+    quiet_wait(restart - $realtime);
+    setting_write(shift);
+  endtask
+
+  // Writes into stream epoch e: the first wanted capture case not yet met at its capture, then with `split`
+  // one register in the middle of slot 0's update and the other in mid-epoch, else the other in mid-epoch
+  task automatic settings_writes_into(int stream_epoch, bit split);
+    real capture;
+    int c;
+    capture = predicted_capture(stream_epoch);
+    c = 0;
+    while (c < CAPTURE_CASES - 1 && (case_met[c] || !case_wanted[c]))
+      c++;
+    aimed_setting_write(CASE_SHIFT[c], capture + real'(CASE_OFFSET[c]) * core_period);
+    if (!split) begin
+      aimed_setting_write(!CASE_SHIFT[c], capture + real'(MID_EPOCH) * core_period);
+    end else if (stream_epoch % 2 == 0) begin
+      aimed_setting_write(0, capture + real'(SLOT_0_AID_END) * core_period);
+      aimed_setting_write(1, capture + real'(MID_EPOCH) * core_period);
+    end else begin
+      aimed_setting_write(1, capture + real'(SLOT_0_AMP_WINDOW) * core_period);
+      aimed_setting_write(0, capture + real'(MID_EPOCH) * core_period);
+    end
+
+    // The aims leave the bus clock in step with the core's; a restart at a random point gives the
+    // transfers after them the spread of phases that a free bus clock has
+    repeat (8)
+      bus_tick();
+    quiet_wait(2.0 * HCLK_PERIOD + real'($urandom % 1000) * HCLK_PERIOD / 1000.0);
+  endtask
+
+  // Model settings for stream epoch e, which has just raised irq_epoch: its capture edge from EPOCH_CYCLES
+  // and the pin's rise, the copies from the writes before that edge, and the registers from all writes
+  function automatic void logged_settings(int stream_epoch, int cycles);
+    bit [31:0] gains_used;
+    bit [31:0] gains_now;
+    int shift_used;
+    int shift_now;
+    int offset;
+    real capture;
+    capture = epoch_rise_time - 0.5 * core_period - real'(cycles + 1) * core_period;
+    capture_delay = int'($floor((capture - core_edge_after(epoch_complete_time(stream_epoch) + SAMPLE_PERIOD))
+                                / core_period + 0.5));
+    settings_before(capture, gains_used, shift_used);
+    settings_before($realtime, gains_now, shift_now);
+    $display("stream epoch %0d: capture at %0.3f ns, %0d core edges after the FIFO took its last word; LOOP_GAINS 0x%08h and AMP_SHIFT %0d in use",
+             stream_epoch, capture, capture_delay, gains_used, shift_used);
+    foreach (setting_writes[n]) begin
+      offset = int'($floor((setting_writes[n].landed - capture) / core_period + 0.5));
+      if (setting_writes[n].landed > capture + 5000.0 * core_period
+          && setting_writes[n].landed < capture + 6000.0 * core_period) begin
+        $display("%s write of 0x%08h lands %0d core edges after the capture edge, in slot 0's update",
+                 setting_name(setting_writes[n].shift), setting_writes[n].value, offset);
+        if (!setting_writes[n].shift && (offset == SLOT_0_AID_END - 1 || offset == SLOT_0_AID_END))
+          update_split_met[0] = 1;
+        if (setting_writes[n].shift && offset >= SLOT_0_AID_END - 1 && offset <= SLOT_0_AMP_WINDOW + 13)
+          update_split_met[1] = 1;
+      end
+      if (offset >= -2 && offset <= 1) begin
+        $display("%s write of 0x%08h lands %0d core edges from the capture edge, used %s",
+                 setting_name(setting_writes[n].shift), setting_writes[n].value, offset,
+                 offset < 0 ? "by this epoch" : "from the next");
+        for (int c = 0; c < CAPTURE_CASES; c++)
+          if (CASE_OFFSET[c] == offset && CASE_SHIFT[c] == setting_writes[n].shift)
+            case_met[c] = 1;
+      end
+    end
+
+    model.set_loop_gains(gains_used);
+    model.amp_shift = shift_used;
+    model.capture_settings();
+    model.set_loop_gains(gains_now);
+    model.amp_shift = shift_now;
+  endfunction
+
+  task automatic check_settings_read_back();
+    expect_register("LOOP_GAINS after the writes", REG_LOOP_GAINS,
+                    {3'd0, 5'(model.gain_ko), 3'd0, 5'(model.gain_kc), 3'd0, 5'(model.gain_kf), 3'd0, 5'(model.gain_kp)});
+    expect_register("AMP_SHIFT after the writes", REG_AMP_SHIFT, 32'(model.amp_shift));
+  endtask
+
+  // Lane 0 against the model after stream epoch e of the flag race
+  task automatic settle_settings_epoch(int stream_epoch);
+    bit [31:0] value;
+    reg_read(REG_EPOCH_CYCLES, value);
+    logged_settings(stream_epoch, int'(value));
+    model.run_epoch(stream, epoch_sample(stream_epoch, 0), 0);
+    compare_lane(0);
+    compare_loop_banks(0);
+    check_settings_read_back();
+  endtask
+
+  task automatic start_settings_writes();
+    gains_start = {3'd0, 5'(model.gain_ko), 3'd0, 5'(model.gain_kc), 3'd0, 5'(model.gain_kf), 3'd0, 5'(model.gain_kp)};
+    shift_start = model.amp_shift;
+  endtask
+
+  task automatic check_capture_cases();
+    for (int c = 0; c < CAPTURE_CASES; c++)
+      if (case_wanted[c] && !case_met[c])
+        fail($sformatf("no %s write landed %0d core edges from a capture edge", setting_name(CASE_SHIFT[c]),
+                       CASE_OFFSET[c]));
+  endtask
+
   // Every epoch ends with EPOCH_DONE set, and the test writes ones to both IRQ_STATUS bits so that the
   // clear lands in the cycle of that set. IRQ_STATUS.SPOOF is set earlier in the same epoch and marks
   // the cycle of the clear on irq_spoof, while irq_epoch marks the set. The clear is aimed from the
@@ -2650,21 +2919,28 @@
     upload_loop_words(0);
     write_slot_enables();
 
-    // The first epoch gives the delay from an epoch's last sample to its EPOCH_DONE
+    // The first epoch gives the delay from an epoch's last sample to its EPOCH_DONE. Every epoch also takes
+    // writes of LOOP_GAINS and AMP_SHIFT at its capture and in the middle of slot updates.
+    start_settings_writes();
+    case_wanted = 6'b000111;
     rise_before = epoch_rise_cycle;
     start_epoch(first);
+    settings_writes_into(first, 1);
     deadline = epoch_complete_time(first) + 1.2 * real'(EPOCH_CYCLE_LIMIT) * core_period;
+    hclk_pause = 1;
     while (epoch_rise_cycle == rise_before && $realtime < deadline)
       @(posedge core_clk);
+    hclk_pause = 0;
     if (epoch_rise_cycle == rise_before) begin
       fail("no epoch-done interrupt in time");
       return;
     end
+    settle_settings_epoch(first);
     done_delay = epoch_rise_time - epoch_complete_time(first);
     clear_latency = 8.0 * core_period;
     same_cycle = 0;
 
-    for (int attempt = 1; attempt <= ATTEMPTS && same_cycle == 0; attempt++) begin
+    for (int attempt = 1; attempt <= ATTEMPTS && (same_cycle == 0 || (case_wanted & ~case_met) != 0 || !(&update_split_met)); attempt++) begin
       stream_epoch = first + attempt;
       predicted = epoch_complete_time(stream_epoch) + done_delay;
 
@@ -2674,6 +2950,7 @@
       reg_write(REG_IRQ_STATUS, 32'h3);
       reg_read(REG_EPOCH_COUNT, value);
       check_value("EPOCH_COUNT before the attempt", 32'(attempt), value);
+      settings_writes_into(stream_epoch, 1);
 
       while (irq_spoof !== 1'b1 && $realtime < predicted - 20000.0)
         @(posedge core_clk);
@@ -2726,9 +3003,15 @@
       // Aim of the next attempt
       clear_latency = spoof_fall_time - launch;
       done_delay = epoch_rise_time - epoch_complete_time(stream_epoch);
+      settle_settings_epoch(stream_epoch);
     end
     if (same_cycle == 0)
       fail($sformatf("no clear met the EPOCH_DONE set in its core cycle in %0d attempts", ATTEMPTS));
+    if (!update_split_met[0])
+      fail("no LOOP_GAINS write landed between slot 0's KC reads");
+    if (!update_split_met[1])
+      fail("no AMP_SHIFT write landed between slot 0's AMP_SHIFT reads");
+    check_capture_cases();
   endtask
 
   initial begin
diff -ruN a/formal/integral_step.sby b/formal/integral_step.sby
--- a/formal/integral_step.sby
+++ b/formal/integral_step.sby
@@ -1,12 +1,14 @@
 # Loop engine whose integral step loads in every clocked cycle but AID, against the
 # engine as designed. The step is read only through the code sum in CODE_NEW, and the
-# mutant loads it again in CODE_TERM from the same integral, so the two agree unless KC
-# changes at the edge that ends AID. The harness holds KC at that edge and lets it
-# change at any other (KC_OVER_AID), with the engine driven as in the integral check.
-# The step and the code sum are left out of the merge, and every other signal, the
-# outputs among them, is merged and compared. A core cycle takes two steps, with the
-# clock low in the first. Task induction shows that copies which agree for 12 steps
-# agree from then on. The control tasks let KC change at every edge.
+# mutant loads it again in CODE_TERM from the same integral, so the two agree unless the
+# engine's KC changes at the edge that ends AID. The engine takes KC from the top's epoch
+# copy (EPOCH_COPY), and the register may change at any edge. The harness starts an epoch
+# only while no slot update is open, as the pass sequencer does (EPOCH_START_IDLE), with
+# the engine driven as in the integral check. The step and the code sum are left out of
+# the merge, and every other signal, the outputs among them, is merged and compared. A
+# core cycle takes two steps, with the clock low in the first. Task induction shows that
+# copies which agree for 12 steps agree from then on. The control tasks let an epoch
+# start in any cycle.
 
 [tasks]
 bounded held bmc
@@ -24,8 +26,8 @@
 
 [script]
 read_slang kit_models.sv gold/vpt_clock_gate.sv gold/vpt_loop_divider.sv gold/vpt_loop_engine.sv --top vpt_loop_engine
-held: read_verilog -formal -sv -D KC_OVER_AID loop_engine_env.sv
-free: read_verilog -formal -sv loop_engine_env.sv
+held: read_verilog -formal -sv -D EPOCH_COPY -D EPOCH_START_IDLE loop_engine_env.sv
+free: read_verilog -formal -sv -D EPOCH_COPY loop_engine_env.sv
 hierarchy -check -top loop_engine_env
 proc
 flatten
@@ -36,8 +38,8 @@
 design -stash gold
 
 read_slang kit_models.sv gate/vpt_clock_gate.sv gate/vpt_loop_divider.sv gate/vpt_loop_engine.sv --top vpt_loop_engine
-held: read_verilog -formal -sv -D KC_OVER_AID loop_engine_env.sv
-free: read_verilog -formal -sv loop_engine_env.sv
+held: read_verilog -formal -sv -D EPOCH_COPY -D EPOCH_START_IDLE loop_engine_env.sv
+free: read_verilog -formal -sv -D EPOCH_COPY loop_engine_env.sv
 hierarchy -check -top loop_engine_env
 proc
 flatten
diff -ruN a/formal/loop_engine_env.sv b/formal/loop_engine_env.sv
--- a/formal/loop_engine_env.sv
+++ b/formal/loop_engine_env.sv
@@ -1,4 +1,4 @@
-// The loop engine as the top drives it, with a rule for KC and the bound of the code loop integral
+// The loop engine as the top drives it, with a rule for KC or its epoch copy and the bound of the code loop integral
 module loop_engine_env (
   input  logic         reset_request_n,
   input  logic         pass_end_choice,
@@ -7,6 +7,7 @@
   input  logic [7:0]   pass_enable_choice,
   input  logic [19:0]  gains_choice,
   input  logic [4:0]   kc_choice,
+  input  logic         epoch_start_choice,
   input  logic [16:0]  lock_threshold_choice,
   input  logic [7:0]   lock_epochs_choice,
   input  logic [23:0]  spoof_threshold_choice,
@@ -68,6 +69,7 @@
   logic [7:0]   seq_pass_enable;
   logic [19:0]  reg_gains;
   logic [4:0]   reg_kc;
+  logic [4:0]   engine_kc;
   logic [16:0]  reg_lock_threshold;
   logic [7:0]   reg_lock_epochs;
   logic [23:0]  reg_spoof_threshold;
@@ -107,16 +109,46 @@
   end
 
   // KC_OVER_UPDATE holds KC from a slot's integral read to its integral write, so that
-  // one value applies to the whole update. KC_OVER_AID holds it only at the edge that
-  // ends the AID cycle. Without either, KC may change at any edge.
+  // one value applies to the whole update. Without it, KC may change at any edge.
 `ifdef KC_OVER_UPDATE
   assign kc_held = slot_open || integral_read;
-`elsif KC_OVER_AID
-  assign kc_held = aid_write;
 `else
   assign kc_held = 1'b0;
 `endif
 
+  // EPOCH_COPY gives the engine the top's epoch copy of KC, which loads in the cycle after an epoch starts,
+  // while the register itself may change at any edge. The pass sequencer starts an epoch only once the
+  // engine has reported the last update of the one before, so with EPOCH_START_IDLE no epoch starts while
+  // a slot's update is open; without it one may start in any cycle. The AID cycle lies inside every open
+  // update, and naming it as well lets induction, which also starts from unreachable states, use the rule.
+  logic epoch_start_request;
+  logic seq_epoch_start;
+  logic [4:0] kc_copy;
+
+  always @(posedge clk) begin
+    epoch_start_request <= epoch_start_choice;
+  end
+
+`ifdef EPOCH_START_IDLE
+  assign seq_epoch_start = epoch_start_request && !slot_open && !integral_read && !aid_write;
+`else
+  assign seq_epoch_start = epoch_start_request;
+`endif
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      kc_copy <= 5'd0;
+    end else if (seq_epoch_start) begin
+      kc_copy <= reg_kc;
+    end
+  end
+
+`ifdef EPOCH_COPY
+  assign engine_kc = kc_copy;
+`else
+  assign engine_kc = reg_kc;
+`endif
+
   always @(posedge clk) begin
     seq_pass_end <= pass_end_choice;
     seq_pass_slot <= pass_slot_choice;
@@ -154,7 +186,7 @@
     .eng_epoch_done      (eng_epoch_done),
     .reg_kp              (reg_gains[4:0]),
     .reg_kf              (reg_gains[9:5]),
-    .reg_kc              (reg_kc),
+    .reg_kc              (engine_kc),
     .reg_ko              (reg_gains[14:10]),
     .reg_amp_shift       (reg_gains[18:15]),
     .reg_lock_threshold  (reg_lock_threshold),
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -49,12 +49,13 @@
 ================= ================================================================================
 ``core_rst_n``    Asynchronous assertion, release through a two-flop synchronizer on ``core_clk``.
                   Every core-domain register of the top and of the partitions (``rst_n``) returns
-                  to its reset value, so slot enables, gains, flags and counters are cleared and
-                  software must program them again. SRAM contents are kept, the code loop
-                  integrals too, except a word being written when ``core_rst_n`` asserts, which
-                  is undefined (section Memory windows). The sample FIFO is
-                  reset as one unit, the ring write address returns to 0 and the sample stream
-                  restarts. The core-ready flag falls, so the AHB slave answers ERROR.
+                  to its reset value, so slot enables, gains and their epoch copies, flags and
+                  counters are cleared and software must program them again. SRAM contents are
+                  kept, the code loop integrals too, except a word being written when
+                  ``core_rst_n`` asserts, which is undefined (section Memory windows). The
+                  sample FIFO is reset as one unit, the ring write address returns to 0 and the
+                  sample stream restarts. The core-ready flag falls, so the AHB slave answers
+                  ERROR.
 ``sample_rst_n``  Asynchronous assertion, release through a two-flop synchronizer on
                   ``sample_clk``. The front end drops its partial word. Its level is also
                   synchronized into ``core_clk`` (both edges) and acts there as a synchronous
@@ -141,7 +142,8 @@
 written.
 
 An epoch that completes while ``CTRL.RUN`` is 1 waits to be replayed; one that
-completes while it is 0 is dropped, and clearing ``RUN`` drops a waiting epoch.
+completes while it is 0 is dropped, and clearing ``RUN`` drops a waiting epoch. An epoch
+whose work has started runs to its end whatever ``RUN`` does.
 The sequencer starts the waiting epoch when it is idle and ``RUN`` is 1. If an
 epoch completes while another is still waiting, the newer one takes its place and
 the older counts once in ``OVERRUN_COUNT``. An epoch that was waiting at a sample
@@ -203,10 +205,39 @@
 cycle, the set wins. ``IRQ_STATUS.SPOOF`` is set whenever a spoof flag goes from 0
 to 1.
 
-Software changes ``LOOP_GAINS`` only while ``STATUS.BUSY`` is 0. The loop engine takes
-the integral clamp and the two terms of one slot's update from KC in three different
-cycles, so a write during an epoch's work gives that epoch's updates a mix of the old and
-new gains that no rule here defines (run r29).
+Settings in use during an epoch
+-------------------------------
+
+The loop engine takes the gains KP, KF, KC and KO and the smoothing shift ``k`` from
+copies of ``LOOP_GAINS`` and ``AMP_SHIFT`` that load once an epoch, at the capture edge:
+the edge that ends the first cycle in which ``STATUS.BUSY`` is 1. Every update of the
+epoch uses those copies, and a read of either register returns the value last written,
+not the one in use. A write is performed in the core cycle in which the register file
+takes it, and the register holds the new value from the edge that ends that cycle:
+
+================ ==================================================================
+BUSY at write    First epoch that uses a ``LOOP_GAINS`` or ``AMP_SHIFT`` write
+================ ==================================================================
+0                the next epoch to start, also when the write is performed in the
+                 last cycle before ``BUSY`` rises
+1                the epoch that starts after the one in progress, also when the write
+                 is performed in the capture cycle
+================ ==================================================================
+
+So software may write the gains at any time. A write made after ``STATUS.BUSY`` has read 1
+and before that epoch's ``EPOCH_DONE`` event is used from the next epoch on. The copies
+take their reset value, 0, with the registers.
+
+``LOCK_THRESHOLD``, ``LOCK_EPOCHS`` and ``SPOOF_THRESHOLD`` have no copies. The engine
+reads each of them in a single cycle of a slot's update (the two lock compares among the
+update's bank reads, the spoof compare once the new rate is known), so no one update mixes
+two values of one register. A write during an epoch's work is used by every slot whose
+read comes after it, so the slots of one epoch can split between the old and the new
+value, and a write of ``LOCK_THRESHOLD`` followed by one of ``LOCK_EPOCHS`` can split
+across one slot's lock decision. Software changes these three only while ``STATUS.BUSY``
+is 0. The slot enables are sampled one edge earlier than the gains, at the edge that ends
+the last cycle with ``BUSY`` at 0, so a ``SLOT_ENABLE`` write performed in that cycle is
+not used by the epoch, while a gains write performed in it is.
 
 Memory windows
 --------------
@@ -276,6 +307,12 @@
                                                                          an undefined value.
 ``IRQ_STATUS``, ``SPOOF_FLAG``   hardware set, software clear            set wins in the same cycle.
 Slot enables                     software write, epoch-start sample      the value before the write's edge is sampled.
+``LOOP_GAINS``, ``AMP_SHIFT``    software write, capture of the epoch    the value before the write's edge is
+                                 copies                                  copied (section Settings in use during an
+                                                                         epoch).
+Lock and spoof thresholds        software write, the engine's read in a  the slot reads the value after the write's
+                                 slot's update                           edge if the write comes first; which
+                                                                         slots of a running epoch do is not fixed.
 ================================ ======================================= ========================================
 
 Partition ports
@@ -514,7 +551,8 @@
   and ``k = AMP_SHIFT``, where ``h = 2^(k - 1)`` for ``k`` of 1 and more and 0 for ``k = 0``.
 
 Shifts by ``KP``, ``KF``, ``KC`` and ``KO`` take 32-bit operands, and
-``programmed - measured`` is wrapped to 32 bits before its shift by ``KO``.
+``programmed - measured`` is wrapped to 32 bits before its shift by ``KO``. ``KP`` to
+``KO`` and ``k`` are the epoch's copies (section Settings in use during an epoch).
 
 The integral term lets the code loop hold a code rate that falls between the NCO's
 steps of 2^-22 chip per sample by alternating the two nearest steps, so that the
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -100,7 +100,11 @@
 -------------
 
 Software sets the loop gains and the lock rule in registers (Valerian-VPT interface
-specification, section Registers). For signals of the workload's kind, 16 signals of
+specification, section Registers). The loop engine reads the gains and the smoothing shift
+from copies taken at each epoch's start, because one slot's update reads KC in three
+cycles and ``AMP_SHIFT`` in two, so a write in mid-epoch used to give one update a mix of
+old and new values (run r29). The lock and spoof thresholds are read once in each update
+and have no copies (interface specification, section Settings in use during an epoch). For signals of the workload's kind, 16 signals of
 amplitude 0.5 to 0.7 in noise of sigma 2.0 ahead of the 2-bit quantizer, it should use:
 
 =================== ======= ==================================================
@@ -388,6 +392,11 @@
 - the link registers at the partition boundary (``vpt_launch``, ``vpt_ctx_link`` and
   the partition's port registers), which the clock tree keeps on their partition's
   branch so that one partition model holds in all four placements.
+- the epoch copies of ``LOOP_GAINS`` and ``AMP_SHIFT`` (24 flops in ``vpt_top``), which
+  load in the cycle after an epoch starts, when the loop engine's clock is stopped. They
+  are built in metal from spare flops on the free tree, each holding through a spare
+  2:1 mux whose select is the pass sequencer's ``seq_epoch_start``, so they take no gate.
+  At about 4.6 uW a flop they draw about 0.11 mW at 115 MHz.
 
 ============================ ============================================== ===================================
 Group                        Enable (loads when)                            Level
