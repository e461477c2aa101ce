# Base caller synthesis settings

export DESIGN_NAME = basecaller
export PLATFORM = asap7

export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)

# Sources and constraints
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = METRIC_WIDTH 11
export SDC_FILE = $(PROJECT_ROOT)/flow/basecaller.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Map for the slow corner. The platform default is the fast one.
export CORNER = WC

# Map adders and compares by ABC, without the stock adder map, which leaves
# the ACS loop far short of 1111 ps on ASAP7. The area script maps with
# map -B for delay, and on this design it was faster than the speed script
# (worst unplaced path 1183 against 1290 ps) in half the run time. Mapping to LVT
# alone keeps SLVT for the repair steps, within its 25% share.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ASAP7_USE_VT = LVT

# Keep every module, so that placement and reports can find units by name.
# Small wrappers need the keep size at 0 on ASAP7.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
