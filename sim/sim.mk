# Scan shift through every chain of the layout's netlists, and unknown control outputs after reset in the RTL

SCAN_NETLIST_vpt_part ?= build/vpt_part/final.v
SCAN_NETLIST_vpt_top ?= build/vpt_top/final.v
SIM_BUILD := build/sim

.PHONY: scan scan-vpt_part scan-vpt_top control-x test-scan test-control-x bench-starts test-bench-starts \
  test-context-lock sim-checks long-clean test-long-clean model-clean test-model-clean spoofer-offsets

# Kit models
CELL_MODELS := $(addprefix $(KIT)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
SRAM_CORES := $(addprefix $(KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
sram_model = $(foreach sram,$(1),$(KIT)/sg13g2_sram/verilog/$(sram).v)
PART_MODELS := $(call sram_model,$(CONTEXT_SRAM))
TOP_MODELS := $(call sram_model,$(CONTEXT_SRAM) $(RING_SRAM) $(LOOP_SRAM))

# Chains traced from scan_in to scan_out, and scan flop outputs into scan enables, resets and clock-gate
# test pins: OUT_DIR, LEVEL, SRAM models, block netlists, netlist. The chain lengths are written even
# when a rule fails, so that a bad netlist can still be shifted.
scan_trace = $(PYTHON) sim/scan_netlist.py --top $(2) --liberty $(CELL_LIB_SLOW) $(addprefix --views ,$(3)) \
  $(addprefix --block ,$(4)) --plusargs $(1)/chains.args $(5) > $(1)/chains.log

# Shift through every chain: OUT_DIR, testbench, models and netlists
scan_shift = printf '%s\n' sim/scan_flush.sv sim/$(2).sv $(CELL_MODELS) $(SRAM_CORES) $(3) > $(1)/shift.f \
  && $(call simulate_list,$(1)/shift.f,$(2)) $$(cat $(1)/chains.args) > $(1)/shift.log 2>&1

# LEVEL, testbench, SRAM models, block netlists
define scan_level
$(SIM_BUILD)/$(1)/chains.log: $$(SCAN_NETLIST_$(1)) $(4) sim/scan_netlist.py
	mkdir -p $$(@D)
	$$(call scan_trace,$$(@D),$(1),$(3),$(4),$$<) || (grep -E '^(FAIL|chain)' $$@; mv $$@ $$@.failed; exit 1)

$(SIM_BUILD)/$(1)/shift.log: $(SIM_BUILD)/$(1)/chains.log $$(SCAN_NETLIST_$(1)) $(4) sim/scan_flush.sv sim/$(2).sv
	$$(call scan_shift,$$(@D),$(2),$(3) $(4) $$(SCAN_NETLIST_$(1))) || (tail -30 $$@; mv $$@ $$@.failed; exit 1)

scan-$(1): $(SIM_BUILD)/$(1)/shift.log
	grep -E '^(chain [0-9]+:|[0-9]+ flops on|vpt_|PASS|FAIL)' $(SIM_BUILD)/$(1)/chains.log
	grep -E '^(chain [0-9]+: [0-9]+ flops|PASS|FAIL)' $$<
endef

$(eval $(call scan_level,vpt_part,scan_part_tb,$(PART_MODELS),))
$(eval $(call scan_level,vpt_top,scan_top_tb,$(TOP_MODELS),$(SCAN_NETLIST_vpt_part)))

scan: scan-vpt_part scan-vpt_top

# Bad netlists of the partition, each with the lines that its check must print
SCAN_ENABLE_CUT := tests/cases/scan_enable_cut
SCAN_INTO_CONTROLS := tests/cases/scan_into_controls

$(SIM_BUILD)/scan_enable_cut/shift.log: $(SCAN_NETLIST_vpt_part) $(SCAN_ENABLE_CUT)/cut.py sim/scan_netlist.py \
  sim/scan_flush.sv sim/scan_part_tb.sv
	mkdir -p $(@D)
	$(PYTHON) $(SCAN_ENABLE_CUT)/cut.py < $< > $(@D)/netlist.v
	$(call scan_trace,$(@D),vpt_part,$(PART_MODELS),,$(@D)/netlist.v) || true
	test $$(grep -c chain_length $(@D)/chains.args) -eq 4
	if $(call scan_shift,$(@D),scan_part_tb,$(PART_MODELS) $(@D)/netlist.v); then \
	  echo "the shift passed a chain with a flop out of scan"; exit 1; fi
	grep -F -f $(SCAN_ENABLE_CUT)/expected.txt $@

$(SIM_BUILD)/scan_into_controls/chains.log: $(SCAN_NETLIST_vpt_part) $(SCAN_INTO_CONTROLS)/rewire.py sim/scan_netlist.py
	mkdir -p $(@D)
	$(PYTHON) $(SCAN_INTO_CONTROLS)/rewire.py < $< > $(@D)/netlist.v
	if $(call scan_trace,$(@D),vpt_part,$(PART_MODELS),,$(@D)/netlist.v); then \
	  echo "the scan-path rules passed scan flops on a clock gate and a reset"; exit 1; fi
	while read -r line; do grep -qF "$$line" $@ || { echo "missing: $$line"; exit 1; }; done \
	  < $(SCAN_INTO_CONTROLS)/expected.txt
	grep FAIL $@

test-scan: $(SIM_BUILD)/scan_enable_cut/shift.log $(SIM_BUILD)/scan_into_controls/chains.log

# Four-state RTL with the kit's SRAM models: resets applied and released, then a few transfers
rtl_list = printf '%s\n' sim/control_x_tb.sv $(1) $(TOP_MODELS) $(SRAM_CORES) $(CELL_MODELS) > $(2)

$(SIM_BUILD)/control_x/control_x.log: $(TOP_RTL) sim/control_x_tb.sv
	mkdir -p $(@D)
	$(call rtl_list,$(TOP_RTL),$(@D)/rtl.f)
	$(call simulate_list,$(@D)/rtl.f,control_x_tb) > $@.part 2>&1 || (grep -vi warning $@.part | tail -20; exit 1)
	mv $@.part $@

control-x: $(SIM_BUILD)/control_x/control_x.log
	grep -E 'edges checked|PASS' $<

# The same run on a copy of the RTL with one reset removed by a patch
RESET_REMOVED := tests/cases/reset_removed
$(SIM_BUILD)/reset_removed/control_x.log: $(TOP_RTL) sim/control_x_tb.sv $(RESET_REMOVED)/irq_status.patch
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -p1 -d $(@D) < $(RESET_REMOVED)/irq_status.patch
	$(call rtl_list,$(addprefix $(@D)/,$(TOP_RTL)),$(@D)/rtl.f)
	if $(call simulate_list,$(@D)/rtl.f,control_x_tb) > $@.part 2>&1; then \
	  echo "the check passed RTL with a reset removed"; exit 1; fi
	grep -F -f $(RESET_REMOVED)/expected.txt $@.part | head -3
	grep 'edges checked' $@.part
	mv $@.part $@

test-control-x: $(SIM_BUILD)/reset_removed/control_x.log

# The bench runs of the run list that start from two-state states of the design, with the simulator's own
# draws: random registers and SRAM words from a seed, or all ones. The seeds are ones that left a lane
# stuck before the bench gave the core reset a falling edge.
BENCH_STARTS := registers/random-3 scenarios/1 slot_writes/random-5 limits/random-7
bench_list = printf '%s\n' $(1)/tb/vpt_model_pkg.sv $(TOP_RTL) $(TOP_MODELS) $(SRAM_CORES) $(CELL_MODELS) \
  $(1)/tb/vpt_tb.sv > $(2)

$(SIM_BUILD)/bench/bench.f: $(TOP_RTL) tb/vpt_model_pkg.sv tb/vpt_tb.sv
	mkdir -p $(@D)
	$(call bench_list,.,$@)

# TEST, START
define bench_start
$(SIM_BUILD)/bench/$(1).$(2).log: $(SIM_BUILD)/bench/bench.f
	$$(call simulate_from,$$<,vpt_tb,$(subst -,:,$(2)),vpt_top) +test=$(1) > $$@.part 2>&1 || true
	grep -qx 'BENCH PASS' $$@.part && ! grep -q 'BENCH FAIL' $$@.part || (grep -E 'CHECK FAIL|BENCH' $$@.part | head -5; exit 1)
	mv $$@.part $$@
endef

$(foreach run,$(BENCH_STARTS),$(eval $(call bench_start,$(word 1,$(subst /, ,$(run))),$(word 2,$(subst /, ,$(run))))))

bench-starts: $(foreach run,$(BENCH_STARTS),$(SIM_BUILD)/bench/$(subst /,.,$(run)).log)
	grep -H 'BENCH PASS' $^

# The first of those runs on a copy of the bench whose core reset is low from time zero
RESET_LOW_FROM_START := tests/cases/reset_low_from_start
$(SIM_BUILD)/reset_low_from_start/bench.log: $(TOP_RTL) tb/vpt_model_pkg.sv tb/vpt_tb.sv \
  $(RESET_LOW_FROM_START)/power_up.patch
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r tb $(@D)/tb
	patch -p1 -d $(@D) < $(RESET_LOW_FROM_START)/power_up.patch
	$(call bench_list,$(@D),$(@D)/bench.f)
	if $(call simulate_from,$(@D)/bench.f,vpt_tb,random:3,vpt_top) +test=registers > $@.part 2>&1 \
	  && grep -qx 'BENCH PASS' $@.part; then echo "the bench passed with a core reset low from time zero"; exit 1; fi
	grep -F -f $(RESET_LOW_FROM_START)/expected.txt $@.part
	mv $@.part $@

test-bench-starts: $(SIM_BUILD)/reset_low_from_start/bench.log

# The limits run on a copy of the RTL whose context unit keeps a lane's memory locked after an update
LOCK_AFTER_UPDATE := tests/cases/lock_after_update
$(SIM_BUILD)/lock_after_update/bench.log: $(TOP_RTL) tb/vpt_model_pkg.sv tb/vpt_tb.sv \
  $(LOCK_AFTER_UPDATE)/context_lock.patch
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -p1 -d $(@D) < $(LOCK_AFTER_UPDATE)/context_lock.patch
	printf '%s\n' tb/vpt_model_pkg.sv $(addprefix $(@D)/,$(TOP_RTL)) $(TOP_MODELS) $(SRAM_CORES) $(CELL_MODELS) \
	  tb/vpt_tb.sv > $(@D)/bench.f
	if $(call simulate_list,$(@D)/bench.f,vpt_tb) +test=limits > $@.part 2>&1 \
	  && grep -qx 'BENCH PASS' $@.part; then echo "the limits run passed a context unit that stays locked"; exit 1; fi
	grep -F -f $(LOCK_AFTER_UPDATE)/expected.txt $@.part
	mv $@.part $@

test-context-lock: $(SIM_BUILD)/lock_after_update/bench.log

sim-checks: scan control-x test-scan test-control-x bench-starts test-bench-starts test-context-lock

# Long clean run of the bench's workload on the RTL, outside CI
# LONG_EPOCHS is set for about an hour at four threads. The run is niced, since it shares the machine with
# layout jobs, and its watchdog allows a millisecond an epoch and five to spare.
# The run takes the specified lock settings: three epochs over a prompt magnitude of 400, and a spoof
# threshold of 40,000. LOCK_THRESHOLD=T runs it at another threshold in a folder of its own.
LONG_EPOCHS ?= 1200
LONG_THREADS ?= 4
LOCK_THRESHOLD ?=
# The runs outside the bench take the core clock at the signed-off grade's period, as sign-off's bench runs do.
CORE_PERIOD_NS ?= 8.0
LONG_PLUSARGS := +period_ns=$(CORE_PERIOD_NS) $(if $(LOCK_THRESHOLD),+lock_threshold=$(LOCK_THRESHOLD))
LONG_CLEAN := $(SIM_BUILD)/long_clean$(if $(LOCK_THRESHOLD),_lock$(LOCK_THRESHOLD))
LONG_SPOOFER := $(SIM_BUILD)/long_spoofer$(if $(LOCK_THRESHOLD),_lock$(LOCK_THRESHOLD))

# OUT_DIR, epochs, more plusargs; the log gets the wall time of the run
long_clean = $(call bench_list,.,$(1)/bench.f) && start=$$(date +%s) \
  && nice -n 10 $(call simulate_list,$(1)/bench.f,vpt_tb) +test=long_clean +epochs=$(2) \
  +watchdog_ns=$$(( ($(2) + 5) * 1000000 )) $(3) > $(1)/run.log.part 2>&1; \
  echo "FIGURE clean_run_seconds $$(( $$(date +%s) - start ))" >> $(1)/run.log.part

$(LONG_CLEAN)/run.log: SIM_THREADS = $(LONG_THREADS)
$(LONG_CLEAN)/run.log: $(TOP_RTL) tb/vpt_model_pkg.sv tb/vpt_tb.sv
	mkdir -p $(@D)
	$(call long_clean,$(@D),$(LONG_EPOCHS),$(LONG_PLUSARGS))
	grep -q '^BENCH PASS' $@.part || (grep -E '^(CHECK FAIL|BENCH)' $@.part | tail -20; exit 1)
	mv $@.part $@

long-clean: $(LONG_CLEAN)/run.log
	grep -E '^(FIGURE|BENCH)' $<

# The same run with a spoofer that a secondary tracks, which must fail on its flag. The secondary locks after
# one epoch here, because at three the carrier loop of the locked secondary does not pull in the spoofer's
# 1 kHz and no flag rises within eight epochs.
$(LONG_SPOOFER)/run.log: $(TOP_RTL) tb/vpt_model_pkg.sv tb/vpt_tb.sv
	mkdir -p $(@D)
	$(call long_clean,$(@D),3,$(LONG_PLUSARGS) +spoofer +lock_epochs=1)
	if grep -q '^BENCH PASS' $@.part; then echo "the long clean run passed with a spoofer"; exit 1; fi
	grep -m1 'spoof flag set in clean operation' $@.part
	mv $@.part $@

test-long-clean: $(LONG_SPOOFER)/run.log
	grep -E '^(FIGURE clean_spoof_flags|BENCH)' $<

# Long clean run of the reference model alone, outside CI: the long clean run's workload for
# MODEL_CLEAN_EPOCHS epochs on three signal sets side by side, each niced in its own folder. Set bench has the
# bench's signals and noise, since stream sample 0 of the RTL run is presented sample 10. Set spread takes
# PRNs from 17 on and amplitudes from 0.35 to 0.70, and set coherent adds code Doppler equal to the carrier's
# over 1540.
MODEL_CLEAN_EPOCHS ?= 10000
MODEL_CLEAN_SETS := bench spread coherent
MODEL_CLEAN_ARGS_bench := +seed=1 +origin=10
MODEL_CLEAN_ARGS_spread := +seed=2 +prn_base=16 +amp_spread
MODEL_CLEAN_ARGS_coherent := +seed=3 +coherent +amp_spread
MODEL_CLEAN_LOGS := $(foreach set,$(MODEL_CLEAN_SETS),$(SIM_BUILD)/model_clean_$(set)/run.log)

# OUT_DIR, defines and model package, epochs, plusargs; the log gets the wall time of the run
model_clean = printf '%s\n' $(2) tb/vpt_model_clean.sv > $(1)/model.f && start=$$(date +%s) \
  && nice -n 10 $(call simulate_list,$(1)/model.f,vpt_model_clean) +epochs=$(3) $(4) > $(1)/run.log.part 2>&1; \
  echo "FIGURE model_clean_seconds $$(( $$(date +%s) - start ))" >> $(1)/run.log.part

$(MODEL_CLEAN_LOGS): SIM_THREADS = 1
$(MODEL_CLEAN_LOGS): $(SIM_BUILD)/model_clean_%/run.log: tb/vpt_model_pkg.sv tb/vpt_model_clean.sv
	mkdir -p $(@D)
	$(call model_clean,$(@D),tb/vpt_model_pkg.sv,$(MODEL_CLEAN_EPOCHS),$(MODEL_CLEAN_ARGS_$*))
	grep -q '^MODEL CLEAN PASS' $@.part || (grep -E '^(slot|MODEL CLEAN)' $@.part | head -20; exit 1)
	mv $@.part $@

model-clean:
	$(MAKE) -k -j 3 $(MODEL_CLEAN_LOGS)
	grep -H -E '^(FIGURE|MODEL CLEAN)' $(MODEL_CLEAN_LOGS)

# The bench's set for 1,000 epochs on release 1.0's model, which must fail. It runs at the lock of release
# 1.0's workload, one epoch over 400, at which that model flags slot 15 after epoch 385 as the RTL of r12
# did. At three epochs its first flag comes after epoch 6,225. RELEASE_MODEL is that model's package, taken
# from the release's commit unless given.
RELEASE_COMMIT := c1a7fa7
RELEASE_MODEL ?= $(SIM_BUILD)/model_release/vpt_model_pkg.sv
RELEASE_CLEAN := $(SIM_BUILD)/model_clean_release

$(SIM_BUILD)/model_release/vpt_model_pkg.sv:
	mkdir -p $(@D)
	git show $(RELEASE_COMMIT):tb/vpt_model_pkg.sv > $@.part
	mv $@.part $@

$(RELEASE_CLEAN)/run.log: SIM_THREADS = 1
$(RELEASE_CLEAN)/run.log: $(RELEASE_MODEL) tb/vpt_model_clean.sv
	mkdir -p $(@D)
	$(call model_clean,$(@D),+define+MODEL_RELEASE_1_0 $(RELEASE_MODEL),1000,$(MODEL_CLEAN_ARGS_bench) +lock_epochs=1)
	if grep -q '^MODEL CLEAN PASS' $@.part; then echo "the model clean run passed on release 1.0's model"; exit 1; fi
	grep -m1 '^MODEL CLEAN CHECK FAIL spoof flag set' $@.part
	mv $@.part $@

test-model-clean: $(RELEASE_CLEAN)/run.log
	grep -E '^(slot|FIGURE model_clean_(epochs|spoof_flags|seconds)|MODEL CLEAN)' $<

# A spoofer 3 dB below one host, on either side of it and SPOOFER_HZ off its carrier, with no secondary
# planned on it. Each case must flag the secondary programmed at the spoofer's offset within the bench's
# bound of 20 epochs from the spoofer's appearance, and no slot away from the spoofer. 150 Hz lies inside
# the carrier loop's pull-in; at 300 Hz and more the loop, which has no frequency discriminator, pulls in
# slowly. Outside CI, niced.
SPOOFER_HZ ?= 150
SPOOFER_CASES := late_half:0.5 late_one:1.0 early_half:-0.5 early_one:-1.0
SPOOFER_DIR := $(SIM_BUILD)/spoofer_$(SPOOFER_HZ)hz
case_name = $(word 1,$(subst :, ,$(1)))
case_chips = $(word 2,$(subst :, ,$(1)))

# NAME, CHIPS
define spoofer_case
$(SPOOFER_DIR)/$(1).log: $(SIM_BUILD)/bench/bench.f
	mkdir -p $$(@D)
	nice -n 10 $$(call simulate_list,$$<,vpt_tb) +test=spoofer_offsets +period_ns=$(CORE_PERIOD_NS) +spoofer_chips=$(2) +spoofer_hz=$(SPOOFER_HZ) \
	  +watchdog_ns=30000000 > $$@.part 2>&1 || true
	grep -qx 'BENCH PASS' $$@.part || (grep -E '^(CHECK FAIL|FIGURE spoofer_flag_epoch|BENCH)' $$@.part | head -5; exit 1)
	mv $$@.part $$@
endef

$(foreach case,$(SPOOFER_CASES),$(eval $(call spoofer_case,$(call case_name,$(case)),$(call case_chips,$(case)))))

spoofer-offsets: $(foreach case,$(SPOOFER_CASES),$(SPOOFER_DIR)/$(call case_name,$(case)).log)
	grep -H -E '^FIGURE spoofer_(offset_chips|doppler_hz|flag_epoch|flagged_slots)' $^
