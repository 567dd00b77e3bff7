# ORFS synthesis of the top; the partition stays a black box
PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = gconv_engine
export DESIGN_NICKNAME = gconv_engine
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/gconv_engine/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# Frontend and black box
# slang checks every module it reads, the partition's own units too, so the
# bank macros named inside them need their Liberty views here.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = group_bank
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Hierarchy kept down to the smallest unit, for per-unit cell counts and for
# instance names that the constraints can rely on
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Kit cells that the RTL instantiates (clock gates, clock muxes, output gates)
# are marked keep before any optimization.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/gconv_engine/synth_keep.tcl

# Mapping at the slow corner, flavours as in the partition (LVT flops and
# clock buffers on both sides of every boundary)
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Adders go to ABC as plain logic rather than the stock full-adder map
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
