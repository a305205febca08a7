SYNTH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
SYNTH_CORES ?= 4

# DFFHQx4 has no scan twin, so plain flops must map to DFFHQN. The platform
# overwrites DONT_USE_CELLS, so the whole list goes on the command line.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# EB_ENTRIES overrides the package default in the partition only, for sizing.
SYNTH_SETTINGS = $(strip NUM_CORES=$(SYNTH_CORES) DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
  $(if $(EB_ENTRIES),EB_ENTRIES=$(EB_ENTRIES)))

# INPUTS
SYNTH_RTL_dsirx_trio = rtl/common/*.sv rtl/trio/*.sv
SYNTH_RTL_dsirx_top = rtl/common/*.sv rtl/trio/*.sv rtl/top/*.sv

synth_inputs = $(sort $(wildcard $(addprefix $(SYNTH_ROOT)/,$(SYNTH_RTL_$(1))))) \
  $(wildcard $(SYNTH_ROOT)/flow/$(1)/*) \
  $(SYNTH_ROOT)/flow/constraints/$(1).sdc \
  $(SYNTH_ROOT)/flow/synth.mk

# Output of level $(1) lands in build/$(1)/synth, netlist 1_2_yosys.v.
synth_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SYNTH_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(SYNTH_ROOT)/build/$(1) \
  RESULTS_DIR=$(SYNTH_ROOT)/build/$(1)/synth \
  LOG_DIR=$(SYNTH_ROOT)/build/$(1)/synth/logs \
  REPORTS_DIR=$(SYNTH_ROOT)/build/$(1)/synth/reports \
  OBJECTS_DIR=$(SYNTH_ROOT)/build/$(1)/synth/objects \
  $(SYNTH_SETTINGS)

# SYNTHESIS
# The top's database needs the partition's abstract, which only the floorplan
# brings, so the top stops at the netlist.
SYNTH_GOAL_dsirx_trio = synth
SYNTH_GOAL_dsirx_top = $(SYNTH_ROOT)/build/dsirx_top/synth/1_2_yosys.v

# The stamp holds a hash of the inputs' content and the settings, so a level is
# synthesised again only when one of them changed, whatever the file dates.
define synth_level
.PHONY: synth-$(1)
synth-$(1):
	@mkdir -p $(SYNTH_ROOT)/build/$(1)/synth
	@cd $(SYNTH_ROOT) && hash=$$$$( { sha256sum $$(patsubst $(SYNTH_ROOT)/%,%,$$(call synth_inputs,$(1))); \
	  echo "$$(SYNTH_SETTINGS)"; } | sha256sum | cut -d ' ' -f 1 ); \
	stamp=build/$(1)/synth/inputs.sha256; \
	if [ -f build/$(1)/synth/1_2_yosys.v ] && [ "$$$$hash" = "$$$$(cat $$$$stamp 2>/dev/null)" ]; then \
	  echo "synth-$(1): inputs unchanged, build/$(1)/synth is up to date"; \
	else \
	  rm -f $$$$stamp && \
	  $$(call synth_orfs,$(1)) clean_synth && \
	  $$(call synth_orfs,$(1)) $$(SYNTH_GOAL_$(1)) && \
	  echo $$$$hash > $$$$stamp; \
	fi
endef

$(foreach level,dsirx_trio dsirx_top,$(eval $(call synth_level,$(level))))

.PHONY: synth
synth: synth-dsirx_trio synth-dsirx_top
