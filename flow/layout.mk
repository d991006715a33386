# Layout of both levels from the synthesized netlists, and its checks

NETLIST_vpt_part ?= build/vpt_part/synth/vpt_part.v
NETLIST_vpt_top ?= build/vpt_top/synth/vpt_top.v
SDC_vpt_part ?= constraints/vpt_part_func.sdc
SDC_vpt_top ?= constraints/vpt_top_func.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

.PHONY: layout-vpt_part layout-vpt_top abstract-vpt_part spares spares-vpt_part spares-vpt_top test-spares pictures congestion-vpt_part congestion-vpt_top \
  check-floorplan check-floorplan-vpt_part check-floorplan-vpt_top check-floorplan-routed-vpt_part \
  check-floorplan-routed-vpt_top test-check-floorplan route-vpt_part \
  route-vpt_top abstract-vpt_top pin-tables

# Settings that every stage of a level reads
layout_env = DESIGN_NAME=$(1) FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(CURDIR)/build \
  RESULTS_DIR=$(CURDIR)/build/$(1) NETLIST=$(NETLIST_$(1)) SDC_FILE=$(SDC_$(1)) \
  PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(PNR_THREADS) LIMITS_FILE=signoff/$(1).limits.toml \
  OPENROAD_EXE=$(OPENROAD)

# One stage: LEVEL, STAGE, SCRIPT, INPUTS; its log stays beside the database
define layout_stage
build/$(1)/$(2).odb: $(4) flow/$(3).tcl flow/common.tcl flow/$(1).cfg.tcl
	mkdir -p build/$(1)
	$$(call layout_env,$(1)) $$(PLACE_AND_ROUTE) flow/$(3).tcl > build/$(1)/$(2).log 2>&1 \
	  || (tail -30 build/$(1)/$(2).log; exit 1)
endef

$(eval $(call layout_stage,vpt_part,1_floorplan,floorplan_part,$(NETLIST_vpt_part) $(SDC_vpt_part) constraints/vpt_period.sdc))
$(eval $(call layout_stage,vpt_part,2_pdn,pdn,build/vpt_part/1_floorplan.odb flow/scan_swap.tcl))
$(eval $(call layout_stage,vpt_part,3_scan,scan,build/vpt_part/2_pdn.odb flow/scan_stitch.tcl flow/spares.tcl))
$(eval $(call layout_stage,vpt_part,4_gpl,global_place,build/vpt_part/3_scan.odb))
$(eval $(call layout_stage,vpt_part,4_reset,reset_tree,build/vpt_part/4_gpl.odb flow/tie_cells.tcl))
$(eval $(call layout_stage,vpt_part,5_dpl,detail_place,build/vpt_part/4_reset.odb))
$(eval $(call layout_stage,vpt_part,6_cts,clock_tree,build/vpt_part/5_dpl.odb))
$(eval $(call layout_stage,vpt_part,7_grt,global_route,build/vpt_part/6_cts.odb))
$(eval $(call layout_stage,vpt_part,8_route,detail_route,build/vpt_part/7_grt.odb flow/extract.tcl))
$(eval $(call layout_stage,vpt_part,9_repair,route_repair,build/vpt_part/8_route.odb flow/extract.tcl))
$(eval $(call layout_stage,vpt_part,final,eco,build/vpt_part/9_repair.odb flow/extract.tcl))

# Figures of the routing stages, from their logs
route-vpt_part: build/vpt_part/final.gds
	grep -hE '^(SRAM clock|Port buffers|Slack at|Clock arrival|Hold cells|ECO|Design area)' \
	  $(foreach stage,5_dpl 6_cts 7_grt 8_route 9_repair final,build/vpt_part/$(stage).log)
	grep -A10 'GRT-0096' build/vpt_part/7_grt.log; grep -h 'check_drc' build/vpt_part/final.log

# GDS of a routed level: LEVEL, LEF views, cell and macro layouts
KLAYOUT ?= klayout
KIT_TECHNOLOGY := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
sram_gds = $(foreach sram,$(1),$(KIT)/sg13g2_sram/gds/$(sram).gds)

define gds_merge
build/$(1)/final.gds: build/$(1)/final.def flow/merge_gds.py
	$$(KLAYOUT) -b -r flow/merge_gds.py -rd def_path=$$< -rd "lef_paths=$(2)" -rd "layout_paths=$(3)" \
	  -rd tech_path=$$(KIT_TECHNOLOGY) -rd gds_path=$$@ > build/$(1)/final_gds.log 2>&1 \
	  || (tail -20 build/$(1)/final_gds.log; exit 1)
	tail -1 build/$(1)/final_gds.log
endef

$(eval $(call gds_merge,vpt_part,$(CELL_LEFS) $(call sram_lef,$(CONTEXT_SRAM)),$(CELL_GDS) $(call sram_gds,$(CONTEXT_SRAM))))

# LEF views of the hardened blocks at each level, for sessions that read a level's DEF or netlist
BLOCK_LEFS_vpt_part :=
BLOCK_LEFS_vpt_top := build/vpt_part/vpt_part.lef

# Abstract and timing views of the routed partition, for the top, one session a corner
# The top's clock tree balances to the partition's own tree, so a placed view without one would not serve.
build/vpt_part/vpt_part.lef: build/vpt_part/vpt_part_slow.lib

build/vpt_part/vpt_part_%.lib: build/vpt_part/final.odb flow/abstract.tcl
	$(call layout_env,vpt_part) CORNER=$* $(PLACE_AND_ROUTE) flow/abstract.tcl > build/vpt_part/abstract_$*.log 2>&1 \
	  || (tail -30 build/vpt_part/abstract_$*.log; exit 1)

TOP_FLOORPLAN_INPUTS := $(NETLIST_vpt_top) $(SDC_vpt_top) constraints/vpt_period.sdc build/vpt_part/vpt_part.lef
$(eval $(call layout_stage,vpt_top,1_floorplan,floorplan_top,$(TOP_FLOORPLAN_INPUTS)))
$(eval $(call layout_stage,vpt_top,2_pdn,pdn,build/vpt_top/1_floorplan.odb flow/scan_swap.tcl))
$(eval $(call layout_stage,vpt_top,3_scan,scan,build/vpt_top/2_pdn.odb flow/scan_stitch.tcl flow/spares.tcl))
$(eval $(call layout_stage,vpt_top,4_gpl,global_place,build/vpt_top/3_scan.odb))
$(eval $(call layout_stage,vpt_top,4_reset,reset_tree,build/vpt_top/4_gpl.odb flow/tie_cells.tcl))
$(eval $(call layout_stage,vpt_top,5_dpl,detail_place,build/vpt_top/4_reset.odb))
build/vpt_part/vpt_part_slow_clock.txt: build/vpt_part/vpt_part_slow.lib
	test -f $@
TOP_CLOCK_INPUTS := build/vpt_top/5_dpl.odb $(foreach corner,slow fast,build/vpt_part/vpt_part_$(corner).lib) \
  build/vpt_part/vpt_part_slow_clock.txt
$(eval $(call layout_stage,vpt_top,6_cts,clock_tree_top,$(TOP_CLOCK_INPUTS)))
$(eval $(call layout_stage,vpt_top,7_grt,global_route,build/vpt_top/6_cts.odb))
$(eval $(call layout_stage,vpt_top,8_route,detail_route,build/vpt_top/7_grt.odb flow/extract.tcl))
$(eval $(call layout_stage,vpt_top,9_repair,route_repair,build/vpt_top/8_route.odb flow/extract.tcl))
$(eval $(call layout_stage,vpt_top,final,eco,build/vpt_top/9_repair.odb flow/extract.tcl))

# GDS of the top, with each partition's own routed layout
# The stream reads LEF views relative to the DEF's folder, so the partition's views go by full path.
$(eval $(call gds_merge,vpt_top,$(CELL_LEFS) $(call sram_lef,$(RING_SRAM) $(LOOP_SRAM)) $(CURDIR)/build/vpt_part/vpt_part.lef,\
  $(CELL_GDS) $(call sram_gds,$(RING_SRAM) $(LOOP_SRAM)) $(CURDIR)/build/vpt_part/final.gds))
build/vpt_top/final.gds: build/vpt_part/final.gds

# Abstract and slow and fast timing views of the routed top, for the chip, one session a corner
build/vpt_top/vpt_top.lef: build/vpt_top/vpt_top_slow.lib

build/vpt_top/vpt_top_%.lib: build/vpt_top/final.odb build/vpt_part/vpt_part_%.lib flow/abstract.tcl
	$(call layout_env,vpt_top) CORNER=$* $(PLACE_AND_ROUTE) flow/abstract.tcl > build/vpt_top/abstract_$*.log 2>&1 \
	  || (tail -30 build/vpt_top/abstract_$*.log; exit 1)

# Figures of the top's routing stages, from their logs
route-vpt_top: build/vpt_top/final.gds runs/vpt_top_routed.png
	grep -hE '^(Port buffers|Core clock|Antenna diodes|Scan enable|Slack at|Clock arrival|Hold cells|ECO|Design area)' \
	  $(foreach stage,5_dpl 6_cts 7_grt 8_route 9_repair final,build/vpt_top/$(stage).log)
	grep -A10 'GRT-0096' build/vpt_top/7_grt.log; grep -h 'check_drc' build/vpt_top/final.log

# The DEF and netlist of a stage come with its database, and the routed level's parasitics with its own.
build/%.def build/%.v: build/%.odb
	@test -f $@

build/%/final.spef build/%/final_slow.spef build/%/final_typ.spef build/%/final_fast.spef: build/%/final.odb
	@test -f $@

layout-vpt_part: build/vpt_part/5_dpl.odb
layout-vpt_top: build/vpt_top/5_dpl.odb
abstract-vpt_part: build/vpt_part/vpt_part.lef $(foreach corner,slow typ fast,build/vpt_part/vpt_part_$(corner).lib)
abstract-vpt_top: build/vpt_top/vpt_top.lef $(foreach corner,slow fast,build/vpt_top/vpt_top_$(corner).lib)

# Global route of a placed level for its overflow, without saving it
define congestion
congestion-$(1): build/$(1)/5_dpl.odb flow/congestion.tcl flow/row_crossings.tcl
	$$(call layout_env,$(1)) $$(PLACE_AND_ROUTE) flow/congestion.tcl > build/$(1)/congestion.log 2>&1 \
	  || (tail -30 build/$(1)/congestion.log; exit 1)
	grep -A10 'GRT-0096' build/$(1)/congestion.log; grep 'GRT-9011' build/$(1)/congestion.log
	grep -A12 '^Row crossings' build/$(1)/congestion.log || true
endef

$(eval $(call congestion,vpt_part))
$(eval $(call congestion,vpt_top))

# Pictures of the placed levels
runs/%_placed.png: build/%/5_dpl.odb flow/picture.tcl
	BLOCK_LEFS="$(if $(filter vpt_top,$*),build/vpt_part/vpt_part.lef)" PICTURE_DEF=build/$*/5_dpl.def \
	  PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > build/$*/picture.log 2>&1 \
	  || (tail -20 build/$*/picture.log; exit 1)

runs/vpt_part_routed.png: build/vpt_part/final.def flow/picture.tcl
	BLOCK_LEFS= PICTURE_DEF=$< PICTURE_WIRES=1 PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl \
	  > build/vpt_part/picture_routed.log 2>&1 || (tail -20 build/vpt_part/picture_routed.log; exit 1)

runs/vpt_top_routed.png: build/vpt_top/final.def build/vpt_part/vpt_part.lef flow/picture.tcl
	BLOCK_LEFS=build/vpt_part/vpt_part.lef PICTURE_DEF=$< PICTURE_WIRES=1 PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/picture.tcl > build/vpt_top/picture_routed.log 2>&1 \
	  || (tail -20 build/vpt_top/picture_routed.log; exit 1)

# Congestion map of the top at its routing stage
runs/vpt_top_congestion.png: build/vpt_top/7_grt.def build/vpt_part/vpt_part.lef flow/picture.tcl flow/vpt_top.cfg.tcl
	$(call layout_env,vpt_top) BLOCK_LEFS=build/vpt_part/vpt_part.lef PICTURE_DEF=$< PICTURE_CONGESTION=1 PICTURE_PNG=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(PNR_THREADS) -exit flow/picture.tcl \
	  > build/vpt_top/picture_congestion.log 2>&1 || (tail -20 build/vpt_top/picture_congestion.log; exit 1)

pictures: runs/vpt_part_placed.png runs/vpt_top_placed.png runs/vpt_part_routed.png runs/vpt_top_routed.png

# Floorplan and scan targets on the placed levels, and again on the routed ones, whose shift paths carry the
# hold cells
check-floorplan: $(foreach level,vpt_part vpt_top,check-floorplan-$(level) check-floorplan-routed-$(level))

# LEVEL, TARGET, STAGE, LOG
define floorplan_check
$(2): build/$(1)/$(3).odb flow/check_floorplan.tcl
	$$(call layout_env,$(1)) CHECK_DEF=build/$(1)/$(3).def $$(PLACE_AND_ROUTE) flow/check_floorplan.tcl \
	  > $(4) 2>&1 || (grep -E '^(FAIL|Error)' $(4); exit 1)
	grep -E '^(PASS|FAIL)' $(4); tail -1 $(4)
endef

$(eval $(call floorplan_check,vpt_part,check-floorplan-vpt_part,5_dpl,build/vpt_part/check_floorplan.log))
$(eval $(call floorplan_check,vpt_top,check-floorplan-vpt_top,5_dpl,build/vpt_top/check_floorplan.log))
$(eval $(call floorplan_check,vpt_part,check-floorplan-routed-vpt_part,final,build/vpt_part/check_floorplan_routed.log))
$(eval $(call floorplan_check,vpt_top,check-floorplan-routed-vpt_top,final,build/vpt_top/check_floorplan_routed.log))

# Bad inputs that the check must fail, each with the lines it must print
PIN_NORTH := tests/cases/floorplan_pin_north
CLOSE_STRAP := tests/cases/topmetal2_close
CHAIN_BROKEN := tests/cases/scan_chain_broken
PIN_NORTH_LOG := build/vpt_part/pin_north_check.log
CLOSE_STRAP_LOG := build/vpt_top/close_strap_check.log
CHAIN_BROKEN_LOG := build/vpt_part/chain_broken_check.log

test-check-floorplan: $(PIN_NORTH_LOG) $(CLOSE_STRAP_LOG) $(CHAIN_BROKEN_LOG)
	$(call expect_lines,$(PIN_NORTH)/expected.txt,$(PIN_NORTH_LOG))
	$(call expect_lines,$(CLOSE_STRAP)/expected.txt,$(CLOSE_STRAP_LOG))
	$(call expect_lines,$(CHAIN_BROKEN)/expected.txt,$(CHAIN_BROKEN_LOG))

# LEVEL, CASE, SCRIPT that makes the bad DEF from the good one, LOG, STAGE of the good one
define failing_check
$(4): build/$(1)/$(5).odb flow/check_floorplan.tcl $(3)
	$$(call layout_env,$(1)) GOOD_DEF=build/$(1)/$(5).def BAD_DEF=build/$(1)/$(2).def \
	  $$(PLACE_AND_ROUTE) $(3) > build/$(1)/$(2).log 2>&1 || (tail -20 build/$(1)/$(2).log; exit 1)
	if $$(call layout_env,$(1)) CHECK_DEF=build/$(1)/$(2).def $$(PLACE_AND_ROUTE) flow/check_floorplan.tcl \
	  > $(4).part 2>&1; then echo "floorplan check passed build/$(1)/$(2).def"; exit 1; fi
	mv $(4).part $(4)
endef

$(eval $(call failing_check,vpt_part,pin_north,$(PIN_NORTH)/move_pin.tcl,$(PIN_NORTH_LOG),5_dpl))
$(eval $(call failing_check,vpt_top,close_strap,$(CLOSE_STRAP)/add_strap.tcl,$(CLOSE_STRAP_LOG),5_dpl))
$(eval $(call failing_check,vpt_part,chain_broken,$(CHAIN_BROKEN)/break_chains.tcl,$(CHAIN_BROKEN_LOG),final))

# Outline, keep-out, pins and supply straps of each routed level, for the integration notes
# PIN_TABLE_BUILD may name the build folder of another checkout whose run the notes quote.
PIN_TABLE_BUILD ?= build
pin-tables: $(foreach level,$(LEVELS),$(PIN_TABLE_BUILD)/$(level)/final.def) flow/pin_table.tcl
	$(foreach level,$(LEVELS),tclsh flow/pin_table.tcl $(PIN_TABLE_BUILD)/$(level)/final.def doc/$(level)_pins.rst &&) true

# Spare cells of each routed level: counts by kind, the distance rule, fixed places, ties and open outputs,
# and a picture of where they sit
define spares
spares-$(1): build/$(1)/final.odb flow/spare_report.tcl flow/spare_picture.py
	$$(call layout_env,$(1)) SPARE_DB=build/$(1)/final.odb SPARE_SHAPES=build/$(1)/spares.txt \
	  $$(PLACE_AND_ROUTE) flow/spare_report.tcl > build/$(1)/spares.log 2>&1 \
	  || (grep -E '^(PASS|FAIL)|Error' build/$(1)/spares.log; exit 1)
	grep -E '^(PASS|FAIL|Spare)' build/$(1)/spares.log
	$$(PYTHON) flow/spare_picture.py build/$(1)/spares.txt runs/$(1)_spares.png
endef

$(eval $(call spares,vpt_part))
$(eval $(call spares,vpt_top))
spares: spares-vpt_part spares-vpt_top

# The report must fail where a control register lies farther from a spare than the limit it is given
test-spares: build/vpt_part/final.odb flow/spare_report.tcl
	if $(call layout_env,vpt_part) SPARE_DB=build/vpt_part/final.odb SPARE_DISTANCE=20 \
	  $(PLACE_AND_ROUTE) flow/spare_report.tcl > build/vpt_part/spares_short.log 2>&1; then \
	  echo "the spare report passed a 20 um limit"; exit 1; fi
	grep '^FAIL spare_distance' build/vpt_part/spares_short.log
