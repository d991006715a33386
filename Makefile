# Valerian-VPT build: synthesis, layout, checks and sign-off of vpt_part and vpt_top

include tools/tools.mk

PYTHON ?= python3
BUILD := build
LEVELS := vpt_part vpt_top

# Kit views
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CONTEXT_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
RING_SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
LOOP_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
CELL_LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
sram_lib_slow = $(foreach sram,$(1),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
sram_lef = $(foreach sram,$(1),$(KIT)/sg13g2_sram/lef/$(sram).lef)
PART_LIBERTY := $(CELL_LIB_SLOW) $(call sram_lib_slow,$(CONTEXT_SRAM))

# Sources, as the design descriptions list them
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
PART_RTL := $(call design_files,designs/vpt_part.json)
TOP_RTL := $(call design_files,design.json)

# Synthesized netlists and the constraints that the layout reads
NETLIST_vpt_part := $(BUILD)/vpt_part/synth/vpt_part.v
NETLIST_vpt_top := $(BUILD)/vpt_top/synth/vpt_top.v
SDC_vpt_part := constraints/vpt_part_func.sdc
SDC_vpt_top := constraints/vpt_top_func.sdc

# The partition's stage that CI places, checks and proves
PLACED_STAGE := 5_dpl
PLACED_PART := $(BUILD)/vpt_part/$(PLACED_STAGE)

# Abstract and timing views of the routed partition, which the top reads
PART_VIEWS := $(BUILD)/vpt_part/vpt_part.lef $(foreach corner,slow typ fast,$(BUILD)/vpt_part/vpt_part_$(corner).lib)

.PHONY: all synth synth-part synth-top bench bench-vpt_part bench-vpt_top coverage mutants equivalence test-equivalence \
  check-placed test-check-placed signoff-early signoff-early-vpt_part signoff-early-vpt_top ci signoff own-checks \
  validate drc-extra clean
.DELETE_ON_ERROR:

all: synth

include flow/layout.mk
include flow/handoff.mk
include sim/sim.mk
include checks/checks.mk
include formal/formal.mk
include flow/eco.mk

# Synthesis
synth: synth-part synth-top
synth-part: $(NETLIST_vpt_part)
synth-top: $(NETLIST_vpt_top)

# LEVEL, SRAMS, BLACK_BOXES, RTL
# The top takes the partition as a black box, since each copy is the partition's own hardened layout.
define synthesis
$$(NETLIST_$(1)): $(4) $$(wildcard constraints/$(1)_*.sdc) constraints/vpt_period.sdc tools/synth.tcl
	mkdir -p $$(@D)
	$$(SYNTHESIZE) $(1) $$(@D) $$(SDC_$(1)) "$$(CELL_LIB_SLOW) $$(call sram_lib_slow,$(2))" \
	  "$$(CELL_LEFS) $$(call sram_lef,$(2))" "$(3)" $(4) > $$(@D)/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]' $$(@D)/synth.log; cat $$(@D)/summary.txt
endef

$(eval $(call synthesis,vpt_part,$(CONTEXT_SRAM),,$(PART_RTL)))
$(eval $(call synthesis,vpt_top,$(RING_SRAM) $(LOOP_SRAM),vpt_part,$(TOP_RTL)))

# Testbench on the RTL, as sign-off runs it
# The top's design holds every RTL module, so its coverage and mutants cover the partition's RTL too. Each
# group runs in a sign-off session and folder of its own, so that make -j can run them side by side.
bench: bench-vpt_part bench-vpt_top coverage mutants

bench-vpt_part:
	$(SIGNOFF_RUN) signoff/vpt_part.toml --only lock,design,bench --out $(BUILD)/signoff/vpt_part.bench

bench-vpt_top:
	$(SIGNOFF_RUN) signoff/vpt_top.toml --only lock,design,bench --out $(BUILD)/signoff/vpt_top.bench

coverage:
	$(SIGNOFF_RUN) signoff/vpt_top.toml --only coverage --out $(BUILD)/signoff/vpt_top.coverage

mutants:
	$(SIGNOFF_RUN) signoff/vpt_top.toml --only mutants --out $(BUILD)/signoff/vpt_top.mutants

# Equivalence of the placed partition with its RTL
# Scan is added in the layout: the job holds scan_en at 0, and scan_out, which the RTL ties low, comes off
# both designs.
EQUIVALENCE_DIR := $(BUILD)/vpt_part/equivalence
equivalence: $(PLACED_PART).v $(NETLIST_vpt_part) $(call equivalence_inputs,vpt_part)
	$(call equivalence,$(EQUIVALENCE_DIR),vpt_part,$<,$(BUILD)/vpt_part/synth,$(PART_LIBERTY),$(PART_RTL),scan_out)

# The same job on a copy of the netlist with one gate swapped, which it must refuse
SWAPPED_GATE := $(BUILD)/vpt_part/swapped_gate.v
test-equivalence: equivalence
	sed '0,/sg13g2_nand2_1 /s//sg13g2_nor2_1 /' $(PLACED_PART).v > $(SWAPPED_GATE)
	! cmp -s $(PLACED_PART).v $(SWAPPED_GATE)
	$(call equivalence_refused,$(EQUIVALENCE_DIR),$(EQUIVALENCE_DIR)_fault,vpt_part,$(SWAPPED_GATE),scan_out)

# Placed partition, in each mode: constraints that match nothing or leave endpoints unconstrained,
# illegal macros, unconnected supplies
check-placed: $(PLACED_PART).odb flow/check_placed.tcl
	status=0; for mode in func shift; do \
	  SDC_FILE=constraints/vpt_part_$$mode.sdc DATABASE=$< LIBERTY="$(PART_LIBERTY)" \
	  $(PLACE_AND_ROUTE) flow/check_placed.tcl > $(BUILD)/vpt_part/check_placed_$$mode.log 2>&1 || status=1; \
	  grep -E '^(Checked|FINDING|No findings|[0-9]+ findings)' $(BUILD)/vpt_part/check_placed_$$mode.log; \
	done; exit $$status

# The same check on a copy with faults planted, which must report each finding that the case lists
PLACED_FAULTS := tests/cases/placed_faults
test-check-placed: $(PLACED_PART).odb flow/check_placed.tcl $(wildcard $(PLACED_FAULTS)/*)
	GOOD_DATABASE=$< BAD_DATABASE=$(BUILD)/vpt_part/placed_faults.odb $(PLACE_AND_ROUTE) $(PLACED_FAULTS)/break.tcl \
	  > $(BUILD)/vpt_part/placed_faults.log 2>&1 || (tail -20 $(BUILD)/vpt_part/placed_faults.log; exit 1)
	if SDC_FILE=$(PLACED_FAULTS)/unmatched.sdc DATABASE=$(BUILD)/vpt_part/placed_faults.odb LIBERTY="$(PART_LIBERTY)" \
	  $(PLACE_AND_ROUTE) flow/check_placed.tcl > $(BUILD)/vpt_part/placed_faults_check.log 2>&1; then \
	  echo "the check passed a layout with faults"; exit 1; fi
	while read -r line; do grep -qF "$$line" $(BUILD)/vpt_part/placed_faults_check.log \
	  || { echo "missing finding: $$line"; exit 1; }; done < $(PLACED_FAULTS)/expected.txt
	grep -c FINDING $(BUILD)/vpt_part/placed_faults_check.log

# Constraints of both levels before routing: the partition on its placed layout, the top on its netlist
# Sign-off reads the partition's views for the top wherever they exist, and stops at a missing corner, so the
# top's check waits for all of them. It then also judges the paths into and out of each partition.
signoff-early: signoff-early-vpt_part signoff-early-vpt_top

signoff-early-vpt_part: $(PLACED_PART).def
	$(SIGNOFF_RUN) signoff/vpt_part.toml --early $<

signoff-early-vpt_top: $(NETLIST_vpt_top) $(PART_VIEWS)
	$(SIGNOFF_RUN) signoff/vpt_top.toml --early $<

validate:
	$(SIGNOFF_VALIDATE) signoff/vpt_part.toml
	$(SIGNOFF_VALIDATE) signoff/vpt_top.toml

# Continuous integration
# Every step that one needs before it is a prerequisite, so the list runs under make -j. It starts with the
# longest sign-off sessions, which need only the sources, then the layout and its checks.
ci: mutants coverage bench-vpt_top eco-bench validate synth layout-vpt_part check-placed test-check-placed equivalence \
  test-equivalence signoff-early check-floorplan test-check-floorplan bench-vpt_part

# Sign-off of both levels from a clean build, the partition first
# Both levels run whole even when the first fails, then the project's own checks of what sign-off does
# not judge; SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
# Make runs every line that names MAKE itself even under -n, so the own checks go through another name
# and make -n signoff only prints.
OWN_CHECKS_MAKE = $(MAKE)
signoff: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def $(BUILD)/$(level)/final.gds) $(PART_VIEWS)
	status=0; \
	$(SIGNOFF_RUN) signoff/vpt_part.toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF_RUN) signoff/vpt_top.toml $(SIGNOFF_FLAGS) || status=1; \
	$(OWN_CHECKS_MAKE) -k own-checks || status=1; \
	exit $$status

# The top's DRC with the deck's extra rules, which the whole run leaves out since they run on one core:
# the top's configuration with them switched on, drc alone, about 36 minutes (run r17)
$(BUILD)/signoff/vpt_top_extra.toml: signoff/vpt_top.toml
	mkdir -p $(@D)
	sed -e 's/^extra_rules = false$$/extra_rules = true/' $< > $@
	grep -q '^extra_rules = true$$' $@

# It waits for the partition's passing sign-off run, which lets the deck take the partitions as checked
# blocks; run alongside that run, it found none and checked the kit's SRAM layouts inside them (run r26).
drc-extra: $(BUILD)/vpt_top/final.gds $(BUILD)/signoff/vpt_top_extra.toml
	grep -q '"verdict": "PASS"' $(BUILD)/signoff/vpt_part/report.json \
	  || (echo "drc-extra needs the partition's passing sign-off run: make signoff first"; exit 1)
	$(SIGNOFF_VALIDATE) $(BUILD)/signoff/vpt_top_extra.toml
	$(SIGNOFF_RUN) $(BUILD)/signoff/vpt_top_extra.toml --only drc --out $(BUILD)/signoff/vpt_top.extra

own-checks: sim-checks flat-timing flat-timing-115mhz test-flat-timing clock-table test-clock-table hold-area test-hold-area \
  check-floorplan test-check-floorplan proofs test-proofs spares test-spares

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS) signoff)
