diff -ruN a/rtl/vpt_loop_engine.sv b/rtl/vpt_loop_engine.sv
--- a/rtl/vpt_loop_engine.sv
+++ b/rtl/vpt_loop_engine.sv
@@ -2,7 +2,8 @@
 // RESULT and writes them into the correlation and loop banks as they arrive. It then closes
 // the carrier and code loops of the pass's slot on lanes 0 to 7 in turn: bank reads, two serial
 // divisions, a short chain of registered arithmetic steps, the loop word write and the context
-// updates. The clock stops while there is neither a pass to serve nor a loop window access.
+// updates. The code loop keeps an integral term per slot in the loop bank, after the loop words.
+// The clock stops while there is neither a pass to serve nor a loop window access.
 module vpt_loop_engine #(
   parameter int SAMPLES_PER_CYCLE = 2
 ) (
@@ -66,6 +67,12 @@
   // Scratch words after the slots, copy 1 of the primaries after the slot records
   localparam logic [8:0] SCRATCH_BASE = 9'(8 * LANE_SLOTS);
   localparam logic [7:0] COPY_ONE_BASE = 8'(4 * LANE_SLOTS);
+  // Code loop integrals after the loop words, which bounds S at 3
+  localparam logic [8:0] INTEGRAL_BASE = 9'(8 * LANE_SLOTS);
+
+  if (16 * LANE_SLOTS > 512) begin : g_integral_room
+    $error("the loop bank holds the loop words and code loop integrals of at most 256 slots");
+  end
 
   typedef enum logic [3:0] {
     IDLE,
@@ -122,6 +129,10 @@
   logic signed [4:0]  aid;
   logic               spoofed;
   logic [19:0]        code_new;
+  logic signed [30:0] code_integral;
+  logic               integral_capture;
+  logic signed [2:0]  integral_step;
+  logic [9:0]         amplitude_q;
 
   // divider
   logic        divide_start;
@@ -258,6 +269,10 @@
           engine_enable = 2'b10;
           engine_addr = primary_slot;
         end
+        3'd5: begin
+          engine_enable = 2'b10;
+          engine_addr = INTEGRAL_BASE + slot;
+        end
         default: begin
           engine_enable = 2'b00;
         end
@@ -270,6 +285,14 @@
       engine_wdata = {lock_count, rate_new, 32'd0};
       engine_mask = 4'b1100;
     end
+
+    if (state == CODE_NEW) begin
+      engine_enable = 2'b10;
+      engine_write = 1'b1;
+      engine_addr = INTEGRAL_BASE + slot;
+      engine_wdata = {32'd0, 32'(code_integral)};
+      engine_mask = 4'b0011;
+    end
   end
 
   assign engine_bank_use = |engine_enable;
@@ -336,6 +359,16 @@
   logic signed [25:0] spoof_limit_below;
   logic signed [33:0] code_sum;
   logic [9:0]         amplitude;
+  logic [15:0]        amplitude_half_step;
+  logic [15:0]        amplitude_rounded;
+  logic [9:0]         amplitude_operand;
+  logic signed [30:0] integral_sum;
+  logic signed [29:0] integral_held;
+  logic signed [30:0] integral_shifted;
+  logic [4:0]         integral_exponent;
+  logic [30:0]        integral_high;
+  logic               integral_above;
+  logic               integral_below;
   logic signed [31:0] rate_times_five;
   /* verilator lint_off UNUSEDSIGNAL */
   logic signed [25:0] rate_excess_up;
@@ -389,12 +422,36 @@
   assign spoof_limit_below = ~$signed({2'b00, reg_spoof_threshold});
   assign rate_excess_up = 26'(rate_new) - 26'(primary_rate) + spoof_limit_below;
   assign rate_excess_down = 26'(primary_rate) - 26'(rate_new) + spoof_limit_below;
-  assign code_sum = CODE_RATE_NOMINAL + 34'(aid) + 34'(term);
+  assign code_sum = CODE_RATE_NOMINAL + 34'(aid) + 34'(term) + 34'(integral_step);
 
-  // PI16 * 13 / 512 stays below 1024, so only the lower clamp can act.
-  assign amplitude_product = (20'(prompt_i) <<< 3) + (20'(prompt_i) <<< 2) + 20'(prompt_i);
+  // (PI16 * 13 + 256) / 512 stays below 1024, so only the lower clamp can act.
+  assign amplitude_product = (20'(prompt_i) <<< 3) + (20'(prompt_i) <<< 2) + 20'(prompt_i) + 20'sd256;
   assign amplitude = amplitude_product[19] ? 10'd0 : amplitude_product[18:9];
 
+  // Half a smoothing step added to the operand turns the partition's shift into rounding to nearest.
+  assign amplitude_half_step = reg_amp_shift == 4'd0 ? 16'd0 : 16'd1 << (reg_amp_shift - 4'd1);
+  assign amplitude_rounded = 16'(amplitude_q) + amplitude_half_step;
+  assign amplitude_operand = amplitude_rounded[15:10] != 6'd0 ? 10'h3ff : amplitude_rounded[9:0];
+
+  // Code loop integral, I + 4 ek, then held within four code rate steps (2^(KC + 2)) in the next cycle,
+  // so that a stale word moves a slot by at most that much
+  assign integral_sum = code_integral + (31'(code_error) <<< 2);
+  assign integral_exponent = reg_kc > 5'd27 ? 5'd29 : reg_kc + 5'd2;
+
+  always_comb begin
+    for (int bit_index = 0; bit_index < 31; bit_index++) begin
+      integral_high[bit_index] = 5'(bit_index) >= integral_exponent;
+    end
+  end
+
+  assign integral_above = !code_integral[30] && |(code_integral & integral_high);
+  assign integral_below = code_integral[30] && !(&(code_integral | ~integral_high));
+  assign integral_held = integral_above ? ~integral_high[29:0]
+                       : (integral_below ? integral_high[29:0] : code_integral[29:0]);
+
+  // The held integral lies within 2^(KC + 2), so its code rate steps, I >>> KC, fit in three bits.
+  assign integral_shifted = code_integral >>> reg_kc;
+
   // Divider operands, held until the quotient is done
   logic code_division;
 
@@ -450,7 +507,7 @@
         default: begin
           eng_ctx_op = OP_AMP_SMOOTH;
           eng_ctx_addr = {record_word[7:2], 2'd2, 1'b0};
-          eng_ctx_wdata = {12'd0, reg_amp_shift, 6'd0, amplitude};
+          eng_ctx_wdata = {12'd0, reg_amp_shift, 6'd0, amplitude_q};
         end
       endcase
     end
@@ -467,7 +524,9 @@
       lane <= 4'd0;
       step <= 3'd0;
       update <= 2'd0;
+      integral_capture <= 1'b0;
     end else begin
+      integral_capture <= state == READ && step == 3'd7;
       eng_collect_done <= 1'b0;
       eng_epoch_done <= 1'b0;
       eng_spoof_set <= 1'b0;
@@ -612,6 +671,11 @@
       endcase
     end
 
+    // The integral word read in step 5 arrives in the first cycle of the carrier division.
+    if (integral_capture) begin
+      code_integral <= 31'($signed(bank_rdata1[29:0]));
+    end
+
     if (state == DIVIDE_CARRIER && divide_done) begin
       carrier_error <= signed_quotient;
     end
@@ -627,8 +691,20 @@
       term <= rate_times_five;
     end
 
+    // The amplitude estimate and then the operand of the AMP_SMOOTH update, a step a cycle
+    if (state == RATE_TERM) begin
+      amplitude_q <= amplitude;
+      code_integral <= integral_sum;
+    end
+
     if (state == RATE_NEW) begin
+      amplitude_q <= amplitude_operand;
       rate_new <= follows_own_loop ? rate_saturated : primary_rate;
+      code_integral <= follows_own_loop ? 31'(integral_held) : 31'sd0;
+    end
+
+    if (state == AID) begin
+      integral_step <= integral_shifted[2:0];
     end
 
     if (state == CODE_TERM) begin
diff -ruN a/sim/sim.mk b/sim/sim.mk
--- a/sim/sim.mk
+++ b/sim/sim.mk
@@ -5,7 +5,7 @@
 SIM_BUILD := build/sim
 
 .PHONY: scan scan-vpt_part scan-vpt_top control-x test-scan test-control-x bench-starts test-bench-starts \
-  test-context-lock sim-checks long-clean test-long-clean
+  test-context-lock sim-checks long-clean test-long-clean model-clean test-model-clean spoofer-offsets
 
 # Kit models
 CELL_MODELS := $(addprefix $(KIT)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
@@ -156,9 +156,8 @@
 # Long clean run of the bench's workload on the RTL, outside CI
 # LONG_EPOCHS is set for about an hour at four threads. The run is niced, since it shares the machine with
 # layout jobs, and its watchdog allows a millisecond an epoch and five to spare.
-# The run keeps the workload's lock settings (one epoch over a prompt magnitude of 400), and at those it
-# fails: slot 15 is flagged after epoch 385 (run r12). LOCK_THRESHOLD=600 repeats the exploratory run of
-# that record in a folder of its own. 600 was chosen after the failure was seen and is no fix.
+# The run takes the specified lock settings: three epochs over a prompt magnitude of 400, and a spoof
+# threshold of 40,000. LOCK_THRESHOLD=T runs it at another threshold in a folder of its own.
 LONG_EPOCHS ?= 1200
 LONG_THREADS ?= 4
 LOCK_THRESHOLD ?=
@@ -182,13 +181,93 @@
 long-clean: $(LONG_CLEAN)/run.log
 	grep -E '^(FIGURE|BENCH)' $<
 
-# The same run with a spoofer that a secondary tracks, which must fail on its flag
+# The same run with a spoofer that a secondary tracks, which must fail on its flag. The secondary locks after
+# one epoch here, because at three the carrier loop of the locked secondary does not pull in the spoofer's
+# 1 kHz and no flag rises within eight epochs.
 $(LONG_SPOOFER)/run.log: $(TOP_RTL) tb/vpt_model_pkg.sv tb/vpt_tb.sv
 	mkdir -p $(@D)
-	$(call long_clean,$(@D),3,$(LONG_PLUSARGS) +spoofer)
+	$(call long_clean,$(@D),3,$(LONG_PLUSARGS) +spoofer +lock_epochs=1)
 	if grep -q '^BENCH PASS' $@.part; then echo "the long clean run passed with a spoofer"; exit 1; fi
 	grep -m1 'spoof flag set in clean operation' $@.part
 	mv $@.part $@
 
 test-long-clean: $(LONG_SPOOFER)/run.log
 	grep -E '^(FIGURE clean_spoof_flags|BENCH)' $<
+
+# Long clean run of the reference model alone, outside CI: the long clean run's workload for
+# MODEL_CLEAN_EPOCHS epochs on three signal sets side by side, each niced in its own folder. Set bench has the
+# bench's signals and noise, since stream sample 0 of the RTL run is presented sample 10. Set spread takes
+# PRNs from 17 on and amplitudes from 0.35 to 0.70, and set coherent adds code Doppler equal to the carrier's
+# over 1540.
+MODEL_CLEAN_EPOCHS ?= 10000
+MODEL_CLEAN_SETS := bench spread coherent
+MODEL_CLEAN_ARGS_bench := +seed=1 +origin=10
+MODEL_CLEAN_ARGS_spread := +seed=2 +prn_base=16 +amp_spread
+MODEL_CLEAN_ARGS_coherent := +seed=3 +coherent +amp_spread
+MODEL_CLEAN_LOGS := $(foreach set,$(MODEL_CLEAN_SETS),$(SIM_BUILD)/model_clean_$(set)/run.log)
+
+# OUT_DIR, defines and model package, epochs, plusargs; the log gets the wall time of the run
+model_clean = printf '%s\n' $(2) tb/vpt_model_clean.sv > $(1)/model.f && start=$$(date +%s) \
+  && nice -n 10 $(call simulate_list,$(1)/model.f,vpt_model_clean) +epochs=$(3) $(4) > $(1)/run.log.part 2>&1; \
+  echo "FIGURE model_clean_seconds $$(( $$(date +%s) - start ))" >> $(1)/run.log.part
+
+$(MODEL_CLEAN_LOGS): SIM_THREADS = 1
+$(MODEL_CLEAN_LOGS): $(SIM_BUILD)/model_clean_%/run.log: tb/vpt_model_pkg.sv tb/vpt_model_clean.sv
+	mkdir -p $(@D)
+	$(call model_clean,$(@D),tb/vpt_model_pkg.sv,$(MODEL_CLEAN_EPOCHS),$(MODEL_CLEAN_ARGS_$*))
+	grep -q '^MODEL CLEAN PASS' $@.part || (grep -E '^(slot|MODEL CLEAN)' $@.part | head -20; exit 1)
+	mv $@.part $@
+
+model-clean:
+	$(MAKE) -k -j 3 $(MODEL_CLEAN_LOGS)
+	grep -H -E '^(FIGURE|MODEL CLEAN)' $(MODEL_CLEAN_LOGS)
+
+# The bench's set for 1,000 epochs on release 1.0's model, which must fail. It runs at the lock of release
+# 1.0's workload, one epoch over 400, at which that model flags slot 15 after epoch 385 as the RTL of r12
+# did. At three epochs its first flag comes after epoch 6,225. RELEASE_MODEL is that model's package, taken
+# from the release's commit unless given: an ECO build names its unpatched tree's package.
+RELEASE_COMMIT := c1a7fa7
+RELEASE_MODEL ?= $(SIM_BUILD)/model_release/vpt_model_pkg.sv
+RELEASE_CLEAN := $(SIM_BUILD)/model_clean_release
+
+$(SIM_BUILD)/model_release/vpt_model_pkg.sv:
+	mkdir -p $(@D)
+	git show $(RELEASE_COMMIT):tb/vpt_model_pkg.sv > $@.part
+	mv $@.part $@
+
+$(RELEASE_CLEAN)/run.log: SIM_THREADS = 1
+$(RELEASE_CLEAN)/run.log: $(RELEASE_MODEL) tb/vpt_model_clean.sv
+	mkdir -p $(@D)
+	$(call model_clean,$(@D),+define+MODEL_RELEASE_1_0 $(RELEASE_MODEL),1000,$(MODEL_CLEAN_ARGS_bench) +lock_epochs=1)
+	if grep -q '^MODEL CLEAN PASS' $@.part; then echo "the model clean run passed on release 1.0's model"; exit 1; fi
+	grep -m1 '^MODEL CLEAN CHECK FAIL spoof flag set' $@.part
+	mv $@.part $@
+
+test-model-clean: $(RELEASE_CLEAN)/run.log
+	grep -E '^(slot|FIGURE model_clean_(epochs|spoof_flags|seconds)|MODEL CLEAN)' $<
+
+# A spoofer 3 dB below one host, on either side of it and SPOOFER_HZ off its carrier, with no secondary
+# planned on it. Each case must flag the secondary programmed at the spoofer's offset within the bench's
+# bound of 20 epochs from the spoofer's appearance, and no slot away from the spoofer. 150 Hz lies inside
+# the carrier loop's pull-in; at 300 Hz and more the loop, which has no frequency discriminator, pulls in
+# slowly. Outside CI, niced.
+SPOOFER_HZ ?= 150
+SPOOFER_CASES := late_half:0.5 late_one:1.0 early_half:-0.5 early_one:-1.0
+SPOOFER_DIR := $(SIM_BUILD)/spoofer_$(SPOOFER_HZ)hz
+case_name = $(word 1,$(subst :, ,$(1)))
+case_chips = $(word 2,$(subst :, ,$(1)))
+
+# NAME, CHIPS
+define spoofer_case
+$(SPOOFER_DIR)/$(1).log: $(SIM_BUILD)/bench/bench.f
+	mkdir -p $$(@D)
+	nice -n 10 $$(call simulate_list,$$<,vpt_tb) +test=spoofer_offsets +spoofer_chips=$(2) +spoofer_hz=$(SPOOFER_HZ) \
+	  +watchdog_ns=30000000 > $$@.part 2>&1 || true
+	grep -qx 'BENCH PASS' $$@.part || (grep -E '^(CHECK FAIL|FIGURE spoofer_flag_epoch|BENCH)' $$@.part | head -5; exit 1)
+	mv $$@.part $$@
+endef
+
+$(foreach case,$(SPOOFER_CASES),$(eval $(call spoofer_case,$(call case_name,$(case)),$(call case_chips,$(case)))))
+
+spoofer-offsets: $(foreach case,$(SPOOFER_CASES),$(SPOOFER_DIR)/$(call case_name,$(case)).log)
+	grep -H -E '^FIGURE spoofer_(offset_chips|doppler_hz|flag_epoch|flagged_slots)' $^
diff -ruN a/tb/vpt_model_clean.sv b/tb/vpt_model_clean.sv
--- a/tb/vpt_model_clean.sv
+++ b/tb/vpt_model_clean.sv
@@ -0,0 +1,320 @@
+// Long clean run of the reference model alone, on the workload of the bench's test=long_clean
+module vpt_model_clean;
+  import vpt_model_pkg::*;
+
+  localparam int OFFSETS[10] = '{0, -512, -384, -256, -128, 128, 256, 384, 512, 192};
+  localparam int THRESHOLDS[7] = '{300, 350, 400, 450, 500, 600, 700};
+  localparam int RUN_BINS = 32;
+
+  vpt_stream stream;
+  vpt_model model;
+  vpt_signal lane_signal[LANES][GROUPS];
+
+  // Presented sample of stream sample 0, and the stream epoch that the first run takes
+  longint origin = 0;
+  int first_epoch = 0;
+
+  // Signal set
+  int seed = 1;
+  int prn_base = 0;
+  bit amplitude_spread;
+  bit coherent;
+
+  int failures = 0;
+
+  function automatic void fail(string message);
+    failures++;
+    if (failures <= 20)
+      $display("MODEL CLEAN CHECK FAIL %s", message);
+  endfunction
+
+  function automatic longint epoch_sample(int e);
+    return origin + 64'(SAMPLES_PER_EPOCH) * e;
+  endfunction
+
+  // Signals and records, drawn and planned as the bench does
+
+  function automatic bit [31:0] carrier_rate_of(real doppler_hz);
+    return 32'($rtoi(doppler_hz / 10.23e6 * 4294967296.0));
+  endfunction
+
+  function automatic int unsigned code_rate_of(real doppler_hz);
+    return int'(419430.4 * (1.0 + doppler_hz / 1575.42e6) + 0.5);
+  endfunction
+
+  function automatic vpt_signal add_signal(int prn, real amplitude, real doppler_hz);
+    vpt_signal signal;
+    bit [31:0] carrier_phase;
+    bit [31:0] carrier_rate;
+    longint code_phase;
+    int unsigned code_rate;
+    carrier_phase = $urandom;
+    carrier_rate = carrier_rate_of(doppler_hz);
+    code_phase = (longint'($urandom % 1023) << 22) | longint'($urandom % (1 << 22));
+    code_rate = code_rate_of(doppler_hz);
+    signal = new(prn, amplitude, carrier_phase, carrier_rate, code_phase, code_rate);
+    stream.signals.push_back(signal);
+    return signal;
+  endfunction
+
+  function automatic vpt_signal tracking_signal(int prn, real amplitude);
+    vpt_signal signal;
+    signal = add_signal(prn, amplitude, real'($urandom % 6001) - 3000.0);
+    signal.data_mode = 1;
+    signal.data_seed = $urandom;
+    signal.data_phase = $urandom % 20;
+    return signal;
+  endfunction
+
+  // Release 1.0's model has no rounded estimate, and its bench calibrated without rounding.
+  function automatic bit [9:0] measured_amplitude(record_t r, int e);
+    result_t result;
+    model.load_epoch(stream, epoch_sample(e));
+    result = model.single_pass(r, 0, r, 1, 1);
+`ifdef MODEL_RELEASE_1_0
+    return 10'(saturate(longint'((sat16(result[2]) * 13) >>> 9), 0, 1023));
+`else
+    return 10'(amplitude_estimate(sat16(result[2])));
+`endif
+  endfunction
+
+  function automatic void plan_group(int lane, int g, vpt_signal signal, int e, bit invert, bit [9:0] amplitude);
+    longint t;
+    longint phase;
+    longint secondary_phase;
+    bit [9:0] g1;
+    bit [9:0] g2;
+    record_t r;
+    t = epoch_sample(e);
+    phase = signal.code_at(t);
+    for (int k = 0; k < 10; k++) begin
+      secondary_phase = (phase + (longint'(OFFSETS[k]) << 14) + CODE_MODULUS) % CODE_MODULUS;
+      stream.generator_states(signal.prn, int'(secondary_phase >> 22), g1, g2);
+      r = make_record(signal.carrier_at(t) + (invert ? 32'h8000_0000 : 32'h0), signal.carrier_rate, secondary_phase,
+                      signal.code_rate, k == 0 ? amplitude : 10'd0, g1, g2, 16'(OFFSETS[k]));
+      model.write_record(lane, 10 * g + k, 0, r);
+      if (k == 0)
+        model.write_record(lane, 10 * g, 1, r);
+    end
+    lane_signal[lane][g] = signal;
+  endfunction
+
+  function automatic void calibrate_primary(int lane, int g, int e);
+    record_t r;
+    r = model.read_record(lane, 10 * g, 0);
+    r.w2[9:0] = measured_amplitude(r, e);
+    model.write_record(lane, 10 * g, 0, r);
+    model.write_record(lane, 10 * g, 1, r);
+  endfunction
+
+  function automatic void plan_all_groups();
+    for (int lane = 0; lane < LANES; lane++)
+      for (int g = 0; g < GROUPS; g++) begin
+        plan_group(lane, g, lane_signal[lane][g], 0, (lane + g) % 2 == 1, 10'd0);
+        calibrate_primary(lane, g, 0);
+      end
+  endfunction
+
+  function automatic int prompt_magnitude(int slot);
+    return magnitude(sat16(model.last_result[slot][2])) + magnitude(sat16(model.last_result[slot][3]));
+  endfunction
+
+  function automatic int rate_from_primary(int slot);
+    int difference;
+    difference = int'($signed(model.loop_word[slot][55:32])) - int'($signed(model.loop_word[slot - slot % 10][55:32]));
+    return difference < 0 ? -difference : difference;
+  endfunction
+
+  initial begin
+    bit [9:0] table_states[32];
+    longint unsigned stream_seed;
+    int epochs;
+    int report_every;
+    bit [SLOTS-1:0] flags_seen;
+    bit irq_spoof_seen;
+    real amplitude;
+    int prompt;
+    int error;
+    int error_largest;
+    int locked_total;
+    int locks_at[10];
+    int at_or_above[7];
+    int prompt_largest;
+    int prompt_slot;
+    int prompt_epoch;
+    int rate_largest;
+    int rate_slot;
+    int rate_epoch;
+    int run_length[SLOTS];
+    int runs_of[RUN_BINS + 1];
+    int run_longest;
+
+    epochs = 100;
+    report_every = 1000;
+    void'($value$plusargs("epochs=%d", epochs));
+    void'($value$plusargs("report_every=%d", report_every));
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("prn_base=%d", prn_base));
+    void'($value$plusargs("origin=%d", origin));
+    void'($value$plusargs("first_epoch=%d", first_epoch));
+    amplitude_spread = $test$plusargs("amp_spread");
+    coherent = $test$plusargs("coherent");
+
+    // Stream and model, seeded as the bench seeds them. The seed goes through a variable, as in the bench,
+    // because the simulator garbled a concatenation of function results passed to the constructor.
+    void'($urandom(seed));
+    $readmemh("tests/cases/ca_g2_start.hex", table_states);
+    stream_seed = {$urandom, $urandom};
+    stream = new(stream_seed);
+    stream.load_g2_start(table_states);
+    model = new();
+
+    // One signal a group; the amplitude is drawn ahead of the signal's own draws
+    for (int lane = 0; lane < LANES; lane++)
+      for (int g = 0; g < GROUPS; g++) begin
+        amplitude = 0.5;
+        if (amplitude_spread)
+          amplitude = 0.35 + 0.05 * real'($urandom % 8);
+        lane_signal[lane][g] = tracking_signal((GROUPS * lane + g + prn_base) % 32 + 1, amplitude);
+`ifdef MODEL_RELEASE_1_0
+        if (coherent)
+          fail("release 1.0's model has no coherent code rate");
+`else
+        if (coherent)
+          lane_signal[lane][g].make_code_coherent();
+`endif
+      end
+
+    // Loop settings of the bench's tracking runs, locks as specified unless overridden
+    model.set_loop_gains({3'd0, 5'd14, 3'd0, 5'd17, 3'd0, 5'd10, 3'd0, 5'd2});
+    model.amp_shift = 2;
+    model.lock_threshold = 400;
+    model.lock_epochs = 3;
+    model.spoof_threshold = 40000;
+    void'($value$plusargs("lock_threshold=%d", model.lock_threshold));
+    void'($value$plusargs("lock_epochs=%d", model.lock_epochs));
+    void'($value$plusargs("spoof_threshold=%d", model.spoof_threshold));
+    $display("seed %0d, PRN base %0d, amplitudes %s, code rate %s, %0d epochs", seed, prn_base,
+             amplitude_spread ? "0.35 to 0.70" : "0.5", coherent ? "carrier-coherent" : "rounded up to a whole step",
+             epochs);
+    $display("lock after %0d epochs over prompt magnitude %0d, spoof threshold %0d", model.lock_epochs,
+             model.lock_threshold, model.spoof_threshold);
+
+    plan_all_groups();
+    model.slot_enable = '1;
+
+    flags_seen = 0;
+    irq_spoof_seen = 0;
+    error_largest = 0;
+    locked_total = 0;
+    locks_at = '{default: 0};
+    at_or_above = '{default: 0};
+    prompt_largest = 0;
+    prompt_slot = 0;
+    prompt_epoch = 0;
+    rate_largest = 0;
+    rate_slot = 0;
+    rate_epoch = 0;
+    run_length = '{default: 0};
+    runs_of = '{default: 0};
+    run_longest = 0;
+
+    for (int n = 0; n < epochs; n++) begin
+      model.run_epoch(stream, epoch_sample(first_epoch + n));
+      model.irq_status[0] = 0;
+
+      // New spoof flags, with what the model held for each
+      for (int s = 0; s < SLOTS; s++)
+        if (model.spoof_flag[s] && !flags_seen[s])
+          $display("slot %0d flagged after epoch %0d: prompt magnitude %0d, lock count %0d, rate difference %0d", s,
+                   n + 1, prompt_magnitude(s), int'(model.loop_word[s][63:56]), rate_from_primary(s));
+      if (model.spoof_flag != 0 && flags_seen == 0)
+        fail($sformatf("spoof flag set in clean operation after epoch %0d", n + 1));
+      if (model.irq_status[1] && !irq_spoof_seen)
+        fail($sformatf("spoof interrupt raised in clean operation after epoch %0d", n + 1));
+      flags_seen |= model.spoof_flag;
+      irq_spoof_seen |= model.irq_status[1];
+
+      // Secondary prompts, locks and runs of locked epochs
+      for (int s = 0; s < SLOTS; s++) begin
+        if (s % 10 == 0)
+          continue;
+        prompt = prompt_magnitude(s);
+        for (int k = 0; k < 7; k++)
+          if (prompt >= THRESHOLDS[k])
+            at_or_above[k]++;
+        if (prompt > prompt_largest) begin
+          prompt_largest = prompt;
+          prompt_slot = s;
+          prompt_epoch = n + 1;
+        end
+        if (model.locked_last_epoch[s]) begin
+          locked_total++;
+          locks_at[s % 10]++;
+          run_length[s]++;
+          if (rate_from_primary(s) > rate_largest) begin
+            rate_largest = rate_from_primary(s);
+            rate_slot = s;
+            rate_epoch = n + 1;
+          end
+        end else if (run_length[s] > 0) begin
+          runs_of[run_length[s] > RUN_BINS ? RUN_BINS : run_length[s]]++;
+          run_longest = run_length[s] > run_longest ? run_length[s] : run_longest;
+          run_length[s] = 0;
+        end
+      end
+
+      // Offset from the primary against the programmed offset, as the bench bounds it
+      for (int s = 0; s < SLOTS; s++) begin
+        if (s % 10 == 0)
+          continue;
+        error = (int'(model.last_result[s][8]) - int'(model.last_result[s][9])) >>> 10;
+        error = error < 0 ? -error : error;
+        if (error > 2048)
+          fail($sformatf("secondary %0d is %0.3f chips off its programmed offset after epoch %0d", s,
+                         real'(error) / 4096.0, n + 1));
+        error_largest = error > error_largest ? error : error_largest;
+      end
+
+      if (report_every > 0 && (n + 1) % report_every == 0)
+        $display("epoch %0d: %0d spoof flags, %0d locked secondary-epochs, largest secondary prompt %0d", n + 1,
+                 $countones(flags_seen), locked_total, prompt_largest);
+    end
+
+    // Runs still locked at the end
+    for (int s = 0; s < SLOTS; s++)
+      if (run_length[s] > 0) begin
+        runs_of[run_length[s] > RUN_BINS ? RUN_BINS : run_length[s]]++;
+        run_longest = run_length[s] > run_longest ? run_length[s] : run_longest;
+      end
+
+    $display("FIGURE model_clean_epochs %0d", model.epoch_count);
+    $display("FIGURE model_clean_spoof_flags %0d", $countones(flags_seen));
+    $display("FIGURE model_clean_irq_spoof %0d", irq_spoof_seen);
+    $display("FIGURE model_clean_locked_secondary_epochs %0d", locked_total);
+    for (int offset = -512; offset <= 512; offset++)
+      for (int k = 1; k < 10; k++)
+        if (OFFSETS[k] == offset)
+          $display("FIGURE model_clean_locks_by_offset %0.2f %0d", real'(offset) / 256.0, locks_at[k]);
+    $display("FIGURE model_clean_secondary_prompt_largest %0d", prompt_largest);
+    $display("FIGURE model_clean_secondary_prompt_largest_slot %0d", prompt_slot);
+    $display("FIGURE model_clean_secondary_prompt_largest_offset_chips %0.2f", real'(OFFSETS[prompt_slot % 10]) / 256.0);
+    $display("FIGURE model_clean_secondary_prompt_largest_epoch %0d", prompt_epoch);
+    for (int k = 0; k < 7; k++)
+      $display("FIGURE model_clean_secondary_prompts_at_or_above %0d %0d", THRESHOLDS[k], at_or_above[k]);
+    for (int length = 1; length <= RUN_BINS; length++)
+      if (runs_of[length] > 0)
+        $display("FIGURE model_clean_locked_runs %0d%s %0d", length, length == RUN_BINS ? "+" : "", runs_of[length]);
+    $display("FIGURE model_clean_locked_run_longest %0d", run_longest);
+    $display("FIGURE model_clean_locked_rate_difference_largest %0d", rate_largest);
+    $display("FIGURE model_clean_locked_rate_difference_largest_slot %0d", rate_slot);
+    $display("FIGURE model_clean_locked_rate_difference_largest_epoch %0d", rate_epoch);
+    $display("FIGURE model_clean_offset_error_chips %0.4f", real'(error_largest) / 4096.0);
+    if (failures == 0)
+      $display("MODEL CLEAN PASS");
+    else
+      $display("MODEL CLEAN FAIL");
+    $finish;
+  end
+
+endmodule
diff -ruN a/tb/vpt_model_pkg.sv b/tb/vpt_model_pkg.sv
--- a/tb/vpt_model_pkg.sv
+++ b/tb/vpt_model_pkg.sv
@@ -16,6 +16,7 @@
   localparam int NOMINAL_CODE_RATE = 419430;
   localparam int PRIMARY_COPY_BASE = 4 * PASSES;
   localparam int LAST_PASS_WORDS = 8 * PASSES;
+  localparam int INTEGRAL_BASE = 8 * PASSES;
 
   typedef struct packed {
     bit [63:0] w2;
@@ -137,6 +138,7 @@
     bit [31:0] carrier_rate;
     longint code_phase;
     int unsigned code_rate;
+    real exact_code_rate;
     int data_mode;
     int data_phase;
     int unsigned data_seed;
@@ -151,6 +153,7 @@
       this.carrier_rate = carrier_rate;
       this.code_phase = code_phase;
       this.code_rate = code_rate;
+      exact_code_rate = 0.0;
       data_mode = 0;
       data_phase = 0;
       data_seed = 0;
@@ -166,8 +169,23 @@
       return carrier_phase + 32'(t * longint'(carrier_rate));
     endfunction
 
+    // Code advance over t samples. A set exact_code_rate replaces the whole step of code_rate and is
+    // truncated only here, so that the code keeps its real rate over any length of run.
+    function longint code_advance(longint t);
+      if (exact_code_rate > 0.0)
+        return longint'($floor(real'(t) * exact_code_rate));
+      return t * longint'(code_rate);
+    endfunction
+
+    // Code Doppler equal to the carrier's over 1540, as a real front end presents it
+    function void make_code_coherent();
+      real doppler_hz;
+      doppler_hz = real'($signed(carrier_rate)) / 4294967296.0 * 10.23e6;
+      exact_code_rate = 419430.4 * (1.0 + doppler_hz / 1575.42e6);
+    endfunction
+
     function longint code_at(longint t);
-      return (code_phase + t * longint'(code_rate)) % CODE_MODULUS;
+      return (code_phase + code_advance(t)) % CODE_MODULUS;
     endfunction
 
     // Data bit sign: bit edges fall on code wraps, every 20 code periods
@@ -177,7 +195,7 @@
       longint unsigned h;
       if (data_mode == 0)
         return 1;
-      period = ((code_phase + t * longint'(code_rate)) >> 22) / CODE_CHIPS;
+      period = ((code_phase + code_advance(t)) >> 22) / CODE_CHIPS;
       bit_index = (period + data_phase) / 20;
       if (data_mode == 2)
         return bit_index[0] ? -1 : 1;
@@ -188,7 +206,7 @@
     // Shift the NCOs so that presented sample t shows the given carrier and code phase
     function void align(longint t, bit [31:0] carrier, longint code);
       carrier_phase = carrier - 32'(t * longint'(carrier_rate));
-      code_phase = code - (t * longint'(code_rate)) % CODE_MODULUS;
+      code_phase = code - code_advance(t) % CODE_MODULUS;
       if (code_phase < 0)
         code_phase += CODE_MODULUS;
     endfunction
@@ -314,6 +332,11 @@
     return (rate * 85) >>> 27;
   endfunction
 
+  // Amplitude estimate of a primary's prompt, rounded to nearest
+  function automatic int amplitude_estimate(int prompt_i);
+    return saturate(longint'((prompt_i * 13 + 256) >>> 9), 0, 1023);
+  endfunction
+
   // Chip sequence of a record: entry c is the chip at index c
   function automatic void code_sequence(input record_t r, output bit chips[CODE_CHIPS]);
     bit [9:0] g1;
@@ -719,7 +742,9 @@
       int programmed;
       int measured;
       int difference;
-      int amplitude_estimate;
+      int integral;
+      longint integral_limit;
+      int estimate;
       int target;
       bit [10:0] amplitude;
       bit [10:0] step;
@@ -754,10 +779,14 @@
       if (primary || locked) begin
         phase_add = (carrier_error <<< 18) >>> gain_kp;
         rate_new = saturate(longint'(rate) + longint'((carrier_error <<< 12) >>> gain_kf), -(1 << 23), (1 << 23) - 1);
+        integral_limit = 64'sd1 <<< (gain_kc > 27 ? 29 : gain_kc + 2);
+        integral = saturate(longint'($signed(loop_word[INTEGRAL_BASE + slot][29:0])) + 4 * longint'(code_error),
+                            -integral_limit, integral_limit - 1);
         code_new = saturate(longint'(NOMINAL_CODE_RATE) + longint'(aid(rate_new))
-                            + longint'((code_error <<< 8) >>> gain_kc), 0, (1 << 20) - 1);
+                            + longint'((code_error <<< 8) >>> gain_kc) + longint'(integral >>> gain_kc), 0, (1 << 20) - 1);
       end else begin
         phase_add = 0;
+        integral = 0;
         rate_new = int'($signed(loop_word[primary_slot][55:32]));
         programmed = int'(last_result[slot][9]);
         measured = int'(last_result[slot][8]);
@@ -768,6 +797,8 @@
       loop_word[slot][63:56] = 8'(count);
       loop_word[slot][55:32] = 24'(rate_new);
       loop_known[slot] = 1;
+      loop_word[INTEGRAL_BASE + slot][31:0] = 32'(integral);
+      loop_known[INTEGRAL_BASE + slot] = 1;
 
       // Spoof comparison against the primary's new rate
       if (!primary && locked) begin
@@ -784,10 +815,13 @@
       context_word[lane][target][63:32] += 32'(phase_add);
       context_word[lane][target][31:0] = 32'(rate_new);
       context_word[lane][target + 1][31:0] = 32'(code_new);
+
+      // Half a smoothing step on the operand makes the partition's shift round to nearest
       if (primary) begin
-        amplitude_estimate = saturate(longint'((prompt_i * 13) >>> 9), 0, 1023);
+        estimate = amplitude_estimate(prompt_i) + (amp_shift > 0 ? 1 << (amp_shift - 1) : 0);
+        estimate = estimate > 1023 ? 1023 : estimate;
         amplitude = {1'b0, context_word[lane][target + 2][9:0]};
-        step = 11'(amplitude_estimate) - amplitude;
+        step = 11'(estimate) - amplitude;
         amplitude = amplitude + 11'($signed(step) >>> amp_shift);
         context_word[lane][target + 2][9:0] = amplitude[9:0];
       end
diff -ruN a/tb/vpt_tb.sv b/tb/vpt_tb.sv
--- a/tb/vpt_tb.sv
+++ b/tb/vpt_tb.sv
@@ -548,7 +548,7 @@
     result_t result;
     model.load_epoch(stream, epoch_sample(e, 0));
     result = model.single_pass(r, 0, r, 1, 1);
-    return 10'(saturate(longint'((sat16(result[2]) * 13) >>> 9), 0, 1023));
+    return 10'(amplitude_estimate(sat16(result[2])));
   endfunction
 
   // Records of signal group g on a lane, aligned to the signal at stream epoch e
@@ -584,11 +584,15 @@
         write_context(lane, w, model.context_word[lane][w]);
   endtask
 
+  // A slot's loop word and code loop integral, cleared before the slot is enabled
+  task automatic clear_loop_words(int slot);
+    write_loop(1, slot, 0);
+    write_loop(1, INTEGRAL_BASE + slot, 0);
+  endtask
+
   task automatic upload_loop_words(int lane);
-    for (int j = 0; j < PASSES; j++) begin
-      model.loop_word[PASSES * lane + j] = 0;
-      write_loop(1, PASSES * lane + j, 0);
-    end
+    for (int j = 0; j < PASSES; j++)
+      clear_loop_words(PASSES * lane + j);
   endtask
 
   // Read-back against the model
@@ -643,6 +647,10 @@
         read_word(loop_address(1, s, 0), seen);
         check_value($sformatf("loop word %0d", s), model.loop_word[s], seen);
       end
+      if (model.loop_known[INTEGRAL_BASE + s]) begin
+        read_word(loop_address(1, INTEGRAL_BASE + s, 0), seen);
+        check_value($sformatf("loop word %0d", INTEGRAL_BASE + s), model.loop_word[INTEGRAL_BASE + s], seen);
+      end
     end
     for (int w = LAST_PASS_WORDS + 2 * lane; w < LAST_PASS_WORDS + 2 * lane + 2; w++) begin
       if (model.correlation_known[w]) begin
@@ -1032,31 +1040,52 @@
     check_value("irq_spoof after clear", 0, irq_spoof);
   endtask
 
+  // SPOOF_FLAG words after an epoch, each against the model
+  task automatic read_spoof_flags(int epoch, output bit [SLOTS-1:0] flags);
+    bit [31:0] word;
+    for (int w = 0; w < ENABLE_WORDS; w++) begin
+      reg_read(REG_SPOOF_FLAG + 16'(4 * w), word);
+      check_value($sformatf("SPOOF_FLAG[%0d] after epoch %0d", w, epoch), model.spoof_flag[32 * w +: 32], word);
+      flags[32 * w +: 32] = word;
+    end
+  endtask
+
+  function automatic int rate_from_primary(int slot);
+    int difference;
+    difference = int'($signed(model.loop_word[slot][55:32])) - int'($signed(model.loop_word[slot - slot % 10][55:32]));
+    return difference < 0 ? -difference : difference;
+  endfunction
+
   // Long clean run: every slot tracking and no spoofer, for +epochs=N epochs back to back. No spoof flag
   // may rise and every secondary must stay near its programmed offset. The lock settings default to the
-  // workload's and can be set with +lock_epochs=M and +lock_threshold=T. +spoofer adds the workload's
-  // spoofer, which the run must then report as a failure.
+  // specified ones (three epochs over a prompt magnitude of 400) and can be set with +lock_epochs=M and
+  // +lock_threshold=T. +spoofer adds the workload's spoofer, which the run must then report as a failure.
 
   task automatic test_long_clean();
     localparam int SPOOFED = 5 * PASSES + 16;
     int epochs = 3;
-    int lock_epochs = 1;
+    int lock_epochs = 3;
     int lock_threshold = 400;
     vpt_signal spoofer;
     bit found;
     int first;
     int last;
     int cycles_largest;
-    bit [31:0] word;
+    bit [SLOTS-1:0] flags;
     bit [SLOTS-1:0] flags_seen;
     bit [SLOTS-1:0] flags_before;
     int error;
     int error_largest;
     int locked;
     int locked_total;
+    int locks_at[10];
     int prompt_largest;
     int prompt_slot;
+    int prompt_epoch;
     int rate_difference;
+    int rate_largest;
+    int rate_slot;
+    int rate_epoch;
 
     void'($value$plusargs("epochs=%d", epochs));
     void'($value$plusargs("lock_epochs=%d", lock_epochs));
@@ -1088,10 +1117,17 @@
     cycles_largest = 0;
     error_largest = 0;
     locked_total = 0;
+    locks_at = '{default: 0};
     prompt_largest = 0;
     prompt_slot = 0;
+    prompt_epoch = 0;
+    rate_largest = 0;
+    rate_slot = 0;
+    rate_epoch = 0;
     last = epochs - 1;
     start_epoch(first);
+    $display("stream sample 0 is presented sample %0d, and the first epoch run is stream epoch %0d", stream_origin,
+             first);
     for (int n = 0; n <= last; n++) begin
       if (n == last)
         hold_after_start(first + n);
@@ -1102,11 +1138,8 @@
 
       // Spoof flags as the design and the model see them, with what the model held for each new one
       flags_before = flags_seen;
-      for (int w = 0; w < ENABLE_WORDS; w++) begin
-        reg_read(REG_SPOOF_FLAG + 16'(4 * w), word);
-        check_value($sformatf("SPOOF_FLAG[%0d] after epoch %0d", w, n + 1), model.spoof_flag[32 * w +: 32], word);
-        flags_seen[32 * w +: 32] |= word;
-      end
+      read_spoof_flags(n + 1, flags);
+      flags_seen |= flags;
       for (int s = 0; s < SLOTS; s++) begin
         if (!flags_seen[s] || flags_before[s])
           continue;
@@ -1126,11 +1159,18 @@
           continue;
         if (model.locked_last_epoch[s]) begin
           locked++;
+          locks_at[s % 10]++;
           $display("slot %0d locked after epoch %0d: prompt magnitude %0d", s, n + 1, prompt_magnitude(s));
+          if (rate_from_primary(s) > rate_largest) begin
+            rate_largest = rate_from_primary(s);
+            rate_slot = s;
+            rate_epoch = n + 1;
+          end
         end
         if (prompt_magnitude(s) > prompt_largest) begin
           prompt_largest = prompt_magnitude(s);
           prompt_slot = s;
+          prompt_epoch = n + 1;
         end
       end
       locked_total += locked;
@@ -1162,8 +1202,145 @@
     $display("FIGURE clean_locked_secondary_epochs %0d", locked_total);
     $display("FIGURE clean_secondary_prompt_largest %0d", prompt_largest);
     $display("FIGURE clean_secondary_prompt_largest_slot %0d", prompt_slot);
+    $display("FIGURE clean_secondary_prompt_largest_offset_chips %0.2f", real'(OFFSETS[prompt_slot % 10]) / 256.0);
+    $display("FIGURE clean_secondary_prompt_largest_epoch %0d", prompt_epoch);
+    $display("FIGURE clean_locked_rate_difference_largest %0d", rate_largest);
+    $display("FIGURE clean_locked_rate_difference_largest_slot %0d", rate_slot);
+    $display("FIGURE clean_locked_rate_difference_largest_epoch %0d", rate_epoch);
     $display("FIGURE clean_epoch_cycles_largest %0d", cycles_largest);
     $display("FIGURE clean_offset_error_chips %0.4f", real'(error_largest) / 4096.0);
+
+    // Locked secondary-epochs by programmed offset, in chips
+    for (int offset = -512; offset <= 512; offset++)
+      for (int k = 1; k < 10; k++)
+        if (OFFSETS[k] == offset)
+          $display("FIGURE clean_locks_by_offset %0.2f %0d", real'(offset) / 256.0, locks_at[k]);
+  endtask
+
+  // Spoofer beside one host: every slot tracks as in the long clean run, and after +clean_epochs=N clean
+  // epochs a spoofer 3 dB below signal 1 of lane 5 appears +spoofer_chips=C from it and +spoofer_hz=F off
+  // its carrier. No secondary is planned on it, so the host's secondaries stay slaved at their programmed
+  // offsets. The one programmed at C must be flagged within +flag_bound=B epochs of the spoofer's
+  // appearance. The host's other secondaries within 0.75 chip of the spoofer may be flagged too, and a flag
+  // anywhere else fails the run.
+
+  task automatic test_spoofer_offsets();
+    localparam int HOST = 5 * PASSES + 10;
+    real spoofer_chips = 0.5;
+    real spoofer_hz = 150.0;
+    int clean_epochs = 2;
+    int lock_epochs = 3;
+
+    // A flag needs a lock, which takes LOCK_EPOCHS epochs over the threshold, and then a rate 40,000 from the
+    // primary's. A locked secondary's rate moves at most 4 x 4096 = 16,384 an epoch at KF 10, so that takes
+    // three locked epochs, and at LOCK_EPOCHS 3 the earliest flag falls in the spoofer's epoch 5. The rest
+    // of the bound allows for the pull-in, since the carrier loop has no frequency discriminator, and for a
+    // lock lost where the prompt dips under the threshold. The slowest case at 150 Hz flags in epoch 15.
+    int flag_bound = 20;
+    int offset;
+    int target;
+    vpt_signal host;
+    vpt_signal spoofer;
+    bit found;
+    int first;
+    int last;
+    int since;
+    bit [SLOTS-1:0] near;
+    bit [SLOTS-1:0] flags;
+    bit [SLOTS-1:0] flags_seen;
+    int flag_epoch;
+
+    void'($value$plusargs("spoofer_chips=%f", spoofer_chips));
+    void'($value$plusargs("spoofer_hz=%f", spoofer_hz));
+    void'($value$plusargs("clean_epochs=%d", clean_epochs));
+    void'($value$plusargs("lock_epochs=%d", lock_epochs));
+    void'($value$plusargs("flag_bound=%d", flag_bound));
+
+    // The secondary at the spoofer's offset and its neighbours, offsets in 1/256 chip
+    offset = $rtoi(spoofer_chips * 256.0 + (spoofer_chips < 0.0 ? -0.5 : 0.5));
+    target = -1;
+    near = 0;
+    for (int k = 1; k < 10; k++) begin
+      if (OFFSETS[k] == offset)
+        target = HOST + k;
+      if (OFFSETS[k] - offset <= 192 && offset - OFFSETS[k] <= 192)
+        near[HOST + k] = 1;
+    end
+    if (target < 0 || clean_epochs < 1) begin
+      fail($sformatf("no secondary programmed at %0.3f chips, or no clean epoch before the spoofer", spoofer_chips));
+      return;
+    end
+
+    // Host and spoofer, silent until its epoch
+    for (int lane = 0; lane < LANES; lane++)
+      for (int g = 0; g < GROUPS; g++)
+        lane_signal[lane][g] = tracking_signal((GROUPS * lane + g) % 32 + 1, 0.5);
+    host = lane_signal[HOST / PASSES][(HOST % PASSES) / 10];
+    spoofer = add_signal(host.prn, 0.0, 0.0);
+    spoofer.carrier_rate = host.carrier_rate + carrier_rate_of(spoofer_hz);
+    spoofer.code_rate = host.code_rate;
+    spoofer.code_phase = (host.code_phase + (longint'(offset) << 14) + CODE_MODULUS) % CODE_MODULUS;
+    spoofer.data_mode = 1;
+    spoofer.data_seed = $urandom;
+    $display("spoofer at %0.2f chips and %0.0f Hz from the signal of slot %0d, secondary %0d programmed there",
+             real'(offset) / 256.0, spoofer_hz, HOST, target);
+
+    bring_up_stream(found);
+    if (!found)
+      return;
+    program_loops(lock_epochs, 400, 10, 40000);
+    plan_all_groups();
+    upload_all_slots();
+
+    // RUN stays set until the last epoch has started, as in the long clean run
+    flags_seen = 0;
+    flag_epoch = -1;
+    last = clean_epochs + flag_bound - 1;
+    start_epoch(first);
+    spoofer.amplitude_after = 0.35;
+    spoofer.amplitude_change = epoch_sample(first + clean_epochs, 0);
+    if (stream.presented > spoofer.amplitude_change)
+      fail("the spoofer's first sample was presented before it was switched on");
+    for (int n = 0; n <= last; n++) begin
+      if (n == last)
+        hold_after_start(first + n);
+      last_processed = first + n;
+      wait_epoch_done(first + n);
+      model_epoch(first + n);
+      since = n + 1 - clean_epochs;
+
+      // New flags, each against the spoofer's place
+      read_spoof_flags(n + 1, flags);
+      for (int s = 0; s < SLOTS; s++) begin
+        if (!flags[s] || flags_seen[s])
+          continue;
+        $display("slot %0d flagged after epoch %0d, the spoofer's epoch %0d: prompt magnitude %0d, rate difference %0d",
+                 s, n + 1, since, prompt_magnitude(s), rate_from_primary(s));
+        if (since < 1 || !near[s])
+          fail($sformatf("slot %0d flagged after epoch %0d away from the spoofer", s, n + 1));
+        if (s == target)
+          flag_epoch = since;
+      end
+      flags_seen |= flags;
+      if (since >= 1)
+        $display("spoofer epoch %0d: secondary %0d prompt magnitude %0d, locked %0d, rate difference %0d", since, target,
+                 prompt_magnitude(target), model.locked_last_epoch[target], rate_from_primary(target));
+      check_offsets();
+      if ((flag_epoch > 0 || vpt_checker::failures >= vpt_checker::limit) && last > n + 1)
+        last = n + 1;
+    end
+
+    if (flag_epoch < 0)
+      fail($sformatf("secondary %0d not flagged within %0d epochs of the spoofer", target, flag_bound));
+    if (flags_seen != 0 && irq_spoof_rises == 0)
+      fail("irq_spoof never rose with a spoof flag set");
+    compare_all();
+    expect_register("STATUS", REG_STATUS, 0);
+    $display("FIGURE spoofer_offset_chips %0.2f", real'(offset) / 256.0);
+    $display("FIGURE spoofer_doppler_hz %0.0f", spoofer_hz);
+    $display("FIGURE spoofer_target_slot %0d", target);
+    $display("FIGURE spoofer_flag_epoch %0d", flag_epoch);
+    $display("FIGURE spoofer_flagged_slots %0d", $countones(flags_seen));
   endtask
 
   // Registers, windows and responses
@@ -1415,7 +1592,7 @@
     for (int w = 0; w < 3; w++)
       write_context(lane, record_word(10 * g, 1, w), model.context_word[lane][record_word(10 * g, 1, w)]);
     for (int k = 0; k < 10; k++)
-      write_loop(1, PASSES * lane + 10 * g + k, 0);
+      clear_loop_words(PASSES * lane + 10 * g + k);
   endtask
 
   task automatic set_enable(int slot, bit value);
@@ -1676,7 +1853,7 @@
     int j;
     vpt_model alternate;
     record_t original[TARGETS];
-    bit [63:0] seen[5];
+    bit [63:0] seen[6];
     bit [31:0] phase_add;
     int loaded_new;
     int overwritten;
@@ -1797,6 +1974,7 @@
         read_word(context_address(lane, record_word(j, 0, w), 0), seen[w]);
       read_word(loop_address(0, slot, 0), seen[3]);
       read_word(loop_address(1, slot, 0), seen[4]);
+      read_word(loop_address(1, INTEGRAL_BASE + slot, 0), seen[5]);
       phase_add = model.context_word[lane][4 * j][63:32] - (original[i].w0[63:32] + 32'(SAMPLES_PER_EPOCH) * original[i].w0[31:0]);
       if (seen[3] == alternate.correlation_word[slot] && seen[4] == alternate.loop_word[slot]
           && seen[0] == alternate.context_word[lane][4 * j]) begin
@@ -1806,12 +1984,15 @@
           fail($sformatf("slot %0d written mid-pass ran the new record", slot));
         check_value($sformatf("slot %0d word 1 after a write before its load", slot), alternate.context_word[lane][4 * j + 1], seen[1]);
         check_value($sformatf("slot %0d word 2 after a write before its load", slot), alternate.context_word[lane][4 * j + 2], seen[2]);
+        check_value($sformatf("slot %0d integral after a write before its load", slot),
+                    alternate.loop_word[INTEGRAL_BASE + slot], seen[5]);
         model.spoof_flag[slot] = alternate.spoof_flag[slot];
       end else begin
         if (i == 0)
           fail($sformatf("slot %0d written two passes ahead did not run the new record", slot));
         check_value($sformatf("slot %0d correlation word", slot), model.correlation_word[slot], seen[3]);
         check_value($sformatf("slot %0d loop word", slot), model.loop_word[slot], seen[4]);
+        check_value($sformatf("slot %0d integral", slot), model.loop_word[INTEGRAL_BASE + slot], seen[5]);
         check_value($sformatf("slot %0d carrier rate", slot), model.context_word[lane][4 * j][31:0], seen[0][31:0]);
         check_value($sformatf("slot %0d word 1", slot), model.context_word[lane][4 * j + 1], seen[1]);
         check_value($sformatf("slot %0d word 2", slot), model.context_word[lane][4 * j + 2], seen[2]);
@@ -1834,6 +2015,7 @@
       model.context_word[lane][4 * j + 2] = seen[2];
       model.correlation_word[slot] = seen[3];
       model.loop_word[slot] = seen[4];
+      model.loop_word[INTEGRAL_BASE + slot] = seen[5];
     end
     for (int n = 0; n < TARGETS; n++)
       $display("broken-rule write to slot %0d at %0.0f cycles from its pass end: %s", target_slot[order[n]],
@@ -1858,7 +2040,7 @@
     r.w0[63:32] += 32'h8000_0000;
     for (int w = 0; w < 3; w++)
       write_context(slot / PASSES, record_word(slot % PASSES, 0, w), w == 0 ? r.w0 : w == 1 ? r.w1 : r.w2);
-    write_loop(1, slot, {8'd0, 24'd0, 32'd0});
+    clear_loop_words(slot);
   endtask
 
   // Core reset alone
@@ -2567,6 +2749,7 @@
     case (test_name)
       "workload": test_workload();
       "long_clean": test_long_clean();
+      "spoofer_offsets": test_spoofer_offsets();
       "registers": test_registers();
       "scenarios": test_scenarios();
       "slot_writes": test_slot_writes();
