# Release 1.4: the loop gains taken once an epoch, as a metal-only ECO of the base's routed top
#
# The base's sources stay as they are, so that the rules above rebuild the base. The changes of 1.4 stand in
# eco/ as patches, which are applied to a copy of the sources in build/eco/src; the changed top is
# synthesized from that copy for sign-off's equivalence. The layout is not synthesized again: the cell patch
# eco/1.4_cells.tcl names the spare cells and the loads that each copy bit takes, and flow/eco_spares.tcl
# wires it into the base's routed top with the base's cells and fill in place. The partition does not
# change, so the copy's build folder takes it from the base's build.

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_TOP := $(ECO_SRC)/build/vpt_top
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CELLS := eco/1.4_cells.tcl
ECO_SOURCES := rtl tb sim tests design.json designs doc formal
ECO_SCRIPTS := constraints tools flow checks signoff Makefile
ECO_NETLIST := $(ECO)/synth/vpt_top.v
PYTHON_EXE ?= python3

# Base views that the copy's own rules must take as they are, never rebuild
ECO_BASE := $(foreach file,final.odb final.def final.v final.gds final_slow.spef final_fast.spef \
  final_typ.spef final.spef vpt_part.lef vpt_part_slow.lib vpt_part_typ.lib vpt_part_fast.lib 5_dpl.odb 5_dpl.def,\
  build/vpt_part/$(file)) $(foreach file,final.odb final.def final.v final.gds final_slow.spef final_fast.spef \
  final_typ.spef final.spef vpt_top.lef vpt_top_slow.lib vpt_top_fast.lib 9_repair.odb,build/vpt_top/$(file))
eco_make = $(MAKE) -C $(ECO_SRC) $(addprefix -o ,$(ECO_BASE)) PYTHON=$(PYTHON)

.PHONY: eco eco-bench eco-faults test-eco-faults eco-handoff eco-plan eco-signoff eco-checks eco-picture eco-wires eco-gds-layers test-eco-gds-layers eco-drc-extra

# Patched copy of the sources, the documents and proofs among them, with the base partition's build folder
# linked in. The scripts, which the patches do not touch, are copied in a step of their own, so that a
# change to them leaves the ECO's synthesis and layout standing.
$(ECO_SRC)/.patched: $(ECO_PATCHES) $(TOP_RTL) $(wildcard tb/* sim/* tests/cases/* doc/* formal/*) design.json designs/vpt_part.json
	test -n "$(ECO_PATCHES)" || (echo "no patch in eco/"; exit 1)
	rm -rf $(addprefix $(ECO_SRC)/,$(ECO_SOURCES))
	mkdir -p $(ECO_SRC)/build
	cp -r $(ECO_SOURCES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	test -e $(ECO_SRC)/build/vpt_part || ln -s $(CURDIR)/build/vpt_part $(ECO_SRC)/build/vpt_part
	touch $@

$(ECO_SRC)/.scripts: $(ECO_SRC)/.patched $(wildcard constraints/* tools/* flow/* checks/* checks/*/* signoff/*) Makefile
	rm -rf $(addprefix $(ECO_SRC)/,$(ECO_SCRIPTS))
	cp -r $(ECO_SCRIPTS) $(ECO_SRC)/
	touch $@

# Design descriptions of 1.4 for sign-off, which reads paths from the project's root
$(ECO)/design.json $(ECO)/vpt_part.json &: $(ECO_SRC)/.patched flow/eco_design.py
	$(PYTHON) flow/eco_design.py $(ECO_SRC) $(ECO_SRC)/design.json > $(ECO)/design.json
	$(PYTHON) flow/eco_design.py $(ECO_SRC) $(ECO_SRC)/designs/vpt_part.json > $(ECO)/vpt_part.json

# Synthesis of the changed top, which sign-off's equivalence check compares with the rewired layout
ECO_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))
$(ECO_NETLIST): $(ECO_SRC)/.patched $(SDC_vpt_top) constraints/vpt_period.sdc tools/synth.tcl
	mkdir -p $(@D)
	$(SYNTHESIZE) vpt_top $(@D) $(SDC_vpt_top) "$(CELL_LIB_SLOW) $(call sram_lib_slow,$(RING_SRAM) $(LOOP_SRAM))" \
	  "$(CELL_LEFS) $(call sram_lef,$(RING_SRAM) $(LOOP_SRAM))" "vpt_part" $(ECO_RTL) > $(@D)/synth.log 2>&1 \
	  || (tail -20 $(@D)/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]' $(@D)/synth.log; cat $(@D)/summary.txt

# The highest layer of each net's wiring in the base, which the cell patch reads to keep its reset taps off
# the held layers
$(ECO)/base_net_layers.txt: build/vpt_top/final.def flow/eco_wires.py
	mkdir -p $(@D)
	$(PYTHON) flow/eco_wires.py --top-layers $< > $@

# The cell patch, written again from the base's routed top: run after the base's layout changes, then
# read and commit. The ECO stage checks it against the layout that it patches.
eco-plan: build/vpt_top/final.odb $(ECO)/base_net_layers.txt flow/eco_plan.tcl
	$(call layout_env,vpt_top) ECO_CELLS=$(CURDIR)/$(ECO_CELLS) NET_LAYERS=$(CURDIR)/$(ECO)/base_net_layers.txt \
	  $(PLACE_AND_ROUTE) flow/eco_plan.tcl > $(ECO)/plan.log 2>&1 || (tail -30 $(ECO)/plan.log; exit 1)
	grep -E '^(Free spares|Core reset|Held|Plan|Shared)' $(ECO)/plan.log
	grep -E 'shared$$' $(ECO)/plan.log || true

# Layout stage of the ECO, in the copy's build folder
eco_layout_env = $(call layout_env,vpt_top) RESULTS_DIR=$(CURDIR)/$(ECO_TOP) START_DIR=$(CURDIR)/build/vpt_top \
  ECO_CELLS=$(CURDIR)/$(ECO_CELLS) PYTHON=$(PYTHON)

$(ECO_TOP)/final.odb: $(ECO_CELLS) build/vpt_top/final.odb build/vpt_top/final_slow.spef build/vpt_top/final_fast.spef \
  flow/eco_spares.tcl flow/eco_spef.py flow/common.tcl flow/vpt_top.cfg.tcl flow/extract.tcl
	mkdir -p $(@D)
	$(eco_layout_env) $(PLACE_AND_ROUTE) flow/eco_spares.tcl > $(ECO_TOP)/final.log 2>&1 \
	  || (tail -30 $(ECO_TOP)/final.log; exit 1)
	grep -E '^(Base|ECO |Slack at)' $(ECO_TOP)/final.log

$(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final_slow.spef $(ECO_TOP)/final_fast.spef: $(ECO_TOP)/final.odb
	@test -f $@

# Nets whose wiring differs from the base's, by layer
$(ECO)/wires.txt: build/vpt_top/final.def $(ECO_TOP)/final.def flow/eco_wires.py
	$(PYTHON) flow/eco_wires.py build/vpt_top/final.def $(ECO_TOP)/final.def $(ECO)/rerouted_nets.txt > $@.part
	mv $@.part $@

eco-wires: $(ECO)/wires.txt
	cat $<

# GDS with the base partition's layout, and the top's own views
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
  $(ECO)/design.json $(ECO_NETLIST) $(ECO)/wires.txt

# Picture of the ECO's area: the wiring that it added in colour and what it took away in grey
eco-picture: build/vpt_top/final.gds $(ECO_TOP)/final.gds flow/eco_picture.py
	$(PYTHON_EXE) flow/eco_picture.py build/vpt_top/final.gds $(ECO_TOP)/final.gds $(ECO)/vpt_top_eco.png > $(ECO)/picture.log 2>&1 \
	  || (tail -20 $(ECO)/picture.log; exit 1)
	cat $(ECO)/picture.log

# Masks that the ECO changes: the base's and the ECO's top GDS layer by layer. No layer below Metal1 may
# differ, nor the top metals that the sign-off configuration holds.
ECO_HELD_LAYERS := TopVia1 TopMetal1 TopVia2 TopMetal2
gds_layers = $(PYTHON_EXE) checks/gds_layers.py $(1) $(2) --held $(ECO_HELD_LAYERS)

eco-gds-layers: build/vpt_top/final.gds $(ECO_TOP)/final.gds checks/gds_layers.py
	$(call gds_layers,build/vpt_top/final.gds,$(ECO_TOP)/final.gds) > $(ECO)/gds_layers.log 2>&1 \
	  || (cat $(ECO)/gds_layers.log; exit 1)
	grep -E '^(differs|Masks|PASS)' $(ECO)/gds_layers.log

# The same check on a copy of the ECO's GDS with one shape added on Activ, which it must fail
GDS_ACTIV := tests/cases/gds_layers_activ
test-eco-gds-layers: build/vpt_top/final.gds $(ECO_TOP)/final.gds checks/gds_layers.py $(wildcard $(GDS_ACTIV)/*)
	$(PYTHON_EXE) $(GDS_ACTIV)/add_shape.py $(ECO_TOP)/final.gds $(ECO)/gds_layers_activ.gds
	if $(call gds_layers,build/vpt_top/final.gds,$(ECO)/gds_layers_activ.gds) > $(ECO)/gds_layers_activ.log 2>&1; then \
	  echo "the check passed $(ECO)/gds_layers_activ.gds"; exit 1; fi
	$(call expect_lines,$(GDS_ACTIV)/expected.txt,$(ECO)/gds_layers_activ.log)

# The project's own checks of 1.4: the masks that change, then in the copy on its build folder the checks of
# make own-checks that read routed levels, and the simulations. The floorplan checks' own tests stay with
# the base build, whose placed layouts the ECO does not have.
ECO_CHECKS := sim-checks flat-timing test-flat-timing clock-table test-clock-table hold-area test-hold-area
eco-checks: eco $(ECO_SRC)/.scripts
	status=0; $(MAKE) eco-gds-layers test-eco-gds-layers eco-faults test-eco-faults || status=1; $(eco_make) -k $(ECO_CHECKS) || status=1; \
	exit $$status

# The patched bench as sign-off runs it, for CI
eco-bench: $(ECO)/design.json $(ECO)/vpt_part.json
	$(SIGNOFF_RUN) signoff/vpt_top_eco.toml --only lock,design,bench --out $(BUILD)/signoff/vpt_top_eco.bench

# Mutants of the new logic, each on a fresh patched copy through the bench's sign-off
eco-faults: $(ECO_PATCHES) $(wildcard eco/faults/*) checks/eco_faults.sh
	sh checks/eco_faults.sh $(ECO)/faults

# With an empty survivor list, the mutant that no run sees must fail the check
test-eco-faults: $(ECO_PATCHES) $(wildcard eco/faults/*) checks/eco_faults.sh tests/cases/eco_faults_unlisted/survivors.txt
	if SURVIVORS=tests/cases/eco_faults_unlisted/survivors.txt sh checks/eco_faults.sh $(ECO)/faults_unlisted \
	  kc_copy_reset_lost > $(ECO)/faults_unlisted.log 2>&1; then \
	  echo "the mutant check passed a survivor that its list leaves out"; exit 1; fi
	grep '^FAIL kc_copy_reset_lost survived' $(ECO)/faults_unlisted.log

# Sign-off of 1.4 at both levels, then the project's own checks
eco-signoff: eco
	status=0; \
	$(SIGNOFF_RUN) signoff/vpt_part_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF_RUN) signoff/vpt_top_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	$(OWN_CHECKS_MAKE) eco-checks || status=1; \
	exit $$status

# The top's DRC with the deck's extra rules, which its whole sign-off run leaves out (they run on one core)
$(ECO)/vpt_top_eco_extra.toml: signoff/vpt_top_eco.toml
	mkdir -p $(@D)
	sed 's/^extra_rules = false$$/extra_rules = true/' $< > $@
	grep -q '^extra_rules = true$$' $@

eco-drc-extra: eco $(ECO)/vpt_top_eco_extra.toml
	$(SIGNOFF_VALIDATE) $(ECO)/vpt_top_eco_extra.toml
	$(SIGNOFF_RUN) $(ECO)/vpt_top_eco_extra.toml --only drc --out $(BUILD)/signoff/vpt_top_eco.extra

# Hand-off views of release 1.4: the ECO's top with the base's partition, in a folder of their own
eco-handoff: eco
	$(MAKE) handoff RELEASE_vpt_top=$(ECO_TOP) HANDOFF=$(BUILD)/handoff-1.4
