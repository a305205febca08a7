PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# DESIGN
export DESIGN_NAME = dsirx_top
export DESIGN_NICKNAME = dsirx_top
export PLATFORM = asap7

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/dsirx_pkg.sv \
  $(filter-out %/dsirx_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/trio/*.sv)) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/dsirx_top.sdc

# MACROS
# The partition is hardened on its own and stays a black box here. Its RTL is
# read for the ports only.
export SYNTH_BLACKBOXES = dsirx_trio
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/dsirx_top/canonicalize.tcl
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000

export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock full-adder map and ABC's area script left the read-enable paths
# slower and more than a third of the cells in SLVT, so adders are left to ABC's
# speed script.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Flops and clock buffers take the first flavour named. The top's own logic
# has 390 ps to spare at synthesis without SLVT, which is left to the
# partitions' read-enable paths.
export ASAP7_USE_VT = LVT RVT
