PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# DESIGN
export DESIGN_NAME = dsirx_trio
export DESIGN_NICKNAME = dsirx_trio
export PLATFORM = asap7

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/dsirx_pkg.sv \
  $(filter-out %/dsirx_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/trio/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/dsirx_trio.sdc

# The top instantiates the partition with the package default. EB_ENTRIES
# overrides it here for sizing runs only.
ifneq ($(EB_ENTRIES),)
export VERILOG_TOP_PARAMS = EB_ENTRIES $(EB_ENTRIES)
endif

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Keep every module, however small, so that the synchronisers, clock gates and
# EB entries keep their names for the floorplan regions and the SDC queries.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock full-adder map and ABC's area script left the read-enable paths
# slower and more than a third of the cells in SLVT, so adders are left to ABC's
# speed script.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Flops and clock buffers take the first flavour named. SLVT buys 12 ps on the
# eb_rd_en paths and ends up in under a third of the cells.
export ASAP7_USE_VT = LVT RVT SLVT
