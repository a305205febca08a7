PHYSICAL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
KLAYOUT ?= klayout
THREADS ?= 4

ifndef SYNTH_ROOT
include $(PHYSICAL_ROOT)/flow/synth.mk
endif

LEVELS = dsirx_trio dsirx_top
.DEFAULT_GOAL := physical
TRIO_VIEWS = build/dsirx_trio/views

# SETTINGS BY STAGE
# A stage's own settings enter its key, so a change reruns that stage and all
# that follows it.
floorplan_dsirx_trio = CORE_UTILIZATION=58 CORE_ASPECT=0.5 CORE_MARGIN=1.08
floorplan_dsirx_top = CORE_UTILIZATION=52 CORE_MARGIN=2.16 PARTITION_CHANNEL=10.0 \
  PORT_BAND=3.24 SRAM_CHANNEL=17.28 MACRO_HALO=1.08
layers_dsirx_trio = MAX_ROUTING_LAYER=M5
layers_dsirx_top = MAX_ROUTING_LAYER=M7
scan_dsirx_trio = SCAN_CHAINS='rclk rclk rclk rclk rclk core_clk'
scan_dsirx_top = SCAN_CHAINS='$(strip $(foreach chain,$(shell seq 0 23),-) core_clk core_clk core_clk)'
place_dsirx_trio = PLACE_DENSITY=0.68 REPAIR_TIMING_PLACED=1 HARD_FENCES=gray_crossing
place_dsirx_top = PLACE_DENSITY=0.62 REPAIR_TIMING_PLACED=1 HARD_FENCES=
spares_dsirx_trio = SPARE_PITCH=10 SPARE_FLOP_REACH=10 SPARE_FLOP_NEIGHBOURS=4
spares_dsirx_top = SPARE_PITCH=18 SPARE_FLOP_REACH=10 SPARE_FLOP_NEIGHBOURS=4
cts_dsirx_trio = CORNERS='SS FF' SETUP_MARGIN=5 HOLD_MARGIN=5
grt_dsirx_trio = CORNERS='SS FF' SETUP_MARGIN=10 HOLD_MARGIN=10 LAYER_ADJUSTMENT=0.25 SLEW_MARGIN=20
eco_dsirx_trio = CORNERS='SS FF' SETUP_MARGIN=10 HOLD_MARGIN=10 LAYER_ADJUSTMENT=0.25
final_dsirx_trio = CORNERS='SS FF'
cts_dsirx_top = CORNERS='SS FF' SETUP_MARGIN=5 HOLD_MARGIN=5 LEAF_DIAMETER=20 LEAF_FANOUT=10 TREE_REACH=80 EARLY_TARGET=-50
balance_dsirx_top = CORNERS='SS FF' LAYER_ADJUSTMENT=0.25 CLOCK_WINDOW=40 CLOCK_DELAY_STEP=17 CLOCK_DELAY_STEP_FF=10
grt_dsirx_top = CORNERS='SS FF' SETUP_MARGIN=5 HOLD_MARGIN=15 LAYER_ADJUSTMENT=0.25 SLEW_MARGIN=50
eco_dsirx_top = CORNERS='SS FF' SETUP_MARGIN=5 HOLD_MARGIN=15 LAYER_ADJUSTMENT=0.25
final_dsirx_top = CORNERS='SS FF'

# INPUTS
netlist = build/$(1)/synth/1_2_yosys.v
sdc = $(or $(SDC_$(1)),flow/constraints/$(1).sdc)
common = flow/scripts/setup.tcl
trio_views = $(TRIO_VIEWS)/dsirx_trio.lef $(foreach corner,SS TT FF,$(TRIO_VIEWS)/dsirx_trio_$(corner).lib) \
  $(TRIO_VIEWS)/dsirx_trio_SS.latency
top_inputs = $(if $(filter dsirx_top,$(1)),$(trio_views))

environment = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) LEVEL=$(1) BUILD_DIR=build/$(1) \
  NETLIST=$(call netlist,$(1)) SDC_FILE=$(call sdc,$(1)) TRIO_VIEWS=$(TRIO_VIEWS) \
  $(floorplan_$(1)) $(layers_$(1)) $(scan_$(1)) $(place_$(1))

# STAGE KEYS
# A stage reruns when the hash of its inputs' content and its settings
# changes, whatever the file dates. The key file is rewritten only then, and
# the stage's output depends on it.
.PHONY: FORCE
FORCE:

# stage level, name, script, inputs (files), result, the stage's settings
define stage
build/$(1)/keys/$(2).key: FORCE $(filter build/%,$(4))
	@mkdir -p $$(@D)
	@cd $(PHYSICAL_ROOT) && { sha256sum $(4) $(common); echo "$(PLATFORM_DIR) $(6)"; } \
	  | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(5): build/$(1)/keys/$(2).key
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@rm -f $(5)
	@echo "$(1): $(2)"
	@cd $(PHYSICAL_ROOT) && start=$$$$(date +%s) && \
	  if env $(call environment,$(1)) $(6) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	    flow/scripts/$(3) > build/$(1)/logs/$(2).log 2>&1; then \
	    echo "$(1): $(2) done in $$$$(( $$$$(date +%s) - start )) s"; \
	  else tail -n 30 build/$(1)/logs/$(2).log; echo "$(1): $(2) failed"; rm -f $(5); exit 1; fi
	@test -f $(5) || { echo "$(1): $(2) wrote no $(5)"; exit 1; }
endef

define physical_level
$(call stage,$(1),2_floorplan,floorplan_$(subst dsirx_,,$(1)).tcl,\
  $(call netlist,$(1)) $(call sdc,$(1)) flow/scripts/floorplan_$(subst dsirx_,,$(1)).tcl $(call top_inputs,$(1)),\
  build/$(1)/2_floorplan.odb,$(floorplan_$(1)) $(layers_$(1)))
$(call stage,$(1),2_scan_swap,scan_swap.tcl,\
  build/$(1)/2_floorplan.odb $(call sdc,$(1)) flow/scripts/scan_swap.tcl $(call top_inputs,$(1)),\
  build/$(1)/2_scan_swap.odb)
$(call stage,$(1),3_pdn,pdn_$(subst dsirx_,,$(1)).tcl,\
  build/$(1)/2_scan_swap.odb $(call sdc,$(1)) flow/scripts/pdn_$(subst dsirx_,,$(1)).tcl \
  flow/scripts/check_supplies.tcl $(call top_inputs,$(1)),\
  build/$(1)/3_pdn.odb)
$(call stage,$(1),4_global_place,global_place.tcl,\
  build/$(1)/3_pdn.odb $(call sdc,$(1)) flow/scripts/global_place.tcl $(call top_inputs,$(1)),\
  build/$(1)/4_global_place.odb,$(layers_$(1)) $(place_$(1)))
$(call stage,$(1),4_spares,spares.tcl,\
  build/$(1)/4_global_place.odb $(call sdc,$(1)) flow/scripts/spares.tcl $(call top_inputs,$(1)),\
  build/$(1)/4_spares.odb,$(spares_$(1)))
$(call stage,$(1),4_scan_stitch,scan_stitch.tcl,\
  build/$(1)/4_spares.odb $(call sdc,$(1)) flow/scripts/scan_stitch.tcl $(call top_inputs,$(1)),\
  build/$(1)/4_scan_stitch.odb,$(scan_$(1)))
$(call stage,$(1),4_place,detail_place.tcl,\
  build/$(1)/4_scan_stitch.odb $(call sdc,$(1)) flow/scripts/detail_place.tcl \
  flow/scripts/check_supplies.tcl $(call top_inputs,$(1)),\
  build/$(1)/4_place.odb,$(layers_$(1)) $(place_$(1)))
$(call stage,$(1),timing_place,timing_place.tcl,\
  build/$(1)/4_place.odb $(call sdc,$(1)) flow/scripts/timing_place.tcl $(call top_inputs,$(1)),\
  build/$(1)/reports/timing_place.rpt,SIGNOFF_MODE=func)

.PHONY: floorplan-$(1) scan-swap-$(1) pdn-$(1) global-place-$(1) spares-$(1) scan-stitch-$(1) place-$(1) \
  timing-place-$(1) picture-$(1) check-floorplan-$(1) early-$(1) physical-$(1)
floorplan-$(1): build/$(1)/2_floorplan.odb
scan-swap-$(1): build/$(1)/2_scan_swap.odb
pdn-$(1): build/$(1)/3_pdn.odb
global-place-$(1): build/$(1)/4_global_place.odb
spares-$(1): build/$(1)/4_spares.odb
scan-stitch-$(1): build/$(1)/4_scan_stitch.odb
place-$(1): build/$(1)/4_place.odb
timing-place-$(1): build/$(1)/reports/timing_place.rpt
picture-$(1): build/$(1)/reports/$(1)_place.png
physical-$(1): place-$(1) timing-place-$(1) picture-$(1) check-floorplan-$(1)

# The settings of the flow are checked against the placed design.
check-floorplan-$(1): build/$(1)/4_place.odb
	cd $(PHYSICAL_ROOT) && env $(call environment,$(1)) ODB=build/$(1)/4_place.odb \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/scripts/check_floorplan.tcl

build/$(1)/reports/$(1)_place.png: build/$(1)/4_place.odb flow/scripts/picture_shapes.tcl flow/scripts/picture.py
	cd $(PHYSICAL_ROOT) && env $(call environment,$(1)) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  flow/scripts/picture_shapes.tcl > build/$(1)/logs/picture.log 2>&1
	cd $(PHYSICAL_ROOT) && $(KLAYOUT) -zz -r flow/scripts/picture.py -rd shapes=build/$(1)/reports/picture_shapes.txt \
	  -rd image=$$@ >> build/$(1)/logs/picture.log 2>&1

early-$(1): build/$(1)/4_place.odb
	cd $(PHYSICAL_ROOT) && signoff run signoff/$(1).toml --early build/$(1)/4_place.odb
endef

$(foreach level,$(LEVELS),$(eval $(call physical_level,$(level))))

# PARTITION ABSTRACT
# The LEF and one Liberty view per corner, each written in a session of its
# own from the routed database, with the SDC without a driving cell on the
# clock ports.
$(foreach corner,SS TT FF,$(eval $(call stage,dsirx_trio,views_$(corner),write_views.tcl,\
  build/dsirx_trio/6_final.odb $(call sdc,dsirx_trio) flow/scripts/write_views.tcl,\
  $(TRIO_VIEWS)/dsirx_trio_$(corner).lib,CORNER=$(corner) WRITE_VIEWS=1)))
$(TRIO_VIEWS)/dsirx_trio.lef $(TRIO_VIEWS)/dsirx_trio_SS.latency: $(TRIO_VIEWS)/dsirx_trio_SS.lib

.PHONY: views-dsirx_trio
views-dsirx_trio: $(foreach corner,SS TT FF,$(TRIO_VIEWS)/dsirx_trio_$(corner).lib)

# CLOCK TREE TO GDS
# Each level builds its own clock tree. From there the stages are shared:
# global route with repair, detailed route, fill and the final database, and
# the GDS merged with the cells' and macros' own layouts.
cells_gds = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
cells_lef = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
macro_lef_dsirx_top = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TRIO_VIEWS)/dsirx_trio.lef
macro_gds_dsirx_top = build/dsirx_trio/6_final.gds

# The partition's global route starts from its tree. The top's starts from
# its tree balanced on a first global route, in a stage of its own, so that
# the global route stage reads the SDC's port budgets on the balanced tree.
grt_input_dsirx_trio = build/dsirx_trio/5_cts.odb
grt_input_dsirx_top = build/dsirx_top/5_balance.odb
$(eval $(call stage,dsirx_top,5_balance,clock_balance.tcl,\
  build/dsirx_top/5_cts.odb $(call sdc,dsirx_top) flow/scripts/clock_balance.tcl $(call top_inputs,dsirx_top),\
  build/dsirx_top/5_balance.odb,$(layers_dsirx_top) $(balance_dsirx_top)))

define routed_level
$(call stage,$(1),5_cts,cts_$(subst dsirx_,,$(1)).tcl,\
  build/$(1)/4_place.odb $(call sdc,$(1)) flow/scripts/cts_$(subst dsirx_,,$(1)).tcl \
  flow/scripts/check_supplies.tcl $(call top_inputs,$(1)),\
  build/$(1)/5_cts.odb,$(layers_$(1)) $(cts_$(1)))
$(call stage,$(1),5_grt,global_route.tcl,\
  $(grt_input_$(1)) $(call sdc,$(1)) flow/scripts/global_route.tcl $(call top_inputs,$(1)),\
  build/$(1)/5_grt.odb,$(layers_$(1)) $(grt_$(1)))
$(call stage,$(1),6_route,detail_route.tcl,\
  build/$(1)/5_grt.odb flow/scripts/detail_route.tcl $(call top_inputs,$(1)),\
  build/$(1)/6_route.odb,$(layers_$(1)))
$(call stage,$(1),6_eco,eco_route.tcl,\
  build/$(1)/6_route.odb $(call sdc,$(1)) flow/scripts/eco_route.tcl $(call top_inputs,$(1)),\
  build/$(1)/6_eco.odb,$(layers_$(1)) $(eco_$(1)))
$(call stage,$(1),6_final,final.tcl,\
  build/$(1)/6_eco.odb $(call sdc,$(1)) flow/scripts/final.tcl flow/scripts/check_supplies.tcl \
  $(call top_inputs,$(1)),\
  build/$(1)/6_final.odb,$(final_$(1)))

build/$(1)/6_final.gds: build/$(1)/6_final.odb flow/scripts/merge_gds.py $(macro_gds_$(1))
	cd $(PHYSICAL_ROOT) && $(KLAYOUT) -zz -r flow/scripts/merge_gds.py -rd design=$(1) \
	  -rd def_file=build/$(1)/6_final.def -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(cells_lef) $(macro_lef_$(1))" -rd gds_files="$(macro_gds_$(1)) $(cells_gds)" \
	  -rd allow_empty='fakeram.*' -rd out_file=build/$(1)/6_final.new.gds > build/$(1)/logs/6_gds.log 2>&1 \
	  || { tail -n 20 build/$(1)/logs/6_gds.log; exit 1; }
	mv build/$(1)/6_final.new.gds $$@

build/$(1)/reports/$(1)_routed.png: build/$(1)/6_final.gds flow/scripts/gds_picture.py
	cd $(PHYSICAL_ROOT) && $(KLAYOUT) -zz -r flow/scripts/gds_picture.py -rd gds=build/$(1)/6_final.gds \
	  -rd layer_properties=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd image=$$@ > build/$(1)/logs/6_picture.log 2>&1

.PHONY: cts-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1) picture-routed-$(1)
picture-routed-$(1): build/$(1)/reports/$(1)_routed.png
cts-$(1): build/$(1)/5_cts.odb
grt-$(1): build/$(1)/5_grt.odb
route-$(1): build/$(1)/6_route.odb
eco-$(1): build/$(1)/6_eco.odb
final-$(1): build/$(1)/6_final.odb
gds-$(1): build/$(1)/6_final.gds
endef

$(foreach level,$(LEVELS),$(eval $(call routed_level,$(level))))

# Synthesis keeps its own key, so asking it first costs a hash when nothing
# changed. SYNTH_FIRST=0 takes the netlists as they stand.
SYNTH_FIRST ?= 1
ifeq ($(SYNTH_FIRST),1)
$(foreach level,$(LEVELS),$(eval $(call netlist,$(level)): synth-$(level) ;))
endif

# FLAT LOOP
# The read-enable loop timed across both levels, in sta, on the two placed
# netlists with their estimated parasitics.
build/dsirx_top/reports/flat_read_enable_loop.rpt: build/dsirx_top/reports/timing_place.rpt \
  build/dsirx_trio/reports/timing_place.rpt flow/scripts/flat_loop.tcl
	cd $(PHYSICAL_ROOT) && env PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(call sdc,dsirx_top) SIGNOFF_MODE=func \
	  sta -no_init -no_splash -threads $(THREADS) -exit flow/scripts/flat_loop.tcl > build/dsirx_top/logs/flat_loop.log 2>&1

.PHONY: flat-loop physical
flat-loop: build/dsirx_top/reports/flat_read_enable_loop.rpt
physical: $(foreach level,$(LEVELS),physical-$(level)) flat-loop
