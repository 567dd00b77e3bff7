# Group bank partition: synthesis settings for ORFS

export PLATFORM = asap7
export DESIGN_NAME = group_bank
export DESIGN_NICKNAME = group_bank

# Partition RTL, one unit per file
export VERILOG_FILES = rtl/group_bank.sv \
                       rtl/activation_bank.sv \
                       rtl/weight_bank.sv \
                       rtl/lane_rotator.sv \
                       rtl/load_port.sv \
                       rtl/bank_sequencer.sv \
                       rtl/gather_permute.sv \
                       rtl/operand_staging.sv \
                       rtl/mac_array.sv \
                       rtl/requantizer.sv \
                       rtl/requant_lane.sv \
                       rtl/assembly_buffer.sv \
                       rtl/scan_gate.sv
export SDC_FILE = constraints/group_bank/func.sdc

# slang reads the SystemVerilog as written and drops the concurrent assertions
export SYNTH_HDL_FRONTEND = slang

# Banks
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Map at the slow corner, where the partition is signed off (the platform's default is the fast one)
export CORNER = WC

# LVT comes first, so flops and clock buffers are LVT, and ABC takes SLVT only
# where it needs the speed (the specification allows 28% of cells)
export ASAP7_USE_VT = LVT RVT SLVT

# The stock full-adder map and Yosys's own ABC pass give multipliers that are too
# slow for 943 ps, so adders go to ABC's speed script as plain logic
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Keep every unit as a module, however small, so cells can be counted per unit
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

