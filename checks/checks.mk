# Flat timing, clock insertion and hold-buffer area of both routed levels

CHECKS_BUILD ?= $(BUILD)/checks
FLAT_MODES := func shift

# Limits and margins of the specification
SKEW_LIMIT ?= 0.6
INSERTION_LIMIT ?= 5.1
HOLD_AREA_LIMIT ?= 10
FLAT_MARGINS := SETUP_UNCERTAINTY=0.26 HOLD_UNCERTAINTY=0.05 DERATE=0.05

.PHONY: flat-timing test-flat-timing clock-table test-clock-table hold-area test-hold-area

# Extraction of a routed level at sign-off's slow and fast corners, beside the netlist that sign-off read
# Only the parasitics check runs, and its verdict is printed but not enforced: the flat scripts fail by
# themselves where a loaded net has no parasitics.
extracted = $(CHECKS_BUILD)/$(1).parasitics
SPEF_slow := parasitics/slow_1p08V_125C.spef
SPEF_fast := parasitics/fast_1p32V_m40C.spef

$(CHECKS_BUILD)/%.parasitics/layout/final.v: $(BUILD)/%/final.def
	mkdir -p $(CHECKS_BUILD)
	$(SIGNOFF_RUN) signoff/$*.toml --only parasitics --out $(call extracted,$*) \
	  > $(call extracted,$*).log 2>&1 || true
	grep -E '^(PASS|FAIL) |^ +fail ' $(call extracted,$*).log | cut -c1-160 || tail -3 $(call extracted,$*).log
	test -f $@ && test -f $(call extracted,$*)/$(SPEF_slow) && test -f $(call extracted,$*)/$(SPEF_fast)

# Both levels as one design: the partition's parasitics once for each copy, or one file for each copy
FLAT_INPUTS := $(foreach level,vpt_part vpt_top,$(call extracted,$(level))/layout/final.v) \
  checks/flat_design.tcl flow/common.tcl flow/vpt_top.cfg.tcl
PARTITION_SPEF_slow = $(call extracted,vpt_part)/$(SPEF_slow)
PARTITION_SPEF_fast = $(call extracted,vpt_part)/$(SPEF_fast)
flat_env = $(call layout_env,vpt_top) SRAM_MASTERS="$(CONTEXT_SRAM) $(RING_SRAM) $(LOOP_SRAM)" $(FLAT_MARGINS) \
  TOP_NETLIST=$(call extracted,vpt_top)/layout/final.v PARTITION_NETLIST=$(call extracted,vpt_part)/layout/final.v \
  $(foreach corner,slow fast,TOP_SPEF_$(corner)=$(call extracted,vpt_top)/$(SPEF_$(corner)) \
  PARTITION_SPEF_$(corner)="$(PARTITION_SPEF_$(corner))")

# Each line of an expected list must stand in a log: EXPECTED, LOG
expect_lines = while read -r line; do grep -qF -- "$$line" $(2) || { echo "missing in $(2): $$line"; exit 1; }; \
  done < $(1); grep -h '^FAIL' $(2)

# Flat timing in each mode
flat_timing = $(flat_env) MODE=$(1) SDC_FILE=$(2) REPORT=$(3).rpt $(PLACE_AND_ROUTE) checks/flat_timing.tcl > $(3).log 2>&1

flat-timing: $(FLAT_INPUTS) checks/flat_timing.tcl
	status=0; for mode in $(FLAT_MODES); do \
	  $(call flat_timing,$$mode,constraints/vpt_top_$$mode.sdc,$(CHECKS_BUILD)/flat_timing_$$mode) || status=1; \
	  grep -hE '^(Parasitics|Slack at|Worst|Boundary|PASS|FAIL)|Error' $(CHECKS_BUILD)/flat_timing_$$mode.log; \
	done; exit $$status

# The 115 MHz grade on the same layout: functional flat timing with the core clock at 8.70 ns
.PHONY: flat-timing-115mhz
flat-timing-115mhz: $(FLAT_INPUTS) checks/flat_timing.tcl
	CORE_PERIOD=8.70 $(call flat_timing,func,constraints/vpt_top_func.sdc,$(CHECKS_BUILD)/flat_timing_func_115mhz); \
	  status=$$?; grep -hE '^(Slack at|Worst|PASS|FAIL)|Error' $(CHECKS_BUILD)/flat_timing_func_115mhz.log; exit $$status

SHORT_PERIOD := tests/cases/flat_timing_short_period
test-flat-timing: $(FLAT_INPUTS) checks/flat_timing.tcl $(wildcard $(SHORT_PERIOD)/*)
	if $(call flat_timing,func,$(SHORT_PERIOD)/vpt_top_func.sdc,$(CHECKS_BUILD)/short_period); then \
	  echo "flat timing passed with the core clock at 5 ns"; exit 1; fi
	$(call expect_lines,$(SHORT_PERIOD)/expected.txt,$(CHECKS_BUILD)/short_period.log)

# Insertion, latency and skew of the core clock over both levels, as a CSV and a reStructuredText table
clock_table = $(flat_env) $(4) MODE=func SDC_FILE=constraints/vpt_top_func.sdc SKEW_LIMIT=$(1) INSERTION_LIMIT=$(2) \
  TABLE_CSV=$(3).csv TABLE_RST=$(3).rst $(PLACE_AND_ROUTE) checks/clock_table.tcl > $(3).log 2>&1

clock-table: $(FLAT_INPUTS) checks/clock_table.tcl
	$(call clock_table,$(SKEW_LIMIT),$(INSERTION_LIMIT),$(CHECKS_BUILD)/clock_table); status=$$?; \
	  test -f $(CHECKS_BUILD)/clock_table.rst && cat $(CHECKS_BUILD)/clock_table.rst; \
	  grep -hE '^(Parasitics|Core skew|Largest|PASS|FAIL)|Error' $(CHECKS_BUILD)/clock_table.log; exit $$status

# One copy's wires ten times as resistive must break the skew limit, and a lowered limit the insertion.
SLOW_PARTITION := tests/cases/clock_skew_slow_partition
LOW_INSERTION := tests/cases/clock_insertion_low_limit
$(CHECKS_BUILD)/slow_partition_%.spef: $(call extracted,vpt_part)/layout/final.v $(SLOW_PARTITION)/slow_wires.sed
	sed -f $(SLOW_PARTITION)/slow_wires.sed $(call extracted,vpt_part)/$(SPEF_$*) > $@

SLOW_COPY = $(foreach corner,slow fast,PARTITION_SPEF_$(corner)="$(foreach copy,0 1 2,\
  $(call extracted,vpt_part)/$(SPEF_$(corner))) $(CHECKS_BUILD)/slow_partition_$(corner).spef")

test-clock-table: $(FLAT_INPUTS) checks/clock_table.tcl $(CHECKS_BUILD)/slow_partition_slow.spef \
  $(CHECKS_BUILD)/slow_partition_fast.spef $(wildcard $(SLOW_PARTITION)/* $(LOW_INSERTION)/*)
	if $(call clock_table,$(SKEW_LIMIT),$(INSERTION_LIMIT),$(CHECKS_BUILD)/slow_partition,$(SLOW_COPY)); then \
	  echo "clock check passed with one partition's wires slowed"; exit 1; fi
	$(call expect_lines,$(SLOW_PARTITION)/expected.txt,$(CHECKS_BUILD)/slow_partition.log)
	if $(call clock_table,$(SKEW_LIMIT),$(file < $(LOW_INSERTION)/limit),$(CHECKS_BUILD)/low_insertion); then \
	  echo "clock check passed with the insertion limit at $(file < $(LOW_INSERTION)/limit) ns"; exit 1; fi
	$(call expect_lines,$(LOW_INSERTION)/expected.txt,$(CHECKS_BUILD)/low_insertion.log)

# Hold-buffer area of each level
hold_area = $(call layout_env,$(1)) SDC_FILE=constraints/$(1)_func.sdc HOLD_AREA_LIMIT=$(2) \
  $(PLACE_AND_ROUTE) checks/hold_area.tcl > $(3) 2>&1

hold-area: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb) checks/hold_area.tcl flow/common.tcl
	mkdir -p $(CHECKS_BUILD)
	status=0; $(foreach level,$(LEVELS),$(call hold_area,$(level),$(HOLD_AREA_LIMIT),$(CHECKS_BUILD)/hold_area_$(level).log) \
	  || status=1; grep -hE '^(Hold cells|Delay cells|PASS|FAIL)|Error' $(CHECKS_BUILD)/hold_area_$(level).log;) exit $$status

LOW_HOLD_LIMIT := tests/cases/hold_area_low_limit
test-hold-area: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb) checks/hold_area.tcl $(wildcard $(LOW_HOLD_LIMIT)/*)
	mkdir -p $(CHECKS_BUILD)
	$(foreach level,$(LEVELS),if $(call hold_area,$(level),$(file < $(LOW_HOLD_LIMIT)/limit),$(CHECKS_BUILD)/low_hold_limit_$(level).log); \
	  then echo "hold area of $(level) passed a limit of $(file < $(LOW_HOLD_LIMIT)/limit)%"; exit 1; fi;)
	cat $(foreach level,$(LEVELS),$(CHECKS_BUILD)/low_hold_limit_$(level).log) > $(CHECKS_BUILD)/low_hold_limit.log
	$(call expect_lines,$(LOW_HOLD_LIMIT)/expected.txt,$(CHECKS_BUILD)/low_hold_limit.log)

# Power of both levels by kind, unit, register group and SRAM access, reconciled with sign-off's figures
.PHONY: power-breakdown test-power-breakdown
POWER_BREAKDOWN = python3 checks/power_breakdown.py
POWER_LEVELS = --part-signoff $(BUILD)/signoff/vpt_part --part-netlist $(BUILD)/vpt_part/final.v \
  --top-signoff $(BUILD)/signoff/vpt_top --top-netlist $(BUILD)/vpt_top/final.v

power-breakdown: checks/power_breakdown.py
	mkdir -p $(CHECKS_BUILD)
	$(POWER_BREAKDOWN) $(POWER_LEVELS) --output $(CHECKS_BUILD)/power_breakdown.txt > $(CHECKS_BUILD)/power_breakdown.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(CHECKS_BUILD)/power_breakdown.log; exit $$status

TRUNCATED_POWER := tests/cases/power_breakdown_bad
test-power-breakdown: checks/power_breakdown.py $(wildcard $(TRUNCATED_POWER)/*)
	mkdir -p $(CHECKS_BUILD)
	if $(POWER_BREAKDOWN) $(POWER_LEVELS) --part-signoff $(TRUNCATED_POWER)/signoff/vpt_part \
	  > $(CHECKS_BUILD)/power_breakdown_bad.log 2>&1; then \
	  echo "power breakdown passed a truncated power table"; exit 1; fi
	$(call expect_lines,$(TRUNCATED_POWER)/expected.txt,$(CHECKS_BUILD)/power_breakdown_bad.log)

# Setup end points of the functional mode within SLACK_MAX of failing at slow, flat, classed by start and end
# unit, logic and repeater delay and the clock's launch-to-capture difference
SLACK_MAX ?= 0.7
.PHONY: path-classes
path-classes: $(FLAT_INPUTS) checks/failing_paths.tcl checks/path_classes.py
	$(flat_env) MODE=func SDC_FILE=constraints/vpt_top_func.sdc PATH_COUNT=1000 SLACK_MAX=$(SLACK_MAX) \
	  REPORT=$(CHECKS_BUILD)/path_classes.rpt $(PLACE_AND_ROUTE) checks/failing_paths.tcl > $(CHECKS_BUILD)/path_classes.log 2>&1 \
	  || (tail -20 $(CHECKS_BUILD)/path_classes.log; exit 1)
	$(PYTHON) checks/path_classes.py $(CHECKS_BUILD)/path_classes.rpt | tee $(CHECKS_BUILD)/path_classes.txt
