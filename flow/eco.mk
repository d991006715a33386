# Release 1.1: a functional ECO of the top on release 1.0's routed layout
#
# The released sources stay as they are, so that the rules above rebuild release 1.0. The changes of 1.1
# stand in eco/ as patches, which are applied to a copy of the sources in build/eco/src. The changed top
# is synthesized from that copy, flow/eco_patch.py derives the patch from the released layout's netlist
# to the new one, and two layout stages put it into the released top: flow/eco_functional.tcl (patch,
# placement, repair and routing) and the released ECO rounds of flow/eco.tcl. The partition does not
# change, so the copy's build folder takes it from the released build. Sign-off of 1.1 runs from here on
# signoff/vpt_part_eco.toml and signoff/vpt_top_eco.toml, and the project's own checks run in the copy.

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_TOP := $(ECO_SRC)/build/vpt_top
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := rtl tb sim tests design.json designs
ECO_SCRIPTS := constraints tools flow checks signoff doc formal Makefile
ECO_NETLIST := $(ECO)/synth/vpt_top.v
ECO_SYNTH_SDC := constraints/vpt_top_eco_synth.sdc
ECO_STAGE_OUT := $(ECO_TOP)/9_repair.odb $(ECO_TOP)/9_repair.def $(ECO_TOP)/9_repair.v

# Released views that the copy's own rules must take as they are, never rebuild
ECO_RELEASED := $(foreach file,final.odb final.def final.v final.gds final_slow.spef final_fast.spef \
  final_typ.spef final.spef vpt_part.lef vpt_part_slow.lib vpt_part_typ.lib vpt_part_fast.lib 5_dpl.odb 5_dpl.def,\
  build/vpt_part/$(file)) $(foreach file,final.odb final.def final.v final.gds final_slow.spef final_fast.spef \
  final_typ.spef final.spef vpt_top.lef vpt_top_slow.lib vpt_top_fast.lib 9_repair.odb,build/vpt_top/$(file))
eco_make = $(MAKE) -C $(ECO_SRC) $(addprefix -o ,$(ECO_RELEASED)) PYTHON=$(PYTHON)

.PHONY: eco eco-signoff eco-checks eco-floorplan eco-picture eco-bench eco-long-clean eco-test-long-clean eco-model-clean \
  eco-test-model-clean eco-spoofer-offsets eco-drc-extra

# Patched copy of the sources, with the released partition's build folder linked in. The scripts, which the
# patches do not touch, are copied in a step of their own, so that a change to them leaves the ECO's
# synthesis and layout standing.
$(ECO_SRC)/.patched: $(ECO_PATCHES) $(TOP_RTL) $(wildcard tb/* sim/* tests/cases/*) design.json designs/vpt_part.json
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/sim $(ECO_SRC)/tests $(ECO_SRC)/designs
	mkdir -p $(ECO_SRC)/build
	cp -r $(ECO_SOURCES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	test -e $(ECO_SRC)/build/vpt_part || ln -s $(CURDIR)/build/vpt_part $(ECO_SRC)/build/vpt_part
	touch $@

$(ECO_SRC)/.scripts: $(ECO_SRC)/.patched $(wildcard constraints/* tools/* flow/* checks/* checks/*/* signoff/* doc/* formal/*) Makefile
	rm -rf $(addprefix $(ECO_SRC)/,$(ECO_SCRIPTS))
	cp -r $(ECO_SCRIPTS) $(ECO_SRC)/
	touch $@

# Design descriptions of 1.1 for sign-off, which reads paths from the project's root
$(ECO)/design.json $(ECO)/vpt_part.json &: $(ECO_SRC)/.patched flow/eco_design.py
	$(PYTHON) flow/eco_design.py $(ECO_SRC) $(ECO_SRC)/design.json > $(ECO)/design.json
	$(PYTHON) flow/eco_design.py $(ECO_SRC) $(ECO_SRC)/designs/vpt_part.json > $(ECO)/vpt_part.json

# Synthesis of the changed top, with margin for the patch's placement among the released cells
ECO_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))
$(ECO_NETLIST): $(ECO_SRC)/.patched $(ECO_SYNTH_SDC) $(SDC_vpt_top) tools/synth.tcl
	mkdir -p $(@D)
	$(SYNTHESIZE) vpt_top $(@D) $(ECO_SYNTH_SDC) "$(CELL_LIB_SLOW) $(call sram_lib_slow,$(RING_SRAM) $(LOOP_SRAM))" \
	  "$(CELL_LEFS) $(call sram_lef,$(RING_SRAM) $(LOOP_SRAM))" "vpt_part" $(ECO_RTL) > $(@D)/synth.log 2>&1 \
	  || (tail -20 $(@D)/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]' $(@D)/synth.log; cat $(@D)/summary.txt

# Patch from the released top's netlist to the changed one
ECO_LIBERTY := $(CELL_LIB_SLOW) $(call sram_lib_slow,$(RING_SRAM) $(LOOP_SRAM)) build/vpt_part/vpt_part_slow.lib
ECO_TWINS := sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1
$(ECO)/patch.tcl: $(ECO_NETLIST) build/vpt_top/final.v build/vpt_part/vpt_part_slow.lib flow/eco_patch.py
	$(PYTHON) flow/eco_patch.py $(addprefix --liberty ,$(ECO_LIBERTY)) --old build/vpt_top/final.v \
	  --new $(ECO_NETLIST) --top vpt_top --inserted "scan_out*" --twins "$(ECO_TWINS)" --tcl $@.part \
	  > $(ECO)/patch.log 2>&1 || (tail -5 $(ECO)/patch.log; exit 1)
	grep -E '^(sinks|registers|patch):' $(ECO)/patch.log
	mv $@.part $@

# Layout stages of the ECO, in the copy's build folder
eco_layout_env = $(call layout_env,vpt_top) RESULTS_DIR=$(CURDIR)/$(ECO_TOP) NETLIST=$(ECO_NETLIST) \
  START_DB=$(CURDIR)/build/vpt_top/final.odb START_SPEF_DIR=$(CURDIR)/build/vpt_top ECO_PATCH=$(CURDIR)/$(ECO)/patch.tcl

$(ECO_TOP)/9_repair.odb: $(ECO)/patch.tcl build/vpt_top/final.odb build/vpt_top/final_slow.spef \
  flow/eco_functional.tcl flow/common.tcl flow/vpt_top.cfg.tcl flow/extract.tcl
	mkdir -p $(@D)
	$(eco_layout_env) $(PLACE_AND_ROUTE) flow/eco_functional.tcl > $(ECO_TOP)/9_repair.log 2>&1 \
	  || (tail -30 $(ECO_TOP)/9_repair.log; exit 1)
	grep -E '^(ECO |Slack at|Hold cells|Nets routed)' $(ECO_TOP)/9_repair.log

$(ECO_TOP)/final.odb: $(ECO_TOP)/9_repair.odb flow/eco.tcl flow/common.tcl flow/vpt_top.cfg.tcl flow/extract.tcl
	$(eco_layout_env) $(PLACE_AND_ROUTE) flow/eco.tcl > $(ECO_TOP)/final.log 2>&1 \
	  || (tail -30 $(ECO_TOP)/final.log; exit 1)
	grep -E '^(ECO |Slack at|Hold cells)' $(ECO_TOP)/final.log

$(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final_slow.spef $(ECO_TOP)/final_fast.spef: $(ECO_TOP)/final.odb
	@test -f $@

# GDS with the released partition's layout, and the top's own views
$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def build/vpt_part/final.gds build/vpt_part/vpt_part.lef flow/merge_gds.py
	$(KLAYOUT) -b -r flow/merge_gds.py -rd def_path=$< \
	  -rd "lef_paths=$(CELL_LEFS) $(call sram_lef,$(RING_SRAM) $(LOOP_SRAM)) $(CURDIR)/build/vpt_part/vpt_part.lef" \
	  -rd "layout_paths=$(CELL_GDS) $(call sram_gds,$(RING_SRAM) $(LOOP_SRAM)) $(CURDIR)/build/vpt_part/final.gds" \
	  -rd tech_path=$(KIT_TECHNOLOGY) -rd gds_path=$@ > $(ECO_TOP)/final_gds.log 2>&1 \
	  || (tail -20 $(ECO_TOP)/final_gds.log; exit 1)
	tail -1 $(ECO_TOP)/final_gds.log

$(ECO_TOP)/vpt_top.lef: $(ECO_TOP)/vpt_top_slow.lib

$(ECO_TOP)/vpt_top_%.lib: $(ECO_TOP)/final.odb build/vpt_part/vpt_part_%.lib flow/abstract.tcl
	$(eco_layout_env) CORNER=$* $(PLACE_AND_ROUTE) flow/abstract.tcl > $(ECO_TOP)/abstract_$*.log 2>&1 \
	  || (tail -30 $(ECO_TOP)/abstract_$*.log; exit 1)

eco: $(ECO_TOP)/final.gds $(ECO_TOP)/vpt_top.lef $(foreach corner,slow fast,$(ECO_TOP)/vpt_top_$(corner).lib) \
  $(ECO)/design.json

# Picture of the ECO top
eco-picture: $(ECO_TOP)/final.def build/vpt_part/vpt_part.lef flow/picture.tcl
	BLOCK_LEFS=build/vpt_part/vpt_part.lef PICTURE_DEF=$< PICTURE_WIRES=1 PICTURE_PNG=$(ECO)/vpt_top_routed.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(ECO)/picture.log 2>&1 \
	  || (tail -20 $(ECO)/picture.log; exit 1)

# The project's own checks of 1.1: the floorplan and scan targets on the ECO's routed top, then in the copy
# on its build folder the checks of make own-checks that read routed levels, and the simulations. The
# floorplan checks' own tests stay with the released build, whose placed layouts the ECO does not have.
ECO_CHECKS := sim-checks flat-timing test-flat-timing clock-table test-clock-table hold-area test-hold-area
# The floorplan check's scan items trace chains from flop to flop as stitched after placement; in a routed
# layout, whose shift paths carry hold buffers, they stop at the first buffer (release 1.0's routed top fails
# them alike). The ECO's chains are judged by the shift simulation through every chain instead.
ECO_FLOORPLAN_PLACED_ONLY := scan_chain_count scan_chains scan_every_flop
eco-floorplan: $(ECO_TOP)/final.def flow/check_floorplan.tcl
	$(eco_layout_env) CHECK_DEF=$< $(PLACE_AND_ROUTE) flow/check_floorplan.tcl > $(ECO)/check_floorplan.log 2>&1 || true
	grep -E '^(PASS|FAIL)' $(ECO)/check_floorplan.log | cut -c1-160
	grep -q '^PASS routing_layer' $(ECO)/check_floorplan.log
	! grep -E '^(FAIL|Error)' $(ECO)/check_floorplan.log | grep -v -E '^FAIL ($(subst $(space),|,$(ECO_FLOORPLAN_PLACED_ONLY))):'

eco-checks: eco $(ECO_SRC)/.scripts
	status=0; $(MAKE) eco-floorplan || status=1; $(eco_make) -k $(ECO_CHECKS) || status=1; exit $$status

# Sign-off of 1.1 at both levels, then the project's own checks
eco-signoff: eco
	status=0; \
	$(SIGNOFF_RUN) signoff/vpt_part_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF_RUN) signoff/vpt_top_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

# Runs of 1.1's bench and model in the copy, outside CI: the long clean run on the RTL, the model's clean
# runs on three signal sets with the check that release 1.0's model fails them, and the spoofer runs
eco-long-clean eco-test-long-clean eco-model-clean eco-test-model-clean eco-spoofer-offsets: $(ECO_SRC)/.scripts
	$(eco_make) $(patsubst eco-%,%,$@) RELEASE_MODEL=$(CURDIR)/tb/vpt_model_pkg.sv

# The bench of 1.1 as sign-off runs it, for CI
eco-bench: $(ECO)/design.json $(ECO)/vpt_part.json
	$(SIGNOFF_RUN) signoff/vpt_top_eco.toml --only lock,design,bench --out $(BUILD)/signoff/vpt_top_eco.bench

# The top's DRC with the deck's extra rules, which its whole sign-off run leaves out (they run on one core):
# 1.1's configuration with them switched on, drc alone, about 36 minutes on the ECO build (r17)
$(ECO)/vpt_top_eco_extra.toml: signoff/vpt_top_eco.toml
	mkdir -p $(@D)
	sed 's/^extra_rules = false$$/extra_rules = true/' $< > $@
	grep -q '^extra_rules = true$$' $@

eco-drc-extra: eco $(ECO)/vpt_top_eco_extra.toml
	$(SIGNOFF_VALIDATE) $(ECO)/vpt_top_eco_extra.toml
	$(SIGNOFF_RUN) $(ECO)/vpt_top_eco_extra.toml --only drc --out $(BUILD)/signoff/vpt_top_eco.extra
