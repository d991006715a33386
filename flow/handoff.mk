# Hand-off views of both routed levels of the current release, gathered in build/handoff

# Both levels of the head's build
RELEASE_vpt_part := build/vpt_part
RELEASE_vpt_top := build/vpt_top
HANDOFF := build/handoff
HANDOFF_CHECKS := $(HANDOFF)/checks
ROUTED := $(foreach level,$(LEVELS),$(RELEASE_$(level))/final.odb)

.PHONY: handoff handoff-files check-handoff-sdc test-check-handoff-sdc

# Timing inputs of a level at a corner: LEVEL, CORNER
# The cells' Liberty is the platform's, which the layout stages and sign-off read.
SRAMS_vpt_part := $(CONTEXT_SRAM)
SRAMS_vpt_top := $(RING_SRAM) $(LOOP_SRAM)
CELL_CORNER_slow := slow_1p08V_125C
CELL_CORNER_fast := fast_1p32V_m40C
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_fast := fast_1p32V_m55C
timing_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELL_CORNER_$(2)).lib \
  $(foreach sram,$(SRAMS_$(1)),$(KIT)/sg13g2_sram/lib/$(sram)_$(SRAM_CORNER_$(2)).lib) \
  $(if $(filter vpt_top,$(1)),build/vpt_part/vpt_part_$(2).lib)
timing_inputs = $(RELEASE_$(1))/final.v $(RELEASE_$(1))/final_$(2).spef $(BLOCK_LEFS_$(1)) $(call timing_libs,$(1),$(2))
timing_env = DESIGN_NAME=$(1) NETLIST=$(RELEASE_$(1))/final.v SPEF=$(RELEASE_$(1))/final_$(2).spef \
  BLOCK_LEFS="$(BLOCK_LEFS_$(1))" LIBERTY="$(call timing_libs,$(1),$(2))"

# Each file of the hand-off and where it comes from
define handoff_copy
$(HANDOFF)/$(1): $(2)
	mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_copy,$(level).gds,$(RELEASE_$(level))/final.gds)))
$(foreach level,$(LEVELS),$(eval $(call handoff_copy,$(level).lef,$(RELEASE_$(level))/$(level).lef)))
$(foreach level,$(LEVELS),$(eval $(call handoff_copy,$(level).v,$(RELEASE_$(level))/final.v)))
$(foreach corner,slow typ fast,$(eval $(call handoff_copy,vpt_part_$(corner).lib,$(RELEASE_vpt_part)/vpt_part_$(corner).lib)))
$(foreach corner,slow fast,$(eval $(call handoff_copy,vpt_top_$(corner).lib,$(RELEASE_vpt_top)/vpt_top_$(corner).lib)))
$(foreach level,$(LEVELS),$(foreach corner,slow fast,\
  $(eval $(call handoff_copy,$(level)_$(corner).spef,$(RELEASE_$(level))/final_$(corner).spef))))

# Standalone constraints: LEVEL, MODE, CORNER
define handoff_sdc
$(HANDOFF)/$(1)_$(2)_$(3).sdc: $(call timing_inputs,$(1),$(3)) $(wildcard constraints/$(1)_*.sdc) flow/handoff_sdc.tcl
	mkdir -p $(HANDOFF_CHECKS)
	$(call timing_env,$(1),$(3)) SDC_FILE=constraints/$(1)_$(2).sdc HANDOFF_SDC=$$@ MODE=$(2) CORNER=$(3) \
	  $$(OPENROAD) -no_splash -exit flow/handoff_sdc.tcl > $(HANDOFF_CHECKS)/$(1)_$(2)_$(3).sdc.log 2>&1 \
	  || (tail -20 $(HANDOFF_CHECKS)/$(1)_$(2)_$(3).sdc.log; exit 1)

# Slacks under the project's constraints, then under the standalone file against them
$(HANDOFF_CHECKS)/$(1)_$(2)_$(3).original.csv: $(call timing_inputs,$(1),$(3)) $(wildcard constraints/$(1)_*.sdc) \
  checks/handoff_sdc.tcl
	mkdir -p $$(@D)
	$(call timing_env,$(1),$(3)) ORIGINAL=1 SDC_FILE=constraints/$(1)_$(2).sdc SLACK_CSV=$$@.part \
	  $$(OPENROAD) -no_splash -exit checks/handoff_sdc.tcl > $$(@:.csv=.log) 2>&1 || (grep -E '^FAIL' $$(@:.csv=.log); exit 1)
	mv $$@.part $$@

$(HANDOFF_CHECKS)/$(1)_$(2)_$(3).standalone.log: $(HANDOFF)/$(1)_$(2)_$(3).sdc \
  $(HANDOFF_CHECKS)/$(1)_$(2)_$(3).original.csv checks/handoff_sdc.tcl
	$(call timing_env,$(1),$(3)) SDC_FILE=$$< SLACK_CSV=$$(@:.log=.csv) REFERENCE_CSV=$$(word 2,$$^) \
	  $$(OPENROAD) -no_splash -exit checks/handoff_sdc.tcl > $$@.part 2>&1 || (grep -E '^FAIL' $$@.part; exit 1)
	mv $$@.part $$@
endef

$(foreach level,$(LEVELS),$(foreach mode,func shift,$(foreach corner,slow fast,\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))
HANDOFF_SDC_SETS := $(foreach level,$(LEVELS),$(foreach mode,func shift,$(foreach corner,slow fast,$(level)_$(mode)_$(corner))))

HANDOFF_FILES := $(addprefix $(HANDOFF)/,\
  $(foreach level,$(LEVELS),$(level).gds $(level).lef $(level).v) \
  $(foreach corner,slow typ fast,vpt_part_$(corner).lib) $(foreach corner,slow fast,vpt_top_$(corner).lib) \
  $(foreach level,$(LEVELS),$(foreach corner,slow fast,$(level)_$(corner).spef)) \
  $(addsuffix .sdc,$(HANDOFF_SDC_SETS)))
.SECONDARY: $(foreach level,$(LEVELS),$(foreach corner,slow typ fast,$(RELEASE_$(level))/final_$(corner).spef))

# Levels without a routed database are built first. The views then come from the databases as they are,
# so that sources newer than an existing layout do not route it again.
handoff:
	$(if $(filter-out $(wildcard $(ROUTED)),$(ROUTED)),$(MAKE) $(filter-out $(wildcard $(ROUTED)),$(ROUTED)))
	$(MAKE) $(addprefix -o ,$(ROUTED)) handoff-files

handoff-files: $(HANDOFF_FILES) check-handoff-sdc
	ls -l $(HANDOFF_FILES)

# Every standalone file reads with nothing unmatched and gives the slacks of the project's constraints.
check-handoff-sdc: $(foreach set,$(HANDOFF_SDC_SETS),$(HANDOFF_CHECKS)/$(set).standalone.log)
	grep -H -E '^(Slack|Compared|PASS)' $^ | sed 's|^$(HANDOFF_CHECKS)/||'

# A standalone file with one budget moved and a port that the design lacks, which the check must refuse
SDC_BROKEN := tests/cases/handoff_sdc_broken
$(HANDOFF_CHECKS)/broken.log: $(HANDOFF)/vpt_part_func_slow.sdc $(HANDOFF_CHECKS)/vpt_part_func_slow.original.csv \
  checks/handoff_sdc.tcl $(wildcard $(SDC_BROKEN)/*)
	$(PYTHON) $(SDC_BROKEN)/break.py < $< > $(HANDOFF_CHECKS)/broken.sdc
	if $(call timing_env,vpt_part,slow) SDC_FILE=$(HANDOFF_CHECKS)/broken.sdc SLACK_CSV=$(HANDOFF_CHECKS)/broken.csv \
	  REFERENCE_CSV=$(HANDOFF_CHECKS)/vpt_part_func_slow.original.csv \
	  $(OPENROAD) -no_splash -exit checks/handoff_sdc.tcl > $@.part 2>&1; then \
	  echo "the check passed a standalone file with a moved budget"; exit 1; fi
	while read -r line; do grep -qF -- "$$line" $@.part || { echo "missing: $$line"; exit 1; }; done \
	  < $(SDC_BROKEN)/expected.txt
	mv $@.part $@

test-check-handoff-sdc: $(HANDOFF_CHECKS)/broken.log
	grep -E '^(FAIL|[0-9]+ findings)' $< | head -8
